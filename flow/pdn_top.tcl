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
set m8_offset [expr {[lindex $pdn_m8_first 0] - $core_y}]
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
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==================================================================
# Partitions
# ==================================================================
# Each partition's M6 supply pins run under the M9 straps and meet them
# in via stacks. M7 stays free for signals crossing the partitions.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells {hje_lane hje_dispatch}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.08}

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
# Checks and save
# ==================================================================
write_db $::env(BUILD_DIR)/pdn.odb.tmp
check_power_grid -net VDD
check_power_grid -net VSS

file rename -force $::env(BUILD_DIR)/pdn.odb.tmp $::env(BUILD_DIR)/pdn.odb
