# Timing repair on the routed design, with an incremental route of what changed
# The stage runs as five sessions. Extraction has one of its own, because it
# rewrites the wires that it reads and drops the router's patches, and a
# route over such wires sees violations all over the block. Shift and func
# have their own because a session holds one mode: constraints read over
# others keep their exceptions, and OpenSTA modes crash on the port budgets'
# reference pins. Shift takes one session a corner: its port budgets count
# from the register nearest the mean clock arrival, and with both corners
# loaded that register is chosen for both at once, so the shift session of
# run final-4 read scan_in into the first SI 25 ps kinder than sign-off, which
# loads one corner at a time. The detailed route has the last, so that it can
# run again on its own.
source flow/platform.tcl
source flow/corners.tcl
source flow/slvt.tcl
source flow/icg_views.tcl
source flow/nets.tcl
source flow/clock_tails.tcl
set mode $::env(REPAIR_MODE)

# extraction session
# ASAP7 has one rule set, so both corners read the same extraction.
if {$mode eq "extract"} {
  read_views 0
  read_db $build/detail_route.odb
  rename_nets_apart route_repair
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/detail_route.spef
  exit
}

# route session
# The changed nets got guides in the func session. An incremental detailed
# route on the routed database does not converge here: it stopped three times
# on DRT-1231 (a pin without access point) at pins of untouched nets, each
# retry costing a full pin-access pass (run repair-1), and -no_pin_access
# crashes in the guide processing. So every signal wire is removed and the
# whole block is routed again on its guides, the changed nets on their new
# ones and the others on those of the routed design.
# A database whose clock trunk still carries the earlier rule with double
# width on M4 to M7 (final-3) breaks the deck's even-width rules and left
# Rect Only markers; those nets get the rule of flow/global_route.tcl.
if {$mode eq "route"} {
  read_views 0
  read_db $build/route_repair_placed.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set renamed 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    if {[$rule getLayerRule [$tech findLayer M4]] eq "NULL" && [$rule getLayerRule [$tech findLayer M5]] eq "NULL"} continue
    if {[$block findNonDefaultRule clock_trunk_m6m7] eq "NULL"} {
      create_ndr -name clock_trunk_m6m7 -width {M6 0.096 M7 0.096} -spacing {M6 0.064 M7 0.064}
    }
    assign_ndr -ndr clock_trunk_m6m7 -net [$net getName]
    incr renamed
  }
  puts "route_repair: $renamed trunk nets moved to the M6 and M7 rule"
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "route_repair: wires of $removed nets removed; every net is routed on its guides"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -output_drc $build/reports/route_repair_drc.rpt -drc_report_iter_step 5 -verbose 1

  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open }
  }
  if {$open} { error "route_repair: $open nets have no wire" }
  write_db $build/route_repair.odb
  exit
}

# Each shift session holds one corner, the func session both.
set corners [dict get {shift_slow slow shift_fast fast func {slow fast}} $mode]
set input [dict get {shift_slow detail_route shift_fast route_repair_shift_slow func route_repair_shift} $mode]
read_corner_views $corners
read_db $build/$input.odb
rename_nets_apart route_repair
read_slvt_views $corners
set ::clock_tree_built 1
set block [ord::get_db_block]
set margin $::env(ROUTE_REPAIR_HOLD_MARGIN_PS)

# The routed extraction at every loaded corner, and the placement estimate on
# every net that is not as routed. read_spef drops every estimate made before
# it, and a net that the extraction lacks is then timed with no wire: in run
# release-4 a scan-enable buffer that this stage inserted for slew drove ten
# clock-gate SE pins over about 120 um, was timed at the pins' load alone, and
# left them at 0.253 ns against the 0.25 ns limit at sign-off. The placement
# estimate of the whole block ahead of the extraction also leaves the repair
# estimating the nets that it changes itself. The wire RC of set_flow_limits
# must be set before it.
proc read_routed_parasitics {corners} {
  global build block
  estimate_parasitics -placement
  if {[llength $corners] == 1} {
    read_spef $build/detail_route.spef
  } else {
    foreach corner $corners { read_spef -corner $corner $build/detail_route.spef }
  }
  set routed [dict create]
  set file [open $build/route_repair_nets.txt]
  while {[gets $file line] >= 0} { dict set routed [lindex $line 0] [lindex $line 1] }
  close $file
  set estimated 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [net_key $net]} continue
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} { error "route_repair: net $name not found for its estimate" }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  puts "route_repair: routed extraction read, $estimated nets not as routed estimated from placement"
}

