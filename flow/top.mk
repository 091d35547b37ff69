.PHONY: lane-views lane-views-routed lane-views-final synth-top floorplan-top ports-top pdn-top scan-top place-top \
        check-floorplan-top check-floorplan-top-bad clean-top

# LANE VIEWS

# The top reads the lane as an abstract and a timing model for each corner.
# Synthesis reads the views of the placed lane, which are estimates, so that
# CI can synthesize the top without routing the lane. The floorplan and every
# later stage up to fill read those of the routed lane (routed: its database
# and extracted parasitics after detailed routing, 6_final), so the top's
# database holds the routed lane's master from the start and the top is laid
# out while the lane's ECO runs. The top's ECO, sign-off and hand-off read
# those of the lane's final stage (final: FINAL_STAGE). Each view is written
# in a session of its own.
VIEWS := build/lane_views
PLACED_DIR := $(VIEWS)/placed
ROUTED_DIR := $(VIEWS)/routed
FINAL_DIR := $(VIEWS)/final
VIEW_ENV = SETTINGS=$(SETTINGS_fde_lane) OUT=$(LANE) SDC="$(SDC_fde_lane)" FINAL_STAGE=$(FINAL_STAGE)

# view session, source and folder
define run_view
@mkdir -p $(3)
@start=$$(date +%s); \
$(VIEW_ENV) VIEW=$(1) VIEW_SOURCE=$(2) VIEWS=$(3) $(OPENROAD_RUN) flow/top/lane_views.tcl > $(3)/$(1).log 2>&1 || \
  { tail -n 25 $(3)/$(1).log; echo "lane view $(2) $(1) failed"; exit 1; }; \
test -s $@ || { echo "lane view $(2) $(1) wrote no $@"; exit 1; }; \
echo "lane view $(2) $(1) $$(( $$(date +%s) - start )) s"
endef

VIEW_SCRIPTS = flow/top/lane_views.tcl flow/model_derate.tcl flow/load.tcl flow/platform.tcl $(SETTINGS_fde_lane)
VIEW_INPUTS_placed = $(LANE)/5_place.odb $(VIEW_SCRIPTS)
VIEW_INPUTS_routed = $(LANE)/6_final.odb $(LANE)/6_final.spef $(VIEW_SCRIPTS)
VIEW_INPUTS_final = $(LANE)/$(FINAL_STAGE).odb $(LANE)/$(FINAL_STAGE).spef $(VIEW_SCRIPTS)

define view_rules
$(VIEWS)/$(1)/fde_lane.lef: $$(VIEW_INPUTS_$(1))
	$$(call run_view,abstract,$(1),$(VIEWS)/$(1))

$(VIEWS)/$(1)/fde_lane_ss.lib: $$(VIEW_INPUTS_$(1)) $$(SDC_fde_lane)
	$$(call run_view,slow,$(1),$(VIEWS)/$(1))

$(VIEWS)/$(1)/fde_lane_tt.lib: $$(VIEW_INPUTS_$(1)) $$(SDC_fde_lane)
	$$(call run_view,typical,$(1),$(VIEWS)/$(1))

$(VIEWS)/$(1)/fde_lane_ff.lib: $$(VIEW_INPUTS_$(1)) $$(SDC_fde_lane)
	$$(call run_view,fast,$(1),$(VIEWS)/$(1))
endef

$(eval $(call view_rules,placed))
$(eval $(call view_rules,routed))
$(eval $(call view_rules,final))

PLACED_VIEWS := $(foreach file,fde_lane.lef fde_lane_ss.lib fde_lane_tt.lib fde_lane_ff.lib,$(PLACED_DIR)/$(file))
ROUTED_VIEWS := $(foreach file,fde_lane.lef fde_lane_ss.lib fde_lane_tt.lib fde_lane_ff.lib,$(ROUTED_DIR)/$(file))
FINAL_VIEWS := $(foreach file,fde_lane.lef fde_lane_ss.lib fde_lane_tt.lib fde_lane_ff.lib,$(FINAL_DIR)/$(file))

lane-views: $(PLACED_VIEWS)
lane-views-routed: $(ROUTED_VIEWS)
lane-views-final: $(FINAL_VIEWS)

# TOP LEVEL

# The lane is a black box here, so its RTL stays out of the top's synthesis.
SETTINGS_fde_top ?= flow/settings/fde_top.tcl
RTL_fde_top ?= $(filter-out rtl/lane/%,$(shell jq -r '.files[]' design.json))
SDC_fde_top ?= constraints/fde_top.func.sdc
SHIFT_SDC_fde_top ?= constraints/fde_top.shift.sdc

TOP := build/fde_top
TOP_COMMON = flow/platform.tcl flow/load.tcl $(SETTINGS_fde_top)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
ports-top: $(TOP)/2_ports.odb
pdn-top: $(TOP)/3_pdn.odb
scan-top: $(TOP)/4_scan.odb
place-top: $(TOP)/5_place.odb $(TOP)/5_place.png

clean-top:
	rm -rf $(TOP) $(VIEWS)

# Static pattern rules, so that each stage keeps the stem for run_stage and
# takes the place of the lane's pattern rule where the top needs its own script.
# LANE_VIEW_SET is named here, since the later stages' export of "final"
# reaches this prerequisite too, and the final views may not exist yet.
$(TOP)/1_synth.v: build/%/1_synth.v: $(RTL_fde_top) $(PLACED_DIR)/fde_lane_ss.lib flow/top/synth_top.tcl flow/synth.tcl $(TOP_COMMON)
	$(call run_stage,1_synth,LANE_VIEW_SET=placed $(YOSYS) -c flow/top/synth_top.tcl)

