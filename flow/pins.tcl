set block [ord::get_db_block]
set edge_names [dict create north top south bottom west left east right]

proc pin_region {entry} {
  global edge_names
  return "[dict get $edge_names [dict get $entry edge]]:[dict get $entry from]-[dict get $entry to]"
}

# GROUPS

set assigned {}
foreach group $pin_groups {
  set names [dict get $group pins]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin group names $name, which is no port"
    }
  }
  set_io_pin_constraint -pin_names $names -region [pin_region $group] -group -order
  lappend assigned {*}$names
}

# REGIONS

foreach region $pin_regions {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $assigned} {
      continue
    }
    if {[string match [dict get $region pins] $name]} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    error "pin region [dict get $region pins] takes no port"
  }
  set_io_pin_constraint -pin_names $names -region [pin_region $region]
  lappend assigned {*}$names
}
