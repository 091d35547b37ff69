set flat_check clock_table
set flat_main [info script]
source [file join [file dirname [info script]] flat_timing.tcl]

# The specification's limits, in ps
set limits {
  fclk_insertion 350
  capture_skew 50
  top_route_skew 15
  core_insertion 590
  core_skew 100
}
set table_file $work/clock_table.txt

# TABLE OF BOTH CORNERS

proc table_line {corner name values} {
  set cells {}
  foreach key {fclk_insertion capture_skew top_route_skew core_insertion core_mean core_registers} {
    if {[dict exists $values $key]} {
      lappend cells [format [expr {$key eq "core_registers" ? "%9d" : "%9.1f"}] [dict get $values $key]]
    } else {
      lappend cells [format "%9s" -]
    }
  }
  return [format "%-6s %-8s %s" $corner $name [join $cells " "]]
}

# Rows from a corner's session: lane NAME VALUES, top VALUES, skew VALUE,
# note TEXT. Each item of each corner gives one line, with its worst figure
# and the partitions over the limit.
if {$corner eq ""} {
  set failures {}
  set items {}
  set lines {}
  lappend lines "Flat clock table, items 4 and 5, in ps: fclk insertion and clock-to-data skew over each lane's"
  lappend lines "32 capture flops, with the top route's share of that skew, and clk_core insertion (max) and mean"
  lappend lines "latency over each partition's registers. The skew across partitions is the spread of the nine"
  lappend lines "partitions' mean clk_core latencies."
  lappend lines ""
  lappend lines [format "%-6s %-8s %9s %9s %9s %9s %9s %9s  %s" corner part fclk_ins capt_skew top_route \
    core_ins core_mean core_regs result]
  foreach corner_name {slow fast} {
    set rows_file $work/$corner_name.rows
    if {$corner_name in $failed || ![file readable $rows_file]} {
      lappend failures "$corner_name session failed, see $work/$corner_name.log"
      continue
    }
    set stream [open $rows_file]
    set rows [split [string trim [read $stream]] \n]
    close $stream
    set parts {}
    set worst [dict create]
    set over [dict create]
    foreach row $rows {
      switch -- [lindex $row 0] {
        lane {
          lassign $row kind name values
          set keys {fclk_insertion capture_skew top_route_skew core_insertion}
        }
        top {
          lassign $row kind values
          set name top
          set keys {core_insertion}
        }
        skew {
          lassign $row kind value
          set name all
          set values [dict create core_skew $value]
          set keys {core_skew}
        }
        note {
          lappend lines "$corner_name note: [lindex $row 1]"
          continue
        }
        default {
          lappend failures "$rows_file: unparsed line: $row"
          continue
        }
      }
      set result {}
      foreach key $keys {
        if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
          lappend failures "$rows_file: no $key for $name"
          continue
        }
        set value [dict get $values $key]
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value $name]
        }
        if {$value > [dict get $limits $key]} {
          dict lappend over $key $name
          lappend result $key
        }
      }
      lappend parts $name
      set result [expr {[llength $result] > 0 ? "FAIL [join $result ,]" : "PASS"}]
      if {$kind eq "skew"} {
        lappend lines [format "%-6s %-8s clk_core skew across partitions %.1f  %s" $corner_name all $value $result]
      } else {
        lappend lines "[table_line $corner_name $name $values]  $result"
      }
    }
    if {[lsort $parts] ne [lsort {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7 top all}]} {
      lappend failures "$rows_file holds rows for [join $parts {, }], not for the 8 lanes, the top and the skew"
      continue
    }
    dict for {key limit} $limits {
      lassign [dict get $worst $key] value name
      set where [expr {$name eq "all" ? "across the nine partitions" : "in $name"}]
      if {[dict exists $over $key]} {
        set item [format "FAIL %s %s %s: worst %.1f ps %s, limit %s ps, over the limit in: %s" $check \
          $corner_name $key $value $where $limit [join [dict get $over $key] " "]]
        lappend failures "$corner_name $key"
      } else {
        set item [format "PASS %s %s %s: worst %.1f ps %s, limit %s ps" $check $corner_name $key $value $where $limit]
      }
      lappend items $item
    }
  }
  lappend lines ""
  lappend lines "Limits: fclk insertion [dict get $limits fclk_insertion], capture skew [dict get $limits capture_skew],\
 top route share [dict get $limits top_route_skew], clk_core insertion [dict get $limits core_insertion],\
 clk_core skew across partitions [dict get $limits core_skew]."
  lappend lines "" {*}$items
  if {[llength $failures] > 0} {
    lappend lines "FAIL $check: [join $failures {, }]"
  } else {
    lappend lines "PASS $check: items 4 and 5 met for every lane at the slow and the fast corner"
  }
  set stream [open $table_file w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  exit [expr {[llength $failures] > 0}]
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

# Every flop and latch on clk_core, macros left out, by partition. The
# latency is the late arrival at the register's active edge less that of the
# same edge at the clk_core pin. The skew across partitions is the spread of
# the nine partitions' mean latencies.
set macros [lsort -unique [concat $macro_masters $lane_macros]]
set core_clock [get_clocks clk_core]
set core_port [get_property $core_clock sources]
set latencies [dict create]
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
    dict lappend latencies $partition [expr {[arrival $pin max $edge] - $port_time}]
  }
}
elapsed "clk_core latencies measured"
set means {}
foreach partition [concat $lane_instances top] {
  if {![dict exists $latencies $partition]} {
    fail $check "no clk_core register found in $partition"
  }
  set values [dict get $latencies $partition]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend means $mean
  set core [dict create core_insertion [tcl::mathfunc::max {*}$values] core_mean $mean core_registers [llength $values]]
  if {$partition eq "top"} {
    set top_values $core
  } else {
    dict set lane_values $partition [dict merge [dict get $lane_values $partition] $core]
  }
}

# ROWS

foreach lane $lane_instances {
  lappend rows [list lane $lane [dict get $lane_values $lane]]
}
lappend rows [list top $top_values]
lappend rows [list skew [spread $means]]
set stream [open $work/$corner.rows w]
foreach row $rows {
  puts $stream $row
  puts "row $corner $row"
}
close $stream
elapsed "clock table measured"
puts "DONE $check: $corner rows written to $work/$corner.rows"
