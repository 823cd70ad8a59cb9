# Global routing with incremental repair
source flow/platform.tcl
source flow/corners.tcl
read_corner_views {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_mode func 1
set_flow_limits

# routing
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on routed parasitics
# The router follows only the changes made after -start_incremental, so each
# repair runs inside it.
global_route -start_incremental
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

# Hold is not repaired here. Inside the incremental router every hold buffer
# reroutes the dirty nets at once, and an hour gave no end to it, so the
# misses left after the tree are carried to the routed design.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 4
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/global_route.odb
