# The top's settings with every CE SRAM under the west end of its lane, which
# puts lane 4's into the PLL keep-out. check_floorplan_top must refuse it.
source flow/settings/fde_top.tcl
set ce_store_lane_offset west
