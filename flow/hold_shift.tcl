source $::env(FLOW_DIR)/load.tcl

# SHIFT-MODE HOLD

# The functional SDC holds scan_en and test_mode low, so the repairs at global
# routing never see a shift path: a scan input to its first scan flop, or a
# top pin to a lane's pipeline register while scan_clk clocks both. This
# session reads the routed-globally database with the shift SDC, repairs the
# hold misses left in that mode and routes the new cells into the guides.
#
# Only the fast corner, where hold is shortest, is loaded: the setup of shift
# mode has microseconds to spare.
read_db $out/6_2_grt.odb
foreach lib [concat [cell_libs $vt_list fast] [macro_libs $macro_masters]] {
  read_liberty $lib
}
if {[info exists lane_libs]} {
  read_liberty [dict get $lane_libs fast]
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so
# with scan_en held at its port every register behind a gate would be untimed
# here (6,600 of the lane's 7,153 in shift mode) and left out of the SDC's mean
# clock arrival, whose reference register then lay 92 ps later at FF than
# sign-off's. sign-off times those registers. While the shift SDC is read,
# scan_en's constant is therefore put on the scan flops' SE pins and on the
# lanes' scan_en pins instead of its port, which leaves the gates' SE free:
# the mean arrival then equals sign-off's (159.99 ps at FF on run 12's lane).
rename ::set_case_analysis ::flow_set_case_analysis
proc ::set_case_analysis {value objects} {
  if {$value eq "1" && [llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
    set objects [concat \
      [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"] \
      [get_pins -quiet */scan_en]]
    puts "scan_en held at [llength $objects] scan enable pins instead of its port"
  }
  ::flow_set_case_analysis $value $objects
}
read_constraints $::env(SHIFT_SDC) 1
rename ::set_case_analysis {}
rename ::flow_set_case_analysis ::set_case_analysis

# Only the scan paths are repaired here. A functional port or lane pin keeps
# the padding of the functional repair alone: in run 16 this stage put two hold
# buffers on each sym_ready input, timed in shift mode against lane views that
# model functional mode, and the functional setup on them fell to -78.6 ps.
set functional_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![string match scan_in* $name] && [lsearch -exact {clk_core scan_clk} $name] < 0 && ![string match *fclk $name]} {
    lappend functional_inputs $port
  }
}
set functional_outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_out*]
set functional_lane_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name == fde_lane"]] {
  if {[get_property $pin direction] eq "input" && ![string match scan_in* [get_property $pin lib_pin_name]]} {
    lappend functional_lane_pins $pin
  }
}
set_false_path -hold -from $functional_inputs ;# functional ports, repaired in functional mode
if {[llength $functional_outputs] > 0} {
  set_false_path -hold -to [get_ports $functional_outputs] ;# functional ports, repaired in functional mode
}
if {[llength $functional_lane_pins] > 0} {
  set_false_path -hold -to $functional_lane_pins ;# the lanes' functional inputs, repaired in functional mode
}
puts "shift-mode repair left out [llength $functional_inputs] inputs, [llength $functional_outputs] outputs, [llength $functional_lane_pins] lane pins"

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
set_dont_use $dont_use

# The database keeps route.tcl's guides but not its routing graph, so the
# design is routed globally again first. That route may keep a few
# overflowing edges, as route.tcl's incremental route does, since detailed
# routing clears them: run 22's lane stopped here on 2.
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose -allow_congestion
estimate_parasitics -global_routing

set report $out/6_2_shift.rpt
tee -file $report -quiet {puts "shift mode at FF, before the repair"}
tee -file $report -append -quiet {report_worst_slack -min}
tee -file $report -append -quiet {report_tns -min}
tee -file $report -append -quiet {report_worst_slack -max}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# The repair runs without an incremental route, whose maze route of every
# changed net crawls where edges overflow: on run 62's lane the fresh route
# above kept 36 overflowing edges, and the repair inside an incremental route
# stopped on GRT-0232 after 22 minutes. The new cells' nets are timed on
# estimates, and the design is routed globally again afterwards, which may
# keep a few overflowing edges that detailed routing clears.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_iterations 50 -verbose -allow_congestion -congestion_report_file $out/6_2_shift_congestion.rpt
check_placement -verbose
global_connect
check_supply_pins

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set listing [open $out/6_2_shift_cells.txt w]
puts $listing [join $added \n]
close $listing

estimate_parasitics -global_routing
set handle [open $report a]
puts $handle "after the repair: [llength $added] cells added"
close $handle
tee -file $report -append -quiet {report_worst_slack -min}
tee -file $report -append -quiet {report_tns -min}
tee -file $report -append -quiet {report_worst_slack -max}
tee -file $out/6_2_shift_paths.rpt -quiet {report_checks -path_delay min -group_path_count 10 -digits 1}

write_db $out/6_2_shift.odb
