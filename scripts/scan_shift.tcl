# The settings give the scan ports in chain order.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source $flow_dir/platform.tcl
source $flow_dir/settings/$::env(LEVEL).tcl

set level $::env(LEVEL)
set stage [expr {[info exists ::env(SCAN_STAGE)] ? $::env(SCAN_STAGE) : "5_place"}]
set database build/$level/$stage.odb
set chains_report build/$level/5_place_chains.rpt
set swap [expr {[info exists ::env(SCAN_SWAP)] ? $::env(SCAN_SWAP) : ""}]
set work build/ownchecks/scan_shift/$level[expr {$swap eq "" ? "" : "_swap"}]
file mkdir $work

proc port_index {port} {
  if {![regexp {^scan_(?:in|out)\[(\d+)\]$} $port -> index]} {
    error "scan port $port is not a bit of scan_in or scan_out"
  }
  return $index
}

proc read_chains {report} {
  set stream [open $report]
  set chains {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^chain (\d+) flops (\d+) from (\S+) to (\S+)$} $line -> chain flops first last]} {
      lappend chains [list $chain $flops $first $last]
    } elseif {$line ne "" && ![regexp {^chain \d+ lockup } $line]} {
      error "$report: unparsed line: $line"
    }
  }
  close $stream
  if {[llength $chains] == 0} {
    error "$report lists no chain"
  }
  return $chains
}

# Every SDF flop gives QN, so a chain inverts once per flop. A chain that
# starts on falling-edge flops (the stitch puts them first) takes its input
# half a cycle early and shows it one rising edge sooner.
proc expected {block chain} {
  lassign $chain index flops first last
  set masters {}
  foreach name [list $first $last] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain $index: no instance $name in the database"
    }
    lappend masters [[$inst getMaster] getName]
  }
  set latency $flops
  if {[string match SDFL* [lindex $masters 0]] && [string match SDFH* [lindex $masters 1]]} {
    incr latency -1
  }
  return [list $latency [expr {$flops % 2}]]
}

# NETLIST

read_db $database
set block [ord::get_db_block]
set table {}
foreach chain [read_chains $chains_report] {
  lassign $chain index flops
  lassign [expected $block $chain] latency inverted
  lappend table [list [port_index [lindex $scan_in_ports $index]] [port_index [lindex $scan_out_ports $index]] \
    $flops $latency $inverted]
}

# The failing case: the first flops of two chains take each other's scan input.
if {$swap ne ""} {
  set iterms {}
  foreach index $swap {
    set chain [lsearch -index 0 -inline [read_chains $chains_report] $index]
    lappend iterms [[$block findInst [lindex $chain 2]] findITerm SI]
  }
  lassign $iterms first second
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "swapped the scan inputs of the first flops of chains [join $swap { and }]"
}
write_verilog $work/netlist.raw.v

# The kit has behavioural models of RVT cells only. LVT and SLVT cells have
# the same functions, so the copy renames them.
set stream [open $work/netlist.raw.v]
set text [read $stream]
close $stream
set stream [open $work/netlist.v w]
puts $stream "`timescale 1ns/1ps"
puts -nonewline $stream [regsub -all {_ASAP7_75t_(SL|L)\M} $text {_ASAP7_75t_R}]
close $stream

# BENCH PORTS

set ports {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  } elseif {[llength $ports] > 0} {
    break
  }
}
set clock [expr {[lsearch -index 2 $ports scan_clk] >= 0 ? "scan_clk" : "clk_core"}]
set stream [open $work/ports.svh w]
puts $stream "`define SHIFT_CLOCK $clock"
set connections {}

# Every functional input stays unknown through the flush. A chain that
# passes then shows that none of them, the ADC bus and rst_n among them,
# reaches a chain flop while scan_en is 1, which the shift SDC's false paths
# rest on.
set driven [list test_mode scan_en scan_in $clock]
foreach port $ports {
  lassign $port direction range name
  if {$direction eq "input"} {
    puts $stream "logic $range $name = '[expr {$name in $driven ? 0 : "x"}];"
  } else {
    puts $stream "wire $range $name;"
  }
  lappend connections ".$name\($name\)"
}
puts $stream "$level dut ([join $connections {, }]);"
close $stream

set stream [open $work/chains.txt w]
foreach row $table {
  puts $stream $row
}
close $stream

# SIMULATION

set models_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set models [glob $models_dir/asap7sc7p5t_*.v]
lappend models $models_dir/empty.v
foreach model [glob sim/models/*.v] {
  if {![string match *_ASAP7_75t_* $model]} {
    lappend models $model
  }
}

# A top level also flushes its lanes' chains, lane k on ports 6k to 6k+5,
# with the netlist and table of the lane's own run. Each of those chains
# passes one pipeline register of the top on the way in and one on the way
# out, so it shows every bit two cycles later than the lane alone.
if {$level ne "fde_lane"} {
  set lane_pipe_stages 2
  set lane_work build/ownchecks/scan_shift/fde_lane
  foreach file {netlist.v chains.txt} {
    if {![file exists $lane_work/$file]} {
      error "no $lane_work/$file: the lane's scan_shift run must come first"
    }
  }
  lappend models $lane_work/netlist.v
  set stream [open $lane_work/chains.txt]
  set lane_table [split [string trim [read $stream]] "\n"]
  close $stream
  set stream [open $work/chains.txt a]
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach row $lane_table {
      lassign $row in out flops latency inverted
      puts $stream [list [expr {6 * $lane + $in}] [expr {6 * $lane + $out}] $flops [expr {$latency + $lane_pipe_stages}] \
        $inverted]
    }
  }
  close $stream
}

set started [clock seconds]
if {[catch {exec iverilog -g2012 -s scan_shift_tb -I $work -o $work/scan_shift.vvp \
              scripts/scan_shift_tb.sv $work/netlist.v {*}$models 2> $work/build.log}]} {
  set stream [open $work/build.log]
  set errors [lsearch -all -inline [split [read $stream] "\n"] *error*]
  close $stream
  puts [join [lrange $errors 0 9] "\n"]
  puts "FAIL scan_shift: the netlist and bench do not build, [llength $errors] errors"
  exit 1
}
set failed [catch {exec vvp -n $work/scan_shift.vvp +chains=$work/chains.txt 2>@1} output]
puts $output
puts "simulation [expr {[clock seconds] - $started}] s"
if {$failed || ![regexp -line {^PASS scan_shift} $output]} {
  exit 1
}
