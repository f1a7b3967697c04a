# ------------------------------------------------------------------
# pdn_top.tcl
# Top power grid, M1 rails to M9 bump straps
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)
read_db $::env(BUILD_DIR)/floorplan.odb

# ==================================================================
# Supply nets
# ==================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Channel rows and bump straps
# ==================================================================
# Each VDD strap of M9 is centred under a VDD bump column and its VSS
# strap under the VSS column half a bump pitch east. Stripe offsets
# count to the centre of the first strap.
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set m9_offset [expr {[lindex $bump_first_vdd 0] - $core_x}]
set m9_spacing [expr {$bump_pitch / 2 - $pdn_m9_width}]
set m8_first [lindex $pdn_m8_first 0]
set m8_offset [expr {$m8_first - $core_y}]
set m8_spacing [expr {[lindex $pdn_m8_first 1] - [lindex $pdn_m8_first 0] - $pdn_m8_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing 0.072 \
    -pitch $pdn_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $m8_spacing \
    -pitch $pdn_m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $m9_spacing \
    -pitch $pdn_m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The channel rows reach M8 through via stacks from their M5 straps.
# The cut pitches keep the V6 and V8 arrays at the spacing of the deck.
# A stack is held to eight rows of cuts, so that its M6 pad stands
# 0.614 um tall. A stack over the full 2 um of the M8 row gives a 1.974
# um pad, which breaks the deck's 0.64 um limit on M6 (M6.W.2).
set stack_rows 8
set stack_pitch 0.08
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list 0.34 $stack_pitch] -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==================================================================
# Partitions
# ==================================================================
# Each partition carries M8 pairs over its own area, on the rows of the
# core's pairs and halfway between them, and M7 landing pairs that meet
# its M6 supply pins and the M8 pairs above. One landing pair straddles
# the middle of the partition and the rest follow at the pitch of its
# master, so the pattern is the same in a mirrored lane. Offsets count
# from the instance, and the partitions stand at different heights, so
# each takes a grid of its own. M7 stays free for signals between the
# landing pairs.
set landing_step [expr {($pdn_m7_width + $pdn_m7_spacing) / 2}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock] || [$inst getName] eq $sensor_instance} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set m7_pitch [dict get $pdn_m7_pitch [[$inst getMaster] getName]]
    set half_width [expr {[$box getDX] / 2000.0}]
    set m7_offset [expr {fmod($half_width - $landing_step, $m7_pitch)}]
    set bottom [expr {[$box yMin] / 1000.0}]
    set m8_offset [expr {fmod(fmod($m8_first - $bottom, $pdn_m8_partition_pitch) + $pdn_m8_partition_pitch,
        $pdn_m8_partition_pitch)}]

    define_pdn_grid -name $name -voltage_domains CORE -macro -instances "^$name\$" \
        -starts_with POWER -grid_over_boundary
    add_pdn_stripe -grid $name -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
        -pitch $m7_pitch -offset $m7_offset
    add_pdn_stripe -grid $name -layer M8 -width $pdn_m8_width -spacing $m8_spacing \
        -pitch $pdn_m8_partition_pitch -offset $m8_offset
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $pdn_v6_cut_pitch
    add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch 0.114
    add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

# ==================================================================
# Sensor
# ==================================================================
# Landing straps on M7 over the body take via stacks down to its M4
# stripes and meet M8 above, so that the sensor has supply paths of its
# own and none through the channel rows.
define_pdn_grid -name sensor -voltage_domains CORE -macro -starts_with POWER \
    -instances "^$sensor_instance\$" -grid_over_boundary -halo [lrepeat 4 $sensor_halo]
add_pdn_stripe -grid sensor -layer M7 -width $sensor_m7_width -spacing $sensor_m7_spacing \
    -pitch [expr {[lindex $sensor_stack_columns 1] - [lindex $sensor_stack_columns 0]}] \
    -offset [expr {[lindex $sensor_stack_columns 0] - ($sensor_m7_width + $sensor_m7_spacing) / 2}]
add_pdn_connect -grid sensor -layers {M4 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8} -cut_pitch 0.114

pdngen

