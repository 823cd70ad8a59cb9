# Clock tree insertion delay, skew and clock-path slew on the routed layout, one corner and mode a session
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set tag "clock_tree $corner $mode"

foreach path [concat $::env(CLOCK_ODB) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file exists $path]} {
    puts "$tag: FAIL, $path does not exist"
    exit 2
  }
}

# views for the corner
set letters [dict get {slow SS fast FF} $corner]
foreach flavor {LVT SLVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${letters}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${letters}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${letters}_nldm_220123.lib
}
# The macros have a typical view only, so both corners read it.
foreach macro $::env(CLOCK_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(CLOCK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [llength [get_lib_cells -quiet */$master]] == 0} {
    puts "$tag: FAIL, macro $master has no Liberty view"
    exit 2
  }
}
read_spef $::env(CLOCK_SPEF)

# Record every clock-path slew limit on its way into the timer.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    set values {}
    foreach arg $args {
      if {![string match -* $arg]} { lappend values $arg }
    }
    set limit [lindex $values 0]
    set objects [lindex $values 1]
    set clocks {}
    foreach object $objects {
      if {[sta::object_type $object] ne "Clock"} {
        error "set_max_transition -clock_path on [get_name $object], which is no clock"
      }
      lappend clocks [get_name $object]
    }
    lappend clock_path_limits [list $limit $clocks]
  }
  sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
# The timer builds its graph on the first query; pin properties read before it crash.
sta::worst_slack_cmd max

# Walk each clock from its port: buffers, inverters and gates are passed
# through, and register or macro clock pins end the walk.
proc clock_network {port} {
  set tree_pins [list [sta::get_port_pin $port]]
  set sinks {}
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set pending {}
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set pending [get_nets -quiet [[$bterm getNet] getName]]
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      lappend tree_pins $pin
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_pins [get_pins -of_objects $cell]
      set register 0
      foreach other $cell_pins {
        if {[get_property $other is_register_clock]} { set register 1 }
      }
      if {$register} continue
      foreach other $cell_pins {
        if {[get_property $other direction] ne "output"} continue
        lappend tree_pins $other
        set next [get_nets -quiet -of_objects $other]
        if {$next ne "" && $next ne "NULL"} { lappend pending $next }
      }
    }
  }
  return [list $tree_pins $sinks]
}

# Drivers that the SPEF left without parasitics, by name
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} { dict set unannotated $name 1 }
}

# A clock net without parasitics would read as fast, so any one stops the check.
proc require_parasitics {tag tree_pins} {
  global unannotated
  foreach pin $tree_pins {
    if {[get_property $pin direction] ne "output" && ![sta::Pin_is_top_level_port $pin]} continue
    if {[dict exists $unannotated [get_full_name $pin]]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} continue
      puts "$tag: FAIL, the clock net driven by [get_full_name $pin] has no parasitics from the SPEF"
      exit 2
    }
  }
}

set misses {}

# insertion delay and skew
if {$::env(CLOCK_LATENCY_CHECK)} {
  set clock $::env(CLOCK_NAME)
  set port [get_ports $clock]
  lassign [clock_network $port] tree_pins sinks
  if {[llength $sinks] == 0} {
    puts "$tag: FAIL, clock $clock reaches no register or macro"
    exit 2
  }
  require_parasitics $tag $tree_pins
  set source [get_property [sta::get_port_pin $port] arrival_max_rise]
  set latest {}
  set earliest {}
  set unclocked 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    set arrival [expr {$arrival - $source}]
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
  }
  if {$unclocked} {
    puts "$tag: FAIL, $unclocked of [llength $sinks] clock pins of $clock have no arrival"
    exit 2
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts "clock $clock: [llength $sinks] register and macro clock pins, late rising arrival from the port"
  puts [format "  latest   %7.1f ps at %s" $insertion [lindex $latest 1]]
  puts [format "  earliest %7.1f ps at %s" [lindex $earliest 0] [lindex $earliest 1]]
  puts [format "  insertion delay %.1f ps (at most %s), skew %.1f ps (at most %s)" \
    $insertion $::env(OWN_CLOCK_INSERTION_PS) $skew $::env(OWN_CLOCK_SKEW_PS)]
  if {$insertion > $::env(OWN_CLOCK_INSERTION_PS)} {
    lappend misses [format "insertion delay %.1f ps over %s ps" $insertion $::env(OWN_CLOCK_INSERTION_PS)]
  }
  if {$skew > $::env(OWN_CLOCK_SKEW_PS)} {
    lappend misses [format "skew %.1f ps over %s ps" $skew $::env(OWN_CLOCK_SKEW_PS)]
  }
}

# clock-path slew
if {[llength $clock_path_limits] == 0} {
  puts "the SDC of mode $mode sets no clock-path slew limit, so no slew is checked"
}
foreach entry $clock_path_limits {
  lassign $entry limit clocks
  foreach clock $clocks {
    set sources [get_property [get_clocks $clock] sources]
    set tree_pins {}
    foreach source $sources {
      if {![sta::Pin_is_top_level_port $source]} {
        puts "$tag: FAIL, clock $clock starts on an inner pin, which this walk does not follow"
        exit 2
      }
      lassign [clock_network [sta::sta_pin_to_port $source]] pins sinks
      if {[llength $sinks] == 0} {
        puts "$tag: FAIL, clock $clock reaches no register or macro"
        exit 2
      }
      set tree_pins [concat $tree_pins $pins]
    }
    require_parasitics $tag $tree_pins
    set worst {}
    set over 0
    foreach pin $tree_pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        puts "$tag: FAIL, no slew at [get_full_name $pin]"
        exit 2
      }
      if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
      if {$slew > $limit} {
        if {$over < 10} { puts [format "  slew %.1f ps at %s" $slew [get_full_name $pin]] }
        incr over
      }
    }
    puts [format "clock %s: %d clock-tree pins, worst slew %.1f ps at %s, limit %s ps" \
      $clock [llength $tree_pins] [lindex $worst 0] [lindex $worst 1] $limit]
    if {$over} {
      lappend misses "$over clock-tree pins of $clock over the $limit ps slew limit"
    }
  }
}

# verdict
foreach miss $misses {
  puts "$tag: $miss"
}
if {[llength $misses]} {
  puts "$tag: FAIL"
  exit 1
}
puts "$tag: PASS"
