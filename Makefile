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

.PHONY: ci ci_function ci_top rtl_checks synth views floorplan pdn scan_swap place_global scan_stitch spares place_detail place \
        cts route_global route_detail eco final slvt picture \
        check ci clean FORCE

# ==================================================================
# Sources of each level
# ==================================================================
# A level's settings may name its own sources and stage scripts
# A setting's value may run over several lines inside braces
setting = $(strip $(subst {,,$(subst },,$(shell awk '$$1 == "set" && $$2 == "$(1)" { on = 1; $$1 = ""; $$2 = "" } \
    on { value = value " " $$0; depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth <= 0) { print value; exit } }' $(or $(2),$(SETTINGS))))))

LEVEL_RTL = $(sort $(or $(wildcard $(call setting,synth_rtl)),$(wildcard rtl/$(LEVEL).sv rtl/$(LEVEL)_*.sv)))
WRAPPERS   = $(addprefix rtl/,hje_sram_256x128.sv hje_sram_64x64_2p.sv hje_clock_gate.sv hje_sync.sv)
export RTL_FILES = $(LEVEL_RTL) $(filter-out $(LEVEL_RTL),$(WRAPPERS))

COMMON = $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/load.tcl $(SETTINGS) $(sort $(MACRO_LIBS))
SDC    = $(sort $(SDC_FUNC) $(wildcard constraints/$(LEVEL)_*.sdc)) constraints/partition_ports.sdc

FLOORPLAN_SCRIPT = $(or $(call setting,flow_floorplan_script),floorplan.py)
PDN_SCRIPT       = $(or $(call setting,flow_pdn_script),pdn.tcl)
SCAN_SCRIPT      = $(or $(call setting,flow_scan_script),scan.py)
CHECK_SCRIPT     = $(or $(call setting,flow_check_script),check_floorplan.py)
MACRO_VIEWS      = $(call setting,flow_macro_views)
MACRO_GDS        = $(call setting,flow_macro_gds)
CTS_SCRIPTS      = $(call setting,flow_cts_tree_script) $(call setting,flow_cts_balance_script)
RESET_SCRIPTS    = $(call setting,flow_reset_tree_script)
CLOCK_TRIM       = $(call setting,flow_clock_trim_script)
PARTITION_TIMING = $(if $(call setting,flow_macro_libs),$(FLOW_DIR)/partition_insertion.tcl)

# Timing views of the blocks at every corner, which the stages from
# placement on read
MACRO_LIBS = $(foreach lib,$(call setting,flow_macro_libs),$(lib) $(subst _ss.lib,_tt.lib,$(lib)) $(subst _ss.lib,_ff.lib,$(lib)))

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
spares:       $(BUILD_DIR)/spares.odb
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
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v $(SCRIPT_DIR)/$(FLOORPLAN_SCRIPT) $(SCRIPT_DIR)/flow_common.py \
        $(MACRO_VIEWS) $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call odb_python,$(FLOORPLAN_SCRIPT),floorplan)

# Power grid
$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb $(FLOW_DIR)/$(PDN_SCRIPT) $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(OPENROAD) -log $(BUILD_DIR)/pdn.log $(FLOW_DIR)/$(PDN_SCRIPT)

# Scan swap to SDFH flops
$(BUILD_DIR)/scan_swap.stamp: $(BUILD_DIR)/pdn.odb $(BUILD_DIR)/scan_exclude.txt \
        $(SCRIPT_DIR)/$(SCAN_SCRIPT) $(SCRIPT_DIR)/flow_common.py $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/scan_swap.odb: $(BUILD_DIR)/scan_swap.stamp
	$(call odb_python,$(SCAN_SCRIPT) swap,scan_swap)

# Global placement
$(BUILD_DIR)/place_global.stamp: $(BUILD_DIR)/scan_swap.odb $(SDC) \
        $(FLOW_DIR)/place_global.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/place_global.odb: $(BUILD_DIR)/place_global.stamp
	$(OPENROAD) -log $(BUILD_DIR)/place_global.log $(FLOW_DIR)/place_global.tcl

# Scan stitch by location
$(BUILD_DIR)/scan_stitch.stamp: $(BUILD_DIR)/place_global.odb $(SCRIPT_DIR)/$(SCAN_SCRIPT) $(SCRIPT_DIR)/flow_common.py \
        $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/scan_stitch.odb: $(BUILD_DIR)/scan_stitch.stamp
	$(call odb_python,$(SCAN_SCRIPT) stitch,scan_stitch)

