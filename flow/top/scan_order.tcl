# Flops in columns of the band's width, east or west by direction, up one
# column and down the next
proc column_order {insts band direction} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $band}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list [expr {$direction * $column}] $y $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc by_y {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 1] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc mean_x {insts} {
  set sum 0
  foreach inst $insts {
    incr sum [lindex [$inst getLocation] 0]
  }
  return [expr {$sum / [llength $insts]}]
}

# The list in count parts of equal length
proc cut {insts count} {
  set parts {}
  set total [llength $insts]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend parts [lrange $insts $first $last]
  }
  return $parts
}

# ORDER

# The scan ports are on the west edge, so each chain runs east through its
# strip of the largest branch and back west through its share of the others,
# the nearest branch first. A lockup latch launches half a cycle late, and
# the scan path after it is timed in functional mode too, so every change of
# branch must be a short hop.
set chain_members [dict create]
foreach domain $scan_domains {
  set name [dict get $domain name]
  set chains [dict get $domain chains]
  set count [llength $chains]

  set largest ""
  set others {}
  dict for {key insts} $branches {
    if {[lindex $key 0] ne $name} {
      continue
    }
    if {$largest eq "" || [llength $insts] > [llength [dict get $branches $largest]]} {
      if {$largest ne ""} {
        lappend others $largest
      }
      set largest $key
    } else {
      lappend others $key
    }
  }
  if {$largest eq ""} {
    error "scan domain $name has no flops"
  }

  set outward [cut [by_y [dict get $branches $largest]] $count]
  set returns {}
  foreach key $others {
    lappend returns [list [mean_x [dict get $branches $key]] [cut [by_y [dict get $branches $key]] $count]]
  }
  set returns [lsort -integer -decreasing -index 0 $returns]

  for {set index 0} {$index < $count} {incr index} {
    set members [column_order [lindex $outward $index] $band 1]
    foreach entry $returns {
      lappend members {*}[column_order [lindex $entry 1 $index] $band -1]
    }
    if {[llength $members] == 0} {
      error "scan domain $name: chain [lindex $chains $index] gets no flops"
    }
    dict set chain_members [lindex $chains $index] [list $name $members]
  }
}
