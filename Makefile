ifndef FLOW_HOME
$(error FLOW_HOME must point at the installed flow, with platforms/asap7 under it)
endif
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
YOSYS ?= yosys
PYTHON_EXE ?= python3
OPENROAD ?= openroad
FLOW_DIR := flow
export FLOW_HOME PLATFORM_DIR THREADS FLOW_DIR

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PHONY: synth-lane floorplan-lane pdn-lane scan-lane place-lane ci-place \
        cts-lane grt-lane shift-lane route-lane final-lane \
        check-floorplan check-floorplan-bad clean-lane

# LEVELS

SETTINGS_fde_lane ?= flow/settings/fde_lane.tcl
RTL_fde_lane ?= $(shell jq -r '.files[]' designs/fde_lane.json)
SDC_fde_lane ?= constraints/fde_lane.func.sdc
SHIFT_SDC_fde_lane ?= constraints/fde_lane.shift.sdc

LANE := build/fde_lane

synth-lane: $(LANE)/1_synth.v
floorplan-lane: $(LANE)/2_floorplan.odb
pdn-lane: $(LANE)/3_pdn.odb
scan-lane: $(LANE)/4_scan.odb
place-lane: $(LANE)/5_place.odb $(LANE)/5_place.png

# CI holds the lane to its constraints, macros and supplies through placement.
ci-place: $(LANE)/5_place.odb

clean-lane:
	rm -rf $(LANE)

# STAGES

# Placement and routing repeat exactly only at the same thread count, so each
# level has its own, and detailed routing one of its own.
THREADS_fde_lane ?= 8
THREADS_fde_top ?= 4
ROUTE_THREADS_fde_lane ?= 8
ROUTE_THREADS_fde_top ?= 8
STAGE_ENV = SETTINGS=$(SETTINGS_$*) OUT=build/$* RTL="$(RTL_$*)" SDC="$(SDC_$*)" THREADS=$(THREADS_$*)

# Run one stage into its log, and show the end of the log when it fails.
define run_stage
@mkdir -p build/$*
@start=$$(date +%s); \
$(STAGE_ENV) $(2) > build/$*/$(1).log 2>&1 || { tail -n 25 build/$*/$(1).log; echo "$* $(1) failed"; exit 1; }; \
echo "$* $(1) $$(( $$(date +%s) - start )) s"
endef

OPENROAD_RUN = $(OPENROAD) -exit -no_init
COMMON = flow/platform.tcl $$(SETTINGS_$$*)

build/%/1_synth.v: $$(RTL_$$*) flow/synth.tcl $(COMMON)
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

