# Functional ECO on the signed-off layout: the changed registers' logic from
# the ECO netlist, proved and written unplaced as eco_patched.odb. The
# placement and repair (flow/eco_place.tcl) and the route (flow/eco_route.tcl)
# follow, each a session, so that either can run again on its own.
source flow/platform.tcl
source flow/corners.tcl
source flow/slvt.tcl
source flow/rvt.tcl
source flow/eco_proof.tcl
read_corner_views {slow fast}
read_db $::env(ECO_BASE_DB)
read_slvt_views {slow fast}
read_rvt_views {slow fast}
set ::clock_tree_built 1
set block [ord::get_db_block]
set report [open $build/reports/eco.txt w]

# Fill is placed again by the finish stage.
remove_fillers

# The layout as signed off, for the route at the end
proc cell_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_key {net} {
  set pins [lmap iterm [$net getITerms] { concat [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

# The base's cells and nets, for the placement session (flow/eco_place.tcl)
set base_cells [dict create]
set file [open $build/eco_base_cells.txt w]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [cell_key $inst]
  puts $file [list [$inst getName] {*}[cell_key $inst]]
}
close $file
set file [open $build/eco_base_nets.txt w]
foreach net [$block getNets] { puts $file [list [$net getName] [net_key $net]] }
close $file

# How the patch is found
# No tool computes the patch, so both netlists are simulated on the same
# random words at every register output, SRAM output and input port. An
# endpoint (a register's D, a clock gate's enable, an SRAM input) whose words
# differ has changed. Its logic is copied from the ECO netlist back to nets
# whose words some net of the layout already has; those are reused.
# Half of the words are even: each bit is 1 at even odds. In the other half
# each source has a bias of its own, nearly always 0, nearly always 1 or even,
# so that wide conditions (a field all 0, a state code with most bits set) also
# occur. Simulation only finds the patch: the patch is proved at the end.
set words 16
expr {srand(1009)}

# Cells by kind, and each output pin of a gate as a procedure over 64-bit words
namespace eval ::eco {}
proc cell_kind {master} {
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { return register }
  if {[string match ICG* $master]} { return gate_clock }
  if {[string match fakeram* $master]} { return macro }
  return logic
}

proc cell_outputs {master} {
  global functions
  if {[info exists functions($master)]} { return $functions($master) }
  set outputs {}
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell ne ""} {
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "output"} continue
      set function [expr {[cell_kind $master] eq "logic" ? [$pin function] : ""}]
      set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
      set body [string map {! ~ * & + |} $function]
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$&} body
      regsub -all {\m1\M} $body {-1} body
      set procedure ""
      if {$function ne ""} {
        set procedure ::eco::${master}_[get_property $pin name]
        proc $procedure $inputs "expr {$body}"
        set template [string map {! ~ * & + |} $function]
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $template {@&@} template
        regsub -all {\m1\M} $template {1'b1} template
        regsub -all {\m0\M} $template {1'b0} template
        set ::verilog($procedure) $template
      }
      lappend outputs [get_property $pin name] $procedure $inputs
    }
  }
  set functions($master) $outputs
  return $outputs
}

proc random_word {} {
  expr {(int(rand() * 2147483648) << 32) ^ int(rand() * 4294967296)}
}
proc source_words {key} {
  global source_words words
  if {![dict exists $source_words $key]} {
    set values {}
    for {set i 0} {$i < $words} {incr i} {
      set value [random_word]
      if {$i >= $words / 2} {
        # three words ANDed give a bit that is 1 one time in eight, six one
        # time in 64
        switch [expr {int(rand() * 3)}] {
          0 { for {set k 0} {$k < 6} {incr k} { set value [expr {$value & [random_word]}] } }
          1 { for {set k 0} {$k < 6} {incr k} { set value [expr {$value | [random_word]}] } }
        }
      }
      lappend values $value
    }
    dict set source_words $key $values
  }
  return [dict get $source_words $key]
}
set source_words [dict create]

proc canonical {name} { string map {\\ {}} [string trim $name] }

# ECO netlist
# Yosys writes a cell over several lines with one pin a line.
set file [open $::env(ECO_NETLIST)]
set cell ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\($} $line -> master name] && $master ni {module}} {
    set cell [canonical $name]
    set eco_master($cell) $master
    set eco_pins($cell) {}
  } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net]} {
    if {[regexp {^\s*\{(.*)\}\s*$} $net -> bits]} {
      set bits [split $bits ,]
      set bit [llength $bits]
      foreach net $bits {
        regsub {\s+\[} [canonical $net] {[} net
        dict set eco_pins($cell) "$pin\[[incr bit -1]\]" $net
      }
    } else {
      regsub {\s+\[} [canonical $net] {[} net
      dict set eco_pins($cell) $pin $net
    }
  } elseif {[regexp {^\s*\);} $line]} {
    set cell ""
  } elseif {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+);} $line -> direction range high low port]} {
    if {$range eq ""} { lappend eco_${direction}s $port } else {
      for {set bit $low} {$bit <= $high} {incr bit} { lappend eco_${direction}s "$port\[$bit\]" }
    }
  }
}
close $file

