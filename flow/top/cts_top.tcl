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

# ROOT

# The scan mux and the pin buffer ahead of it drive only the trunk's first
# buffer and are sized for that load.
set root_inst [$block findInst $clock_root_instance]
$root_inst swapMaster [[ord::get_db] findMaster $clock_root_master]
set root_net [[$root_inst findITerm $clock_root_output] getNet]
lassign [$root_inst getLocation] root_x root_y
set root_x [microns $root_x]
set root_y [microns $root_y]

# TRUNK

# Every clk_core sink leaves the root net. The trunk is a binary tree over the
# lane row, one level on each of clock_trunk_y (um, in the band), with a
# repeater every clock_segment_max um. Its last level drives a pair of lane
# pins directly. Beside each pair buffer, two more on the same input feed the
# top's sinks nearest that pair: a tap buffer for the tree of its registers
# and CE stores, and a gate buffer for its clock gates.
set lane_pins {}
foreach lane $lane_instances {
  set iterm [[$block findInst $lane] findITerm $clock_pin]
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  lappend lane_pins [list [microns $x] [microns $y] $iterm]
}
set lane_pins [lsort -real -index 0 $lane_pins]
set register_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_sinks $iterm
    $iterm disconnect
  }
}

set trunk_count 0
proc drive {net x0 y0 x1 y1 master prefix} {
  global trunk_count clock_segment_max
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($distance / $clock_segment_max)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set inst [add_buffer ${prefix}_buffer_$trunk_count $master $x $y]
    set next [add_net ${prefix}_$trunk_count]
    incr trunk_count
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    set net $next
  }
  return $net
}

set taps {}
proc branch {pins net x0 y0 level} {
  global clock_trunk_y clock_trunk_buffer clock_tap_buffer taps
  set x [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
  set y [lindex $clock_trunk_y $level]
  if {[llength $pins] == 2} {
    set pair [drive $net $x0 $y0 $x $y $clock_trunk_buffer lane_trunk]
    foreach pin $pins {
      [lindex $pin 2] connect $pair
    }
    set tap [drive $net $x0 $y0 $x [expr {$y - 1.0}] $clock_tap_buffer register_tap]
    set gate [drive $net $x0 $y0 $x [expr {$y - 2.0}] $clock_tap_buffer gate_tap]
    lappend taps [list $x $tap $gate]
    return
  }
  set net [drive $net $x0 $y0 $x $y $clock_trunk_buffer lane_trunk]
  set half [expr {[llength $pins] / 2}]
  branch [lrange $pins 0 [expr {$half - 1}]] $net $x $y [expr {$level + 1}]
  branch [lrange $pins $half end] $net $x $y [expr {$level + 1}]
}
branch $lane_pins $root_net $root_x $root_y 0

# Each register joins the tap nearest to it in x, and each clock gate that
# tap's gate net, so that no gate waits behind the register tree. The CE
# stores wait for the tree, since the tree builder would give them a branch of
# their own, 60 to 75 ps ahead of the registers.
set held_stores {}
set tap_nets {}
foreach tap $taps {
  lappend tap_nets [[lindex $tap 1] getName]
}
foreach iterm $register_sinks {
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set nearest [lindex $taps 0 1]
  set best inf
  foreach tap $taps {
    set distance [expr {abs($x - [lindex $tap 0])}]
    if {$distance < $best} {
      set best $distance
      set nearest [lindex $tap 1]
    }
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set nearest [lindex $taps [lsearch -index 1 $taps $nearest] 2]
  } elseif {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend held_stores [list $iterm $nearest]
    continue
  }
  $iterm connect $nearest
}
detailed_placement
global_connect

# REGISTER TREES

# The tree builder sees only the tap nets and the clock gates' outputs behind
# them, so the trunk keeps its buffers and every gated branch gets a tree.
set tree_nets $tap_nets
foreach iterm $register_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}
repair_clock_inverters
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# The trunk's segments to the quarter points are longer than the repair's
# default wire limit, which would split them again.
repair_clock_nets -max_wire_length [expr {2 * $clock_segment_max}]

