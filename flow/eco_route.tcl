# ------------------------------------------------------------------
# eco_route.tcl
# Metal-only routing of changed nets, every other wire held
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)
if {[info exists ::env(ECO_SETTINGS)]} {
    source $::env(ECO_SETTINGS)
}
set_thread_count $::env(THREADS)
set scratch $::env(ECO_SCRATCH)
file mkdir $scratch
file delete $::env(ECO_OUTPUT)

# ==================================================================
# Wire geometry
# ==================================================================
# Shapes of a routed wire: {segment layer x1 y1 x2 y2 length},
# {patch layer x1 y1 x2 y2} and {via via x y}
proc path_width {layer rule} {
    if {$rule ne ""} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer getWidth]
}

proc wire_shapes {wire} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
            set rule {}
            set width [path_width $layer $rule]
            set point {}
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set rule [[$decoder getRule] getNonDefaultRule]
            set width [path_width $layer $rule]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set extension [expr {$width / 2}]
            } else {
                lassign [$decoder getPoint_ext] x y extension
            }
            set next [list $x $y $extension]
            if {$point ne ""} {
                # Ends in ascending order along the segment
                set half [expr {$width / 2}]
                lassign [lsort -integer -index [expr {$x == [lindex $point 0] ? 1 : 0}] [list $point $next]] low high
                lassign $low x1 y1 e1
                lassign $high x2 y2 e2
                if {$x1 == $x2} {
                    set box [list [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]]
                } elseif {$y1 == $y2} {
                    set box [list [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]]
                } else {
                    error "eco_route: [[$wire getNet] getName] has a diagonal segment at $x1 $y1"
                }
                lappend shapes [list segment $layer {*}$box [expr {$x2 - $x1 + $y2 - $y1}]]
            }
            set point $next
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            if {$op == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            lassign $point x y
            lappend shapes [list via $via $x $y]
            set layer [$decoder getLayer]
            set width [path_width $layer $rule]
            set point [list $x $y [expr {$width / 2}]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            # The decoder's getRect has no Tcl binding, so a patch's
            # offsets are read from the RECT entry of the wire data and
            # the three entries after it
            set id [$decoder getJunctionId]
            set offsets {}
            for {set i $id} {$i < $id + 4} {incr i} {
                lappend offsets [$wire getData $i]
            }
            lassign $offsets dx1 dy1 dx2 dy2
            lassign $point x y
            lappend shapes [list patch $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        } elseif {$op != $odb::dbWireDecoder_ITERM && $op != $odb::dbWireDecoder_BTERM} {
            error "eco_route: [[$wire getNet] getName] has wire code $op (junction, short or virtual wire), which is not handled"
        }
    }
    return $shapes
}

proc pin_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# A net is connected when its wire shapes and pins form one group of
# shapes that touch on a layer. A via's boxes count as one shape.
proc net_connected {net} {
    set boxes [dict create]
    set node 0
    foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            foreach box [$via getBoxes] {
                dict lappend boxes [[$box getTechLayer] getName] [list $node \
                    [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        } else {
            lassign $shape kind layer x1 y1 x2 y2
            dict lappend boxes [$layer getName] [list $node $x1 $y1 $x2 $y2]
        }
        incr node
    }
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            dict lappend boxes [$layer getName] [list $node [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        incr node
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend boxes [[$box getTechLayer] getName] [list $node [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        incr node
    }

    set neighbours [dict create]
    foreach layer_boxes [dict values $boxes] {
        set count [llength $layer_boxes]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $layer_boxes $i] a ax1 ay1 ax2 ay2
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $layer_boxes $j] b bx1 by1 bx2 by2
                if {$a != $b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                    dict lappend neighbours $a $b
                    dict lappend neighbours $b $a
                }
            }
        }
    }
    set reached [dict create 0 1]
    set open {0}
    while {[llength $open] > 0} {
        set open [lassign $open current]
        if {[dict exists $neighbours $current]} {
            foreach next [dict get $neighbours $current] {
                if {![dict exists $reached $next]} {
                    dict set reached $next 1
                    lappend open $next
                }
            }
        }
    }
    return [expr {[dict size $reached] == $node}]
}

