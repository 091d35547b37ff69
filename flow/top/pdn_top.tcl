source $::env(FLOW_DIR)/top/load_top.tcl

open_top_checkpoint $out/2_ports.odb
set block [ord::get_db_block]

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP KEEP-OUTS

# Temporary M5 obstructions steer the band straps clear of the lanes' south
# pins and of the ADC bundles, which climb straight from the die edge into
# the lanes on M5. They are removed once the grid is in, so that the router
# may use the space.
set strap_layer [[ord::get_db_tech] findLayer $band_strap_layer]
set strap_keepouts {}
foreach name $lane_instances {
  set lane [$block findInst $name]
  set box [$lane getBBox]
  lappend strap_keepouts [odb::dbObstruction_create $block $strap_layer \
    [$box xMin] [expr {[$box yMin] - [dbu $lane_pin_access]}] [$box xMax] [$box yMin]]

  set bundle_x1 [$box xMax]
  set bundle_x2 [$box xMin]
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "fclk" || [string match {adc_data*} $pin]} {
      set pin_box [$iterm getBBox]
      set bundle_x1 [expr {min($bundle_x1, [$pin_box xMin])}]
      set bundle_x2 [expr {max($bundle_x2, [$pin_box xMax])}]
    }
  }
  if {$bundle_x1 >= $bundle_x2} {
    error "$name has no ADC pins"
  }
  lappend strap_keepouts [odb::dbObstruction_create $block $strap_layer \
    [expr {$bundle_x1 - [dbu $adc_bundle_clearance]}] [[$block getDieArea] yMin] \
    [expr {$bundle_x2 + [dbu $adc_bundle_clearance]}] [$box yMin]]
}

# TOP GRID

# The M7 straps are the top's power pins, where the chip grid feeds it.
define_pdn_grid -name top -voltage_domains CORE -pins $mesh_vertical_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer $band_strap_layer -width $band_strap_width -spacing $band_strap_spacing \
  -pitch $band_strap_pitch -offset $band_strap_offset

# Lane 4's ADC buffers sit between the keep-out and their bundle, out of
# reach of every regular strap, so one more pair stands on the keep-out's
# east edge.
set core_x [microns [[$block getCoreArea] xMin]]
set keepout_east [expr {[microns [[$block getDieArea] dx]] / 2.0 + $keepout_offset + $keepout_width / 2.0}]
set edge_pair_offset [expr {$keepout_east + $keepout_strap_gap + $band_strap_width / 2.0 - $core_x}]
add_pdn_stripe -grid top -layer $band_strap_layer -width $band_strap_width -spacing $band_strap_spacing \
  -pitch $band_strap_pitch -offset $edge_pair_offset -number_of_straps 1

add_pdn_stripe -grid top -layer $mesh_horizontal_layer -width $mesh_horizontal_width -spacing $mesh_horizontal_spacing \
  -pitch $mesh_horizontal_pitch -offset $mesh_horizontal_offset
add_pdn_stripe -grid top -layer $mesh_vertical_layer -width $mesh_vertical_width -spacing $mesh_vertical_spacing \
  -pitch $mesh_vertical_pitch -offset $mesh_vertical_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers [list M2 $band_strap_layer]
add_pdn_connect -grid top -layers [list $band_strap_layer $mesh_horizontal_layer]
add_pdn_connect -grid top -layers [list $mesh_horizontal_layer $mesh_vertical_layer] -cut_pitch $mesh_cut_pitch

# LANES

# Each lane gets M6 straps of its own, placed from its origin, which cross
# all of its M5 power pins and join the M7 straps above.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master -grid_over_boundary
add_pdn_stripe -grid lanes -layer $mesh_horizontal_layer -width $lane_mesh_width -spacing $lane_mesh_spacing \
  -pitch $lane_mesh_pitch -offset $lane_mesh_offset
add_pdn_connect -grid lanes -layers [list $band_strap_layer $mesh_horizontal_layer]
add_pdn_connect -grid lanes -layers [list $mesh_horizontal_layer $mesh_vertical_layer] -cut_pitch $mesh_cut_pitch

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

foreach obstruction $strap_keepouts {
  odb::dbObstruction_destroy $obstruction
}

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
