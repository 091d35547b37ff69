# Inputs when run alone
if {![info exists rows_folder]} {
  set check clock_table
  set failed {}
  set rows_folder $::env(CLOCK_ROWS)
  set work $::env(FLAT_WORK)
  file mkdir $work
}

# The specification's limits and R10, in ps
set limits {
  fclk_insertion 350
  capture_skew 50
  top_route_skew 15
  core_insertion 590
  core_skew 100
  core_balance 50
}
set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7 top}
set lanes [lrange $partitions 0 end-1]
set table_file $work/clock_table.txt

proc table_line {corner name values} {
  set cells {}
  foreach key {fclk_insertion capture_skew top_route_skew core_insertion core_earliest core_mean core_registers
               core_skew} {
    if {[dict exists $values $key]} {
      lappend cells [format [expr {$key eq "core_registers" ? "%9d" : "%9.1f"}] [dict get $values $key]]
    } else {
      lappend cells [format "%9s" -]
    }
  }
  return [format "%-6s %-8s %s" $corner $name [join $cells " "]]
}

proc file_lines {file} {
  set stream [open $file]
  set text [string trim [read $stream]]
  close $stream
  return [split $text \n]
}

proc register_text {register} {
  lassign $register latency name edge
  return [format "%s (%s) at %.1f ps" $name $edge $latency]
}

# TABLE OF BOTH CORNERS

set failures {}
set items {}
set lines {}
lappend lines "Flat clock table, items 4 and 5 and R10, in ps. Item 4: fclk insertion and clock-to-data skew over"
lappend lines "each lane's 32 capture flops, with the top route's share of that skew. Item 5: clk_core latency at"
lappend lines "each partition's registers (latest, earliest, mean, count) and the partition's skew, the largest"
lappend lines "latency difference between one of its registers and a register of another partition. R10: the"
lappend lines "balance of means, the top's mean latency against the mean of the eight lanes' means."
lappend lines ""
lappend lines [format "%-6s %-8s %9s %9s %9s %9s %9s %9s %9s %9s  %s" corner part fclk_ins capt_skew top_route \
  core_ins core_earl core_mean core_regs core_skew result]
