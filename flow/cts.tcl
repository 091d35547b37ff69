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
# Sorted by name: the database's objects sort by their addresses, which
# change from one session to the next, and the order decides which registers
# share a leaf. With lsort -unique on the objects, three runs of this stage on
# run 62's placement gave three different legalisations.
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}
set port_registers [lsort -unique -command by_name $port_registers]

proc driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return [[$inst findITerm A] getNet]
}

# With port_clock_chain, the port registers behind the root gate that stand
# in the south half take their clock from a chain of buffers of their own on
# the gate's output, which root_gate_at_pin keeps at the south edge. The chain
# is all cells and short wires, so its delay holds from estimate to
# extraction, where a leaf two levels up ran a 2.3 kOhm wire from the middle
# of the lane to the edge (record 17). Its length sets how far ahead of the
# lane's mean these registers are clocked.
proc gate_behind {net gate} {
  while {$net ne ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getInst] eq $gate} {
      return 1
    }
    set net [driver_input $net]
  }
  return 0
}

# A net never takes an instance's name, since the netlist readers of
# sign-off would take the two for one.
proc build_chain {block spec source x y name} {
  lassign $spec master length pitch
  set net $source
  for {set stage 0} {$stage < $length} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$stage]
    $buffer setLocation [expr {$x + [dbu [expr {($stage + 1) * $pitch}]]}] $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  puts "$name: $length $master on [$source getName]"
  return $net
}

# With port_clock_chain_ungated, the south-half port registers on the ungated
# clock take a chain of their own on the gate's input, one stage longer for
# the gate, two rows above the gated one. The tree builder's
# delay chain on the ungated branch extracted 50 ps later than the gated
# tree at SS in run 25, and eight levels up it left those registers 65 ps
# ahead of the lane's mean, outside the port skew window.
set chain_registers {}
set ungated_registers {}
set chain_net ""
set ungated_net ""
if {[info exists port_clock_chain]} {
  set gate [$block findInst [lindex $root_gate_at_pin 0]]
  if {$gate eq "NULL"} {
    error "port_clock_chain: no root gate [lindex $root_gate_at_pin 0]"
  }
  set half [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  foreach register $port_registers {
    set clock [$register findITerm CLK]
    if {[lindex [$clock getAvgXY] 2] >= $half} {
      continue
    }
    if {[gate_behind [$clock getNet] $gate]} {
      lappend chain_registers $register
    } elseif {[info exists port_clock_chain_ungated]} {
      lappend ungated_registers $register
    }
  }
  lassign [$gate getLocation] gate_x gate_y
  set chain_net [build_chain $block $port_clock_chain [[$gate findITerm GCLK] getNet] $gate_x $gate_y port_clock_chain]
  puts "port clock chain: [llength $chain_registers] registers"
  if {[info exists port_clock_chain_ungated]} {
    set ungated_net [build_chain $block $port_clock_chain_ungated [[$gate findITerm CLK] getNet] $gate_x [expr {$gate_y + [dbu 0.54]}] port_clock_ungated]
    puts "ungated port clock chain: [llength $ungated_registers] registers"
  }
}

set groups [dict create]
foreach register $port_registers {
  set clock [$register findITerm CLK]
  if {[lsearch -exact $chain_registers $register] >= 0} {
    dict lappend groups [$chain_net getName] $clock
    continue
  }
  if {[lsearch -exact $ungated_registers $register] >= 0} {
    dict lappend groups [$ungated_net getName] $clock
    continue
  }
  set net [$clock getNet]
  # Registers on the ungated clock hang on its delay chain, which the tree
  # builder puts at the clock pin, port_clock_levels_ungated stages up.
  set levels $port_clock_levels
  if {$chain_net ne "" && [info exists port_clock_levels_ungated] && ![gate_behind $net $gate]} {
    set levels $port_clock_levels_ungated
  }
  for {set level 0} {$level < $levels} {incr level} {
    set up [driver_input $net]
    if {$up eq ""} {
      break
    }
    set net $up
  }
  dict lappend groups [$net getName] $clock
}
set port_leaves 0
set emptied [dict create]
dict for {name clocks} $groups {
  set source [$block findNet $name]
  set clocks [lsort -command {apply {{a b} {
    set xa [lindex [$a getAvgXY] 1]
    set xb [lindex [$b getAvgXY] 1]
    if {$xa != $xb} {
      return [expr {$xa < $xb ? -1 : 1}]
    }
    return [string compare [[$a getInst] getName] [[$b getInst] getName]]
  }}} $clocks]
  for {set first 0} {$first < [llength $clocks]} {incr first $port_clock_fanout} {
    set part [lrange $clocks $first [expr {$first + $port_clock_fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach clock $part {
      lassign [$clock getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_buffer] port_clock_buffer_$port_leaves]
    $leaf setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $leaf setPlacementStatus PLACED
    set output [odb::dbNet_create $block port_clock_$port_leaves]
    $output setSigType CLOCK
    [$leaf findITerm A] connect $source
    [$leaf findITerm Y] connect $output
    foreach clock $part {
      set old_leaf [[[$clock getNet] getFirstOutput] getInst]
      $clock disconnect
      $clock connect $output
      dict set emptied [$old_leaf getName] 1
    }
    incr port_leaves
  }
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
