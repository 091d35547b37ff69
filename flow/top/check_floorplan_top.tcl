# TARGETS

# The specification's floorplan targets for the top level, in um.
set target {
  aspect             2.5
  aspect_tolerance   0.05
  lane_count         8
  lane_bottom        50.0
  lane_north_gap     2.0
  channel_max        12.0
  side_margin        5.0
  band_height        48.0
  keepout_width      40.0
  keepout_height     30.0
  keepout_offset     20.0
  max_route_layer    M7
  ce_store_master    fakeram_256x64
  ce_store_orients   {R0 MY}
  pin_facing_room    2.0
  buffer_reach       5.0
  position_tolerance 0.1
}

source $::env(SETTINGS)
set out $::env(OUT)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/5_place.odb"}]
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr failures
  }
}

# A check that cannot run counts as failed.
proc run_item {item body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $item "could not run: $message"
  }
}

proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[microns [$box xMin]] < $x2 && [microns [$box xMax]] > $x1 &&
                [microns [$box yMin]] < $y2 && [microns [$box yMax]] > $y1}]
}

proc overlaps_box {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc near {a b} {
  global target
  return [expr {abs($a - $b) <= [dict get $target position_tolerance]}]
}

if {![file exists $database]} {
  result 0 "database" "$database does not exist"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set tech [$db getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# DIE

run_item "die aspect" {
  set aspect [expr {$die_width / $die_height}]
  set wanted [dict get $target aspect]
  result [expr {abs($aspect / $wanted - 1.0) <= [dict get $target aspect_tolerance]}] "die aspect" \
    [format "%.3f x %.3f um, %.3f, target %.2f +- %.0f%%" $die_width $die_height $aspect $wanted \
      [expr {100 * [dict get $target aspect_tolerance]}]]
}

# ROUTING LAYERS

run_item "routing layers" {
  set wanted [dict get $target max_route_layer]
  result [expr {$max_route_layer eq $wanted}] "routing layers (settings)" "top layer $max_route_layer, target $wanted"

  set top_level [[$tech findLayer $wanted] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend above "pin [$bterm getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend above "[$net getName] strap"
        }
      }
    }
  }
  result [expr {[llength $above] == 0}] "routing layers (layout)" \
    [expr {[llength $above] ? "above $wanted: [lrange [lsort -unique $above] 0 4]" : "nothing above $wanted"}]
}

# KEEP-OUT

set keepout_x1 [expr {$die_width / 2.0 + [dict get $target keepout_offset] - [dict get $target keepout_width] / 2.0}]
set keepout_x2 [expr {$keepout_x1 + [dict get $target keepout_width]}]
set keepout_y2 [dict get $target keepout_height]

# Shapes of a routed net, as boxes of its segments, vias and rectangles.
proc wire_boxes {wire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 - 3 {
        set previous {}
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {$previous ne ""} {
          lappend boxes [list {*}$previous {*}$point]
        }
        lappend boxes [list {*}$point {*}$point]
        set previous $point
      }
      8 {
        lappend boxes [$decoder getRect]
      }
      12 {
        break
      }
    }
  }
  return $boxes
}

run_item "keep-out" {
  set settings_ok [expr {$keepout_width == [dict get $target keepout_width] &&
                         $keepout_height == [dict get $target keepout_height] &&
                         $keepout_offset == [dict get $target keepout_offset]}]
  result $settings_ok "keep-out (settings)" \
    "$keepout_width x $keepout_height um, $keepout_offset um east of the centre, target [dict get $target keepout_width] x [dict get $target keepout_height] um, [dict get $target keepout_offset] um"

  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout_x1 0 $keepout_x2 $keepout_y2]} {
      lappend inside [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout_x1 0 $keepout_x2 $keepout_y2]} {
      lappend inside "row [$row getName]"
    }
  }
  foreach net [$block getNets] {
    set hit 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $keepout_x1 0 $keepout_x2 $keepout_y2]} {
          set hit 1
        }
      }
    }
    if {[$net getWire] ne "NULL"} {
      foreach box [wire_boxes [$net getWire]] {
        lassign $box x1 y1 x2 y2
        if {[microns $x1] < $keepout_x2 && [microns $x2] > $keepout_x1 && [microns $y1] < $keepout_y2 && [microns $y2] > 0} {
          set hit 1
        }
      }
    }
    if {$hit} {
      lappend inside "[$net getName] wire"
    }
  }
  result [expr {[llength $inside] == 0}] "keep-out (layout)" \
    [expr {[llength $inside] ? "[llength $inside] objects inside, first: [lrange $inside 0 4]" : "no cell, row or wire inside"}]

  # The router and placer must see it too: a hard placement blockage and an
  # obstruction on every routing layer, each over the whole box.
  set covered {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [microns [$box xMin]] <= $keepout_x1 && [microns [$box xMax]] >= $keepout_x2 &&
        [microns [$box yMin]] <= 0 && [microns [$box yMax]] >= $keepout_y2} {
      lappend covered placement
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[microns [$box xMin]] <= $keepout_x1 && [microns [$box xMax]] >= $keepout_x2 &&
        [microns [$box yMin]] <= 0 && [microns [$box yMax]] >= $keepout_y2} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set missing {}
  if {"placement" ni $covered} {
    lappend missing placement
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
      lappend missing [$layer getName]
    }
  }
  result [expr {[llength $missing] == 0}] "keep-out (blockages)" \
    [expr {[llength $missing] ? "not blocked: $missing" : "placement and every routing layer blocked"}]
}

