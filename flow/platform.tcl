# ASAP7 views for every OpenROAD stage, read from the installed platform

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

proc read_views {{with_lef 1}} {
  global platform
  if {$with_lef} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    read_lef $platform/lef/fakeram_256x128.lef
  }

  # slow corner, LVT
  foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                 OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
                 SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }

  # The port drivers in the constraints are RVT buffers, so their view is read
  # as well and kept out of every repair.
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

  # macros, typical view only
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

proc set_flow_limits {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -signal -resistance $::env(SIGNAL_WIRE_RES) -capacitance $::env(SIGNAL_WIRE_CAP)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_dont_use [list *_ASAP7_75t_R DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
}

# Mode constraints. For repair, scan_en is left free so that its net gets a
# buffer tree and the shift paths are seen; the case analysis would make the
# net a constant that repair_design skips.
proc read_mode {mode {scan_free 0}} {
  read_sdc constraints/handloom_$mode.sdc
  if {$scan_free} { unset_case_analysis [get_ports scan_en] }
}
