source $::env(FLOW_DIR)/top/load_top.tcl
source $::env(FLOW_DIR)/top/buffer_port.tcl

open_top_checkpoint $out/4_scan.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# The ADC buffers and both their nets stay as placed, so the 17 paths of
# each lane stay alike. Other port buffers may be resized.
foreach inst [$block getInsts] {
  if {[string match port_buffer_adc* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach pin {A Y} {
      [[$inst findITerm $pin] getNet] setDoNotTouch 1
    }
  }
}

# CLOCK MODEL

# The lane views carry the lane's own clk_core insertion in every arc, and
# OpenSTA takes the views' clock tree delay out of those arcs again while the
# clock is ideal ("macro clock tree delay" in a path report). An ideal clock
# therefore reaches a lane's registers at the latency of its clk_core pin.
# Until the top has a tree, every clk_core sink, the lanes' pins included, gets
# the lanes' mean arrival in the slow view's report, which is where the tree
# will balance the top's registers, CE stores and port budgets. The committed
# SDC leaves this out, because sign-off times the built tree.
set lane_report [file rootname [dict get $lane_libs slow]].rpt
set lane_insertion ""
set file [open $lane_report]
foreach line [split [read $file] \n] {
  regexp "^mean arrival $clock_pin (\\S+)\$" $line -> lane_insertion
}
close $file
if {![string is double -strict $lane_insertion] || $lane_insertion <= 0} {
  error "$lane_report gives no mean arrival for $clock_pin"
}
set_clock_latency $lane_insertion [get_clocks $clock_pin]

# SCAN PIPELINE

# Both nets of a lane's scan pipeline register are as long wherever it sits
# between its west-edge pin and its lane pin, so global placement leaves it
# anywhere in the band. Each register is set on the line between the two pins
# and held there until detailed placement. The lane side has more of the
# period than the west side, whose pin keeps 470 ps outside, by the lead that
# scan_pipe_lead gives for each way (lane_in, port_out) in um of wire, so the
# register sits where both sides keep the same slack, at half of the distance
# less that lead from the west pin.
set lane_chains [llength [lsearch -all -glob [lmap mterm [[[$block findInst [lindex $lane_instances 0]] getMaster] getMTerms] \
  {$mterm getName}] {scan_in*}]]
proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
index_rows
set scan_pipe_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_scan_pipe* $name]} {
    continue
  }
  if {![regexp {^u_scan_pipe(\d+)\.(lane_in|port_out)\\?\[(\d+)\\?\]_reg$} $name -> lane stage chain]} {
    error "scan pipeline register $name is not a bit of lane_in or port_out"
  }
  set side [dict get {lane_in scan_in port_out scan_out} $stage]
  set port [$block findBTerm "$side\[[expr {$lane_chains * $lane + $chain}]\]"]
  set lane_pin [[$block findInst u_lane$lane] findITerm "$side\[$chain\]"]
  if {$port eq "NULL" || $lane_pin eq "NULL"} {
    error "scan pipeline register $name has no port or lane pin"
  }
  lassign [pin_centre [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] port_x port_y
  lassign [pin_centre [$lane_pin getBBox]] lane_x lane_y
  set master [$inst getMaster]
  set distance [expr {abs($lane_x - $port_x) + abs($lane_y - $port_y)}]
  set fraction [expr {max(0.0, ($distance - [dbu [dict get $scan_pipe_lead $stage]]) / (2.0 * $distance))}]
  set x [expr {round($port_x + $fraction * ($lane_x - $port_x) - [$master getWidth] / 2)}]
  set y [expr {round($port_y + $fraction * ($lane_y - $port_y) - [$master getHeight] / 2)}]
  lassign [free_site [$master getWidth] $x $y] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  dict lappend row_taken $site_y [list $site_x [expr {$site_x + [$master getWidth]}]]
  lappend scan_pipe_registers $inst
}
if {[llength $scan_pipe_registers] != 2 * $lane_chains * [llength $lane_instances]} {
  error "[llength $scan_pipe_registers] scan pipeline registers, not one each way on every lane chain"
}

