source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reroute.tcl

# A level with hardened blocks reads their views too.
if {[info exists lane_libs]} {
  source $::env(FLOW_DIR)/top/load_top.tcl
  open_top_checkpoint $out/6_2_shift.odb
} else {
  open_checkpoint $out/6_2_shift.odb
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers

# DETAILED ROUTE

# The route stops at drt_end_iteration. On run 62's lane it came down to 3
# violations by its 16th iteration and to 2 by its 32nd, kept them to its
# 52nd, and its 43rd and 46th iterations took 16 minutes each on them; its
# 53rd ran for more than 25 minutes. So the nets of the violations left, and
# every net whose guide comes within drt_violation_halo um of one, are routed
# again from their guides, for up to drt_violation_rounds more routes of
# drt_round_end_iteration iterations.
set rounds [expr {[info exists drt_violation_rounds] ? $drt_violation_rounds : 0}]
set halo [expr {[info exists drt_violation_halo] ? $drt_violation_halo : 0}]
set end_iteration $drt_end_iteration
set round 0
while {1} {
  set drc_report $out/6_3_route_drc.rpt
  if {$round > 0} {
    set drc_report $out/6_3_route_drc_$round.rpt
  }
  detailed_route -droute_end_iter $end_iteration -save_guide_updates -verbose 1 \
    -output_drc $drc_report -output_maze $out/6_3_route_maze.log
  set violations [detailed_route_num_drvs]
  puts "route round $round: $violations violations"
  if {$violations == 0 || $round >= $rounds} {
    break
  }
  set nets [violation_nets $drc_report $halo]
  if {[llength $nets] == 0} {
    error "round $round left $violations violations on no net to reroute, see $drc_report"
  }
  puts "route round $round: rerouting [llength $nets] nets: [lrange $nets 0 19]"
  destroy_wires $nets
  set end_iteration $drt_round_end_iteration
  incr round
}
if {$violations > 0} {
  puts "detailed route left $violations violations, see $drc_report"
}
write_db $out/6_3_route.odb
