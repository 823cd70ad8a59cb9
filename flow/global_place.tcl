# Global placement, timing- and routability-driven
source flow/platform.tcl
read_views 0
read_db $build/scan.odb
read_mode func 1
set_flow_limits

# A first pass without pins, then pins by the cells they serve, then the real pass
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/global_place.odb
