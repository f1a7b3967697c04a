# ------------------------------------------------------------------
# scan_break_chain.tcl
# Partition database with two chains crossed
# ------------------------------------------------------------------

# Swaps the SI nets of the tenth flop of chain 0 and of chain 1, so
# that each chain runs on into the other's tail
read_db $::env(SCAN_BREAK_SOURCE)
set block [ord::get_db_block]

set report [open [file join [file dirname $::env(SCAN_BREAK_SOURCE)] scan_chains.rpt]]
set chain -1
set picked {}
while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} {
        set position 0
        continue
    }
    if {$chain <= 1 && [incr position] == 10} {
        lappend picked [string trim $line]
    }
}
close $report

lassign $picked first second
set first_pin [[$block findInst $first] findITerm SI]
set second_pin [[$block findInst $second] findITerm SI]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net

file mkdir $::env(SCAN_BREAK_DIR)
write_db $::env(SCAN_BREAK_DIR)/final.odb
puts "scan_break_chain: SI of $first and $second swapped"