# LANES

set lane_boxes [dict create]
run_item "lanes" {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      if {![regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
        result 0 "lane [$inst getName]" "name does not follow u_lane<k>"
        continue
      }
      dict set lane_boxes $index [$inst getBBox]
      set box [$inst getBBox]
      set ok [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED} &&
                    [near [microns [$box yMin]] [dict get $target lane_bottom]] &&
                    [near [microns [$box yMax]] [expr {$die_height - [dict get $target lane_north_gap]}]]}]
      result $ok "lane $index" [format "%s %s at x %.3f to %.3f, y %.3f to %.3f, %s" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] \
        [string tolower [$inst getPlacementStatus]]]
    }
  }
  set count [dict size $lane_boxes]
  result [expr {$count == [dict get $target lane_count]}] "lane count" "$count, target [dict get $target lane_count]"

  set gaps {}
  set previous_x [microns [$die xMin]]
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $lane_boxes $index]} {
      error "lane $index is missing"
    }
    set box [dict get $lane_boxes $index]
    lappend gaps [expr {[microns [$box xMin]] - $previous_x}]
    set previous_x [microns [$box xMax]]
  }
  lappend gaps [expr {$die_width - $previous_x}]
  set channels [lrange $gaps 1 end-1]
  set widest [tcl::mathfunc::max {*}$channels]
  set narrowest [tcl::mathfunc::min {*}$channels]
  result [expr {$widest <= [dict get $target channel_max] && $narrowest > 0}] "channels" \
    [format "%.3f to %.3f um, at most %.1f" $narrowest $widest [dict get $target channel_max]]
  set margins [list [lindex $gaps 0] [lindex $gaps end]]
  set margin_ok [expr {abs([lindex $margins 0] - [dict get $target side_margin]) <= 0.1 &&
                       abs([lindex $margins 1] - [dict get $target side_margin]) <= 0.1}]
  result $margin_ok "side margins" [format "%.3f and %.3f um, target %.1f" {*}$margins [dict get $target side_margin]]
}

# CE SRAMS

run_item "CE SRAMs" {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne [dict get $target ce_store_master]} {
      continue
    }
    incr count
    set name [$inst getName]
    if {![regexp {^u_ce_store(\d+)} $name -> index] || ![dict exists $lane_boxes $index]} {
      result 0 "CE SRAM $name" "names no lane"
      continue
    }
    set box [$inst getBBox]
    set lane_box [dict get $lane_boxes $index]
    set x1 [microns [$box xMin]]
    set x2 [microns [$box xMax]]
    set y1 [microns [$box yMin]]
    set y2 [microns [$box yMax]]
    set orient [$inst getOrient]
    set upright [expr {$orient in [dict get $target ce_store_orients]}]
    set in_band [expr {$y2 <= [dict get $target band_height]}]
    set under_lane [expr {$x1 >= [microns [$lane_box xMin]] && $x2 <= [microns [$lane_box xMax]]}]
    set clear [expr {![overlaps $box $keepout_x1 0 $keepout_x2 $keepout_y2]}]

    # The pins are on the master's west edge, so R0 faces west and MY east.
    # The band logic needs room on that side, clear of macros and the keep-out.
    set room [dict get $target pin_facing_room]
    if {$orient eq "MY"} {
      set face [list $x2 $y1 [expr {$x2 + $room}] $y2]
    } else {
      set face [list [expr {$x1 - $room}] $y1 $x1 $y2]
    }
    set facing [expr {[lindex $face 0] >= [microns [$die xMin]] && [lindex $face 2] <= $die_width &&
                      ![overlaps_box $face [list $keepout_x1 0 $keepout_x2 $keepout_y2]]}]
    foreach other $macros {
      if {$other ne $inst && [overlaps [$other getBBox] {*}$face]} {
        set facing 0
      }
    }
    set ok [expr {$upright && $in_band && $under_lane && $clear && $facing && [$inst getPlacementStatus] in {FIRM LOCKED}}]
    result $ok "CE SRAM $index" [format "%s %s at x %.3f to %.3f, y %.3f to %.3f: %s, %s, %s, %s, %s" $name $orient \
      $x1 $x2 $y1 $y2 [expr {$upright ? "upright" : "turned"}] [expr {$in_band ? "in the band" : "out of the band"}] \
      [expr {$under_lane ? "under lane $index" : "not under lane $index"}] \
      [expr {$clear ? "clear of the keep-out" : "in the keep-out"}] [expr {$facing ? "pins face free rows" : "pins blocked"}]]
  }
  result [expr {$count == [dict get $target lane_count]}] "CE SRAM count" "$count, target [dict get $target lane_count]"
}

