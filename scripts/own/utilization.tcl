# Utilization and core shape of a database; UTILIZATION_ROLE decide sets the exit status, report only prints
set path $::env(UTILIZATION_ODB)
set role $::env(UTILIZATION_ROLE)
if {![file exists $path]} {
  puts "utilization: FAIL, $path does not exist"
  exit 2
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$width * $height}]
if {$core_area <= 0 || $cells == 0} {
  puts "utilization: FAIL, $path has no core or no standard cell"
  exit 2
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ratio [expr {$width / $height}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

puts "database          $path"
puts [format "standard cells    %d, %.1f um2 (taps, fillers and decaps left out: %.1f um2)" $cells $cell_area $physical_area]
puts [format "macros            %d, %.1f um2" $macros $macro_area]
puts [format "core              %.3f um east-west by %.3f um north-south, %.1f um2" $width $height $core_area]
puts [format "utilization       %.2f%%" $utilization]
puts [format "width to height   %.4f" $ratio]
puts [format "die               %.3f um east-west by %.3f um north-south, width to height %.4f" $die_width $die_height [expr {$die_width / $die_height}]]

# verdict
set target $::env(OWN_UTILIZATION)
set margin $::env(OWN_UTILIZATION_MARGIN)
set aspect $::env(OWN_ASPECT)
set tolerance $::env(OWN_ASPECT_TOLERANCE)
set misses {}
if {abs($utilization - $target) > $margin} {
  lappend misses [format "utilization %.2f%% is outside %g +- %g%%" $utilization $target $margin]
}
if {abs($ratio / $aspect - 1.0) > $tolerance} {
  lappend misses [format "core width to height %.4f is not %g within %g%%" $ratio $aspect [expr {100.0 * $tolerance}]]
}
# The die's height moves in rows and its width in sites, so its width may
# miss the ratio by one site at most.
if {abs($die_width - $aspect * $die_height) > 0.054 + 1e-6} {
  lappend misses [format "die %.3f x %.3f um is not %g to 1 within one site" $die_width $die_height $aspect]
}
if {$role ne "decide"} {
  puts "utilization: REPORT ONLY, [expr {[llength $misses] ? [join $misses {; }] : {within the targets}}]"
  exit 0
}
foreach miss $misses {
  puts "utilization: $miss"
}
if {[llength $misses]} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
