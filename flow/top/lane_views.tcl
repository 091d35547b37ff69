source $::env(FLOW_DIR)/load.tcl

# One view per session: the abstract, or the timing model at one corner. With
# several corners loaded, every model would get the slow clock-to-output.
set view $::env(VIEW)
set views $::env(VIEWS)
set source $::env(VIEW_SOURCE)
file mkdir $views
set name fde_lane

# Placed or final database
set stage [expr {$source eq "placed" ? "5_place" : $::env(FINAL_STAGE)}]
read_db $out/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# ABSTRACT

if {$view eq "abstract"} {
  # Every signal pin must sit on the outline, and the supply pins on the straps.
  foreach bterm [$block getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {[[$box getTechLayer] getName] ne $strap_layer} {
        error "supply pin [$bterm getName] is on [[$box getTechLayer] getName], not $strap_layer"
      }
    } elseif {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax] &&
              [$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} {
      error "pin [$bterm getName] is not on the lane's outline"
    }
  }

  # A placed lane's signal layers are still empty. The top must keep off them
  # all the same: every layer up to the lane's top routing layer is blocked
  # over the whole outline.
  set top_level [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_level} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  exit
}

# TIMING MODEL

# The lane's SDC leaves clk_core and fclk without a driving cell while
# lane_view_export is set, since the model would count it into every arc.
set ::lane_view_export 1
foreach lib [concat [cell_libs $vt_list $view] [macro_libs $macro_masters]] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

# The placed lane has no clock tree yet, and a model of its bare clock nets
# puts 8 ns of insertion on clk_core. A tree is built in this session only,
# with the clock wire on M5, so that the model carries the insertion and
# clock-to-output of a buffered tree. The lane database is not changed.
# Threshold voltages that the lane keeps for timing repair stay out of the
# tree, as in the lane's own flow.
if {$source eq "placed"} {
  read_constraints $::env(SDC)
  set_dont_use $dont_use
  if {[info exists repair_vt_list]} {
    foreach vt $repair_vt_list {
      set_dont_use [get_lib_cells *[cell_suffix $vt]]
    }
  }
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -root_buf BUFx12f_ASAP7_75t_R -sink_clustering_enable
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_constraints $::env(SDC) 1
  read_spef $out/$stage.spef
}

# The top reads the mean arrival at the lane's registers from this report
# and clocks its own registers that late before its tree is built.
set tag [string tolower [dict get $corner_tag $view]]
set report [open $views/${name}_$tag.rpt w]
foreach clock [all_clocks] {
  puts $report [format "mean arrival %s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $report
tee -file $views/${name}_$tag.rpt -append -quiet {report_clock_latency}
tee -file $views/${name}_$tag.rpt -append -quiet {report_worst_slack -max}
tee -file $views/${name}_$tag.rpt -append -quiet {report_worst_slack -min}
write_timing_model -library_name ${name}_$tag -cell_name $design $views/${name}_$tag.model.lib

# OCV IN THE MODEL

# write_timing_model leaves out the SDC's timing derates, which the top does
# not apply inside the lane either. Each check and clock-to-output arc gets
# the difference between its value on the worst paths of its port and edges
# timed with the derates and timed without them: the late side for setup and
# clock to output, the early side for hold. A clock-to-output table is scaled
# by the ratio of the two instead, since it is timed at the SDC's load only
# and the derate scales the delay at every load.
proc model_arcs {file} {
  set arcs [dict create]
  set edge ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge] ||
              [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set edge ""
    } elseif {$edge ne "" && [regexp {^(setup|hold|rising_edge|falling_edge)} $type] &&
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
  error "no clock on lane pin $pin"
}

# The arc's value in ps on the worst of its paths, or an empty string if it
# has none. The SDC's port budgets count from a register's clock pin, whose
# derated latency is no part of a lane path in the top, so the value is taken
# from the path's own parts: from the input pin to the register, less the
# capturing clock's latency, plus the check, or from the clock pin to the
# output pin.
proc arc_value {arc} {
  lassign $arc pin related type edge
  set clock [clock_of_pin $related]
  if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge]} {
    set clock_edge [expr {$clock_edge eq "rising" ? "rise" : "fall"}]
    set ends [find_timing_paths -${edge}_from [get_ports $pin] -${clock_edge}_to $clock \
      -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 10 -endpoint_path_count 1]
  } else {
    set clock_edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
    set ends [find_timing_paths -${clock_edge}_from $clock -${edge}_to [get_ports $pin] \
      -path_delay max -group_path_count 10 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    if {$type in {rising_edge falling_edge}} {
      set value [$end data_arrival_time]
    } elseif {$check eq "setup"} {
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

suppress_message STA 1010
set arcs [model_arcs $views/${name}_$tag.model.lib]
set derated [dict create]
dict for {arc model_value} $arcs {
  dict set derated $arc [arc_value $arc]
}
sta::unset_timing_derate
set added [dict create]
set scales [dict create]
set unmatched {}
set report [open $views/${name}_$tag.rpt a]
puts $report "\nderate added to the model's arcs (ps), with the model's value (at the least load for clock to output) and the one timed here without derates"
dict for {arc model_value} $arcs {
  set plain [arc_value $arc]
  if {$plain eq "" || [dict get $derated $arc] eq ""} {
    lappend unmatched $arc
    continue
  }
  set delta [expr {[dict get $derated $arc] - $plain}]
  dict set added $arc $delta
  dict set scales $arc [expr {[dict get $derated $arc] / $plain}]
  puts $report [format "%-24s %-10s %-14s %-5s %7.2f %10s %10.2f" {*}$arc $delta $model_value $plain]
}
close $report
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] model arcs have no path to time, first: [lrange $unmatched 0 4]"
}

# VIEW

# The arcs hold for the sharp edge of the lane SDC's driving cell, and the
# model gives the input pins no slew limit, so none would be checked in the
# top. Every input pin gets view_pin_max_transition.
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
set model [open $views/${name}_$tag.model.lib]
set view [open $views/${name}_$tag.lib w]
set pin ""
set rewritten 0
foreach line [split [string trimright [read $model] \n] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
    set edge ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge] ||
            [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set edge ""
  } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
    set line "${indent}comment                        : \"lane_views.tcl: write_timing_model with the lane SDC's derates added to check and clock-to-output arcs\";"
  } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers] && $edge ne "" &&
            [dict exists $added [list $pin $related $type $edge]]} {
    set delta [dict get $added [list $pin $related $type $edge]]
    set shifted {}
    foreach number [split $numbers ,] {
      if {$type in {rising_edge falling_edge}} {
        set number [expr {[string trim $number] * [dict get $scales [list $pin $related $type $edge]]}]
      } else {
        set number [expr {[string trim $number] + $delta}]
      }
      lappend shifted [format %.5f $number]
    }
    set line "${indent}values(\"[join $shifted ,]\");"
    incr rewritten
  }
  puts $view $line
  if {$pin ni [concat {""} $supplies] && [regexp {^(\s*)direction\s*:\s*input;} $line -> indent]} {
    puts $view "${indent}max_transition : $view_pin_max_transition;"
  }
}
close $model
close $view
if {$rewritten != [dict size $arcs]} {
  error "$rewritten value lines rewritten for [dict size $arcs] model arcs"
}