# ==================================================================
# Channel repair rows
# ==================================================================
# pdngen keeps the core's M8 rows 1 um clear of every partition, which
# takes the VSS row at 150 um out of the north channel over the
# partitions, and the channel's M5 straps start above that row. Its
# channel repair then adds a VSS row for each stretch of the channel
# at a height of its own (152.836 um over lane 1 and 154.516 um
# elsewhere), and where two of them meet their V8 arrays collide under
# the M9 straps (V8.S.1-2, V8.W.1). Each row off the row grid is moved,
# with its stacks and V8 arrays, to the nearest place of its net on the
# grid that keeps the row spacing to every other row and stays on the
# M5 straps of its stacks.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set m8 [[ord::get_db_tech] findLayer M8]
set row_pitch [expr {round($pdn_m8_partition_pitch * 1000)}]
set row_clearance [expr {round($m8_spacing * 1000)}]
set row_phase [dict create VDD [expr {round([lindex $pdn_m8_first 0] * 1000)}] \
    VSS [expr {round([lindex $pdn_m8_first 1] * 1000)}]]
set die_top [[$block getDieArea] yMax]

set settled {}
set strays {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8} {
                continue
            }
            set row [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {(([$box yMin] + [$box yMax]) / 2 - [dict get $row_phase $net_name]) % $row_pitch} {
                lappend strays [list $row $wire $box]
            } else {
                lappend settled $row
            }
        }
    }
}

foreach stray $strays {
    lassign $stray row wire box
    lassign $row net_name x_min y_min x_max y_max
    set half [expr {($y_max - $y_min) / 2}]
    set middle [expr {$y_min + $half}]

    set straps {}
    set members {}
    foreach net_wire [[$block findNet $net_name] getSWires] {
        foreach shape [$net_wire getWires] {
            if {[$shape xMin] < $x_min || [$shape xMax] > $x_max || [$shape yMin] < $y_min || [$shape yMax] > $y_max} {
                if {![$shape isVia] && [$shape getTechLayer] eq $m5} {
                    lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                continue
            }
            if {![$shape isVia]} {
                if {[[$shape getTechLayer] getName] in {M6 M7}} {
                    lappend members [list $net_wire $shape ""]
                }
                continue
            }
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getBottomLayer] getName] in {M5 M6 M7 M8}} {
                lappend members [list $net_wire $shape $via]
            }
        }
    }

    set places {}
    set phase [dict get $row_phase $net_name]
    for {set place $phase} {$place + $half <= $die_top} {incr place $row_pitch} {
        lappend places [list [expr {abs($place - $middle)}] $place]
    }
    set target ""
    foreach candidate [lsort -integer -index 0 $places] {
        set place [lindex $candidate 1]
        set bottom [expr {$place - $half}]
        set top [expr {$place + $half}]
        set shift [expr {$place - $middle}]
        set clear 1
        foreach other $settled {
            lassign $other other_net other_left other_bottom other_right other_top
            if {$other_left >= $x_max + $row_clearance || $other_right <= $x_min - $row_clearance} {
                continue
            }
            if {$other_net eq $net_name && $other_bottom == $bottom && $other_top == $top} {
                continue
            }
            if {$other_bottom < $top + $row_clearance && $other_top > $bottom - $row_clearance} {
                set clear 0
                break
            }
        }
        foreach member $members {
            lassign $member net_wire shape via
            if {!$clear || $via eq "" || [[$via getBottomLayer] getName] ne "M5"} {
                continue
            }
            set on_strap 0
            foreach strap $straps {
                lassign $strap left low right high
                if {$left <= [$shape xMin] && $right >= [$shape xMax]
                        && $low <= [$shape yMin] + $shift && $high >= [$shape yMax] + $shift} {
                    set on_strap 1
                }
            }
            set clear $on_strap
        }
        if {$clear} {
            set target $place
            break
        }
    }
    if {$target eq ""} {
        puts "pdn: $net_name M8 row at [expr {$middle / 1000.0}] um has no place on the row grid"
        continue
    }

    foreach member $members {
        lassign $member net_wire shape via
        if {$via eq ""} {
            odb::dbSBox_create $net_wire [$shape getTechLayer] [$shape xMin] [expr {[$shape yMin] + $shift}] \
                [$shape xMax] [expr {[$shape yMax] + $shift}] STRIPE
        } else {
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $net_wire $via $x [expr {$y + $shift}] STRIPE
        }
        odb::dbSBox_destroy $shape
    }
    odb::dbSBox_create $wire $m8 $x_min [expr {$y_min + $shift}] $x_max [expr {$y_max + $shift}] STRIPE
    odb::dbSBox_destroy $box
    lappend settled [list $net_name $x_min [expr {$y_min + $shift}] $x_max [expr {$y_max + $shift}]]
    puts "pdn: $net_name M8 row at [expr {$middle / 1000.0}] um moved to [expr {$target / 1000.0}] um with [llength $members] vias and pads"
}

