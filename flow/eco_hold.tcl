# First session of each ECO route (flow/eco_route.tcl): the nets whose wires
# are kept are held out of the router's reach.
# The placement and repair sessions leave every net that the ECO does not
# change with its routed wire, and every other net without one, on its guides. A routed
# database given to the detailed router lets it rip up and rewrite kept wires
# where it mends violations beside them (109 clock nets in run eco-18), and a
# wire of type FIXED changes nothing. A special net is never routed: its
# special wires are fixed shapes to the router. So this session turns every
# net that has a wire into a special net whose special wires are the exact
# rectangles and vias of that wire, and writes the block as DEF, with the
# guides of every other net beside it, for the route session. Read from the
# database instead, such a block stops the router (DRT-0300) when it writes
# its access points back. This session's database is not saved: the splice
# session (flow/eco_splice.tcl) reads ECO_ROUTE_INPUT again, whose kept wires
# are as they were.
source flow/platform.tcl
read_db $build/$::env(ECO_ROUTE_INPUT).odb
set block [ord::get_db_block]
set output $build/$::env(ECO_ROUTE_OUTPUT)
set report [open $build/reports/eco.txt a]

# ECO_HOLD_NETS: 'all' holds every wire; 'clock' holds the clock nets' wires
# and removes the signal nets' wires, so that every signal net is routed
# again on its guides, which the route session falls back to when a route
# with every wire held leaves violations (flow/eco_route.tcl).
set mode $::env(ECO_HOLD_NETS)
if {$mode ni {all clock}} { error "eco_hold: ECO_HOLD_NETS is $mode, not all or clock" }
# Signal nets that an earlier attempt's violations named are released: their
# wires are removed and they are routed again (flow/eco_route.tcl).
set release [dict create]
set release_file $build/$::env(ECO_ROUTE_OUTPUT)_release.txt
if {$mode eq "all" && [file exists $release_file]} {
  set file [open $release_file]
  foreach name [split [string trim [read $file]] "\n"] { dict set release $name 1 }
  close $file
}
# The rectangles that a wire carries beside its paths: the patches that the
# detailed router adds for minimum area and line ends (DEF "( x y ) RECT
# ( dx1 dy1 dx2 dy2 )"). The path iterator above does not list them, so up to
# run eco-20 they were not held: the base has 187,425 of them on 69,619 nets,
# and eco-20's route put new M4 line ends 12 nm from 7 of them (the sign-off
# deck's M4.S.2, 40 nm). A patch is a RECT opcode (14) with three operands
# (11) in the wire's encoding, relative to the point before it; the decoder
# gives that point and the layer, the encoding the four offsets. On the base
# of run eco-20 this gave every RECT of its DEF.
proc wire_rects {wire} {
  set n [$wire length]
  set offsets {}
  for {set i 0} {$i < $n} {incr i} {
    if {([$wire getOpcode $i] & 31) != 14} continue
    set offset [list [$wire getData $i]]
    for {set j 1} {$j <= 3} {incr j} {
      if {$i + $j >= $n || ([$wire getOpcode [expr {$i + $j}]] & 31) != 11} {
        error "eco_hold: [[$wire getNet] getName]: a patch without its offsets at entry $i of its wire"
      }
      lappend offset [$wire getData [expr {$i + $j}]]
    }
    lappend offsets $offset
  }
  if {![llength $offsets]} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set rects {}
  set k 0
  set x ""
  set y ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set x ""
      set y ""
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {$x eq "" || $k >= [llength $offsets]} { error "eco_hold: [[$wire getNet] getName]: a patch with no point before it" }
      lassign [lindex $offsets $k] dx1 dy1 dx2 dy2
      lappend rects [list [$decoder getLayer] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                                              [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
      incr k
    }
  }
  if {$k != [llength $offsets]} { error "eco_hold: [[$wire getNet] getName]: [llength $offsets] patches in its wire, $k decoded" }
  return $rects
}

set held {}
set shapes 0
set patches 0
set signal_held 0
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[$net getSigType] ne "CLOCK"} {
    if {$mode eq "clock" || [dict exists $release [$net getName]]} {
      odb::dbWire_destroy $wire
      incr removed
      continue
    }
    incr signal_held
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr shapes
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {$via eq "NULL"} { error "eco_hold: a via of [$net getName] has no definition" }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] STRIPE
      } else {
        set box [$shape getBox]
        # The router reads a special wire as a path along its centre line:
        # a rectangle needs an even width in one direction.
        if {[$box dx] % 2 && [$box dy] % 2} {
          error "eco_hold: [$net getName] has a [$box dx] x [$box dy] rectangle that no special wire can carry"
        }
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
    }
  }
  # the wire's patches (DEF RECT), which the path iterator does not list
  foreach rect [wire_rects $wire] {
    lassign $rect layer x0 y0 x1 y1
    if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
      error "eco_hold: [$net getName] has a [expr {$x1 - $x0}] x [expr {$y1 - $y0}] patch that no special wire can carry"
    }
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    incr shapes
    incr patches
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  $net clearGuides
  lappend held [$net getName]
}
set line "[file tail $output] hold ($mode): [llength $held] nets held as special nets ($shapes shapes, $patches of them patches), $signal_held of them signal nets; $removed signal wires removed ([dict size $release] released)"
puts $line
puts $report $line

# guides of the nets to route, as the route session recreates them
set file [open ${output}_guides.txt w]
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  incr to_route
  foreach guide $guides {
    set box [$guide getBox]
    puts $file [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
}
close $file
puts $report "[file tail $output] hold: guides written for $to_route nets to route"
close $report

set file [open ${output}_held.txt w]
puts $file [join $held "\n"]
close $file
write_def ${output}_hold.def
