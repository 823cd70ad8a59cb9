# Clock tree over flops, clock gates and SRAM buffers alike, then timing repair
source flow/platform.tcl
source flow/corners.tcl
read_corner_views {slow fast}
read_db $build/clock_gates.odb
read_mode func 1
set_flow_limits

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# root buffer at the clk port
# The port sits at the southwest corner, about 200 um from the centre of the
# sinks. Without a buffer at the pin, the builder puts its root at the centre
# and repair drives that wire from the port through two BUFx12f. The buffer is
# made FIRM once legal, because the builder moved it to the centre as well
# while it was only PLACED.
set port [$block findBTerm clk]
set port_net [$port getNet]
set trunk [odb::dbNet_create $block clk_trunk]
$trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] clk_root_buffer]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk
set port_box [$port getBBox]
set core [$block getCoreArea]
set x [expr {max([$port_box xMin], [$core xMin])}]
set y [expr {max([$port_box yMin], [$core yMin])}]
$root setLocation $x $y
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM

# tree
# Naming the roots keeps the builder from adding a subtree under each clock
# gate. Every gate drives at most 16 fF of flops, so its output needs none.
set roots [list [$trunk getName] [[[$block findBTerm ring_clk] getNet] getName]]
clock_tree_synthesis \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -buf_list $::env(CLOCK_BUFFERS) \
  -clk_nets $roots \
  -sink_clustering_enable \
  -no_insertion_delay \
  -repair_clock_nets \
  -apply_ndr none

# SRAM buffers one level up
# An SRAM buffer drives about 26 fF and takes as long as a leaf buffer, so it
# moves to the input net of the leaf that it was given.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set buffer [$block findInst "[$inst getName]_clock_buffer"]
  if {$buffer eq "NULL"} { error "cts: no clock buffer at [$inst getName]" }
  set input [$buffer findITerm A]
  set leaf [[[$input getNet] getFirstOutput] getInst]
  if {![string match clkbuf* [$leaf getName]]} { error "cts: [$buffer getName] is not on a tree leaf" }
  $input disconnect
  $input connect [[$leaf findITerm A] getNet]
}

detailed_placement
check_placement -verbose
global_connect

# Port budgets now count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_mode func 1
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/cts_tree.odb

# repair
# Hold is repaired at the fast corner with a margin, because the typical-only
# SRAM views and the placement parasitics leave the final hold a few ps off.
repair_design
repair_timing -setup -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations

# second hold pass with delay cells
# The HB cells stay out of every other repair. Here they are freed for what
# the buffers left, because they give more delay for their area.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/cts.odb
