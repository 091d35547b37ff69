source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT)
set_thread_count $::env(THREADS)
suppress_message STA 1212

proc read_views {} {
  global vt_list macro_masters
  foreach lib [concat [cell_libs $vt_list slow] [macro_libs $macro_masters]] {
    read_liberty $lib
  }
}

proc read_physical {} {
  global tech_lef vt_list macro_masters
  read_lef $tech_lef
  foreach lef [concat [cell_lefs $vt_list] [macro_lefs $macro_masters]] {
    read_lef $lef
  }
}

proc open_checkpoint {file} {
  read_db $file
  read_views
}

# A constraint whose object query matches nothing stops the stage. The
# timer would only warn and drop it.
proc read_constraints {files {tree_built 0}} {
  set ::clock_tree_built $tree_built
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "constraint query matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# The ports that an SDC holds at a constant, by set_case_analysis on
# get_ports, with their values. A line of set_case_analysis in another form
# stops the stage, since its constant would be missed.
proc sdc_port_constants {file} {
  set constants [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_case_analysis\M} $line]} {
      continue
    }
    if {![regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]\s*(;.*)?$} $line -> value port]} {
      close $channel
      error "unparsed set_case_analysis in $file: $line"
    }
    dict set constants $port $value
  }
  close $channel
  return $constants
}

# repair_design passes over a net that the mode holds at a constant, so in
# functional mode no scan enable net is ever repaired, while sign-off checks
# their slew: run 38's top left ten SE pins at 384.2 ps at SS. The SDC's
# port constants are lifted while it runs and set again afterwards.
proc repair_design_every_mode {sdc args} {
  set constants [sdc_port_constants $sdc]
  dict for {port value} $constants {
    unset_case_analysis [get_ports $port]
  }
  puts "repair_design with the constants on [join [dict keys $constants] {, }] lifted"
  repair_design {*}$args
  dict for {port value} $constants {
    set_case_analysis $value [get_ports $port]
  }
}

# Every supply pin of every instance must sit on a supply net.
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are unconnected, first: [lrange $open 0 9]"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