# layout netlist
# Read again after each edit, since the words of the layout follow it.
proc read_layout {} {
  global block db_master db_inst db_pins db_net db_inputs db_loads
  array unset db_master
  array unset db_inst
  array unset db_pins
  array unset db_net
  set db_loads [dict create]
  foreach inst [$block getInsts] {
    set cell [canonical [$inst getName]]
    set db_master($cell) [[$inst getMaster] getName]
    set db_inst($cell) $inst
    set db_pins($cell) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set name [canonical [$net getName]]
      dict set db_pins($cell) [[$iterm getMTerm] getName] $name
      if {[$iterm isInputSignal]} { dict lappend db_loads $name [list $cell [[$iterm getMTerm] getName]] }
    }
  }
  foreach net [$block getNets] { set db_net([canonical [$net getName]]) $net }
  set db_inputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend db_inputs [canonical [[$bterm getNet] getName]] [canonical [$bterm getName]]
    }
  }
}
read_layout
set eco_inputs [concat {*}[lmap port $eco_inputs { list $port $port }]]

# Register pairs
# Registers keep their names, except where the ECO netlist names a flop after
# another wire that it drives. Those are paired below by their inputs. A pair
# can hold several registers of the layout that have the same input, since
# synthesis merges equal registers.
set clones {}
foreach cell [array names db_master] {
  if {[regexp {^(.*)_clone\d+$} $cell -> original] && [cell_kind $db_master($cell)] eq "gate_clock"} {
    dict lappend clones $original $cell
  }
}
# Yosys numbers the flops that drive no named wire, so only named ones pair by name.
set pairs [dict create]
foreach cell [array names eco_master] {
  if {[cell_kind $eco_master($cell)] ne "register" || [regexp {^_\d+_$} $cell]} continue
  if {[info exists db_master($cell)] && [cell_kind $db_master($cell)] eq "register"} { dict set pairs $cell [list $cell] }
}

