set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Origin and step of a layer's tracks across its routing direction, in DBU.
proc track_pattern {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set coords [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $coords 0] [expr {[lindex $coords 1] - [lindex $coords 0]}]]
}

proc on_track {value pattern} {
  lassign $pattern origin step
  return [expr {$origin + round(([dbu $value] - $origin) / double($step)) * $step}]
}

# A pin as deep as the layer's minimum area needs, and as wide as a wire.
proc pin_size {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set depth [expr {max(2 * $width, int(ceil([$layer getArea] * [[ord::get_db_block] getDbUnitsPerMicron] ** 2 / $width)))}]
  return [list $width $depth]
}

set vertical_tracks [track_pattern $pin_layer_vertical x]
set horizontal_tracks [track_pattern $pin_layer_horizontal y]
lassign [pin_size $pin_layer_vertical] vertical_width vertical_depth
lassign [pin_size $pin_layer_horizontal] horizontal_width horizontal_depth
set placed_pins [dict create]

proc place_edge_pin {name edge position} {
  global pin_layer_vertical pin_layer_horizontal vertical_tracks horizontal_tracks placed_pins die
  global vertical_width vertical_depth horizontal_width horizontal_depth
  if {[dict exists $placed_pins $name]} {
    error "pin $name is placed twice"
  }
  switch $edge {
    south {
      set layer $pin_layer_vertical
      set location [list [on_track $position $vertical_tracks] [$die yMin]]
      set size [list $vertical_width $vertical_depth]
    }
    north {
      set layer $pin_layer_vertical
      set location [list [on_track $position $vertical_tracks] [$die yMax]]
      set size [list $vertical_width $vertical_depth]
    }
    west {
      set layer $pin_layer_horizontal
      set location [list [$die xMin] [on_track $position $horizontal_tracks]]
      set size [list $horizontal_depth $horizontal_width]
    }
  }
  place_pin -pin_name $name -layer $layer -location [lmap value $location {microns $value}] \
    -pin_size [lmap value $size {microns $value}] -force_to_die_boundary
  dict set placed_pins $name $edge
}

# Top ports that meet the given lane pins, with the pins' x in DBU, ordered
# along the lane's edge.
proc ports_of_lane {inst patterns} {
  set found {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set bterms [[$iterm getNet] getBTerms]
    if {[llength $bterms] != 1} {
      error "[$inst getName]/$pin meets [llength $bterms] top ports, not one"
    }
    set box [$iterm getBBox]
    lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [[lindex $bterms 0] getName]]
  }
  if {[llength $found] == 0} {
    error "[$inst getName] has no pins $patterns"
  }
  return [lsort -integer -index 0 $found]
}

# Pins in a row centred on the lane pins they meet, moved east of the keep-out
# when they would touch it.
proc place_lane_row {inst patterns edge pitch} {
  global keepout_x1 keepout_x2 adc_keepout_clearance
  set ports [ports_of_lane $inst $patterns]
  set centre [microns [expr {([lindex $ports 0 0] + [lindex $ports end 0]) / 2}]]
  set span [expr {([llength $ports] - 1) * $pitch}]
  set first [expr {$centre - $span / 2.0}]
  if {$edge eq "south" && $first < $keepout_x2 + $adc_keepout_clearance &&
      $first + $span > $keepout_x1 - $adc_keepout_clearance} {
    set first [expr {$keepout_x2 + $adc_keepout_clearance}]
  }
  set index 0
  foreach port $ports {
    place_edge_pin [lindex $port 1] $edge [expr {$first + $index * $pitch}]
    incr index
  }
}

# ADC AND SYMBOL PINS

foreach name $lane_instances {
  set inst [$block findInst $name]
  place_lane_row $inst {fclk adc_data*} south $adc_pin_pitch
  place_lane_row $inst {sym_*} north $sym_pin_pitch
}

# CLOCK PIN

place_edge_pin $clock_pin south [expr {$keepout_x1 - $clock_keepout_clearance}]

# WEST EDGE

set index 0
foreach pattern $west_pins {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && ![dict exists $placed_pins [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "west pin pattern $pattern takes no port"
  }
  foreach name [lsort -dictionary $names] {
    place_edge_pin $name west [expr {$west_pin_start + $index * $west_pin_pitch}]
    incr index
  }
}

# Every signal port must have a place by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed_pins [$bterm getName]]} {
    error "port [$bterm getName] has no pin rule"
  }
}
