source $::env(FLOW_DIR)/platform.tcl

set step $::env(READBACK_STEP)
set handoff $::env(HANDOFF)
set levels $::env(LEVELS)
set output [open $::env(OUTPUT) w]

proc record {text} {
  puts $::output $text
  puts $text
}

# A level's settings, read apart so that the two levels' names do not meet.
proc setting {level name {default ""}} {
  if {![interp exists settings_$level]} {
    interp create settings_$level
    settings_$level eval [list source $::env(SETTINGS_$level)]
  }
  if {![settings_$level eval [list info exists $name]]} {
    return $default
  }
  return [settings_$level eval [list set $name]]
}

proc need {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
  return $file
}

# Bit names of a Liberty cell's pins, without the bus names themselves.
proc model_pins {cell} {
  set buses {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      lappend buses [get_name $port]
    }
  }
  $ports finish
  set names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {$name ni $buses} {
      lappend names $name
    }
  }
  return [lsort $names]
}

# Pin names of a LEF macro by their use, read from the text.
proc abstract_pins {file {uses {SIGNAL CLOCK}}} {
  set names {}
  set stream [open $file]
  set name ""
  while {[gets $stream text] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $text -> name]} {
      continue
    }
    if {$name ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $text -> use]} {
      if {$use in $uses} {
        lappend names $name
      }
      set name ""
    }
  }
  close $stream
  return [lsort $names]
}

proc compare_pins {what expected found} {
  set missing {}
  set extra {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    error "$what: [llength $missing] pins of the abstract missing (first [lrange $missing 0 4]), [llength $extra] pins not in the abstract (first [lrange $extra 0 4])"
  }
}

proc overlaps {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1}]
}

# ABSTRACTS IN OPENROAD

if {$step eq "abstracts"} {
  read_lef $tech_lef
  foreach level $levels {
    read_lef [need $handoff/$level/$level.lef]
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]

  foreach level $levels {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      error "$level.lef holds no macro $level"
    }
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]

    set signal {}
    set supply_pins {}
    set signal_layers {}
    set supply {}
    set shapes {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          lappend shapes [list $name [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                                     [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
          if {[$mterm getSigType] in {POWER GROUND}} {
            dict lappend supply "$name on $layer" 1
          } else {
            lappend signal_layers $layer
          }
        }
      }
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signal $name
      } else {
        lappend supply_pins $name
      }
    }
    set obstructions {}
    set blocked {}
    foreach box [$master getObstructions] {
      lappend obstructions [list [[$box getTechLayer] getName] [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                                 [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
      lappend blocked [[$box getTechLayer] getName]
    }
    set supply_text {}
    dict for {pin count} $supply {
      lappend supply_text "$pin ([llength $count] shapes)"
    }
    record [format "%s abstract: CLASS %s, %.3f x %.3f um, %d signal pins on %s, %s" $level [$master getType] \
      $width $height [llength $signal] [lsort -unique $signal_layers] [join $supply_text ", "]]
    record "$level abstract: obstructions on [lsort -unique $blocked]"

    # The keep-out must hold no obstruction and no pin shape.
    set keepout_width [setting $level keepout_width]
    if {$keepout_width ne ""} {
      set x1 [expr {$width / 2.0 + [setting $level keepout_offset] - $keepout_width / 2.0}]
      set x2 [expr {$x1 + $keepout_width}]
      set y2 [setting $level keepout_height]
      foreach obstruction $obstructions {
        if {[overlaps [lrange $obstruction 1 4] $x1 0 $x2 $y2]} {
          error "$level abstract: obstruction on [lindex $obstruction 0] enters the keep-out at [lrange $obstruction 1 4]"
        }
      }
      foreach shape $shapes {
        if {[overlaps [lrange $shape 1 4] $x1 0 $x2 $y2]} {
          error "$level abstract: pin [lindex $shape 0] enters the keep-out at [lrange $shape 1 4]"
        }
      }
      record [format "%s abstract: keep-out %.3f 0 %.3f %.3f um open on every layer" $level $x1 $x2 $y2]
    }

    foreach corner {slow typical fast} {
      set tag [string tolower [dict get $corner_tag $corner]]
      read_liberty [need $handoff/$level/${level}_$tag.lib]
      set cell [get_lib_cells ${level}_$tag/$level]
      set pins [model_pins $cell]
      compare_pins "${level}_$tag.lib in OpenROAD" [lsort [concat $signal $supply_pins]] $pins
      record "$level model $tag in OpenROAD: cell $level, [llength $pins] pins, the abstract's pins exactly ([lsort $supply_pins] as plain pins)"
    }
  }
  close $output
  exit
}

# MODELS IN OPENSTA

if {$step eq "models"} {
  foreach level $levels {
    set expected [abstract_pins [need $handoff/$level/$level.lef] {SIGNAL CLOCK POWER GROUND}]
    foreach corner {slow typical fast} {
      set tag [string tolower [dict get $corner_tag $corner]]
      read_liberty [need $handoff/$level/${level}_$tag.lib]
      set cell [get_lib_cells ${level}_$tag/$level]
      set pins [model_pins $cell]
      compare_pins "${level}_$tag.lib in OpenSTA" $expected $pins
      set inputs 0
      set outputs 0
      foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_name $pin] ni $pins} {
          continue
        }
        switch [get_property $pin direction] {
          input {incr inputs}
          output {incr outputs}
        }
      }
      set roles {}
      set clocks {}
      foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
        if {[$arc_set role] in {setup hold}} {
          lappend clocks [get_name [$arc_set from]]
        }
      }
      set role_text {}
      foreach role [lsort [dict keys $roles]] {
        lappend role_text "[dict get $roles $role] $role"
      }
      record "$level model $tag in OpenSTA: $inputs inputs, $outputs outputs, arcs: [join $role_text {, }]; checks against [lsort -unique $clocks]"
    }
  }
  close $output
  exit
}

