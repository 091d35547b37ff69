source $::env(FLOW_DIR)/load.tcl

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reroute.tcl

# A level with hardened blocks reads their views too, for both corners.
read_db $out/6_final.odb
read_corner_views

# Sign-off extracts once with the kit's single rule set and times every corner
# on that SPEF, so the final one is read for each corner here. The SPEF comes
# ahead of the SDC because the port budgets take the mean clock arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
read_constraints $::env(SDC) 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
set_dont_use $dont_use

set block [ord::get_db_block]

proc slack_summary {} {
  set summary {}
  foreach corner {slow fast} {
    foreach side {max min} {
      dict set summary $corner $side [format %.1f [sta::worst_slack -$side -scene $corner]]
    }
  }
  foreach side {max min} {
    dict set summary count $side [sta::endpoint_violation_count $side]
  }
  return $summary
}

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [slack_summary]
puts "before: $before"

# FILL REMOVAL

remove_fillers

# The snapshot of every cell and net, to tell the changes afterwards.
proc snapshot_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc snapshot_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

set old_cells [snapshot_cells]
set old_nets [snapshot_nets]

# PORT REGISTER CLOCK

# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival, at every corner. The tree builder balances its
# branches on its own wire estimate, and the lane's ungated branch extracted
# late (the stat output registers at 49.4 ps at SS in run 33, against 47.05).
# So, on the routed wires and before the repairs, a leaf buffer that clocks a
# port register later than the window's late threshold takes its input from
# one level up the tree, if its registers then stay inside the early
# threshold at both corners.
proc port_clock_registers {} {
  set registers [dict create]
  foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set registers [get_full_name $inst] 1
  }
  foreach inst [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] {
    dict set registers [get_full_name $inst] 1
  }
  return $registers
}

proc pin_arrival {pins pin corner} {
  return [expr {[dict get $pins $pin $corner] * 1e12}]
}

# The buffer that drives a leaf buffer, or why the leaf is kept
proc leaf_parent {leaf} {
  set input [$leaf findITerm A]
  if {![string match BUF* [[$leaf getMaster] getName]] || $input eq "NULL"} {
    return "kept     [$leaf getName]: [[$leaf getMaster] getName] is no buffer"
  }
  set parent_output [[$input getNet] getFirstOutput]
  if {$parent_output eq "NULL" || ![string match BUF* [[[$parent_output getInst] getMaster] getName]]} {
    return "kept     [$leaf getName]: its driver is no buffer"
  }
  return [$parent_output getInst]
}

