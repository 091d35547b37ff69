yosys -import

# The lane enters as a black box from its slow timing view, ahead of the
# generic script, which then maps the top's own logic around it.
source $::env(SETTINGS)
read_liberty -overwrite -setattr liberty_cell -lib [dict get $lane_libs slow]

source $::env(FLOW_DIR)/synth.tcl