build/%/2_floorplan.odb: build/%/1_synth.v flow/floorplan.tcl flow/pins.tcl flow/load.tcl $(COMMON)
	$(call run_stage,2_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

build/%/3_pdn.odb: build/%/2_floorplan.odb flow/pdn.tcl flow/load.tcl $(COMMON)
	$(call run_stage,3_pdn,$(OPENROAD_RUN) flow/pdn.tcl)

build/%/4_scan.odb: build/%/3_pdn.odb flow/scan.tcl flow/load.tcl $(COMMON)
	$(call run_stage,4_scan,$(OPENROAD_RUN) flow/scan.tcl)

build/%/5_place.odb: build/%/4_scan.odb $$(SDC_$$*) flow/place.tcl flow/pins.tcl flow/stitch.tcl flow/load.tcl $(COMMON)
	$(call run_stage,5_place,$(OPENROAD_RUN) flow/place.tcl)

# The picture needs the GUI, drawn offscreen.
build/%/5_place.png: build/%/5_place.odb flow/image.tcl
	$(call run_stage,5_place_image,IMAGE_STAGE=5_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/image.tcl)
	@test -s $@ || { echo "no picture written"; exit 1; }

build/%/6_final.png: build/%/6_final.odb flow/image.tcl
	$(call run_stage,6_final_image,IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/image.tcl)
	@test -s $@ || { echo "no picture written"; exit 1; }

build/%/7_eco.png: build/%/7_eco.odb flow/image.tcl
	$(call run_stage,7_eco_image,IMAGE_STAGE=7_eco QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/image.tcl)
	@test -s $@ || { echo "no picture written"; exit 1; }

build/%/6_1_cts.odb: build/%/5_place.odb $$(SDC_$$*) flow/cts.tcl flow/load.tcl $(COMMON)
	$(call run_stage,6_1_cts,$(OPENROAD_RUN) flow/cts.tcl)

build/%/6_2_grt.odb: build/%/6_1_cts.odb $$(SDC_$$*) flow/route.tcl flow/corners.tcl flow/load.tcl $(COMMON)
	$(call run_stage,6_2_grt,$(OPENROAD_RUN) flow/route.tcl)

# The functional repairs leave shift-mode hold misses, which a session of its
# own with the shift SDC repairs before detailed routing.
build/%/6_2_shift.odb: build/%/6_2_grt.odb $$(SHIFT_SDC_$$*) flow/hold_shift.tcl flow/load.tcl $(COMMON)
	$(call run_stage,6_2_shift,SHIFT_SDC="$(SHIFT_SDC_$*)" $(OPENROAD_RUN) flow/hold_shift.tcl)

build/%/6_3_route.odb: build/%/6_2_shift.odb flow/droute.tcl flow/reroute.tcl flow/load.tcl $(COMMON)
	$(call run_stage,6_3_route,THREADS=$(ROUTE_THREADS_$*) $(OPENROAD_RUN) flow/droute.tcl)

build/%/6_final.odb: build/%/6_3_route.odb $$(SDC_$$*) flow/final.tcl flow/load.tcl $(COMMON)
	$(call run_stage,6_final,$(OPENROAD_RUN) flow/final.tcl)

build/%/6_final.spef: build/%/6_final.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }

build/%/6_final.v: build/%/6_final.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# The final database of each level, which the top's lane views and GDS, the
# hand-off, sign-off and the own checks in make signoff all read. The ECO
# stage's route converged at both levels in runs 31 and 32 (record 21), so its
# result is the default; FINAL_STAGE=6_final takes the routed database.
FINAL_STAGE ?= 7_eco
ifeq ($(filter 6_final 7_eco,$(FINAL_STAGE)),)
$(error FINAL_STAGE must be 6_final or 7_eco, not "$(FINAL_STAGE)")
endif

# GDS

# The cells' layouts come from the kit. The fakeram and fakeregfile macros have
# abstracts only, so their cells stay empty in the GDS.
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_MASTERS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
GDS_ENV_fde_lane = LEFS="$(KIT_LEFS) $(SRAM_LEFS)" GDS_FILES="$(KIT_GDS)"

build/%/6_final.gds: build/%/6_final.odb flow/gds.py
	$(call run_stage,6_final_gds,DESIGN=$* DEF=build/$*/6_final.def GDS=$@ ALLOW_EMPTY='^fake' $(GDS_ENV_$*) $(PYTHON_EXE) flow/gds.py)

cts-lane: $(LANE)/6_1_cts.odb
grt-lane: $(LANE)/6_2_grt.odb
shift-lane: $(LANE)/6_2_shift.odb
route-lane: $(LANE)/6_3_route.odb
final-lane: $(LANE)/6_final.odb $(LANE)/6_final.gds $(LANE)/6_final.png

# FLOORPLAN AND SCAN TARGETS

check-floorplan: $(LANE)/5_place.odb
	SETTINGS=$(SETTINGS_fde_lane) OUT=$(LANE) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The settings in tests/cases turn one macro by 90 degrees, so the check must
