source $::env(FLOW_DIR)/top/load_top.tcl

read_top_physical
read_top_views
read_verilog $out/1_synth.v
link_design $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc grid_up {value grid} {
  return [microns [dbu [expr {ceil($value / $grid - 1e-6) * $grid}]]]
}

proc grid_down {value grid} {
  return [microns [dbu [expr {floor($value / $grid + 1e-6) * $grid}]]]
}

# Rows end on whole sites clear of the box, so that no cell or tap lands in it.
proc cut_rows_at {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west [expr {($x1 - $row_x) / $step}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL [expr {min($west, $sites)}] $step
    }
    set east_first [expr {($x2 - $row_x + $step - 1) / $step}]
    if {$east_first < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$row_x + $east_first * $step}] $row_y $orient HORIZONTAL \
        [expr {$sites - $east_first}] $step
    }
  }
}

proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# DIE FROM THE LANE OUTLINE

set lane [[ord::get_db] findMaster $lane_master]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
set lane_count [llength $lane_instances]
set lane_pitch [grid_down [expr {$lane_width + $lane_channel_max}] $lane_grid]
set lane_x0 [grid_up $lane_side_margin $lane_grid]
set lane_y [grid_up [expr {$band_height + $lane_gap_south}] $lane_grid]
set lane_top [expr {$lane_y + $lane_height}]
set die_width [microns [dbu [expr {2 * $lane_x0 + ($lane_count - 1) * $lane_pitch + $lane_width}]]]
set die_height [microns [dbu [expr {$lane_top + $lane_gap_north}]]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_box [$block getCoreArea]
set core_lly [microns [$core_box yMin]]

# KEEP-OUT

set keepout_x1 [expr {$die_width / 2.0 + $keepout_offset - $keepout_width / 2.0}]
set keepout_x2 [expr {$keepout_x1 + $keepout_width}]
set keepout [list $keepout_x1 0 $keepout_x2 $keepout_height]
create_blockage -region $keepout
# Rows stop keepout_row_halo short of the keep-out, since a cell pin beside
# its routing obstruction leaves a via stack no room (run 21's one M5 spacing
# violation lay 0.07 um above the obstruction's upper edge).
cut_rows_at [dbu [expr {$keepout_x1 - $keepout_row_halo}]] 0 [dbu [expr {$keepout_x2 + $keepout_row_halo}]] \
  [dbu [expr {$keepout_height + $keepout_row_halo}]]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [dbu $keepout_x1] 0 [dbu $keepout_x2] [dbu $keepout_height]
  }
}

# LANES

set lanes [instances_of $lane_master *]
if {[llength $lanes] != $lane_count} {
  error "found [llength $lanes] instances of $lane_master, the settings name $lane_count"
}
set lane_x [dict create]
foreach inst $lanes {
  set index [lsearch -exact $lane_instances [$inst getName]]
  if {$index < 0} {
    error "lane instance [$inst getName] is not in the settings"
  }
  set x [expr {$lane_x0 + $index * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  dict set lane_x $index $x
}

# Cells stay in the band and in the strip above the lanes. The channels and
# side margins carry wires only.
set gaps [list [list 0 $lane_x0]]
for {set index 0} {$index < $lane_count - 1} {incr index} {
  lappend gaps [list [expr {[dict get $lane_x $index] + $lane_width}] [dict get $lane_x [expr {$index + 1}]]]
}
lappend gaps [list [expr {[dict get $lane_x [expr {$lane_count - 1}]] + $lane_width}] $die_width]
foreach gap $gaps {
  lassign $gap x1 x2
  create_blockage -region [list $x1 $band_height $x2 $lane_top]
  cut_rows_at [dbu $x1] [dbu $band_height] [dbu $x2] [dbu $lane_top]
}

# CE SRAMS

set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set macro_grid [microns [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]
set stores [instances_of $ce_store_master $ce_store_pattern]
if {[llength $stores] != $lane_count} {
  error "found [llength $stores] CE SRAMs, one per lane is $lane_count"
}
set store_prefix [string map {* {}} $ce_store_pattern]
foreach inst $stores {
  if {![regexp "^${store_prefix}(\\d+)" [$inst getName] -> index] || ![dict exists $lane_x $index]} {
    error "CE SRAM [$inst getName] names no lane"
  }
  set width [microns [[$inst getMaster] getWidth]]
  set y [grid_up $core_lly $macro_grid]
  set placed 0
  foreach {end orient} $ce_store_ends {
    switch $end {
      east {set x [expr {[dict get $lane_x $index] + $lane_width - $width}]}
      west {set x [dict get $lane_x $index]}
      default {error "CE SRAM end must be east or west, not $end"}
    }
    if {$x < $keepout_x2 && $x + $width > $keepout_x1 && $y < $keepout_height} {
      continue
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set placed 1
    break
  }
  if {!$placed} {
    error "CE SRAM [$inst getName] meets the keep-out at every end in the settings"
  }
}

# Every macro must lie inside the core and clear of the others.
set macros [concat $lanes $stores]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# TAPS

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tap_halo_x -halo_width_y $tap_halo_y

# PINS

source $::env(FLOW_DIR)/top/pins_top.tcl

# REPORT

set report [open $out/2_floorplan.rpt w]
puts $report [format "die          %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core         %.3f %.3f %.3f %.3f um" $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts $report [format "keep-out     %.3f %.3f %.3f %.3f um" {*}$keepout]
puts $report [format "lane         %.3f x %.3f um, pitch %.3f um, channel %.3f um" $lane_width $lane_height \
  $lane_pitch [expr {$lane_pitch - $lane_width}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "macro        %-24s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report
tee -file $out/2_floorplan.rpt -append -quiet {report_design_area}

write_db $out/2_floorplan.odb
