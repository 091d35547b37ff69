source $::env(FLOW_DIR)/load.tcl

# The top reads the lane's views from the lane build, next to the kit's.
proc read_top_physical {} {
  global lane_lef
  read_physical
  read_lef $lane_lef
}

proc read_top_views {{corner slow}} {
  global vt_list macro_masters lane_libs
  foreach lib [concat [cell_libs $vt_list $corner] [macro_libs $macro_masters] [list [dict get $lane_libs $corner]]] {
    read_liberty $lib
  }
}

proc open_top_checkpoint {file} {
  read_db $file
  read_top_views
}