$(TOP)/2_floorplan.odb $(TOP)/2_ports.odb $(TOP)/3_pdn.odb $(TOP)/4_scan.odb $(TOP)/5_place.odb: export LANE_VIEW_SET = routed

$(TOP)/2_floorplan.odb: build/%/2_floorplan.odb: build/%/1_synth.v $(ROUTED_VIEWS) flow/top/floorplan_top.tcl flow/top/pins_top.tcl flow/top/load_top.tcl $(TOP_COMMON)
	$(call run_stage,2_floorplan,$(OPENROAD_RUN) flow/top/floorplan_top.tcl)

$(TOP)/2_ports.odb: build/%/2_ports.odb: build/%/2_floorplan.odb flow/top/port_buffers.tcl flow/top/buffer_port.tcl flow/top/load_top.tcl $(TOP_COMMON)
	$(call run_stage,2_ports,$(OPENROAD_RUN) flow/top/port_buffers.tcl)

$(TOP)/3_pdn.odb: build/%/3_pdn.odb: build/%/2_ports.odb flow/top/pdn_top.tcl flow/top/load_top.tcl $(TOP_COMMON)
	$(call run_stage,3_pdn,$(OPENROAD_RUN) flow/top/pdn_top.tcl)

# Scan twins come from the generic script, which needs no timing views.
$(TOP)/4_scan.odb: build/%/4_scan.odb: build/%/3_pdn.odb flow/scan.tcl $(TOP_COMMON)
	$(call run_stage,4_scan,$(OPENROAD_RUN) flow/scan.tcl)

# Placement reads the lanes' mean clock arrival from the slow view's report.
$(TOP)/5_place.odb: build/%/5_place.odb: build/%/4_scan.odb $(SDC_fde_top) $(ROUTED_DIR)/fde_lane_ss.lib flow/top/place_top.tcl \
                    flow/stitch.tcl flow/top/scan_order.tcl flow/top/buffer_port.tcl flow/top/load_top.tcl $(TOP_COMMON)
	$(call run_stage,5_place,$(OPENROAD_RUN) flow/top/place_top.tcl)

# FLOORPLAN TARGETS

check-floorplan-top: $(TOP)/5_place.odb
	SETTINGS=$(SETTINGS_fde_top) OUT=$(TOP) $(OPENROAD) -exit -no_init flow/top/check_floorplan_top.tcl

# The script in tests/cases moves lane 4's CE SRAM into the keep-out on a
# copy of the buffered floorplan. The check must fail on it, and this target
# passes only when it fails on that SRAM.
BAD_CASE := tests/cases/fde_top_sram_in_keepout.tcl
TOP_BAD := $(TOP)/bad

$(TOP_BAD)/2_ports.odb: $(TOP)/2_ports.odb $(BAD_CASE)
	@mkdir -p $(TOP_BAD)
	@IN=$(TOP)/2_ports.odb OUT=$(TOP_BAD) $(OPENROAD_RUN) $(BAD_CASE) > $(TOP_BAD)/2_ports.log 2>&1 || \
	  { tail -n 25 $(TOP_BAD)/2_ports.log; echo "$(BAD_CASE) failed"; exit 1; }

check-floorplan-top-bad: $(TOP_BAD)/2_ports.odb flow/top/check_floorplan_top.tcl
	@if SETTINGS=$(SETTINGS_fde_top) OUT=$(TOP_BAD) CHECK_DB=$(TOP_BAD)/2_ports.odb \
	    $(OPENROAD) -exit -no_init flow/top/check_floorplan_top.tcl > $(TOP_BAD)/check.log 2>&1; then \
	  cat $(TOP_BAD)/check.log; echo "check_floorplan_top passed a CE SRAM in the keep-out"; exit 1; \
	elif grep -q "^FAIL  keep-out (layout).*u_ce_store4" $(TOP_BAD)/check.log; then \
	  grep "^FAIL" $(TOP_BAD)/check.log; echo "check_floorplan_top failed as expected"; \
	else \
	  cat $(TOP_BAD)/check.log; echo "check_floorplan_top failed for another reason"; exit 1; \
	fi

# CLOCK TREE, ROUTING AND GDS

# The top's tree is its own script. Routing, fill and the GDS follow the
# generic rules, which read the lane's views through the settings, from the
# routed lane up to fill.
.PHONY: cts-top grt-top shift-top route-top final-top

$(TOP)/6_1_cts.odb $(TOP)/6_2_shift.odb $(TOP)/6_2_grt.odb $(TOP)/6_3_route.odb $(TOP)/6_final.odb: export LANE_VIEW_SET = routed

$(TOP)/6_1_cts.odb: build/%/6_1_cts.odb: build/%/5_place.odb $(SDC_fde_top) $(ROUTED_VIEWS) flow/top/cts_top.tcl \
                    flow/top/load_top.tcl $(TOP_COMMON)
	$(call run_stage,6_1_cts,$(OPENROAD_RUN) flow/top/cts_top.tcl)

# The top's GDS of each stage takes the lane's GDS and abstract of the stage
# its views came from.
$(TOP)/6_final.gds: GDS_ENV_fde_top = LEFS="$(KIT_LEFS) $(SRAM_LEFS) $(ROUTED_DIR)/fde_lane.lef" GDS_FILES="$(KIT_GDS) $(LANE)/6_final.gds"
$(TOP)/6_final.gds: $(LANE)/6_final.gds $(ROUTED_DIR)/fde_lane.lef

cts-top: $(TOP)/6_1_cts.odb
grt-top: $(TOP)/6_2_grt.odb
shift-top: $(TOP)/6_2_shift.odb
route-top: $(TOP)/6_3_route.odb
final-top: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/6_final.png
