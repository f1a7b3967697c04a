# ------------------------------------------------------------------
# cts_top_balance.tcl
# Divider clock and partition pins on the final tree
# ------------------------------------------------------------------

# ==================================================================
# Divider clock
# ==================================================================
# The alignment hangs the divider register on an arm buffer far from
# it, and the long wire breaks the slew limit. It moves instead to the
# buffer beside the port, through a chain of buffers of its own that
# brings its clock to the same arrival.
set divider_pin [[$block findInst $cts_divider_register] findITerm CLK]
estimate_parasitics -placement
set divider_name "$cts_divider_register/CLK"
set divider_target [slow_arrival $divider_name]
set divider_box [[$divider_pin getInst] getBBox]
set divider_location [list [expr {[$divider_box xMin] / double($dbu)}] [expr {[$divider_box yMin] / double($dbu)}]]

$divider_pin disconnect
$divider_pin connect [[$port_buffer getFirstOutput] getNet]
estimate_parasitics -placement
while {[slow_arrival $divider_name] < $divider_target - $cts_divider_tolerance} {
    insert_buffer -buffer_cell $cts_buffer -net [get_nets -of_objects [get_pins $divider_name]] \
        -load_pins [get_pins $divider_name] -location $divider_location \
        -buffer_name clkdivider -net_name clknet_divider
    estimate_parasitics -placement
}

# With a sharp clock edge the divider switches sooner than on the arm,
# so buffers are added until the divided clock meets the undivided one
while {[mean_register_arrival $cts_divided_clock] - [mean_register_arrival clk] < -$cts_divider_tolerance} {
    insert_buffer -buffer_cell $cts_buffer -net [get_nets -of_objects [get_pins $divider_name]] \
        -load_pins [get_pins $divider_name] -location $divider_location \
        -buffer_name clkdivider -net_name clknet_divider
    estimate_parasitics -placement
}
foreach inst [$block getInsts] {
    if {[string match clkdivider* [$inst getName]]} {
        lappend divider_chain $inst
    }
}
puts [format "cts: divider clock %.1f ps, %s %.1f ps from clk" [slow_arrival $divider_name] \
    $cts_divided_clock [expr {[mean_register_arrival $cts_divided_clock] - [mean_register_arrival clk]}]]

# ==================================================================
# Partition and control clock pins
# ==================================================================
# The divider's move and the control tree change the loads of the
# spine, so the pins are placed once more against the final mean
hang_pins

# ==================================================================
# Sensor clock pin
# ==================================================================
# The control registers stand in the west channel, up to 400 um from
# the sensor, so the wire to its clock pin takes a repeater every
# segment length, placed from the pin back towards the leaf driver. The
# first stands close to the pin, because the wire round the sensor's
# halo broke the slew limit.
proc iterm_point {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

estimate_parasitics -placement
set load [[$block findInst $sensor_instance] findITerm clk]
set sensor_repeaters 0
while {1} {
    set driver [[$load getNet] getFirstOutput]
    lassign [iterm_point $load] load_x load_y
    lassign [iterm_point $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
    if {$distance <= ($sensor_repeaters ? $cts_tree_segment : $cts_sensor_reach)} {
        break
    }
    set fraction [expr {($sensor_repeaters ? $cts_tree_segment : $cts_sensor_reach) / $distance}]
    set location [snap [expr {$load_x + ($driver_x - $load_x) * $fraction}] \
        [expr {$load_y + ($driver_y - $load_y) * $fraction}]]
    set load_name [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    insert_buffer -buffer_cell $cts_buffer -net [get_nets -of_objects [get_pins $load_name]] \
        -load_pins [get_pins $load_name] -location $location \
        -buffer_name clksensor -net_name clknet_sensor
    estimate_parasitics -placement
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
    incr sensor_repeaters
}
puts [format "cts: sensor clock pin behind %d repeaters, %.1f ps" $sensor_repeaters [slow_arrival $sensor_instance/clk]]
