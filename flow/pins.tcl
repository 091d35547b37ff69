set block [ord::get_db_block]
set edge_names [dict create north top south bottom west left east right]

proc pin_region {entry} {
  global edge_names
  return "[dict get $edge_names [dict get $entry edge]]:[dict get $entry from]-[dict get $entry to]"
}

# ROWS

# A row puts its pins in the given order at a fixed pitch, each centred on a
# track of the edge's layer and as deep as that layer's minimum area needs.
# The span of a row is kept free of other pins.
set assigned {}
set pin_excludes {}
foreach row $pin_rows {
  set names [dict get $row pins]
  set edge [dict get $row edge]
  if {$edge ni {north south}} {
    error "pin row [lindex $names 0]: edge must be north or south"
  }
  set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set width [$layer getWidth]
  set depth [expr {max(2 * $width, int(ceil([$layer getArea] * [$block getDbUnitsPerMicron] ** 2 / $width)))}]
  set die [$block getDieArea]
  set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin row names $name, which is no port"
    }
    set x [dbu [expr {[dict get $row first] + $index * [dict get $row pitch]}]]
    set x [expr {$origin + round(($x - $origin) / double($step)) * $step}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [microns $x] [microns $y]] \
      -pin_size [list [microns $width] [microns $depth]] -force_to_die_boundary
    incr index
  }
  lappend assigned {*}$names
  set span_end [expr {[dict get $row first] + ($index - 1) * [dict get $row pitch]}]
  lappend pin_excludes -exclude [format "%s:%.3f-%.3f" [dict get $edge_names $edge] \
    [expr {[dict get $row first] - 0.2}] [expr {$span_end + 0.2}]]
}

# REGIONS

foreach region $pin_regions {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $assigned} {
      continue
    }
    if {[string match [dict get $region pins] $name]} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    error "pin region [dict get $region pins] takes no port"
  }
  set_io_pin_constraint -pin_names $names -region [pin_region $region]
  lappend assigned {*}$names
}
