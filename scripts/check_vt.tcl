set slvt_max_pct 35.0                  ;# the specification's limit, in each level
set input $::env(VT_INPUT)

# Fill, taps and decaps carry no logic, and a master without a kit Vt suffix
# is a macro or a hardened partition.
proc vt_of {master} {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    return ""
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return ""
  }
  return $vt
}

# MASTERS OF EVERY LEAF INSTANCE

# A Verilog netlist may be hierarchical: each module's instances are counted
# once for every instance of the module under the top.
proc netlist_masters {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
  set module ""
  set uses [dict create]
  set parents [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*module\s+(\\\S+|\w+)} $line -> name]} {
      set module $name
      dict set uses $module {}
      continue
    }
    if {$module eq "" || ![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> master name]} {
      continue
    }
    if {[lsearch -exact $keywords $master] >= 0} {
      continue
    }
    dict lappend uses $module $master
    dict set parents $master 1
  }
  set tops {}
  foreach module [dict keys $uses] {
    if {![dict exists $parents $module]} {
      lappend tops $module
    }
  }
  if {[llength $tops] != 1} {
    error "$file: expected one top module, found [llength $tops]: $tops"
  }
  set masters {}
  set pending [list [lindex $tops 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending module]
    foreach master [dict get $uses $module] {
      if {[dict exists $uses $master]} {
        lappend pending $master
      } else {
        lappend masters $master
      }
    }
  }
  return $masters
}

proc database_masters {file} {
  read_db $file
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
  return $masters
}

if {![file exists $input]} {
  error "no such netlist or database: $input"
}
switch -glob -- $input {
  *.odb   { set masters [database_masters $input] }
  *.v     { set masters [netlist_masters $input] }
  default { error "$input is neither a .v netlist nor an .odb database" }
}

# COUNT

set count [dict create R 0 L 0 SL 0]
set skipped 0
foreach master $masters {
  set vt [vt_of $master]
  if {$vt eq ""} {
    incr skipped
  } else {
    dict incr count $vt
  }
}
set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
if {$total == 0} {
  puts "FAIL check_vt: no standard cells counted in $input"
  exit 1
}
set slvt_pct [expr {100.0 * [dict get $count SL] / $total}]

puts [format "cells %d (RVT %d, LVT %d, SLVT %d), %d others not counted" \
  $total [dict get $count R] [dict get $count L] [dict get $count SL] $skipped]
puts [format "FIGURE slvt_pct %.1f" $slvt_pct]
if {$slvt_pct > $slvt_max_pct} {
  puts [format "FAIL check_vt: SLVT %.1f%% of cells in %s, above %.0f%%" $slvt_pct $input $slvt_max_pct]
  exit 1
}
puts [format "PASS check_vt: SLVT %.1f%% of cells in %s, at most %.0f%%" $slvt_pct $input $slvt_max_pct]