# fail, and this target passes only when it does.
check-floorplan-bad: $(LANE)/5_place.odb
	@if SETTINGS=tests/cases/fde_lane_macro_r90.tcl OUT=$(LANE) \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(LANE)/check_floorplan_bad.log 2>&1; then \
	  cat $(LANE)/check_floorplan_bad.log; echo "check_floorplan passed a macro turned R90"; exit 1; \
	elif grep -q "FAIL.*R90" $(LANE)/check_floorplan_bad.log; then \
	  grep "FAIL" $(LANE)/check_floorplan_bad.log; echo "check_floorplan failed as expected"; \
	else \
	  cat $(LANE)/check_floorplan_bad.log; echo "check_floorplan failed for another reason"; exit 1; \
	fi

include flow/top.mk
include flow/eco.mk
include flow/handoff.mk

# REFERENCE MODEL AND CASES

.PHONY: cases check-cases

cases:
	python3 model/gen_cases.py --out tests/cases

# The committed cases must equal a fresh run of their generator.
check-cases:
	mkdir -p build
	rm -rf build/cases_check
	python3 model/gen_cases.py --out build/cases_check > build/cases_check.log 2>&1 || { tail -n 20 build/cases_check.log; exit 1; }
	for case in $$(ls build/cases_check); do diff -r tests/cases/$$case build/cases_check/$$case || exit 1; done
	@echo "check-cases: the committed cases equal the generator's output"

# OWN CHECKS

.PHONY: four-state four-state-bad scan-shift-lane scan-shift-lane-bad scan-shift-top \
        check-vt-lane check-vt-top check-vt-bad

OWN := build/ownchecks

four-state:
	scripts/four_state_reset.sh

# The first patch removes the reset of sym_last in a copy of the RTL, so the
# runs must fail on unknown outputs. The second removes the asynchronous clear
# of the restart acknowledge, which only the run with every fclk stopped can
# see, so that run must fail on an unknown acknowledge. The target passes only
# when both fail for these reasons.
four-state-bad:
	@mkdir -p $(OWN)
	@if FOUR_STATE_PATCH=tests/cases/four_state_bad/out_fifo_last_reset.patch \
	    scripts/four_state_reset.sh > $(OWN)/four_state_bad.log 2>&1; then \
	  cat $(OWN)/four_state_bad.log; echo "four_state_reset passed without the sym_last reset"; exit 1; \
	elif grep -q "^FAIL four_state: .* unknown control output" $(OWN)/four_state_bad.log; then \
	  grep -m 2 " is unknown$$" $(OWN)/four_state_bad.log; grep "^FAIL" $(OWN)/four_state_bad.log; echo "four_state_reset failed as expected"; \
	else \
	  cat $(OWN)/four_state_bad.log; echo "four_state_reset failed for another reason"; exit 1; \
	fi
	@if FOUR_STATE_STOPPED_ONLY=1 FOUR_STATE_PATCH=tests/cases/four_state_bad/restart_ack_clear.patch \
	    scripts/four_state_reset.sh > $(OWN)/four_state_stopped_bad.log 2>&1; then \
	  cat $(OWN)/four_state_stopped_bad.log; echo "four_state_reset passed without the clear of restart_ack"; exit 1; \
	elif grep -q "^FAIL four_state: .* unknown lane decision samples" $(OWN)/four_state_stopped_bad.log && \
	     grep -q "u_control.ack_sync is unknown$$" $(OWN)/four_state_stopped_bad.log; then \
	  grep " is unknown$$" $(OWN)/four_state_stopped_bad.log; grep "^FAIL" $(OWN)/four_state_stopped_bad.log; \
	  echo "four_state_reset failed as expected with the fclks stopped"; \
	else \
	  cat $(OWN)/four_state_stopped_bad.log; echo "four_state_reset with the fclks stopped failed for another reason"; exit 1; \
	fi

# CI runs these on the placed databases, and make signoff on the final ones.
CHECK_STAGE ?= 5_place

scan-shift-lane: $(LANE)/$(CHECK_STAGE).odb
	LEVEL=fde_lane SCAN_STAGE=$(CHECK_STAGE) $(OPENROAD) -exit -no_init scripts/scan_shift.tcl