# GLOBAL PLACEMENT

global_placement -density $place_density

# SCAN STITCHING

# The chains follow the first placement. The stitch runs ahead of every
# repair command, because the repair did not see nets that odb made after
# its first use in the session (lockup latches and enable tree stayed
# unbuffered).
source $::env(FLOW_DIR)/stitch.tcl

# Each chain must start and end by its ports on the west edge. The scan path
# of the first and the last flop is timed in functional mode against the
# port budget, and a flop across the die misses it.
proc pin_distance {bterm inst} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [$inst getLocation] x y
  return [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
}

# The flop at a chain's end, past any buffer between it and the port
proc chain_end {net direction} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set buffer [string match BUF* [[$inst getMaster] getName]]
    if {$direction eq "in" && [$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {$buffer} {
        return [chain_end [[$inst findITerm Y] getNet] in]
      }
    }
    if {$direction eq "out" && [$iterm isOutputSignal]} {
      return [expr {$buffer ? [chain_end [[$inst findITerm A] getNet] out] : $inst}]
    }
  }
  return ""
}

set ends [open $out/5_place_chain_ends.rpt w]
set far {}
foreach in_port $scan_in_ports out_port $scan_out_ports {
  set in_bterm [$block findBTerm $in_port]
  set out_bterm [$block findBTerm $out_port]
  set first [chain_end [$in_bterm getNet] in]
  set last [chain_end [$out_bterm getNet] out]
  if {$first eq "" || $last eq ""} {
    error "the chain from $in_port to $out_port has no first or last flop"
  }
  set first_distance [pin_distance $in_bterm $first]
  set last_distance [pin_distance $out_bterm $last]
  puts $ends [format "%-12s %6.1f um to %-40s %-13s %6.1f um to %s" $in_port $first_distance [$first getName] \
    $out_port $last_distance [$last getName]]
  if {max($first_distance, $last_distance) > $scan_port_reach} {
    lappend far "$in_port to $out_port"
  }
}
close $ends
if {[llength $far] > 0} {
  error "chains start or end more than $scan_port_reach um from their ports: $far, see $out/5_place_chain_ends.rpt"
}

# The stitch hangs the enable tree's root on the port's own net. It moves
# behind the port buffer, so that the port still meets one cell.
set enable_buffer [$block findInst port_buffer_$scan_enable_port]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set buffered_net [[$enable_buffer findITerm Y] getNet]
foreach iterm [$enable_net getITerms] {
  if {[$iterm getInst] ne $enable_buffer} {
    $iterm disconnect
    $iterm connect $buffered_net
    [$iterm getInst] setLocation {*}[$enable_buffer getLocation]
  }
}

# The top's chain ports get their buffers now that the chains reach them.
# Like the others, they stay put until detailed placement.
index_rows
foreach name [concat $scan_in_ports $scan_out_ports] {
  buffer_port [$block findBTerm $name] FIRM
}
check_port_buffers

# TIMING-DRIVEN PLACEMENT

# Synthesis gives one tie cell to every constant, so each load gets its own.
set suffix [cell_suffix [lindex $vt_list 0]]
repair_tie_fanout [get_full_name [get_lib_cells */TIEHIx1$suffix]]/H
repair_tie_fanout [get_full_name [get_lib_cells */TIELOx1$suffix]]/L
global_placement -timing_driven -density $place_density

# REPAIR

# Repair leaves alone nets held by case analysis. scan_en and test_mode run
# the full band to every lane, and the scan inputs and lockup latches hang
# on nets that only shift, so both pins are freed for the repair and held
# again after it.
set held_ports [get_ports {scan_en test_mode}]
unset_case_analysis $held_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 $held_ports
global_connect
check_supply_pins

# DETAILED PLACEMENT

