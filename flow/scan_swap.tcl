# Scan flop swap: every plain flop becomes its SDFH twin with SE on scan_en
source flow/platform.tcl
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swaps [dict create]
foreach from $::env(SCAN_FLOP_FROM) to $::env(SCAN_FLOP_TO) {
  dict set swaps ${from}_ASAP7_75t_L [$db findMaster ${to}_ASAP7_75t_L]
}

# The masters differ in pins, so each flop is rebuilt under its own name
# rather than swapped in place. SI stays open until the chains are stitched.
set count 0
foreach inst [$block getInsts] {
  set from [[$inst getMaster] getName]
  if {![dict exists $swaps $from]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [dict get $swaps $from] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr count
}
global_connect

set report [open $build/reports/scan_swap.txt w]
puts $report "swapped_flops $count"
close $report
puts "swapped $count flops"
write_db $build/scan.odb
