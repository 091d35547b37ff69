ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OUT ?= $(ROOT)/build/sdf
# SEED picks the data and bubble patterns, EXTRA adds random sessions to the eight fixed ones.
SEED ?= 1
EXTRA ?= 0
VECTORS := $(OUT)/vectors/seed$(SEED)_extra$(EXTRA)
RUN := $(OUT)/run/seed$(SEED)_extra$(EXTRA)

SOURCES := \
  $(ROOT)/rtl/common/fde_pkg.sv \
  $(ROOT)/rtl/common/sram_2p_128x64.sv \
  $(ROOT)/rtl/common/sram_2p_64x64.sv \
  $(ROOT)/rtl/common/sram_2p_32x46.sv \
  $(ROOT)/sim/models/fakeregfile_128x64.v \
  $(ROOT)/sim/models/fakeregfile_64x64.v \
  $(ROOT)/sim/models/fakeregfile_32x46.v \
  $(ROOT)/rtl/lane/sdf_stage.sv \
  $(ROOT)/rtl/lane/sdf_delay_reg.sv \
  $(ROOT)/rtl/lane/sdf_delay_ram.sv \
  $(ROOT)/rtl/lane/rotate_w8.sv \
  $(ROOT)/rtl/lane/twiddle_rom.sv \
  $(ROOT)/rtl/lane/twiddle_mult.sv \
  $(ROOT)/rtl/lane/fft512.sv \
  $(ROOT)/rtl/lane/ifft512.sv \
  $(ROOT)/tb/unit/sdf_bench.sv

GENERATOR := $(ROOT)/tb/unit/gen_transform_vectors.py
MODEL := $(wildcard $(ROOT)/model/*.py)

# A run passes only with its PASS line and no error line, because a failed assertion
# is reported but does not stop the simulator.
define check_log
	@if grep -q '^PASS' $(1) && ! grep -Eq '^(ERROR|%Error|FAIL)' $(1); then \
	  grep '^PASS' $(1); \
	else \
	  grep -E '^(ERROR|%Error|FAIL)' $(1) | head -5; \
	  echo "FAILED: $(1)"; \
	  exit 1; \
	fi
endef

.PHONY: all fft-icarus ifft-icarus fft-verilator ifft-verilator
.SECONDARY:

all: fft-icarus ifft-icarus fft-verilator ifft-verilator

$(VECTORS)/%_expect.hex: $(GENERATOR) $(MODEL)
	python3 $(GENERATOR) $* $(VECTORS) --seed $(SEED) --extra $(EXTRA)

fft-icarus ifft-icarus: %-icarus: $(VECTORS)/%_expect.hex $(SOURCES) $(ROOT)/tb/unit/%_tb.sv
	mkdir -p $(RUN)
	iverilog -g2012 -o $(RUN)/$*.vvp -s $*_tb $(SOURCES) $(ROOT)/tb/unit/$*_tb.sv
	vvp -n $(RUN)/$*.vvp +vectors=$(VECTORS) +seed=$(SEED) > $(RUN)/$*-icarus.log 2>&1
	$(call check_log,$(RUN)/$*-icarus.log)

fft-verilator ifft-verilator: %-verilator: $(VECTORS)/%_expect.hex $(SOURCES) $(ROOT)/tb/unit/%_tb.sv
	mkdir -p $(RUN) $(OUT)/verilator/$*
	verilator --binary --timing --assert -O2 -Wno-fatal --top-module $*_tb \
	  -Mdir $(OUT)/verilator/$* -o $*_tb $(SOURCES) $(ROOT)/tb/unit/$*_tb.sv > $(RUN)/$*-verilator-build.log 2>&1
	$(OUT)/verilator/$*/$*_tb +vectors=$(VECTORS) +seed=$(SEED) > $(RUN)/$*-verilator.log 2>&1
	$(call check_log,$(RUN)/$*-verilator.log)
