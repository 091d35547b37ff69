source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/model_derate.tcl

# One view per session, from the database of the final stage. A timing model
# reads the views of its own corner alone, since with several corners loaded
# every model would get the slow clock-to-output.
set view $::env(VIEW)
set views $::env(HANDOFF_DIR)
set stage $::env(FINAL_STAGE)
file mkdir $views

foreach file [list $out/$stage.odb $out/$stage.spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}
read_db $out/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# ABSTRACT

if {$view eq "abstract"} {
  set covered [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]

  # The PLL keep-out stays open on every layer, so that the chip can place
  # into it. Its obstructions are taken out in this session only.
  if {[info exists keepout_width]} {
    set x1 [dbu [expr {[microns [$die dx]] / 2.0 + $keepout_offset - $keepout_width / 2.0}]]
    set x2 [expr {$x1 + [dbu $keepout_width]}]
    set y2 [expr {[$die yMin] + [dbu $keepout_height]}]
    set removed 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= [$die yMin] && [$box yMax] <= $y2} {
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
    if {$removed == 0} {
      error "no obstruction found in the keep-out [microns $x1] 0 [microns $x2] [microns $y2] um"
    }
    set covered [list \
      [list [$die xMin] [$die yMin] $x1 [$die yMax]] \
      [list $x2 [$die yMin] [$die xMax] [$die yMax]] \
      [list $x1 $y2 $x2 [$die yMax]]]
  }

  # Every implant layer and every routing layer up to the level's top one is
  # blocked over the outline. Layers above stay free for the chip.
  set top_level [[$tech findLayer $max_route_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "IMPLANT" || ($level >= 1 && $level <= $top_level)} {
      foreach box $covered {
        odb::dbObstruction_create $block $layer {*}$box
      }
    }
  }
  write_abstract_lef $views/$design.lef
  exit
}

# TIMING MODEL

set tag [string tolower [dict get $corner_tag $view]]
set libs [concat [cell_libs $vt_list $view] [macro_libs $macro_masters]]
if {[info exists lane_master]} {
  lappend libs $::env(LANE_HANDOFF)/${lane_master}_$tag.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_spef $out/$stage.spef

# Clock ports get no driving cell here, because write_timing_model would
# count its delay into every arc. The chip's own driver takes its place.
set clock_ports {}
rename ::set_driving_cell ::port_driving_cell
proc ::set_driving_cell {args} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $sources} {
      lappend kept $port
    } else {
      lappend ::clock_ports [get_full_name $port]
    }
  }
  if {[llength $kept] > 0} {
    ::port_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set failed [catch {read_constraints [list $::env(SDC)] 1} message]
rename ::set_driving_cell {}
rename ::port_driving_cell ::set_driving_cell
if {$failed} {
  error $message
}
puts "no driving cell on [lsort -unique $clock_ports]"

foreach clock [all_clocks] {
  puts [format "mean arrival %s %.2f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
report_worst_slack -max
report_worst_slack -min

# The plain model and the table of added derates stay in model/, beside the view.
set model $views/model/${design}_$tag.lib
set table $views/model/${design}_$tag.rpt
file mkdir $views/model
file delete $table
write_timing_model -library_name ${design}_$tag -cell_name $design $model

# OCV IN THE MODEL

set derates [model_derates $model $table]

# VIEW

set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
write_view $model $views/${design}_$tag.lib $derates \
  "handoff.tcl: write_timing_model with the SDC's derates added to its check arcs" \
  $view_pin_max_transition $supplies
