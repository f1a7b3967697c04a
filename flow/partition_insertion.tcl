# ------------------------------------------------------------------
# partition_insertion.tcl
# Clock insertion of a partition from its netlist
# ------------------------------------------------------------------

# Run by sta from the top's tree and trim stages, with the clock port
# ideal as in the partition's timing view
foreach lib $::env(INSERTION_LIBS) {
    read_liberty $lib
}
read_verilog $::env(INSERTION_NETLIST)
link_design $::env(INSERTION_CELL)
read_spef $::env(INSERTION_SPEF)
create_clock -name clk -period 1000 [get_ports clk]
foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]]} {
        set_case_analysis 0 [get_ports $port]
    }
}
set_propagated_clock [all_clocks]
report_worst_slack -max

# ==================================================================
# Mean of every register
# ==================================================================
if {![info exists ::env(INSERTION_PORT_REGISTERS)]} {
    set pins [all_registers -clock_pins]
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    puts "insertion: [expr {$total / [llength $pins]}] [llength $pins]"
    exit
}

# ==================================================================
# Each port register
# ==================================================================
# Registers that capture from an input or launch to an output, the
# mode and scan enable pins aside
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
        lappend inputs $port
    }
}
set registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [dict exists $clock_pins [get_full_name $cell]]} {
        dict set registers [get_full_name $cell] [dict get $clock_pins [get_full_name $cell]]
    }
}
dict for {name pin} $registers {
    puts "insertion: $name [get_property $pin arrival_max_rise]"
}
