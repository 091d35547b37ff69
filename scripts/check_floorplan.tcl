# TARGETS

# The specification's floorplan and scan targets for each level. Macro bands
# are fractions of the core height that the macro's centre must fall in.
# The starting utilization may miss its target by the tolerance either way
# (2 points in the lane, about 340 um2 of cells).
set targets {
  fde_lane {
    start_utilization_pct 52
    utilization_tolerance_pct 2
    max_route_layer M5
    scan_chains 6
    scan_chain_max 1500
    pin_sides {sym_* north * south}
    pin_bundle {fclk adc_data[15] adc_data[14] adc_data[13] adc_data[12] adc_data[11] adc_data[10] adc_data[9]
                adc_data[8] adc_data[7] adc_data[6] adc_data[5] adc_data[4] adc_data[3] adc_data[2] adc_data[1]
                adc_data[0]}
    macro_roles {
      fft    {edge west orient MY band {0.0 0.5} count 3}
      ifft   {edge west orient MY band {0.5 1.0} count 3}
      weight {edge east orient R0 band {0.25 0.75} count 2}
    }
  }
}

source $::env(SETTINGS)
set out $::env(OUT)
if {![dict exists $targets $design]} {
  puts "FAIL  level                        no targets for $design"
  exit 1
}
set target [dict get $targets $design]
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr failures
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc open_block {file} {
  if {![file exists $file]} {
    error "$file does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# A check that cannot run counts as failed.
proc run_item {item body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $item "could not run: $message"
  }
}

set placed_file $out/5_place.odb
set start_file $out/2_floorplan.odb

# ROUTING LAYERS

run_item "routing layers" {
  set wanted [dict get $target max_route_layer]
  result [expr {$max_route_layer eq $wanted}] "routing layers (settings)" "top layer $max_route_layer, target $wanted"

  set block [open_block $placed_file]
  set tech [[$block getDataBase] getTech]
  set top_level [[$tech findLayer $wanted] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend above "pin [$bterm getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend above "[$net getName] wire"
        }
      }
    }
  }
  result [expr {[llength $above] == 0}] "routing layers (layout)" \
    [expr {[llength $above] ? "above $wanted: [lrange [lsort -unique $above] 0 4]" : "nothing above $wanted"}]
}

# UTILIZATION

# Starting utilization is the synthesized cells and macros over the core,
# before scan, taps and repair.
if {[dict exists $target start_utilization_pct]} {
  run_item "start utilization" {
    set block [open_block $start_file]
    set core [$block getCoreArea]
    set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
    set used 0.0
    set counted 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
      }
      set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
      incr counted
    }
    set pct [expr {100.0 * $used / $core_area}]
    set goal [dict get $target start_utilization_pct]
    set tolerance [dict get $target utilization_tolerance_pct]
    result [expr {$counted > 0 && abs($pct - $goal) <= $tolerance}] "start utilization" \
      [format "%.1f%% of the core (%.0f of %.0f um2, %d instances) before scan, target %d%% +- %d" \
        $pct $used $core_area $counted $goal $tolerance]
  }
}

# PIN SIDES

proc pin_edge {block bterm} {
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$die yMin]} {return south}
      if {[$box yMax] == [$die yMax]} {return north}
      if {[$box xMin] == [$die xMin]} {return west}
      if {[$box xMax] == [$die xMax]} {return east}
    }
  }
  return none
}