foreach corner_name {slow fast} {
  set rows_file $rows_folder/$corner_name.rows
  set latency_file $rows_folder/$corner_name.latencies
  if {$corner_name in $failed} {
    lappend failures "$corner_name session failed, see $rows_folder/$corner_name.log"
    continue
  }
  set missing 0
  foreach file [list $rows_file $latency_file] {
    if {![file readable $file]} {
      lappend failures "missing $file"
      set missing 1
    }
  }
  if {$missing} {
    continue
  }

  # Item 4 rows: lane NAME VALUES, note TEXT
  set values [dict create]
  foreach row [file_lines $rows_file] {
    switch -- [lindex $row 0] {
      lane {
        lassign $row kind name lane_values
        if {$name ni $lanes || [llength $row] != 3} {
          lappend failures "$rows_file: unparsed line: $row"
          continue
        }
        dict set values $name $lane_values
      }
      note {
        lappend lines "$corner_name note: [lindex $row 1]"
      }
      default {
        lappend failures "$rows_file: unparsed line: $row"
      }
    }
  }

  # Item 5 latencies: PARTITION EDGE LATENCY PIN
  set registers [dict create]
  set earliest [dict create]
  set latest [dict create]
  set unparsed {}
  foreach line [file_lines $latency_file] {
    if {[catch {llength $line} count] || $count != 4} {
      lappend unparsed $line
      continue
    }
    lassign $line partition edge latency pin
    if {$partition ni $partitions || $edge ni {rise fall} || ![string is double -strict $latency]} {
      lappend unparsed $line
      continue
    }
    dict lappend registers $partition [list $latency $pin $edge]
  }
  if {[llength $unparsed] > 0} {
    lappend failures "$latency_file: [llength $unparsed] unparsed lines, first: [lindex $unparsed 0]"
  }

  set complete 1
  foreach partition $partitions {
    if {$partition ne "top" && ![dict exists $values $partition]} {
      lappend failures "$rows_file: no row for $partition"
      set complete 0
    }
    if {![dict exists $registers $partition]} {
      lappend failures "$latency_file: no clk_core register in $partition"
      set complete 0
      continue
    }
    set sorted [lsort -real -index 0 [dict get $registers $partition]]
    set latencies {}
    foreach register $sorted {
      lappend latencies [lindex $register 0]
    }
    dict set earliest $partition [lindex $sorted 0]
    dict set latest $partition [lindex $sorted end]
    dict set values $partition core_insertion [lindex $latencies end]
    dict set values $partition core_earliest [lindex $latencies 0]
    dict set values $partition core_mean [expr {double([tcl::mathop::+ {*}$latencies]) / [llength $latencies]}]
    dict set values $partition core_registers [llength $latencies]
  }
  if {!$complete} {
    continue
  }

  # Over every pair of registers in two partitions, the largest difference is
  # the latest register of one less the earliest of the other.
  set pairs [dict create]
  foreach partition $partitions {
    set skew ""
    foreach other $partitions {
      if {$other eq $partition} {
        continue
      }
      foreach {late early} [list $partition $other $other $partition] {
        set late_register [dict get $latest $late]
        set early_register [dict get $earliest $early]
        set difference [expr {[lindex $late_register 0] - [lindex $early_register 0]}]
        if {$skew eq "" || $difference > $skew} {
          set skew $difference
          dict set pairs $partition [list $late_register $early_register]
        }
      }
    }
    dict set values $partition core_skew $skew
  }

  # Balance of means (R10)
  set lane_means {}
  foreach lane $lanes {
    lappend lane_means [dict get $values $lane core_mean]
  }
  set lanes_mean [expr {[tcl::mathop::+ {*}$lane_means] / [llength $lane_means]}]
  set balance [expr {[dict get $values top core_mean] - $lanes_mean}]
  dict set values all core_balance [expr {abs($balance)}]

  # Judging
  set worst [dict create]
  set over [dict create]
  foreach name [concat $partitions all] {
    set keys [dict get {
      lane {fclk_insertion capture_skew top_route_skew core_insertion core_skew}
      top {core_insertion core_skew}
      all {core_balance}
    } [expr {$name in $lanes ? "lane" : $name}]]
    set result {}
    foreach key $keys {
      if {![dict exists $values $name $key] || ![string is double -strict [dict get $values $name $key]]} {
        lappend failures "$rows_file: no $key for $name"
        continue
      }
      set value [dict get $values $name $key]
      if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value $name]
      }
      if {$value > [dict get $limits $key]} {
        dict lappend over $key $name
        lappend result $key
      }
    }
    set result [expr {[llength $result] > 0 ? "FAIL [join $result ,]" : "PASS"}]
    if {$name eq "all"} {
      lappend lines [format "%-6s %-8s balance of means, the top's mean less the lanes' mean: %.1f  %s" \
        $corner_name all $balance $result]
    } else {
      lappend lines "[table_line $corner_name $name [dict get $values $name]]  $result"
    }
  }
  lassign [dict get $worst core_skew] skew name
  lassign [dict get $pairs $name] late_register early_register
  lappend lines [format "%-6s %-8s skew across partitions %.1f, from %s to %s" $corner_name all $skew \
    [register_text $early_register] [register_text $late_register]]

  dict for {key limit} $limits {
    lassign [dict get $worst $key] value name
    switch -- $key {
      core_skew {
        set where "between [register_text $early_register] and [register_text $late_register]"
      }
      core_balance {
        set where "with the top's mean [expr {$balance < 0 ? "ahead of" : "after"}] the lanes' mean"
      }
      default {
        set where "in $name"
      }
    }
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
 clk_core skew across partitions [dict get $limits core_skew], balance of means [dict get $limits core_balance]."
lappend lines "" {*}$items
if {[llength $failures] > 0} {
  lappend lines "FAIL $check: [join $failures {, }]"
} else {
  lappend lines "PASS $check: items 4 and 5 and R10 met for every partition at the slow and the fast corner"
}
set stream [open $table_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
