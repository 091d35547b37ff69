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

# PORT REGISTER BRANCH

# An input port's register takes the clock port_clock_levels buffer stages
# above its leaf, through a leaf buffer of its own, so that it is clocked
# ahead of the lane's mean. The port path's hold then needs less padding at
# FF, which costs three to four times as much delay at SS.
set block [ord::get_db_block]
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  # A register behind one gate of its own (the enable's or a mode's mux, whose
  # output drives that register's D pin alone) is a port register too, since
  # its hold at FF rests on the same short path from the pin.
  set loads [[[$buffer findITerm Y] getNet] getITerms]
  foreach iterm $loads {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D" && [llength $loads] == 2} {
        lappend port_registers $inst
      }
      continue
    }
    set outputs [lsearch -all -inline -not [lmap term [$inst getITerms] {
      expr {[$term isOutputSignal] ? [$term getNet] : "NULL"}
    }] NULL]
    if {[llength $outputs] != 1} {
      continue
    }
    set gate_loads [lsearch -all -inline -not [lmap term [[lindex $outputs 0] getITerms] {
      expr {[$term isInputSignal] ? $term : "NULL"}
    }] NULL]
    if {[llength $gate_loads] != 1} {
      continue
    }
    set load [lindex $gate_loads 0]
    if {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
      lappend port_registers [$load getInst]
    }
  }
}
set port_registers [lsort -unique $port_registers]

# The nets that can feed a register's early leaf: its own leaf net and every
# tree net above it, up to the first one that no buffer drives (a clock gate's
# output). The net from the clock port is left out, so that the lane's clock
# pin keeps the load of the built tree.
proc clock_sources {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    lappend chain $net
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Mean clock arrival over a list of register clock pins, in ps at the session's
# corner.
proc pins_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set times [dict get [::clock_arrival::at_vertex $vertex rise] $::port_clock]
    set sum [expr {$sum + [lindex [dict values $times] 0]}]
  }
  return [expr {$sum / [llength $iterms] * 1e12}]
}

# Registers are grouped by the root of their branch (the clock gate's output or
# the tree's top net), and each group of port_clock_fanout neighbours along the
# edge gets a leaf buffer at its centre.
set die [$block getDieArea]
set ::lane_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set groups {}
set by_root [dict create]
foreach register $port_registers {
  set chain [clock_sources [[$register findITerm CLK] getNet]]
  if {[llength $chain] < 2} {
    continue
  }
  dict lappend by_root [[lindex $chain end] getName] $register
}
dict for {root registers} $by_root {
  set registers [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set a_north [expr {$ay > $::lane_middle}]
    set b_north [expr {$by > $::lane_middle}]
    if {$a_north != $b_north} {
      return [expr {$a_north - $b_north}]
    }
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
  }}} $registers]
  for {set first 0} {$first < [llength $registers]} {incr first $port_clock_fanout} {
    lappend groups [lrange $registers $first [expr {$first + $port_clock_fanout - 1}]]
  }
}

# Each group's candidate sources are the tree nets above the register nearest
# its centre; the leaf is fed through a spine buffer placed at the source's
# driver, so that the long wire to the edge hangs on a driver of its own and
# not on the tree buffer's other loads.
set port_leaves 0
set emptied [dict create]
set group_leaves {}
set group_chains {}
set group_clocks {}
foreach part $groups {
  set sum_x 0
  set sum_y 0
  set clocks {}
  foreach register $part {
    set clock [$register findITerm CLK]
    lappend clocks $clock
    lassign [$clock getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cx [expr {$sum_x / [llength $part]}]
  set cy [expr {$sum_y / [llength $part]}]
  set nearest [lindex [lsort -real -index 0 [lmap clock $clocks {
    lassign [$clock getAvgXY] found x y
    list [expr {abs($x - $cx) + abs($y - $cy)}] $clock
  }]] 0 1]
  set chain [lrange [clock_sources [$nearest getNet]] 1 end]
  if {[llength $chain] == 0} {
    error "port register [[$nearest getInst] getName] has no tree net above its leaf"
  }
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_buffer] port_clock_buffer_$port_leaves]
  $leaf setLocation [expr {round($cx)}] [expr {round($cy)}]
  $leaf setPlacementStatus PLACED
  set output [odb::dbNet_create $block port_clock_$port_leaves]
  $output setSigType CLOCK
  [$leaf findITerm Y] connect $output
  foreach clock $clocks {
    set old_leaf [[[$clock getNet] getFirstOutput] getInst]
    $clock disconnect
    $clock connect $output
    dict set emptied [$old_leaf getName] 1
  }
  lappend group_leaves $leaf
  lappend group_chains $chain
  lappend group_clocks $clocks
  incr port_leaves
}