# The tree builder's clusters reach past their diameter: in run 16 a leaf of 16
# engine registers spanned 84 um, and its slew at TT was 74 ps against 60 ps.
# A leaf whose registers span more than clock_leaf_span (half perimeter, with
# its buffer) is split in two along its longer side, the second half on a copy
# of its buffer on the same input; each buffer stands at its half's centre.
# Only the tree builder's leaves (clkbuf_*) whose loads are registers are
# split: the trunk, its taps and the clock gates' nets stay as built. The tree
# builder's dummy loads (clkload*) stay on the first buffer and do not count:
# in run 27 a leaf of 16 engine registers with one dummy load spanned 81 um,
# was passed over for its dummy, and its slew at TT was 62.8 ps.
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
}
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {![$master isSequential] || [$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
    lappend loads $iterm
  }
  if {!$leaf || [llength $loads] < 4} {
    continue
  }
  set buffer [$driver getInst]
  set points [lmap iterm [concat $loads [list $driver]] {lrange [$iterm getAvgXY] 1 2}]
  lassign [span $points] width height
  if {[microns [expr {$width + $height}]] <= $clock_leaf_span} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}
  }} $axis] $loads]
  set half [expr {[llength $loads] / 2}]
  set first [lrange $loads 0 [expr {$half - 1}]]
  set second [lrange $loads $half end]
  set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$split_leaves]
  set copy_net [add_net clknet_split_$split_leaves]
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[centre $second]
  $copy setPlacementStatus PLACED
  $buffer setLocation {*}[centre $first]
  incr split_leaves
}
puts "clock leaves split: $split_leaves"
detailed_placement
global_connect