# The first flops of chains 1 and 2 swap their scan inputs in the netlist,
# so those two chains must fail and the others pass.
scan-shift-lane-bad: $(LANE)/5_place.odb
	@mkdir -p $(OWN)
	@if LEVEL=fde_lane SCAN_SWAP="1 2" $(OPENROAD) -exit -no_init scripts/scan_shift.tcl \
	    > $(OWN)/scan_shift_bad.log 2>&1; then \
	  cat $(OWN)/scan_shift_bad.log; echo "scan_shift passed with two scan inputs swapped"; exit 1; \
	elif grep -q "^FAIL chain 1:" $(OWN)/scan_shift_bad.log && grep -q "^FAIL chain 2:" $(OWN)/scan_shift_bad.log; then \
	  grep "^FAIL" $(OWN)/scan_shift_bad.log; echo "scan_shift failed as expected"; \
	else \
	  cat $(OWN)/scan_shift_bad.log; echo "scan_shift failed for another reason"; exit 1; \
	fi

# The top's run reuses the lane's netlist and chain table.
scan-shift-top: build/fde_top/$(CHECK_STAGE).odb scan-shift-lane
	LEVEL=fde_top SCAN_STAGE=$(CHECK_STAGE) $(OPENROAD) -exit -no_init scripts/scan_shift.tcl

check-vt-lane: $(LANE)/$(CHECK_STAGE).odb
	VT_INPUT=$< $(OPENROAD) -exit -no_init scripts/check_vt.tcl

check-vt-top: build/fde_top/$(CHECK_STAGE).odb
	VT_INPUT=$< $(OPENROAD) -exit -no_init scripts/check_vt.tcl

check-vt-bad:
	@mkdir -p $(OWN)
	@if VT_INPUT=tests/cases/check_vt_bad/mostly_slvt.v $(OPENROAD) -exit -no_init scripts/check_vt.tcl \
	    > $(OWN)/check_vt_bad.log 2>&1; then \
	  cat $(OWN)/check_vt_bad.log; echo "check_vt passed a netlist of 75% SLVT"; exit 1; \
	elif grep -q "^FAIL check_vt: SLVT" $(OWN)/check_vt_bad.log; then \
	  grep "^FAIL" $(OWN)/check_vt_bad.log; echo "check_vt failed as expected"; \
	else \
	  cat $(OWN)/check_vt_bad.log; echo "check_vt failed for another reason"; exit 1; \
	fi

# FLAT TIMING AND CLOCK TABLE

# Both scripts time the top with its eight lanes flat in sta, from the final
# netlists and parasitics of both levels, and fail when one is missing. They
# run the slow and the fast corner side by side, each in its own session, and
# share THREADS among their sessions. Until the top has a clock tree,
# FLAT_CLOCK_TREE_BUILT=0 keeps its clocks ideal in the checks.
.PHONY: flat-timing flat-timing-bad clock-table clock-table-bad clock-table-skew-bad

STA ?= sta
STA_RUN = $(STA) -no_init -no_splash -exit
FLAT_LANE_NETLIST ?= $(LANE)/$(FINAL_STAGE).v
FLAT_LANE_SPEF ?= $(LANE)/$(FINAL_STAGE).spef
FLAT_TOP_NETLIST ?= $(TOP)/$(FINAL_STAGE).v
FLAT_TOP_SPEF ?= $(TOP)/$(FINAL_STAGE).spef
FLAT_CLOCK_TREE_BUILT ?= 1
FLAT_INPUTS = LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) \
              TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT)

# Setup and hold at both corners in the functional and the shift mode, each
# with the constraints of both levels for that mode, in
# build/ownchecks/flat_timing/flat_timing.txt
flat-timing:
	$(FLAT_INPUTS) $(STA_RUN) scripts/flat_timing.tcl

