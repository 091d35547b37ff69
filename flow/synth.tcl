yosys -import

source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT)
set primary_vt [lindex $vt_list 0]

# A level may load more threshold voltages for repair than it maps to.
if {![info exists synth_vt_list]} {
  set synth_vt_list $vt_list
}

# LIBERTY

# ABC reads neither gzip files nor the sequential library, so it gets plain
# copies of the combinational ones.
file mkdir $out/lib
set abc_libs {}
set seq_lib {}
foreach lib [cell_libs $synth_vt_list slow] {
  set name [file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set name [file tail $lib]
  }
  set copy $out/lib/$name
  if {![file exists $copy]} {
    exec gzip -dc -f $lib > $copy
  }
  if {[string match *_SEQ_* $name]} {
    if {[string match *_SEQ_${primary_vt}_* $name]} {
      set seq_lib $copy
    }
  } else {
    lappend abc_libs $copy
  }
  read_liberty -overwrite -setattr liberty_cell -lib $copy
}
foreach lib [macro_libs $macro_masters] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ

if {[llength $::env(RTL)] == 0} {
  error "no RTL files given"
}
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$::env(RTL)
hierarchy -check -top $design

# FLOP NAMES

proc selected_cells {args} {
  global design
  set names {}
  foreach path [split [string trim [tee -q -s result.string select -list {*}$args]] \n] {
    lappend names [string range $path [string length $design/] end]
  }
  return $names
}

# Every flop bit is named after the register it holds while the flattened
# design still has the wires of each module, and the name is kept in an
# attribute. Synthesis rebuilds many flops under new names, and a net later
# keeps only one of its names, often the parent's, which loses the path.
yosys proc
flatten
simplemap {t:$*dff*} {t:$*dlatch*}
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}
foreach cell [selected_cells {t:$_*DFF*} {t:$_*DLATCH*}] {
  rtlil::set_attr -string $design $cell flop_name $cell
}

# KEPT REGISTERS

# Flops that a level lists in keep_registers are mapped to library flops here,
# before generic synthesis, whose opt passes would otherwise drop a flop with
# a constant input, merge equal ones and remove those nobody reads. The
# registers after them then match the RTL from any start state.
if {[info exists keep_registers]} {
  foreach pattern $keep_registers {
    set kept [list $design/c:$pattern $design/t:\$_*DFF* %i]
    setattr -set keep 1 {*}$kept
    dfflibmap -liberty $seq_lib {*}$dont_use_args {*}$kept
  }
}

# GENERIC SYNTHESIS

# No register is merged into a memory read port. memory_dff would fold a
# ROM's address register into the ROM and put the table ahead of the
# register, where it adds to the stage before.
synth -top $design -flatten -booth -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Rebuilt flops take their names back, unless a copy of the flop has taken
# it already. Flops made from memories get names after their outputs.
set taken [dict create]
foreach cell [selected_cells *] {
  dict set taken $cell 1
}
set renames {}
foreach cell [selected_cells a:flop_name] {
  set name [rtlil::get_attr -string $design $cell flop_name]
  if {![dict exists $taken $name]} {
    dict set taken $name 1
    lappend renames $cell $name
  }
}
yosys cd $design
foreach {cell name} $renames {
  yosys rename $cell $name
}
yosys cd
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}

# MAPPING

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero
set abc_args {}
foreach lib $abc_libs {
  lappend abc_args -liberty $lib
}
abc -D $abc_delay_ps {*}$abc_args {*}$dont_use_args
splitnets

# Wires are sorted by name before the clean that rebuilds the connections,
# because their order here follows heap addresses and insbuf numbers its
# buffers in connection order. Unsorted, the same inputs could give the
# buffers other names in another checkout or environment.
sort
opt_clean -purge

set suffix [cell_suffix $primary_vt]
hilomap -singleton -hicell TIEHIx1$suffix H -locell TIELOx1$suffix L
insbuf -buf BUFx2$suffix A Y
opt_clean -purge

# CHECK AND WRITE

tee -o $out/1_synth_check.txt check -assert -mapped
set libs_for_stat {}
foreach lib [concat $abc_libs $seq_lib] {
  lappend libs_for_stat -liberty $lib
}
tee -o $out/1_synth_stat.txt stat {*}$libs_for_stat

# CELL COUNT

set total 0
set flops 0
set slvt 0
set macros 0
set stat [open $out/1_synth_stat.txt]
foreach line [split [read $stat] \n] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count type]} {
    continue
  }
  if {[lsearch -exact $macro_masters $type] >= 0} {
    incr macros $count
    continue
  }
  if {![string match *_ASAP7_* $type]} {
    continue
  }
  incr total $count
  if {[regexp {^(DFF|SDF)} $type]} {
    incr flops $count
  }
  if {[string match *_SL $type]} {
    incr slvt $count
  }
}
close $stat
if {$total == 0} {
  error "no cells counted in $out/1_synth_stat.txt"
}
set slvt_pct [expr {100.0 * $slvt / $total}]
set report [open $out/1_synth.rpt w]
puts $report [format "cells        %d" $total]
puts $report [format "flops        %d" $flops]
puts $report [format "macros       %d" $macros]
puts $report [format "slvt_pct     %.1f (limit %d)" $slvt_pct $slvt_max_pct]
close $report
if {$slvt_pct > $slvt_max_pct} {
  error [format "SLVT cells are %.1f%% of the total, over %d%%" $slvt_pct $slvt_max_pct]
}

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
