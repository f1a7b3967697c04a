# ------------------------------------------------------------------
# eco_check.tcl
# Router check of the changed nets after the splice
# ------------------------------------------------------------------

read_db $::env(ECO_OUTPUT)
set block [ord::get_db_block]
set report $::env(ECO_SCRATCH)/check_drc.rpt
file delete $report

set channel [open $::env(ECO_NETS)]
set changed [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel

# ==================================================================
# Region of the changed nets
# ==================================================================
# The pins of every changed net, with 2 um round them, bound the check
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set region {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco check: $name is no net of $::env(ECO_OUTPUT)"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$region eq ""} {
            set region $corners
        }
        lassign $region x1 y1 x2 y2
        set region [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
            [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
    }
}
lassign $region x1 y1 x2 y2
set region [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

# ==================================================================
# Check
# ==================================================================
drt::check_drc -box $region -output_file $report -marker_name eco_check
if {![file exists $report]} {
    error "eco check: the router's check wrote no $report"
}

# The held net of each marker on a changed net is kept clear in the
# next try
set channel [open $report]
set text [read $channel]
close $channel
set microns [$block getDbUnitsPerMicron]
set places {}
set others 0
foreach {all type sources box layer} [regexp -all -inline -line \
        {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (\([^)]*\) - \([^)]*\)) on Layer (\S+)} $text] {
    set nets [lmap source $sources {string map {\\ {}} [regsub {^net:} $source {}]}]
    set held [lmap net $nets {expr {$net in $changed ? [continue] : $net}}]
    if {[llength $held] == [llength $nets]} {
        incr others
        continue
    }
    if {[llength $held] != 1 || [llength $nets] != 2} {
        error "eco check: $type on $layer at $box between [join $nets { and }] has no single held net"
    }
    lassign [regexp -all -inline {\-?[0-9]+(?:\.[0-9]+)?} $box] x1 y1 x2 y2
    lappend places [list [lindex $held 0] $layer [expr {round(($x1 + $x2) / 2 * $microns)}] \
        [expr {round(($y1 + $y2) / 2 * $microns)}]]
    puts "eco check: $type on $layer at $box between [join $nets { and }]"
}
set markers [regexp -all -line {^violation type:} $text]
if {[llength $places] + $others != $markers} {
    error "eco check: [expr {$markers - [llength $places] - $others}] of $markers markers in $report were not read"
}
if {[llength $places] > 0} {
    set channel [open $::env(ECO_KEEPOUT) a]
    puts $channel [join $places \n]
    close $channel
    error "eco check: [llength $places] markers between changed and held nets, $others between held nets"
}
puts "eco check: no marker on the [llength $changed] changed nets, $others between held nets in the region"
