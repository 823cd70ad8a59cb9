# Clock trunk and taps, the builder's trees under them, and the scan order
# Timing repair on the tree runs in a session of its own (flow/cts_repair.tcl),
# because repair_design crashed in the session that had edited the scan
# chains (a stale hierarchical pin in findFlatDbNet) and passed on the same
# database read afresh.
source flow/platform.tcl
source flow/corners.tcl
source flow/slvt.tcl
read_corner_views {slow fast}
read_db $build/clock_gates.odb
read_slvt_views {slow fast}
read_mode func 1
set_flow_limits
# SLVT serves only the clock cells named in the settings.
set clock_cells [concat $::env(CLOCK_BUFFERS) $::env(CLOCK_TRUNK_BUFFER)]
set_dont_use [lsearch -all -inline -not -regexp [lmap cell [get_lib_cells */*_SL] {get_name $cell}] "^([join $clock_cells |])\$"]

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# second-stage drivers
# Every clock pin hangs from one clock-gate clone, leaf buffer or SRAM buffer,
# so their SLVT twins take the same delay off every clock path and leave the
# skew as it is (run cts-7). Their footprints are those of the LVT cells.
set twins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::env(CLOCK_SECOND_STAGE) $master] < 0} continue
  set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
  if {$twin eq "NULL"} { error "cts: $master has no SLVT twin" }
  $inst swapMaster $twin
  incr twins
}
puts "cts: $twins second-stage clock drivers take their SLVT twins"

source flow/cts_trunk.tcl
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_t* [$inst getName]] || [$inst getName] eq "clk_root_buffer"} { $inst setPlacementStatus FIRM }
}

# trees under the taps and on ring_clk
# Naming the nets keeps the builder from adding a subtree under each clock
# gate. Every gate drives at most 16 fF of flops, so its output needs none.
set roots [concat [dict values $tap_nets] [list [[[$block findBTerm ring_clk] getNet] getName]]]
clock_tree_synthesis \
  -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_buffer $::env(CLOCK_LEAF_BUFFER) \
  -clk_nets $roots \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -no_insertion_delay \
  -repair_clock_nets \
  -apply_ndr none
detailed_placement
check_placement -verbose
global_connect

# balance at the taps
# Each tap is timed on the built tree by its latest clock pin. A tap that is
# early against the latest tap gets trunk buffers in series ahead of its
# driver. One buffer goes in first and its delay is measured at that tap,
# then the rest follow at that measured step.
set ::clock_tree_built 1
read_mode func 1
proc tap_latest {net} {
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
      set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
  }
  return $latest
}
# The taps are timed with the clock wires at CLOCK_TRUNK_RES and
# CLOCK_TRUNK_CAP, the RC of the layers that the trunk is routed on. The
# trees under the taps are alike, so what this gets wrong for them is the
# same at every tap.
proc tap_arrivals {} {
  global tap_nets block
  set_wire_rc -clock -resistance $::env(CLOCK_TRUNK_RES) -capacitance $::env(CLOCK_TRUNK_CAP)
  estimate_parasitics -placement
  set latest [dict create]
  dict for {index net} $tap_nets {
    dict set latest $index [tap_latest [$block findNet $net]]
  }
  return $latest
}
set pads 0
proc pad_tap {index count} {
  global block tap_drivers trunk_master pads
  set driver [$block findInst [dict get $tap_drivers $index]]
  lassign [$driver getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set pad [trunk_buffer clock_pad_$pads [expr {$x + [$trunk_master getWidth] / 2}] [expr {$y + [$trunk_master getHeight] / 2}]]
    set input [$driver findITerm A]
    set source [$input getNet]
    $input disconnect
    [$pad findITerm A] connect $source
    $input connect [[$pad findITerm Y] getNet]
    incr pads
  }
}
set first [tap_arrivals]
set target [tcl::mathfunc::max {*}[dict values $first]]
set guess $::env(CLOCK_TAP_STEP_PS)
dict for {index arrival} $first {
  if {$target - $arrival > 0.7 * $guess} { pad_tap $index 1 }
}
detailed_placement
set second [tap_arrivals]
set report [open $build/reports/clock_trunk.txt a]
dict for {index arrival} $first {
  set count 0
  set step [expr {[dict get $second $index] - $arrival}]
  if {$step > 1.0} {
    set count [expr {int(($target - $arrival) / $step + 0.3)}]
    pad_tap $index [expr {$count - 1}]
  }
  puts $report [format "tap%d latest %.1f ps, step %.1f ps, %d pads" $index $arrival $step $count]
}
detailed_placement
dict for {index arrival} [tap_arrivals] {
  puts $report [format "tap%d balanced latest %.1f ps" $index $arrival]
}

# outliers inside a tap
# The builder hangs a few second-stage drivers a level higher than the rest
# (in final-8 a clock gate with one flop read 274.6 ps against 354.5 ps at
# the latest pin). A driver whose latest clock pin is more than two steps
# early against its tap gets pads at its input until it is within two.
set arrivals [tap_arrivals]
set outliers 0
proc driver_pins {net} {
  set drivers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[string match clkbuf_* $name] || [string match clock_pad_* $name]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {![string match CKINV* [[$inst getMaster] getName]]} {
        lappend drivers $iterm
      }
    }
  }
  return $drivers
}
dict for {index net} $tap_nets {
  set tap_latest [dict get $arrivals $index]
  foreach iterm [driver_pins [$block findNet $net]] {
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set latest [tap_latest [$output getNet]]
    if {$latest eq "" || $latest > $tap_latest - 3 * $guess} continue
    set count [expr {int(($tap_latest - 2 * $guess - $latest) / $guess) + 1}]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set pad [trunk_buffer clock_pad_$pads $x $y]
      set source [$iterm getNet]
      $iterm disconnect
      [$pad findITerm A] connect $source
      $iterm connect [[$pad findITerm Y] getNet]
      incr pads
    }
    puts $report [format "outlier %s latest %.1f ps against %.1f ps at tap%d, %d pads" [$inst getName] $latest $tap_latest $index $count]
    incr outliers
  }
}
detailed_placement
dict for {index arrival} [tap_arrivals] {
  puts $report [format "tap%d after the outliers latest %.1f ps" $index $arrival]
}
close $report
puts "cts: $pads pad buffers at the taps and at $outliers outlying drivers"
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
check_placement -verbose
global_connect

source flow/scan_order.tcl

# Port budgets now count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_mode func 1
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/cts_tree.odb

