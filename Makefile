# ------------------------------------------------------------------
# Makefile
# Implementation flow of the Hokitika-HJE levels
# ------------------------------------------------------------------

LEVEL   ?= hje_lane
THREADS ?= 4

BUILD_DIR = build/$(LEVEL)
SETTINGS  = flow/settings/$(LEVEL).tcl

export LEVEL THREADS BUILD_DIR SETTINGS
export FLOW_DIR  = flow
export VIEWS_DIR = views
export SCRIPT_DIR = scripts
export SDC_FUNC  = constraints/$(LEVEL)_func.sdc
export SDC_SHIFT = constraints/$(LEVEL)_shift.sdc

# Each stage appends its run time to build/<level>/times.log
TIMED    = /usr/bin/time -f "%e s $(LEVEL) $(@F)" -a -o $(BUILD_DIR)/times.log
OPENROAD = $(TIMED) openroad -no_init -no_splash -threads $(THREADS) -exit
ODBPY    = $(TIMED) openroad -no_splash -threads $(THREADS) -python -exit
YOSYS    = $(TIMED) yosys -q

.PHONY: ci ci_function synth floorplan pdn scan_swap place_global scan_stitch place_detail place \
        check ci clean FORCE

# ==================================================================
# Sources of each level
# ==================================================================
LEVEL_RTL = $(sort $(wildcard rtl/$(LEVEL).sv rtl/$(LEVEL)_*.sv))
WRAPPERS   = $(addprefix rtl/,hje_sram_256x128.sv hje_sram_64x64_2p.sv hje_clock_gate.sv hje_sync.sv)
export RTL_FILES = $(LEVEL_RTL) $(WRAPPERS)

COMMON = $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/load.tcl $(SETTINGS)
SDC    = $(SDC_FUNC) constraints/partition_ports.sdc

# ==================================================================
# Content stamps
# ==================================================================
# A stamp is rewritten only when the content of its inputs changes, so
# a stage runs again on a changed input and never on a newer date alone.
# Synthesis hashes only the synth_ settings of the level.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define stamp_synth
	@mkdir -p $(@D)
	@(sha256sum $(filter-out FORCE,$^); grep '^set synth_' $(SETTINGS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Python stages keep their log beside the database and print its summary
define odb_python
	$(ODBPY) $(SCRIPT_DIR)/$(1) > $(BUILD_DIR)/$(2).log 2>&1 || (tail -5 $(BUILD_DIR)/$(2).log; false)
	@grep -E '^(floorplan|scan):' $(BUILD_DIR)/$(2).log || true
endef

# ==================================================================
# Stages
# ==================================================================
synth:        $(BUILD_DIR)/synth.v
floorplan:    $(BUILD_DIR)/floorplan.odb
pdn:          $(BUILD_DIR)/pdn.odb
scan_swap:    $(BUILD_DIR)/scan_swap.odb
place_global: $(BUILD_DIR)/place_global.odb
scan_stitch:  $(BUILD_DIR)/scan_stitch.odb
place_detail: $(BUILD_DIR)/place_detail.odb
place:        place_detail

# Synthesis
$(BUILD_DIR)/synth.stamp: $(RTL_FILES) $(VIEWS_DIR)/fakeregfile_64x64.sv \
        $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script $(FLOW_DIR)/platform.tcl FORCE
	$(stamp_synth)
$(BUILD_DIR)/synth.v $(BUILD_DIR)/scan_exclude.txt &: $(BUILD_DIR)/synth.stamp
	$(YOSYS) -l $(BUILD_DIR)/synth.log -c $(FLOW_DIR)/synth.tcl
	@grep -E "Number of cells|Chip area" $(BUILD_DIR)/synth_stat.txt | tail -2

# Floorplan: die, rows, macros, pins, taps
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v $(SCRIPT_DIR)/floorplan.py $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call odb_python,floorplan.py,floorplan)

# Power grid
$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb $(FLOW_DIR)/pdn.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(OPENROAD) -log $(BUILD_DIR)/pdn.log $(FLOW_DIR)/pdn.tcl

# Scan swap to SDFH flops
$(BUILD_DIR)/scan_swap.stamp: $(BUILD_DIR)/pdn.odb $(BUILD_DIR)/scan_exclude.txt \
        $(SCRIPT_DIR)/scan.py $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/scan_swap.odb: $(BUILD_DIR)/scan_swap.stamp
	$(call odb_python,scan.py swap,scan_swap)

# Global placement
$(BUILD_DIR)/place_global.stamp: $(BUILD_DIR)/scan_swap.odb $(SDC) \
        $(FLOW_DIR)/place_global.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/place_global.odb: $(BUILD_DIR)/place_global.stamp
	$(OPENROAD) -log $(BUILD_DIR)/place_global.log $(FLOW_DIR)/place_global.tcl

# Scan stitch by location
$(BUILD_DIR)/scan_stitch.stamp: $(BUILD_DIR)/place_global.odb $(SCRIPT_DIR)/scan.py $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/scan_stitch.odb: $(BUILD_DIR)/scan_stitch.stamp
	$(call odb_python,scan.py stitch,scan_stitch)

# Repair and detailed placement
$(BUILD_DIR)/place_detail.stamp: $(BUILD_DIR)/scan_stitch.odb $(SDC) \
        $(FLOW_DIR)/place_detail.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/place_detail.odb: $(BUILD_DIR)/place_detail.stamp
	$(OPENROAD) -log $(BUILD_DIR)/place_detail.log $(FLOW_DIR)/place_detail.tcl

# ==================================================================
# Checks
# ==================================================================
check: $(BUILD_DIR)/place_detail.odb
	openroad -no_splash -threads $(THREADS) -python -exit $(SCRIPT_DIR)/check_floorplan.py \
	    $(BUILD_DIR)/place_detail.odb

# Both partitions side by side, four threads each, through detailed
# placement, their floorplan checks and the early sign-off run
ci:
	$(MAKE) -j3 ci_function ci_hje_lane ci_hje_dispatch

# Lock, design, bench and mutants of the top, whose bench tests every level
ci_function:
	signoff run signoff/hje_top.toml --only lock,design,bench,mutants -j 4 --out build/ci/hje_top_function

ci_%:
	$(MAKE) check LEVEL=$* THREADS=4
	signoff run signoff/$*.toml --early build/$*/place_detail.odb -j 4 --out build/ci/$*_early

clean:
	rm -rf $(BUILD_DIR)

FORCE:
