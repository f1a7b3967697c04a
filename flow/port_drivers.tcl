# ------------------------------------------------------------------
# port_drivers.tcl
# Output port drivers moved beside the shortest way to their pins
# ------------------------------------------------------------------
# A lane's result pins lie on the south edge under the east SRAM, where
# there are no rows. In run 12, global placement put the last inverter
# of res_build_row[19] at (142.6, 2.9) um, between the SRAMs, and
# legalization moved it 67 um west to the foot of the logic column, so
# that the path ran from its register east, down the column and back
# along the edge: 255 um of wire for a straight distance of 172 um, and
# setup -1.2 ps at SS in sign-off.
#
# For each output port, the chain of single-load buffers and inverters
# that ends at the pin is moved to the placeable point nearest the pin
# inside the box that the chain's source and the pin span, where any
# point gives the shortest Manhattan length. A chain moves only if that
# shortens its wire by more than place_port_min_gain um. It runs on a
# legalized placement; the cells stand on that point, inside a row, and
# detailed placement legalizes them again.

proc port_driver_chain {bterm} {
    set chain {}
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        if {$driver eq "" || $loads != 1} {
            return [list $chain $driver]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]} {
            return [list $chain $driver]
        }
        lappend chain $inst
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    return [list $chain ""]
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clamp {value low high} {
    return [expr {$value < $low ? $low : ($value > $high ? $high : $value)}]
}

proc place_port_drivers {patterns min_gain_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach row [$block getRows] {
        lappend rows [$row getBBox]
    }
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        lassign [port_driver_chain $bterm] chain source
        if {[llength $chain] == 0 || $source eq ""} {
            continue
        }
        set pin [box_center [[lindex [$bterm getBPins] 0] getBBox]]
        set from [box_center [[$source getInst] getBBox]]

        # Present length, source to pin through the chain
        set length 0
        set last $from
        foreach inst [lreverse $chain] {
            set here [box_center [$inst getBBox]]
            incr length [manhattan $last $here]
            set last $here
        }
        incr length [manhattan $last $pin]

        # Placeable point nearest the pin inside the box of source and pin
        set x0 [expr {min([lindex $from 0], [lindex $pin 0])}]
        set x1 [expr {max([lindex $from 0], [lindex $pin 0])}]
        set y0 [expr {min([lindex $from 1], [lindex $pin 1])}]
        set y1 [expr {max([lindex $from 1], [lindex $pin 1])}]
        set best ""
        set best_distance 0
        foreach row $rows {
            set ix0 [expr {max($x0, [$row xMin])}]
            set ix1 [expr {min($x1, [$row xMax])}]
            set iy0 [expr {max($y0, [$row yMin])}]
            set iy1 [expr {min($y1, [$row yMax])}]
            if {$ix0 > $ix1 || $iy0 > $iy1} {
                continue
            }
            set point [list [clamp [lindex $pin 0] $ix0 $ix1] [clamp [lindex $pin 1] $iy0 $iy1]]
            set distance [manhattan $point $pin]
            if {$best eq "" || $distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            continue
        }
        set new_length [expr {[manhattan $from $best] + [manhattan $best $pin]}]
        if {$length - $new_length <= $min_gain_um * $dbu} {
            continue
        }
        foreach inst $chain {
            set box [$inst getBBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            $inst setLocation [expr {[lindex $best 0] - $width / 2}] [expr {[lindex $best 1] - $height / 2}]
            $inst setPlacementStatus PLACED
        }
        incr moved
        puts [format "place: port %s, %d drivers moved to (%.1f, %.1f), wire %.0f um for %.0f" $name [llength $chain] \
            [expr {double([lindex $best 0]) / $dbu}] [expr {double([lindex $best 1]) / $dbu}] \
            [expr {double($new_length) / $dbu}] [expr {double($length) / $dbu}]]
    }
    puts "place: $moved output ports with their drivers moved"
    return $moved
}
