# The lane's settings with the first FFT macro turned by 90 degrees, which
# check_floorplan must refuse.
source flow/settings/fde_lane.tcl
set entry [lindex $macro_placement 0]
dict set entry orient R90
lset macro_placement 0 $entry
