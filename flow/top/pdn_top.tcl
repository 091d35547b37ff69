source $::env(FLOW_DIR)/top/load_top.tcl

open_top_checkpoint $out/2_ports.odb
set block [ord::get_db_block]

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID

# The M7 straps are the top's power pins, where the chip grid feeds it.
define_pdn_grid -name top -voltage_domains CORE -pins $mesh_vertical_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer $band_strap_layer -width $band_strap_width -spacing $band_strap_spacing \
  -pitch $band_strap_pitch -offset $band_strap_offset
add_pdn_stripe -grid top -layer $mesh_horizontal_layer -width $mesh_horizontal_width -spacing $mesh_horizontal_spacing \
  -pitch $mesh_horizontal_pitch -offset $mesh_horizontal_offset
add_pdn_stripe -grid top -layer $mesh_vertical_layer -width $mesh_vertical_width -spacing $mesh_vertical_spacing \
  -pitch $mesh_vertical_pitch -offset $mesh_vertical_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers [list M2 $band_strap_layer]
add_pdn_connect -grid top -layers [list $band_strap_layer $mesh_horizontal_layer]
add_pdn_connect -grid top -layers [list $mesh_horizontal_layer $mesh_vertical_layer] -cut_pitch $mesh_cut_pitch

# LANES

# Each lane's M5 power pins meet the M6 straps that cross it.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master
add_pdn_connect -grid lanes -layers [list $band_strap_layer $mesh_horizontal_layer]

# CE SRAMS

# Each SRAM gets M5 straps of its own, placed from its origin, so that none
# ends on the edge of its M4 rails where no via would fit. The band straps
# stop around it.
define_pdn_grid -name ce_stores -voltage_domains CORE -macro -cells $ce_store_master -grid_over_boundary
add_pdn_stripe -grid ce_stores -layer $band_strap_layer -width $band_strap_width -spacing $band_strap_spacing \
  -pitch $band_strap_pitch -offset $ce_store_strap_offset
add_pdn_connect -grid ce_stores -layers [list M4 $band_strap_layer]
add_pdn_connect -grid ce_stores -layers [list $band_strap_layer $mesh_horizontal_layer]

pdngen

# CHECK

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/3_pdn_$net.rpt
}

set report [open $out/3_pdn.rpt w]
foreach net {VDD VSS} {
  set counts [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr counts [[$box getTechLayer] getName]
      }
    }
  }
  puts $report "$net shapes by layer: $counts"
}
close $report

write_db $out/3_pdn.odb
