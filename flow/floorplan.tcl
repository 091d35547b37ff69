source $::env(FLOW_DIR)/load.tcl

read_physical
read_views
read_verilog $out/1_synth.v
link_design $design
set block [ord::get_db_block]

# DIE AND CORE

lassign $die die_llx die_lly die_urx die_ury
set core [list [expr {$die_llx + $core_margin}] [expr {$die_lly + $core_margin}] \
  [expr {$die_urx - $core_margin}] [expr {$die_ury - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# The rows end on whole sites, so the macros take the core edges from them.
set core_box [$block getCoreArea]
set core_llx [microns [$core_box xMin]]
set core_lly [microns [$core_box yMin]]
set core_urx [microns [$core_box xMax]]
set core_ury [microns [$core_box yMax]]
set core_height [expr {$core_ury - $core_lly}]

# MACROS

set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set macro_grid [microns [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]
set wanted {}
foreach entry $macro_placement {
  set master [dict get $entry master]
  set pattern [dict get $entry pattern]
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macro entry $pattern ($master) matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  set width [microns [[$inst getMaster] getWidth]]
  set y_expression [string map [list top $core_height mid [expr {$core_height / 2.0}]] [dict get $entry y]]
  set y [expr {$core_lly + [expr $y_expression]}]
  set from_north [string match top* [dict get $entry y]]
  if {$from_north} {
    set y [expr {floor($y / $macro_grid + 1e-6) * $macro_grid}]
  } else {
    set y [expr {ceil($y / $macro_grid - 1e-6) * $macro_grid}]
  }
  switch [dict get $entry edge] {
    west {set x $core_llx}
    east {set x [expr {$core_urx - $width}]}
    default {error "macro entry $pattern: edge must be west or east"}
  }
  set order [expr {$from_north ? 2 * $core_ury - $y : $y}]
  lappend wanted [list $order $inst $x $y $from_north [dict get $entry orient]]
}

# Macros go in from each anchoring edge inwards. Rounding can leave two
# abutted macros a fraction of a track into each other, so a macro steps
# away from the edge it hangs from until it is clear.
set placed {}
foreach item [lsort -real -index 0 $wanted] {
  lassign $item order inst x y from_north orient
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set clear 0
  while {!$clear} {
    set clear 1
    foreach other $placed {
      set box [$other getBBox]
      if {$x + 0.001 < [microns [$box xMax]] && [microns [$box xMin]] + 0.001 < $x + $width &&
          $y + 0.001 < [microns [$box yMax]] && [microns [$box yMin]] + 0.001 < $y + $height} {
        set y [expr {$from_north ? $y - $macro_grid : $y + $macro_grid}]
        set clear 0
      }
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no placement entry"
  }
}

# Every macro must lie inside the core and clear of the others.
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other $placed {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# TAPS

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

# PINS

source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$pin_excludes

# REPORT

set report [open $out/2_floorplan.rpt w]
puts $report [format "die          %.3f x %.3f um" [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}]]
puts $report [format "core         %.3f %.3f %.3f %.3f um" $core_llx $core_lly $core_urx $core_ury]
foreach inst $placed {
  set box [$inst getBBox]
  puts $report [format "macro        %-45s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report
tee -file $out/2_floorplan.rpt -append -quiet {report_design_area}

write_db $out/2_floorplan.odb