# ==================================================================
# Channel stacks
# ==================================================================
# pdngen puts one stack at the middle of each crossing of an M5 strap
# and an M8 row. Its V5 and V6 arrays are copied 0.68 um above and below
# it, each copy with an M6 pad of its own 0.066 um clear of the middle
# one, and its V7 array is redrawn over the whole crossing. The crossing
# then keeps about as many cuts as one stack over the whole row.
set m6 [[ord::get_db_tech] findLayer M6]
set stack_step [expr {round(($stack_rows + 0.5) * $stack_pitch * 1000)}]
set full_vias {}
foreach net_name {VDD VSS} {
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    set at_place {}
    set stacks {}
    foreach box [$wire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
            continue
        }
        set via [$box getBlockVia]
        dict lappend at_place [$box getViaXY] $box
        if {[[$via getBottomLayer] getName] eq "M5" && [$via hasParams]
                && [[$via getViaParams] getNumCutRows] == $stack_rows} {
            lappend stacks [list [$box getViaXY] [$box getDY]]
        }
    }

    foreach stack $stacks {
        lassign $stack place stack_height
        lassign $place x y
        set boxes [dict get $at_place $place]
        set top_box ""
        foreach box $boxes {
            if {[[[$box getBlockVia] getBottomLayer] getName] eq "M7"} {
                set top_box $box
            }
        }
        if {$top_box eq "" || [$top_box getDY] < 2 * $stack_step + $stack_height} {
            continue
        }

        # V7 array over the whole crossing
        set via [$top_box getBlockVia]
        set name [$via getName]
        if {![dict exists $full_vias $name]} {
            set params [$via getViaParams]
            set cut [$params getYCutSize]
            set gap [$params getYCutSpacing]
            set height [expr {[$params getNumCutRows] * ($cut + $gap) - $gap + 2 * [$params getYTopEnclosure]}]
            set cut_rows [expr {($height - $cut) / ($cut + $gap) + 1}]
            $params setNumCutRows $cut_rows
            $params setYTopEnclosure [expr {($height - $cut_rows * ($cut + $gap) + $gap) / 2}]
            set full [odb::dbVia_create $block ${name}_full]
            $full setViaGenerateRule [$via getViaGenerateRule]
            $full setViaParams $params
            dict set full_vias $name $full
        }
        odb::dbSBox_destroy $top_box
        odb::dbSBox_create $wire [dict get $full_vias $name] $x $y STRIPE

        # V5 and V6 copies
        lassign {0 0 0 0} pad_left pad_bottom pad_right pad_top
        foreach box $boxes {
            set via [$box getBlockVia]
            if {[[$via getBottomLayer] getName] ni {M5 M6}} {
                continue
            }
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] eq $m6} {
                    set pad_left   [expr {min($pad_left, [$shape xMin])}]
                    set pad_bottom [expr {min($pad_bottom, [$shape yMin])}]
                    set pad_right  [expr {max($pad_right, [$shape xMax])}]
                    set pad_top    [expr {max($pad_top, [$shape yMax])}]
                }
            }
            foreach shift [list -$stack_step $stack_step] {
                odb::dbSBox_create $wire $via $x [expr {$y + $shift}] STRIPE
            }
        }

        # The two vias' M6 shapes differ in width and height, and only
        # their common box keeps the pad a plain rectangle (M6.AUX.3).
        foreach shift [list -$stack_step $stack_step] {
            odb::dbSBox_create $wire $m6 [expr {$x + $pad_left}] [expr {$y + $shift + $pad_bottom}] \
                [expr {$x + $pad_right}] [expr {$y + $shift + $pad_top}] STRIPE
        }
    }
}

