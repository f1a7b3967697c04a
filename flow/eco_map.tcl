# ------------------------------------------------------------------
# eco_map.tcl
# Cone of an ECO mapped onto spare types
# ------------------------------------------------------------------

yosys -import
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)
source $::env(ECO_SETTINGS)

set cone_dir $::env(ECO_CONE_DIR)

# ==================================================================
# Cones of the changed points
# ==================================================================
# The new netlist is read with the cells as black boxes, which gives
# every pin its direction, and eco_cone.py cuts the cones out of it
set slow_libs [corner_libs SS]
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib -ignore_miss_func $lib
}
read_verilog $::env(BUILD_DIR)/synth.v
hierarchy -top $::env(LEVEL)
write_json $cone_dir/new.json
puts [exec python3 $::env(SCRIPT_DIR)/eco_cone.py $cone_dir/new.json $cone_dir/cone.v $cone_dir/cone.json \
    {*}$eco_points]
design -reset

# ==================================================================
# Cones with the cells' functions
# ==================================================================
foreach lib $slow_libs {
    if {![string match *SEQ* $lib]} {
        read_liberty -ignore_miss_func $lib
    }
}
read_verilog $cone_dir/cone.v
hierarchy -top eco_cone
flatten
opt -purge
techmap
opt -purge

# ==================================================================
# Mapping
# ==================================================================
# ABC may take only the gate types that the spare clusters hold, so it
# reads a library of those cells alone, cut from the kit's slow Liberty
# of the spares' flavour
proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

set header ""
set groups {}
foreach lib $slow_libs {
    if {[string match *SEQ* $lib] || ![string match *_[lindex $vt_flavours 0]VT_* $lib]} {
        continue
    }
    set text [read_text $lib]
    if {$header eq ""} {
        regexp -indices {\n\s*cell\s*\(} $text first
        set header [string range $text 0 [lindex $first 0]]
    }
    foreach gate [dict keys $eco_spare_gates] {
        if {![regexp -indices "\n\\s*cell\\s*\\(\\s*\"?$gate\"?\\s*\\)\\s*\\\{" $text found]} {
            continue
        }
        set depth 0
        set index [lindex $found 1]
        while {1} {
            set open  [string first "\{" $text $index]
            set close [string first "\}" $text $index]
            if {$open >= 0 && $open < $close} {
                incr depth
                set index [expr {$open + 1}]
            } else {
                incr depth -1
                set index [expr {$close + 1}]
                if {$depth == 0} {
                    break
                }
            }
        }
        dict set groups $gate [string range $text [lindex $found 0] [expr {$index - 1}]]
    }
}
foreach gate [dict keys $eco_spare_gates] {
    if {![dict exists $groups $gate]} {
        error "eco map: no $gate in the slow Liberty"
    }
}
# Every mapping takes few clusters when the types are used in the
# ratio of a cluster, an excluded spare counting as used. ABC maps for
# area, and each round sets a type's area to the clusters that its
# count took in the round before, so the mapping with the fewest
# clusters, then the fewest cells, is kept.
design -save cone
set weights [dict map {gate count} $eco_spare_gates {expr {1.0}}]
set best {}
for {set round 1} {$round <= $eco_map_rounds} {incr round} {
    set library ""
    dict for {gate group} $groups {
        regsub -all {(\n\s*area\s*:\s*)[0-9.]+} $group "\\1[format %.3f [dict get $weights $gate]]" group
        append library $group \n
    }
    # Yosys keeps a converted library by its path, so each round writes
    # its own
    set library_file $cone_dir/spares_$round.lib
    set channel [open $library_file w]
    puts $channel "$header$library\}"
    close $channel

    design -load cone
    abc -liberty $library_file -script {+strash;dch,-f;amap}
    opt_clean -purge
    tee -q -o $cone_dir/cone_round.json stat -json

    set channel [open $cone_dir/cone_round.json]
    set text [read $channel]
    close $channel
    set clusters 0
    set cells 0
    set counts {}
    dict for {gate size} $eco_spare_gates {
        set count 0
        regexp "\"$gate\": *(\\d+)" $text -> count
        dict set counts $gate $count
        set taken [expr {$count + [llength [lsearch -all -exact [dict values $eco_spare_exclude] $gate]]}]
        set clusters [expr {max($clusters, ($taken + $size - 1) / $size)}]
        incr cells $count
    }
    puts "eco map: round $round, $cells cells in $clusters clusters, $counts"
    if {$best eq "" || $clusters < [lindex $best 0]
            || ($clusters == [lindex $best 0] && $cells < [lindex $best 1])} {
        set best [list $clusters $cells $round]
        design -save best
    }
    dict for {gate size} $eco_spare_gates {
        dict set weights $gate [expr {[dict get $weights $gate] * (1.0 + 0.5 * double([dict get $counts $gate]) / $size / max($clusters, 1))}]
    }
}
design -load best
puts "eco map: round [lindex $best 2] kept, [lindex $best 1] cells in [lindex $best 0] clusters"

# ==================================================================
# Checks and result
# ==================================================================
tee -o $cone_dir/cone_stat.txt stat
write_json $cone_dir/cone_mapped.json
write_verilog -noattr $cone_dir/cone_mapped.v
