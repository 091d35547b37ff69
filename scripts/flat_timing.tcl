proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set start_time [clock seconds]

proc elapsed {step} {
  puts "$step at [expr {[clock seconds] - $::start_time}] s"
}

proc fail {check message} {
  puts "FAIL $check: $message"
  exit 1
}

set flow_dir [setting FLOW_DIR flow]
set ::env(FLOW_DIR) $flow_dir
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set ::env(THREADS) [setting THREADS 4]
set ::env(SETTINGS) [setting SETTINGS $flow_dir/settings/fde_top.tcl]
set lane_settings [setting LANE_SETTINGS $flow_dir/settings/fde_lane.tcl]
set corner [setting CORNER ""]
set tree_built [setting CLOCK_TREE_BUILT 1]
set lane_netlist [setting LANE_NETLIST build/fde_lane/6_final.v]
set top_netlist [setting TOP_NETLIST build/fde_top/6_final.v]
set lane_spef [setting LANE_SPEF build/fde_lane/6_final.spef]
set top_spef [setting TOP_SPEF build/fde_top/6_final.spef]
set case_scripts [setting FLAT_CASE ""]
set check [expr {[info exists flat_check] ? $flat_check : "flat_timing"}]
set main_script [expr {[info exists flat_main] ? $flat_main : [info script]}]
set work [setting FLAT_WORK build/ownchecks/$check]
set ::env(OUT) $work
file mkdir $work

# The clock table is measured in the functional mode only.
set modes [expr {$check eq "flat_timing" ? [setting FLAT_MODES {func shift}] : "func"}]
set mode [setting FLAT_MODE func]
set sdc constraints/fde_top.$mode.sdc
set lane_sdc constraints/fde_lane.$mode.sdc
set sdc_files {}
foreach name [expr {$corner eq "" ? $modes : [list $mode]}] {
  if {$name ni {func shift}} {
    fail $check "mode $name is not func or shift"
  }
  lappend sdc_files constraints/fde_top.$name.sdc constraints/fde_lane.$name.sdc
}
if {[llength $sdc_files] == 0} {
  fail $check "no mode to time"
}

foreach file [concat $lane_settings $::env(SETTINGS) $lane_netlist $top_netlist $lane_spef $top_spef $sdc_files \
              $case_scripts] {
  if {![file readable $file]} {
    fail $check "missing $file"
  }
}

# CORNERS

# Each mode and corner gets a session of its own, since one corner and one
# set of constraints are loaded at a time. Without CORNER, this session
# starts them all, shares the threads among them and waits for them. The
# flat check keeps each mode's results in a folder of its own. A session's
# old results are removed first, so that a session that dies early leaves
# nothing behind to be read as its own.
proc run_corners {check script work modes} {
  set ::env(THREADS) [expr {max(1, $::env(THREADS) / (2 * [llength $modes]))}]
  set sessions {}
  foreach mode $modes {
    set folder [expr {$check eq "flat_timing" ? "$work/$mode" : $work}]
    file mkdir $folder
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_WORK) $folder
    foreach corner {slow fast} {
      file delete $folder/$corner.log $folder/$corner.rpt $folder/$corner.rows $folder/$corner.latencies
      set ::env(CORNER) $corner
      set log $folder/$corner.log
      set name [expr {$check eq "flat_timing" ? "$mode $corner" : $corner}]
      lappend sessions $name $log [open [list | [info nameofexecutable] -no_init -no_splash -exit $script >& $log] w]
    }
  }
  set failed {}
  foreach {name log session} $sessions {
    if {[catch {close $session}]} {
      lappend failed $name
    }
    set stream [open $log]
    set lines [split [read $stream] \n]
    close $stream
    puts "$name session, log $log"
    foreach line $lines {
      if {[regexp {^(PASS|FAIL) } $line]} {
        puts $line
      } elseif {[regexp {^(DONE|NOTE|worst|row|links|parasitics|lane modes) } $line]} {
        puts "  $line"
      }
    }
    if {[lsearch -regexp $lines "^(PASS|FAIL|DONE) $check"] < 0 && $name ni $failed} {
      lappend failed $name
    }
  }
  return $failed
}