run_item "pin sides" {
  set block [open_block $placed_file]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach {pattern edge} [dict get $target pin_sides] {
      if {[string match $pattern $name]} {
        break
      }
    }
    set actual [pin_edge $block $bterm]
    incr count
    if {$actual ne $edge} {
      lappend wrong "$name on $actual, not $edge"
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "pin sides" \
    [expr {[llength $wrong] ? "[llength $wrong] wrong, first: [lrange $wrong 0 4]" : "$count ports on their edges"}]

  # The bundle must stand side by side in the target's order, west to east.
  if {[dict exists $target pin_bundle]} {
    set bundle [lrange [dict get $target pin_bundle] 0 end]
    set south {}
    foreach bterm [$block getBTerms] {
      if {[pin_edge $block $bterm] eq "south"} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend south [list [$box xMin] [$bterm getName]]
      }
    }
    set positions {}
    set order {}
    set index 0
    foreach entry [lsort -integer -index 0 $south] {
      if {[lindex $entry 1] in $bundle} {
        lappend positions $index
        lappend order [lindex $entry 1]
      }
      incr index
    }
    set together [expr {[llength $positions] == [llength $bundle] &&
      [lindex $positions end] - [lindex $positions 0] == [llength $positions] - 1}]
    set in_order [expr {$order eq $bundle}]
    result [expr {$together && $in_order}] "pin bundle" [format "%d of %d pins %s, %s" \
      [llength $positions] [llength $bundle] [expr {$together ? "side by side on the south edge" : "not together"}] \
      [expr {$in_order ? "in order" : "out of order: [lrange $order 0 5]"}]]
  }
}

# MACROS

if {[dict exists $target macro_roles]} {
  run_item "macros" {
    set roles [dict get $target macro_roles]
    foreach entry $macro_placement {
      set role [dict get $entry role]
      set name "[dict get $entry pattern] ([dict get $entry master])"
      if {![dict exists $roles $role]} {
        result 0 "macro settings" "$name has role $role, which has no target"
        continue
      }
      set goal [dict get $roles $role]
      set ok [expr {[dict get $entry edge] eq [dict get $goal edge] && [dict get $entry orient] eq [dict get $goal orient]}]
      result $ok "macro settings" "$name [dict get $entry edge] [dict get $entry orient], target [dict get $goal edge] [dict get $goal orient]"
    }

    set block [open_block $placed_file]
    set core [$block getCoreArea]
    set counts [dict create]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set role ""
      foreach entry $macro_placement {
        if {[dict get $entry master] eq $master && [string match [dict get $entry pattern] $name]} {
          set role [dict get $entry role]
          break
        }
      }
      if {$role eq "" || ![dict exists $roles $role]} {
        result 0 "macro $name" "no role in the settings"
        continue
      }
      dict incr counts $role
      set goal [dict get $roles $role]
      set box [$inst getBBox]
      switch [dict get $goal edge] {
        west {set flush [expr {[$box xMin] == [$core xMin]}]}
        east {set flush [expr {[$box xMax] == [$core xMax]}]}
      }
      set centre [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / [$core dy]}]
      lassign [dict get $goal band] low high
      set in_band [expr {$centre >= $low && $centre <= $high}]
      set placed_ok [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
      set ok [expr {$flush && $in_band && $placed_ok && [$inst getOrient] eq [dict get $goal orient]}]
      result $ok "macro $role" [format "%s %s %s, %s edge %s, centre at %.2f of the core height (band %s to %s), %s" \
        $name $master [$inst getOrient] [dict get $goal edge] [expr {$flush ? "flush" : "not flush"}] $centre $low $high \
        [string tolower [$inst getPlacementStatus]]]
    }
    dict for {role goal} $roles {
      set found [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
      result [expr {$found == [dict get $goal count]}] "macro count $role" "$found found, target [dict get $goal count]"
    }
  }
}

# SCAN CHAINS

