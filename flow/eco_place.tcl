# Placement, repair and guides of the functional ECO, on the patched layout
# (eco_patched.odb from flow/eco.tcl), for the route session (flow/eco_route.tcl)
source flow/platform.tcl
source flow/corners.tcl
source flow/slvt.tcl
source flow/rvt.tcl
read_corner_views {slow fast}
read_db $build/eco_patched.odb
read_slvt_views {slow fast}
read_rvt_views {slow fast}
set ::clock_tree_built 1
set block [ord::get_db_block]
set report [open $build/reports/eco.txt a]

proc cell_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_key {net} {
  set pins [lmap iterm [$net getITerms] { concat [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

# The base's cells and nets, as the patch session read them
set base_cells [dict create]
set file [open $build/eco_base_cells.txt]
while {[gets $file line] >= 0} { dict set base_cells [lindex $line 0] [lrange $line 1 end] }
close $file
set base_nets [dict create]
set file [open $build/eco_base_nets.txt]
while {[gets $file line] >= 0} { dict set base_nets [lindex $line 0] [lindex $line 1] }
close $file

# The patch's new cells: every cell that the base does not have
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} { lappend added $inst }
}
puts $report "placement session: [llength $added] new cells"

# placement of the new cells
# Each new cell goes where its wires to the pins that it connects to are
# shortest, counted round the macros. A lane's logic lies on both sides of its
# transition table, and a cell at the plain centre of its pins lands on the
# macro and is legalized to either side, so that its nets go round the macro:
# in run eco-8 a new net of 32 um between two such cells was routed over
# 120 um (22 fF) on the worst path. Candidates are the centre and the median
# of the pins, each pin's place, and points just clear of each side of a
# macro that a candidate falls on. Cells that meet only new cells settle over
# several rounds.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [expr {2 * [$block getDbUnitsPerMicron]}]

proc route_length {x1 y1 x2 y2} {
  set detour 0
  foreach macro $::macros {
    lassign $macro left bottom right top
    if {min($x1, $x2) <= $left && max($x1, $x2) >= $right && min($y1, $y2) >= $bottom && max($y1, $y2) <= $top} {
      set detour [expr {max($detour, 2 * min($top - max($y1, $y2), min($y1, $y2) - $bottom))}]
    }
    if {min($y1, $y2) <= $bottom && max($y1, $y2) >= $top && min($x1, $x2) >= $left && max($x1, $x2) <= $right} {
      set detour [expr {max($detour, 2 * min($right - max($x1, $x2), min($x1, $x2) - $left))}]
    }
  }
  return [expr {abs($x1 - $x2) + abs($y1 - $y2) + $detour}]
}

proc median {values} {
  set values [lsort -integer $values]
  set count [llength $values]
  return [expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2}]
}

set core [$block getCoreArea]
set detoured 0
for {set round 0} {$round < 6} {incr round} {
  set detoured 0
  foreach inst $added {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
        set box [$other getBBox]
        lappend pins [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $pins]} continue
    set xs {}
    set ys {}
    foreach {x y} $pins { lappend xs $x; lappend ys $y }
    set candidates [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
      [median $xs] [median $ys] {*}$pins]
    set clear {}
    foreach {x y} $candidates {
      foreach macro $macros {
        lassign $macro left bottom right top
        if {$x <= $left - $clearance || $x >= $right + $clearance || $y <= $bottom - $clearance || $y >= $top + $clearance} continue
        lappend clear [expr {$left - $clearance}] $y [expr {$right + $clearance}] $y $x [expr {$bottom - $clearance}] $x [expr {$top + $clearance}]
      }
    }
    set best ""
    foreach {x y} [concat $candidates $clear] {
      set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
      set blocked 0
      foreach macro $macros {
        lassign $macro left bottom right top
        if {$x > $left - $clearance && $x < $right + $clearance && $y > $bottom - $clearance && $y < $top + $clearance} { set blocked 1; break }
      }
      if {$blocked} continue
      set cost 0
      foreach {px py} $pins { incr cost [route_length $x $y $px $py] }
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y] }
    }
    if {$best eq ""} { set best [list 0 {*}[lrange $candidates 0 1]] }
    lassign $best cost x y
    set plain 0
    foreach {px py} $pins { incr plain [expr {abs($x - $px) + abs($y - $py)}] }
    if {$cost > $plain} { incr detoured }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
puts $report "new cells placed round the macros, $detoured with a net that must still go round one"

# legalization of new and resized cells
# Every cell that is as in the base is locked, so the placer moves only the
# new and resized ones.
proc legalize {} {
  global block base_cells report
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $base_cells $name]} continue
    if {[dict get $base_cells $name] ne [cell_key $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  puts $report "legalization: [llength $locked] cells locked"
  return [llength $locked]
}

# Parasitics: the base extraction on every net that the patch left as it was,
# and the placement estimate on the others. read_spef drops every estimate
# that came before it (a new net read 0.00 fF of wire after it), so the
# repairs of eco-4 and eco-5 timed the patch's nets with no wire at all:
# eco-5 read +10.8 ps of setup where the routed patch of eco-4 missed by
# 908 ps. So the extraction goes in first, and each new or changed net is
# estimated on its own after it (est::estimate_parasitic_net, at every
# corner). The placement estimate of the whole block before it leaves the
# repair estimating the nets that it changes itself.
proc estimate {} {
  global block base_cells base_nets report
  estimate_parasitics -placement
  read_spef -corner slow $::env(ECO_BASE_SPEF)
  read_spef -corner fast $::env(ECO_BASE_SPEF)
  # nets of new, resized or moved cells
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq [cell_key $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set changed [$net getName] 1 }
    }
  }
  set estimated 0
  set missing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $changed $name] && [dict exists $base_nets $name] && [dict get $base_nets $name] eq [net_key $net]} continue
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} {
      lappend missing $name
      continue
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  puts $report "parasitics: base extraction, $estimated new or changed nets estimated from placement"
  if {[llength $missing]} { error "eco_place: [llength $missing] changed nets not found for the estimate (first [lindex $missing 0])" }
}