# Spare cell clusters on the placed design, off the scan chains
$(BUILD_DIR)/spares.stamp: $(BUILD_DIR)/scan_stitch.odb $(SDC) $(FLOW_DIR)/spares.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/spares.odb: $(BUILD_DIR)/spares.stamp
	$(OPENROAD) -log $(BUILD_DIR)/spares.log $(FLOW_DIR)/spares.tcl > /dev/null
	@grep '^spares:' $(BUILD_DIR)/spares.log

# Repair and detailed placement
$(BUILD_DIR)/place_detail.stamp: $(BUILD_DIR)/spares.odb $(SDC) \
        $(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/port_drivers.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD_DIR)/place_detail.odb: $(BUILD_DIR)/place_detail.stamp
	$(OPENROAD) -log $(BUILD_DIR)/place_detail.log $(FLOW_DIR)/place_detail.tcl

# A level's reset trees are built in detailed placement
$(BUILD_DIR)/place_detail.stamp: $(RESET_SCRIPTS)

# ==================================================================
# Views of a partition for the top
# ==================================================================
# Abstract and Liberty model in one session a corner, from the placed
# database until the partition is routed. From the final database
# (VIEW_SOURCE=final) the netlist, the SDC and the extracted parasitics
# of each corner come too.
VIEW_SOURCE ?= place_detail
export VIEW_SOURCE
VIEW_DIR = $(BUILD_DIR)/views
VIEW_ROUTED = $(filter final,$(VIEW_SOURCE))

view_files = $(VIEW_DIR)/$(LEVEL)_$(1).lib $(if $(VIEW_ROUTED),$(VIEW_DIR)/$(LEVEL)_$(1).spef)
SS_VIEWS = $(VIEW_DIR)/$(LEVEL).lef $(call view_files,ss) \
           $(if $(VIEW_ROUTED),$(VIEW_DIR)/$(LEVEL).v $(VIEW_DIR)/$(LEVEL).sdc)

views: $(SS_VIEWS) $(call view_files,tt) $(call view_files,ff)

$(VIEW_DIR)/views.stamp: $(BUILD_DIR)/$(VIEW_SOURCE).odb $(SDC) $(FLOW_DIR)/views.tcl $(COMMON) FORCE
	$(stamp)
$(SS_VIEWS) &: $(VIEW_DIR)/views.stamp
	VIEW_CORNER=SS $(OPENROAD) -log $(VIEW_DIR)/views_ss.log $(FLOW_DIR)/views.tcl > /dev/null
$(call view_files,tt) &: $(VIEW_DIR)/views.stamp
	VIEW_CORNER=TT $(OPENROAD) -log $(VIEW_DIR)/views_tt.log $(FLOW_DIR)/views.tcl > /dev/null
$(call view_files,ff) &: $(VIEW_DIR)/views.stamp
	VIEW_CORNER=FF $(OPENROAD) -log $(VIEW_DIR)/views_ff.log $(FLOW_DIR)/views.tcl > /dev/null

# ==================================================================
# Clock tree, routing and final layout
# ==================================================================
BACKEND = $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/fast_hold.tcl $(COMMON)
KLAYOUT = $(TIMED) klayout -zz

cts:          $(BUILD_DIR)/cts.odb
route_global: $(BUILD_DIR)/route_global.odb
route_detail: $(BUILD_DIR)/route_detail.odb
eco:          $(BUILD_DIR)/eco.odb
final:        $(BUILD_DIR)/final.gds slvt picture

# Clock tree and repair at both corners
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place_detail.odb $(SDC) $(FLOW_DIR)/cts.tcl $(CTS_SCRIPTS) $(PARTITION_TIMING) \
        $(BACKEND) FORCE
	$(stamp)
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(OPENROAD) -log $(BUILD_DIR)/cts.log $(FLOW_DIR)/cts.tcl > /dev/null
	@grep '^timing:' $(BUILD_DIR)/cts.log

# Global route and repair on its parasitics
$(BUILD_DIR)/route_global.stamp: $(BUILD_DIR)/cts.odb $(SDC) $(FLOW_DIR)/route_global.tcl $(BACKEND) FORCE
	$(stamp)
$(BUILD_DIR)/route_global.odb: $(BUILD_DIR)/route_global.stamp
	$(OPENROAD) -log $(BUILD_DIR)/route_global.log $(FLOW_DIR)/route_global.tcl > /dev/null
	@grep '^timing:' $(BUILD_DIR)/route_global.log

