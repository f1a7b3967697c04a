# ------------------------------------------------------------------
# flat_load.tcl
# Flat session of every level at one corner
# ------------------------------------------------------------------

# Sourced by sta from the project root with FLOW_DIR, FLAT_DIR (the
# netlists and parasitics of scripts/flat_netlist.tcl) and FLAT_CORNER
# (SS or FF) set. FLAT_SDC may replace the top's func constraints.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/hje_top.tcl

set flat_dir    $::env(FLAT_DIR)
set flat_corner $::env(FLAT_CORNER)
set flat_sdc    [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : {constraints/hje_top_func.sdc}}]
set flat_mode   [string map {hje_top_ {}} [file rootname [file tail $flat_sdc]]]
set partitions  {hje_lane hje_dispatch}

foreach level [concat hje_top $partitions] {
    foreach suffix {v spef parasitics} {
        if {![file exists $flat_dir/$level.$suffix]} {
            error "$flat_dir/$level.$suffix is missing"
        }
    }
}

# ==================================================================
# Liberty
# ==================================================================
# The partitions are read as netlists, so their timing views stay out.
# The SRAMs and the sensor have a typical view, read at every corner.
foreach lib [concat [corner_libs $flat_corner] $macro_libs] {
    if {[regexp {/(hje_lane|hje_dispatch)_\w+\.lib$} $lib]} {
        continue
    }
    read_liberty $lib
}

# ==================================================================
# Netlists
# ==================================================================
foreach level [concat $partitions hje_top] {
    read_verilog $flat_dir/$level.v
}
link_design hje_top

# ==================================================================
# Parasitics
# ==================================================================
# One file holds every level's parasitics (scripts/flat_spef.py): each
# copy's nets under its instance path, and every net that crosses a
# partition pin as one net of both levels' pieces. Read per level, sta
# dropped the resistors and capacitors on each port node, so a port
# net kept only part of its wire (run 15: 3.2 fF where the pieces hold
# 7.3 fF).
set flat_estimated {}
set flat_copies {}
foreach level [concat hje_top $partitions] {
    set channel [open $flat_dir/$level.parasitics]
    set kind [lindex [gets $channel] 0]
    close $channel
    if {$kind ne "extracted"} {
        lappend flat_estimated $level
    }
    if {$level eq "hje_top"} {
        continue
    }
    set copies [get_cells -quiet -filter "ref_name == $level" *]
    if {[llength $copies] == 0} {
        error "no instance of $level in hje_top"
    }
    foreach copy $copies {
        lappend flat_copies [get_full_name $copy]
    }
}
if {![file exists $flat_dir/flat.spef]} {
    error "$flat_dir/flat.spef is missing"
}
read_spef $flat_dir/flat.spef
puts "parasitics: $flat_dir/flat.spef for hje_top and [join $flat_copies {, }]"

# Every driver with a load has parasitics. Drivers with no load (the
# tree's dummy loads, unused SRAM and port bits) have no wire to carry
# them, and are counted.
with_output_to_variable flat_annotation {report_parasitic_annotation -report_unannotated}
set flat_bare 0
set flat_unannotated {}
foreach line [split $flat_annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1} {
        error "parasitics: unparsed line '$line' in the annotation report"
    }
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects $object]
    } else {
        set net [get_nets -quiet $name]
    }
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]]
            + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr flat_bare
        continue
    }
    lappend flat_unannotated $name
}
if {[llength $flat_unannotated]} {
    error "parasitics: [llength $flat_unannotated] drivers with loads have none, first [lindex $flat_unannotated 0]"
}
puts "parasitics: every driver with a load annotated, $flat_bare drivers without a load"

# ==================================================================
# Clocks and constraints
# ==================================================================
# The clocks are propagated once the top has a tree. A top without one
# is timed with ideal clocks, which the reports state.
set flat_tree 0
foreach cell [get_cells -quiet clkbuf_*] {
    set flat_tree 1
    break
}
set ::clock_tree_built $flat_tree
if {!$flat_tree} {
    puts "clocks: ideal, the top has no clock tree"
}

# The top's port budgets refer to the register nearest the mean clock
# arrival, which sign-off measures on the top alone, with the partitions
# as views. The flat netlist would add the partitions' own registers
# and move the reference 61 ps later at SS, so they are hidden from that
# measure while the constraints are read.
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
    global flat_copies
    set found {}
    foreach object [::sta::flat_all_registers {*}$args] {
        if {[lindex [split [get_full_name $object] /] 0] ni $flat_copies} {
            lappend found $object
        }
    }
    return $found
}
set flat_sdc_status [catch {read_sdc $flat_sdc} flat_sdc_error]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
if {$flat_sdc_status} {
    error $flat_sdc_error
}

# The SRAMs have a typical view only, so they take twice the derate,
# as in the partitions' own constraints
set flat_srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $flat_srams
set_timing_derate -late  1.10 -cell_delay -cell_check $flat_srams

# Pins of every partition copy, for the paths that cross a level
set flat_ports [get_pins -quiet [lmap copy $flat_copies {string cat $copy /*}]]
