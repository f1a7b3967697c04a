# ------------------------------------------------------------------
# load.tcl
# Slow-corner libraries, database and constraints of a stage
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/$stage_input.odb

# A warning from the SDC, such as a name that matches nothing, stops
# the stage
tee -quiet -variable sdc_messages "read_sdc $::env(SDC_FUNC)"
if {[string trim $sdc_messages] ne ""} {
    error "constraints: $sdc_messages"
}

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$route_top_layer -clock M4-$route_top_layer
set_dont_use $dont_use_cells

