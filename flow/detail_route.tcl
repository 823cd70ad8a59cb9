# Detailed routing
source flow/platform.tcl
read_views 0
read_db $build/global_route.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -output_drc $build/reports/detail_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Open nets stop the flow here rather than in the stream.
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open }
}
if {$open} { error "detail_route: $open nets have no wire" }
write_db $build/detail_route.odb
