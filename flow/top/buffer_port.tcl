# Rows by height, and the spans that fixed cells take in each, in DBU.
# Movable cells are left out, since legalization moves them aside.
proc index_rows {} {
  global row_spans row_taken
  set row_spans {}
  set row_taken [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend row_spans [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set row_spans [lsort -integer -index 0 $row_spans]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend row_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

proc span_free {y x1 x2} {
  global row_taken
  if {![dict exists $row_taken $y]} {
    return 1
  }
  foreach span [dict get $row_taken $y] {
    if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
      return 0
    }
  }
  return 1
}

# The legal site nearest to (x, y) with room for the cell, searched row by
# row outwards until no closer row is left.
proc free_site {width x y} {
  global row_spans
  set best {}
  set best_cost -1
  foreach span $row_spans {
    lassign $span row_y row_x1 row_x2 orient step
    set row_cost [expr {abs($row_y - $y)}]
    if {$best_cost >= 0 && $row_cost >= $best_cost} {
      continue
    }
    if {$row_x2 - $row_x1 < $width} {
      continue
    }
    set start [expr {$row_x1 + round(double($x - $row_x1) / $step) * $step}]
    set start [expr {max($row_x1, min($start, $row_x2 - $width))}]
    for {set offset 0} {$offset * $step <= $row_x2 - $row_x1} {incr offset} {
      set found 0
      foreach candidate [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
        if {$candidate >= $row_x1 && $candidate + $width <= $row_x2 && [span_free $row_y $candidate [expr {$candidate + $width}]]} {
          set found 1
          break
        }
      }
      set cost [expr {$row_cost + abs($start - $x) + $offset * $step}]
      if {$best_cost >= 0 && $cost >= $best_cost} {
        break
      }
      if {$found} {
        set best [list $candidate $row_y $orient]
        set best_cost $cost
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site near ([microns $x], [microns $y])"
  }
  return $best
}

proc port_buffer_master {name} {
  global port_buffer_cells
  foreach {pattern cell} $port_buffer_cells {
    if {[string match $pattern $name]} {
      return [[ord::get_db] findMaster $cell]
    }
  }
  error "no buffer cell for port $name"
}

# Put a buffer between a port and everything else on its net, on the free
# site nearest the pin. The port keeps its net, and the logic moves to a new
# one on the buffer's far side.
proc buffer_port {bterm status} {
  global row_taken
  set block [ord::get_db_block]
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    error "port $name meets no logic"
  }
  set master [port_buffer_master $name]
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master port_buffer_$base]
  set inner [odb::dbNet_create $block port_buffer_${base}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($pin_y - $height / 2, [$core yMax] - $height))}]
  lassign [free_site $width $x $y] site_x site_y orient
  $buffer setOrient $orient
  $buffer setLocation $site_x $site_y
  $buffer setPlacementStatus $status
  dict lappend row_taken $site_y [list $site_x [expr {$site_x + $width}]]
  return $buffer
}

# Every signal port meets exactly one buffer and nothing else.
proc check_port_buffers {} {
  set faults {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $iterms] != 1 || ![string match port_buffer_* [[[lindex $iterms 0] getInst] getName]]} {
      lappend faults [$bterm getName]
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] ports without a buffer of their own, first: [lrange $faults 0 9]"
  }
}
