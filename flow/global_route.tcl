# Global routing, repair on routed parasitics, and a second routing
source flow/platform.tcl
source flow/corners.tcl
source flow/slvt.tcl
read_corner_views {slow fast}
read_db $build/cts.odb
read_slvt_views {slow fast}
set ::clock_tree_built 1
read_mode func 1
set_flow_limits
set_slvt_limits

set block [ord::get_db_block]

# clock trunk rule
# The nets above the leaf buffers carry the whole tree's load over up to
# 200 um, so they get double width and spacing on M6 and M7, which halves
# their resistance there. On M4 and M5 the wide wires left Rect Only markers
# that detailed routing could not clear (run final-3), so those layers keep
# the default rule.
create_ndr -name clock_trunk \
  -width {M6 0.064 M7 0.064} \
  -spacing {M6 0.064 M7 0.064}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set name [[$driver getInst] getName]
  if {$name eq "clk_root_buffer" || ([string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name])} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "global_route: clock_trunk rule on $trunk_nets nets"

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
repair_design
repair_timing -setup -repair_tns 100 -max_passes 6

# Hold is repaired on routed parasitics, with the margin that detailed
# routing was seen to take (ROUTE_HOLD_MARGIN_PS), so that the routed design
# is left only a small ECO. With scan_en free the functional constraints time the
# scan paths as well. The shift mode's own port budgets are left to the
# post-route stage, since reading its constraints over these in one session
# kept repair from finishing in 10 minutes.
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
write_db $build/global_route.odb
