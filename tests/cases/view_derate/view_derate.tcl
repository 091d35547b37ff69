source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/model_derate.tcl
set_thread_count 1
suppress_message STA 1212
set case_dir tests/cases/view_derate
set work $::env(VIEW_DERATE_WORK)
file mkdir $work

proc fail {message} {
  puts "FAIL view_derate: $message"
  exit 1
}

# BLOCK AT FF

read_lef $tech_lef
read_lef [cell_lefs RVT]
foreach lib [cell_libs RVT fast] {
  read_liberty $lib
}
read_verilog $case_dir/view_block.v
link_design view_block
read_sdc $case_dir/view_block.sdc
if {[info exists ::env(VIEW_DERATE_CASE)]} {
  source $::env(VIEW_DERATE_CASE)
}

# VIEW

set model $work/view_block_ff.model.lib
set view $work/view_block_ff.lib
write_timing_model -library_name view_block_ff -cell_name view_block $model
if {[catch {
  set derates [model_derates $model $work/view_block_ff.rpt]
  write_view $model $view $derates "view_derate.tcl" 320 {}
} message]} {
  fail $message
}

# EXPECTED NUMBERS

# Each arc's first value in the model and in the view, against the table.
set model_values [model_arcs $model]
set view_values [model_arcs $view]
set channel [open $case_dir/expected.txt]
set expected [dict create]
foreach line [split [string trim [read $channel]] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line pin related type edge model_value view_value
  dict set expected [list $pin $related $type $edge] [list $model_value $view_value]
}
close $channel
if {[lsort [dict keys $expected]] ne [lsort [dict keys $view_values]]} {
  fail "arcs of the view differ from the table: [lsort [dict keys $view_values]]"
}
dict for {arc values} $expected {
  lassign $values model_value view_value
  set got_model [dict get $model_values $arc]
  set got_view [dict get $view_values $arc]
  puts [format "%-8s %-4s %-12s %-5s model %8.3f view %8.3f added %7.3f" {*}$arc $got_model $got_view [expr {$got_view - $got_model}]]
  if {abs($got_model - $model_value) > 0.01 || abs($got_view - $view_value) > 0.01} {
    fail "$arc: model $got_model view $got_view, expected $model_value and $view_value"
  }
}

# Every input pin but the bus group carries the limit, and apart from the
# comment and the check values, the view is the model line for line.
set channel [open $model]
set model_lines [split [read $channel] \n]
close $channel
set channel [open $view]
set view_lines [split [read $channel] \n]
close $channel
set limits [lsearch -all -regexp $view_lines {^\s*max_transition : 320;$}]
if {[llength $limits] != 4} {
  fail "[llength $limits] input pins with max_transition 320, expected 4"
}
set view_lines [lsearch -all -inline -not -regexp $view_lines {^\s*max_transition : 320;$}]
if {[llength $view_lines] != [llength $model_lines]} {
  fail "the view has [llength $view_lines] lines besides the limits, the model [llength $model_lines]"
}
set changed 0
foreach model_line $model_lines view_line $view_lines {
  if {$model_line ne $view_line} {
    incr changed
  }
}
if {$changed != [dict size $expected] + 1} {
  fail "$changed lines of the view differ from the model, expected the comment and [dict size $expected] check values"
}
puts "PASS view_derate: [dict size $expected] check arcs as expected, clock to output as written, 4 input pins limited"
