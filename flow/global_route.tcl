# Global routing, repair on routed parasitics, and a second routing
source flow/platform.tcl
source flow/corners.tcl
read_corner_views {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_mode func 1
set_flow_limits

# routing
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair
# Repair runs outside the incremental router, which stopped on GRT-0229 (an
# edge usage of 65535) after the cloned clock gates. The changed nets keep
# their old guides until the second routing below replaces them all.
repair_design
repair_timing -setup -repair_tns 100 -max_passes 6
detailed_placement
check_placement -verbose
global_connect

# second routing
# Hold is left to the routed design, where each buffer costs one net.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/global_route.odb
