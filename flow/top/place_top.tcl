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

# GLOBAL PLACEMENT

global_placement -density $place_density

# SCAN STITCHING

# The chains follow the first placement. The stitch runs ahead of every
# repair command, because the repair did not see nets that odb made after
# its first use in the session (lockup latches and enable tree stayed
# unbuffered).
source $::env(FLOW_DIR)/stitch.tcl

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
repair_design
set_case_analysis 0 $held_ports
global_connect
check_supply_pins

# DETAILED PLACEMENT

# Repair may have resized a port buffer into its neighbour, so every port
# buffer but the ADC ones is legalized with the rest and may shift a little.
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setPlacementStatus PLACED
  }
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

# Paths between the top's own registers, apart from the lanes' estimate models
set top_registers {}
foreach register [all_registers] {
  if {[get_property $register ref_name] ne $lane_master} {
    lappend top_registers $register
  }
}
report_checks -path_delay max -from $top_registers -to $top_registers -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $out/5_place_paths_top.rpt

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
