.PHONY: handoff handoff-readback handoff-readback-bad

# HAND-OFF VIEWS

# Each level's views are written from the database of its final stage
# (FINAL_STAGE) into build/handoff/<level>. The GDS, netlist and parasitics
# are copies. The abstract and each corner's timing model take an OpenROAD
# session of their own. The top's models read the lane's models of the same
# corner.
HANDOFF ?= build/handoff
HANDOFF_LEVELS := fde_lane fde_top
HANDOFF_INPUT_fde_lane ?= $(LANE)
HANDOFF_INPUT_fde_top ?= $(TOP)
HANDOFF_THREADS ?= 1
HANDOFF_CORNERS := slow typical fast
HANDOFF_TAG_slow := ss
HANDOFF_TAG_typical := tt
HANDOFF_TAG_fast := ff
HANDOFF_SCRIPTS = flow/handoff.tcl flow/model_derate.tcl flow/load.tcl flow/platform.tcl

# Copy one file of the final database, failing when it is missing or empty.
define handoff_copy
@mkdir -p $(@D)
@test -s $< || { echo "$< is missing or empty"; exit 1; }
cp $< $@
endef

# level, view
define handoff_view
@mkdir -p $(HANDOFF)/$(1)
@start=$$(date +%s); \
SETTINGS=$(SETTINGS_$(1)) OUT=$(HANDOFF_INPUT_$(1)) SDC=constraints/$(1).func.sdc THREADS=$(HANDOFF_THREADS) \
FINAL_STAGE=$(FINAL_STAGE) VIEW=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) LANE_HANDOFF=$(HANDOFF)/fde_lane \
  $(OPENROAD_RUN) flow/handoff.tcl > $(HANDOFF)/$(1)/$(2).log 2>&1 || \
  { tail -n 25 $(HANDOFF)/$(1)/$(2).log; echo "hand-off $(1) $(2) failed"; exit 1; }; \
test -s $@ || { echo "hand-off $(1) $(2) wrote no $@"; exit 1; }; \
echo "hand-off $(1) $(2) $$(( $$(date +%s) - start )) s"
endef

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_INPUT_$(1))/$(FINAL_STAGE).gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_INPUT_$(1))/$(FINAL_STAGE).v
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF_INPUT_$(1))/$(FINAL_STAGE).spef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_INPUT_$(1))/$(FINAL_STAGE).odb $(HANDOFF_SCRIPTS) $(SETTINGS_$(1))
	$$(call handoff_view,$(1),abstract)

HANDOFF_VIEWS_$(1) := $(foreach file,$(1).gds $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc $(1).lef,$(HANDOFF)/$(1)/$(file)) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(HANDOFF_TAG_$(corner)).lib)
endef

# level, corner
define handoff_model_rule
$(HANDOFF)/$(1)/$(1)_$(HANDOFF_TAG_$(2)).lib: $(HANDOFF_INPUT_$(1))/$(FINAL_STAGE).odb $(HANDOFF_INPUT_$(1))/$(FINAL_STAGE).spef \
    constraints/$(1).func.sdc $(HANDOFF_SCRIPTS) $(SETTINGS_$(1)) $(if $(filter fde_top,$(1)),$(HANDOFF)/fde_lane/fde_lane_$(HANDOFF_TAG_$(2)).lib)
	$$(call handoff_view,$(1),$(2))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(level),$(corner)))))

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_VIEWS_$(level)))

handoff: $(HANDOFF_VIEWS)

# READ-BACK

# Every view is read once as the chip would read it: the abstracts and
# models in OpenROAD, the models again in OpenSTA, the GDS in KLayout, and
# each level's netlist, parasitics and SDC in OpenSTA at SS and FF, one
# session per mode. Each session writes its lines into readback/, and
# readback.txt gathers them in a fixed order.
READBACK := $(HANDOFF)/readback
READBACK_MODES := func shift
READBACK_SCRIPTS = flow/handoff_readback.tcl flow/platform.tcl
READBACK_ENV = HANDOFF=$(HANDOFF) LEVELS="$(HANDOFF_LEVELS)" \
               SETTINGS_fde_lane=$(SETTINGS_fde_lane) SETTINGS_fde_top=$(SETTINGS_fde_top)

