source $::env(FLOW_DIR)/load.tcl

set stage $::env(IMAGE_STAGE)
read_db $out/$stage.odb

# The offscreen window draws nothing until its events have run once.
gui::pause 500
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# The die alone, about 1000 pixels high
set die [[ord::get_db_block] getDieArea]
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
save_image -area $area -resolution [expr {[microns [$die dy]] / 1000.0}] [file normalize $out/$stage.png]
exit
