# Timing repair on the routed design, with an incremental route of what changed
# The stage runs as two sessions, shift and then func, because one session
# holds one mode: a second set of constraints read over the first keeps its
# exceptions, and OpenSTA modes crash on the port budgets' reference pins.
source flow/platform.tcl
source flow/corners.tcl
source flow/slvt.tcl
set mode $::env(REPAIR_MODE)
read_corner_views {slow fast}
read_db [expr {$mode eq "shift" ? "$build/detail_route.odb" : "$build/route_repair_shift.odb"}]
read_slvt_views {slow fast}
set ::clock_tree_built 1
set block [ord::get_db_block]

# Each cell's master, place, status and connections, as the key that tells
# which cells and nets the repair changed.
proc cell_key {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName]=[$net getName] }
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [lsort $pins]]
}

# shift session
# Shift hold is repaired first, on the extraction of the routed design: scan_in
# into the first SI, the chains and the reset synchronizers' removal. The case
# analysis on scan_en stays, so only shift paths get buffers.
if {$mode eq "shift"} {
  set routed [open $build/route_repair_cells.txt w]
  foreach inst [$block getInsts] { puts $routed [list [$inst getName] {*}[cell_key $inst]] }
  close $routed

  # ASAP7 has one rule set, so both corners read the same extraction.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/detail_route.spef

  # The parasitics go in ahead of the constraints, as at sign-off, so that the
  # port budgets count from the routed clock arrival.
  read_spef -corner slow $build/detail_route.spef
  read_spef -corner fast $build/detail_route.spef
  read_mode shift
  set_flow_limits
  set_slvt_limits
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
  report_worst_slack -min
  write_db $build/route_repair_shift.odb
  exit
}

# func session
read_spef -corner slow $build/detail_route.spef
read_spef -corner fast $build/detail_route.spef
read_mode func 1
set_flow_limits
set_slvt_limits
report_worst_slack -max
report_worst_slack -min
report_tns

set routed [dict create]
set file [open $build/route_repair_cells.txt]
while {[gets $file line] >= 0} { dict set routed [lindex $line 0] [lrange $line 1 end] }
close $file

# repair
# The router tracks the nets of every edit from here on. Setup goes first,
# since its Vt swaps make paths faster at the fast corner too. Slew and
# capacitance are repaired with a margin, because a new net is timed with
# no wire until it is routed.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 6
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# legalization of new and resized cells
# Every cell that is as routed is locked, so the placer moves only the new and
# resized ones; moving the rest would move their pins under kept wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lrange [dict get $routed $name] 0 2] ne [lrange [cell_key $inst] 0 2]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# changed cells and nets
# A cell whose master, place or connections differ from the routed design
# loses the wires of all its nets. The shift session's edits happened before
# the router was watching, so each changed cell is set in place again, which
# marks its nets for the incremental router.
set changed 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key [cell_key $inst]
  if {[dict exists $routed $name]} {
    set was [dict get $routed $name]
    if {$was eq $key} continue
    if {[lrange $was 1 3] ne [lrange $key 1 3]} { incr moved }
  }
  incr changed
  $inst setLocation {*}[$inst getLocation]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set wired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts "route_repair: [llength $locked] cells locked, $changed changed ($moved of them moved), [dict size $touched] nets touched, $wired wires removed"
global_route -end_incremental -verbose -congestion_report_file $build/reports/congestion_route_repair.rpt

# routing of the changed nets
# An incremental route can stop on DRT-1231 (a pin without access point) at a
# net that was not touched. Such a net loses its wires as well, and the route
# starts again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -file $build/reports/route_repair_drt.txt {
      detailed_route \
        -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
        -output_drc $build/reports/route_repair_drc.rpt \
        -verbose 1
    }
  } message]
  if {!$failed} break
  set file [open $build/reports/route_repair_drt.txt]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$message ne "DRT-1231" || $attempt == 3 || ![llength $pins]} { error $message }
  foreach {line pin} $pins {
    set net [[$block findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "route_repair: wires of [$net getName] removed after DRT-1231 at $pin"
  }
}

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open }
}
if {$open} { error "route_repair: $open nets have no wire" }

# extracted again, for the figures
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_repair.spef
read_spef -corner slow $build/route_repair.spef
read_spef -corner fast $build/route_repair.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
write_db $build/route_repair.odb
