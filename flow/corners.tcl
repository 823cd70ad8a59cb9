# Slow (SS) and fast (FF) views for the stages from the clock tree on

# With one corner the session keeps its default corner, so reports read alike at either.
proc read_corner_views {corners} {
  global platform
  if {[llength $corners] > 1} { define_corners {*}$corners }

  foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]

    # LVT cells
    foreach group [list AO_LVT_${tag}_nldm_211120.lib.gz INVBUF_LVT_${tag}_nldm_220122.lib.gz \
                   OA_LVT_${tag}_nldm_211120.lib.gz SIMPLE_LVT_${tag}_nldm_211120.lib.gz \
                   SEQ_LVT_${tag}_nldm_220123.lib] {
      read_liberty {*}$where $platform/lib/NLDM/asap7sc7p5t_$group
    }

    # port drivers of the constraints
    read_liberty {*}$where $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

    # macros, typical view at both corners
    read_liberty {*}$where $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty {*}$where $platform/lib/NLDM/fakeram_256x128.lib
  }
}