# Each CE store takes a leaf buffer of its own beside its clock pin, on the
# input of the leaf of its tap's tree whose buffer stands nearest, so that it
# is clocked with that leaf's registers. Hung on that leaf itself (run 19),
# CE store 7 stood 45 um from the leaf's registers after the split, and the
# leaf's slew at TT was 67.3 ps against 60 ps.
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        incr registers
      } elseif {[string match BUF* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}
set store_leaves {}
foreach store $held_stores {
  lassign $store iterm tap_net
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best inf
  foreach leaf [tree_leaves $tap_net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "[[$iterm getInst] getName]: the tree of [$tap_net getName] has no leaf"
  }
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set store_net [add_net ce_store_clock_[llength $store_leaves]]
  set store_buffer [add_buffer ce_store_clock_buffer_[llength $store_leaves] [[$leaf_buffer getMaster] getName] \
    [microns $x] [microns $y]]
  [$store_buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$store_buffer findITerm Y] connect $store_net
  $iterm connect $store_net
  lappend store_leaves $store_buffer
}
puts "CE stores on leaf buffers of their own: [llength $store_leaves]"
detailed_placement
global_connect

# The trunk and the taps keep their cells and wires from here on.
set_dont_touch [get_cells {lane_trunk_buffer_* register_tap_buffer_* gate_tap_buffer_*}]
set_dont_touch [get_nets lane_trunk_*]
set_dont_touch [get_nets [$root_net getName]]

# repair_design also fixes slew on the register trees, so it runs before the
# taps are balanced.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# BALANCE

# The lanes' views carry their own insertion in every arc. The top's
# registers must see clk_core as late as the lanes' registers do, within 50 ps
# (R10), so each tap gets a chain of delay buffers ahead of it until the
# registers behind it sit within clock_balance_target of the lanes' mean.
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

read_constraints $::env(SDC) 1
estimate_parasitics -placement
report_worst_slack -max > /dev/null
tee -file $out/6_1_cts_trunk.rpt -quiet "report_checks -to [lindex $lane_instances 0]/$clock_pin -format full_clock_expanded -unconstrained -fields {cap slew fanout} -digits 1"

# Arrivals are taken midway between early and late, as the SDC's mean
# clock arrival takes them.
proc midway {pin} {
  set pin [get_pins $pin]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc lanes_mean {} {
  global lane_instances clock_pin lane_insertion
  set sum 0.0
  foreach lane $lane_instances {
    set sum [expr {$sum + [midway $lane/$clock_pin]}]
  }
  return [expr {$sum / [llength $lane_instances] + $lane_insertion}]
}

proc sinks_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [midway $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set delay_count 0

# An entry pin's cell and the net ahead of it may be dont_touch, so the
# chain goes in with that lifted for a moment.
proc delay_ahead {iterm count} {
  global delay_count clock_delay_buffer
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  lassign [$inst getLocation] x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [add_buffer clock_delay_$delay_count $clock_delay_buffer [microns $x] [microns $y]]
    set output [add_net clock_delay_net_$delay_count]
    incr delay_count
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Sinks behind a clock net, through buffers and inverters: the registers and
# CE stores on the net's own tree, or the registers behind a clock gate. Each
# group has one pin where a delay chain can go in.
proc clock_groups {net entry} {
  set groups [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isSequential] || [$master getType] eq "BLOCK"} {
        dict update groups registers group {
          if {![info exists group]} {
            set group [list $entry {}]
          }
          lset group 1 end+1 $pin
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $groups
}

set groups [dict create]
foreach tap $taps {
  set tap_net [lindex $tap 1]
  set tap_pin [[[$tap_net getFirstOutput] getInst] findITerm A]
  dict for {name group} [clock_groups $tap_net $tap_pin] {
    dict set groups "[$tap_net getName] $name" $group
  }
  foreach iterm [[lindex $tap 2] getITerms] {
    if {[$iterm isInputSignal]} {
      set gate [$iterm getInst]
      dict for {name group} [clock_groups [[$gate findITerm GCLK] getNet] $iterm] {
        dict set groups "[$gate getName] $name" $group
      }
    }
  }
}

# Every group is brought to the lanes' mean, or, where one group is later
# than that, to its arrival less the target, by delay chains at the groups'
# entries. All groups move at once in each round.
set balance [open $out/6_1_cts_balance.rpt w]
estimate_parasitics -placement
report_worst_slack -max > /dev/null
set lanes [lanes_mean]
set latest 0.0
dict for {name group} $groups {
  set latest [expr {max($latest, [sinks_mean [lindex $group 1]])}]
}
set target [expr {max($lanes, $latest - $clock_balance_target)}]
puts $balance [format "lanes' registers at %.1f ps, latest group at %.1f ps, target %.1f ps" $lanes $latest $target]

set counts [dict create]
set previous [dict create]
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set changed 0
  dict for {name group} $groups {
    lassign $group entry pins
    set offset [expr {$target - [sinks_mean $pins]}]
    puts $balance [format "round %d %-50s %5d sinks, offset %.1f ps" $round $name [llength $pins] $offset]
    set step $clock_delay_step
    if {[dict exists $counts $name] && [dict get $counts $name] > 0} {
      set step [expr {max(5.0, ([dict get $previous $name] - $offset) / [dict get $counts $name])}]
    }
    set count [expr {$round == 0 ? int(floor($offset / $step)) : int(round($offset / $step))}]
    dict set counts $name [expr {max(0, $count)}]
    dict set previous $name $offset
    if {abs($offset) <= $clock_balance_target / 2.0 || $count <= 0} {
      continue
    }
    delay_ahead $entry $count
    set changed 1
  }
  if {!$changed} {
    break
  }
  detailed_placement
  global_connect
}
estimate_parasitics -placement
report_worst_slack -max > /dev/null
set worst 0.0
dict for {name group} $groups {
  set offset [expr {[lanes_mean] - [sinks_mean [lindex $group 1]]}]
  set worst [expr {max($worst, abs($offset))}]
  puts $balance [format "final %-50s %5d sinks, %.1f ps from the lanes' mean" $name [llength [lindex $group 1]] $offset]
}
close $balance
set offset [expr {[lanes_mean] - [mean_clock_arrival $clock_pin]}]
if {abs($offset) > $clock_balance_target} {
  error "the top's registers are [format %.1f $offset] ps from the lanes' mean, see $out/6_1_cts_balance.rpt"
}

# The delay chains keep their cells and wires through every later repair,
# which would otherwise undo the balance.
set_dont_touch [get_cells -quiet clock_delay_*]
set_dont_touch [get_nets -quiet clock_delay_net_*]
set_dont_touch [get_nets lane_trunk_*]
foreach inst [get_cells {lane_trunk_buffer_* register_tap_buffer_*}] {
  set db [sta::sta_to_db_inst $inst]
  lassign [$db getLocation] x y
  puts [format "%s %s at %.1f %.1f" [get_full_name $inst] [[$db getMaster] getName] [microns $x] [microns $y]]
}

# REPAIR

# The placement's buffers on long band wires stay: the repair took them out
# on the scan inputs to lane 7's pipeline registers, whose wires then ran
# 300 um unbuffered at 575 ps of slew.
repair_timing -setup -repair_tns 100 {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 {*}$repair_setup_options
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
puts $file [format "clk_core mean arrival: lanes' registers %.1f ps, top's registers %.1f ps" [lanes_mean] [mean_clock_arrival $clock_pin]]
foreach lane $lane_instances {
  puts $file [format "clk_core at %s/%s %.1f ps" $lane $clock_pin [midway $lane/$clock_pin]]
}
close $file
tee -file $out/6_1_cts_paths.rpt -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $out/6_1_cts_paths.rpt -append -quiet {report_checks -path_delay min -group_path_count 10 -digits 1}
