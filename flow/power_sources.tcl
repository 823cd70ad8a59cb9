# Feed points for the IR-drop check, written as a [power] fragment for signoff
# Each rail's bumps stand on a square grid of BUMP_PITCH, the VSS grid offset
# by half a pitch in both axes from the VDD grid. A bump is a square pad of
# BUMP_PAD on the M9 straps, so it feeds every point of its net's straps
# under the pad. The pad is centred on the nearest strap of its net, as the
# M9 straps of the chip grid run under the bumps.
source flow/platform.tcl
read_db $build/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(BUMP_PITCH) * $dbu}]
set half_pad [expr {$::env(BUMP_PAD) * $dbu / 2}]
set step [expr {1.0 * $dbu}]
set core [$block getCoreArea]

set handle [open $build/power_sources.toml w]
puts $handle "\[power\]"
foreach name {VDD VSS} offset {0.25 0.75} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $straps]} { error "power_sources: $name has no M9 strap" }

  set points {}
  set bumps 0
  for {set x [expr {[$core xMin] + $offset * $pitch}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
    for {set y [expr {[$core yMin] + $offset * $pitch}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
      # nearest vertical strap of the net that spans the pad
      set best ""
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$y0 > $y - $half_pad || $y1 < $y + $half_pad} continue
        set distance [expr {abs(($x0 + $x1) / 2.0 - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [expr {($x0 + $x1) / 2.0}]] }
      }
      if {$best eq ""} { error "power_sources: no $name strap under the bump at [expr {$x / $dbu}] [expr {$y / $dbu}]" }
      set strap_x [lindex $best 1]
      for {set py [expr {$y - $half_pad}]} {$py <= $y + $half_pad} {set py [expr {$py + $step}]} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$strap_x / $dbu}] [expr {$py / $dbu}]]
      }
      incr bumps
    }
  }
  puts $handle "sources.$name = \[[join $points {, }]\]"
  puts "power_sources: $name has $bumps bumps, [llength $points] points"
}
close $handle