# Leaf buffers that have lost every register go.
foreach name [dict keys $emptied] {
  set leaf [$block findInst $name]
  set net [[$leaf findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }
}
# One spine buffer for each source net, created when first used.
set spines [dict create]
proc spine_for {net} {
  global spines block port_spine_buffer
  set name [$net getName]
  if {![dict exists $spines $name]} {
    set index [dict size $spines]
    set spine [odb::dbInst_create $block [[ord::get_db] findMaster $port_spine_buffer] port_clock_spine_$index]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    $spine setLocation $x $y
    $spine setPlacementStatus PLACED
    set spine_net [odb::dbNet_create $block port_clock_spine_$index]
    $spine_net setSigType CLOCK
    [$spine findITerm Y] connect $spine_net
    dict set spines $name [list $spine $spine_net]
  }
  return [dict get $spines $name]
}

proc feed_leaves {levels} {
  global group_leaves group_chains
  foreach leaf $group_leaves chain $group_chains level $levels {
    lassign [spine_for [lindex $chain [expr {min($level, [llength $chain] - 1)}]]] spine spine_net
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $spine_net
  }
  # A spine that feeds no leaf is cut from its source.
  dict for {name pair} $::spines {
    lassign $pair spine spine_net
    [$spine findITerm A] disconnect
    if {[llength [$spine_net getITerms]] > 1} {
      [$spine findITerm A] connect [$::block findNet $name]
    }
  }
}

# Each level is tried for every group in turn, the arrivals are measured on the
# estimated wires, and each group keeps the latest level that is still
# port_clock_lead ahead of the lane's mean arrival at this corner. Where none is,
# the group keeps its earliest.
set ::port_clock $port_clock_name
set depth [tcl::mathfunc::max {*}[lmap chain $group_chains {llength $chain}]]
set measured [dict create]
read_constraints $::env(SDC) 1
for {set level 0} {$level < $depth} {incr level} {
  feed_leaves [lrepeat [llength $group_leaves] $level]
  estimate_parasitics -placement
  set mean [mean_clock_arrival $::port_clock]
  set index 0
  foreach clocks $group_clocks chain $group_chains {
    if {$level < [llength $chain]} {
      dict set measured $index $level [expr {[pins_arrival $clocks] - $mean}]
    }
    incr index
  }
  puts [format "port leaves, level %d: mean %.1f ps, offsets %s" $level $mean \
    [lmap index [dict keys $measured] {
      expr {[dict exists $measured $index $level] ? round([dict get $measured $index $level]) : "-"}
    }]]
}
set chosen {}
set index 0
foreach chain $group_chains {
  set best ""
  set earliest ""
  dict for {level offset} [dict get $measured $index] {
    if {$offset <= -$port_clock_lead && ($best eq "" || $offset > [dict get $measured $index $best])} {
      set best $level
    }
    if {$earliest eq "" || $offset < [dict get $measured $index $earliest]} {
      set earliest $level
    }
  }
  lappend chosen [expr {$best eq "" ? $earliest : $best}]
  incr index
}
feed_leaves $chosen
dict for {name pair} $spines {
  lassign $pair spine spine_net
  if {[llength [$spine_net getITerms]] == 1} {
    odb::dbInst_destroy $spine
    odb::dbNet_destroy $spine_net
  }
}
puts "port leaf levels chosen: $chosen"

puts "port registers on their own leaves: [llength $port_registers] registers, $port_leaves leaf buffers"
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
