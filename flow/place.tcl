source $::env(FLOW_DIR)/load.tcl

open_checkpoint $out/4_scan.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_dont_use $dont_use

# Threshold voltages that only the timing repair may use
set repair_only_cells {}
if {[info exists repair_vt_list]} {
  foreach vt $repair_vt_list {
    lappend repair_only_cells {*}[get_lib_cells -quiet *[cell_suffix $vt]]
  }
  set_dont_use $repair_only_cells
}

# GLOBAL PLACEMENT

global_placement -skip_io -density $place_density

# Synthesis gives one tie cell to every constant, so each load gets its own.
set suffix [cell_suffix [lindex $vt_list 0]]
repair_tie_fanout [get_full_name [get_lib_cells */TIEHIx1$suffix]]/H
repair_tie_fanout [get_full_name [get_lib_cells */TIELOx1$suffix]]/L
source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$pin_excludes
global_placement -timing_driven -density $place_density

# SCAN STITCHING

source $::env(FLOW_DIR)/stitch.tcl

# REPAIR

buffer_ports -buffer_cell $buffer_cell
estimate_parasitics -placement
repair_design

# SLVT joins for the setup repair only.
if {[llength $repair_only_cells] > 0} {
  unset_dont_use $repair_only_cells
  set_dont_use $dont_use
}
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT

# Legalizing moves cells away from where the repair timed them, so the
# repair runs once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# CONSTRAINT CHECK

# Every endpoint must be timed, the scan inputs included.
set setup_clean [check_setup -verbose > $out/5_place_check_setup.rpt]
if {!$setup_clean} {
  error "check_setup found unconstrained endpoints or clocking faults, see $out/5_place_check_setup.rpt"
}

write_db $out/5_place.odb

# REPORTS

estimate_parasitics -placement
set report $out/5_place.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_wns}
tee -file $report -append -quiet {report_tns}
tee -file $report -append -quiet {report_worst_slack -max}
tee -file $report -append -quiet {report_worst_slack -min}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $out/5_place_paths.rpt -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $out/5_place_paths.rpt -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}

# The global route serves only as a congestion estimate and is not kept.
tee -file $out/5_place_congestion.rpt -quiet {global_route -allow_congestion -verbose}