# The case sets 5 ns on the top's wire of one ADC bit of lane 5, so the check
# must fail setup at the slow corner, and this target passes only when that
# bit's flops are the worst setup endpoints there. The ADC data is sampled in
# the functional mode only, so the shift mode is not run here.
FLAT_BAD := $(OWN)/flat_timing/bad

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	@if $(FLAT_INPUTS) FLAT_MODES=func FLAT_CASE=tests/cases/flat_timing_bad/adc5_bit9_late.tcl FLAT_WORK=$(FLAT_BAD) \
	    $(STA_RUN) scripts/flat_timing.tcl > $(FLAT_BAD).log 2>&1; then \
	  tail -n 30 $(FLAT_BAD).log; echo "flat_timing passed with 5 ns on an ADC wire of lane 5"; exit 1; \
	elif endpoint=$$(sed -n 's/^case endpoint //p' $(FLAT_BAD)/func/slow.log) && [ -n "$$endpoint" ] && \
	    grep -q "^FAIL flat_timing func slow setup:" $(FLAT_BAD).log && \
	    grep "^worst setup" $(FLAT_BAD)/func/slow.log | head -n 2 | grep -qF " to $$endpoint from "; then \
	  grep "^case" $(FLAT_BAD)/func/slow.log; grep "^worst setup" $(FLAT_BAD)/func/slow.log | head -n 2; \
	  grep "^FAIL" $(FLAT_BAD).log; echo "flat_timing failed as expected"; \
	else \
	  tail -n 30 $(FLAT_BAD).log; echo "flat_timing failed for another reason"; exit 1; \
	fi

# Items 4 and 5 of every lane and R10 at both corners, in
# build/ownchecks/clock_table/clock_table.txt. Each corner's session writes
# its rows and clk_core latencies, and scripts/clock_table_report.tcl judges
# them.
clock-table:
	$(FLAT_INPUTS) $(STA_RUN) scripts/clock_table.tcl

# The report alone, on latency lists without a layout. The good case must
# pass. In the bad one a register of lane 2 arrives 108 ps after a register
# of lane 5 at both corners while the nine means lie within 29 ps, so only
# the clk_core skew across partitions may fail.
TABLE_SKEW := $(OWN)/clock_table/skew
TABLE_SKEW_CASES := tests/cases/clock_table_bad
TABLE_REPORT = $(STA_RUN) scripts/clock_table_report.tcl

clock-table-skew-bad:
	@rm -rf $(TABLE_SKEW)
	@mkdir -p $(TABLE_SKEW)
	@if CLOCK_ROWS=$(TABLE_SKEW_CASES)/latencies_good FLAT_WORK=$(TABLE_SKEW)/good \
	    $(TABLE_REPORT) > $(TABLE_SKEW)/good.log 2>&1 && grep -q "^PASS clock_table:" $(TABLE_SKEW)/good.log; then \
	  grep "core_skew:" $(TABLE_SKEW)/good.log; \
	else \
	  tail -n 20 $(TABLE_SKEW)/good.log; echo "clock_table_report failed on the good latencies"; exit 1; \
	fi
	@if CLOCK_ROWS=$(TABLE_SKEW_CASES)/one_register_far FLAT_WORK=$(TABLE_SKEW)/bad \
	    $(TABLE_REPORT) > $(TABLE_SKEW)/bad.log 2>&1; then \
	  tail -n 20 $(TABLE_SKEW)/bad.log; echo "clock_table_report passed with 108 ps between lanes 2 and 5"; exit 1; \
	elif grep -q "^FAIL clock_table slow core_skew: worst 108.0 ps between u_lane5/r0/CLK .* and u_lane2/r3/CLK " \
	      $(TABLE_SKEW)/bad.log && \
	    grep -q "^FAIL clock_table fast core_skew: worst 108.0 ps between u_lane5/r0/CLK .* and u_lane2/r3/CLK " \
	      $(TABLE_SKEW)/bad.log && \
	    grep -qx "FAIL clock_table: slow core_skew, fast core_skew" $(TABLE_SKEW)/bad.log; then \
	  grep "core_balance\|^FAIL" $(TABLE_SKEW)/bad.log; echo "clock_table_report failed as expected"; \
	else \
	  tail -n 20 $(TABLE_SKEW)/bad.log; echo "clock_table_report failed for another reason"; exit 1; \
	fi

