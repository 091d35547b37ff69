source $::env(FLOW_DIR)/load.tcl

open_checkpoint $out/2_floorplan.odb

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

# Denser pairs over the west macro column, so that every M4 rail of its
# SRAMs meets several straps of each net. They run the full core height and
# become pins like the rest.
add_pdn_stripe -grid core -layer $strap_layer -width $column_strap_width -spacing $column_strap_spacing \
  -pitch $column_strap_pitch -offset $column_strap_offset -number_of_straps $column_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# MACRO GRID

# The core straps run on over the macros and meet their M4 supply rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters
add_pdn_connect -grid macros -layers [list M4 $strap_layer]

pdngen

# CHECK

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/3_pdn_$net.rpt
}

set report [open $out/3_pdn.rpt w]
set core_width [microns [[[ord::get_db_block] getCoreArea] dx]]
foreach net {VDD VSS} {
  set straps 0
  set covered 0.0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
        incr straps
        set covered [expr {$covered + [microns [$box getDX]]}]
      }
    }
  }
  puts $report [format "%-4s %s straps %d, %.2f um wide in all, %.1f%% of the core width" \
    $net $strap_layer $straps $covered [expr {100.0 * $covered / $core_width}]]
}
close $report

write_db $out/3_pdn.odb
