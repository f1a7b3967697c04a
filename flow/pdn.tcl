# ------------------------------------------------------------------
# pdn.tcl
# Power grid of a partition, M1 rails to M6 pins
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
# Standard cell grid
# ==================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing 0.072 \
    -pitch $pdn_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing 0.096 \
    -pitch $pdn_m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ==================================================================
# SRAM grid
# ==================================================================
# The M4 supply stripes of each SRAM meet the M5 straps that run over it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ==================================================================
# Checks and save
# ==================================================================
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/pdn.odb.tmp
file rename -force $::env(BUILD_DIR)/pdn.odb.tmp $::env(BUILD_DIR)/pdn.odb