# Raw wire data and special boxes, for the comparison of held nets
proc wire_data {net} {
    set data {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        for {set i 0} {$i < [$wire length]} {incr i} {
            lappend data [$wire getOpcode $i] [$wire getData $i]
        }
    }
    foreach swire [$net getSWires] {
        lappend data [$swire getWireType]
        foreach box [$swire getWires] {
            if {[$box getTechVia] ne "NULL"} {
                set shape [[$box getTechVia] getName]
            } elseif {[$box getBlockVia] ne "NULL"} {
                set shape [[$box getBlockVia] getName]
            } else {
                set shape [[$box getTechLayer] getName]
            }
            lappend data $shape [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $data
}

# ==================================================================
# Changed nets
# ==================================================================
set input_db [odb::dbDatabase_create]
odb::read_db $input_db $::env(ECO_INPUT)
set input_block [[$input_db getChip] getBlock]

set changed [dict create]
set names [open $::env(ECO_NETS)]
foreach name [split [read $names] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$input_block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: $name in $::env(ECO_NETS) is no net of the design"
    }
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        error "eco_route: changed net $name still has its wire or is special"
    }
    dict set changed $name 1
}
close $names
if {[dict size $changed] == 0} {
    error "eco_route: $::env(ECO_NETS) names no net"
}

# A net whose wire or pins the edit changed but which is missing from
# the list would stay open
set open {}
foreach net [$input_block getNets] {
    if {![dict exists $changed [$net getName]] && ![$net isSpecial] && [pin_count $net] > 1
            && ([$net getWire] eq "NULL" || ![net_connected $net])} {
        lappend open [$net getName]
    }
}
if {[llength $open] > 0} {
    error "eco_route: [llength $open] nets outside $::env(ECO_NETS) are open in the input: [join [lrange $open 0 9] {, }]"
}

odb::write_def $input_block $scratch/eco_input.def

# ==================================================================
# Scratch session
# ==================================================================
# The session reads the DEF, because the router crashes in a session
# read from the routed database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $scratch/eco_input.def
set block [ord::get_db_block]

# Nets are matched by name from here on
if {[llength [$block getNets]] != [llength [$input_block getNets]]} {
    error "eco_route: the scratch DEF holds [llength [$block getNets]] nets, the input [llength [$input_block getNets]]"
}
foreach net [$block getNets] {
    if {[$input_block findNet [$net getName]] eq "NULL"} {
        error "eco_route: net [$net getName] of the scratch DEF is no net of the input"
    }
}

# Held nets
# The router moves wires next to a changed net and the clock trunks,
# whatever their wire type or dont_touch, but it leaves special wiring
# alone. Every other net therefore becomes special, its wire redrawn as
# special boxes at the same place.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net FIXED]
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held as special wiring, [dict size $changed] to route"

# The router keeps the corner spacing of M2 and M3 (20 nm) from routed
# wires but not from special wiring, so a changed wire can end too near
# a held wire's corner. The router's check on the spliced database finds
# such places (ECO_KEEPOUT: held net, layer and the marker's middle in
# database units, one a line). In a later try each held shape at such a
# place gets an obstruction over it, wider by the difference between
# the corner spacing and the minimum spacing, so that a changed wire
# keeps the corner spacing from every side of it.
set keepout_margin 1
if {[info exists ::env(ECO_KEEPOUT)] && [file exists $::env(ECO_KEEPOUT)]} {
    set channel [open $::env(ECO_KEEPOUT)]
    set places [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    set keepouts 0
    foreach place $places {
        lassign $place name layer_name x y
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $changed $name]} {
            error "eco_route: $name of $::env(ECO_KEEPOUT) is no held net"
        }
        set found 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
                set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
                if {$dx <= 30 && $dy <= 30} {
                    odb::dbObstruction_create $block [$box getTechLayer] \
                        [expr {[$box xMin] - $keepout_margin}] [expr {[$box yMin] - $keepout_margin}] \
                        [expr {[$box xMax] + $keepout_margin}] [expr {[$box yMax] + $keepout_margin}]
                    incr found
                }
            }
        }
        if {$found == 0} {
            error "eco_route: no $layer_name shape of $name near $x $y"
        }
        incr keepouts $found
    }
    puts "eco_route: $keepouts held shapes at [llength $places] places kept clear by the changed nets"
}

# ==================================================================
# Global and detailed route
# ==================================================================
set_routing_layers -signal M2-$route_top_layer
set_global_routing_layer_adjustment M2-$route_top_layer $route_layer_adjustment
tee -file $scratch/pin_access.log pin_access
tee -file $scratch/global_route.log "global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $scratch/global_route_congestion.rpt"

set drc_report $scratch/detailed_route_drc.rpt
file delete $drc_report
tee -file $scratch/detailed_route.log "detailed_route -droute_end_iter 64 -verbose 1 -output_drc $drc_report"

# ==================================================================
# Route checks
# ==================================================================
if {![file exists $drc_report]} {
    error "eco_route: detailed route wrote no $drc_report"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations > 0} {
    error "eco_route: detailed route leaves $violations violations, see $drc_report"
}

set failed {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend failed "$name (not in the scratch DEF)"
    } elseif {[pin_count $net] > 1 && ([$net getWire] eq "NULL" || ![net_connected $net])} {
        lappend failed $name
    }
}
if {[llength $failed] > 0} {
    error "eco_route: left open or unrouted: [join $failed {, }]"
}

