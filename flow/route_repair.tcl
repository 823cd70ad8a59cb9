# Timing repair on the routed design, with an incremental route of what changed
source flow/platform.tcl
source flow/corners.tcl
source flow/slvt.tcl
read_corner_views {slow fast}
read_db $build/detail_route.odb
read_slvt_views {slow fast}
set ::clock_tree_built 1
read_mode func 1
set_flow_limits
set_slvt_limits

# extracted parasitics
# ASAP7 has one rule set, so both corners read the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/detail_route.spef
read_spef -corner slow $build/detail_route.spef
read_spef -corner fast $build/detail_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# cells as routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
global_route -start_incremental
# Setup goes first, since its Vt swaps make paths faster at the fast corner
# too, and hold repair then keeps setup slack where it can.
repair_design
repair_timing -setup -repair_tns 100 -max_passes 6
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires, so the router
# reaches the new pins. The incremental router gives those nets new guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set wired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts "route_repair: [dict size $touched] nets touched, $wired wires removed"
global_route -end_incremental -congestion_report_file $build/reports/congestion_route_repair.rpt
global_connect

# routing of the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -output_drc $build/reports/route_repair_drc.rpt \
  -verbose 1

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open }
}
if {$open} { error "route_repair: $open nets have no wire" }

# extracted again, for the figures
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_repair.spef
read_spef -corner slow $build/route_repair.spef
read_spef -corner fast $build/route_repair.spef
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/route_repair.odb
