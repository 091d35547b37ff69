# CORNERS

# From global routing on, timing repair sees the slow and the fast corner in
# one session, so that hold is repaired at the corner where it is shortest.
# Each corner reads its own views, the SRAMs' typical-only ones at both.
proc read_corner_views {} {
  global vt_list macro_masters
  define_corners slow fast
  foreach corner {slow fast} {
    set libs [concat [cell_libs $vt_list $corner] [macro_libs $macro_masters]]
    if {[info exists ::lane_libs]} {
      lappend libs [dict get $::lane_libs $corner]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}
