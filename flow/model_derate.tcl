# MODEL ARCS

# write_timing_model leaves out the SDC's timing derates. A session that reads
# the model, as the top does, derates its clock-to-output arcs with its own
# cell delay derate, as it does every cell's, and leaves its check arcs alone
# (the top's SDC derates the checks of the SRAMs only). Each check arc gets
# the difference between its value on the worst paths of its port and edge
# timed with the derates and timed without them: the late side for setup, the
# early side for hold. Clock-to-output arcs stay as written, because a table
# scaled here would be derated twice on the late side (1.05 x 1.05) and lose
# the early derate (1.05 x 0.95) in that session.
proc model_arcs {file} {
  set arcs [dict create]
  set edge ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set edge ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type combinational
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^(setup|hold)_} $type] &&
              [regexp {^\s*values\("([^"]*)"\);$} $line -> value]} {
      dict set arcs [list $pin $related $type $edge] [lindex [split $value ,] 0]
      set edge ""
    }
  }
  close $channel
  return $arcs
}

proc clock_of_pin {pin} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $pin} {
        return $clock
      }
    }
  }
  error "no clock on pin $pin"
}

# The arc's value in ps on the worst of its paths, or an empty string if it
# has none. The SDC's port budgets count from a register's clock pin, whose
# derated latency is no part of a lane path in the top, so the value is taken
# from the path's own parts: from the input pin to the register, less the
# capturing clock's latency, plus the check.
proc arc_value {arc} {
  lassign $arc pin related type edge
  regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge
  set clock_edge [expr {$clock_edge eq "rising" ? "rise" : "fall"}]
  set ends [find_timing_paths -${edge}_from [get_ports $pin] -${clock_edge}_to [clock_of_pin $related] \
    -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 10 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    if {$check eq "setup"} {
      set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
    } else {
      set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
    }
    if {$worst eq "" || $value * 1e12 > $worst} {
      set worst [expr {$value * 1e12}]
    }
  }
  return $worst
}

# DERATES

# Every check arc of the model timed with the session's derates and again
# without them, as a dictionary of arc to the added ps. The derates stay unset
# on return, so the session times nothing further.
proc model_derates {model report_file} {
  suppress_message STA 1010
  set arcs [model_arcs $model]
  set derated [dict create]
  dict for {arc model_value} $arcs {
    dict set derated $arc [arc_value $arc]
  }
  sta::unset_timing_derate

  set derates [dict create]
  set unmatched {}
  set report [open $report_file a]
  puts $report "\nderate added to the model's check arcs (ps), with the model's value and the one timed here without derates"
  dict for {arc model_value} $arcs {
    set plain [arc_value $arc]
    if {$plain eq "" || [dict get $derated $arc] eq ""} {
      lappend unmatched $arc
      continue
    }
    set delta [expr {[dict get $derated $arc] - $plain}]
    dict set derates $arc $delta
    puts $report [format "%-24s %-10s %-14s %-5s %7.2f %10s %10.2f" {*}$arc $delta $model_value $plain]
  }
  close $report
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] model arcs have no path to time, first: [lrange $unmatched 0 4]"
  }
  return $derates
}

# VIEW

# The model with the derates added to its check tables. The arcs hold for the
# sharp edge of the SDC's driving cell, and the model gives the input pins no
# slew limit, so none would be checked where it is read. Every input pin other
# than a supply gets max_transition.
proc write_view {model view derates comment max_transition supplies} {
  set input [open $model]
  set output [open $view w]
  set pin ""
  set edge ""
  set rewritten 0
  foreach line [split [string trimright [read $input] \n] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set edge ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type combinational
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
      set line "${indent}comment                        : \"$comment\";"
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers] && $edge ne "" &&
              [dict exists $derates [list $pin $related $type $edge]]} {
      set delta [dict get $derates [list $pin $related $type $edge]]
      set shifted {}
      foreach number [split $numbers ,] {
        lappend shifted [format %.5f [expr {[string trim $number] + $delta}]]
      }
      set line "${indent}values(\"[join $shifted ,]\");"
      incr rewritten
    }
    puts $output $line
    if {$pin ni [concat {""} $supplies] && [regexp {^(\s*)direction\s*:\s*input;} $line -> indent]} {
      puts $output "${indent}max_transition : $max_transition;"
    }
  }
  close $input
  close $output
  if {$rewritten != [dict size $derates]} {
    error "$rewritten value lines rewritten for [dict size $derates] model arcs"
  }
}
