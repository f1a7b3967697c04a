# ------------------------------------------------------------------
# eco_route_edit.tcl
# Spare NAND chain on the top's AXI4-Lite registers
# ------------------------------------------------------------------

# The two NAND2 spares of the first AXI4-Lite cluster take the outputs
# of the two slave registers nearest to it, the second NAND takes the
# first one's output, and its own output drives the cluster's first
# inverter. Every net whose pins change loses its wire.
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set prefix spare_axil_0

set first_nand  [$block findInst ${prefix}_nand_0]
set second_nand [$block findInst ${prefix}_nand_1]
set inverter    [$block findInst ${prefix}_inv_0]
set tie_net     [[[$block findInst ${prefix}_tie] findITerm L] getNet]

# ==================================================================
# Register outputs near the cluster
# ==================================================================
lassign [[$block findInst ${prefix}_tie] getLocation] tie_x tie_y
set candidates {}
foreach inst [$block getInsts] {
    if {![string match u_axil_slave.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lassign [$inst getLocation] x y
            lappend candidates [list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] [$iterm getNet]]
        }
    }
}
set candidates [lsort -integer -index 0 $candidates]
set first_register_net  [lindex $candidates 0 1]
set second_register_net [lindex $candidates 1 1]

# ==================================================================
# Netlist edit
# ==================================================================
# Spares and their tie net are placed dont_touch, which blocks every
# pin change. The tie net gets it back for the spares left on it.
foreach inst [list $first_nand $second_nand $inverter] {
    $inst setDoNotTouch 0
}
$tie_net setDoNotTouch 0

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

set first_output  [odb::dbNet_create $block eco_${prefix}_nand_0_y]
set second_output [odb::dbNet_create $block eco_${prefix}_nand_1_y]

reconnect $first_nand  A $first_register_net
reconnect $first_nand  B $second_register_net
[$first_nand findITerm Y] connect $first_output
reconnect $second_nand A $first_output
reconnect $second_nand B $second_register_net
[$second_nand findITerm Y] connect $second_output
reconnect $inverter    A $second_output
$tie_net setDoNotTouch 1

set changed [list $first_register_net $second_register_net $tie_net $first_output $second_output]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ==================================================================
# Outputs
# ==================================================================
write_db $::env(ECO_INPUT)
set names [open $::env(ECO_NETS) w]
foreach net $changed {
    puts $names [$net getName]
}
close $names
puts "eco_route_edit: [llength $changed] nets changed, [$first_register_net getName] and [$second_register_net getName] into $prefix"