if {$corner eq ""} {
  set failed [run_corners $check $main_script $work $modes]
  if {$check ne "flat_timing"} {
    return
  }

  # TABLE OF MODES AND CORNERS

  set failures {}
  set lines [list "Flat timing of fde_top with its eight lanes, in ps." "" \
    [format "%-6s %-6s %-6s %9s %11s  %s" mode corner check WNS TNS result]]
  foreach mode_name $modes {
    foreach corner_name {slow fast} {
      set log $work/$mode_name/$corner_name.log
      set stream [open $log]
      set log_lines [split [read $stream] \n]
      close $stream
      set items 0
      set session_failures 0
      foreach line $log_lines {
        if {[regexp "^(PASS|FAIL) $check $mode_name $corner_name (setup|hold): WNS (\\S+) ps, TNS (\\S+) ps" $line \
               -> result kind wns tns]} {
          incr items
          lappend lines [format "%-6s %-6s %-6s %9.1f %11.1f  %s" $mode_name $corner_name $kind $wns $tns $result]
          if {$result eq "FAIL"} {
            lappend failures "$kind at $corner_name in $mode_name"
            incr session_failures
          }
        } elseif {[regexp "^FAIL $check\[ :\]" $line]} {
          lappend failures "[string trimleft [string range $line [string length "FAIL $check"] end] { :}] ($mode_name $corner_name)"
          incr session_failures
        }
      }
      if {$items != 2} {
        lappend failures "$mode_name $corner_name session measured $items of its 2 items, see $log"
      } elseif {"$mode_name $corner_name" in $failed && $session_failures == 0} {
        lappend failures "$mode_name $corner_name session failed, see $log"
      }
    }
  }
  lappend lines ""
  if {[llength $failures] > 0} {
    lappend lines "FAIL $check: [join [lsort -unique $failures] {, }]"
  } else {
    lappend lines "PASS $check: setup and hold met at the slow and the fast corner in [join $modes { and }] mode"
  }
  set stream [open $work/$check.txt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  exit [expr {[llength $failures] > 0}]
}
if {$corner ni {slow fast}} {
  fail $check "CORNER is $corner, not slow or fast"
}

# FLOW PROCEDURES

# The flow's loader is written for openroad, so its two openroad commands
# are mapped onto their sta equivalents here.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {
    sta::set_thread_count $count
  }
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source $flow_dir/load.tcl

# LIBRARIES

# Both levels' threshold voltages and macros, at the one corner of this session
source $lane_settings
set lane_vt_list $vt_list
set lane_macros $macro_masters
source $::env(SETTINGS)
set libraries [concat \
  [cell_libs [lsort -unique [concat $vt_list $lane_vt_list]] $corner] \
  [macro_libs [lsort -unique [concat $macro_masters $lane_macros]]]]
foreach library $libraries {
  if {![file readable $library]} {
    fail $check "missing $library"
  }
  read_liberty $library
}

# NETLISTS

# The lane comes in as its own netlist, not as the top's abstract, so that
# every path is timed through the lane's cells and wires. Taps and fillers
# have no Liberty view and link as empty boxes, so that warning is muted,
# and the check below catches any other cell that does the same. Any other
# warning of the reader or the link, such as a port that the lane does not
# have, fails.
suppress_msg 198
sta::redirect_string_begin
set failed [catch {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design fde_top
} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  fail $check "netlists of fde_top: $message"
}
set link_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
if {[llength $link_warnings] > 0} {
  fail $check "[llength $link_warnings] warnings from the netlists, first: [lindex $link_warnings 0]"
}