# Keys that tell which cells and nets the repair changed: a cell's master,
# place and orientation, and a net's pins.
proc cell_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_key {net} {
  set pins [lmap iterm [$net getITerms] { concat [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

# shift sessions
# Shift hold is repaired first, on the extraction of the routed design, at the
# slow corner and then at the fast one: scan_in into the first SI, the chains
# and the reset synchronizers' removal. The case analysis on scan_en stays, so
# only shift paths get buffers. The margin covers what the route session at
# the end takes from hold, since it routes every net again.
if {$mode in {shift_slow shift_fast}} {
  if {$mode eq "shift_slow"} {
    set routed [open $build/route_repair_cells.txt w]
    foreach inst [$block getInsts] { puts $routed [list [$inst getName] {*}[cell_key $inst]] }
    close $routed
    set routed [open $build/route_repair_nets.txt w]
    foreach net [$block getNets] { puts $routed [list [$net getName] [net_key $net]] }
    close $routed
  }

  # The parasitics go in ahead of the constraints, as at sign-off, so that the
  # port budgets count from the routed clock arrival.
  set_flow_limits
  read_routed_parasitics $corners
  read_mode shift
  set_slvt_limits
  report_worst_slack -min
  repair_timing -hold -hold_margin $margin
  report_worst_slack -min
  write_db $build/[expr {$mode eq "shift_slow" ? "route_repair_shift_slow" : "route_repair_shift"}].odb
  exit
}

# func session
set_flow_limits
read_routed_parasitics $corners
read_mode func 1
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
set_slvt_limits
report_worst_slack -max
report_worst_slack -min
report_tns

set routed_cells [dict create]
set file [open $build/route_repair_cells.txt]
while {[gets $file line] >= 0} { dict set routed_cells [lindex $line 0] [lrange $line 1 end] }
close $file
set routed_nets [dict create]
set file [open $build/route_repair_nets.txt]
while {[gets $file line] >= 0} { dict set routed_nets [lindex $line 0] [lindex $line 1] }
close $file

# repair
# The incremental router watches every edit from here on. Setup goes first,
# since its Vt swaps make paths faster at the fast corner too. Slew and
# capacitance are repaired with a margin, because a new net is timed with no
# wire until it is routed.
global_route -start_incremental

# clock pins
# Sign-off holds every clock pin to 60 ps of slew at TT, which is about 72 ps
# at SS here (61.8 ps at TT was 73.9 ps at SS on one pin of final-4). A leaf
# buffer whose sinks see more than CLOCK_PIN_SLEW_PS at SS is made one size
# larger, before timing repair, so that hold and setup are repaired with the
# new arrivals. On final-4 all five such drivers were clock gates at the
# largest size (ICGx4) that drive their registers without a leaf buffer.
set larger {}
foreach flavor {L SL} {
  foreach {from to} {BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24} {
    dict set larger ${from}_ASAP7_75t_$flavor ${to}_ASAP7_75t_$flavor
  }
}
set drivers [dict create]
set slews [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $::env(CLOCK_PIN_SLEW_PS)} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  dict set drivers [$inst getName] $inst
  if {![dict exists $slews [$inst getName]] || [dict get $slews [$inst getName]] < $slew} { dict set slews [$inst getName] $slew }
}
# A clock gate at its largest size (ICGx4) that drives its registers itself
# gets a clone with the same clock, enable and test enable, placed among the
# farther half of its sinks, which it takes over: the arrival stays, and the
# long wire to those sinks goes.
set cloned 0
dict for {name inst} $drivers {
  set master [[$inst getMaster] getName]
  if {[dict exists $larger $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
    puts "route_repair: clock driver $name from $master to [dict get $larger $master], [format %.1f [dict get $slews $name]] ps at a sink"
    continue
  }
  if {![string match ICG* $master]} {
    puts "route_repair: clock driver $name ($master) is at the largest size"
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  lassign [$inst getLocation] gate_x gate_y
  set sinks [lsort -integer -index 0 [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $iterm
  }]]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set clone [odb::dbInst_create $block [$inst getMaster] ${name}_slew]
  set clone_net [odb::dbNet_create $block ${name}_slew_net]
  $clone_net setSigType CLOCK
  foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
  [$clone findITerm GCLK] connect $clone_net
  set xs {}
  set ys {}
  foreach pair $moved {
    set iterm [lindex $pair 1]
    $iterm disconnect
    $iterm connect $clone_net
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $clone setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $clone setPlacementStatus PLACED
  incr cloned
  puts "route_repair: clock gate $name cloned, [llength $moved] of [llength $sinks] sinks moved, [format %.1f [dict get $slews $name]] ps at a sink"
}
puts "route_repair: [dict size $drivers] clock drivers over the clock-pin slew bound, $cloned clock gates cloned"

# leaf buffers of the tree
# A leaf buffer with a long, heavy net clocks its subtree late: in final-5
# clkbuf_leaf_80 drove 36.4 fF with 60.2 ps of slew at SS and 67 ps of delay
# at FF, three times its neighbours, and both functional hold misses at FF
# were captured behind it or behind clkbuf_leaf_76 (57.2 ps). Each tree
# buffer over CLOCK_BUFFER_SLEW_PS at its output at SS is made one size larger
# before timing repair.
set resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $larger $master]} continue
  set slew [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] slew_max]
  if {$slew <= $::env(CLOCK_BUFFER_SLEW_PS)} continue
  $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
  puts "route_repair: tree buffer [$inst getName] from $master to [dict get $larger $master], [format %.1f $slew] ps at its output"
  incr resized
}
puts "route_repair: $resized tree buffers made larger for their output slew"

# balance of the taps
# The taps are balanced at the tree stage on estimated wires, with pads (trunk
# buffers in series) ahead of the early taps. On the routing the trees under
# some taps read later than estimated: in run closure-1 the two taps over the
# dispatcher read 19.4 and 23.1 ps later at sign-off than at the tree stage
# and the far, unpadded tap 1.6 ps later, so the latest clock pin was a
# dispatcher register at 383.4 ps against 363.6 ps under the far tap. Here
# each tap is timed by its latest clock pin on the routed extraction at SS,
# and a padded tap later than the latest unpadded tap loses as many pads as
# bring its latest pin to that tap or earlier, since the block's insertion
# delay is its latest pin. Rounding to the nearest pad count left taps up to
# half a pad late: in run route-9 the taps of clock_trunk_5 and clock_trunk_0
# read 7.2 and 0.7 ps over the latest unpadded tap here, kept their pads, and
# ended 9.0 and 7.3 ps over the latest unpadded tap on the final layout (365.1
# and 363.4 against 356.1 ps at SS). The pads stand
# at the tap driver, so the nets that they leave are a few um long; they get
# guides from the incremental global route of this session and are routed
# with every other net in the route session. It runs after the clock drivers
# above are resized, whose arrivals it reads, and ahead of the timing repair,
# which repairs hold and setup with the new arrivals. Shift hold, repaired in
# the sessions before, is left to the hold stage (flow/hold_swap.tcl).
proc balance_taps {} {
  global build block
  set clock_pins [dict create]
  foreach pin [sta::all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }

  # earliest and latest clock pin under a net, through buffers and clock gates
  proc pin_range {net clock_pins} {
    set earliest ""
    set latest ""
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match CKINV* $master]} continue
        if {[regexp {^(BUF|ICG|HB)} $master]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
          continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![dict exists $clock_pins [get_full_name $pin]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
      }
    }
    return [list $earliest $latest]
  }
  proc pin_arrival {inst pin} {
    return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  }

  # taps: the trunk buffers that drive a tree's root, with their pads
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clock_trunk_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set root 0
    foreach iterm [$output getITerms] {
      if {[string match clkbuf_0_* [[$iterm getInst] getName]]} { set root 1 }
    }
    if {!$root} continue
    set pads {}
    set next $inst
    while {1} {
      set driver [[[$next findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} break
      set next [$driver getInst]
      lappend pads $next
    }
    lassign [pin_range $output $clock_pins] earliest latest
    if {$latest eq ""} { error "route_repair: tap [$inst getName] has no timed clock pin" }
    lappend taps [list $inst $pads $earliest $latest]
  }
  set reference ""
  foreach tap $taps {
    lassign $tap inst pads earliest latest
    if {![llength $pads] && ($reference eq "" || $latest > $reference)} { set reference $latest }
  }
  if {$reference eq ""} { error "route_repair: every tap is padded" }
  # No tap's earliest pin may come earlier than CLOCK_BALANCE_SKEW_PS under
  # the reference, which keeps the skew inside its limit.
  set floor [expr {$reference - $::env(CLOCK_BALANCE_SKEW_PS)}]

  set report [open $build/reports/clock_balance.txt w]
  puts $report [format "latest unpadded tap %.1f ps at SS (routed extraction), earliest pin floor %.1f ps" $reference $floor]
  set removals {}
  foreach tap $taps {
    lassign $tap inst pads earliest latest
    set count 0
    set step 0.0
    if {[llength $pads]} {
      # the delay of the pad next to the driver
      set step [expr {[pin_arrival $inst A] - [pin_arrival [lindex $pads 0] A]}]
      if {$step > 1.0 && $latest > $reference} {
        set count [expr {min([llength $pads], int(ceil(($latest - $reference) / $step)))}]
        while {$count && $earliest - $count * $step < $floor} { incr count -1 }
      }
    }
    puts $report [format "%s earliest %.1f latest %.1f ps, %d pads of %.1f ps, %d removed" [$inst getName] $earliest $latest [llength $pads] $step $count]
    if {$count} { lappend removals [list $inst [lrange $pads 0 [expr {$count - 1}]]] }
  }
  close $report

  set touched [dict create]
  set removed 0
  foreach removal $removals {
    lassign $removal inst pads
    foreach pad $pads {
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      dict unset touched [$output getName]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      dict set touched [$input getName] $input
      incr removed
    }
  }
  # the merged nets are timed on their placement estimate until routed
  dict for {name net} $touched { est::estimate_parasitic_net [get_nets $name] }
  puts "route_repair: $removed pads removed at [llength $removals] taps, latest unpadded tap [format %.1f $reference] ps"
}