# A buffer's delay from its rising input to its rising output at each corner,
# midway between early and late as the mean is taken
proc buffer_delay {buffer clock_name} {
  set delay [dict create]
  foreach corner {slow fast} {
    set times {}
    foreach pin [list [get_pins [$buffer getName]/A] [get_pins [$buffer getName]/Y]] {
      set rise [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      lappend times [expr {[dict get $rise $clock_name $corner] * 1e12}]
    }
    dict set delay $corner [expr {[lindex $times 1] - [lindex $times 0]}]
  }
  return $delay
}

# Every register's offset from the mean on a leaf, at each corner. The
# database escapes the brackets that the timer's names leave bare.
proc leaf_offsets {leaf pins by_name mean} {
  set offsets [dict create slow {} fast {}]
  foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
    set name [string map {\\ ""} [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    if {![dict exists $by_name $name]} {
      continue
    }
    foreach corner {slow fast} {
      dict lappend offsets $corner [expr {[pin_arrival $pins [dict get $by_name $name] $corner] - [dict get $mean $corner]}]
    }
  }
  if {[llength [dict get $offsets slow]] == 0} {
    error "port clock: no register found on the leaf [$leaf getName]"
  }
  return $offsets
}

set clock_moves {}
if {[info exists eco_port_clock]} {
  lassign $eco_port_clock clock_name late early_limit
  lassign [::clock_arrival::measure $clock_name] name pins means
  set mean [dict create]
  foreach corner {slow fast} {
    dict set mean $corner [expr {[dict get $means $corner] * 1e12}]
  }
  set by_name [dict create]
  dict for {pin corners} $pins {
    dict set by_name [get_full_name $pin] $pin
  }
  set registers [port_clock_registers]
  # The late and the early port registers, by their leaf buffer.
  set leaves [dict create]
  set early_leaves [dict create]
  dict for {register one} $registers {
    set clock_pin_name ""
    foreach candidate [list $register/CLK $register/CLKN] {
      if {[dict exists $by_name $candidate]} {
        set clock_pin_name $candidate
      }
    }
    if {$clock_pin_name eq ""} {
      continue
    }
    set pin [dict get $by_name $clock_pin_name]
    set offset [expr {[pin_arrival $pins $pin slow] - [dict get $mean slow]}]
    if {$offset <= $late && $offset >= -$early_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {$offset > $late} {
      dict lappend leaves [[$driver getInst] getName] [list $clock_pin_name $offset]
    } else {
      dict lappend early_leaves [[$driver getInst] getName] [list $clock_pin_name $offset]
    }
  }
  dict for {leaf_name late_registers} $leaves {
    set leaf [$block findInst $leaf_name]
    set parent [leaf_parent $leaf]
    if {[string match kept* $parent]} {
      lappend clock_moves $parent
      continue
    }
    set saved [buffer_delay $parent $clock_name]
    set earliest [dict create]
    dict for {corner offsets} [leaf_offsets $leaf $pins $by_name $mean] {
      dict set earliest $corner [expr {[tcl::mathfunc::min {*}$offsets] - [dict get $saved $corner]}]
    }
    set worst [tcl::mathfunc::max {*}[lmap entry $late_registers {lindex $entry 1}]]
    set text [format "%s: %d port registers up to %.1f ps after the mean at SS, %.1f ps earlier at SS and %.1f at FF one level up, earliest then %.1f and %.1f ps" \
      $leaf_name [llength $late_registers] $worst [dict get $saved slow] [dict get $saved fast] [dict get $earliest slow] [dict get $earliest fast]]
    if {[dict get $earliest slow] < -$late || [dict get $earliest fast] < -$late} {
      lappend clock_moves "kept     $text"
      continue
    }
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [[$parent findITerm A] getNet]
    lappend clock_moves "moved up $text, now on [[[$parent findITerm A] getNet] getName]"
  }
}

# A leaf that clocks a port register more than early_limit ahead of the mean
# gets one buffer of its driver's master ahead of it, when its registers then
# stay within the late threshold at both corners.
if {[info exists eco_port_clock]} {
  set delay_count 0
  dict for {leaf_name early_registers} $early_leaves {
    set leaf [$block findInst $leaf_name]
    set parent [leaf_parent $leaf]
    if {[string match kept* $parent]} {
      lappend clock_moves $parent
      continue
    }
    set added [buffer_delay $parent $clock_name]
    set latest [dict create]
    dict for {corner offsets} [leaf_offsets $leaf $pins $by_name $mean] {
      dict set latest $corner [expr {[tcl::mathfunc::max {*}$offsets] + [dict get $added $corner]}]
    }
    set worst [tcl::mathfunc::min {*}[lmap entry $early_registers {lindex $entry 1}]]
    set text [format "%s: %d port registers up to %.1f ps ahead of the mean at SS, %.1f ps later at SS and %.1f at FF behind one more %s, latest then %.1f and %.1f ps" \
      $leaf_name [llength $early_registers] [expr {-$worst}] [dict get $added slow] [dict get $added fast] [[$parent getMaster] getName] [dict get $latest slow] [dict get $latest fast]]
    if {[dict get $latest slow] > $late || [dict get $latest fast] > $late} {
      lappend clock_moves "kept     $text"
      continue
    }
    set input [$leaf findITerm A]
    set buffer [odb::dbInst_create $block [$parent getMaster] port_clock_delay_$delay_count]
    set output [odb::dbNet_create $block port_clock_delay_net_$delay_count]
    $output setSigType CLOCK
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $output
    [$buffer findITerm Y] connect $output
    incr delay_count
    lappend clock_moves "delayed  $text"
  }
}
foreach move $clock_moves {
  puts "port clock: $move"
}

# PASSES

# A swap of threshold voltage changes only the implant layer, so the cell
# keeps its place and its wires.
proc routing_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend shapes OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}

proc same_footprint {old_name master} {
  if {$old_name eq [$master getName]} {
    return 1
  }
  return [expr {[routing_shapes [[ord::get_db] findMaster $old_name]] eq [routing_shapes $master]}]
}

# Cells that kept their footprint and place since the snapshot are locked, so
# that only new, resized and moved cells move in legalisation. A FIRM cell (the port buffers)
# that a repair resized is placed for the legalisation, since the legaliser
# keeps a FIRM cell where it is: run 63's setup repair grew the port path's
# INVx1 _46249_ to an INVx2 in place, and the check found it over a hold
# buffer (DPL-0033). Each cell gets its own status back afterwards.
proc legalize {old_cells} {
  set restore {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set kept [expr {[dict exists $old_cells $name] && [same_footprint [lindex [dict get $old_cells $name] 0] [$inst getMaster]]
      && [lindex [dict get $old_cells $name] 1] eq [$inst getLocation]}]
    if {$kept && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend restore $inst $status
    } elseif {!$kept && $status eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend restore $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $restore {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# The changes since a snapshot: the change list, and every net whose pins
# changed or sit on a new, resized or moved cell.
proc changes_since {old_cells old_nets} {
  set block [ord::get_db_block]
  set changes {}
  set touched_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set location [$inst getLocation]
    set place "([microns [lindex $location 0]], [microns [lindex $location 1]]) [$inst getOrient]"
    if {![dict exists $old_cells $name]} {
      lappend changes "added    $name $master at $place"
      lappend touched_cells $inst
      continue
    }
    lassign [dict get $old_cells $name] old_master old_location old_orient
    if {$old_master ne $master} {
      lappend changes "resized  $name $old_master to $master"
      if {![same_footprint $old_master [$inst getMaster]]} {
        lappend touched_cells $inst
      }
    }
    if {$old_location ne $location || $old_orient ne [$inst getOrient]} {
      set old_place "([microns [lindex $old_location 0]], [microns [lindex $old_location 1]]) $old_orient"
      lappend changes "moved    $name from $old_place to $place"
      lappend touched_cells $inst
    }
  }
  foreach name [dict keys $old_cells] {
    if {[$block findInst $name] eq "NULL"} {
      lappend changes "removed  $name [lindex [dict get $old_cells $name] 0]"
    }
  }
  set reroute [dict create]
  foreach net [$block getNets] {
    if {[signal_net $net]} {
      set name [$net getName]
      if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
        dict set reroute $name 1
      }
    }
  }
  foreach inst $touched_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [signal_net $net]} {
        dict set reroute [$net getName] 1
      }
    }
  }
  return [list $changes [lsort [dict keys $reroute]]]
}

# The nets named in DRT-1231 messages (a pin without access point).
proc access_failures {log} {
  set block [ord::get_db_block]
  set nets {}
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach token [regexp -all -inline {[^\s()]+} $line] {
      set token [string trimright $token .,:]
      set net NULL
      set slash [string last / $token]
      if {$slash > 0} {
        set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $token [expr {$slash + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net eq "NULL"} {
        set net [$block findNet $token]
      }
      if {$net ne "NULL" && [signal_net $net]} {
        lappend nets [$net getName]
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# The nets to reroute lose their wires, and the incremental global route
# opened before the changes ends. An ECO route on a routed block can stop on
# DRT-1231 at nets it was not given; their wires are destroyed too and the
# route runs again. The route also stops at eco_drt_end_iteration, since a few
# violations that the router keeps through its late iterations can stall one
# of them for longer than the whole pass, and the nets of the violations it
# leaves, with every net whose guide comes within drt_violation_halo um of
# one, are routed again from their guides for up to eco_violation_rounds
# rounds in all, each further round of drt_round_end_iteration iterations, as
# in the detailed route stage. Returns the violations left, the rounds and
# the nets routed again.
#
# With eco_full_route, the repair pass routes the design globally again and
# every signal net in detail from its new guide, as the detailed route stage
# does, and only the clock nets keep their wires. Its repairs then run
# without an incremental global route, which gives the timer no wires for
# the changed nets here either, and whose maze route of each changed net
# crawled where edges overflow (the shift-mode stage of run 62). On run 60's
# lane the incremental route of 1,026 nets stood at 15,248
# violations after its first iteration, and with 370 nets (without the clock
# pass) at 125 after its 30th, where the detailed route stage reached 0 from
# the same guides in runs 58 and 60.
#
# The full route runs for full_route_end_iteration iterations in one round.
# Run 60's detailed route stage reached 0 violations in its 32nd iteration;
# run 62's took 66 minutes to its 40th, and then 16 minutes for each of its
# stubborn-tile iterations. A further round over the violations'
# neighbourhood took run 63's route stage from 3 violations to 43, since the
# router starts its schedule again for the nets it is given.
set full_route_end_iteration 42
proc route_pass {pass reroute} {
  global out eco_drt_end_iteration eco_violation_rounds full_route_end_iteration
  set end_iteration $eco_drt_end_iteration
  set rounds $eco_violation_rounds
  set halo [expr {[info exists ::drt_violation_halo] ? $::drt_violation_halo : 0}]
  set full_mode [expr {[info exists ::eco_full_route] && $::eco_full_route}]
  set full [expr {$pass eq "repair" && $full_mode}]
  if {$full_mode && !$full} {
    # The full route after this pass works on every violation left. A round
    # over the neighbourhood of run 63's 3 clock-pass violations rerouted 175
    # nets in 20 minutes and left 17.
    set rounds 1
  }
  if {$full} {
    set end_iteration $full_route_end_iteration
    set rounds 1
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "SIGNAL"} {
        lappend reroute [$net getName]
      }
    }
    set reroute [lsort -unique $reroute]
    puts "pass $pass: every signal net is routed again, [llength $reroute] nets"
  }
  destroy_wires $reroute
  if {$full} {
    global_route -congestion_iterations 50 -verbose -allow_congestion -congestion_report_file $out/7_eco_congestion_$pass.rpt
  } else {
    # Overflowing edges that the routed design's guides already hold are
    # left to detailed routing, as in the global route stage.
    global_route -end_incremental -allow_congestion -congestion_report_file $out/7_eco_congestion_$pass.rpt
  }
  if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
  }
  set round 1
  set access_nets {}
  while {1} {
    set route_log $out/7_eco_route_${pass}_$round.log
    set drc_report $out/7_eco_drc_${pass}_$round.rpt
    set failed [catch {
      tee -file $route_log [list detailed_route -droute_end_iter $end_iteration -save_guide_updates -verbose 1 \
        -output_drc $drc_report -output_maze $out/7_eco_maze.log]
    } message]
    if {$failed} {
      set nets [access_failures $route_log]
      if {![string match *DRT-1231* $message] || [llength $nets] == 0 || $round >= 3} {
        error "detailed route of pass $pass failed in round $round: $message"
      }
      puts "pass $pass: round $round stopped on DRT-1231, rerouting [llength $nets] more nets: [lrange $nets 0 9]"
    } else {
      set violations [detailed_route_num_drvs]
      if {$violations == 0 || $round >= $rounds} {
        break
      }
      set nets [violation_nets $drc_report $halo]
      if {[llength $nets] == 0} {
        error "pass $pass: round $round left $violations violations on no signal net, see $drc_report"
      }
      puts "pass $pass: round $round left $violations violations, rerouting their [llength $nets] nets: [lrange $nets 0 9]"
    }
    destroy_wires $nets
    lappend access_nets {*}$nets
    if {[info exists ::drt_round_end_iteration]} {
      set end_iteration $::drt_round_end_iteration
    }
    incr round
  }
  set_thread_count $::env(THREADS)
  if {$violations > 0} {
    puts "pass $pass: detailed route left $violations violations, see $drc_report"
  }
  return [list $violations $round $access_nets]
}

# Extraction with the kit's rule set, read for both corners as sign-off does
set process_corner_defined 0
proc extract_to {spef} {
  global platform_dir process_corner_defined
  if {!$process_corner_defined} {
    define_process_corner -ext_model_index 0 X
    set process_corner_defined 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK PASS

# A net whose pins change loses its extracted parasitics in the session, and
# the timer then takes it as an ideal wire. On run 37's lane the hold repair
# so saw no need for a buffer behind the delayed start_count leaf, which then
# missed hold at FF by 0.6 ps once routed (run 40). So when a clock leaf was
# changed, its nets are legalised, routed and extracted before any repair.
set clock_edits [llength [lsearch -all -not -glob $clock_moves kept*]]
set route_passes {}
if {$clock_edits > 0} {
  global_route -start_incremental
  legalize $old_cells
  lassign [changes_since $old_cells $old_nets] changes reroute
  puts "clock pass: [llength $changes] cell changes, [llength $reroute] nets to reroute"
  lappend route_passes clock [route_pass clock $reroute] $reroute
  extract_to $out/7_eco_clock.spef
  puts "after the clock pass: [slack_summary]"
  set pass_old_cells [snapshot_cells]
  set pass_old_nets [snapshot_nets]
} else {
  set pass_old_cells $old_cells
  set pass_old_nets $old_nets
}

# HOLD BUFFER RELEASE

# The hold repair after global routing works on estimated wires, which put
# the port registers' chains later than extraction does (see the settings),
# and on run 63's lane it left 679 hold buffers among the 257 registers of
# the port corner (x 55 to 80 um, y 0 to 12 um), where the cells filled 95
# to 100% of the rows. Routed again in the ECO, nets there detoured up to
# six times their length (net5029 from input5030, 13 um apart, 86 um of
# wire), and those wires made the lane's worst setup, output setup and slew
# misses. On the extracted wires, a hold buffer whose paths all end on
# register D pins and keep more than eco_hold_release ps of hold slack is
# taken out of its net, the fullest first, each judged again after the ones
# before it. The shift mode samples no D pin of a scan flop (its SDC), so a
# D pin's hold is the functional one timed here; scan inputs, outputs and
# macro pins keep their buffers. The hold repair below puts back what the
# released nets then need, with its own margin.
#
# A released buffer's loads move to its input net, and the cell and its
# output net stay, unconnected, until the full route is done. Run 65's first
# start deleted them in the session after the clock pass's detailed route,
# and its setup repair then stopped on a segmentation fault in the router's
# pin access update of changed cells (FlexPA::updateDirtyInsts), reached
# from the parasitics update of the global route.
proc hold_release_candidates {threshold} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || ![[$inst getMaster] isCoreAutoPlaceable]} {
      continue
    }
    set output [get_pins -quiet $name/Y]
    set output_net [[$inst findITerm Y] getNet]
    if {$output eq "" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
      continue
    }
    set slack [get_property $output slack_min]
    if {![string is double -strict $slack] || $slack < $threshold} {
      continue
    }
    set register_inputs 1
    foreach pin [get_fanout -from $output -endpoints_only -flat] {
      set pin_name [get_full_name $pin]
      if {![string match */D $pin_name]} {
        set register_inputs 0
        break
      }
      set sink [$block findInst [string map {\[ \\\[ \] \\\]} [string range $pin_name 0 end-2]]]
      if {$sink eq "NULL" || ![[$sink getMaster] isSequential] || [[$sink getMaster] isBlock]} {
        set register_inputs 0
        break
      }
    }
    if {$register_inputs} {
      lappend candidates [list $name $slack]
    }
  }
  return [lsort -real -decreasing -index 1 $candidates]
}

proc bypass_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
}

proc release_hold_buffers {threshold} {
  set block [ord::get_db_block]
  set released {}
  foreach candidate [hold_release_candidates $threshold] {
    set name [lindex $candidate 0]
    set slack [get_property [get_pins $name/Y] slack_min]
    if {![string is double -strict $slack] || $slack < $threshold} {
      continue
    }
    set inst [$block findInst $name]
    lappend released $name [[[$inst findITerm Y] getNet] getName]
    bypass_buffer $inst
  }
  # The timer's worst slack keeps stale entries after buffers are removed
  # (-954.1 ps at SS on run 63's lane, where a full search found -86.8).
  sta::arrivals_invalid
  return $released
}

set released {}
if {[info exists eco_hold_release]} {
  if {!([info exists eco_full_route] && $eco_full_route)} {
    error "eco_hold_release needs eco_full_route, which routes the changed nets again"
  }
  # Nets changed from here on take their parasitics from their placement.
  # Taken from the global route, as after the clock pass, they make the
  # router update the pin access of every changed cell in the session.
  est::set_parasitics_src placement
  set released [release_hold_buffers $eco_hold_release]
  puts "released [expr {[llength $released] / 2}] hold buffers: [slack_summary]"
}

# REPAIR

set full_route [expr {[info exists eco_full_route] && $eco_full_route}]
if {!$full_route} {
  global_route -start_incremental
}
# Slew is repaired on the extracted wires first, since a few nets that left
# global routing within the limit exceed it once routed (run 27's top, a 70 um
# net from an SDFHx1 at 331.5 ps). It sees the scan enable nets too. A level
# may keep slew and load a margin (percent) under their limits for the full
# reroute: run 65's lane ended with 4 pins at up to 333.6 ps, hold buffer
# inputs behind QN pins of port registers, after a repair without margin.
set eco_design_margins {}
if {[info exists eco_slew_margin]} {
  set eco_design_margins [list -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin]
}
repair_design_every_mode $::env(SDC) {*}$eco_design_margins

# No buffer is removed, since that rewires routed nets, and the move crashed
# OpenROAD (signal 11 in UnbufferMove) on run 29's lane.
# The repair keeps a setup margin. A net whose pins change has no extracted
# wire here, and the timer takes it without one (EST-0027, wire load models),
# so a repaired path loses slack once routed: on run 45's lane the repair
# reached +0.8 ps on u_weighting.product_im_sum[13]_reg/D, and the route
# took it to -2.6 ps.
# Rebuffering builds its tree from the net's global route, and on run 58's lane
# it stopped the stage on a route that reached 1 of 3 pins (RSZ-0074), so the
# repair is then run again without buffering.
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "setup repair stopped on RSZ-0074 ($message), run again without buffering"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering
}
# The hold buffers are placed on estimated wires, and in run 37's lane the
# ones on sym_ready took setup at SS to -4.7 ps once routed, so the hold
# repair keeps a setup margin.
# A level may give the ECO's hold repair a margin of its own
# (eco_hold_margin, ps), for what the full reroute takes: on run 65's lane
# the repair reached +10.1 ps at FF, and the rerouted port corner, with
# shorter wires than before, left ce_block_q[3] to ce_target[3] at -11.3 ps.
set hold_setup_margin [expr {[info exists eco_hold_setup_margin] ? $eco_hold_setup_margin : 0}]
set eco_hold_repair_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
repair_timing -hold -hold_margin $eco_hold_repair_margin -setup_margin $hold_setup_margin

