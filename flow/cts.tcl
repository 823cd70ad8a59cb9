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
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -no_insertion_delay \
  -repair_clock_nets \
  -apply_ndr none

# The SRAM buffers stay on the tree's leaves, where they are a second stage
# like the gates and the flops' leaf buffers.
detailed_placement
check_placement -verbose
global_connect

# skew balance
# The second stage (gates, leaf buffers, SRAM buffers) is timed on the built
# tree, and a driver whose latest clock pin is early against the 98th
# percentile of those arrivals gets one BUFx2 at its clock input for each
# 17 ps it is early. The
# buffers only add delay, so insertion stays what the latest branch gives.
set ::clock_tree_built 1
read_mode func 1
estimate_parasitics -placement
# Only the clk tree is balanced: the drivers are found by walking down from
# the root through the builder's buffers.
set stage_pins {}
set queue [list $trunk]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clock_leaf_* $name] || [string match *_clock_buffer $name]} {
      lappend stage_pins "$name/[[$iterm getMTerm] getName]"
    } elseif {[string match BUF* $master]} {
      # dummy loads have no output net
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
# Each driver is judged by the latest clock pin that it drives.
set arrivals {}
foreach name $stage_pins {
  set inst [$block findInst [lindex [split $name /] 0]]
  set latest ""
  foreach sink [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$sink isInputSignal]} continue
    set arrival [get_property [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  if {$latest ne ""} { lappend arrivals [list $name $latest] }
}
set sorted [lsort -real -index 1 $arrivals]
set target [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}] 1]
# The buffers are made in the database, because insert_buffer estimates the
# whole leaf net again after each one.
set step $::env(CLOCK_BALANCE_STEP_PS)
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach entry $arrivals {
  lassign $entry name arrival
  set count [expr {int(($target - $arrival) / $step + 0.5)}]
  lassign [split $name /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $balance_master clock_balance_$added]
    set net [odb::dbNet_create $block clock_balance_$added]
    $net setSigType CLOCK
    set source [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - [$balance_master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts "cts: [llength $arrivals] second-stage drivers, target clock pin arrival [format %.1f $target] ps, $added balance buffers"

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