# Detailed route, fill and extraction. A level may trim its routed
# clock tree in a session of both corners, which rewrites the database
# and leaves its wires and parasitics as they are.
$(BUILD_DIR)/route_detail.stamp: $(BUILD_DIR)/route_global.odb $(SDC) $(FLOW_DIR)/route_detail.tcl $(CLOCK_TRIM) \
        $(PARTITION_TIMING) $(BACKEND) FORCE
	$(stamp)
$(BUILD_DIR)/route_detail.odb $(BUILD_DIR)/route_detail.spef &: $(BUILD_DIR)/route_detail.stamp
	$(OPENROAD) -log $(BUILD_DIR)/route_detail.log $(FLOW_DIR)/route_detail.tcl > /dev/null
	@grep -E '^timing:|violations' $(BUILD_DIR)/route_detail.log | tail -5
	$(if $(CLOCK_TRIM),SESSION_CORNERS="slow fast" $(OPENROAD) -log $(BUILD_DIR)/clock_trim.log $(CLOCK_TRIM) > /dev/null \
	    || { rm -f $(BUILD_DIR)/route_detail.odb; exit 1; })
	$(if $(CLOCK_TRIM),@grep '^clock trim: worst' $(BUILD_DIR)/clock_trim.log)

# Repair round on the routed database
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/route_detail.odb $(BUILD_DIR)/route_detail.spef $(SDC) \
        $(FLOW_DIR)/eco.tcl $(wildcard $(FLOW_DIR)/settings/eco/$(LEVEL).tcl) $(BACKEND) FORCE
	$(stamp)
# The router exits on DRT-1231 (a pin without an access point) where an
# old wire blocks it. The round then runs again with the wires around
# each such pin taken too, and a third time with every wire taken. If a
# later round stops without that error (run 14: a crash in its setup
# repair; run 17: RSZ-0074 in the second round's setup repair, a net
# whose global route reached 42 of its 44 pins), the rounds go on in a
# new session from the routed database and parasitics of the last round
# that ended, which the ECO wrote before its extraction for the next.
# If that session stops as well, the last routed round stands.
ECO_PINS = $(BUILD_DIR)/eco_reroute_pins.txt
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
	rm -rf $(ECO_PINS) $(BUILD_DIR)/eco_try*.log $(BUILD_DIR)/eco_round*.odb $(BUILD_DIR)/eco_resume
	@reroute=""; for try in 1 2 3 4; do \
	    env $$reroute $(OPENROAD) -log $(BUILD_DIR)/eco.log $(FLOW_DIR)/eco.tcl > /dev/null && break; \
	    [ $$try -lt 4 ] || exit 1; \
	    mv $(BUILD_DIR)/eco.log $(BUILD_DIR)/eco_try$$try.log; \
	    if grep -q DRT-1231 $(BUILD_DIR)/eco_try$$try.log; then \
	        sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(BUILD_DIR)/eco_try$$try.log >> $(ECO_PINS); \
	        case "$$reroute" in \
	            "") reroute="ECO_REROUTE_PINS=$(ECO_PINS)" ;; \
	            ECO_REROUTE_PINS=*) reroute="ECO_REROUTE=all" ;; \
	            *) exit 1 ;; \
	        esac; \
	        echo "eco: try $$try stopped on DRT-1231 at $$(tail -1 $(ECO_PINS))"; \
	    elif last=$$(ls $(BUILD_DIR)/eco_round*.odb 2>/dev/null | sed 's/.*eco_round\([0-9]*\)\.odb/\1/' | sort -n | tail -1); \
	            [ -n "$$last" ] && grep -q "^eco: round $$((last + 1))" $(BUILD_DIR)/eco_try$$try.log; then \
	        resume=$(BUILD_DIR)/eco_resume; rm -rf $$resume; mkdir -p $$resume; \
	        cp $(BUILD_DIR)/eco_round$$last.odb $$resume/route_detail.odb; \
	        cp $(BUILD_DIR)/eco_round$$last.spef $$resume/route_detail.spef; \
	        echo "eco: try $$try stopped in round $$((last + 1)) without DRT-1231; the rounds go on in a new session from round $$last's database"; \
	        if env BUILD_DIR=$$resume ECO_ROUNDS_BEFORE=$$last $(OPENROAD) -log $$resume/eco.log $(FLOW_DIR)/eco.tcl > /dev/null; then \
	            cp $$resume/eco.odb $(BUILD_DIR)/eco.odb; \
	        else \
	            best=$$(ls $$resume/eco_round*.odb 2>/dev/null | sed 's/.*eco_round\([0-9]*\)\.odb/\1/' | sort -n | tail -1); \
	            if [ -n "$$best" ]; then cp $$resume/eco_round$$best.odb $(BUILD_DIR)/eco.odb; \
	            else cp $(BUILD_DIR)/eco_round$$last.odb $(BUILD_DIR)/eco.odb; fi; \
	            echo "eco: the new session stopped too, so the last routed round stands"; \
	        fi; \
	        (sed -n "1,/^eco: round $$((last + 1))/p" $(BUILD_DIR)/eco_try$$try.log; \
	            echo "eco: rounds after $$last in a new session, numbered from 1 again"; cat $$resume/eco.log) > $(BUILD_DIR)/eco.log; \
	        cat $$resume/eco.rpt >> $(BUILD_DIR)/eco.rpt 2>/dev/null || true; \
	        break; \
	    else \
	        exit 1; \
	    fi; \
	done
	@grep -E '^(timing|eco):' $(BUILD_DIR)/eco.log

