# Small routed stand-in databases for trying the own checks before the flow's exist
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(STANDIN_OUT)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog $::env(STANDIN_NETLIST)
link_design $::env(STANDIN_TOP)
read_sdc $::env(STANDIN_SDC)
source $platform/setRC.tcl

# floorplan
# A case file can override the utilization and the height to width ratio, or
# give the die and core outright where a macro is too tall for a tiny core.
set utilization 52
set aspect [expr {2.0 / 3.0}]
if {[info exists ::env(STANDIN_FLOORPLAN)] && $::env(STANDIN_FLOORPLAN) ne ""} {
  source $::env(STANDIN_FLOORPLAN)
}
if {[info exists core_area]} {
  initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
} else {
  initialize_floorplan -utilization $utilization -aspect_ratio $aspect -core_space 1.08 -site asap7sc7p5t
}
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setOrigin [expr {[$core xMin] + 1080}] [expr {[$core yMin] + 1080}]
    $inst setPlacementStatus FIRM
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1
place_pins -hor_layers M4 -ver_layers M5
write_db $out/floorplan.odb
if {$::env(STANDIN_STOP) eq "floorplan"} {
  exit 0
}

# placement
global_placement -density 0.6 -pad_left 1 -pad_right 1
detailed_placement
if {$::env(STANDIN_CTS)} {
  clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  detailed_placement
}
write_db $out/place.odb

# routing and extraction
set_routing_layers -signal M2-M7 -clock M2-M7
global_route
detailed_route -output_drc $out/route_drc.rpt
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
write_db $out/final.odb
