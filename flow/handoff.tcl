# Hand-off views for chip integration: abstract, timing model of one corner, SDC
source flow/platform.tcl
source flow/corners.tcl
source flow/slvt.tcl
set corner $::env(HANDOFF_CORNER)
read_corner_views [list $corner]
read_db $build/final.odb
read_slvt_views [list $corner]
read_sdc constraints/handloom_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set out $build/handoff
file mkdir $out

# One corner a session, since with several loaded the fast view takes the slow clock-to-output.
write_timing_model -corner default -library_name handloom_$corner $out/handloom_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/handloom.lef
  write_sdc -no_timestamp $out/handloom_func.sdc
}