set masters [dict create]
foreach cell [get_cells -hierarchical *] {
  dict incr masters [get_property $cell ref_name]
}
set unbound {}
dict for {master count} $masters {
  if {[get_lib_cells -quiet */$master] eq "" && $master ne "fde_lane" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend unbound "$master ($count)"
  }
}
if {[llength $unbound] > 0} {
  fail $check "cells without a Liberty view: [join $unbound {, }]"
}

# A lane that the link left as a black box would hide all its paths.
set lane_instances {}
foreach cell [get_cells -filter "ref_name == fde_lane" *] {
  if {[$cell is_leaf]} {
    fail $check "[get_full_name $cell] is linked as a black box, not as the lane's netlist"
  }
  lappend lane_instances [get_full_name $cell]
}
set lane_instances [lsort -dictionary $lane_instances]
if {[llength $lane_instances] != 8} {
  fail $check "fde_top holds [llength $lane_instances] fde_lane instances, not 8"
}

elapsed "netlists linked"

# CONNECTIONS

# Every leaf input must reach a driver, across the lane boundary too, and
# every port of a lane must meet a net of the top. Each net is looked up
# once, at its highest level.
set open_pins {}
foreach lane $lane_instances {
  set pins [[get_cells $lane] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin net] eq "NULL"} {
      lappend open_pins [get_full_name $pin]
    }
  }
  $pins finish
}

set driven [dict create]
set leaf_pins 0
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set pins [[$instances next] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_load] || [$pin is_pwr_gnd]} {
      continue
    }
    incr leaf_pins
    set net [$pin net]
    if {$net eq "NULL"} {
      lappend open_pins [get_full_name $pin]
      continue
    }
    set net [$net highest_connected_net]
    if {![dict exists $driven $net]} {
      set found 0
      set connected [$net connected_pin_iterator]
      while {!$found && [$connected has_next]} {
        set found [[$connected next] is_driver]
      }
      $connected finish
      dict set driven $net $found
    }
    if {![dict get $driven $net]} {
      lappend open_pins [get_full_name $pin]
    }
  }
  $pins finish
}
$instances finish
puts "links [llength $lane_instances] lanes, $leaf_pins leaf inputs on [dict size $driven] nets,\
 [llength $open_pins] open"
if {[llength $open_pins] > 0} {
  fail $check "[llength $open_pins] lane ports or cell inputs without a net or driver, first: [join [lrange $open_pins 0 4] {, }]"
}
elapsed "connections checked"

# PARASITICS

# A warning from the SPEF reader is a net or pin that does not match the
# netlist, so any warning fails.
proc read_parasitics {check args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
  if {$failed} {
    fail $check "read_spef $args: $message"
  }
  if {[llength $warnings] > 0} {
    fail $check "read_spef $args: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

read_parasitics $check $top_spef
foreach lane $lane_instances {
  read_parasitics $check -path $lane $lane_spef
}

# Every driver with a load must have its whole net annotated. A driver
# without a load (a spare output of a cell or a macro) has no wire in the
# SPEF, is timed on nothing and is only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set listed [dict create unannotated {} partial {}]
set counts [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } elseif {[string trim $line] ne ""} {
    fail $check "unparsed line of report_parasitic_annotation: $line"
  }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength [dict get $listed unannotated]]} {
  fail $check "report_parasitic_annotation gives [dict size $counts] counts and lists\
 [llength [dict get $listed unannotated]] unannotated drivers"
}
set loaded {}
foreach name [dict get $listed unannotated] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {[llength $pin] != 1 || $pin eq "NULL"} {
    fail $check "unannotated driver $name is no pin or port of the netlist"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set connected [[$net highest_connected_net] connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      lappend loaded $name
      break
    }
  }
  $connected finish
}
set partial [dict get $counts partial]
puts "parasitics [dict get $counts unannotated] drivers unannotated, [llength $loaded] of them with loads,\
 $partial partially annotated"
if {[llength $loaded] > 0 || $partial > 0} {
  fail $check "[llength $loaded] unannotated drivers with loads, first: [join [lrange $loaded 0 4] {, }],\
 and $partial partially annotated drivers"
}

