ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/lanectl/unit

PACKAGE := $(ROOT)/rtl/common/fde_pkg.sv
COMMON := $(addprefix $(ROOT)/rtl/common/,sync_2ff.sv reset_sync.sv clock_gate.sv clock_mux.sv)
MODELS := $(wildcard $(ROOT)/sim/models/*.v)
FRONT := $(addprefix $(ROOT)/rtl/lane/,lane_control.sv adc_capture.sv async_fifo.sv sample_aligner.sv)
CAPTURE_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: all capture lane_control out_fifo clean

all: capture lane_control out_fifo

$(BUILD):
	mkdir -p $@

$(BUILD)/capture_tb.vvp: $(ROOT)/tb/unit/capture_tb.sv $(PACKAGE) $(COMMON) $(MODELS) $(FRONT) | $(BUILD)
	iverilog -g2012 -o $@ -s capture_tb $(PACKAGE) $(COMMON) $(MODELS) $(FRONT) $<

$(BUILD)/lane_control_tb.vvp: $(ROOT)/tb/unit/lane_control_tb.sv $(COMMON) $(MODELS) $(ROOT)/rtl/lane/lane_control.sv | $(BUILD)
	iverilog -g2012 -o $@ -s lane_control_tb $(COMMON) $(MODELS) $(ROOT)/rtl/lane/lane_control.sv $<

$(BUILD)/out_fifo_tb.vvp: $(ROOT)/tb/unit/out_fifo_tb.sv $(ROOT)/rtl/lane/out_fifo.sv | $(BUILD)
	iverilog -g2012 -o $@ -s out_fifo_tb $(ROOT)/rtl/lane/out_fifo.sv $<

# one run per seed, each with its own fclk offset and phase
capture: $(BUILD)/capture_tb.vvp
	rm -f $(BUILD)/capture_tb.log
	for seed in $(CAPTURE_SEEDS); do vvp -n $< +seed=$$seed | tee -a $(BUILD)/capture_tb.log; done
	test "$$(grep -c '^PASS capture_tb' $(BUILD)/capture_tb.log)" -eq $(words $(CAPTURE_SEEDS))

lane_control: $(BUILD)/lane_control_tb.vvp
	vvp -n $< | tee $(BUILD)/lane_control_tb.log
	grep -q "^PASS lane_control_tb" $(BUILD)/lane_control_tb.log

out_fifo: $(BUILD)/out_fifo_tb.vvp
	vvp -n $< | tee $(BUILD)/out_fifo_tb.log
	grep -q "^PASS out_fifo_tb" $(BUILD)/out_fifo_tb.log

clean:
	rm -f $(BUILD)/*_tb.vvp $(BUILD)/*_tb.log
