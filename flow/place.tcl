source $::env(FLOW_DIR)/load.tcl

open_checkpoint $out/4_scan.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_dont_use $dont_use

# Threshold voltages that only the timing repair may use
set repair_only_cells {}
if {[info exists repair_vt_list]} {
  foreach vt $repair_vt_list {
    lappend repair_only_cells {*}[get_lib_cells -quiet *[cell_suffix $vt]]
  }
  set_dont_use $repair_only_cells
}

# GLOBAL PLACEMENT

global_placement -skip_io -density $place_density

# Synthesis gives one tie cell to every constant, so each load gets its own.
set suffix [cell_suffix [lindex $vt_list 0]]
repair_tie_fanout [get_full_name [get_lib_cells */TIEHIx1$suffix]]/H
repair_tie_fanout [get_full_name [get_lib_cells */TIELOx1$suffix]]/L
source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$pin_excludes

# PORT REGISTERS

# A port that meets one register, or is driven by one (through at most an
# inverter, since the scan flops have only QN), gets that register at its pin,
# fixed before the timing-driven placement. The long wire to the logic then
# lies on an internal path with a whole cycle, and the port path stays short.
set core [$block getCoreArea]
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    set load [lindex $loads 0]
    if {[llength $loads] == 1 && [[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
      set cells [list [$load getInst]]
    }
  } else {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {[[$driver getMaster] isSequential]} {
      set cells [list $driver]
    } elseif {[llength [$driver getITerms]] <= 4 && [string match INV* [[$driver getMaster] getName]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach source [[$iterm getNet] getITerms] {
            if {[$source isOutputSignal] && [[[$source getInst] getMaster] isSequential]} {
              set cells [list [$source getInst] $driver]
            }
          }
        }
      }
    }
  }
  if {[llength $cells] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
  foreach inst $cells {
    set master [$inst getMaster]
    set y [expr {$north ? [$core yMax] - [$master getHeight] : [$core yMin]}]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    lappend port_cells $inst
  }
}

# A level may fix a clock gate next to its clock pin (root_gate_at_pin), one row
# above the port registers, so that the gated tree and a short branch of its
# own for the port registers both start at the edge where those registers sit.
set fixed_gates {}
if {[info exists root_gate_at_pin]} {
  lassign $root_gate_at_pin gate_name pin_name
  set gate [$block findInst $gate_name]
  set bterm [$block findBTerm $pin_name]
  if {$gate eq "NULL" || $bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "root_gate_at_pin: no instance $gate_name or no placed pin $pin_name"
  }
  # The gate takes its master from clock_gate_masters here already, since
  # the clock-tree stage must not move it again.
  if {[info exists clock_gate_masters]} {
    foreach {pattern master} $clock_gate_masters {
      if {[string match $pattern $gate_name]} {
        replace_cell [get_cells $gate_name] $master
      }
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set master [$gate getMaster]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $gate setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] [expr {[$core yMin] + $row_height}]
  $gate setPlacementStatus PLACED
  lappend fixed_gates $gate
  puts "clock gate $gate_name fixed at pin $pin_name"
}
detailed_placement
foreach inst [concat $port_cells $fixed_gates] {
  $inst setPlacementStatus FIRM
}
puts "port registers fixed at their pins: [llength $port_cells] cells"

# A port register's internal loads get a buffer of their own, which the placer
# puts between the register and the logic: an input port register's QN (the
# scan flops have no Q) would otherwise drive a wire far up the lane, and an
# output port register that synthesis merged with an internal one would drive
# the logic 50 um away besides its pin. In record 15 such QN nets broke the slew
# limit after routing (up to 383 ps at SS against 320 ps).
set split_registers 0
foreach inst $port_cells {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set internal {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $port_cells [$iterm getInst]] < 0} {
        lappend internal $iterm
      }
    }
    if {[llength $internal] == 0} {
      continue
    }
    set buffered [odb::dbNet_create $block split_net_$split_registers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] split_buffer_$split_registers]
    foreach iterm $internal {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    incr split_registers
  }
}
puts "port registers whose internal loads got a buffer: $split_registers"
global_placement -timing_driven -density $place_density

# SCAN STITCHING

source $::env(FLOW_DIR)/stitch.tcl

# REPAIR

buffer_ports -buffer_cell $buffer_cell

# buffer_ports leaves clock inputs alone. The ADC bundle's clock gets the data
# bits' buffer at its pin all the same, so that every pin of the bundle puts
# the same load on the top's matched route.
foreach name $matched_clock_inputs {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  $buffered setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] input_buffer_$name]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}] [$core yMin]
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design

# SLVT joins for the setup repair only.
if {[llength $repair_only_cells] > 0} {
  unset_dont_use $repair_only_cells
  set_dont_use $dont_use
}
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT

# Legalizing moves cells away from where the repair timed them, so the
# repair runs once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# CONSTRAINT CHECK

# Every endpoint must be timed, the scan inputs included.
set setup_clean [check_setup -verbose > $out/5_place_check_setup.rpt]
if {!$setup_clean} {
  error "check_setup found unconstrained endpoints or clocking faults, see $out/5_place_check_setup.rpt"
}

write_db $out/5_place.odb

# REPORTS

estimate_parasitics -placement
set report $out/5_place.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_wns}
tee -file $report -append -quiet {report_tns}
tee -file $report -append -quiet {report_worst_slack -max}
tee -file $report -append -quiet {report_worst_slack -min}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $out/5_place_paths.rpt -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $out/5_place_paths.rpt -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}

# The global route serves only as a congestion estimate and is not kept.
tee -file $out/5_place_congestion.rpt -quiet {global_route -allow_congestion -verbose}