# ==================================================================
# M7 landing pieces
# ==================================================================
# pdngen draws each landing strap over the whole partition. It is cut
# back to pieces that run from each M6 pin to the nearest M8 row of its
# net, so that no M7 supply shape is longer than the sensor, and the
# vias up to M8 rows that no piece reaches are removed. Only vias that
# span the strap's full width belong to it. The channel rows' stacks and
# the sensor's columns can stand under a strap, and a piece drawn over
# them would put a bend into their M7 (M7.AUX.3).
set m7 [[ord::get_db_tech] findLayer M7]
set longest [[[[ord::get_db_block] findInst $sensor_instance] getBBox] getDY]
set merge_gap 1000
foreach net_name {VDD VSS} {
    set wire [lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0]
    set straps {}
    set downs {}
    set ups {}
    foreach box [$wire getWires] {
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            switch -- [[$via getBottomLayer] getName] {
                M6 {lappend downs $box}
                M7 {lappend ups $box}
            }
        } elseif {[$box getTechLayer] eq $m7 && [$box getDY] > $longest} {
            lappend straps $box
        }
    }

    foreach strap $straps {
        set left [$strap xMin]
        set right [$strap xMax]
        set column_ups {}
        foreach up $ups {
            if {[$up xMin] == $left && [$up xMax] == $right} {
                lappend column_ups $up
            }
        }
        set spans {}
        foreach down $downs {
            if {[$down xMin] != $left || [$down xMax] != $right} {
                continue
            }
            set height [expr {([$down yMin] + [$down yMax]) / 2}]
            set nearest ""
            foreach up $column_ups {
                set distance [expr {abs(([$up yMin] + [$up yMax]) / 2 - $height)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $up]
                }
            }
            set up [lindex $nearest 1]
            lappend spans [list [expr {min([$down yMin], [$up yMin])}] [expr {max([$down yMax], [$up yMax])}]]
        }

        set pieces {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span bottom top
            if {[llength $pieces] && $bottom <= [lindex $pieces end 1] + $merge_gap} {
                lset pieces end 1 [expr {max([lindex $pieces end 1], $top)}]
            } else {
                lappend pieces $span
            }
        }
        odb::dbSBox_destroy $strap
        foreach piece $pieces {
            odb::dbSBox_create $wire $m7 $left [lindex $piece 0] $right [lindex $piece 1] STRIPE
        }
        foreach up $column_ups {
            set kept 0
            foreach piece $pieces {
                if {[$up yMin] >= [lindex $piece 0] && [$up yMax] <= [lindex $piece 1]} {
                    set kept 1
                }
            }
            if {!$kept} {
                odb::dbSBox_destroy $up
            }
        }
    }
}

# ==================================================================
# M8 rows across the partition edges
# ==================================================================
# pdngen ends each M8 row at the last via of its own grid, which leaves
# gaps at every partition edge. The pieces of a row are joined, so that
# every M8 pair runs the width of the die.
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    array unset rows
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8} {
                lappend rows([$box yMin],[$box yMax]) [list [$box xMin] [$box xMax] $wire]
            }
        }
    }
    foreach row [array names rows] {
        lassign [split $row ,] y_min y_max
        set pieces [lsort -integer -index 0 $rows($row)]
        set reach [lindex $pieces 0 1]
        foreach piece [lrange $pieces 1 end] {
            lassign $piece x_min x_max wire
            if {$x_min > $reach} {
                odb::dbSBox_create $wire $m8 $reach $y_min $x_min $y_max STRIPE
            }
            set reach [expr {max($reach, $x_max)}]
        }
    }
}