legalize $pass_old_cells

# CHANGE LIST

# The report lists every change since 6_final; the repair pass reroutes what
# changed since the clock pass.
lassign [changes_since $old_cells $old_nets] changes all_reroute
lassign [changes_since $pass_old_cells $pass_old_nets] repair_changes reroute
puts "[llength $changes] cell changes, [llength $repair_changes] in the repair pass, [llength $reroute] nets to reroute"

# ROUTING

lappend route_passes repair [route_pass repair $reroute] $reroute
# The count of violations that stands is the last route's, since each
# detailed route works on every violation in the block.
set violations [lindex $route_passes end-1 0]
set route_round {}
set access_nets {}
set rerouted {}
foreach {pass result nets} $route_passes {
  lappend route_round "$pass [lindex $result 1]"
  lappend access_nets {*}[lindex $result 2]
  lappend rerouted {*}$nets
}
set rerouted [lsort -unique $rerouted]
set access_nets [lsort -unique $access_nets]

# FILL

# The released hold buffers and their output nets, unconnected since the
# release, leave the layout.
foreach {name net} $released {
  odb::dbInst_destroy [$block findInst $name]
  odb::dbNet_destroy [$block findNet $net]
}
# The placer keeps the cells of its last legalisation until it legalises
# again, and fill then left the released buffers' sites empty: run 65's lane
# had four n-well islands without a tap among them (x 73 to 76 um, y 4 to 6
# um). A legalisation with every cell locked reads the database again; on
# run 65's database a deleted buffer's site was filled after it and not
# without it.
if {[llength $released] > 0} {
  set restore {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend restore $inst
    }
  }
  detailed_placement
  foreach inst $restore {
    $inst setPlacementStatus PLACED
  }
}