# NETLIST, PARASITICS AND SDC IN OPENSTA

if {$step eq "timing"} {
  set level $::env(LEVEL)
  set mode $::env(MODE)
  set corners {slow fast}
  define_corners {*}$corners
  set lane_master [setting $level lane_master]
  foreach corner $corners {
    set libs [concat [cell_libs [setting $level vt_list] $corner] [macro_libs [setting $level macro_masters]]]
    if {$lane_master ne ""} {
      set tag [string tolower [dict get $corner_tag $corner]]
      lappend libs [need $handoff/$lane_master/${lane_master}_$tag.lib]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog [need $handoff/$level/$level.v]
  link_design $level

  set ports {}
  foreach port [get_ports *] {
    if {![$port is_bus]} {
      lappend ports [get_full_name $port]
    }
  }
  compare_pins "$level.v ports" [abstract_pins [need $handoff/$level/$level.lef]] [lsort $ports]

  # One parasitics file serves both corners.
  read_spef [need $handoff/$level/$level.spef]
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation summary: $annotation"
  }

  # Only outputs that drive nothing may lack parasitics.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set loaded {}
  foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
    set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded [string trim $name]
    }
  }
  if {[llength $loaded] > 0} {
    error "[llength $loaded] drivers of loaded nets have no parasitics, first [lrange $loaded 0 4]"
  }

  # The routed block has its clock tree, which the SDC propagates when told.
  set clock_tree_built 1
  read_sdc [need $handoff/$level/$level.$mode.sdc]

  record "$level $mode: [llength $ports] ports as in the abstract, parasitics on every loaded net ($unannotated outputs drive nothing)"
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  foreach clock [lsort $clocks] {
    set means {}
    foreach corner $corners {
      lappend means [format "%.1f" [mean_clock_arrival $clock $corner]]
    }
    if {[lsort -unique $means] eq "0.0"} {
      continue
    }
    record "$level $mode: $clock mean arrival at the registers [join $means { / }] ps (SS / FF)"
  }
  foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        record "$level $mode $tag $check: no constrained path"
        continue
      }
      # A path object lives only until the next search.
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      set failing [llength [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -slack_max -0.001]]
      record [format "%s %s %s %s: worst %.1f ps at %s, %d endpoints below 0" $level $mode $tag $check $slack $endpoint $failing]
    }
  }
  close $output
  exit
}

error "unknown read-back step $step"
