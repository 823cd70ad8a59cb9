# Detailed routing of the ECO revision, the second of the route's three
# sessions: a scratch block read from the DEF of the hold session
# (flow/eco_hold.tcl), where every kept wire is a special wire that the router
# cannot rip up, and every other net is routed on the guides that the
# placement or repair session gave it. The routed nets' wires go back into the
# database by the splice session (flow/eco_splice.py, flow/eco_splice.tcl).
# It runs twice: on the placement session's eco_placed.odb (writes
# eco_routed.odb), and on the last repair's eco_fixed.odb (flow/eco_fix.tcl,
# writes eco.odb), as ECO_ROUTE_INPUT and ECO_ROUTE_OUTPUT name them.
source flow/platform.tcl
set output $build/$::env(ECO_ROUTE_OUTPUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
                 fakeram7_256x32 fakeram_256x128} {
  read_lef -library $platform/lef/$library.lef
}
read_def ${output}_hold.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $build/reports/eco.txt a]

# the guides, as the hold session read them
set file [open ${output}_guides.txt]
set guided [dict create]
while {[gets $file line] >= 0} {
  lassign $line name layer via_layer x0 y0 x1 y1 congested term jumper
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route: the guides name $name, which the DEF does not have" }
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
    [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  if {$term} { $guide setIsConnectedToTerm 1 }
  if {$jumper} { $guide setIsJumper 1 }
  dict set guided $name 1
}
close $file

set held 0
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net isSpecial]} { incr held; continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $guided [$net getName]]} { incr unguided }
}
if {$unguided} { error "eco_route: $unguided nets to route have no guide" }
set line "[file tail $output] route: [dict size $guided] nets to route, $held held"
puts $line
puts $report $line
flush $report

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file delete -force $build/reports/eco_drc.rpt
# With every kept wire held, what is left after a few iterations sits against
# held wires and is mended by releasing them (below), not by iterating.
set iterations [expr {$::env(ECO_HOLD_NETS) eq "all" ? $::env(ECO_HELD_ROUTE_ITERATIONS) : $::env(DETAIL_ROUTE_ITERATIONS)}]
detailed_route \
  -droute_end_iter $iterations \
  -output_drc $build/reports/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Violations left: with every wire held, the router could not move a kept
# wire out of the way. Held signal nets are then released (listed beside the
# output, where the hold session reads them) and the session exits with code
# 3, so that make runs the hold and route sessions again with those nets
# routed too (ECO_HOLD_NETS=all). Released are the held signal nets that a
# violation names and every held signal net with a wire within
# ECO_RELEASE_RADIUS_UM of a violation's box: in run eco-19 the last
# violation was a short between a held clock net and a new net whose only way
# to its driver's pin was under held wires, and that violation named no held
# signal net, since a clock net is never released. When nothing new is
# released, or after ECO_HELD_ROUTE_ATTEMPTS attempts, it exits with code 4,
# and make runs them again with only the clock nets held (ECO_HOLD_NETS=clock),
# so that every signal net is routed again (eco/eco_flow.mk).
set violations 0
set drc_text ""
if {[file exists $build/reports/eco_drc.rpt]} {
  set file [open $build/reports/eco_drc.rpt]
  set drc_text [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type:} $drc_text]
}
set mode $::env(ECO_HOLD_NETS)
puts $report "[file tail $output] route ($mode held, attempt $::env(ECO_ROUTE_ATTEMPT)): $violations violations left"
if {$violations} {
  if {$mode ne "all"} { error "eco_route: $violations violations left with only the clock nets held" }
  file copy -force $build/reports/eco_drc.rpt ${output}_drc_attempt_$::env(ECO_ROUTE_ATTEMPT).rpt
  set release_file ${output}_release.txt
  set released [dict create]
  if {[file exists $release_file]} {
    set file [open $release_file]
    foreach name [split [string trim [read $file]] "\n"] { dict set released $name 1 }
    close $file
  }
  proc releasable {net} {
    upvar released released
    return [expr {[$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND} && ![dict exists $released [$net getName]]}]
  }
  set named [dict create]
  foreach {-> name} [regexp -all -inline {net:(\S+)} $drc_text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![releasable $net]} continue
    dict set named [$net getName] 1
  }
  # the violations' boxes, widened by the radius, in bins of 5 um
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {round($::env(ECO_RELEASE_RADIUS_UM) * $dbu)}]
  set bin [expr {5 * $dbu}]
  set near_boxes [dict create]
  set boxes 0
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $drc_text] {
    set box [list [expr {round($x0 * $dbu) - $radius}] [expr {round($y0 * $dbu) - $radius}] \
                  [expr {round($x1 * $dbu) + $radius}] [expr {round($y1 * $dbu) + $radius}]]
    incr boxes
    for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
        dict lappend near_boxes "$bx $by" $box
      }
    }
  }
  if {$boxes != $violations} { error "eco_route: $violations violations in the report, but $boxes boxes read from it" }
  set near [dict create]
  foreach net [$block getNets] {
    if {![releasable $net] || [dict exists $named [$net getName]]} continue
    set hit 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set xa [$sbox xMin]; set ya [$sbox yMin]; set xb [$sbox xMax]; set yb [$sbox yMax]
        for {set bx [expr {$xa / $bin}]} {!$hit && $bx <= $xb / $bin} {incr bx} {
          for {set by [expr {$ya / $bin}]} {!$hit && $by <= $yb / $bin} {incr by} {
            if {![dict exists $near_boxes "$bx $by"]} continue
            foreach box [dict get $near_boxes "$bx $by"] {
              lassign $box x0 y0 x1 y1
              if {$xa <= $x1 && $xb >= $x0 && $ya <= $y1 && $yb >= $y0} { set hit 1; break }
            }
          }
        }
        if {$hit} break
      }
      if {$hit} break
    }
    if {$hit} { dict set near [$net getName] 1 }
  }
  set new [concat [dict keys $named] [dict keys $near]]
  if {[llength $new] && $::env(ECO_ROUTE_ATTEMPT) < $::env(ECO_HELD_ROUTE_ATTEMPTS)} {
    puts $report "[file tail $output] route: $violations violations name [dict size $named] held signal nets and have [dict size $near] more within $::env(ECO_RELEASE_RADIUS_UM) um, released for the next attempt"
    set file [open $release_file w]
    puts $file [join [concat [dict keys $released] $new] "\n"]
    close $file
    close $report
    exit 3
  }
  puts $report "[file tail $output] route: falling back to holding only the clock nets"
  close $report
  exit 4
}

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open }
}
if {$open} { error "eco_route: $open nets have no wire" }
close $report
write_def ${output}_routed.def