set fillers {}
foreach vt $vt_list {
  foreach cell $fill_cells {
    lappend fillers [regsub {_ASAP7_75t_R$} $cell [cell_suffix $vt]]
  }
}
filler_placement $fillers
global_connect
check_supply_pins
check_placement -verbose

# HAND-OFF

write_db $out/7_eco.odb
write_def $out/7_eco.def
write_verilog $out/7_eco.v
write_verilog -include_pwr_gnd $out/7_eco_pg.v
write_sdc -no_timestamp $out/7_eco.sdc

# PARASITICS

extract_to $out/7_eco.spef
set after [slack_summary]
puts "after: $after"

# Port registers' offsets from the mean, on the rerouted wires
set port_window {}
if {[info exists eco_port_clock]} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  foreach corner {slow fast} label {SS FF} {
    set early 1e9
    set latest -1e9
    dict for {pin corners} $pins {
      if {[dict exists $registers [get_full_name [$pin instance]]]} {
        set offset [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
        set early [expr {min($early, $offset)}]
        set latest [expr {max($latest, $offset)}]
      }
    }
    lappend port_window [format "%s %.1f to %.1f ps" $label $early $latest]
  }
  puts "port registers about the mean: [join $port_window {, }]"
}

# REPORT

# The area line is formed here as report_design_area forms it. Its capture by
# tee -variable failed on run 42's lane after two routes in the session (can't
# read "rt_design_area"), where a fresh session on the same database read it.
set design_area [format "Design area %.0f um^2 %.0f%% utilization." \
  [expr {[rsz::design_area] * 1e12}] [expr {[rsz::utilization] * 100}]]
