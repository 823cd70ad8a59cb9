# Placed design against the floorplan and scan rules of the flow settings.
# Run in openroad with CHECK_DB (.odb, or .def with the platform's LEFs) and
# CHECK_SETTINGS (a make settings file such as flow/config.mk).

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# settings
set settings [dict create]
set handle [open $::env(CHECK_SETTINGS)]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {![regexp {^\s*([A-Z_][A-Z0-9_]*)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    error "check_floorplan: $::env(CHECK_SETTINGS):$number is not a plain setting: $line"
  }
  dict set settings $key $value
}
close $handle
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} { error "check_floorplan: setting $key is missing" }
  return [dict get $settings $key]
}

# design
set path $::env(CHECK_DB)
if {![file exists $path]} { error "check_floorplan: $path does not exist" }
if {[file extension $path] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $path
} else {
  read_db $path
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} { global dbu; return [expr {round($value * $dbu)}] }
proc um {value} { global dbu; return [format %.3f [expr {$value / double($dbu)}]] }
set core [$block getCoreArea]
set die [$block getDieArea]
set near [to_dbu 0.06]

# utilization and outline
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set target [setting CORE_UTILIZATION]
set low [expr {$target - [setting UTIL_BELOW]}]
set high [expr {$target + [setting UTIL_ABOVE]}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.2f%% of the core, allowed %.1f to %.1f" $utilization $low $high]
set aspect [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($aspect - [setting CORE_ASPECT]) <= 0.02 * [setting CORE_ASPECT]}] \
  [format "core %s x %s um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# macros by role
set banks [dict create]
set transition [dict create]
set state [dict create]
set unknown {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {u_bank_(\d)} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeram_256x128" && [string match *u_transition_table* $name]
            && [regexp {(?:u_lane_|gen_lane\\?\[)(\d)} $name -> lane]} {
    dict set transition $lane $inst
  } elseif {$master eq "fakeram7_256x32" && [string match *u_state_table* $name]
            && [regexp {(?:u_lane_|gen_lane\\?\[)(\d)} $name -> lane]} {
    dict set state $lane $inst
  } else {
    lappend unknown $name
  }
}
set lanes [lsort -integer [dict keys $transition]]
result macro_roles [expr {[dict size $banks] == 2 && [llength $lanes] >= 3
                          && [lsort -integer [dict keys $state]] eq $lanes && ![llength $unknown]}] \
  "[dict size $banks] context banks, [llength $lanes] transition and [dict size $state] state tables, unplanned: [join $unknown]"

# orientation, north edge, stacking and order
set problems {}
set north {}
foreach index {0 1} {
  if {![dict exists $banks $index]} continue
  lappend north [list bank$index [dict get $banks $index] [expr {$index == 0 ? "R180" : "MX"}]]
}
# An even lane faces east, an odd lane west, and the last lane of an odd
# count faces west from the east edge.
proc lane_orient {lane} {
  global lanes
  set last [lindex $lanes end]
  if {$lane % 2 == 0 && !($lane == $last && [llength $lanes] % 2)} { return R180 }
  return MX
}
foreach lane $lanes {
  lappend north [list transition$lane [dict get $transition $lane] [lane_orient $lane]]
}
foreach entry $north {
  lassign $entry role inst orient
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} { lappend problems "$role is [$inst getOrient], planned $orient" }
  if {abs([$box yMax] - [$core yMax]) > $near} { lappend problems "$role is not flush with the north edge" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]} {
    lappend problems "$role leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$role is not fixed" }
}
set last [lindex $lanes end]
if {[dict exists $transition $last] && abs([[[dict get $transition $last] getBBox] xMax] - [$core xMax]) > $near} {
  lappend problems "transition$last is not flush with the east edge"
}
set gap [to_dbu [setting MACRO_STACK_GAP]]
foreach lane $lanes {
  if {![dict exists $state $lane]} continue
  set table [[dict get $transition $lane] getBBox]
  set small [dict get $state $lane]
  set box [$small getBBox]
  set orient [lane_orient $lane]
  if {[$small getOrient] ne $orient} { lappend problems "state$lane is [$small getOrient], planned $orient" }
  if {abs([$table yMin] - $gap - [$box yMax]) > $near} { lappend problems "state$lane is not under its transition table" }
  set face [expr {$orient eq "R180" ? abs([$table xMax] - [$box xMax]) : abs([$table xMin] - [$box xMin])}]
  if {$face > $near} { lappend problems "state$lane pins are not on its transition table's face" }
}

# channel widths, west to east
set widths [list [setting CONTEXT_CHANNEL] [setting PAIR_GAP]]
foreach lane $lanes {
  if {$lane == [lindex $lanes end]} break
  if {$lane == [lindex $lanes end-1] && [llength $lanes] % 2} {
    lappend widths [setting END_LANE_CHANNEL]
  } else {
    lappend widths [expr {$lane % 2 == 0 ? [setting LANE_CHANNEL] : [setting PAIR_GAP]}]
  }
}
set channels {}
for {set i 0} {$i + 1 < [llength $north]} {incr i} {
  set left [[lindex $north $i 1] getBBox]
  set right [[lindex $north [expr {$i + 1}] 1] getBBox]
  set width [expr {[$right xMin] - [$left xMax]}]
  set planned [to_dbu [lindex $widths $i]]
  if {abs($width - $planned) > $near} {
    lappend problems "channel [expr {$i + 1}] is [um $width] um, planned [lindex $widths $i]"
  }
  lappend channels [list [$left xMax] [$right xMin]]
}
result macro_places [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros as planned"}]

# halos: no row and no cell within the halo of a macro
set halo [to_dbu [setting MACRO_HALO]]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      lappend problems "row [$row getName] within the halo of [$inst getName]"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo - 1 && [$cell xMax] > [$box xMin] - $halo + 1 &&
        [$cell yMin] < [$box yMax] + $halo - 1 && [$cell yMax] > [$box yMin] - $halo + 1} {
      lappend problems "cell [$inst getName] within the halo of [$macro getName]"
    }
  }
  if {[llength $problems] > 10} break
}
result halos [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "rows and cells keep [setting MACRO_HALO] um from every macro"}]

