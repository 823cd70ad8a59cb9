# Last fixes on the routed and repaired design, ahead of the hold stage
# Sessions (CLOSURE_MODE), one mode and one corner each, as sign-off times:
#   extract        extraction of route_repair.odb
#   clock          a tree buffer whose far sinks see more than CLOCK_PIN_SLEW_PS
#                  at SS gets a clone among them; the changed nets get guides
#                  (closure_placed.odb), and the ECO's held route routes them
#   extract_clock  extraction of the routed result (closure_clock.odb)
#   setup          LVT cells on paths short of setup at SS get their SLVT
#                  twins, which have the same footprint and pins, so no wire
#                  changes. Writes closure.odb.
source flow/platform.tcl
source flow/corners.tcl
source flow/slvt.tcl
source flow/icg_views.tcl
source flow/nets.tcl
set mode $::env(CLOSURE_MODE)

# extraction sessions
if {$mode in {extract extract_clock}} {
  set input [dict get {extract route_repair extract_clock closure_clock} $mode]
  read_views 0
  read_db $build/$input.odb
  rename_nets_apart closure
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/${input}_closure.spef
  exit
}

set input [dict get {clock route_repair setup closure_clock} $mode]
read_corner_views slow
read_db $build/$input.odb
rename_nets_apart closure
read_slvt_views slow
set ::clock_tree_built 1
set block [ord::get_db_block]
read_spef $build/${input}_closure.spef
read_mode func
set_flow_limits
set_slvt_limits

proc worst_setup {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc end_slack {path_end} { return [sta::time_sta_ui [$path_end slack]] }

# clock session
# The post-route stage makes a clock driver over the slew bound one size
# larger. Where the driver stands far from its sinks, the wire sets the slew
# and a larger driver does not help: in run route-6, clkbuf_3_3_0_ring_clk
# (BUFx24 after that stage) sat 80 um west of six of its seven registers
# (ring_out_data and the ring reset flops at the east edge), which read 109 ps
# at SS and 108.7 ps at TT against sign-off's 60. Such a buffer gets a clone
# of the same size on its input net, placed among the sinks farther than
# CLOCK_CLONE_DISTANCE_UM, which it takes over.
if {$mode eq "clock"} {
  global_route -start_incremental
  set limit $::env(CLOCK_PIN_SLEW_PS)
  set distance [expr {round($::env(CLOCK_CLONE_DISTANCE_UM) * [$block getDbUnitsPerMicron])}]
  set drivers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set name [$inst getName]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} { dict set drivers $name $slew }
  }

  set touched [dict create]
  set cloned [open $build/closure_cloned.txt w]
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      puts "closure: clock driver $name ([$master getName]) at [format %.1f $slew] ps is not a buffer, left"
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] driver_x driver_y
    set far {}
    foreach iterm [$output_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $distance} { lappend far $iterm }
    }
    if {![llength $far]} {
      puts "closure: clock driver $name at [format %.1f $slew] ps has no sink beyond [format %.0f $::env(CLOCK_CLONE_DISTANCE_UM)] um, left"
      continue
    }
    set clone [odb::dbInst_create $block $master ${name}_far]
    set clone_net [odb::dbNet_create $block ${name}_far_net]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    set xs {}
    set ys {}
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $clone_net
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $clone setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $clone setPlacementStatus PLACED
    foreach net [list $input_net $output_net $clone_net] { dict set touched [$net getName] $net }
    puts $cloned [list $name [$master getName] [llength $far] $slew]
    puts "closure: clock driver $name ([$master getName]) at [format %.1f $slew] ps cloned, [llength $far] far sinks moved"
  }
  close $cloned

  # legalization of the clones alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match *_far [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # guides for the changed nets
  # Their wires go, so that the held route of flow/eco_route.tcl routes them,
  # and one pin of each is connected again for the incremental router.
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -verbose
  dict for {name net} $touched {
    if {![llength [$net getGuides]]} { error "closure: $name has no guide" }
  }
  puts "closure: [dict size $touched] nets to route"
  write_db $build/closure_placed.odb
  exit
}

# setup session
# Each round takes the worst path of every endpoint short of
# CLOSURE_SETUP_MARGIN_PS and gives the LVT cell that most of those paths
# share its SLVT twin; a swap that does not raise the endpoints' summed
# shortfall is taken back. Registers and clock gates stay LVT, and the clock
# network is left alone. Hold at FF follows in flow/hold_swap.tcl.
proc slvt_twin {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} { return "" }
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} { return "" }
  foreach pattern {DFF* DHL* DLL* SDF* ICG* ASYNC* *x1p* *xp*} {
    if {[string match $pattern $twin]} { return "" }
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  if {[get_lib_cells -quiet */$twin] eq ""} { return "" }
  return $twin
}

proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} { return 1 }
  }
  return 0
}

proc short_paths {margin} {
  return [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
}

proc shortfall {ends margin} {
  set sum 0.0
  foreach path_end $ends { set sum [expr {$sum + min(0.0, [end_slack $path_end] - $margin)}] }
  return $sum
}

set margin $::env(CLOSURE_SETUP_MARGIN_PS)
puts "closure: worst setup slack [format %.2f [worst_setup]] ps before"
set swaps {}
set tried [dict create]
set rounds 0
while {$rounds < $::env(CLOSURE_MAX_SWAPS)} {
  incr rounds
  set ends [short_paths $margin]
  if {![llength $ends]} break
  set before [shortfall $ends $margin]
  set count [dict create]
  foreach path_end $ends {
    set seen [dict create]
    foreach path_pin [lrange [[$path_end path] pins] 1 end] {
      set iterm [sta::sta_to_db_pin $path_pin]
      if {$iterm eq "NULL"} break
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} break
      set name [$inst getName]
      if {[dict exists $seen $name] || [dict exists $tried $name]} continue
      dict set seen $name 1
      dict incr count $name
    }
  }
  set best ""
  set best_count 0
  dict for {name n} $count {
    if {$n <= $best_count} continue
    set inst [$block findInst $name]
    if {[on_clock_network $inst] || [slvt_twin $inst] eq ""} {
      dict set tried $name 1
      continue
    }
    set best $name
    set best_count $n
  }
  if {$best eq ""} break
  dict set tried $best 1
  set inst [$block findInst $best]
  set was [[$inst getMaster] getName]
  set twin [slvt_twin $inst]
  replace_cell $best [get_lib_cells */$twin]
  set after [shortfall [short_paths $margin] $margin]
  if {$after <= $before} {
    replace_cell $best [get_lib_cells */$was]
    puts "closure: $best back to $was, shortfall [format %.2f $before] to [format %.2f $after] ps"
    continue
  }
  lappend swaps [list $best $was $twin]
  puts "closure: $best $was to $twin on $best_count paths, [llength $ends] endpoints short, shortfall [format %.2f $before] to [format %.2f $after] ps"
}

set out [open $build/closure_cells.txt w]
foreach swap $swaps { puts $out $swap }
close $out
set ends [short_paths 0]
puts "closure: [llength $swaps] cells made SLVT, worst setup slack [format %.2f [worst_setup]] ps after, [llength $ends] endpoints under 0"
write_db $build/closure.odb