# The case sets 60 ps on the top's wire of one ADC bit of lane 3, so the top
# route's share of that lane's skew must fail at both corners.
TABLE_BAD := $(OWN)/clock_table/bad

clock-table-bad: clock-table-skew-bad
	@mkdir -p $(TABLE_BAD)
	@if $(FLAT_INPUTS) FLAT_CASE=tests/cases/clock_table_bad/adc3_bit5_late.tcl FLAT_WORK=$(TABLE_BAD) \
	    $(STA_RUN) scripts/clock_table.tcl > $(TABLE_BAD).log 2>&1; then \
	  tail -n 30 $(TABLE_BAD).log; echo "clock_table passed with 60 ps on an ADC wire of lane 3"; exit 1; \
	elif grep -q "^FAIL clock_table slow top_route_skew: .* over the limit in:.* u_lane3\( \|$$\)" $(TABLE_BAD)/clock_table.txt && \
	    grep -q "^FAIL clock_table fast top_route_skew: .* over the limit in:.* u_lane3\( \|$$\)" $(TABLE_BAD)/clock_table.txt; then \
	  grep "u_lane3\|top_route_skew" $(TABLE_BAD)/clock_table.txt; echo "clock_table failed as expected"; \
	else \
	  tail -n 30 $(TABLE_BAD).log; echo "clock_table failed for another reason"; exit 1; \
	fi

# DRC AT THE LANES' SRAM PINS

# Stand-in for the top's DRC, whose sign-off takes the kit's SRAMs as their LEF
# pins only where the top places them, not inside the lanes: every marker of
# a failing rule must lie on a pin of an SRAM inside a lane. It reads the
# sign-off's own report of the top and fails without it.
.PHONY: drc-black-boxes drc-black-boxes-bad
DRC_REPORT_DIR ?= build/signoff/fde_top
DRC_CHECK = TOP_ODB=build/fde_top/$(FINAL_STAGE).odb LANE_ODB=$(LANE)/$(FINAL_STAGE).odb \
	$(OPENROAD) -python -exit scripts/check_drc_black_boxes.py

drc-black-boxes:
	@mkdir -p build
	@DRC_REPORT=$(DRC_REPORT_DIR)/report.json VIOLATIONS=$(DRC_REPORT_DIR)/drc/violations.txt \
	  $(DRC_CHECK) > build/drc-black-boxes.log 2>&1; \
	grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^Components\|^swig" build/drc-black-boxes.log; \
	grep -q "^PASS drc-black-boxes" build/drc-black-boxes.log

drc-black-boxes-bad:
	@mkdir -p build
	@if DRC_REPORT=tests/cases/drc_black_boxes_bad/report.json VIOLATIONS=tests/cases/drc_black_boxes_bad/violations.txt \
	    $(DRC_CHECK) > build/drc-black-boxes-bad.log 2>&1 && grep -q "^PASS drc-black-boxes" build/drc-black-boxes-bad.log; then \
	  cat build/drc-black-boxes-bad.log; echo "drc-black-boxes passed with a marker away from every SRAM"; exit 1; \
	elif grep -q "^FAIL drc-black-boxes: 1 of 1 markers lie away" build/drc-black-boxes-bad.log; then \
	  grep "away\|FAIL" build/drc-black-boxes-bad.log; echo "drc-black-boxes failed as expected"; \
	else \
	  tail -n 20 build/drc-black-boxes-bad.log; echo "drc-black-boxes failed for another reason"; exit 1; \
	fi

# DERATED TIMING VIEWS

