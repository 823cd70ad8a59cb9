# SLVT views, for the stages from the routed design on
# Setup repair on the routed design may swap cells to SLVT, which has the
# same footprints, so a swap needs no new routing. Earlier stages stay LVT.

proc read_slvt_views {corners} {
  global platform
  set db_libs [[ord::get_db] getLibs]
  if {[lsearch -exact [lmap lib $db_libs {$lib getName}] asap7sc7p5t_28_SL_1x_220121a] < 0} {
    read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach group [list AO_SLVT_${tag}_nldm_211120.lib.gz INVBUF_SLVT_${tag}_nldm_220122.lib.gz \
                   OA_SLVT_${tag}_nldm_211120.lib.gz SIMPLE_SLVT_${tag}_nldm_211120.lib.gz \
                   SEQ_SLVT_${tag}_nldm_220123.lib] {
      read_liberty {*}$where $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
}

# Registers, latches and clock gates keep their LVT flavor.
proc set_slvt_limits {} {
  set_dont_use [get_lib_cells -quiet {DFF*_SL DHL*_SL DLL*_SL SDF*_SL ICG*_SL ASYNC*_SL *x1p*_SL *xp*_SL}]
}
