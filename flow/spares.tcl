# ------------------------------------------------------------------
# spares.tcl
# Spare cell clusters for metal-only changes
# ------------------------------------------------------------------

set stage_input scan_stitch
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set report $::env(BUILD_DIR)/spares.rpt

# Cell mix of one cluster, by name and master. The kit has no mux cell,
# so the AO22 with a spare inverter on its select serves as one.
set spare_mix {
    {inv_0   INVx1_ASAP7_75t_L}
    {inv_1   INVx1_ASAP7_75t_L}
    {nand_0  NAND2x1_ASAP7_75t_L}
    {nand_1  NAND2x1_ASAP7_75t_L}
    {nor_0   NOR2x1_ASAP7_75t_L}
    {nor_1   NOR2x1_ASAP7_75t_L}
    {aoi_0   AOI22x1_ASAP7_75t_L}
    {oai_0   OAI22x1_ASAP7_75t_L}
    {mux_0   AO22x1_ASAP7_75t_L}
    {buf_0   BUFx2_ASAP7_75t_L}
    {flop_0  DFFHQNx1_ASAP7_75t_L}
    {flop_1  DFFHQNx1_ASAP7_75t_L}
}
set spare_tie TIELOx1_ASAP7_75t_L

# ==================================================================
# Regions
# ==================================================================
# Each region of the settings (spare_regions: name, cluster count,
# instance patterns) is the set of placed cells whose names match. Its
# cells are sorted along its longer side and cut into equal slices, one
# cluster a slice, which stands at the cell nearest the slice's centroid
# and so always on the rows that the region's logic uses.
proc region_cells {block patterns} {
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

proc cluster_sites {cells count} {
    set xs {}
    set ys {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]

    set keyed {}
    foreach inst $cells {
        lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
    }
    set sorted [lsort -integer -index 0 $keyed]

    set sites {}
    set total [llength $sorted]
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * $total / $count}]
        set last  [expr {($slice + 1) * $total / $count - 1}]
        set members [lrange $sorted $first $last]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign [[lindex $member 1] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set mean_x [expr {$sum_x / [llength $members]}]
        set mean_y [expr {$sum_y / [llength $members]}]
        set best {}
        set best_distance {}
        foreach member $members {
            lassign [[lindex $member 1] getLocation] x y
            set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
        lappend sites $best
    }
    return $sites
}

# The clock that most of the region's registers take. A net behind a
# clock gate is traced back to the gate's input, so that a spare flop
# never depends on a gate's enable.
proc region_clock {cells} {
    array set votes {}
    foreach inst $cells {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} {
                break
            }
            set gate [$driver getInst]
            if {![string match ICG* [[$gate getMaster] getName]]} {
                break
            }
            set net [[$gate findITerm CLK] getNet]
        }
        set name [$net getName]
        if {[info exists votes($name)]} {
            incr votes($name)
        } else {
            set votes($name) 1
        }
    }
    set best {}
    foreach name [array names votes] {
        if {$best eq {} || $votes($name) > $votes($best)} {
            set best $name
        }
    }
    return $best
}

# ==================================================================
# Clusters
# ==================================================================
# Every input is tied low through the cluster's own tie cell and every
# output is left open. The gates and the tie keep dont_touch, so that
# repair leaves them alone. The flops stay free of it, because the tree
# builder stops on a dont_touch sink (ODB-0370), and each joins the
# clock tree of its region now, so that a change later needs no new
# clock wiring and the tree is balanced with the flop already on it.
file delete $report
set channel [open $report w]
puts $channel [format "%-24s %8s %8s %-12s %s" cluster x_um y_um region clock]

set database [ord::get_db]
set units [$block getDbUnitsPerMicron]
set total_cells 0
set total_flops 0
set total_clusters 0
set held {}

foreach region $spare_regions {
    lassign $region region_name count patterns
    set cells [region_cells $block $patterns]
    if {[llength $cells] < $count} {
        error "spares: region $region_name matches [llength $cells] cells for $count clusters"
    }
    set clock_name [region_clock $cells]
    if {$clock_name eq {}} {
        error "spares: region $region_name has no clocked register"
    }
    set clock_net [$block findNet $clock_name]

    set index 0
    foreach site [cluster_sites $cells $count] {
        lassign $site x y
        set prefix spare_${region_name}_$index

        set tie [odb::dbInst_create $block [$database findMaster $spare_tie] ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend held $tie

        set offset [[$database findMaster $spare_tie] getWidth]
        foreach entry $spare_mix {
            lassign $entry cell_name master_name
            set master [$database findMaster $master_name]
            if {$master eq "NULL" || $master eq ""} {
                error "spares: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master ${prefix}_$cell_name]
            foreach term [$master getMTerms] {
                set type [$term getSigType]
                if {$type eq "POWER" || $type eq "GROUND" || [$term getIoType] ne "INPUT"} {
                    continue
                }
                if {[$term getName] eq "CLK"} {
                    [$inst findITerm CLK] connect $clock_net
                } else {
                    [$inst findITerm [$term getName]] connect $tie_net
                }
            }
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + [$master getWidth]}]
            if {[string match flop_* $cell_name]} {
                incr total_flops
            } else {
                lappend held $inst
            }
            incr total_cells
        }
        lappend held $tie_net
        puts $channel [format "%-24s %8.3f %8.3f %-12s %s" $prefix \
            [expr {double($x) / $units}] [expr {double($y) / $units}] $region_name $clock_name]
        incr index
        incr total_clusters
    }
}
close $channel

# Supplies first, since global_connect skips a dont_touch instance
global_connect
foreach object $held {
    $object setDoNotTouch 1
}

set summary "spares: $total_cells cells ($total_flops flops) in $total_clusters clusters of [llength $spare_mix]"
puts $summary
set channel [open $report a]
puts $channel $summary
close $channel

write_db $::env(BUILD_DIR)/spares.odb.tmp
file rename -force $::env(BUILD_DIR)/spares.odb.tmp $::env(BUILD_DIR)/spares.odb
