# Clock gates split by location, and the clk net cleared for the tree
source flow/platform.tcl
read_views 0
read_db $build/place.odb
read_mode func 1
set_flow_limits

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set report [open $build/reports/clock_gates.txt w]

# gate cloning
# An ICGx1 output meets the 60 ps clock-pin slew at typical only up to about
# 6 fF, which is four or five flops once their wire is counted. A gate above
# that becomes ICGx4, the same function with the same CLK pin cap, and its
# sinks are bisected until each group's pins and estimated wire stay under
# 16 fF (about 35 ps of slew at typical). The wire is taken as the
# half-perimeter plus a share of the area, at the platform's 0.17 fF/um.
set small_load 6.0
set max_load 16.0
set sink_cap 0.5
set wire_cap [expr {0.17 / $microns}]
set clone_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

proc group_load {sinks} {
  global sink_cap wire_cap
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [expr {$width + $height + 0.5 * sqrt([llength $sinks] * double($width) * $height)}]
  return [list [expr {[llength $sinks] * $sink_cap + $length * $wire_cap}] [expr {$width >= $height ? 1 : 2}]]
}

proc split_sinks {sinks} {
  global max_load
  lassign [group_load $sinks] load axis
  if {$load <= $max_load || [llength $sinks] == 1} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set clone_count 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} continue
  if {[lindex [group_load $sinks] 0] <= $small_load} {
    puts $report [format "%s sinks %d kept" [$gate getName] [llength $sinks]]
    continue
  }
  $gate swapMaster $clone_master
  set groups [split_sinks $sinks]

  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $clone_master "[$gate getName]_clone$index"]
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      $net setSigType CLOCK
      foreach term {CLK ENA SE} {
        [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }

    # at the centroid of its group
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set master [$clone getMaster]
    set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
  puts $report [format "%s sinks %d gates %d" [$gate getName] [llength $sinks] [llength $groups]]
}
puts $report "gates [llength $gates] clones $clone_count"
puts "clock_gates: [llength $gates] gates, $clone_count clones"

# legalize, then repair the enable and scan_en nets that now fan out to the clones
detailed_placement
estimate_parasitics -placement
repair_design

# placement buffers off the clk net
# Any buffer that repair left on the clk net would stay ahead of the tree's
# root. Such buffers are removed by name, because remove_buffers with no
# names strips every buffer.
set clk_net [[$block findBTerm clk] getNet]
set names {}
set queue [list $clk_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if {$cell eq "" || ![get_property $cell is_buffer]} continue
    lappend names [$inst getName]
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL"} { lappend queue $output }
  }
}
puts $report "placement buffers on clk: [llength $names] ([join $names { }])"
if {[llength $names]} { remove_buffers {*}$names }

# leaf buffers for ungated flops
# A gated flop is clocked through its gate, which adds about 38 ps to the
# tree's arrival at the gate. The flops on the clk net itself are grouped
# like the gates' sinks and each group is driven by a BUFx4f, whose delay at
# the same load is that of an ICGx4, so every flop sits two stages below the
# tree and gated and free branches arrive together.
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set clk_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $iterm $x $y]
}
set index 0
foreach group [split_sinks $sinks] {
  set buffer [odb::dbInst_create $block $leaf_master "clock_leaf_$index"]
  set net [odb::dbNet_create $block "clock_leaf_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clk_net
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set x [expr {$sum_x / [llength $group] - [$leaf_master getWidth] / 2}]
  set y [expr {$sum_y / [llength $group] - [$leaf_master getHeight] / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts $report "leaf buffers $index for [llength $sinks] ungated flops"
puts "clock_gates: $index leaf buffers for [llength $sinks] ungated flops"

# SRAM clock buffers
# Each SRAM gets a buffer at its clock pin, so the tree sees one buffer input
# like any other sink and the long wire into the macro is driven strongly.
set sram_buffer BUFx6f_ASAP7_75t_L
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set root [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set name "[$inst getName]_clock_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] $name]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  # west of the pin, outside the macro and its halo
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$x - $width - round(2.5 * $microns)}] $y
  $buffer setPlacementStatus PLACED
  puts $report [format "sram %s buffer at %.2f %.2f" [$inst getName] [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
}

close $report

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/clock_gates.odb
