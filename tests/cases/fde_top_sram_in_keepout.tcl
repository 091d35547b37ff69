# Lane 4's CE SRAM moved 2 um into the PLL keep-out on a copy of the top's
# buffered floorplan, which check_floorplan_top must refuse. The keep-out is 40 um wide
# and centred 20 um east of the die centre, so its west edge is the centre.
read_db $::env(IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_west [expr {([$die xMin] + [$die xMax]) / 2}]
set inst [$block findInst u_ce_store4.u_macro]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$keepout_west + 2 * [$block getDbUnitsPerMicron]}] [lindex [$inst getLocation] 1]
$inst setPlacementStatus FIRM
write_db $::env(OUT)/2_ports.odb