# Words of every net on one side. Sources first, then the gates in order.
proc simulate {side} {
  upvar #0 ${side}_master master ${side}_pins pins ${side}_inputs inputs ${side}_words known
  global words pairs
  upvar #0 ${side}_source source
  array unset known
  array unset source
  set fixed [lrepeat $words 0]
  foreach {net port} $inputs {
    set known($net) [expr {$port in {clk ring_clk scan_en} ? $fixed : [source_words port:$port]}]
    set source($net) [expr {$port in {clk ring_clk scan_en} ? "const0" : "port:$port"}]
  }
  set known(1'h0) $fixed
  set known(1'h1) [lrepeat $words -1]
  set source(1'h0) const0
  set source(1'h1) const1
  set gates {}
  set driver [dict create]
  foreach cell [array names master] {
    set kind [cell_kind $master($cell)]
    foreach {pin procedure arguments} [cell_outputs $master($cell)] {
      if {![dict exists $pins($cell) $pin]} continue
      set net [dict get $pins($cell) $pin]
      switch $kind {
        register {
          set name [expr {$side eq "eco" ? $cell : [dict get [set ::db_names] $cell]}]
          set known($net) [source_words register:$name/$pin]
          set source($net) register:$name/$pin
        }
        macro {
          set known($net) [source_words macro:$cell/$pin]
          set source($net) macro:$cell/$pin
        }
        gate_clock {
          set known($net) $fixed
          set source($net) const0
        }
        logic { dict set driver $net [list $cell $procedure $arguments] }
      }
    }
  }
  dict for {net gate} $driver {
    if {[info exists known($net)]} continue
    set stack [list $net]
    while {[llength $stack]} {
      set current [lindex $stack end]
      if {[info exists known($current)]} { set stack [lrange $stack 0 end-1]; continue }
      if {![dict exists $driver $current]} {
        set known($current) $fixed
        set source($current) const0
        set stack [lrange $stack 0 end-1]
        continue
      }
      lassign [dict get $driver $current] cell procedure arguments
      set missing {}
      foreach argument $arguments {
        if {![dict exists $pins($cell) $argument]} { error "eco: $cell has no net on $argument" }
        set input [dict get $pins($cell) $argument]
        if {![info exists known($input)]} { lappend missing $input }
      }
      if {[llength $missing]} {
        if {[llength $stack] > [array size master]} { error "eco: combinational loop through $current on the $side side" }
        lappend stack {*}$missing
        continue
      }
      set columns [lmap argument $arguments { set known([dict get $pins($cell) $argument]) }]
      set values {}
      for {set i 0} {$i < $words} {incr i} {
        lappend values [$procedure {*}[lmap column $columns { lindex $column $i }]]
      }
      set known($current) $values
      set stack [lrange $stack 0 end-1]
    }
  }
  return $driver
}

# Each layout register is named as in the ECO netlist once paired, and by
# its own name until then.
proc name_layout_registers {} {
  global db_master pairs db_names
  set db_names [dict create]
  foreach cell [array names db_master] {
    if {[cell_kind $db_master($cell)] eq "register"} { dict set db_names $cell "layout:$cell" }
  }
  dict for {eco layout} $pairs { foreach cell $layout { dict set db_names $cell $eco } }
}

proc data_words {side cell} {
  upvar #0 ${side}_pins pins ${side}_words known
  return $known([dict get $pins($cell) D])
}

# Pairing by the words at D, repeated while it finds pairs, since a renamed
# register may feed the next one.
while {1} {
  name_layout_registers
  set eco_driver [simulate eco]
  set db_driver [simulate db]
  set unpaired_eco [lmap cell [array names eco_master] {
    expr {[cell_kind $eco_master($cell)] eq "register" && ![dict exists $pairs $cell] ? $cell : [continue]}
  }]
  set paired_db [dict create {*}[concat {*}[lmap cell [concat {*}[dict values $pairs]] { list $cell 1 }]]]
  set by_words [dict create]
  foreach cell [array names db_master] {
    if {[cell_kind $db_master($cell)] ne "register" || [dict exists $paired_db $cell]} continue
    dict lappend by_words [data_words db $cell] $cell
  }
  set eco_by_words [dict create]
  foreach cell $unpaired_eco { dict lappend eco_by_words [data_words eco $cell] $cell }
  set found 0
  dict for {key cells} $eco_by_words {
    if {![dict exists $by_words $key]} continue
    set layout [lsort -dictionary [dict get $by_words $key]]
    if {[llength $cells] == 1} {
      dict set pairs [lindex $cells 0] $layout
      incr found
      continue
    }
    # Registers with the same input hold the same value, so equal groups pair
    # in name order.
    foreach cell [lsort -dictionary $cells] other $layout {
      if {$cell eq "" || $other eq ""} break
      dict set pairs $cell [list $other]
      incr found
    }
  }
  if {!$found} break
}
set new_registers $unpaired_eco
set paired_db [dict create {*}[concat {*}[lmap cell [concat {*}[dict values $pairs]] { list $cell 1 }]]]
set old_registers [lmap cell [array names db_master] {
  expr {[cell_kind $db_master($cell)] eq "register" && ![dict exists $paired_db $cell] ? $cell : [continue]}
}]
puts $report "registers: [dict size $pairs] paired, [llength $new_registers] new, [llength $old_registers] of the layout left"
dict for {eco layout} $pairs { if {$layout ne [list $eco]} { puts $report "  $eco is [join $layout {, }]" } }
foreach cell $new_registers { puts $report "  new $cell" }
foreach cell $old_registers { puts $report "  left $cell" }
flush $report
if {[llength $new_registers]} {
  error "eco: the ECO netlist has [llength $new_registers] registers that the layout lacks (first [lindex $new_registers 0]); this stage adds no flops"
}

# changed endpoints
# A register's D, a clock gate's enable (on every clone) and an SRAM input.
proc input_pins {master} {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  return [lmap pin [get_lib_pins -of_objects $cell] {
    expr {[get_property $pin direction] eq "input" && ![get_property $pin is_clock] ? [get_property $pin name] : [continue]}
  }]
}

# The words that each endpoint of the layout must have, and the endpoints
# that miss them
proc changed_endpoints {} {
  global eco_master eco_pins eco_words eco_outputs eco_driver db_master db_pins db_words pairs clones block wanted
  set wanted [dict create]
  set ::wanted_eco [dict create]
  set endpoints {}
  foreach cell [lsort [array names eco_master]] {
    switch [cell_kind $eco_master($cell)] {
      register { set checked {D}; set layout [dict get $pairs $cell] }
      gate_clock {
        set checked {ENA}
        set layout [expr {[dict exists $clones $cell] ? [dict get $clones $cell] : {}}]
        if {[info exists db_master($cell)]} { lappend layout $cell }
      }
      macro { set checked [input_pins $eco_master($cell)]; set layout [list $cell] }
      default continue
    }
    if {![llength $layout]} { error "eco: $cell has no counterpart in the layout" }
    foreach pin $checked {
      if {![dict exists $eco_pins($cell) $pin]} continue
      foreach other $layout {
        dict set wanted "$other $pin" $eco_words([dict get $eco_pins($cell) $pin])
        dict set ::wanted_eco "$other $pin" [dict get $eco_pins($cell) $pin]
        if {$db_words([dict get $db_pins($other) $pin]) ne [dict get $wanted "$other $pin"]} {
          lappend endpoints [list $cell $pin $other]
        }
      }
    }
  }
  # Outputs that Yosys ties or joins by assign statements have no driver
  # here and are left out, as are the scan outputs that the flow stitches.
  foreach port $eco_outputs {
    if {[string match scan_out* $port] || ![dict exists $eco_driver $port]} continue
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { set bterm [$block findBTerm [string map {[ \\[ ] \\]} $port]] }
    if {$bterm eq "NULL"} { error "eco: no port $port in the layout" }
    set net [canonical [[$bterm getNet] getName]]
    dict set wanted "port $net" $eco_words($port)
    dict set ::wanted_eco "port $net" $port
    if {$db_words($net) ne $eco_words($port)} { error "eco: output $port changed; this stage changes no port" }
  }
  return $endpoints
}
set endpoints [changed_endpoints]
set first_endpoints $endpoints
set changed_at_start [llength $endpoints]
puts $report "endpoints changed: $changed_at_start"
foreach endpoint $endpoints { puts $report "  [lindex $endpoint 2]/[lindex $endpoint 1]" }

# nets of the layout by their words
# Nets with too few changing words are left out, since a rare signal could
# match another by chance. Of equal nets the earliest is taken, not a copy
# behind a buffer.
proc changing {values} {
  set count 0
  foreach value $values { if {$value != 0 && $value != -1} { incr count } }
  expr {$count >= [llength $values] / 2}
}
proc buffered {net} {
  global db_driver db_master
  if {![dict exists $db_driver $net]} { return 0 }
  regexp {^(BUF|HB)} $db_master([lindex [dict get $db_driver $net] 0])
}
proc index_layout_words {} {
  global db_words by_words
  set by_words [dict create]
  foreach net [array names db_words] {
    set values $db_words($net)
    if {![changing $values]} continue
    if {![dict exists $by_words $values] || ([buffered [dict get $by_words $values]] && ![buffered $net])} {
      dict set by_words $values $net
    }
  }
}
index_layout_words

# patch
# A net of the ECO netlist becomes a net of the layout with the same words,
# or an inverter on one with the opposite words, or else a copy of the cell
# that drives it.
set added {}
set reused 0
set exact_only 0
set cell_count -1
set rewired {}
set excluded [dict create]
array set mapped {}
proc layout_net {net} {
  global mapped eco_master eco_pins eco_words eco_driver by_words db_net db_pins pairs block added reused excluded
  if {[info exists mapped($net)]} { return $mapped($net) }
  set values $eco_words($net)
  if {$::exact_only && [info exists ::eco_source($net)] && $::eco_source($net) ni {const0 const1}} {
    # a register, SRAM or port: the layout net of the same source
    if {![dict exists $::db_by_source $::eco_source($net)]} { error "eco: the layout has no net for $::eco_source($net)" }
    return [set mapped($net) $db_net([dict get $::db_by_source $::eco_source($net)])]
  }
  if {$::exact_only && [info exists ::eco_source($net)] && ![dict exists $eco_driver $net]} {
    set net [expr {$::eco_source($net) eq "const1" ? "1'h1" : "1'h0"}]
  }
  if {!$::exact_only && [changing $values] && [dict exists $by_words $values] && ![dict exists $excluded [dict get $by_words $values]]} {
    incr reused
    return [set mapped($net) $db_net([dict get $by_words $values])]
  }
  set inverse [lmap value $values { expr {~$value} }]
  if {!$::exact_only && [changing $values] && [dict exists $by_words $inverse] && ![dict exists $excluded [dict get $by_words $inverse]]} {
    set index [incr ::cell_count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] eco_cell_$index]
    set output [odb::dbNet_create $block eco_net_$index]
    [$inst findITerm Y] connect $output
    [$inst findITerm A] connect $db_net([dict get $by_words $inverse])
    lappend added $inst
    incr reused
    return [set mapped($net) $output]
  }
  if {$net in {1'h0 1'h1}} {
    set master [expr {$net eq "1'h0" ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]
    set pin [expr {$net eq "1'h0" ? "L" : "H"}]
    set inputs {}
  } elseif {[dict exists $eco_driver $net]} {
    lassign [dict get $eco_driver $net] cell procedure inputs
    set master $eco_master($cell)
    foreach {pin other} $eco_pins($cell) { if {$other eq $net && $pin ni $inputs} break }
  } else {
    error "eco: $net of the ECO netlist has no match and no driver"
  }
  set index [incr ::cell_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_cell_$index]
  set output [odb::dbNet_create $block eco_net_$index]
  [$inst findITerm $pin] connect $output
  lappend added $inst
  set mapped($net) $output
  foreach input $inputs {
    [$inst findITerm $input] connect [layout_net [dict get $eco_pins($cell) $input]]
  }
  return $output
}

# rectification points
# Most of the change is a new term in a signal that many registers read (a
# lane's op enable, say), and copying every changed register's cone would
# rebuild all the logic behind it. So each earliest new net of the ECO
# netlist is first tried in place of a layout net that it mostly agrees
# with. A substitution is kept when it mends endpoints and breaks none.
set bit_counts {}
for {set value 0} {$value < 65536} {incr value} {
  set count 0
  for {set rest $value} {$rest} {set rest [expr {$rest & ($rest - 1)}]} { incr count }
  lappend bit_counts $count
}
proc agreement {first second} {
  global bit_counts
  set count 0
  foreach a $first b $second {
    set same [expr {~($a ^ $b)}]
    foreach shift {0 16 32 48} { incr count [lindex $bit_counts [expr {($same >> $shift) & 0xffff}]] }
  }
  return $count
}

proc matched {net} {
  global eco_words by_words
  set values $eco_words($net)
  if {$net in {1'h0 1'h1}} { return 1 }
  if {![changing $values]} { return 0 }
  expr {[dict exists $by_words $values] || [dict exists $by_words [lmap value $values { expr {~$value} }]]}
}

# The layout words with one net's words replaced, over that net's fanout
# cone; returns the mended and the broken endpoints.
proc try_substitution {target values} {
  global db_loads db_master db_pins db_words db_driver wanted
  set cone [dict create $target 1]
  set queue [list $target]
  set reached {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {![dict exists $db_loads $net]} continue
    foreach load [dict get $db_loads $net] {
      lassign $load cell pin
      if {[dict exists $wanted "$cell $pin"]} { lappend reached "$cell $pin" }
      if {[cell_kind $db_master($cell)] ne "logic"} continue
      foreach {output procedure arguments} [cell_outputs $db_master($cell)] {
        if {![dict exists $db_pins($cell) $output]} continue
        set next [dict get $db_pins($cell) $output]
        if {[dict exists $cone $next]} continue
        dict set cone $next 1
        lappend queue $next
        if {[dict exists $wanted "port $next"]} { lappend reached "port $next" }
      }
    }
  }
  set new($target) $values
  set order [lsort -unique $reached]
  foreach key $order {
    lassign $key cell pin
    set stack [list [expr {$cell eq "port" ? $pin : [dict get $db_pins($cell) $pin]}]]
    while {[llength $stack]} {
      set net [lindex $stack end]
      if {[info exists new($net)] || ![dict exists $cone $net]} { set stack [lrange $stack 0 end-1]; continue }
      lassign [dict get $db_driver $net] driver procedure arguments
      set inputs [lmap argument $arguments { dict get $db_pins($driver) $argument }]
      set missing [lmap input $inputs { expr {[info exists new($input)] || ![dict exists $cone $input] ? [continue] : $input} }]
      if {[llength $missing]} { lappend stack {*}$missing; continue }
      set columns [lmap input $inputs { expr {[info exists new($input)] ? $new($input) : $db_words($input)} }]
      set result {}
      for {set i 0} {$i < $::words} {incr i} {
        lappend result [$procedure {*}[lmap column $columns { lindex $column $i }]]
      }
      set new($net) $result
      set stack [lrange $stack 0 end-1]
    }
  }
  set mended 0
  set broken 0
  foreach key $order {
    lassign $key cell pin
    set net [expr {$cell eq "port" ? $pin : [dict get $db_pins($cell) $pin]}]
    set now [expr {[info exists new($net)] ? $new($net) : $db_words($net)}]
    set before [expr {$db_words($net) eq [dict get $wanted $key]}]
    set after [expr {$now eq [dict get $wanted $key]}]
    if {$after && !$before} { incr mended }
    if {$before && !$after} { incr broken }
  }
  set ::last_cone $cone
  return [list $mended $broken]
}

set substitutions 0
while {[llength $endpoints]} {
  # new nets whose inputs the layout already has
  set frontier [dict create]
  set queue [lmap endpoint $endpoints { dict get $eco_pins([lindex $endpoint 0]) [lindex $endpoint 1] }]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net] || [matched $net] || ![dict exists $eco_driver $net]} continue
    dict set seen $net 1
    lassign [dict get $eco_driver $net] cell procedure arguments
    set inputs [lmap argument $arguments { dict get $eco_pins($cell) $argument }]
    set open [lmap input $inputs { expr {[matched $input] ? [continue] : $input} }]
    if {![llength $open]} { dict set frontier $net 1 } else { lappend queue {*}$open }
  }

  # layout nets behind the changed endpoints
  set candidates [dict create]
  set queue [lmap endpoint $endpoints { dict get $db_pins([lindex $endpoint 2]) [lindex $endpoint 1] }]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $candidates $net] || ![dict exists $db_driver $net]} continue
    dict set candidates $net 1
    lassign [dict get $db_driver $net] cell procedure arguments
    foreach argument $arguments { lappend queue [dict get $db_pins($cell) $argument] }
  }

  set best {}
  set best_mended 0
  set tried [dict create]
  dict for {net ignored} $frontier {
    set values $eco_words($net)
    if {[dict exists $tried $values]} continue
    dict set tried $values 1
    set ranked {}
    dict for {target ignored} $candidates {
      lappend ranked [list [agreement $values $db_words($target)] $target]
    }
    foreach pick [lrange [lsort -integer -decreasing -index 0 $ranked] 0 7] {
      set target [lindex $pick 1]
      if {[llength [$db_net($target) getBTerms]]} continue
      lassign [try_substitution $target $values] mended broken
      if {!$broken && $mended > $best_mended} {
        set best [list $net $target $::last_cone]
        set best_mended $mended
      }
    }
  }
  puts $report "rectification round [expr {$substitutions + 1}]: [dict size $frontier] new nets at the front, [dict size $candidates] layout nets behind [llength $endpoints] endpoints"
  flush $report
  if {![llength $best]} break

  # The loads are taken before the new net is built, which may read the
  # target itself.
  # The new net is built from nets outside the target's fanout, or it would
  # close a loop.
  lassign $best net target excluded
  set loads [lmap iterm [$db_net($target) getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  array unset mapped
  set replacement [layout_net $net]
  set excluded [dict create]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $replacement
    lappend rewired [list [canonical [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
  }
  incr substitutions
  puts $report "substitution $substitutions: $target by the words of $net, $best_mended endpoints mended"
  flush $report

  read_layout
  name_layout_registers
  set db_driver [simulate db]
  index_layout_words
  set endpoints [changed_endpoints]
}
array unset mapped
puts $report "endpoints left for cone copies: [llength $endpoints]"

set released [dict create]
foreach endpoint $endpoints {
  lassign $endpoint cell pin other
  set net [layout_net [dict get $eco_pins($cell) $pin]]
  set iterm [[set db_inst($other)] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} continue
  $iterm disconnect
  $iterm connect $net
  lappend rewired [list $other $pin]
  dict set released [$old getName] $old
}
puts $report "cells added: [llength $added], nets of the layout reused: $reused"

# sweep
# Logic left without loads goes, back to the registers. Nets are destroyed
# only at the end, once nothing refers to them.
proc sweep {released} {
  set removed 0
  set candidates $released
  while {[dict size $released]} {
    set name [lindex [dict keys $released] 0]
    set net [dict get $released $name]
    dict unset released $name
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {$loads} continue
    foreach inst $drivers {
      if {[cell_kind [[$inst getMaster] getName]] ne "logic" || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
      set busy 0
      foreach other [$inst getITerms] {
        if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
        if {[llength [[$other getNet] getBTerms]]} { set busy 1 }
        foreach load [[$other getNet] getITerms] { if {[$load isInputSignal]} { set busy 1 } }
      }
      if {$busy} continue
      foreach other [$inst getITerms] {
        set input [$other getNet]
        if {[$other isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
          dict set released [$input getName] $input
          dict set candidates [$input getName] $input
        }
      }
      set at [lsearch -exact $::added $inst]
      if {$at >= 0} { set ::added [lreplace $::added $at $at] }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  dict for {name net} $candidates {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
  return $removed
}
set removed [sweep $released]
puts $report "cells removed: $removed"

# proof
# Random words find the patch but do not prove it: in run eco-2 a patch that
# met every endpoint on the words left 353 registers whose next state differs
# from the ECO netlist, since rare conditions never occurred. So every
# endpoint that the patch can reach is proved against the ECO netlist by SAT
# (Yosys equiv_simple), each side written as a combinational module over the
# common sources: register outputs (registers named as paired), SRAM outputs
# and input ports. The endpoints are the changed ones and all that a rewired
# pin reaches.
proc proof_wire {side net} {
  upvar #0 proof_ids_$side ids
  if {![dict exists $ids $net]} { dict set ids $net "[expr {$side eq "eco" ? "g" : "l"}][dict size $ids]" }
  return [dict get $ids $net]
}
proc source_port {key} {
  if {$key eq "const0"} { return "1'b0" }
  if {$key eq "const1"} { return "1'b1" }
  if {![dict exists $::proof_sources $key]} { dict set ::proof_sources $key "s[dict size $::proof_sources]" }
  return [dict get $::proof_sources $key]
}
# The assign statements of one side's cones, back from the endpoint nets
proc cone_body {side nets} {
  upvar #0 ${side}_source source ${side}_pins pins
  upvar #0 proof_ids_$side ids
  set ids [dict create]
  set driver [set ::${side}_driver]
  set lines {}
  set done [dict create]
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $done $net]} continue
    dict set done $net 1
    set wire [proof_wire $side $net]
    if {[info exists source($net)]} {
      lappend lines "  assign $wire = [source_port $source($net)];"
    } elseif {[dict exists $driver $net]} {
      lassign [dict get $driver $net] cell procedure arguments
      set map {}
      foreach argument $arguments {
        set input [dict get $pins($cell) $argument]
        lappend map "@$argument@" [proof_wire $side $input]
        lappend queue $input
      }
      lappend lines "  assign $wire = [string map $map $::verilog($procedure)];"
    } else {
      lappend lines "  assign $wire = 1'b0;"
    }
  }
  set index 0
  foreach net $nets { lappend lines "  assign e$index = [proof_wire $side $net];"; incr index }
  return $lines
}
# The unproved endpoints of keys, a list of "cell pin" and "port net"
proc prove {keys tag} {
  global db_pins build
  set ::proof_sources [dict create]
  set eco_nets {}
  set db_nets {}
  foreach key $keys {
    lassign $key cell pin
    lappend eco_nets [dict get $::wanted_eco $key]
    lappend db_nets [expr {$cell eq "port" ? $pin : [dict get $db_pins($cell) $pin]}]
  }
  set bodies [list gold [cone_body eco $eco_nets] gate [cone_body db $db_nets]]
  set outputs {}
  for {set i 0} {$i < [llength $keys]} {incr i} { lappend outputs "output e$i" }
  set inputs [lmap port [dict values $::proof_sources] { set _ "input $port" }]
  foreach {module body} $bodies {
    set file [open $build/eco_proof_$module.v w]
    puts $file "// written by flow/eco.tcl: the cones of [llength $keys] endpoints ($tag)"
    puts $file "module $module ([join [concat $inputs $outputs] {, }]);"
    foreach wire [dict values [set ::proof_ids_[expr {$module eq "gold" ? "eco" : "db"}]]] { puts $file "  wire $wire;" }
    puts $file [join $body \n]
    puts $file "endmodule"
    close $file
  }
  return [run_proof $build/eco_proof_gold.v $build/eco_proof_gate.v $build/eco_proof_$tag.log [llength $keys]]
}

# The endpoints that the patch can reach: the changed ones and those behind
# every rewired pin, through logic.
proc reached_endpoints {start} {
  global db_loads db_master db_pins wanted
  set keys [dict create]
  foreach key $start { dict set keys $key 1 }
  set queue {}
  foreach load $::rewired {
    lassign $load cell pin
    if {![info exists db_master($cell)]} continue
    if {[dict exists $wanted "$cell $pin"]} { dict set keys "$cell $pin" 1 }
    if {[cell_kind $db_master($cell)] eq "logic"} { lappend queue $cell }
  }
  foreach inst $::added { lappend queue [canonical [$inst getName]] }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    if {[dict exists $seen $cell] || ![info exists db_master($cell)]} continue
    dict set seen $cell 1
    foreach {output procedure arguments} [cell_outputs $db_master($cell)] {
      if {![dict exists $db_pins($cell) $output]} continue
      set net [dict get $db_pins($cell) $output]
      if {[dict exists $wanted "port $net"]} { dict set keys "port $net" 1 }
      if {![dict exists $db_loads $net]} continue
      foreach load [dict get $db_loads $net] {
        lassign $load next pin
        if {[dict exists $wanted "$next $pin"]} { dict set keys "$next $pin" 1 }
        if {[cell_kind $db_master($next)] eq "logic"} { lappend queue $next }
      }
    }
  }
  return [dict keys $keys]
}

# Every endpoint that differs before the patch, in the layout's terms
set first_keys [lmap endpoint $first_endpoints { string cat [lindex $endpoint 2] " " [lindex $endpoint 1] }]
read_layout
name_layout_registers
set db_driver [simulate db]
changed_endpoints
set keys [reached_endpoints $first_keys]
set failed [prove $keys patch]
puts $report "proof: [llength $keys] endpoints reached by the patch, [llength $failed] not proved"
flush $report

# refinement by counterexamples
# A rejected endpoint has reused a net that agrees with the ECO netlist on
# every random word but not in some rare condition. SAT gives one such
# condition for each rejected endpoint, and 63 of them at a time go into the
# words as one more word. The rejected endpoints are then patched again from
# nets that also agree there. Only what the proof still rejects after
# ECO_REFINE_ROUNDS rounds is copied whole below.
proc counterexamples {failed tag} {
  global build
  set script [open $build/eco_cex_$tag.ys w]
  puts $script "read_verilog $build/eco_proof_gold.v $build/eco_proof_gate.v"
  puts $script "miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter"
  puts $script "hierarchy -top miter"
  foreach index $failed { puts $script "sat -prove gold_e$index gate_e$index -show-inputs" }
  close $script
  set log $build/eco_cex_$tag.log
  if {[catch {exec -ignorestderr yosys -q -l $log -s $build/eco_cex_$tag.ys} message]} {
    error "eco refinement: Yosys stopped: $message"
  }
  set file [open $log]
  set examples {}
  set proved 0
  while {[gets $file line] >= 0} {
    if {[string match "*SAT proof finished - model found: FAIL!*" $line]} {
      lappend examples {}
    } elseif {[string match "*SAT proof finished - no model found*" $line]} {
      incr proved
    } elseif {[llength $examples] && [regexp {^\s*\\in_(s\d+)\s+(\d+)\s} $line -> port value]} {
      set example [lindex $examples end]
      dict set example $port $value
      lset examples end $example
    }
  }
  close $file
  if {[llength $examples] + $proved != [llength $failed]} {
    error "eco refinement: [llength $failed] endpoints asked, [llength $examples] counterexamples and $proved proofs in $log"
  }
  return [list $examples $proved]
}

proc add_words {examples} {
  global source_words words
  for {set first 0} {$first < [llength $examples]} {incr first 63} {
    set chunk [lrange $examples $first [expr {$first + 62}]]
    dict for {key values} $source_words {
      set value [random_word]
      if {[dict exists $::proof_sources $key]} {
        set port [dict get $::proof_sources $key]
        set bit 0
        foreach example $chunk {
          if {[dict exists $example $port]} {
            set mask [expr {1 << $bit}]
            set value [expr {[dict get $example $port] ? ($value | $mask) : ($value & ~$mask)}]
          }
          incr bit
        }
      }
      lappend values $value
      dict set source_words $key $values
    }
    incr words
  }
}

set refine_rounds $::env(ECO_REFINE_ROUNDS)
for {set round 1} {$round <= $refine_rounds && [llength $failed]} {incr round} {
  lassign [counterexamples $failed refine_$round] examples proved
  add_words $examples
  set eco_driver [simulate eco]
  read_layout
  name_layout_registers
  set db_driver [simulate db]
  index_layout_words
  set differing [changed_endpoints]
  set shown 0
  foreach index $failed {
    set key [lindex $keys $index]
    lassign $key cell pin
    set net [expr {$cell eq "port" ? $pin : [dict get $db_pins($cell) $pin]}]
    if {$db_words($net) ne [dict get $wanted $key]} { incr shown }
  }

  # Endpoints outside the proof that differ on the new words are patched and
  # proved with the rejected ones. The patch never reached them, and their
  # change was too rare to show on the first words.
  set exposed {}
  foreach endpoint $differing {
    set key "[lindex $endpoint 2] [lindex $endpoint 1]"
    if {$key ni $keys} { lappend exposed $key }
  }
  puts $report "refinement round $round: [llength $examples] counterexamples ($proved rejected endpoints proved by sat alone), $words words, $shown of [llength $failed] rejected endpoints now differ in the words, [llength $exposed] endpoints outside the proof now differ"
  foreach key $exposed { puts $report "  now differs: [join $key /]" }

  array unset mapped
  set released [dict create]
  set added_before [llength $added]
  foreach key [concat [lmap index $failed { lindex $keys $index }] $exposed] {
    lassign $key cell pin
    if {$cell eq "port"} { error "eco: output $pin is not proved, and this stage changes no port" }
    set net [layout_net [dict get $::wanted_eco $key]]
    set iterm [[set db_inst($cell)] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq $net} continue
    $iterm disconnect
    $iterm connect $net
    lappend rewired [list $cell $pin]
    dict set released [$old getName] $old
  }
  array unset mapped
  set removed_now [sweep $released]
  incr removed $removed_now
  read_layout
  name_layout_registers
  set db_driver [simulate db]
  changed_endpoints
  set keys [reached_endpoints [concat $keys $exposed]]
  set failed [prove $keys refine_$round]
  puts $report "  patched again: cells added now [llength $added] ([expr {[llength $added] - $added_before}] this round), $removed_now removed; proof: [llength $keys] endpoints, [llength $failed] not proved"
  flush $report

  # A round that adds no cell and finds no new endpoint leaves the patch as it
  # was, and in route-6's ECO the rounds after it did the same (9 minutes
  # each), so the rejected endpoints go to the cone copies.
  if {[llength $added] == $added_before && ![llength $exposed]} break
}

# Endpoints that the proof rejects get a copy of their whole cone from the
# ECO netlist, down to registers, SRAMs and ports, which is right by
# construction, and the proof is run again.
if {[llength $failed]} {
  set db_by_source [dict create]
  foreach net [array names db_source] { dict set db_by_source $db_source($net) $net }
  set exact_only 1
  array unset mapped
  set released [dict create]
  foreach index $failed {
    set key [lindex $keys $index]
    lassign $key cell pin
    puts $report "  not proved: $cell/$pin, copied whole"
    if {$cell eq "port"} { error "eco: output $pin is not proved, and this stage changes no port" }
    set net [layout_net [dict get $::wanted_eco $key]]
    set iterm [[set db_inst($cell)] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq $net} continue
    $iterm disconnect
    $iterm connect $net
    lappend rewired [list $cell $pin]
    dict set released [$old getName] $old
  }
  set exact_only 0
  array unset mapped
  set removed_again [sweep $released]
  incr removed $removed_again
  puts $report "cone copies: [llength $failed] endpoints, cells added now [llength $added], $removed_again more removed"
  read_layout
  name_layout_registers
  set db_driver [simulate db]
  changed_endpoints
  set keys [reached_endpoints $keys]
  set failed [prove $keys copies]
  puts $report "proof after the copies: [llength $keys] endpoints, [llength $failed] not proved"
  flush $report
  if {[llength $failed]} { error "eco: [llength $failed] endpoints are not proved equal to the ECO netlist (first [lindex $keys [lindex $failed 0]])" }
}

# The patched layout is simulated once more and must meet every endpoint.
read_layout
name_layout_registers
set db_driver [simulate db]
set endpoints [changed_endpoints]
set names [lmap endpoint $endpoints { string cat [lindex $endpoint 2] / [lindex $endpoint 1] }]
puts $report "endpoints still changed after the patch: [llength $endpoints]"
foreach name $names { puts $report "  $name" }
flush $report
if {[llength $names]} {
  error "eco: [llength $names] endpoints still differ from the ECO netlist: [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? " and more" : ""}]"
}
# The patched netlist, unplaced, for the placement session
write_db $build/eco_patched.odb
close $report
