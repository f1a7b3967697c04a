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
set report $::env(BUILD_DIR)/ir_$::env(IR_SOURCE).rpt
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
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2
    V8 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

# ==================================================================
# Power
# ==================================================================
# Macros draw the estimates of the settings. Placed cells draw their
# own power at SS with an input activity of 0.2.
set_power_activity -input -activity 0.2
estimate_parasitics -placement
set estimated 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists power_estimate($master)]} {
        set watts [expr {$power_estimate($master) / 1000.0}]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set estimated [expr {$estimated + $watts}]
    }
}

# ==================================================================
# Bumps as sources
# ==================================================================
# The solver feeds a net over its pins, so the M9 pins become plain
# wires, and the piece of M9 strap under each bump opening becomes the
# pin. A smaller piece can miss every node of the strap, and the solver
# then returns no voltage at all.
proc bump_sources {net_name first_x first_y} {
    global block tech bump_pitch bump_size pdn_m9_width
    set net [$block findNet $net_name]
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
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    set die [$block getDieArea]
    set half_x [expr {round($pdn_m9_width * 500)}]
    set half_y [expr {round($bump_size * 500)}]
    set count 0
    for {set x $first_x} {$x * 1000 < [$die xMax]} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first_y} {$y * 1000 < [$die yMax]} {set y [expr {$y + $bump_pitch}]} {
            set cx [expr {round($x * 1000)}]
            set cy [expr {round($y * 1000)}]
            odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - $half_x}] [expr {$cy - $half_y}] \
                [expr {$cx + $half_x}] [expr {$cy + $half_y}]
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

set channel [open $report w]
puts $channel [format "%-28s %s" "macro estimate (mW)" [format %.1f [expr {$estimated * 1000}]]]
foreach net {VDD VSS} {
    set voltages $::env(BUILD_DIR)/ir_$::env(IR_SOURCE)_$net.csv
    analyze_power_grid -net $net -voltage_file $voltages

    # Worst drop over the grid and at the sensor's own pins
    set sensor [$block findInst $sensor_instance]
    set box [$sensor getBBox]
    set worst 0.0
    set sensor_worst 0.0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] node_x node_y layer voltage
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
        set x [expr {round($node_x * 1000)}]
        set y [expr {round($node_y * 1000)}]
        if {$layer eq "M4" && $x >= [$box xMin] && $x <= [$box xMax]
                && $y >= [$box yMin] && $y <= [$box yMax]} {
            set sensor_worst [expr {max($sensor_worst, $drop)}]
        }
    }
    close $file
    puts $channel [format "%-28s %d" "$net bumps" $bumps($net)]
    puts $channel [format "%-28s %.2f mV  %.3f%%" "$net worst drop" \
        [expr {$worst * 1000}] [expr {100 * $worst / $supply}]]
    puts $channel [format "%-28s %.2f mV  %.3f%%" "$net worst drop at sensor" \
        [expr {$sensor_worst * 1000}] [expr {100 * $sensor_worst / $supply}]]
}
close $channel
puts [exec cat $report]