# The lane's views for the top derive their derates with flow/model_derate.tcl.
# Its test writes the view of a block of eight kit cells at FF, which must
# give the numbers in expected.txt, and then two bad cases, each of which must
# stop on its own guard: a port without an input delay, whose arcs have no
# path, and a second clock on the clock port, whose arcs come twice.
.PHONY: view-derate-bad
VIEW_DERATE := $(OWN)/view_derate
VIEW_DERATE_CASES := tests/cases/view_derate
VIEW_DERATE_RUN = $(OPENROAD) -exit -no_init $(VIEW_DERATE_CASES)/view_derate.tcl

# case, expected FAIL line, what was passed
define view_derate_case
@if VIEW_DERATE_CASE=$(VIEW_DERATE_CASES)/$(1).tcl VIEW_DERATE_WORK=$(VIEW_DERATE)/$(1) \
    $(VIEW_DERATE_RUN) > $(VIEW_DERATE)/$(1).log 2>&1; then \
  tail -n 20 $(VIEW_DERATE)/$(1).log; echo "model_derate passed $(3)"; exit 1; \
elif grep -q "^FAIL view_derate: $(2)" $(VIEW_DERATE)/$(1).log; then \
  grep "^FAIL" $(VIEW_DERATE)/$(1).log; echo "model_derate failed as expected on $(1)"; \
else \
  tail -n 20 $(VIEW_DERATE)/$(1).log; echo "model_derate failed for another reason on $(1)"; exit 1; \
fi
endef

view-derate-bad:
	@rm -rf $(VIEW_DERATE)
	@mkdir -p $(VIEW_DERATE)
	@if VIEW_DERATE_WORK=$(VIEW_DERATE)/good $(VIEW_DERATE_RUN) > $(VIEW_DERATE)/good.log 2>&1 && \
	    grep -q "^PASS view_derate" $(VIEW_DERATE)/good.log; then \
	  grep " model .* view \|^PASS" $(VIEW_DERATE)/good.log; \
	else \
	  tail -n 20 $(VIEW_DERATE)/good.log; echo "model_derate failed on the good case"; exit 1; \
	fi
	$(call view_derate_case,en_without_input_delay,4 model arcs have no path to time,a port without an input delay)
	$(call view_derate_case,second_clock_on_clk,24 value lines rewritten for 12 model arcs,two clocks on one port)

# CONTINUOUS INTEGRATION

.PHONY: ci

# The sign-off runs of the testbench and its mutants go on in the background
# while the lane is placed, then each level's constraints are judged early.
ci:
	scripts/ci.sh

# SIGN-OFF

# Both levels to GDS (through the ECO with FINAL_STAGE=7_eco), then the
# sign-off command and the own checks on the final databases, then the
# hand-off views and their read-back. The top is laid out on the routed
# lane's views while the lane's ECO runs, and the lane's sign-off runs while
# the top's ECO does. The sign-off verdict does not stop the hand-off, which is built from
# the final databases either way; make signoff then fails if either level is
# not signed off. It takes hours and runs outside CI, and each stage's time
# is in make's output.
SIGNOFF_LANE_6_final =
SIGNOFF_LANE_7_eco = eco-lane
SIGNOFF_TOP_6_final = lane-views-final final-top
SIGNOFF_TOP_7_eco = lane-views-final final-top eco-top

.PHONY: signoff signoff-lane-run signoff-top-build
signoff-lane-run:
	FINAL_STAGE=$(FINAL_STAGE) scripts/signoff.sh lane

signoff-top-build:
	$(MAKE) $(SIGNOFF_TOP_$(FINAL_STAGE))

signoff:
	@date -u +"make signoff started %F %T UTC"
	$(MAKE) final-lane
	$(MAKE) -j 2 $(SIGNOFF_LANE_$(FINAL_STAGE)) final-top
	$(MAKE) -j 2 signoff-lane-run signoff-top-build
	FINAL_STAGE=$(FINAL_STAGE) SIGNOFF_JOBS=13 scripts/signoff.sh top; status=$$?; \
	$(MAKE) handoff handoff-readback || status=1; \
	date -u +"make signoff ended %F %T UTC"; exit $$status