set report [open $out/7_eco.rpt w]
puts $report $design_area
puts $report ""
puts $report "Worst slack (ps) and failing endpoints, from 6_final.spef and 7_eco.spef at both corners."
puts $report "Paths through the SRAMs rest on their typical-only views and are estimates."
puts $report ""
puts $report [format "%-14s %10s %10s" "" "6_final" "7_eco"]
foreach corner {slow fast} label {SS FF} {
  puts $report [format "%-14s %10s %10s" "setup $label" [dict get $before $corner max] [dict get $after $corner max]]
  puts $report [format "%-14s %10s %10s" "hold $label" [dict get $before $corner min] [dict get $after $corner min]]
}
puts $report [format "%-14s %10s %10s" "setup misses" [dict get $before count max] [dict get $after count max]]
puts $report [format "%-14s %10s %10s" "hold misses" [dict get $before count min] [dict get $after count min]]
puts $report ""
puts $report "Routing violations: $violations"
puts $report "Route rounds: $route_round"
puts $report "Cell changes: [llength $changes]"
if {[info exists eco_hold_release]} {
  puts $report "Hold buffers released above $eco_hold_release ps of hold slack: [expr {[llength $released] / 2}]"
}
puts $report "Nets rerouted: [expr {[llength $rerouted] + [llength $access_nets]}]"
if {[info exists eco_port_clock]} {
  puts $report "Port registers about the mean after the reroute: [join $port_window {, }]"
  puts $report "Port register clock leaves changed before the repairs:"
  foreach move $clock_moves {
    puts $report "  $move"
  }
}
puts $report ""
foreach change $changes {
  puts $report $change
}
foreach {name net} $released {
  puts $report "released $name"
}
foreach name $rerouted {
  puts $report "rerouted $name"
}
foreach name $access_nets {
  puts $report "rerouted $name (further round)"
}
close $report

tee -file $out/7_eco_paths.rpt -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $out/7_eco_paths.rpt -append -quiet {report_checks -path_delay min -group_path_count 10 -digits 1}
