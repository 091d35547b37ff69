source $::env(FLOW_DIR)/load.tcl

open_checkpoint $out/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS

# SDFH and SDFL keep the QN output of DFFHQN and DFFLQN and add SE and SI, so
# each flop is rebuilt as its twin under the same name and wired pin by pin.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set excluded [dict create]
foreach pattern $scan_exclude {
  dict set excluded $pattern 0
}
set replaced 0
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $master_name]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      dict incr excluded $pattern
      set skip 1
      break
    }
  }
  if {$skip} {
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    lappend other_flops "$name ($master_name)"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  incr replaced
}
global_connect
check_supply_pins

# REPORT

set report [open $out/4_scan.rpt w]
puts $report "scan flops   $replaced"
dict for {pattern count} $excluded {
  puts $report [format "excluded     %-30s %d" $pattern $count]
}
puts $report "not on scan  [llength $other_flops]"
foreach flop $other_flops {
  puts $report "  $flop"
}
close $report
tee -file $out/4_scan.rpt -append -quiet {report_design_area}

# A pattern that matches nothing no longer follows the RTL.
dict for {pattern count} $excluded {
  if {$count == 0} {
    error "scan exclusion $pattern matches no flop"
  }
}

write_db $out/4_scan.odb
