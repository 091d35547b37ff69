source $::env(FLOW_DIR)/load.tcl

# A level with hardened blocks reads their views too.
if {[info exists lane_libs]} {
  source $::env(FLOW_DIR)/top/load_top.tcl
  open_top_checkpoint $out/6_3_route.odb
} else {
  open_checkpoint $out/6_3_route.odb
}
read_constraints $::env(SDC) 1
source $platform_dir/setRC.tcl

# FILL

# Fill after routing touches only the rails, which the cells share. Each
# threshold voltage has an implant of its own, and the placer fills beside a
# cell only with fillers of its flavour, so every flavour in use gets a set.
set fillers {}
foreach vt $vt_list {
  foreach cell $fill_cells {
    lappend fillers [regsub {_ASAP7_75t_R$} $cell [cell_suffix $vt]]
  }
}
filler_placement $fillers
global_connect
check_supply_pins
check_placement -verbose

# HAND-OFF

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v
write_sdc -no_timestamp $out/6_final.sdc

# PARASITICS

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef

# REPORTS

set report $out/6_final.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_wns}
tee -file $report -append -quiet {report_tns}
tee -file $report -append -quiet {report_worst_slack -max}
tee -file $report -append -quiet {report_worst_slack -min}
tee -file $report -append -quiet {report_clock_skew}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $out/6_final_paths.rpt -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $out/6_final_paths.rpt -append -quiet {report_checks -path_delay min -group_path_count 10 -digits 1}
