set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS BY CLOCK BRANCH AND EDGE

set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  dict lappend groups [list $edge [$clock getName]] $inst
}
if {[dict size $groups] == 0} {
  error "no scan flops to stitch"
}

# Each group runs in bands of scan_band_height from south to north, west to
# east in one band and back in the next.
set band [dbu $scan_band_height]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $y $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# The largest group (the main core clock) runs north on the west half of the
# lane and back south on the east half, so that the sequence starts and ends
# near the scan ports on the south edge. The other groups follow at the end,
# falling-edge groups first: a falling-edge flop ahead of a rising-edge one
# is half a cycle apart and needs no lockup latch.
set largest ""
dict for {key insts} $groups {
  if {$largest eq "" || [llength $insts] > [llength [dict get $groups $largest]]} {
    set largest $key
  }
}
set by_x {}
foreach inst [dict get $groups $largest] {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set half [expr {[llength $by_x] / 2}]
set west {}
set east {}
foreach entry [lrange $by_x 0 [expr {$half - 1}]] {
  lappend west [lindex $entry 1]
}
foreach entry [lrange $by_x $half end] {
  lappend east [lindex $entry 1]
}
set sequence [concat [serpentine $west $band] [lreverse [serpentine $east $band]]]

set keyed {}
dict for {key insts} $groups {
  if {$key eq $largest} {
    continue
  }
  set y_sum 0
  foreach inst $insts {
    incr y_sum [lindex [$inst getLocation] 1]
  }
  set rank [expr {[lindex $key 0] eq "L" ? 0 : 1}]
  lappend keyed [list $rank [expr {-$y_sum / [llength $insts]}] $key]
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend sequence {*}[serpentine [dict get $groups [lindex $entry 2]] $band]
}

# CHAINS

# Remove what drove a net that nothing reads any more (the RTL's tie-off of a
# scan output and its buffer).
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set chain_count [llength $scan_in_ports]
set total [llength $sequence]
set length [expr {($total + $chain_count - 1) / $chain_count}]
set lockups 0
set report [open $out/5_place_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $sequence [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set scan_in [$block findBTerm [lindex $scan_in_ports $chain]]
  set scan_out [$block findBTerm [lindex $scan_out_ports $chain]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain: scan ports [lindex $scan_in_ports $chain] and [lindex $scan_out_ports $chain] must exist"
  }

  set net [$scan_in getNet]
  set previous {}
  foreach flop $members {
    if {$previous ne ""} {
      set edge [string index [[$flop getMaster] getName] 3]
      set previous_edge [string index [[$previous getMaster] getName] 3]
      set clock [[$flop findITerm CLK] getNet]
      set previous_clock [[$previous findITerm CLK] getNet]
      if {$edge eq $previous_edge && $clock ne $previous_clock} {
        set latch_master [expr {$edge eq "H" ? $lockup_latch_rising : $lockup_latch_falling}]
        set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_$lockups"]
        [$latch findITerm CLK] connect $previous_clock
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
        [$latch findITerm Q] connect $net
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        incr lockups
        puts $report "chain $chain lockup [$latch getName] after [$previous getName]"
      }
    }
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
    set previous $flop
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  puts $report "chain $chain flops [llength $members] from [[lindex $members 0] getName] to [$previous getName]"
}
close $report

# SCAN ENABLE TREE

# The functional constraints hold the scan enable by case analysis, so no
# repair step buffers it. It gets a tree here, each buffer taking neighbours
# in one serpentine over every scan flop.
set loads {}
foreach flop [serpentine $sequence $band] {
  lappend loads [$flop findITerm SE]
}
set enable_master [$db findMaster $scan_enable_buffer]
set level 0
set fanout $scan_enable_fanout
while {[llength $loads] > 1} {
  set next {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set name "scan_enable_${level}_[expr {$first / $fanout}]"
    set buffer [odb::dbInst_create $block $enable_master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
  }
  set loads $next
  set fanout $scan_enable_branch
  set enable_master [$db findMaster $scan_enable_trunk_buffer]
  incr level
}

# A feed buffer at the port drives the long wire to the root of the tree,
# which the port buffer alone would drive too slowly.
set enable_port [$block findBTerm $scan_enable_port]
set feed [odb::dbInst_create $block [$db findMaster $scan_enable_trunk_buffer] scan_enable_feed]
set net [odb::dbNet_create $block scan_enable_feed]
[$feed findITerm Y] connect $net
[lindex $loads 0] disconnect
[lindex $loads 0] connect $net
[$feed findITerm A] connect [$enable_port getNet]
set port_box [lindex [[lindex [$enable_port getBPins] 0] getBoxes] 0]
$feed setLocation [$port_box xMin] [[$block getCoreArea] yMin]
$feed setPlacementStatus PLACED
global_connect