# Repair may have resized a port buffer or a pipeline register into its
# neighbour, so every port buffer but the ADC ones, and every pipeline
# register, is legalized with the rest and may shift a little.
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $scan_pipe_registers {
  $inst setPlacementStatus PLACED
}
detailed_placement
optimize_mirroring
check_placement -verbose

# CONSTRAINT CHECK

# Every endpoint must be timed, the scan inputs included.
set setup_clean [check_setup -verbose > $out/5_place_check_setup.rpt]
if {!$setup_clean} {
  error "check_setup found unconstrained endpoints or clocking faults, see $out/5_place_check_setup.rpt"
}

write_db $out/5_place.odb

# TIMING AT SS

# Only the slow views are loaded, and the SDC derates cells and wires by 5%.
estimate_parasitics -placement
set report $out/5_place.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_wns}
tee -file $report -append -quiet {report_tns}
tee -file $report -append -quiet {report_worst_slack -max}
tee -file $report -append -quiet {report_worst_slack -min}
tee -file $report -append -quiet {report_checks -path_delay max -format slack_only}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $out/5_place_paths.rpt -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $out/5_place_paths.rpt -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}

# PATHS BY CLASS

# The lanes' arcs are estimates from the placed lane, so paths that start or
# end at a lane are kept apart from the top's own.
set top_registers {}
foreach register [all_registers] {
  if {[get_property $register ref_name] ne $lane_master} {
    lappend top_registers $register
  }
}
set lanes [get_cells $lane_instances]
set classes [list \
  top-internal $top_registers $top_registers \
  top-to-lane $top_registers $lanes \
  lane-to-top $lanes $top_registers \
  lane-to-lane $lanes $lanes \
  input-to-top [all_inputs] $top_registers \
  top-to-output $top_registers [all_outputs] \
  input-to-lane [all_inputs] $lanes \
  lane-to-output $lanes [all_outputs] \
  input-to-output [all_inputs] [all_outputs]]
set summary [open $out/5_place_classes.rpt w]
puts $summary [format "%s ideal latency %.1f ps at every sink, the lanes' pins included" $clock_pin $lane_insertion]
puts $summary [format "%-16s %9s %11s %9s %9s  %s" class endpoints "WNS (ps)" "TNS (ps)" failing "worst endpoint"]
file delete $out/5_place_paths_classes.rpt
foreach {class from to} $classes {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $summary [format "%-16s %9d" $class 0]
    continue
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-16s %9d %11.1f %9.1f %9d  %s" $class [llength $paths] [get_property $worst slack] $total \
    $failing [get_full_name [get_property $worst endpoint]]]
  set paths_file [open $out/5_place_paths_classes.rpt a]
  puts $paths_file "CLASS $class"
  close $paths_file
  tee -file $out/5_place_paths_classes.rpt -append -quiet \
    [list report_checks -path_delay max -from $from -to $to -group_path_count 3 -fields {slew cap fanout} -digits 1]
}
close $summary

# UTILIZATION

# Cell area over free row area, in the band and in the strip above the lanes.
set band_top [[[$block findInst [lindex $lane_instances 0]] getBBox] yMin]
set regions [dict create band {0 0} strip {0 0}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set region [expr {[$box yMin] < $band_top ? "band" : "strip"}]
  lassign [dict get $regions $region] rows cells
  dict set regions $region [list [expr {$rows + [microns [$box dx]] * [microns [$box dy]]}] $cells]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set region [expr {[lindex [$inst getLocation] 1] < $band_top ? "band" : "strip"}]
  lassign [dict get $regions $region] rows cells
  dict set regions $region [list $rows [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]]
}
set utilization [open $out/5_place_utilization.rpt w]
dict for {region areas} $regions {
  lassign $areas rows cells
  puts $utilization [format "%-6s cells %10.1f um2 in rows of %10.1f um2, %.1f%%" $region $cells $rows [expr {100.0 * $cells / $rows}]]
}
close $utilization

# CONGESTION

# The global route serves only as a congestion estimate and is not kept.
tee -file $out/5_place_congestion.rpt -quiet {global_route -allow_congestion -verbose}
