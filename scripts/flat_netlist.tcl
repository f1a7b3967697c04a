# ------------------------------------------------------------------
# flat_netlist.tcl
# Netlist and parasitics of one level for flat timing
# ------------------------------------------------------------------

# Run by openroad with LEVEL, SETTINGS, FLOW_DIR, FLAT_SOURCE (the
# database) and FLAT_DIR set. A routed database is extracted. One
# without signal wires gets placement estimates, and the parasitics
# file says so, so that the flat timing can print it.
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set level  $::env(LEVEL)
set source $::env(FLAT_SOURCE)
set out    $::env(FLAT_DIR)
file mkdir $out

foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
}
read_db $source
set block [ord::get_db_block]

# ==================================================================
# Netlist
# ==================================================================
# Taps and fill have no function and would only slow the timer
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$level.v

# ==================================================================
# Parasitics
# ==================================================================
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

set record [open $out/$level.parasitics w]
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$level.spef
    puts $record "extracted $source"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $out/$level.spef
    puts $record "estimated $source"
}
close $record
puts "flat_netlist: $level [expr {$routed ? {extracted} : {estimated}}] from $source"
