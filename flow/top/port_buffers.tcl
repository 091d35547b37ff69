source $::env(FLOW_DIR)/top/load_top.tcl
source $::env(FLOW_DIR)/top/buffer_port.tcl

open_top_checkpoint $out/2_floorplan.odb
set block [ord::get_db_block]

# BUFFERS

# The top's own scan ports get theirs after stitching, once the chains have
# replaced the RTL's tie-offs.
set later [concat $scan_in_ports $scan_out_ports]
index_rows
set buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $later} {
    continue
  }
  lappend buffers [list [$bterm getName] [buffer_port $bterm FIRM]]
}

# REPORT

set report [open $out/2_ports.rpt w]
set farthest 0.0
foreach entry $buffers {
  lassign $entry name buffer
  set pin [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set box [$buffer getBBox]
  set distance [microns [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2) +
                               abs(([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]]
  set farthest [expr {max($farthest, $distance)}]
  puts $report [format "%-20s %-22s %8.3f %8.3f %6.3f" $name [[$buffer getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] $distance]
}
puts $report [format "buffers      %d, farthest %.3f um from its pin" [llength $buffers] $farthest]
puts $report "later        [llength $later] scan ports, after stitching"
close $report
if {$farthest > $port_buffer_reach} {
  error [format "a port buffer sits %.3f um from its pin, more than %.1f um" $farthest $port_buffer_reach]
}

write_db $out/2_ports.odb