# Final database and DEF, written before extraction, and its parasitics
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/eco.odb $(SDC) $(FLOW_DIR)/finish.tcl $(BACKEND) FORCE
	$(stamp)
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef &: $(BUILD_DIR)/final.stamp
	$(OPENROAD) -log $(BUILD_DIR)/final.log $(FLOW_DIR)/finish.tcl > /dev/null
	@grep '^timing:' $(BUILD_DIR)/final.log

# GDS with the SRAMs as black boxes
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(SCRIPT_DIR)/stream_gds.py $(MACRO_GDS)
	$(KLAYOUT) -rd design=$(LEVEL) -rd def_file=$(BUILD_DIR)/final.def -rd gds_file=$@ \
	    -rd block_lefs="$(MACRO_VIEWS)" -rd block_gds="$(MACRO_GDS)" \
	    -r $(SCRIPT_DIR)/stream_gds.py > $(BUILD_DIR)/gds.log 2>&1 || (tail -5 $(BUILD_DIR)/gds.log; false)
	@grep '^gds:' $(BUILD_DIR)/gds.log

slvt: $(BUILD_DIR)/final.odb
	openroad -no_splash -exit -python $(SCRIPT_DIR)/slvt_share.py $<

picture: runs/$(LEVEL)_layout.png
runs/$(LEVEL)_layout.png: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def $(SCRIPT_DIR)/layout_picture.py
	$(KLAYOUT) -rd gds_file=$< -rd def_file=$(BUILD_DIR)/final.def -rd png_file=$@ -rd pixels=500000 \
	    -r $(SCRIPT_DIR)/layout_picture.py

# ==================================================================
# Checks
# ==================================================================
check: $(BUILD_DIR)/place_detail.odb
	openroad -no_splash -threads $(THREADS) -python -exit $(SCRIPT_DIR)/$(CHECK_SCRIPT) \
	    $(BUILD_DIR)/place_detail.odb

# Both partitions side by side, four threads each, through detailed
# placement, their floorplan checks and the early sign-off run
ci:
	$(MAKE) rtl_checks bench flat_spef_test
	$(MAKE) -j3 ci_function ci_hje_lane ci_hje_dispatch
	$(MAKE) ci_top

# The top on views of the placed partitions, through detailed placement
ci_top:
	$(MAKE) views LEVEL=hje_lane VIEW_SOURCE=place_detail THREADS=4
	$(MAKE) views LEVEL=hje_dispatch VIEW_SOURCE=place_detail THREADS=4
	$(MAKE) check LEVEL=hje_top THREADS=8
	signoff run signoff/hje_top.toml --early build/hje_top/place_detail.odb -j 8 --out build/ci/hje_top_early

# Own RTL checks: four-state reset and droop response, in Icarus
KIT_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
        SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)
