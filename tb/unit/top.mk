ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/top

PACKAGE := $(ROOT)/rtl/common/fde_pkg.sv
COMMON := $(filter-out $(PACKAGE),$(wildcard $(ROOT)/rtl/common/*.sv))
TOP := $(wildcard $(ROOT)/rtl/top/*.sv)
MODELS := $(wildcard $(ROOT)/sim/models/*.v)
LANE := $(ROOT)/tb/unit/lane_model/fde_lane.sv
SOURCES := $(PACKAGE) $(COMMON) $(TOP) $(MODELS) $(LANE)

.PHONY: all cfg engine clean

all: cfg engine

$(BUILD):
	mkdir -p $@

$(BUILD)/%_tb.vvp: $(ROOT)/tb/unit/%_tb.sv $(SOURCES) | $(BUILD)
	iverilog -g2012 -o $@ -s $*_tb $(SOURCES) $<

$(BUILD)/engine_vectors.hex: $(ROOT)/tb/unit/engine_vectors.py $(ROOT)/model/fde_model.py | $(BUILD)
	python3 $< $@

cfg: $(BUILD)/cfg_tb.vvp
	vvp -n $< | tee $(BUILD)/cfg_tb.log
	grep -q "^PASS cfg_tb" $(BUILD)/cfg_tb.log

engine: $(BUILD)/engine_tb.vvp $(BUILD)/engine_vectors.hex
	vvp -n $< +vectors=$(BUILD)/engine_vectors.hex | tee $(BUILD)/engine_tb.log
	grep -q "^PASS engine_tb" $(BUILD)/engine_tb.log

clean:
	rm -f $(BUILD)/*_tb.vvp $(BUILD)/*_tb.log $(BUILD)/engine_vectors.hex
