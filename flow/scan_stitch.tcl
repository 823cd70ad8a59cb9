# Scan stitching by location after global placement
source flow/platform.tcl
read_db $build/global_place.odb

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_MAX_CHAIN)
set first_stage $::env(SCAN_SYNC_FIRST_STAGE)

# Clock source of a net, through buffers, inverters and clock gates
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

# Net on a pin, made if the pin has none
proc pin_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Bus bits may be stored escaped, as scan_in\[0\]
proc find_port {name index} {
  global block
  set bterm [$block findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} { set bterm [$block findBTerm "$name\\\[$index\\\]"] }
  if {$bterm eq "NULL"} { error "scan: no port $name\[$index\]" }
  return $bterm
}

proc port_net {name index} {
  global block
  set bterm [find_port $name $index]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk ring_clk}} {
    error "scan: [$inst getName] is clocked from '$root', not from clk or ring_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# Chains per domain: the ring domain takes as few as its limit allows and
# the core domain the rest.
set ring_flops [expr {[dict exists $domains ring_clk] ? [llength [dict get $domains ring_clk]] : 0}]
set core_flops [expr {[dict exists $domains clk] ? [llength [dict get $domains clk]] : 0}]
set ring_chains [expr {max(1, int(ceil($ring_flops / double($chain_limit))))}]
set core_chains [expr {$chain_count - $ring_chains}]

# Order a domain's flops in a snake over horizontal bands, then cut the order
# into equal runs, so that each chain covers one compact patch of the core.
proc snake {flops band} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 1] / $band)}] $flop
  }
  set order {}
  set reverse 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {$reverse} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set reverse [expr {!$reverse}]
  }
  return $order
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]
set chains {}
foreach {domain count} [list clk $core_chains ring_clk $ring_chains] {
  if {![dict exists $domains $domain]} continue
  set order [snake [dict get $domains $domain] $band]
  set length [expr {int(ceil([llength $order] / double($count)))}]
  for {set start 0} {$start < [llength $order]} {incr start $length} {
    lappend chains [list $domain [lrange $order $start [expr {$start + $length - 1}]]]
  }
}
if {[llength $chains] > $chain_count} {
  error "scan: [llength $chains] chains needed, $chain_count ports"
}

# Each chain ends on its flop nearest the scan_out pin, which keeps the port
# net short. A synchronizer's first stage never ends a chain, because its
# output would then reach a port and the crossing check rejects it.
set report [open $build/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain flops
  set pin [[find_port scan_out $index] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest -1
  set best_distance 0
  set position 0
  foreach flop $flops {
    lassign $flop x y inst
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![string match $first_stage [$inst getName]] && ($nearest < 0 || $distance < $best_distance)} {
      set nearest $position
      set best_distance $distance
    }
    incr position
  }
  if {$nearest < 0} { error "scan: chain $index has only synchronizer first stages" }
  set insts [lmap flop [lreplace $flops $nearest $nearest] {lindex $flop 2}]
  lappend insts [lindex $flops $nearest 2]

  set previous [port_net scan_in $index]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }

  # scan_out leaves its tie cell for the last flop's output
  set port [find_port scan_out $index]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set sinks 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} { incr sinks }
    }
    if {$sinks == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }

  puts $report [format "chain %d %s %d %s %s %.1f" $index $domain [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
close $report
puts "stitched [llength $chains] chains: $core_chains of clk, $ring_chains of ring_clk ($core_flops and $ring_flops flops)"
write_db $build/stitch.odb