CHECK_SOURCES = tb/hje_sensor_stim.sv tests/sim/hje_checks_tb.sv tb/vt_sensor_model.sv \
        $(filter-out rtl/vt_sensor.sv,$(wildcard rtl/*.sv)) views/fakeregfile_64x64.sv \
        tests/models/fakeram_256x128.sv

build/sim/checks.vvp: $(CHECK_SOURCES)
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s hje_checks_tb $(CHECK_SOURCES) $(KIT_CELLS) > build/sim/iverilog.log 2>&1 || (tail build/sim/iverilog.log; false)

# The merge of the levels' parasitics for flat timing, on small cases
flat_spef_test:
	python3 tests/flat_spef_test.py

rtl_checks: build/sim/checks.vvp
	vvp -n $< +check=four_state
	vvp -n $< +check=droop
	vvp -n $< +check=sensor +release=both
	vvp -n $< +check=sensor +release=control

# ------------------------------------------------------------------
# Bench outside the sign-off command
# ------------------------------------------------------------------
# Built as the sign-off builds it. BENCH_RTL and BENCH_TB name the folders
# that it reads, so that a patched copy can stand in for rtl/ or tb/. A
# run given as TEST:SEED takes that seed, and one given as
# TEST:SEED:random also starts from Verilator's random state of that seed.
BENCH_RTL  ?= rtl
BENCH_TB   ?= tb
BENCH_DIR  ?= build/bench
BENCH_RUNS ?= workload latency partitions hazards full_lane backpressure core_reset ctl_reset \
        both_resets:1:random axil random workload:2
BENCH_SOURCES = $(BENCH_TB)/hje_sensor_stim.sv $(BENCH_TB)/vt_sensor_model.sv \
        $(filter-out %/vt_sensor.sv,$(wildcard $(BENCH_RTL)/*.sv)) $(BENCH_TB)/hje_tb.sv \
        views/fakeregfile_64x64.sv tests/models/fakeram_256x128.sv $(KIT_CELLS)

.PHONY: bench
$(BENCH_DIR)/obj/Vhje_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module hje_tb -Mdir $(BENCH_DIR)/obj \
	    $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 || (tail $(BENCH_DIR)/verilator.log; false)

bench: $(BENCH_DIR)/obj/Vhje_tb
	@status=0; for run in $(BENCH_RUNS); do \
	    set -- $$(echo $$run | tr : ' '); test=$$1; seed=$${2:-1}; start=; \
	    [ "$$3" != random ] || start="+verilator+rand+reset+2 +verilator+seed+$$seed"; \
	    $< +test=$$test +seed=$$seed $$start > $(BENCH_DIR)/$$test.$$seed.log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.$$seed.log | tail -1); \
	    echo "bench: $$test seed $$seed: $${result:-BENCH FAIL without a verdict}"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Lock, design, bench, coverage and mutants of the top, whose bench
# tests every level
ci_function:
	signoff run signoff/hje_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/hje_top_function

ci_%:
	$(MAKE) check LEVEL=$* THREADS=4
	signoff run signoff/$*.toml --early build/$*/place_detail.odb -j 4 --out build/ci/$*_early

clean:
	rm -rf $(BUILD_DIR)

# Early drop of the top grid from the bump array on the placed
# database, and the sensor's own limit on its report
.PHONY: ir
ifneq ($(filter ir,$(MAKECMDGOALS)),)
ifneq ($(LEVEL),hje_top)
$(error ir: the bump analysis is for LEVEL=hje_top)
endif
endif
ir: $(BUILD_DIR)/place_detail.odb
	IR_SOURCE=place_detail $(OPENROAD) -log $(BUILD_DIR)/ir_place_detail.log $(FLOW_DIR)/ir_top.tcl > /dev/null
	@cat $(BUILD_DIR)/ir_place_detail.rpt
	python3 $(SCRIPT_DIR)/ir_sensor.py $(BUILD_DIR)/ir_place_detail.rpt

FORCE:

# ==================================================================
# Sign-off
# ==================================================================
# Folder of the top that the own checks and the hand-off read
TOP_DIR     ?= build/hje_top
TOP_SIGNOFF ?= signoff/hje_top.toml

# Every level to GDS, the sign-off command on each level and the
# project's own checks, as one graph under make -j3 -k. A partition's
# sign-off run starts once the partition is built, beside the top's
# build. Each run writes its exit status, so that a failing partition
# run still lets the top's run follow, and the target fails at the end
# if a build, a run or a check failed. A pass whose figures are to
# become the record runs with SIGNOFF_ARGS=--record.
PARTITIONS     = hje_lane hje_dispatch
LEVELS         = $(PARTITIONS) hje_top
SIGNOFF_JOBS  ?= 4
SIGNOFF_ARGS  ?=
OWN_DIR        = build/signoff/own
FLAT_DIR       = build/flat
FLAT_STA       = sta -no_init -no_splash -threads $(THREADS) -exit
FLAT_TEST_MODES = shift capture
SIGNOFF_CHECKS = $(addprefix signoff_run_,$(LEVELS)) \
        flat_timing_SS flat_timing_FF $(foreach mode,$(FLAT_TEST_MODES),$(addprefix flat_timing_$(mode)_,SS FF)) \
        clock_levels_SS clock_levels_FF \
        ir_sensor scan_shift_top scan_false_path $(addprefix slvt_,$(LEVELS)) $(addprefix floorplan_,$(LEVELS)) rtl_checks \
        drc_pin_pads

.PHONY: signoff signoff_checks ir_top flat_netlists flat_spef_test ir_sensor scan_shift_top scan_false_path \
        drc_pin_pads bad_flat_timing bad_clock_levels bad_ir_sensor bad_scan_shift bad_drc_pin_pads \
        bad_scan_false_path_d_pin bad_scan_false_path_enable bad_scan_false_path_stage

signoff:
	@mkdir -p $(OWN_DIR)
	rm -f $(addprefix build/signoff/,$(addsuffix .status,$(LEVELS)))
	status=0; \
	$(MAKE) -j3 -k signoff_checks || status=1; \
	for level in $(LEVELS); do \
	    result=$$(cat build/signoff/$$level.status 2>/dev/null || echo "not run"); \
	    echo "signoff: $$level exit status $$result"; \
	    [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

signoff_checks: $(SIGNOFF_CHECKS)

# The partitions build side by side, each to GDS and its views from the
# final database, and the top follows on those views. Static patterns
# keep these rules off files such as scripts/floorplan_top.py.
$(addprefix level_,$(PARTITIONS)): level_%: FORCE
	$(MAKE) LEVEL=$* build/$*/final.gds
	$(MAKE) LEVEL=$* views VIEW_SOURCE=final

level_hje_top: $(addprefix level_,$(PARTITIONS)) FORCE
	$(MAKE) LEVEL=hje_top THREADS=8 build/hje_top/final.gds

# The top's levels check reads the partitions' runs
signoff_run_hje_top: $(addprefix signoff_run_,$(PARTITIONS))
$(addprefix signoff_run_,$(LEVELS)): signoff_run_%: level_%
	@mkdir -p build/signoff
	signoff run $(if $(filter hje_top,$*),$(TOP_SIGNOFF),signoff/$*.toml) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$*; echo $$? > build/signoff/$*.status

# Static drop of the top grid from the bump array. It takes the final
# database as it stands, so that a check never starts a rebuild.
ir_top:
	IR_SOURCE=final $(OPENROAD) -log $(BUILD_DIR)/ir_final.log $(FLOW_DIR)/ir_top.tcl > /dev/null

# ------------------------------------------------------------------
# Flat timing and clocks across the levels
# ------------------------------------------------------------------
# Netlist and extracted parasitics of every level from its final
# database, read by sta with each partition copy under its instance,
# the parasitics as one file in which the nets that cross a partition
# pin are joined
flat_netlists: level_hje_top
	rm -rf $(FLAT_DIR)
	@mkdir -p $(FLAT_DIR)
	for level in $(PARTITIONS) hje_top; do \
	    source=build/$$level; [ $$level != hje_top ] || source=$(TOP_DIR); \
	    LEVEL=$$level SETTINGS=flow/settings/$$level.tcl FLAT_SOURCE=$$source/final.odb \
	    FLAT_DIR=$(FLAT_DIR) openroad -no_init -no_splash -threads $(THREADS) -exit \
	    $(SCRIPT_DIR)/flat_netlist.tcl > $(FLAT_DIR)/$$level.log 2>&1 || { tail -5 $(FLAT_DIR)/$$level.log; exit 1; }; \
	    grep '^flat_netlist:' $(FLAT_DIR)/$$level.log; \
	done
	python3 $(SCRIPT_DIR)/flat_spef.py $(FLAT_DIR)/flat.spef $(FLAT_DIR)/hje_top.spef \
	    $(foreach level,$(PARTITIONS),$(level)=$(FLAT_DIR)/$(level).spef)

# Flat timing of each mode at each corner: flat_timing_SS and
# flat_timing_FF time func, flat_timing_<mode>_<corner> the test modes
flat_timing_%: flat_netlists
	@mkdir -p $(OWN_DIR)
	FLAT_DIR=$(FLAT_DIR) FLAT_CORNER=$* $(FLAT_STA) $(SCRIPT_DIR)/flat_timing.tcl > $(OWN_DIR)/$@.log 2>&1; \
	    status=$$?; grep '^flat_timing:' $(OWN_DIR)/$@.log; exit $$status

$(foreach mode,$(FLAT_TEST_MODES),$(addprefix flat_timing_$(mode)_,SS FF)): flat_netlists
	@mkdir -p $(OWN_DIR)
	mode=$(word 3,$(subst _, ,$@)); corner=$(word 4,$(subst _, ,$@)); \
	FLAT_SDC=constraints/hje_top_$$mode.sdc FLAT_DIR=$(FLAT_DIR) FLAT_CORNER=$$corner $(FLAT_STA) \
	    $(SCRIPT_DIR)/flat_timing.tcl > $(OWN_DIR)/$@.log 2>&1; \
	    status=$$?; grep '^flat_timing:' $(OWN_DIR)/$@.log; exit $$status

clock_levels_%: flat_netlists
	@mkdir -p $(OWN_DIR)
	FLAT_DIR=$(FLAT_DIR) FLAT_CORNER=$* $(FLAT_STA) $(SCRIPT_DIR)/clock_levels.tcl > $(OWN_DIR)/$@.log 2>&1; \
	    status=$$?; grep -A 40 '^clock_levels:' $(OWN_DIR)/$@.log; exit $$status

# ------------------------------------------------------------------
# Drop at the sensor, scan through the top, SLVT share
# ------------------------------------------------------------------
ir_sensor: level_hje_top $(addprefix signoff_run_,$(PARTITIONS))
	env LEVEL=hje_top SETTINGS=flow/settings/hje_top.tcl SDC_FUNC=constraints/hje_top_func.sdc \
	    SDC_SHIFT=constraints/hje_top_shift.sdc BUILD_DIR=$(TOP_DIR) IR_SOURCE=final openroad -no_init -no_splash -threads $(THREADS) -exit \
	    -log $(TOP_DIR)/ir_final.log $(FLOW_DIR)/ir_top.tcl > /dev/null
	python3 $(SCRIPT_DIR)/ir_sensor.py $(TOP_DIR)/ir_final.rpt \
	    --partition 'u_lane*=build/signoff/hje_lane/report.json' \
	    --partition 'u_dispatch=build/signoff/hje_dispatch/report.json'

scan_shift_top: level_hje_top
	python3 $(SCRIPT_DIR)/scan_shift.py hje_top $(TOP_DIR)/final.odb \
	    $(foreach level,$(PARTITIONS),build/$(level)/final.odb)

# Proof of the false path through u_lane*/scan_in[*] in func and capture
scan_false_path: flat_netlists
	python3 $(SCRIPT_DIR)/scan_false_path.py --top $(FLAT_DIR)/hje_top.v \
	    $(FLAT_DIR)/hje_lane.v $(FLAT_DIR)/hje_dispatch.v

# Starting utilization, channels and pins of each level's placement
$(addprefix floorplan_,$(LEVELS)): floorplan_%: level_%
	$(MAKE) LEVEL=$* check

# No level above the limit keeps the whole chip under it
$(addprefix slvt_,$(LEVELS)): slvt_%: level_%
	openroad -no_splash -exit -python $(SCRIPT_DIR)/slvt_share.py $(if $(filter hje_top,$*),$(TOP_DIR),build/$*)/final.odb

# ------------------------------------------------------------------
# Register-file pins under the top's drc
# ------------------------------------------------------------------
# The top's drc leaves the register files inside the dispatch GDS
# without pins, so each of its M4.W.3 markers must stand on a dispatch
# pad that one of those pins holds whole
DRC_PIN_PADS = $(or $(PYTHON_EXE),python3) $(SCRIPT_DIR)/drc_pin_pads.py
DRC_PIN_PADS_LAYOUT = build/hje_dispatch/final.def build/hje_dispatch/final.gds $(TOP_DIR)/final.def

drc_pin_pads: signoff_run_hje_top
	$(DRC_PIN_PADS) build/signoff/hje_top/drc $(DRC_PIN_PADS_LAYOUT)

# ------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------
# Each of these must fail
bad_flat_timing: flat_netlists
	@mkdir -p $(OWN_DIR)
	FLAT_SDC=tests/cases/flat_timing_tight.sdc FLAT_DIR=$(FLAT_DIR) FLAT_CORNER=SS $(FLAT_STA) $(SCRIPT_DIR)/flat_timing.tcl \
	    > $(OWN_DIR)/$@.log 2>&1; status=$$?; grep '^flat_timing:' $(OWN_DIR)/$@.log; exit $$status

bad_clock_levels: flat_netlists
	@mkdir -p $(OWN_DIR)
	FLAT_SDC=tests/cases/flat_no_clock.sdc FLAT_DIR=$(FLAT_DIR) FLAT_CORNER=SS $(FLAT_STA) $(SCRIPT_DIR)/clock_levels.tcl \
	    > $(OWN_DIR)/$@.log 2>&1; status=$$?; grep '^clock_levels:' $(OWN_DIR)/$@.log; exit $$status

SCAN_FALSE_PATH_CASES     = d_pin enable
SCAN_FALSE_PATH_TOP_CASES = stage
$(addprefix bad_scan_false_path_,$(SCAN_FALSE_PATH_CASES)): bad_scan_false_path_%:
	python3 $(SCRIPT_DIR)/scan_false_path.py tests/cases/scan_false_path_$*.v
$(addprefix bad_scan_false_path_,$(SCAN_FALSE_PATH_TOP_CASES)): bad_scan_false_path_%:
	python3 $(SCRIPT_DIR)/scan_false_path.py --top tests/cases/scan_false_path_$*.v \
	    tests/cases/scan_false_path_lane.v

bad_ir_sensor:
	python3 $(SCRIPT_DIR)/ir_sensor.py tests/cases/ir_sensor_over.rpt \
	    --partition 'u_lane*=tests/cases/ir_sensor_partition.json'

# One marker moved onto a dispatch M4 wire off every pin
bad_drc_pin_pads:
	$(DRC_PIN_PADS) tests/cases/drc_pin_pads_moved/drc $(DRC_PIN_PADS_LAYOUT)

bad_scan_shift:
	@mkdir -p build/scan_break/hje_lane
	cp build/hje_lane/scan_chains.rpt build/scan_break/hje_lane/
	SCAN_BREAK_SOURCE=build/hje_lane/final.odb SCAN_BREAK_DIR=build/scan_break/hje_lane \
	    openroad -no_init -no_splash -exit tests/cases/scan_break_chain.tcl
	SCAN_SHIFT_DIR=build/sim/scan_break python3 $(SCRIPT_DIR)/scan_shift.py hje_lane build/scan_break/hje_lane/final.odb

# ==================================================================
# Hand-off folder
# ==================================================================
# Views of every level from its final database, the sensor's views and
# the constraints of each mode with their budgets resolved, listed in a
# manifest. The folder is written afresh on every call.
HANDOFF_DIR   = build/handoff
HANDOFF_LOGS  = build/handoff_logs
HANDOFF_MODES = hje_lane_func hje_lane_shift hje_dispatch_func hje_dispatch_shift \
        hje_top_func hje_top_shift hje_top_capture

.PHONY: handoff handoff_folder

handoff: level_hje_top
	$(MAKE) LEVEL=hje_top views VIEW_SOURCE=final
	$(MAKE) handoff_folder

# Each mode takes a session of its own, because a second read_sdc adds
# to the constraints of the first
handoff_folder:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_LOGS)
	for mode in $(HANDOFF_MODES); do \
	    level=$${mode%_*}; folder=build/$$level; [ $$level != hje_top ] || folder=$(TOP_DIR); \
	    LEVEL=$$level SETTINGS=flow/settings/$$level.tcl BUILD_DIR=$$folder \
	    HANDOFF_SDC=constraints/$$mode.sdc HANDOFF_OUT=$(HANDOFF_DIR)/sdc/$$mode.sdc \
	    openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPT_DIR)/handoff_sdc.tcl \
	        > $(HANDOFF_LOGS)/$$mode.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$$mode.log; exit 1; }; \
	    grep '^handoff:' $(HANDOFF_LOGS)/$$mode.log; \
	done
	@mkdir -p $(HANDOFF_DIR)/lef
	python3 $(VIEWS_DIR)/vt_sensor_lef.py $(HANDOFF_DIR)/lef/vt_sensor.lef
	python3 $(SCRIPT_DIR)/handoff.py $(HANDOFF_DIR) --top $(TOP_DIR)
