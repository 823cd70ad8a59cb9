# Clock tree, then timing repair against the built tree
source flow/platform.tcl
source flow/corners.tcl
read_corner_views {slow fast}
read_db $build/place.odb
read_mode func 1
set_flow_limits

set block [ord::get_db_block]

# SRAM clocks off the tree
# The builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the flops. They go back on a register leaf once the tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# tree
clock_tree_synthesis \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# Leaf nets under a net, through the tree's buffers but not through clock gates
proc register_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

# SRAM clocks onto the nearest register leaf
set report [open $build/reports/cts_sram_clocks.txt w]
foreach {pin root} $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf [register_leaves $root] {
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} { error "cts: no register leaf under [$root getName] for [[$pin getInst] getName]" }
  $pin connect $nearest
  puts $report [format "%s %s %.1f" [[$pin getInst] getName] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
close $report

# Port budgets now count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_mode func 1
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# repair
repair_design
repair_timing -setup -repair_tns 100 -max_passes 4

# Hold repair is capped, because the gated branches leave more misses on the
# scan chains than buffers can mend. It stops with RSZ-0060 at the cap, and we
# keep the buffers it placed and report what remains.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations \
      -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  if {![string match *RSZ-0060* $message]} { error $message }
  puts "cts: hold repair stopped at $::env(HOLD_BUFFER_PERCENT)% buffers, misses remain"
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/cts.odb
