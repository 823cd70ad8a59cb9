# RVT views, for the post-route hold stage (flow/hold_swap.tcl) and every later session
# RVT cells have the footprints and pins of their LVT twins (the kit's LEFs
# differ only in the threshold-voltage layers), so a swap between the two
# needs no new routing. Repair never picks RVT (set_flow_limits keeps it out);
# only the hold stage places it, where a path is too fast.

proc read_rvt_views {corners} {
  global platform
  set db_libs [[ord::get_db] getLibs]
  if {[lsearch -exact [lmap lib $db_libs {$lib getName}] asap7sc7p5t_28_R_1x_220121a] < 0} {
    read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
  foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    # The port drivers' INVBUF view is read by read_corner_views already.
    foreach group [list AO_RVT_${tag}_nldm_211120.lib.gz OA_RVT_${tag}_nldm_211120.lib.gz \
                   SIMPLE_RVT_${tag}_nldm_211120.lib.gz SEQ_RVT_${tag}_nldm_220123.lib] {
      read_liberty {*}$where $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
}