# ==================================================================
# M9 straps beside the bump columns
# ==================================================================
# pdngen draws one M9 strap under each bump column. The further straps
# of the column's net stand at fixed offsets from it, some under the
# pad and some in the gap to the next column, and no strap of the
# other net passes under a pad. They are drawn here, with the via
# arrays that pdngen made for the M8 and M9 crossings, because pdngen
# treats an M9 strap that falls inside a 4 um partition gap as a
# channel that it can't repair (PDN-0179). pdngen's repair puts narrow
# M9 pairs of its own into the west channel and the partition gaps,
# where they would block the straps and pass under pads of the other
# net, so they are removed first with their vias. The M8 rows already
# cross the gaps.
set m9 [[ord::get_db_tech] findLayer M9]
set m9_clearance [$m9 getSpacing]
foreach net_name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
        set narrow {}
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDX] < round($pdn_m9_width * 1000)} {
                lappend narrow $box
            }
        }
        set doomed {}
        foreach via [$wire getWires] {
            if {![$via isVia]} {
                continue
            }
            set via_master [$via getBlockVia]
            if {$via_master eq "NULL" || [[$via_master getTopLayer] getName] ne "M9"} {
                continue
            }
            foreach box $narrow {
                if {[$via xMin] < [$box xMax] && [$via xMax] > [$box xMin] && [$via yMin] < [$box yMax] && [$via yMax] > [$box yMin]} {
                    lappend doomed $via
                    break
                }
            }
        }
        foreach box [concat $doomed $narrow] {
            odb::dbSBox_destroy $box
        }
    }
    foreach port [[[ord::get_db_block] findNet $net_name] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $m9 && [$box getDX] < round($pdn_m9_width * 1000)} {
                    odb::dbBox_destroy $box
                }
            }
        }
    }
}
set core_left [$core xMin]
set core_right [$core xMax]
set strap_half [expr {round($pdn_m9_width * 500)}]
foreach net_name {VDD VSS} other_name {VSS VDD} first_x [list [lindex $bump_first_vdd 0] [expr {[lindex $bump_first_vdd 0] + $bump_pitch / 2}]] {
    set net [[ord::get_db_block] findNet $net_name]
    set other_straps {}
    foreach wire [[[ord::get_db_block] findNet $other_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend other_straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set m8_rows {}
    set strap_bottom ""
    set strap_top 0
    set crossing ""
    array unset landed
    array unset own_strap
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
                    if {[$box getDX] == 2 * $strap_half} {
                        set crossing $via
                    }
                    lappend landed([expr {([$box yMin] + [$box yMax]) / 2}]) [list [$box xMin] [$box xMax]]
                }
            } elseif {[$box getTechLayer] eq $m8} {
                lappend m8_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[$box getTechLayer] eq $m9} {
                set strap_bottom [expr {$strap_bottom eq "" ? [$box yMin] : min($strap_bottom, [$box yMin])}]
                set strap_top [expr {max($strap_top, [$box yMax])}]
                set strap_wire $wire
                set own_strap([expr {([$box xMin] + [$box xMax]) / 2}]) 1
            }
        }
    }

    # pdngen's own strap under the column takes arrays only where pdngen
    # found M8, so it also gets them on the rows joined after pdngen
    for {set column $first_x} {$column * 1000 < $core_right} {set column [expr {$column + $bump_pitch}]} {
        foreach offset [concat 0 $pdn_m9_offsets] {
            set x [expr {round(($column + $offset) * 1000)}]
            if {$x - $strap_half < $core_left || $x + $strap_half > $core_right} {
                continue
            }
            if {$offset == 0} {
                if {[info exists own_strap($x)]} {
                    foreach row $m8_rows {
                        lassign $row x_min y_min x_max y_max
                        set y [expr {($y_min + $y_max) / 2}]
                        if {$x < $x_min || $x > $x_max} {
                            continue
                        }
                        set open 1
                        if {[info exists landed($y)]} {
                            foreach span $landed($y) {
                                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                                    set open 0
                                }
                            }
                        }
                        if {$open} {
                            odb::dbSBox_create $strap_wire $crossing $x $y STRIPE
                            lappend landed($y) [list [expr {$x - $strap_half}] [expr {$x + $strap_half}]]
                        }
                    }
                }
                continue
            }
            set crowded 0
            foreach other $other_straps {
                if {$x - $strap_half < [lindex $other 1] + $m9_clearance && $x + $strap_half > [lindex $other 0] - $m9_clearance} {
                    set crowded 1
                }
            }
            if {$crowded} {
                puts "pdn: no $net_name M9 strap at [expr {$x / 1000.0}] um, beside an M9 strap of $other_name"
                continue
            }
            odb::dbSBox_create $strap_wire $m9 [expr {$x - $strap_half}] $strap_bottom \
                [expr {$x + $strap_half}] $strap_top STRIPE
            array unset placed
            foreach row $m8_rows {
                lassign $row x_min y_min x_max y_max
                set y [expr {($y_min + $y_max) / 2}]
                if {$x >= $x_min && $x <= $x_max && ![info exists placed($y)]} {
                    odb::dbSBox_create $strap_wire $crossing $x $y STRIPE
                    set placed($y) 1
                }
            }
        }
    }
}

# ==================================================================
# Checks and save
# ==================================================================
write_db $::env(BUILD_DIR)/pdn.odb.tmp
check_power_grid -net VDD
check_power_grid -net VSS

file rename -force $::env(BUILD_DIR)/pdn.odb.tmp $::env(BUILD_DIR)/pdn.odb
