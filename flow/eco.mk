.PHONY: eco-lane eco-top

# ECO

# Timing repair on the routed database of either level, routed and filled
# again, with hand-off files of its own. Repair runs on THREADS and detailed
# routing on ROUTE_THREADS, in one session.
build/%/7_eco.odb: build/%/6_final.odb build/%/6_final.spef $$(SDC_$$*) flow/eco.tcl flow/reroute.tcl flow/corners.tcl flow/load.tcl $(COMMON)
	$(call run_stage,7_eco,ROUTE_THREADS=$(ROUTE_THREADS_$*) $(OPENROAD_RUN) flow/eco.tcl)

build/%/7_eco.spef: build/%/7_eco.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }

build/%/7_eco.v: build/%/7_eco.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }

build/%/7_eco.gds: build/%/7_eco.odb flow/gds.py
	$(call run_stage,7_eco_gds,DESIGN=$* DEF=build/$*/7_eco.def GDS=$@ ALLOW_EMPTY='^fake' $(GDS_ENV_$*) $(PYTHON_EXE) flow/gds.py)

# The top's ECO times the lanes by the views of the lane's final stage, and
# its GDS takes the lane's GDS from that stage.
$(TOP)/7_eco.odb: export LANE_VIEW_SET = final
$(TOP)/7_eco.odb: $(FINAL_VIEWS)
$(TOP)/7_eco.gds: GDS_ENV_fde_top = LEFS="$(KIT_LEFS) $(SRAM_LEFS) $(FINAL_DIR)/fde_lane.lef" GDS_FILES="$(KIT_GDS) $(LANE)/$(FINAL_STAGE).gds"
$(TOP)/7_eco.gds: $(LANE)/$(FINAL_STAGE).gds $(FINAL_DIR)/fde_lane.lef

eco-lane: $(LANE)/7_eco.odb $(LANE)/7_eco.spef $(LANE)/7_eco.gds
eco-top: $(TOP)/7_eco.odb $(TOP)/7_eco.spef $(TOP)/7_eco.gds