# session name, command
define readback_session
@mkdir -p $(READBACK)
@start=$$(date +%s); \
$(READBACK_ENV) OUTPUT=$@ $(2) > $(READBACK)/$(1).log 2>&1 || \
  { tail -n 25 $(READBACK)/$(1).log; echo "read-back $(1) failed"; exit 1; }; \
test -s $@ || { echo "read-back $(1) wrote no $@"; exit 1; }; \
echo "read-back $(1) $$(( $$(date +%s) - start )) s"
endef

$(READBACK)/abstracts.txt: $(HANDOFF_VIEWS) $(READBACK_SCRIPTS)
	$(call readback_session,abstracts,READBACK_STEP=abstracts $(OPENROAD_RUN) flow/handoff_readback.tcl)

$(READBACK)/models.txt: $(HANDOFF_VIEWS) $(READBACK_SCRIPTS)
	$(call readback_session,models,READBACK_STEP=models $(STA_RUN) flow/handoff_readback.tcl)

# level, mode
define readback_timing_rule
$(READBACK)/$(1).$(2).txt: $(HANDOFF_VIEWS) $(READBACK_SCRIPTS)
	$$(call readback_session,$(1).$(2),READBACK_STEP=timing LEVEL=$(1) MODE=$(2) $$(STA_RUN) flow/handoff_readback.tcl)
endef

# level
define readback_gds_rule
$(READBACK)/$(1).gds.txt: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef flow/handoff_gds.py
	$$(call readback_session,$(1).gds,DESIGN=$(1) GDS=$(HANDOFF)/$(1)/$(1).gds LEF=$(HANDOFF)/$(1)/$(1).lef $$(PYTHON_EXE) flow/handoff_gds.py)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call readback_gds_rule,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(READBACK_MODES),$(eval $(call readback_timing_rule,$(level),$(mode)))))

READBACK_PARTS := $(READBACK)/abstracts.txt $(READBACK)/models.txt \
                  $(foreach level,$(HANDOFF_LEVELS),$(READBACK)/$(level).gds.txt) \
                  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(READBACK_MODES),$(READBACK)/$(level).$(mode).txt))

$(HANDOFF)/readback.txt: $(READBACK_PARTS)
	cat $^ > $@
	@cat $@

handoff-readback: $(HANDOFF)/readback.txt

# The lane's abstract with its wt_done pin cut out must fail the comparison
# with the lane's models, and this target passes only when it fails there.
READBACK_BAD := $(HANDOFF)/bad

handoff-readback-bad: $(HANDOFF_VIEWS_fde_lane) $(READBACK_SCRIPTS)
	@rm -rf $(READBACK_BAD)
	@mkdir -p $(READBACK_BAD)/fde_lane
	@cp $(HANDOFF)/fde_lane/fde_lane_*.lib $(READBACK_BAD)/fde_lane/
	@awk '/^  PIN wt_done$$/ {cut = 1} !cut {print} /^  END wt_done$$/ {cut = 0}' \
	  $(HANDOFF)/fde_lane/fde_lane.lef > $(READBACK_BAD)/fde_lane/fde_lane.lef
	@if $(READBACK_ENV) HANDOFF=$(READBACK_BAD) LEVELS=fde_lane OUTPUT=$(READBACK_BAD)/abstracts.txt READBACK_STEP=abstracts \
	    $(OPENROAD_RUN) flow/handoff_readback.tcl > $(READBACK_BAD).log 2>&1; then \
	  tail -n 20 $(READBACK_BAD).log; echo "the read-back passed an abstract without wt_done"; exit 1; \
	elif grep -q "fde_lane_ss.lib in OpenROAD: 0 pins of the abstract missing (first ), 1 pins not in the abstract (first wt_done)" $(READBACK_BAD).log; then \
	  grep "^Error" $(READBACK_BAD).log; echo "the read-back failed as expected"; \
	else \
	  tail -n 20 $(READBACK_BAD).log; echo "the read-back failed for another reason"; exit 1; \
	fi
