# ------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of one level, flattened
# ------------------------------------------------------------------

yosys -import
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set top     $::env(LEVEL)
set out_dir $::env(BUILD_DIR)

# ==================================================================
# Read
# ==================================================================
set slow_libs [corner_libs SS]
foreach lib $slow_libs {
    read_liberty -lib -ignore_miss_func $lib
}
read_liberty -lib $lib_dir/fakeram_256x128.lib

# The register file enters as its own model, kept as a black box. The
# top keeps its partitions and the sensor as black boxes too.
set blackbox_args {}
if {[info exists synth_blackboxes]} {
    foreach module $synth_blackboxes {
        lappend blackbox_args --blackboxed-module $module
    }
}
read_slang -D SYNTHESIS --top $top --keep-hierarchy \
    --blackboxed-module fakeregfile_64x64 {*}$blackbox_args \
    {*}$::env(RTL_FILES) $::env(VIEWS_DIR)/fakeregfile_64x64.sv
hierarchy -check -top $top

# Synchronizer, clock divider and scan pipeline flops stay out of the
# scan chains
setattr -set scan_exclude 1 {hje_sync$*/t:$dff} {hje_reset_sync$*/t:$adff} \
    {hje_clock_divider*/t:$*dff} {hje_scan_stage$*/t:$dff}

# ==================================================================
# Generic synthesis
# ==================================================================
synth -top $top -flatten -noabc -run :fine
synth -top $top -flatten -noabc -run fine:check
yosys rename -wire
opt -purge

# ==================================================================
# Mapping
# ==================================================================
set dont_use_args {}
foreach pattern $synth_dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# Flops come from the first flavour only
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]VT_SS_nldm_220123.lib \
    {*}$dont_use_args
opt

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load $synth_abc_load_ff"
close $constr

set abc_libs {}
foreach lib $slow_libs {
    if {![string match *SEQ* $lib]} {
        lappend abc_libs -liberty $lib
    }
}
abc -script $::env(FLOW_DIR)/abc_delay.script -D $synth_clock_ps \
    -constr $out_dir/abc.constr {*}$abc_libs {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ==================================================================
# Checks and reports
# ==================================================================
check -assert -mapped
set stat_args {}
foreach lib $slow_libs {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args \
    -liberty $lib_dir/fakeram_256x128.lib -liberty $lib_dir/fakeregfile_64x64.lib

tee -q -o $out_dir/scan_exclude.txt select -list a:scan_exclude

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v.tmp

# Black boxes keep the parameter values that slang resolved, which the
# OpenROAD netlist reader can't parse. Their views fix those values.
set netlist [open $out_dir/synth.v.tmp]
set text [read $netlist]
close $netlist
regsub -all {\n(  [\w$\\]+) #\(\n(?:    [^\n]*\n)*  \)} $text "\n\\1" text
set netlist [open $out_dir/synth.v.tmp w]
puts -nonewline $netlist $text
close $netlist
file rename -force $out_dir/synth.v.tmp $out_dir/synth.v
