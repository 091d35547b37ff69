ifndef FLOW_HOME
$(error FLOW_HOME must point at the installed flow, with platforms/asap7 under it)
endif
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_DIR := flow
export FLOW_HOME PLATFORM_DIR THREADS FLOW_DIR

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PHONY: synth-lane floorplan-lane pdn-lane scan-lane place-lane ci-place \
        check-floorplan check-floorplan-bad clean-lane

# LEVELS

SETTINGS_fde_lane ?= flow/settings/fde_lane.tcl
RTL_fde_lane ?= $(shell jq -r '.files[]' designs/fde_lane.json)
SDC_fde_lane ?= constraints/fde_lane.func.sdc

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

STAGE_ENV = SETTINGS=$(SETTINGS_$*) OUT=build/$* RTL="$(RTL_$*)" SDC="$(SDC_$*)"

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
	$(call run_stage,5_place_image,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/image.tcl)
	@test -s $@ || { echo "no picture written"; exit 1; }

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

# The patch removes the reset of sym_last in a copy of the RTL, so the run
# must fail, and this target passes only when it fails on unknown outputs.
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

scan-shift-lane: $(LANE)/5_place.odb
	LEVEL=fde_lane $(OPENROAD) -exit -no_init scripts/scan_shift.tcl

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
scan-shift-top: build/fde_top/5_place.odb scan-shift-lane
	LEVEL=fde_top $(OPENROAD) -exit -no_init scripts/scan_shift.tcl

check-vt-lane: $(LANE)/5_place.odb
	VT_INPUT=$< $(OPENROAD) -exit -no_init scripts/check_vt.tcl

check-vt-top: build/fde_top/5_place.odb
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

# CONTINUOUS INTEGRATION

.PHONY: ci

# The sign-off runs of the testbench and its mutants go on in the background
# while the lane is placed, then each level's constraints are judged early.
ci:
	scripts/ci.sh