balance_taps

# With the taps balanced, the latest clock pin is often in the tail of one
# tap's tree; the cells on its clock path are sized for it (flow/clock_tails.tcl).
trim_clock_tails $build/reports/clock_tails.txt

# The clock edits above leave their nets' estimates invalid, which the repair
# refuses (EST-0104), so the parasitics are read and estimated again.
read_routed_parasitics $corners
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 6
repair_timing -hold -hold_margin $margin

# legalization of new and resized cells
# Every cell that is as routed is locked, so the placer moves only the new and
# resized ones, and the kept wires still end on their pins.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} continue
  if {[dict get $routed_cells $name] ne [cell_key $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# changed cells and nets
# A net is routed again when its pins changed or one of its cells is new,
# resized or moved. The others keep their wires and guides.
set changed 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name]} {
    set was [dict get $routed_cells $name]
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
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_key $net]} {
    dict set touched $name $net
  }
}

# cells beside the change
# The router picks one access pattern for all pins of a cell, with its
# neighbours in view. A kept cell with one changed pin, or one that abuts a
# changed cell, can get a pattern that its kept wires do not end on, and the
# router stops on DRT-1231 when it meets such a wire. All nets of those cells
# are routed again as well.
set rewired [dict create]
dict for {name net} $touched {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [cell_key $inst]} { dict set rewired $name $inst }
  }
}
dict for {name inst} $rewired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
  }
}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set gap [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]
set neighbours 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_min left_max left
    lassign [lindex $cells $i] right_min right_max right
    if {$right_min - $left_max > $gap} continue
    foreach {inst other} [list $left $right $right $left] {
      set name [$inst getName]
      if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [cell_key $inst]} continue
      set other_name [$other getName]
      if {[dict exists $routed_cells $other_name] && [dict get $routed_cells $other_name] eq [cell_key $other]} continue
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set touched [$net getName] $net }
      }
    }
  }
}

