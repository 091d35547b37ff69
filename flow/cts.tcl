source $::env(FLOW_DIR)/load.tcl

open_checkpoint $out/5_place.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
set_dont_use $dont_use

# The kit's clock wire estimate is the average of the lower layers. The tree
# runs on the upper layers, so it is estimated on the clock layer instead.
set_wire_rc -clock -layer $clock_estimate_layer

# CLOCK TREE

# Named clock gates take a faster master ahead of the tree, since a gate at
# the root of the lane's gated branch adds its own delay to every register
# behind it.
if {[info exists clock_gate_masters]} {
  foreach {pattern master} $clock_gate_masters {
    foreach inst [get_cells $pattern] {
      replace_cell $inst $master
    }
  }
}
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_macro_cluster_size -macro_clustering_max_diameter $clock_macro_cluster_diameter
repair_clock_nets
detailed_placement

# The constraints are read again with propagated clocks, so that the port
# budgets count from the mean arrival of the built tree.
read_constraints $::env(SDC) 1
estimate_parasitics -placement
tee -file $out/6_1_cts_tree.rpt -quiet {report_clock_latency -include_internal_latency}

# REPAIR

set repair_only_cells {}
if {[info exists repair_vt_list]} {
  foreach vt $repair_vt_list {
    lappend repair_only_cells {*}[get_lib_cells -quiet *[cell_suffix $vt]]
  }
}
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

write_db $out/6_1_cts.odb

# REPORTS

estimate_parasitics -placement
set report $out/6_1_cts.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_wns}
tee -file $report -append -quiet {report_tns}
tee -file $report -append -quiet {report_worst_slack -max}
tee -file $report -append -quiet {report_worst_slack -min}
tee -file $report -append -quiet {report_clock_skew}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $out/6_1_cts_paths.rpt -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $out/6_1_cts_paths.rpt -append -quiet {report_checks -path_delay min -group_path_count 10 -digits 1}
