source $::env(FLOW_DIR)/top/load_top.tcl

open_top_checkpoint $out/5_place.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
set_dont_use $dont_use
set block [ord::get_db_block]

proc add_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net never takes the name of an instance, since a SPEF reader would take
# its nodes for that instance's pins.
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# LANE TRUNK

# The lanes' clock pins leave the root net, so that the tree builder sees
# only the top's registers and CE stores. The trunk to the lanes is placed
# here instead, as a binary tree over the lane row with a repeater every
# clock_segment_max um.
set root_net [[[$block findInst $clock_root_instance] findITerm $clock_root_output] getNet]
set lane_pins {}
foreach lane $lane_instances {
  set iterm [[$block findInst $lane] findITerm $clock_pin]
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  lappend lane_pins [list [microns $x] [microns $y] $iterm]
}
set lane_pins [lsort -real -index 0 $lane_pins]

set trunk_count 0
proc drive {net x0 y0 x1 y1 master} {
  global trunk_count clock_segment_max
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($distance / $clock_segment_max)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set inst [add_buffer lane_trunk_buffer_$trunk_count $master $x $y]
    set next [add_net lane_trunk_$trunk_count]
    incr trunk_count
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    set net $next
  }
  return $net
}

proc branch {pins net x0 y0 level} {
  global clock_trunk_y clock_trunk_buffer clock_leaf_buffer
  set left [lindex $pins 0 0]
  set right [lindex $pins end 0]
  set x [expr {($left + $right) / 2}]
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] x y iterm
    set leaf [drive $net $x0 $y0 $x [lindex $clock_trunk_y end] $clock_leaf_buffer]
    $iterm connect $leaf
    return
  }
  set net [drive $net $x0 $y0 $x [lindex $clock_trunk_y $level] $clock_trunk_buffer]
  set half [expr {[llength $pins] / 2}]
  branch [lrange $pins 0 [expr {$half - 1}]] $net $x [lindex $clock_trunk_y $level] [expr {$level + 1}]
  branch [lrange $pins $half end] $net $x [lindex $clock_trunk_y $level] [expr {$level + 1}]
}

# The trunk is built after the register tree, from the root net that the
# tree builder keeps.

# REGISTER TREE

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

set root_inst [$block findInst $clock_root_instance]
lassign [$root_inst getLocation] root_x root_y
branch $lane_pins $root_net [microns $root_x] [microns $root_y] 0
repair_clock_nets
detailed_placement
global_connect

# BALANCE

# The lanes' views carry their own insertion in every arc. The top's registers
# must see clk_core as late as the lanes' registers do, within 50 ps, so a
# chain of buffers goes ahead of the later branch's root: the register tree's
# or the lane trunk's.
set lane_report [file rootname [dict get $lane_libs slow]].rpt
set lane_insertion ""
set file [open $lane_report]
foreach line [split [read $file] \n] {
  regexp "^mean arrival $clock_pin (\\S+)\$" $line -> lane_insertion
}
close $file
if {![string is double -strict $lane_insertion]} {
  error "$lane_report gives no mean arrival for $clock_pin"
}

proc arrivals {} {
  global lane_instances clock_pin lane_insertion
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set sum 0.0
  foreach lane $lane_instances {
    set sum [expr {$sum + [get_property [get_pins $lane/$clock_pin] arrival_max_rise]}]
  }
  set lanes [expr {$sum / [llength $lane_instances] + $lane_insertion}]
  return [list $lanes [mean_clock_arrival $clock_pin]]
}

# count buffers in a chain ahead of the pin
proc delay_ahead {iterm count} {
  global delay_count clock_delay_buffer
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set inst [add_buffer clock_delay_$delay_count $clock_delay_buffer [microns $x] [microns $y]]
    set output [add_net clock_delay_net_$delay_count]
    incr delay_count
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
  }
  $iterm connect $net
}

# The register tree's roots get one head buffer, so that either branch can
# be delayed at a single pin.
set register_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "lane_trunk_buffer_0"} {
    lappend register_loads $iterm
  }
}
lassign [$root_inst getLocation] x y
set register_head [add_buffer clock_register_head $clock_trunk_buffer [microns $x] [microns $y]]
set register_net [add_net clock_register_head_net]
[$register_head findITerm A] connect $root_net
[$register_head findITerm Y] connect $register_net
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $register_net
}
set register_pin [$register_head findITerm A]
set trunk_pin [[$block findInst lane_trunk_buffer_0] findITerm A]
detailed_placement
global_connect

# repair_design also buffers long clock wires and fixes clock slew, so it
# runs before the branches are balanced.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

read_constraints $::env(SDC) 1
estimate_parasitics -placement
tee -file $out/6_1_cts_trunk.rpt -quiet "report_checks -to [lindex $lane_instances 0]/$clock_pin -format full_clock_expanded -unconstrained -fields {cap slew fanout} -digits 1"
set delay_count 0
set step $clock_delay_step
set balance [open $out/6_1_cts_balance.rpt w]
for {set round 0} {$round < 5} {incr round} {
  lassign [arrivals] lanes registers
  set offset [expr {$lanes - $registers}]
  puts $balance [format "round %d lane pins %.1f lanes' registers %.1f top's registers %.1f offset %.1f" \
    $round [expr {$lanes - $lane_insertion}] $lanes $registers $offset]
  if {$round > 0 && $count > 0} {
    set step [expr {max(5.0, abs($previous - $offset) / $count)}]
  }
  set count [expr {int(round(abs($offset) / $step))}]
  if {abs($offset) <= $clock_balance_target || $count == 0} {
    break
  }
  delay_ahead [expr {$offset > 0 ? $register_pin : $trunk_pin}] $count
  set previous $offset
  detailed_placement
  global_connect
}
close $balance
if {abs($offset) > $clock_balance_target} {
  error "clk_core at the top's registers is [format %.1f $offset] ps from the lanes' mean, see $out/6_1_cts_balance.rpt"
}

# REPAIR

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
set file [open $report a]
lassign [arrivals] lanes registers
puts $file [format "clk_core mean arrival: lanes' registers %.1f ps, top's registers %.1f ps" $lanes $registers]
foreach lane $lane_instances {
  puts $file [format "clk_core at %s/%s %.1f ps" $lane $clock_pin [get_property [get_pins $lane/$clock_pin] arrival_max_rise]]
}
close $file
tee -file $out/6_1_cts_paths.rpt -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $out/6_1_cts_paths.rpt -append -quiet {report_checks -path_delay min -group_path_count 10 -digits 1}