set wired 0
set rerouted 0
dict for {name net} $touched {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
  if {[llength [$net getITerms]] > 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr rerouted
  }
}
puts "route_repair: [llength $locked] cells locked, $changed changed ($moved of them moved), [dict size $rewired] kept cells on changed nets, $neighbours beside changed cells, $rerouted nets to route, $wired wires removed"

# guides for the changed nets
# The shift session's edits were made before the router was watching, so one
# pin of every changed net is connected again, which marks the net for the
# incremental router. The other nets keep the guides of the routed design.
# When the shift sessions add many buffers (18,632 in final-6, once the
# registers behind clock gates were timed there), the incremental router left
# 3,119 of their nets without a guide. Since the route session routes every
# net again anyway, the whole block is then routed globally afresh.
global_route -end_incremental -verbose -congestion_report_file $build/reports/congestion_route_repair.rpt
proc unguided_nets {touched} {
  set unguided 0
  dict for {name net} $touched {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} { incr unguided }
  }
  return $unguided
}
set unguided [unguided_nets $touched]
if {$unguided} {
  puts "route_repair: $unguided changed nets have no guide after the incremental route; the block is routed globally again"
  global_route -verbose -congestion_report_file $build/reports/congestion_route_repair_full.rpt
  set unguided [unguided_nets $touched]
}
if {$unguided} { error "route_repair: $unguided changed nets have no guide" }
global_connect
write_db $build/route_repair_placed.odb