# soft blockages at the channel mouths
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set problems {}
foreach channel $channels {
  lassign $channel left right
  set found 0
  foreach box $soft {
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box getDX] > 0} { set found 1 }
  }
  if {!$found} { lappend problems "no soft blockage in the channel [um $left] to [um $right] um" }
}
result channel_mouths [expr {[llength $channels] && ![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $channels] channels, [llength $soft] soft blockages"}]

# pins by side
proc side {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set south_group {clk rst_n ring_clk ring_rst_n}
set problems {}
set ring_east [$die xMin]
set pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} {
    lappend problems "$name is not placed"
    continue
  }
  dict set pins $name $box
  set where [side $box]
  if {[string match ingress_* $name]} {
    set planned west
  } elseif {[string match egress_* $name]} {
    set planned east
  } elseif {[string match ring_* $name] || $name in $south_group || [string match scan_* $name]} {
    set planned south
  } else {
    set planned any
  }
  if {$planned ne "any" && $where ne $planned} { lappend problems "$name on the $where side, planned $planned" }
  if {[string match ring_* $name] || $name in $south_group} {
    set ring_east [expr {max($ring_east, [$box xMax])}]
  }
}
set ring_limit [expr {[$core xMin] + [to_dbu [expr {[setting RING_PIN_SPAN] + 1.0}]]}]
if {$ring_east > $ring_limit} { lappend problems "ring and clock pins reach [um $ring_east] um, beyond the southwest [setting RING_PIN_SPAN] um" }
dict for {name box} $pins {
  if {[string match scan_* $name] && [$box xMin] < $ring_east} { lappend problems "$name lies west of the ring pins" }
}
result pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "[dict size $pins] pins on their planned sides"}]

# routing layers
set top [$tech findLayer [setting MAX_ROUTING_LAYER]]
set limit [$tech findLayer M7]
set problems {}
if {$top eq "NULL" || [$top getRoutingLevel] > [$limit getRoutingLevel]} {
  lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} {
        lappend problems "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set shapes [$wire getShapes]
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} {
      lappend problems "[$net getName] has wire on [$layer getName]"
      break
    }
  }
}
result routing_layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "signals and pins up to M7 ($wired nets routed)"}]

# scan chains
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
}

# Loads of a net, through repair buffers, as {SI pins} {ports}
proc scan_loads {net} {
  set scan {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend scan $inst
      } elseif {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return [list $scan $ports]
}

proc find_port {name index} {
  global block
  set bterm [$block findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} { set bterm [$block findBTerm "$name\\\[$index\\\]"] }
  return $bterm
}

set limit_length [setting SCAN_MAX_CHAIN]
set first_stage [setting SCAN_SYNC_FIRST_STAGE]
set visited [dict create]
set problems {}
set lengths {}
for {set index 0} {$index < [setting SCAN_CHAINS]} {incr index} {
  set port [find_port scan_in $index]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend problems "scan_in\[$index\] is missing or open"; continue }
  set net [$port getNet]
  set length 0
  set domains {}
  set last ""
  set end ""
  while {1} {
    lassign [scan_loads $net] scan ports
    if {[llength $scan] > 1} { lappend problems "chain $index forks at [$net getName]"; break }
    if {![llength $scan]} {
      set end [lsearch -inline -glob $ports scan_out*]
      break
    }
    set inst [lindex $scan 0]
    if {[dict exists $visited [$inst getName]]} { lappend problems "chain $index meets [$inst getName] twice"; break }
    dict set visited [$inst getName] $index
    incr length
    set last $inst
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $domains} { lappend domains $root }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { lappend problems "chain $index stops open at [$inst getName]"; break }
  }
  if {![regexp "^scan_out\\\\?\\\[$index\\\\?\\\]\$" $end]} {
    lappend problems "chain $index ends at '$end', not scan_out\[$index\]"
  }
  if {$length > $limit_length} { lappend problems "chain $index has $length flops" }
  if {[llength $domains] > 1 || ($length && [lindex $domains 0] ni {clk ring_clk})} {
    lappend problems "chain $index is clocked from [join $domains {, }]"
  }
  if {$last ne "" && [string match $first_stage [$last getName]]} {
    lappend problems "chain $index ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} { incr loose }
}
if {$loose} { lappend problems "$loose scan flops in no chain" }
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result scan_chains [expr {![llength $problems]}] \
  [expr {[llength $problems] ? "[join [lrange $problems 0 7] {; }][expr {[llength $problems] > 8 ? " and [expr {[llength $problems] - 8}] more" : ""}]" : "[llength $lengths] chains, [dict size $visited] flops, longest $longest"}]

puts "floorplan check: [expr {9 - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
