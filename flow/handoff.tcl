# Hand-off views of one revision, a session for each view
source flow/platform.tcl
source flow/corners.tcl
source flow/slvt.tcl
source flow/rvt.tcl
set source $::env(HANDOFF_BUILD)
set view $::env(HANDOFF_VIEW)
set out $source/handoff
file mkdir $out

# layout
set corner [expr {$view in {slow fast} ? $view : "slow"}]
read_corner_views [list $corner]
read_db $source/final.odb
read_slvt_views [list $corner]
read_rvt_views [list $corner]
read_spef $source/final.spef

if {$view in {func shift}} {
  # constraints of one mode
  # The port budgets take their reference register from the extracted tree,
  # as in sign-off, so the parasitics are read first.
  set ::clock_tree_built 1
  read_sdc constraints/handloom_$view.sdc
  write_sdc -no_timestamp $out/handloom_$view.sdc
} else {
  # timing model of one corner
  # write_timing_model counts the clock port's driving cell into every arc,
  # so the model is written from the functional constraints without their
  # port drivers. With several corners loaded the fast model takes the slow
  # clock-to-output, hence one corner a session.
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
  read_sdc constraints/handloom_func.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name handloom_$corner $out/handloom_$corner.lib

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/handloom.lef
  }
}
