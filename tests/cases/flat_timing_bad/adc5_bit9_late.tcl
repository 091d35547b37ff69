# The top's wire from the pin buffer of adc5_data[9] into lane 5 is set to
# 5 ns, so both capture flops of that bit fail setup at the slow corner.
set capture_pins [get_fanout -from [get_ports {adc5_data[9]}] -flat -endpoints_only]
set path_end [lindex [find_timing_paths -to $capture_pins -path_delay max -endpoint_path_count 1] 0]
if {$path_end eq ""} {
  error "no path from adc5_data\[9\]"
}

# Pins run from the endpoint back to the source. The lane's first pin is
# the last of the run inside the lane, and the top's driver comes next.
set pins [[$path_end path] pins]
set entry ""
foreach pin $pins {
  if {![string match u_lane5/* [get_full_name $pin]]} {
    break
  }
  set entry $pin
}
set driver [lindex $pins [expr {[lsearch -exact $pins $entry] + 1}]]
if {$entry eq "" || $driver eq ""} {
  error "the path from adc5_data\[9\] does not enter u_lane5 from the top"
}
set_assigned_delay -net -from $driver -to $entry 5000
puts "case: 5000 ps on the net from [get_full_name $driver] to [get_full_name $entry]"
puts "case endpoint [get_full_name [$path_end pin]]"
