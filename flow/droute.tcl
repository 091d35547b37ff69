source $::env(FLOW_DIR)/load.tcl

# A level with hardened blocks reads their views too.
if {[info exists lane_libs]} {
  source $::env(FLOW_DIR)/top/load_top.tcl
  open_top_checkpoint $out/6_2_shift.odb
} else {
  open_checkpoint $out/6_2_shift.odb
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers

# DETAILED ROUTE

detailed_route -droute_end_iter $drt_end_iteration -save_guide_updates -verbose 1 \
  -output_drc $out/6_3_route_drc.rpt -output_maze $out/6_3_route_maze.log

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  puts "detailed route left $violations violations, see $out/6_3_route_drc.rpt"
}
write_db $out/6_3_route.odb
