# Global routing, repair on routed parasitics, and a second routing
source flow/platform.tcl
source flow/corners.tcl
source flow/slvt.tcl
source flow/clock_rule.tcl
read_corner_views {slow fast}
read_db $build/shift_hold.odb
read_slvt_views {slow fast}
set ::clock_tree_built 1
read_mode func 1
set_flow_limits
set_slvt_limits

set block [ord::get_db_block]

clock_trunk_rule global_route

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
# their old guides until the second routing below replaces them all. Setup
# may swap cells to SLVT here, which the own check holds to 32% of cells.
# Slew and capacitance are repaired with a margin: detailed routing left 165
# pins over the 250 ps slew limit at SS that this repair had passed (final-3).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 6

# Hold is repaired on routed parasitics, with the margin that detailed
# routing was seen to take (ROUTE_HOLD_MARGIN_PS), so that the routed design
# is left only a small ECO. With scan_en free the functional constraints time the
# scan paths as well. The shift mode's own port budgets were repaired by the
# stage before (flow/shift_hold.tcl), in a session of their own.
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_connect

# second routing
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# further rounds
# The repair times the nets that it changes on their old guides (EST-0026,
# missing route), so the second routing can read far worse than the repair
# did: in run release-5 the repair ended at +0.52 ps and the second routing
# read -69.29 ps, TNS -18.9 ns, at 411 dispatcher endpoints, 367 of them behind
# the run_enable register. Each further round repairs on the last routing and
# routes again, until setup is met there or GR_REPAIR_ROUNDS rounds have run.
# On release-5's database two more rounds read -21.42 ps and then +0.92 ps.
set round 1
while {[sta::worst_slack_cmd max] < 0 && $round < $::env(GR_REPAIR_ROUNDS)} {
  incr round
  puts "global_route: repair round $round"
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -repair_tns 100 -max_passes 6
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS)
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build/reports/congestion_round_$round.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
puts "global_route: $round repair rounds"
write_db $build/global_route.odb