# PIN SIDES

proc pin_place {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set edge none
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  }
  return [list $edge [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
}

run_item "pin sides" {
  set wrong {}
  set count 0
  set adc_spans [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    lassign [pin_place $bterm] edge x
    if {[regexp {^adc(\d+)_} $name -> lane]} {
      dict lappend adc_spans $lane $x
      if {$edge ne "south" || ($x > $keepout_x1 && $x < $keepout_x2)} {
        lappend wrong "$name on $edge at x $x"
      }
    } elseif {$name eq "clk_core"} {
      if {$edge ne "south" || $x >= $keepout_x1} {
        lappend wrong "$name on $edge at x $x, not south and west of the keep-out"
      }
    } elseif {[regexp {^sym(\d+)_} $name -> lane]} {
      set lane_box [dict get $lane_boxes $lane]
      if {$edge ne "north" || $x < [microns [$lane_box xMin]] || $x > [microns [$lane_box xMax]]} {
        lappend wrong "$name on $edge at x $x, not north over lane $lane"
      }
    } elseif {$edge ne "west"} {
      lappend wrong "$name on $edge, not west"
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "pin sides" \
    [expr {[llength $wrong] ? "[llength $wrong] wrong, first: [lrange $wrong 0 4]" : "$count ports on their edges"}]

  # ADC pins in lane order, each lane's pins within its own slice of the edge.
  set order_ok 1
  set detail {}
  set previous_east -1
  foreach lane [lsort -integer [dict keys $adc_spans]] {
    set xs [dict get $adc_spans $lane]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set lane_box [dict get $lane_boxes $lane]
    set slice_west [expr {[microns [$lane_box xMin]] - [dict get $target channel_max] / 2.0}]
    set slice_east [expr {[microns [$lane_box xMax]] + [dict get $target channel_max] / 2.0}]
    if {[llength $xs] != 17 || $west <= $previous_east || $west < $slice_west || $east > $slice_east} {
      set order_ok 0
    }
    lappend detail [format "%d: %d pins %.1f to %.1f" $lane [llength $xs] $west $east]
    set previous_east $east
  }
  result [expr {$order_ok && [dict size $adc_spans] == [dict get $target lane_count]}] "ADC pin order" [join $detail ", "]
}

# PORT BUFFERS

run_item "port buffers" {
  set missing {}
  set adc_cells {}
  set farthest 0.0
  set farthest_port ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    set inst [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL"}]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      lappend missing [$bterm getName]
      continue
    }
    if {[string match adc* [$bterm getName]]} {
      lappend adc_cells [[$inst getMaster] getName]
    }
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set box [$inst getBBox]
    set distance [microns [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2) +
                                 abs(([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_port [$bterm getName]
    }
  }
  result [expr {[llength $missing] == 0}] "port buffers" \
    [expr {[llength $missing] ? "[llength $missing] ports without a buffer of their own, first: [lrange $missing 0 4]" : "every port meets one buffer"}]
  result [expr {$farthest <= [dict get $target buffer_reach]}] "port buffer reach" \
    [format "farthest %.3f um from its pin (%s), at most %.1f" $farthest $farthest_port [dict get $target buffer_reach]]
  set kinds [lsort -unique $adc_cells]
  result [expr {[llength $kinds] == 1}] "ADC buffer cell" "[llength $adc_cells] ADC pins on $kinds"
}

# RESULT

if {$failures > 0} {
  puts "check_floorplan_top: $failures items failed"
  exit 1
}
puts "check_floorplan_top: all items passed"
exit 0
