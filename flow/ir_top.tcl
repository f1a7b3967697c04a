# ------------------------------------------------------------------
# ir_top.tcl
# Static drop of the top grid from the bump array
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/$::env(IR_SOURCE).odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set supply 0.63

# ==================================================================
# Sheet and cut resistance
# ==================================================================
# The kit's technology LEF states no resistance, and M8 and M9 have
# none in the platform either (PSM-0021). Every layer takes the value
# that sign-off uses, in ohms a square or a cut.
foreach {layer ohms} {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401
    M8 0.401  M9 0.401
    V0 0.0    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2
    V7 8.2    V8 6.3    V9 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

# ==================================================================
# Power
# ==================================================================
# Placed cells draw their own power at SS with an input activity of
# 0.2. Tie cells, the asynchronous resets and the droop alarm have no
# clock to scale an activity to, and the power model then gives their
# nets infinite switching power, so they are held still. The scan
# inputs are idle in the functional mode.
set_power_activity -input -activity 0.2
set_power_activity -input_ports [get_ports scan_in*] -density 0.0
set tie_cells [get_cells -filter "ref_name == [lindex $tie_hi 0] || ref_name == [lindex $tie_lo 0]"]
set_power_activity -pins [get_pins -of_objects $tie_cells -filter "direction == output"] -density 0.0
set_power_activity -input_ports [get_ports {rst_n ctl_rst_n}] -density 0.0
set_power_activity -pins [get_pins $sensor_instance/droop] -density 0.0
estimate_parasitics -placement

# Macros draw the figures of the settings in place of their Liberty power
set macro_mw 0.0
set cell_mw 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists power_estimate($master)]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_estimate($master) / 1000.0}]
        set macro_mw [expr {$macro_mw + $power_estimate($master)}]
    } elseif {![$inst isBlock]} {
        set cell [get_cells [string map {\\ {}} [$inst getName]]]
        set cell_mw [expr {$cell_mw + 1000 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    }
}

# ==================================================================
# Bumps as sources
# ==================================================================
# The solver feeds a net over its pins, so the M9 pins become plain
# wires, and the pieces of M9 strap under each bump pad become the pin.
proc bump_sources {net_name first_x first_y} {
    global block tech bump_pitch bump_size
    set net [$block findNet $net_name]
    set m9 [$tech findLayer M9]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }

    set straps {}
    foreach strap_wire [$net getSWires] {
        foreach box [$strap_wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    set die [$block getDieArea]
    set half [expr {round($bump_size * 500)}]
    set count 0
    for {set x $first_x} {$x * 1000 < [$die xMax]} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first_y} {$y * 1000 < [$die yMax]} {set y [expr {$y + $bump_pitch}]} {
            set pad_x [expr {round($x * 1000)}]
            set pad_y [expr {round($y * 1000)}]
            set hits 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set x0 [expr {max($x0, $pad_x - $half)}]
                set y0 [expr {max($y0, $pad_y - $half, [$die yMin])}]
                set x1 [expr {min($x1, $pad_x + $half)}]
                set y1 [expr {min($y1, $pad_y + $half, [$die yMax])}]
                if {$x0 < $x1 && $y0 < $y1} {
                    odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
                    incr hits
                }
            }
            if {$hits == 0} {
                error "no $net_name strap under the bump at ($x, $y)"
            }
            incr count
        }
    }
    $pin setPlacementStatus FIRM
    return $count
}

set vdd_x [lindex $bump_first_vdd 0]
set vdd_y [lindex $bump_first_vdd 1]
set half_pitch [expr {$bump_pitch / 2}]
set bumps(VDD) [bump_sources VDD $vdd_x $vdd_y]
set bumps(VSS) [bump_sources VSS [expr {$vdd_x + $half_pitch}] [expr {$vdd_y + $half_pitch}]]

# ==================================================================
# Analysis
# ==================================================================
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set partitions {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [$inst getName] ne $sensor_instance} {
        lappend partitions [$inst getName]
    }
}

set report_file $::env(BUILD_DIR)/ir_$::env(IR_SOURCE).rpt
set report [open $report_file.tmp w]
puts $report [format "%-12s %.3f V" supply $supply]
puts $report [format "%-12s %.1f mW" macros $macro_mw]
puts $report [format "%-12s %.1f mW" cells $cell_mw]
puts $report ""
puts $report [format "%-4s  %-10s  %-40s  %9s  %8s" net place instance drop_mv drop_pct]

foreach net {VDD VSS} {
    set voltages $::env(BUILD_DIR)/ir_$::env(IR_SOURCE)_$net.csv
    analyze_power_grid -net $net -voltage_file $voltages

    # Worst drop at each supply pin, kept by instance
    array unset worst
    set worst(*) {0.0 none}
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        if {![string is double -strict $voltage] || [regexp -nocase {nan|inf} $voltage]} {
            error "no voltage at $inst/$terminal ($voltage)"
        }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {![info exists worst($inst)] || $drop > $worst($inst)} {
            set worst($inst) $drop
        }
        if {$drop > [lindex $worst(*) 0]} {
            set worst(*) [list $drop $inst]
        }
    }
    close $file

    lassign $worst(*) drop inst
    set rows [list [list worst $inst $drop]]
    foreach inst $partitions {
        lappend rows [list partition $inst $worst($inst)]
    }
    lappend rows [list sensor $sensor_instance $worst($sensor_instance)]
    foreach row $rows {
        lassign $row place inst drop
        puts $report [format "%-4s  %-10s  %-40s  %9.2f  %8.3f" $net $place $inst \
            [expr {1000 * $drop}] [expr {100 * $drop / $supply}]]
    }
}
close $report
file rename -force $report_file.tmp $report_file
puts [exec cat $report_file]
