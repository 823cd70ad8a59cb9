# Floorplan: outline from the synthesized area, macros, pins, taps and blockages
source flow/platform.tcl
read_views
read_verilog $build/synth.v
link_design handloom

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area estimate
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set swaps [dict create]
foreach from $::env(SCAN_FLOP_FROM) to $::env(SCAN_FLOP_TO) {
  dict set swaps ${from}_ASAP7_75t_L ${to}_ASAP7_75t_L
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $swaps [$master getName]]} {
    set scan [[ord::get_db] findMaster [dict get $swaps [$master getName]]]
    set growth [expr {([$scan getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $growth}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set aspect $::env(CORE_ASPECT)

# Snap to the site and the row. The flipped SRAMs put their M4 pins on track
# only when the core top sits 4 rows past a multiple of 8 rows (0.27 um rows
# against the 0.048 um M4 pitch), so the row count moves in steps of 8 rows.
# The die is held at the aspect ratio, width over height, and takes the most
# rows whose die is no larger than the die of the sized core.
set site_width 0.054
set row_height 0.27
set margin_rows $::env(CORE_MARGIN_ROWS)
set margin [expr {$margin_rows * $row_height}]
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
while {($rows + $margin_rows) % 8 != 4} { incr rows }
set sized_width [expr {ceil($core_area / ($rows * $row_height) / $site_width) * $site_width}]
set sized_die [expr {($sized_width + 2 * $margin) * ($rows * $row_height + 2 * $margin)}]
while 1 {
  set die_height [expr {($rows + 2 * $margin_rows) * $row_height}]
  set sites [expr {int(round(($aspect * $die_height - 2 * $margin) / $site_width))}]
  set die_width [expr {$sites * $site_width + 2 * $margin}]
  if {$die_width * $die_height <= $sized_die} break
  incr rows -8
}

# The outline is fixed at RTL freeze, so a later RTL change fills the same core.
if {$::env(CORE_ROWS) ne ""} {
  set rows $::env(CORE_ROWS)
  set die_height [expr {($rows + 2 * $margin_rows) * $row_height}]
  set sites [expr {int(round(($aspect * $die_height - 2 * $margin) / $site_width))}]
  set die_width [expr {$sites * $site_width + 2 * $margin}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
# Context banks and transition tables line the north edge of the east part of
# the core, west to east: bank 0, bank 1, then the lanes in face-to-face
# pairs, with the last lane flush with the east edge. The west part is left to
# the dispatcher beside the ingress pins. An even lane's macros face east and
# an odd lane's face west; with an odd lane count the last lane faces west
# into a channel of its own. Every macro is flipped north to south so that a
# state table's read data meets its transition table's address.
set core_left [expr {round($margin * $dbu)}]
set core_right [expr {round(($margin + $core_width) * $dbu)}]
set core_top [expr {round(($margin + $core_height) * $dbu)}]
set facing_east R180
set facing_west MX

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x) - [$box xMin]}] [expr {2 * round($y) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc snap_site {x} {
  global dbu core_left site_width
  set pitch [expr {round($site_width * $dbu)}]
  return [expr {$core_left + round(($x - $core_left) / double($pitch)) * $pitch}]
}

set banks {}
set transition {}
set state {}
foreach inst [$block getInsts] {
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
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no planned place"
  }
}
if {[dict size $banks] != 2 || [dict size $transition] != [dict size $state]} {
  error "floorplan: found [dict size $banks] context banks, [dict size $transition] transition tables and [dict size $state] state tables"
}

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set stack_gap [expr {round($::env(MACRO_STACK_GAP) * $dbu)}]
set context_channel [expr {round($::env(CONTEXT_CHANNEL) * $dbu)}]
set lane_channel [expr {round($::env(LANE_CHANNEL) * $dbu)}]
set end_channel [expr {round($::env(END_LANE_CHANNEL) * $dbu)}]
set pair_gap [expr {round($::env(PAIR_GAP) * $dbu)}]
set mouth_depth [expr {round($::env(CHANNEL_MOUTH_DEPTH) * $dbu)}]
set lanes [dict size $transition]

set bank [dict get $banks 0]
set big_width [[$bank getMaster] getWidth]
set big_height [[$bank getMaster] getHeight]
set small_width [[[dict get $state 0] getMaster] getWidth]
set small_height [[[dict get $state 0] getMaster] getHeight]
set stack_bottom [expr {$core_top - $big_height - $stack_gap - $small_height}]

# row width from the east edge
set row_width [expr {(2 + $lanes) * $big_width + $context_channel + $pair_gap
                     + ($lanes / 2) * $lane_channel + (($lanes / 2) - 1 + ($lanes % 2)) * $pair_gap}]
if {$lanes % 2} {
  set row_width [expr {$row_width - $pair_gap + $end_channel}]
}
set pitch [expr {round($site_width * $dbu)}]
set x [expr {$core_left + (($core_right - $row_width - $core_left) / $pitch) * $pitch}]
if {$x < $core_left} { error "floorplan: the macro row is wider than the core" }
set row_left $x

place_at $bank $x [expr {$core_top - $big_height}] $facing_east
set x [snap_site [expr {$x + $big_width + $context_channel}]]
place_at [dict get $banks 1] $x [expr {$core_top - $big_height}] $facing_west
set x [snap_site [expr {$x + $big_width + $pair_gap}]]

# Channels as {left right bottom} for the mouth blockages
set channels [list [list [expr {$row_left + $big_width}] [[[dict get $banks 1] getBBox] xMin] [expr {$core_top - $big_height}]]]
lappend channels [list [[[dict get $banks 1] getBBox] xMax] $x [expr {$core_top - $big_height}]]

foreach lane [lsort -integer [dict keys $transition]] {
  set table [dict get $transition $lane]
  set small [dict get $state $lane]
  if {$lane % 2 == 0 && $lane < $lanes - 1} {
    place_at $table $x [expr {$core_top - $big_height}] $facing_east
    place_at $small [expr {$x + $big_width - $small_width}] $stack_bottom $facing_east
    set next [snap_site [expr {$x + $big_width + $lane_channel}]]
    lappend channels [list [expr {$x + $big_width}] $next $stack_bottom]
  } elseif {$lane % 2 == 0} {
    # the last lane of an odd count, flush with the east edge
    set left [expr {$core_right - $big_width}]
    place_at $table $left [expr {$core_top - $big_height}] $facing_west
    place_at $small $left $stack_bottom $facing_west
    lappend channels [list $x $left $stack_bottom]
    set next $core_right
  } else {
    place_at $table $x [expr {$core_top - $big_height}] $facing_west
    place_at $small $x $stack_bottom $facing_west
    # A pair gap follows unless the last lane of an odd count comes next.
    set next [expr {$x + $big_width}]
    if {$lanes - 1 - $lane > 1} {
      set next [snap_site [expr {$next + $pair_gap}]]
      lappend channels [list [expr {$x + $big_width}] $next [expr {$core_top - $big_height}]]
    }
  }
  set x $next
}

# Soft blockages at the channel mouths keep the placer from packing logic
# where the channel opens south, which is where global routing overflows.
foreach channel $channels {
  lassign $channel left right bottom
  set blockage [odb::dbBlockage_create $block [expr {$left + $halo}] $bottom [expr {$right - $halo}] [expr {$bottom + $mouth_depth}]]
  $blockage setSoft
}

# pins
set ring_span $::env(RING_PIN_SPAN)
set scan_span $::env(SCAN_PIN_SPAN)
set south_start [expr {$margin + 1.0}]
set ring_end [expr {$south_start + $ring_span}]
set scan_end [expr {$ring_end + $scan_span}]
set_io_pin_constraint -region left:* -pin_names [get_ports ingress_*]
# The last lane's macros are flush with the east edge, so the egress pins
# keep to the edge below them.
set egress_top [expr {double($stack_bottom - $halo) / $dbu - 1.0}]
set_io_pin_constraint -region right:$south_start-$egress_top -pin_names [get_ports egress_*]
set_io_pin_constraint -region bottom:$south_start-$ring_end \
  -pin_names [get_ports {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_*}]
set_io_pin_constraint -region bottom:$ring_end-$scan_end -pin_names [get_ports scan_*]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

# taps and rows
# tapcell cuts the rows a halo's width around every macro, which is the
# macros' keep-out for cells and leaves room for the grid and pin access.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_db $build/floorplan.odb

# figures
set report [open $build/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth_um2 %.1f" $scan_growth]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [read [open $build/reports/floorplan.txt]]
