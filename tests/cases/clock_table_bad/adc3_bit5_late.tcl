# The top's wire from the pin buffer of adc3_data[5] into lane 3 is set to
# 60 ps, about 55 ps more than it has, at both edges and both corners.
set capture_pins [get_fanout -from [get_ports {adc3_data[5]}] -flat -endpoints_only]
set path_end [lindex [find_timing_paths -to $capture_pins -path_delay max -endpoint_path_count 1] 0]
if {$path_end eq ""} {
  error "no path from adc3_data\[5\]"
}

# Pins run from the endpoint back to the source. The lane's first pin is
# the last of the run inside the lane, and the top's driver comes next.
set pins [[$path_end path] pins]
set entry ""
foreach pin $pins {
  if {![string match u_lane3/* [get_full_name $pin]]} {
    break
  }
  set entry $pin
}
set driver [lindex $pins [expr {[lsearch -exact $pins $entry] + 1}]]
if {$entry eq "" || $driver eq ""} {
  error "the path from adc3_data\[5\] does not enter u_lane3 from the top"
}
set_assigned_delay -net -from $driver -to $entry 60
puts "case: 60 ps on the net from [get_full_name $driver] to [get_full_name $entry]"