elapsed "netlists and parasitics read"

# TOP CONSTRAINTS

# A warning tied to an SDC line means that the timer dropped that
# constraint, which a flat run must not do silently. Such lines are caught
# from the session's output and fail the check. The lanes' constraints run
# no timing, so every warning they give counts.
proc constraint_warnings {text {pattern {^Warning \d+: .* line \d+, .*$}}} {
  return [regexp -all -inline -line $pattern $text]
}

# A lane pin is no start or end point in the flat design, so the timer drops
# an exception whose -from or -to names only lane pins. Such a list is passed
# as -through instead, which covers the same paths.
proc through_lane_pins {command args} {
  set converted {}
  set option ""
  foreach arg $args {
    if {$option in {-from -to} && [llength $arg] > 0} {
      set lane_pins 1
      foreach object $arg {
        if {[catch {sta::object_type $object} type] || $type ne "Pin" || ![$object is_hierarchical]} {
          set lane_pins 0
        }
      }
      if {$lane_pins} {
        lset converted end -through
      }
    }
    lappend converted $arg
    set option $arg
  }
  uplevel 1 [linsert $converted 0 $command]
}

set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
foreach command $exceptions {
  rename ::$command ::flat_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    uplevel 1 [linsert $args 0 through_lane_pins ::flat_COMMAND]
  }]
}

# The top's port budgets count from the mean clock arrival at its registers,
# which its SDC takes as a reference pin. The top's own sessions see each
# lane and SRAM as a block, which the mean skips. Flat, the lanes' registers
# outnumber the top's and would move the reference pin into a lane, about
# 90 ps after the top's mean at FF in shift mode. So while the top's SDC is
# read, the register query behind the mean returns the top's own registers.
set block_masters [concat fde_lane $macro_masters $lane_macros]
set lane_prefix "^([join $lane_instances |])/"
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set found [uplevel 1 [linsert $args 0 ::sta::flat_all_registers]]
  if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
    return $found
  }
  set own {}
  foreach pin $found {
    set instance [$pin instance]
    if {![regexp $::lane_prefix [get_full_name $instance]] && [[$instance cell] name] ni $::block_masters} {
      lappend own $pin
    }
  }
  return $own
}

sta::redirect_string_begin
set failed [catch {read_constraints [list $sdc] $tree_built} message]
set output [sta::redirect_string_end]
foreach command $exceptions {
  rename ::$command {}
  rename ::flat_$command ::$command
}
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
puts -nonewline $output
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock_name pin_name
  puts "reference pin of $clock_name: $pin_name"
}
if {$failed} {
  fail $check "$sdc: $message"
}
set dropped [constraint_warnings $output]

elapsed "top constraints read"

# LANE EXCEPTIONS

# The top's SDC times the lane through its abstract and carries none of the
# lane's own exceptions (clock crossings, the cut clk_core arc of its fclk
# mux, the shift mode's scan D pins and synchronizers). So the lane's SDC of
# the same mode is run once per lane, scoped to that instance, in an
# interpreter that knows only the commands listed here. Its exceptions,
# disabled arcs and macro derates are applied, with fclk taken as the lane's
# own fclkK. Its clocks, port budgets, drivers and loads are skipped, because
# the top's SDC sets them at the top pins, and so is any exception that names
# a lane port, since the top's SDC bounds the same paths at the lane's pins.
# Its clocks and its case analysis on ports are kept and checked below.
# A command missing from these lists stops the session.
set lane_applied {set_disable_timing set_max_delay set_min_delay set_false_path set_multicycle_path}
set lane_skipped {set_clock_uncertainty set_propagated_clock set_driving_cell set_load set_input_delay
  set_output_delay}

