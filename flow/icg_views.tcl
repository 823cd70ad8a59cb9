# Clock gates timed in every mode
# The ASAP7 sequential views give the clock gate's CLK to GCLK arcs the
# condition when "(ENA) + (!ENA * SE)". With scan_en held at 1 (shift mode)
# OpenSTA then passes no clock edge through the gate, so every register
# behind a clock gate is left untimed and out of the mean clock arrival that
# the port budgets count from; sign-off times them. The post-route stage of
# final-5 read shift hold +25.6 ps where sign-off read -47.5 ps at scan_in
# into the pool's first SI for that reason. Sessions that source this file
# read a copy of each SEQ view without that condition, written under
# $build/lib; the rest of each view is the platform's.
proc icg_timed_view {path} {
  global build
  if {![string match *SEQ_*.lib $path]} { return $path }
  set copy $build/lib/[file tail $path]
  if {![file exists $copy]} {
    file mkdir $build/lib
    set in [open $path]
    set text [read $in]
    close $in
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {!$count} { error "icg_views: no clock-gate condition found in $path" }
    set out [open $copy.tmp w]
    puts -nonewline $out $text
    close $out
    file rename -force $copy.tmp $copy
    puts "icg_views: $count clock-gate conditions removed from [file tail $path]"
  }
  return $copy
}
if {[info commands ::read_liberty_platform] eq ""} {
  rename ::read_liberty ::read_liberty_platform
  proc ::read_liberty {args} {
    ::read_liberty_platform {*}[lrange $args 0 end-1] [icg_timed_view [lindex $args end]]
  }
}
