set flat_check clock_table
set flat_main [info script]
source [file join [file dirname [info script]] flat_timing.tcl]

# TABLE OF BOTH CORNERS

if {$corner eq ""} {
  set rows_folder $work
  source [file join [file dirname [info script]] clock_table_report.tcl]
}

# ARRIVALS

# The latest or earliest arrival of a rise or a fall at a pin, in ps, over
# every launch that reaches it
proc arrival {pin side edge} {
  set time [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no $side $edge arrival at [get_full_name $pin]"
  }
  return $time
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# The pin nearest the source on a path, of those inside the lane. A path's
# pins run from its end back to its source.
proc first_in_lane {pins lane} {
  set found ""
  foreach pin $pins {
    if {[string match $lane/* [get_full_name $pin]]} {
      set found $pin
    }
  }
  return $found
}

if {[llength $dropped] > 0} {
  fail $check "[llength $dropped] constraints dropped in the flat design at $corner, first: [lindex $dropped 0]"
}
set rows {}
if {!$tree_built} {
  lappend rows [list note "clocks are ideal in this session's checks, and the latencies are the network delays that the timer propagates all the same"]
}

# FCLK CAPTURE, ITEM 4

# Clock-to-data skew of a lane: for each capture flop and each data edge, the
# offset is the fclk latency from the top's fclk pin to the flop's clock pin
# at its active edge, less the data delay from the top's adc data pin to the
# flop's D pin. The skew is the spread of the 64 offsets over the lane's 32
# flops, taken once with late and once with early arrivals throughout, and
# the larger of the two is kept. The top route's share is the same spread
# with each path cut at its first cell pin inside the lane, so it includes
# the short lane wire from the lane pin to that cell. The insertion is the
# largest late fclk latency over the 32 flops.
foreach lane $lane_instances {
  regexp {(\d+)$} $lane -> index
  set clock [get_clocks fclk$index]
  set clock_port [get_property $clock sources]
  if {[get_full_name $clock_port] ne "adc${index}_fclk"} {
    fail $check "fclk$index starts at [get_full_name $clock_port], not at adc${index}_fclk"
  }
  # A search from the ports would rerun the whole timing graph with a
  # filter, so the flops are found by fanout and the paths by their ends.
  set capture_pins [get_fanout -from [get_ports adc${index}_data*] -flat -endpoints_only]
  if {[llength $capture_pins] != 32} {
    fail $check "adc${index}_data reaches [llength $capture_pins] endpoints, not 32 capture flops"
  }
  set path_ends [find_timing_paths -to $capture_pins -path_delay max -group_path_count 100 -endpoint_path_count 1]
  set flops {}
  foreach path_end $path_ends {
    set data_pin [$path_end pin]
    if {![string match $lane/* [get_full_name $data_pin]] || [dict exists $flops [get_full_name $data_pin]]} {
      fail $check "adc${index}_data reaches [get_full_name $data_pin], which is no capture flop of $lane"
    }
    set data_pins [[$path_end path] pins]
    set clock_pins [[$path_end target_clk_path] pins]
    if {![string match "adc${index}_data*" [get_full_name [lindex $data_pins end]]]
        || [get_name [$path_end target_clk]] ne "fclk$index"} {
      fail $check "the path to [get_full_name $data_pin] starts at [get_full_name [lindex $data_pins end]] and is\
 captured by [get_name [$path_end target_clk]], not adc${index}_data and fclk$index"
    }
    set edge [dict get {^ rise v fall} [[$path_end target_clk_edge] transition]]
    set data_entry [first_in_lane $data_pins $lane]
    set clock_entry [first_in_lane $clock_pins $lane]
    if {$clock_entry eq ""} {
      set clock_entry [lindex $clock_pins 0]
    }
    dict set flops [get_full_name $data_pin] [list $data_pin [lindex $data_pins end] $data_entry \
      [lindex $clock_pins 0] $clock_entry $edge]
  }
  elapsed "$lane capture paths found"
  if {[dict size $flops] != 32} {
    fail $check "adc${index}_data reaches [dict size $flops] flops in $lane, not 32"
  }

  set insertion 0.0
  set capture_skew 0.0
  set top_route_skew 0.0
  foreach side {max min} {
    set offsets {}
    set top_offsets {}
    dict for {name flop} $flops {
      lassign $flop data_pin data_port data_entry clock_pin clock_entry edge
      set clock_time [arrival $clock_port $side $edge]
      set latency [expr {[arrival $clock_pin $side $edge] - $clock_time}]
      set clock_top [expr {[arrival $clock_entry $side $edge] - $clock_time}]
      if {$side eq "max"} {
        set insertion [expr {max($insertion, $latency)}]
      }
      foreach data_edge {rise fall} {
        set data_time [arrival $data_port $side $data_edge]
        set delay [expr {[arrival $data_pin $side $data_edge] - $data_time}]
        set delay_top [expr {[arrival $data_entry $side $data_edge] - $data_time}]
        lappend offsets [expr {$latency - $delay}]
        lappend top_offsets [expr {$clock_top - $delay_top}]
      }
    }
    set capture_skew [expr {max($capture_skew, [spread $offsets])}]
    set top_route_skew [expr {max($top_route_skew, [spread $top_offsets])}]
  }
  elapsed "$lane capture measured"
  dict set lane_values $lane [dict create fclk_insertion $insertion capture_skew $capture_skew \
    top_route_skew $top_route_skew]
}

# CLK_CORE, ITEM 5

# Every flop and latch on clk_core, macros left out, with its partition. The
# latency is the late arrival at the register's active edge less that of the
# same edge at the clk_core pin.
set macros [lsort -unique [concat $macro_masters $lane_macros]]
set core_clock [get_clocks clk_core]
set core_port [get_property $core_clock sources]
set stream [open $work/$corner.latencies w]
foreach edge {rise fall} {
  set port_time [arrival $core_port max $edge]
  foreach pin [all_registers -${edge}_clock $core_clock -clock_pins] {
    set name [get_full_name $pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
      continue
    }
    set partition top
    regexp {^([^/]+)/} $name -> partition
    if {$partition ni $lane_instances} {
      set partition top
    }
    puts $stream [list $partition $edge [format %.3f [expr {[arrival $pin max $edge] - $port_time}]] $name]
  }
}
close $stream
elapsed "clk_core latencies written to $work/$corner.latencies"

# ROWS

foreach lane $lane_instances {
  lappend rows [list lane $lane [dict get $lane_values $lane]]
}
set stream [open $work/$corner.rows w]
foreach row $rows {
  puts $stream $row
  puts "row $corner $row"
}
close $stream
elapsed "clock table measured"
puts "DONE $check: $corner rows written to $work/$corner.rows"