# ==================================================================
# Splice into the input database
# ==================================================================
# Layers, vias and terminals are matched by name. A via that the router
# made is copied into the block by its boxes.
proc copy_wire {source net} {
    set block [$net getBlock]
    set tech [$block getTech]
    set decoder [odb::dbWireDecoder]
    $decoder begin $source
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set path {}
    while {1} {
        set op [$decoder next]
        if {$path ne "" && $op != $odb::dbWireDecoder_RULE} {
            $encoder newPath {*}$path
            set path {}
        }
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            set layer [$tech findLayer [[$decoder getLayer] getName]]
            set path [list $layer [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            # The changed nets' own spacing rule stays in the scratch session
            set rule [$block findNonDefaultRule [[[$decoder getRule] getNonDefaultRule] getName]]
            if {$rule ne "NULL"} {
                $encoder newPath {*}$path [$rule getLayerRule [lindex $path 0]]
                set path {}
            }
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            $encoder addPoint {*}[$decoder getPoint]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            $encoder addPoint {*}[$decoder getPoint_ext]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            set copy [$block findVia [$via getName]]
            if {$copy eq "NULL"} {
                set copy [odb::dbVia_create $block [$via getName]]
                foreach box [$via getBoxes] {
                    odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            $encoder addVia $copy
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            # Offsets read as in wire_shapes
            set id [$decoder getJunctionId]
            $encoder addRect {*}[lmap offset {0 1 2 3} {$source getData [expr {$id + $offset}]}]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            set iterm [$decoder getITerm]
            $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
        } else {
            error "eco_route: [$net getName] has wire code $op (junction, short or virtual wire), which is not copied"
        }
    }
    $encoder end
}

foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        copy_wire [$net getWire] [$input_block findNet $name]
    }
}
set output $::env(ECO_OUTPUT).tmp
odb::write_db $input_db $output
odb::dbDatabase_destroy $input_db

# ==================================================================
# Output checks
# ==================================================================
# The written database is read back and takes its final name only once
# every check passes
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $::env(ECO_INPUT)
set reference_block [[$reference_db getChip] getBlock]
set output_db [odb::dbDatabase_create]
odb::read_db $output_db $output
set output_block [[$output_db getChip] getBlock]

# Held wires byte for byte
set altered {}
set unchanged 0
foreach net [$reference_block getNets] {
    set name [$net getName]
    if {[dict exists $changed $name]} {
        continue
    }
    set output_net [$output_block findNet $name]
    if {$output_net eq "NULL" || [wire_data $net] ne [wire_data $output_net]} {
        lappend altered $name
    } else {
        incr unchanged
    }
}
if {[llength [$output_block getNets]] != [llength [$reference_block getNets]]} {
    lappend altered "(net count)"
}
if {[llength $altered] > 0} {
    error "eco_route: [llength $altered] held nets differ from the input: [join [lrange $altered 0 9] {, }]"
}

# Placement
set moved {}
foreach inst [$reference_block getInsts] {
    set output_inst [$output_block findInst [$inst getName]]
    if {$output_inst eq "NULL" || [$output_inst getLocation] ne [$inst getLocation]
            || [$output_inst getOrient] ne [$inst getOrient]
            || [$output_inst getPlacementStatus] ne [$inst getPlacementStatus]} {
        lappend moved [$inst getName]
    }
}
if {[llength $moved] > 0} {
    error "eco_route: [llength $moved] cells differ from the input: [join [lrange $moved 0 9] {, }]"
}

# Changed nets
set dbu [$output_block getDbUnitsPerMicron]
set total_length 0
set failed {}
foreach name [dict keys $changed] {
    set net [$output_block findNet $name]
    set pins [pin_count $net]
    if {$pins < 2} {
        puts [format "eco_route: %-40s pins %3d  no wire needed" $name $pins]
        continue
    }
    if {[$net getWire] eq "NULL" || ![net_connected $net]} {
        lappend failed $name
        continue
    }
    set length 0
    set layers [dict create]
    foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "via"} {
            set via [lindex $shape 1]
            dict set layers [[$via getBottomLayer] getRoutingLevel] [[$via getBottomLayer] getName]
            dict set layers [[$via getTopLayer] getRoutingLevel] [[$via getTopLayer] getName]
        } else {
            set layer [lindex $shape 1]
            dict set layers [$layer getRoutingLevel] [$layer getName]
            if {[lindex $shape 0] eq "segment"} {
                incr length [lindex $shape 6]
            }
        }
    }
    set total_length [expr {$total_length + $length}]
    set layer_names [lmap level [lsort -integer [dict keys $layers]] {dict get $layers $level}]
    puts [format "eco_route: %-40s pins %3d  wire %9.3f um  layers %s" \
        $name $pins [expr {double($length) / $dbu}] [join $layer_names]]
}
if {[llength $failed] > 0} {
    error "eco_route: open in $output: [join $failed {, }]"
}
puts [format "eco_route: total %d nets, %.3f um of new wire, %d held nets unchanged, no cell moved" \
    [dict size $changed] [expr {double($total_length) / $dbu}] $unchanged]
file rename -force $output $::env(ECO_OUTPUT)
