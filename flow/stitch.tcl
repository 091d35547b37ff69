set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS BY DOMAIN, CLOCK BRANCH AND EDGE

# A domain is named by the driver of its flops' clock nets (an instance or a
# port name pattern, first match wins) and owns a list of chains. Without
# domains in the settings, every flop goes into one domain on all chains.
set chain_count [llength $scan_in_ports]
if {![info exists scan_domains]} {
  set all_chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend all_chains $chain
  }
  set scan_domains [list [list name all source * chains $all_chains]]
}

proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "clock net [$net getName] has no driver"
}

set claimed {}
foreach domain $scan_domains {
  foreach chain [dict get $domain chains] {
    if {$chain < 0 || $chain >= $chain_count || $chain in $claimed} {
      error "scan domain [dict get $domain name]: chain $chain is out of range or taken twice"
    }
    lappend claimed $chain
  }
}
if {[llength $claimed] != $chain_count} {
  error "scan domains take [llength $claimed] of $chain_count chains"
}

set branches [dict create]
set sources [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  if {![dict exists $sources [$clock getName]]} {
    dict set sources [$clock getName] [clock_source $clock]
  }
  set source [dict get $sources [$clock getName]]
  set domain ""
  foreach entry $scan_domains {
    if {[string match [dict get $entry source] $source]} {
      set domain [dict get $entry name]
      break
    }
  }
  if {$domain eq ""} {
    error "scan flop [$inst getName]: clock source $source is in no scan domain"
  }
  dict lappend branches [list $domain $edge [$clock getName]] $inst
}
if {[dict size $branches] == 0} {
  error "no scan flops to stitch"
}

# ORDER

# Flops run in bands of scan_band_height from south to north, west to east
# in one band and back in the next.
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

proc mean_y {insts} {
  set sum 0
  foreach inst $insts {
    incr sum [lindex [$inst getLocation] 1]
  }
  return [expr {$sum / [llength $insts]}]
}

# A level may give its own order in a script under the flow folder, which
# fills chain_members from branches in the same way.
if {[info exists scan_order_script]} {
  source $::env(FLOW_DIR)/$scan_order_script
} else {
  # In each domain the largest branch is cut by x into one strip per chain,
  # and each strip runs north on its west half and back south on its east
  # half, so that every chain starts and ends near the scan ports on the south
  # edge. The smaller branches go ahead of it in the domain's first chain,
  # falling-edge branches first: a falling-edge flop ahead of a rising-edge
  # one is half a cycle apart and needs no lockup latch. Any other change of
  # clock net gets a lockup latch in the chain.
  set chain_members [dict create]
  foreach domain $scan_domains {
    set name [dict get $domain name]
    set chains [dict get $domain chains]
    set largest ""
    set total 0
    dict for {key insts} $branches {
      if {[lindex $key 0] ne $name} {
        continue
      }
      incr total [llength $insts]
      if {$largest eq "" || [llength $insts] > [llength [dict get $branches $largest]]} {
        set largest $key
      }
    }
    if {$total == 0} {
      error "scan domain $name has no flops"
    }

    set keyed {}
    dict for {key insts} $branches {
      if {[lindex $key 0] eq $name && $key ne $largest} {
        lappend keyed [list [expr {[lindex $key 1] eq "L" ? 0 : 1}] [mean_y $insts] $key]
      }
    }
    set sequence {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend sequence {*}[serpentine [dict get $branches [lindex $entry 2]] $band]
    }

    set length [expr {($total + [llength $chains] - 1) / [llength $chains]}]
    set by_x {}
    foreach inst [dict get $branches $largest] {
      lappend by_x [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
    set taken 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
      set room [expr {($index + 1) * $length - [llength $sequence]}]
      set strip [lrange $by_x $taken [expr {$taken + $room - 1}]]
      incr taken [llength $strip]
      set half [expr {[llength $strip] / 2}]
      lappend sequence {*}[serpentine [lrange $strip 0 [expr {$half - 1}]] $band]
      lappend sequence {*}[lreverse [serpentine [lrange $strip $half end] $band]]
    }

    for {set index 0} {$index < [llength $chains]} {incr index} {
      set members [lrange $sequence [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
      if {[llength $members] == 0} {
        error "scan domain $name: chain [lindex $chains $index] gets no flops"
      }
      dict set chain_members [lindex $chains $index] [list $name $members]
    }
  }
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

set lockups 0
set report [open $out/5_place_chains.rpt w]
set table [open $out/5_place_chain_table.rpt w]
puts $table [format "%-5s %-8s %-6s %6s %7s %6s %7s  %s" chain domain scan_in flops falling rising lockups "clock nets"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $chain_members $chain] domain members
  set scan_in [$block findBTerm [lindex $scan_in_ports $chain]]
  set scan_out [$block findBTerm [lindex $scan_out_ports $chain]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain: scan ports [lindex $scan_in_ports $chain] and [lindex $scan_out_ports $chain] must exist"
  }

  set net [$scan_in getNet]
  set previous {}
  set chain_lockups 0
  set edges [dict create H 0 L 0]
  set clocks {}
  foreach flop $members {
    set edge [string index [[$flop getMaster] getName] 3]
    set clock [[$flop findITerm CLK] getNet]
    dict incr edges $edge
    if {[$clock getName] ni $clocks} {
      lappend clocks [$clock getName]
    }
    if {$previous ne ""} {
      set previous_edge [string index [[$previous getMaster] getName] 3]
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
        incr chain_lockups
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
  puts $table [format "%-5d %-8s %-6s %6d %7d %6d %7d  %s" $chain $domain [lindex $scan_in_ports $chain] \
    [llength $members] [dict get $edges L] [dict get $edges H] $chain_lockups [join $clocks ", "]]
}
close $report
close $table

# SCAN ENABLE TREE

# The functional constraints hold the scan enable by case analysis, so no
# repair step buffers it. It gets a tree here, each buffer taking neighbours
# in one serpentine over every scan flop. Buffers and their output nets take
# different names, since a netlist may not give one name to both.
set loads {}
set all_flops {}
dict for {chain entry} $chain_members {
  lappend all_flops {*}[lindex $entry 1]
}
foreach flop [serpentine $all_flops $band] {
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
    set buffer [odb::dbInst_create $block $enable_master ${name}_buffer]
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
set feed [odb::dbInst_create $block [$db findMaster $scan_enable_trunk_buffer] scan_enable_feed_buffer]
set net [odb::dbNet_create $block scan_enable_feed]
[$feed findITerm Y] connect $net
[lindex $loads 0] disconnect
[lindex $loads 0] connect $net
[$feed findITerm A] connect [$enable_port getNet]
set port_box [lindex [[lindex [$enable_port getBPins] 0] getBoxes] 0]
$feed setLocation [$port_box xMin] [[$block getCoreArea] yMin]
$feed setPlacementStatus PLACED
global_connect
