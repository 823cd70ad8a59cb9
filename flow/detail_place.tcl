# Repair, detailed placement and a second repair on the stitched design
source flow/platform.tcl
read_views 0
read_db $build/stitch.odb
read_mode func 1
set_flow_limits

# Every switching port gets its own buffer at the pin. The scan_out nets then
# run from the last flop to that buffer, and repair_design sizes them like any
# other net.
buffer_ports -inputs -outputs

# Synthesis leaves one tie cell of each kind for the whole design, so every
# constant load gets its own.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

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

# trial global route
# Setup is read once on global-route parasitics as well, to show what the
# placement estimate leaves out. The routes are dropped here and routed again
# after the tree. Repair at this point stops on EST-0104 in this session.
global_route -congestion_iterations 50
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/place.odb
