# Feed points for the IR-drop check: one per net on each 40 um bump site, on
# the nearest M9 strap of that net. Written as a [power] fragment for signoff.
source flow/platform.tcl
read_db $build/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {40.0 * $dbu}]
set core [$block getCoreArea]

set handle [open $build/power_sources.toml w]
puts $handle "\[power\]"
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $straps]} { error "power_sources: $name has no M9 strap" }

  set points {}
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
      set best ""
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set px [expr {min(max($x, $x0 + 0.1 * $dbu), $x1 - 0.1 * $dbu)}]
        set py [expr {min(max($y, $y0 + 0.1 * $dbu), $y1 - 0.1 * $dbu)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
      }
      lappend points [format {["M9", %.3f, %.3f]} [expr {[lindex $best 1] / $dbu}] [expr {[lindex $best 2] / $dbu}]]
    }
  }
  puts $handle "sources.$name = \[[join [lsort -unique $points] {, }]\]"
  puts "power_sources: $name has [llength [lsort -unique $points]] points on [llength $straps] M9 straps"
}
close $handle
