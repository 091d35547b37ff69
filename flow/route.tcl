source $::env(FLOW_DIR)/load.tcl

source $::env(FLOW_DIR)/corners.tcl

# A level with hardened blocks reads their views too.
read_db $out/6_1_cts.odb
read_corner_views
read_constraints $::env(SDC) 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
set_dont_use $dont_use

# GLOBAL ROUTE

foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out/6_2_grt_congestion.rpt

# REPAIR

# A level may keep slew and load under their limits by a margin, for the
# detours that detailed routing adds to long nets.
set repair_design_margins {}
if {[info exists slew_margin]} {
  set repair_design_margins [list -slew_margin $slew_margin -cap_margin $slew_margin]
}
if {![info exists repair_setup_options]} {
  set repair_setup_options {}
}

# The repairs run on the routed wires' parasitics and then route their own
# changes into the existing guides.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$repair_design_margins
repair_timing -setup -repair_tns 100 {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin
# The hold repair can stop on an endpoint that it cannot mend (RSZ-0064) and
# leave the rest: in run 19 it stopped after 6 buffers with 639 endpoints
# short. A level may give it more passes (hold_repair_passes); a pass with
# nothing left to mend changes nothing.
if {[info exists hold_repair_passes]} {
  for {set pass 1} {$pass < $hold_repair_passes} {incr pass} {
    repair_timing -hold -hold_margin $hold_margin
  }
}
# The timing repairs move and resize cells after repair_design: in run 19 the
# global-route estimate left 33 slew misses after them (up to 408 ps on one
# engine net of 16 loads, 90 um from its driver), none after repair_design. A
# level may run repair_design once more here (repair_design_last).
if {[info exists repair_design_last] && $repair_design_last} {
  repair_design {*}$repair_design_margins
}
detailed_placement
# The repairs' buffers may leave a few overflowing edges where the ports
# crowd the lane's south edge, which detailed routing clears. Run 23's lane
# stopped here on GRT-0232 after a first route with one overflowing edge.
global_route -end_incremental -allow_congestion -congestion_report_file $out/6_2_grt_congestion_repair.rpt
check_placement -verbose
global_connect
check_supply_pins

write_guides $out/6_2_grt.guide
write_db $out/6_2_grt.odb

# REPORTS

estimate_parasitics -global_routing
set report $out/6_2_grt.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_wns}
tee -file $report -append -quiet {report_tns}
tee -file $report -append -quiet {report_worst_slack -max}
tee -file $report -append -quiet {report_worst_slack -min}
tee -file $report -append -quiet {report_clock_skew}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $out/6_2_grt_paths.rpt -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $out/6_2_grt_paths.rpt -append -quiet {report_checks -path_delay min -group_path_count 10 -digits 1}
