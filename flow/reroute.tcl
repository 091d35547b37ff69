# Rerouting of nets from their saved guides, shared by the detailed route
# stage and the ECO stage. The guides are the ones that detailed_route
# -save_guide_updates leaves in the database.

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc reroutable_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

# The violations of the router's report: the nets named as their sources and
# their boxes in database units. A violation line that does not parse stops
# the stage, since a marker left out would not be rerouted.
proc violation_markers {report} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set names {}
  set boxes {}
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    } elseif {[regexp {^\s*bbox\s*=} $line]} {
      set number {(-?[0-9.]+)}
      if {![regexp "\\(\\s*$number\\s*,\\s*$number\\s*\\)\\s*-\\s*\\(\\s*$number\\s*,\\s*$number\\s*\\)" $line match x1 y1 x2 y2]} {
        close $channel
        error "unparsed violation box in $report: $line"
      }
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
    }
  }
  close $channel
  if {[llength $boxes] != $count} {
    error "$report holds $count violations and [llength $boxes] boxes"
  }
  return [list [lsort -unique $names] $boxes]
}

# The signal nets to route again for the violations of a report: the nets
# named as their sources, and every net whose guide comes within halo um of
# a violation. A violation against the supplies or a pin can have one net of
# its own only, whose reroute alone did not clear it (run 55).
proc violation_nets {report {halo 0}} {
  set block [ord::get_db_block]
  lassign [violation_markers $report] names boxes
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [reroutable_net $net]} {
      lappend nets $name
    }
  }
  if {$halo > 0 && [llength $boxes] > 0} {
    set grow [expr {round($halo * [$block getDefUnits])}]
    set windows [lmap box $boxes {
      lassign $box x1 y1 x2 y2
      list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]
    }]
    foreach net [$block getNets] {
      if {![reroutable_net $net] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach guide [$net getGuides] {
        set rect [$guide getBox]
        set hit 0
        foreach window $windows {
          lassign $window x1 y1 x2 y2
          if {[$rect xMin] <= $x2 && [$rect xMax] >= $x1 && [$rect yMin] <= $y2 && [$rect yMax] >= $y1} {
            set hit 1
            break
          }
        }
        if {$hit} {
          lappend nets [$net getName]
          break
        }
      }
    }
  }
  return [lsort -unique $nets]
}