proc slack_line {label} {
  global report
  set line "$label: worst setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  puts $line
  puts $report $line
  flush $report
}

# repair
# The new cells are legalized first and repaired where they stand: in run
# eco-5 the repair saw the cells at the centres of their pins, and the
# legalization after it moved the new cells by up to 16 um (6,370 um in all),
# which the repair had not timed. After each legalization the estimate is
# taken again and the repair runs again, so that its last pass sees the
# cells where they are routed. Setup is repaired to ECO_SETUP_MARGIN_PS, since
# the estimate of a new net is shorter than its route.
read_mode func 1
set_flow_limits
set_slvt_limits
legalize
estimate
slack_line "patch legalized"
report_check_types -max_slew -max_capacitance
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 6
slack_line "first repair"
legalize
estimate
slack_line "first repair legalized"
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 6
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
legalize
estimate
slack_line "second repair legalized"
report_check_types -max_slew -max_capacitance

# guides
# The global router leaves a routed net alone and does not count its wires as
# demand, so up to run eco-8 it routed only the 2,059 changed nets, as if over
# an empty block, and the detailed router then found their paths full: the
# routed new nets of eco-6 carried 1.64 times their estimated wire, and in
# eco-8 a new net of 32 um went round the transition table over 120 um. So
# every signal wire goes and the whole block is routed globally (about a
# minute), which gives the changed nets guides through what the other nets
# take. Every other net gets its base guides back at the end: rerouted on the
# new guides in eco-11, the base's nets lost 38 ps of hold at FF, which the
# hold stage cannot mend. The route session routes every net again.
proc as_in_base {net} {
  global base_cells base_nets
  set name [$net getName]
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_key $net]} { return 0 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict get $base_cells [$inst getName]] ne [cell_key $inst]} { return 0 }
  }
  return 1
}
set base_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || ![as_in_base $net]} continue
  dict set base_guides [$net getName] [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]
  }]
}
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts $report "wires removed: $wired"
global_route -congestion_iterations 100 -verbose -congestion_report_file $build/reports/congestion_eco.rpt

# repair on the global route
# The placement estimate takes a net that must go round a macro or through a
# full region for a straight one: eco_net_325 of eco-8 read 5.6 fF placed and
# 11.1 fF on a global route of the whole block. So setup and slew are repaired
# once more on the global route's parasitics, as the base flow does after its
# global route. They cover the whole block, since est::estimate_parasitic_net
# after read_spef gives a net its placement estimate again. Hold stays with
# the repair above and the hold stage after the route, because the global
# route reads hold on the base's nets more pessimistically than the
# extraction that sign-off reads. Every net that is as in the base is kept
# from this repair (dont-touch), since the global route's parasitics are also
# more pessimistic there than the extraction: in run eco-9, without that, slew
# repair put 721 buffers on 371 nets. The moves that rewire a cell's inputs
# (pin swaps, clones, buffer removal) are left out, because the database
# refuses to disconnect a pin from a dont-touch net and the session stops
# (ODB-0372 in eco-10). Slew is repaired to the limit itself here, since the
# margin was taken at placement. What this repair changes is legalized and the
# block routed globally again.
estimate_parasitics -global_routing
slack_line "global route"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  set name [$net getName]
  if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq [net_key $net]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
puts $report "global route repair: [llength $kept] nets as in the base kept"
flush $report
repair_design
repair_timing -setup -repair_tns 100 -max_passes 6 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach net $kept { $net setDoNotTouch 0 }
legalize
global_route -congestion_iterations 100 -verbose -congestion_report_file $build/reports/congestion_eco_repair.rpt
estimate_parasitics -global_routing
slack_line "global route repaired"
report_check_types -max_slew -max_capacitance

# changed cells and nets, for the report
set changed 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    set was [dict get $base_cells $name]
    if {$was eq [cell_key $inst]} continue
    if {[lrange $was 1 end] ne [lrange [cell_key $inst] 1 end]} { incr moved }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_key $net]} {
    dict set touched $name $net
  }
}
puts $report "changed: $changed, moved: $moved, nets changed: [dict size $touched]"

set restored 0
dict for {name guides} $base_guides {
  set net [$block findNet $name]
  if {![as_in_base $net]} continue
  $net clearGuides
  foreach saved $guides {
    lassign $saved layer via_layer box congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    if {$term} { $guide setIsConnectedToTerm 1 }
    if {$jumper} { $guide setIsJumper 1 }
  }
  incr restored
}
puts $report "base guides restored on $restored nets"

set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} { incr unguided }
}
if {$unguided} { error "eco_place: $unguided nets have no guide" }
# A net that a substitution left with its driver alone keeps the base's
# guides, which no longer reach a load, and the detailed router stops on
# them (DRT-0222 at _077291_/Y and _097295_/Y in eco-6). Such nets lose their
# guides; the router has nothing to route on them.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} continue
  if {![llength [$net getGuides]]} continue
  $net clearGuides
  incr cleared
}
puts $report "guides cleared on $cleared nets with one pin"
global_connect
close $report

# The patched and placed database, with guides for every net, for the route
# session (flow/eco_route.tcl)
write_db $build/eco_placed.odb
