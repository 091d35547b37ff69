ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OUT ?= $(ROOT)/build/wt
SEED ?= 1
# WIDTH must equal fde_pkg::W. It defaults to the reference model's width.
WIDTH ?=
WIDTH_ARGUMENT := $(if $(WIDTH),--width $(WIDTH))
VECTORS := $(OUT)/vectors/seed$(SEED)$(if $(WIDTH),_w$(WIDTH))
RUN := $(OUT)/run/seed$(SEED)$(if $(WIDTH),_w$(WIDTH))

TRACKER_SOURCES := \
  $(ROOT)/rtl/common/fde_pkg.sv \
  $(addprefix $(ROOT)/rtl/lane/,product_sum_tree.sv round_saturate.sv derotator.sv phase_detector.sv loop_filter.sv \
    phasor_rom.sv phasor_queue.sv tag_queue.sv phase_tracker.sv)

WEIGHTING_SOURCES := \
  $(ROOT)/rtl/common/fde_pkg.sv \
  $(ROOT)/rtl/common/sram_1p_256x64.sv \
  $(ROOT)/sim/models/fakeram_256x64.v \
  $(addprefix $(ROOT)/rtl/lane/,product_sum_tree.sv round_saturate.sv weighting_control.sv ce_capture.sv weighting.sv)

MODEL := $(wildcard $(ROOT)/model/*.py)
TRACKER_RUNS := qpsk qam16 extreme
PATTERNS := pairs bursts
# Icarus, which sees unknown values, takes one run with a reset and a flush in it.
ICARUS_RUNS := qpsk
ICARUS_PATTERNS := pairs

# A run passes only with its PASS line and no error line, because a failed
# assertion is reported without stopping the simulator.
define check_log
	@if grep -q '^PASS' $(1) && ! grep -Eq '^(ERROR|FAIL|%Error)|Assertion|assert' $(1); then \
	  grep -E '^(PASS|FIGURE)' $(1); \
	else \
	  grep -E '^(ERROR|FAIL|%Error)|Assertion|assert' $(1) | head -5; \
	  echo "FAILED: $(1)"; \
	  exit 1; \
	fi
endef

.PHONY: all tracker weighting tracker-icarus tracker-verilator weighting-icarus weighting-verilator phasor-rom
.SECONDARY:

all: phasor-rom tracker weighting

tracker: tracker-icarus tracker-verilator
weighting: weighting-icarus weighting-verilator

# The committed table must be what its generator writes.
phasor-rom:
	mkdir -p $(OUT)/rom
	cp $(ROOT)/rtl/lane/gen_phasor_rom.py $(OUT)/rom/
	python3 $(OUT)/rom/gen_phasor_rom.py
	diff $(OUT)/rom/phasor_rom.sv $(ROOT)/rtl/lane/phasor_rom.sv
	@echo "PASS phasor_rom.sv matches its generator"

$(VECTORS)/tracker_qpsk_expect.hex: $(ROOT)/tb/unit/gen_tracker_vectors.py $(MODEL)
	python3 $< $(VECTORS) --seed $(SEED) $(WIDTH_ARGUMENT)

$(RUN)/tracker.vvp: $(TRACKER_SOURCES) $(ROOT)/tb/unit/tracker_tb.sv
	mkdir -p $(RUN)
	iverilog -g2012 -o $@ -s tracker_tb $^

$(OUT)/verilator/tracker/tracker_tb: $(TRACKER_SOURCES) $(ROOT)/tb/unit/tracker_tb.sv
	mkdir -p $(OUT)/verilator/tracker
	verilator --binary --timing --assert -O2 -Wno-fatal --top-module tracker_tb \
	  -Mdir $(OUT)/verilator/tracker -o tracker_tb $^ > $(OUT)/verilator-tracker-build.log 2>&1

tracker-icarus: $(RUN)/tracker.vvp $(VECTORS)/tracker_qpsk_expect.hex
	@for run in $(ICARUS_RUNS); do for pattern in $(ICARUS_PATTERNS); do \
	  vvp -n $(RUN)/tracker.vvp +stimulus=$(VECTORS)/tracker_$${run}_$${pattern}.hex \
	    +expect=$(VECTORS)/tracker_$${run}_expect.hex $$( [ $$pattern = pairs ] && echo +pairs ) \
	    > $(RUN)/tracker-icarus-$${run}-$${pattern}.log 2>&1; \
	  $(MAKE) -s -f $(lastword $(MAKEFILE_LIST)) check LOG=$(RUN)/tracker-icarus-$${run}-$${pattern}.log || exit 1; \
	done; done

tracker-verilator: $(OUT)/verilator/tracker/tracker_tb $(VECTORS)/tracker_qpsk_expect.hex
	mkdir -p $(RUN)
	@for run in $(TRACKER_RUNS); do for pattern in $(PATTERNS); do \
	  $(OUT)/verilator/tracker/tracker_tb +stimulus=$(VECTORS)/tracker_$${run}_$${pattern}.hex \
	    +expect=$(VECTORS)/tracker_$${run}_expect.hex $$( [ $$pattern = pairs ] && echo +pairs ) \
	    > $(RUN)/tracker-verilator-$${run}-$${pattern}.log 2>&1; \
	  $(MAKE) -s -f $(lastword $(MAKEFILE_LIST)) check LOG=$(RUN)/tracker-verilator-$${run}-$${pattern}.log || exit 1; \
	done; done

.PHONY: check
check:
	$(call check_log,$(LOG))

$(VECTORS)/weighting_stimulus.hex: $(ROOT)/tb/unit/gen_weighting_vectors.py $(MODEL)
	python3 $< $(VECTORS) --seed $(SEED) $(WIDTH_ARGUMENT)

$(RUN)/weighting.vvp: $(WEIGHTING_SOURCES) $(ROOT)/tb/unit/weighting_tb.sv
	mkdir -p $(RUN)
	iverilog -g2012 -o $@ -s weighting_tb $^

$(OUT)/verilator/weighting/weighting_tb: $(WEIGHTING_SOURCES) $(ROOT)/tb/unit/weighting_tb.sv
	mkdir -p $(OUT)/verilator/weighting
	verilator --binary --timing --assert -O2 -Wno-fatal --top-module weighting_tb \
	  -Mdir $(OUT)/verilator/weighting -o weighting_tb $^ > $(OUT)/verilator-weighting-build.log 2>&1

weighting-icarus: $(RUN)/weighting.vvp $(VECTORS)/weighting_stimulus.hex
	vvp -n $(RUN)/weighting.vvp +vectors=$(VECTORS) > $(RUN)/weighting-icarus.log 2>&1
	@$(MAKE) -s -f $(lastword $(MAKEFILE_LIST)) check LOG=$(RUN)/weighting-icarus.log

weighting-verilator: $(OUT)/verilator/weighting/weighting_tb $(VECTORS)/weighting_stimulus.hex
	mkdir -p $(RUN)
	$(OUT)/verilator/weighting/weighting_tb +vectors=$(VECTORS) > $(RUN)/weighting-verilator.log 2>&1
	@$(MAKE) -s -f $(lastword $(MAKEFILE_LIST)) check LOG=$(RUN)/weighting-verilator.log