proc is_excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Chain elements reached from a net: scan inputs of flops, lockup latches and
# scan output ports, through buffers and inverters.
proc chain_sinks {net depth} {
  global scan_out_ports
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $scan_out_ports} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^D[HL]Lx} $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_sinks [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# The driver of a clock net, through buffers and inverters: a port or an
# instance name.
proc clock_source {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$depth > 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [clock_source [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
    return [$inst getName]
  }
  return ""
}

# The domain that owns a chain, and the domain of a flop by its clock.
proc chain_domain {chain} {
  global scan_domains
  foreach domain $scan_domains {
    if {$chain in [dict get $domain chains]} {
      return [dict get $domain name]
    }
  }
  return ""
}

proc flop_domain {inst} {
  global scan_domains
  set source [clock_source [[$inst findITerm CLK] getNet] 64]
  foreach domain $scan_domains {
    if {[string match [dict get $domain source] $source]} {
      return [dict get $domain name]
    }
  }
  return "none ($source)"
}

run_item "scan chains" {
  set block [open_block $placed_file]
  set scan_flops 0
  set excluded_on_scan {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {[is_excluded [$inst getName]]} {
        lappend excluded_on_scan [$inst getName]
      }
    }
  }
  result [expr {[llength $excluded_on_scan] == 0}] "scan exclusions" \
    [expr {[llength $excluded_on_scan] ? "scan flops that must stay off: [lrange $excluded_on_scan 0 4]" : "no synchronizer flop on a chain"}]

  set wanted [dict get $target scan_chains]
  set limit [dict get $target scan_chain_max]
  result [expr {[llength $scan_in_ports] == $wanted && $scan_chain_max <= $limit}] "scan chains (settings)" \
    "[llength $scan_in_ports] chains of at most $scan_chain_max, target $wanted of at most $limit"

  set on_chains 0
  for {set chain 0} {$chain < [llength $scan_in_ports]} {incr chain} {
    set port [lindex $scan_in_ports $chain]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      result 0 "scan chain $chain" "$port is missing or unconnected"
      continue
    }
    set net [$bterm getNet]
    set flops 0
    set latches 0
    set last ""
    set end ""
    set fault ""
    set domain [chain_domain $chain]
    set after_latch 0
    while {$end eq "" && $fault eq ""} {
      set sinks [chain_sinks $net 64]
      if {$last ne ""} {
        set sinks [lsearch -all -inline -not -exact $sinks [list flop $last]]
      }
      if {[llength $sinks] != 1} {
        set fault "[llength $sinks] next elements after [expr {$last eq "" ? $port : [$last getName]}]"
        break
      }
      lassign [lindex $sinks 0] kind object
      switch $kind {
        port {
          set end $object
        }
        latch {
          incr latches
          set after_latch 1
          set net [[$object findITerm Q] getNet]
        }
        flop {
          incr flops
          set flop_domain [flop_domain $object]
          if {$flop_domain ne $domain} {
            set fault "[$object getName] is in domain $flop_domain, not $domain"
            break
          }
          # Between flops of one edge on different clock nets, a lockup latch.
          if {$last ne "" && !$after_latch} {
            set edge [string index [[$object getMaster] getName] 3]
            set last_edge [string index [[$last getMaster] getName] 3]
            if {[[$object findITerm CLK] getNet] ne [[$last findITerm CLK] getNet] &&
                !($last_edge eq "L" && $edge eq "H")} {
              set fault "[$last getName] to [$object getName] changes clock net without a lockup latch"
              break
            }
          }
          set after_latch 0
          set last $object
          set net [[$object findITerm QN] getNet]
          if {$net eq "NULL"} {
            set fault "[$object getName] drives nothing"
          }
        }
      }
      if {$flops > 100000} {
        set fault "no end found"
      }
    }
    incr on_chains $flops
    set expected [lindex $scan_out_ports $chain]
    set ok [expr {$fault eq "" && $end eq $expected && $flops > 0 && $flops <= $limit &&
                  ($last eq "" || ![is_excluded [$last getName]])}]
    set detail [expr {$fault ne "" ? $fault : "$flops flops of domain $domain and $latches lockup latches from $port to $end"}]
    result $ok "scan chain $chain" "$detail, at most $limit"
  }
  result [expr {$on_chains == $scan_flops}] "scan flops on chains" "$on_chains of $scan_flops"
}

# RESULT

if {$failures > 0} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
exit 0
