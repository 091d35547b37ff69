source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/model_derate.tcl

# One view per session: the abstract, or the timing model at one corner. With
# several corners loaded, every model would get the slow clock-to-output.
set view $::env(VIEW)
set views $::env(VIEWS)
set source $::env(VIEW_SOURCE)
file mkdir $views
set name fde_lane

# Placed, routed (before the ECO) or final database
set stage [dict get [dict create placed 5_place routed 6_final final $::env(FINAL_STAGE)] $source]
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

# CLOCK EDGE AT THE LANE PINS

# The model's check arcs are scalars that hold the lane's clock insertion at
# the session's sharp clock edge. The top's edge at the lane pins is slower,
# which delays the lane's clock, so each hold arc also gets what that edge
# adds, timed with the derates at view_clock_slew. Setup arcs and clock to
# output stay at the sharp edge, which bounds setup at the lane's inputs from
# the other side.
suppress_message STA 1010
set hold_edge [dict create]
set hold_arcs [dict filter [model_arcs $views/${name}_$tag.model.lib] key {* * hold_* *}]
dict for {arc model_value} $hold_arcs {
  dict set hold_edge $arc [arc_value $arc]
}
foreach {port slews} $view_clock_slew {
  set_input_transition [dict get $slews $view] [get_ports $port]
}
set report [open $views/${name}_$tag.rpt a]
puts $report "\nhold added for the clock edge at the lane pins (ps)"
dict for {arc sharp} $hold_edge {
  set slow [arc_value $arc]
  if {$sharp eq "" || $slow eq ""} {
    error "hold arc $arc has no path to time at the clock pins' edge"
  }
  dict set hold_edge $arc [expr {max(0.0, $slow - $sharp)}]
  puts $report [format "%-24s %-10s %-14s %-5s %7.2f" {*}$arc [dict get $hold_edge $arc]]
}
close $report
foreach {port slews} $view_clock_slew {
  set_input_transition 0 [get_ports $port]
}

# OCV IN THE MODEL

set derates [model_derates $views/${name}_$tag.model.lib $views/${name}_$tag.rpt]
dict for {arc edge} $hold_edge {
  dict set derates $arc [expr {[dict get $derates $arc] + $edge}]
}

# VIEW

set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
write_view $views/${name}_$tag.model.lib $views/${name}_$tag.lib $derates \
  "lane_views.tcl: write_timing_model with the lane SDC's derates added to its check arcs" \
  $view_pin_max_transition $supplies