# OpenSTA reads the calling command of every frame as a list to find the SDC
# line, and a command written with {*} is not one, so these procedures call
# through uplevel.
proc lane_query {lane query args} {
  set found [uplevel #0 [linsert $args 0 $query]]
  if {[llength $found] == 0} {
    error "lane constraint query matches nothing in $lane: $query $args"
  }
  return $found
}

proc lane_clocks {lane names} {
  regexp {(\d+)$} $lane -> index
  set mapped {}
  foreach name $names {
    lappend mapped [expr {$name eq "fclk" ? "fclk$index" : $name}]
  }
  return [lane_query $lane get_clocks $mapped]
}

proc lane_ports {args} {
  return [list lane_port [lindex $args end]]
}

proc lane_all_clocks {lane} {
  return [lane_clocks $lane [dict keys $::lane_clock_periods]]
}

proc lane_clock {lane args} {
  set options [lrange $args 0 end-1]
  lassign [lindex $args end] tag names
  if {$tag ne "lane_port" || ![dict exists $options -name] || ![dict exists $options -period]} {
    error "lane clock is not a named clock on a lane port: create_clock $args"
  }
  dict set ::lane_clock_periods [dict get $options -name] [dict get $options -period]
  foreach name $names {
    lappend ::lane_modes $lane clock $name [list [dict get $options -name] [dict get $options -period]]
  }
  dict incr ::lane_counts kept
}

proc lane_case {lane value objects} {
  lassign $objects tag names
  if {$tag ne "lane_port"} {
    dict incr ::lane_counts applied
    uplevel #0 [list set_case_analysis $value $objects]
    return
  }
  foreach name $names {
    lappend ::lane_modes $lane case $name $value
  }
  dict incr ::lane_counts kept
}

proc lane_skip {args} {
  dict incr ::lane_counts skipped
  return
}

# The lane's mean clk_core arrival feeds only its port budgets, which are skipped.
proc lane_mean_arrival {args} {
  return 0.0
}

proc lane_command {command args} {
  if {[lsearch -glob $args lane_port*] >= 0} {
    dict incr ::lane_counts skipped
    return
  }
  dict incr ::lane_counts applied
  uplevel #0 [linsert $args 0 $command]
}

# Derates on named cells apply. The global ones repeat the top's.
proc lane_derate {args} {
  if {[string is double -strict [lindex $args end]]} {
    dict incr ::lane_counts skipped
    return
  }
  dict incr ::lane_counts applied
  uplevel #0 [linsert $args 0 set_timing_derate]
}

proc lane_source {file} {
  if {[file tail $file] ne "sdc.tcl"} {
    error "lane SDC sources $file, which the flat session does not know"
  }
}

set stream [open $lane_sdc]
set lane_text [read $stream]
close $stream
set lane_modes {}
foreach lane $lane_instances {
  set ::lane_counts [dict create applied 0 kept 0 skipped 0]
  set ::lane_clock_periods [dict create]
  set scope [interp create -safe]
  foreach query {get_cells get_pins get_nets} {
    $scope alias $query lane_query $lane $query
  }
  $scope alias get_lib_cells get_lib_cells
  $scope alias get_clocks lane_clocks $lane
  $scope alias get_ports lane_ports
  $scope alias all_clocks lane_all_clocks $lane
  $scope alias create_clock lane_clock $lane
  $scope alias set_case_analysis lane_case $lane
  $scope alias source lane_source
  $scope alias set_timing_derate lane_derate
  $scope alias at_mean_arrival lane_mean_arrival
  $scope alias mean_clock_arrival lane_mean_arrival
  foreach command $lane_applied {
    $scope alias $command lane_command $command
  }
  foreach command $lane_skipped {
    $scope alias $command lane_skip
  }
  current_instance $lane
  sta::redirect_string_begin
  set failed [catch {$scope eval $lane_text} message]
  set output [sta::redirect_string_end]
  current_instance
  interp delete $scope
  lappend dropped {*}[constraint_warnings $output {^Warning.*$}]
  if {$failed} {
    fail $check "$lane_sdc in $lane: $message\n$::errorInfo"
  }
  puts "lane constraints in $lane ($mode): [dict get $::lane_counts applied] applied,\
 [dict get $::lane_counts kept] kept, [dict get $::lane_counts skipped] skipped"
}
elapsed "lane constraints read"

# LANE MODES

# The lane's clocks and case analysis are set on its ports, which are no
# points of the flat design. They must arrive there from the top's SDC, so
# each is checked at the leaf that drives the lane pin: the lane's clock
# (fclk as fclkK) with the same period, and the lane's constant value.
proc lane_pin_driver {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  set connected [[$net highest_connected_net] connected_pin_iterator]
  set driver ""
  while {$driver eq "" && [$connected has_next]} {
    set other [$connected next]
    if {[$other is_driver]} {
      set driver $other
    }
  }
  $connected finish
  return $driver
}

set mode_misses {}
set mode_items 0
foreach {lane kind name expected} $lane_modes {
  set pins [get_pins -quiet $lane/$name]
  if {[llength $pins] == 0} {
    lappend mode_misses "$lane/$name is no lane pin"
  }
  foreach pin $pins {
    incr mode_items
    set driver [lane_pin_driver $pin]
    if {$driver eq ""} {
      lappend mode_misses "[get_full_name $pin] has no driver"
    } elseif {$kind eq "case"} {
      set value [sta::pin_sim_logic_value $driver]
      if {$value ne $expected} {
        lappend mode_misses "[get_full_name $pin] is $value, not $expected"
      }
    } else {
      lassign $expected clock_name period
      set clock [lane_clocks $lane $clock_name]
      set found [lmap item [get_property $driver clocks] {get_name $item}]
      if {[get_name $clock] ni $found || abs([get_property $clock period] - $period) > 0.01} {
        lappend mode_misses "[get_full_name $pin] carries [join $found {, }], not [get_name $clock] at $period ps"
      }
    }
  }
}
puts "lane modes $mode_items clock and case pins checked, [llength $mode_misses] misses"
if {[llength $mode_misses] > 0} {
  fail $check "[llength $mode_misses] lane pins miss their $mode mode, first: [join [lrange $mode_misses 0 4] {, }]"
}
elapsed "lane modes checked"

# CASE

foreach script $case_scripts {
  puts "case script $script"
  source $script
}

if {$check ne "flat_timing"} {
  return
}

# TIMING

# Worst paths over all groups. A path's pins run from its endpoint back to
# its source, so the startpoint is the first register clock pin on the way
# back, or the input port at its end.
proc startpoint {path_end} {
  set pins [[$path_end path] pins]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return [lindex $pins end]
}

set reports $work/$corner.rpt
set failures 0
file delete $reports
foreach {side kind} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || abs($wns) > 1e20} {
    fail $check "$kind at $corner in $mode: no constrained path"
  }
  report_checks -path_delay $side -group_path_count 20 -format end >> $reports
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports

  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] {
    lappend worst [list [sta::time_sta_ui [$path_end slack]] $path_end]
  }
  foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
    lassign $entry slack path_end
    puts [format "worst %s %.1f ps to %s from %s" $kind $slack [get_full_name [$path_end pin]] \
      [get_full_name [startpoint $path_end]]]
  }
  set result [expr {$wns < 0 ? "FAIL" : "PASS"}]
  if {$wns < 0} {
    incr failures
  }
  puts [format "%s %s %s %s %s: WNS %.1f ps, TNS %.1f ps, see %s" $result $check $mode $corner $kind $wns $tns $reports]
}
elapsed "timing reported"

foreach line $dropped {
  puts "NOTE dropped constraint: $line"
}
if {[llength $dropped] > 0} {
  fail $check "[llength $dropped] constraints dropped in the flat design at $corner in $mode, first: [lindex $dropped 0]"
}
puts "DONE $check $mode $corner"
exit [expr {$failures > 0}]
