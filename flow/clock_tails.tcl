# Late tails of the clock tree, sized on the routed extraction
# Sourced by the post-route stage (flow/route_repair.tcl) after the taps are
# balanced. The insertion delay of the block is its latest clock pin, and on
# the routing of run route-7 that pin sat in a tail of one tap's tree, not at
# the end of the trunk: under clock_trunk_10 a second-stage buffer drove
# eleven leaf buffers over about 30 um with 84 to 102 ps of slew at the far
# ones, each about 25 ps later than the near ones, and a clock gate under one
# of them added 34 ps. Here the clock path of the latest pin is walked from
# the pin up to its tap, and the buffer or clock gate on it whose next larger
# size of the same flavor brings the latest pin of the whole block earliest
# is made that size; then the next latest pin, until no size on its path
# helps. A swap is kept only if it moves the latest pin at least
# CLOCK_TAIL_STEP_PS earlier and keeps the spread from the earliest pin
# within CLOCK_BALANCE_SKEW_PS (or no wider than it was). The trunk and its
# pads are left as balanced. The resized cells are placed and routed again
# with the other changes of the stage.

proc clock_tail_sizes {} {
  set next [dict create]
  foreach flavor {L SL} {
    foreach chain {{BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}} {
      for {set i 1} {$i < [llength $chain]} {incr i} {
        dict set next [lindex $chain [expr {$i - 1}]]_ASAP7_75t_$flavor [lindex $chain $i]_ASAP7_75t_$flavor
      }
    }
  }
  return $next
}

# earliest and latest arrival over the clock pins, with the latest pin
proc clock_pin_spread {pins} {
  set earliest ""
  set latest ""
  set latest_pin ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  return [list $earliest $latest $latest_pin]
}

# the buffers and clock gates from a clock pin up to its tap, nearest first
proc clock_tail_path {pin} {
  set path {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clock_trunk_* $name] || [string match clock_pad_* $name]} break
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} break
    lappend path $inst
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} break
    set iterm $input
  }
  return $path
}

proc trim_clock_tails {report_file} {
  set db [ord::get_db]
  set next [clock_tail_sizes]
  set step $::env(CLOCK_TAIL_STEP_PS)
  set skew $::env(CLOCK_BALANCE_SKEW_PS)
  # the core clock's pins; the ring clock has a tree of its own
  set pins [all_registers -clock [get_clocks clk] -clock_pins]
  if {![llength $pins]} { error "clock_tails: no clock pin of clk" }
  lassign [clock_pin_spread $pins] earliest latest latest_pin
  if {$latest eq ""} { error "clock_tails: no timed clock pin" }
  set report [open $report_file w]
  puts $report [format "before: latest clock pin %.1f ps at SS (routed extraction) at %s, earliest %.1f ps" \
    $latest [get_full_name $latest_pin] $earliest]
  set swaps 0
  while {$swaps < $::env(CLOCK_TAIL_MAX_SWAPS)} {
    set best ""
    foreach inst [clock_tail_path $latest_pin] {
      set master [[$inst getMaster] getName]
      if {![dict exists $next $master]} continue
      set larger [$db findMaster [dict get $next $master]]
      if {$larger eq "NULL"} { error "clock_tails: no master [dict get $next $master]" }
      $inst swapMaster $larger
      lassign [clock_pin_spread $pins] try_earliest try_latest try_pin
      $inst swapMaster [$db findMaster $master]
      if {$try_latest > $latest - $step} continue
      if {$try_latest - $try_earliest > $skew && $try_earliest < $earliest} continue
      if {$best eq "" || $try_latest < [lindex $best 1]} {
        set best [list $inst $try_latest $master [dict get $next $master]]
      }
    }
    if {$best eq ""} break
    lassign $best inst try_latest master larger
    $inst swapMaster [$db findMaster $larger]
    set was $latest
    lassign [clock_pin_spread $pins] earliest latest latest_pin
    incr swaps
    puts $report [format "%s from %s to %s: latest clock pin %.1f to %.1f ps, now %s; earliest %.1f ps" \
      [$inst getName] $master $larger $was $latest [get_full_name $latest_pin] $earliest]
  }
  puts $report [format "after: %d cells larger, latest clock pin %.1f ps at %s, earliest %.1f ps" \
    $swaps $latest [get_full_name $latest_pin] $earliest]
  set path [lmap inst [clock_tail_path $latest_pin] { format "%s (%s)" [$inst getName] [[$inst getMaster] getName] }]
  puts $report "its clock path below the tap, nearest first: [expr {[llength $path] ? [join $path {, }] : {none}}]"
  close $report
  puts "route_repair: $swaps clock tree cells made larger for the latest clock pin, now [format %.1f $latest] ps"
}
