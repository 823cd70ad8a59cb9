# Repair, detailed placement and a second repair on the stitched design
source flow/platform.tcl
read_views 0
read_db $build/stitch.odb
read_mode func 1
set_flow_limits

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# Setup repair only while placement parasitics still move; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/place.odb
