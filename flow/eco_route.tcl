# Detailed routing of the ECO revision, a session of its own
# The ECO was meant to route only the nets that it touched (flow/eco.tcl
# marks them and gives them guides). An incremental detailed route on a routed
# database of this block does not converge here: it stopped on DRT-1231 (a pin
# without access point) at pins of untouched nets, the same pins in the same
# order whatever the change (runs repair-1 and eco-1), each retry costing a full
# pin-access pass, and -no_pin_access crashes in the guide processing. So every
# signal wire is removed and the whole block is routed again on the guides
# that the placement session's global route gave every net. Placement, the
# tree's cells and the pins are those of the base.
#
# It runs twice: on the placement session's eco_placed.odb (writes
# eco_routed.odb), and on the last repair's eco_fixed.odb (flow/eco_fix.tcl,
# writes eco.odb), as ECO_ROUTE_INPUT and ECO_ROUTE_OUTPUT name them.
source flow/platform.tcl
read_views 0
read_db $build/$::env(ECO_ROUTE_INPUT).odb
set block [ord::get_db_block]

set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco_route: wires of $removed nets removed; every net is routed on its guides"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -output_drc $build/reports/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open }
}
if {$open} { error "eco_route: $open nets have no wire" }
write_db $build/$::env(ECO_ROUTE_OUTPUT).odb
