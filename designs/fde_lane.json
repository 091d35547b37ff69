{
  "top": "fde_lane",
  "files": [
    "rtl/common/fde_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/common/sram_2p_128x64.sv",
    "rtl/common/sram_2p_32x46.sv",
    "rtl/common/sram_2p_64x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/adc_capture.sv",
    "rtl/lane/async_fifo.sv",
    "rtl/lane/ce_capture.sv",
    "rtl/lane/derotator.sv",
    "rtl/lane/fde_lane.sv",
    "rtl/lane/fft512.sv",
    "rtl/lane/ifft512.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/loop_filter.sv",
    "rtl/lane/out_fifo.sv",
    "rtl/lane/phase_detector.sv",
    "rtl/lane/phase_tracker.sv",
    "rtl/lane/phasor_queue.sv",
    "rtl/lane/phasor_rom.sv",
    "rtl/lane/product_sum_tree.sv",
    "rtl/lane/rotate_w8.sv",
    "rtl/lane/round_saturate.sv",
    "rtl/lane/sample_aligner.sv",
    "rtl/lane/sdf_delay_ram.sv",
    "rtl/lane/sdf_delay_reg.sv",
    "rtl/lane/sdf_stage.sv",
    "rtl/lane/tag_queue.sv",
    "rtl/lane/twiddle_mult.sv",
    "rtl/lane/twiddle_rom.sv",
    "rtl/lane/weighting.sv",
    "rtl/lane/weighting_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fclk",
      "period_ns": 2.272,
      "target_ns": 2.272
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fde_tb",
    "files": [
      "rtl/top/band_stage.sv",
      "rtl/top/cfg_decoder.sv",
      "rtl/top/fde_top.sv",
      "rtl/top/lane_registers.sv",
      "rtl/top/reciprocal.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/seed_rom.sv",
      "rtl/top/weight_datapath.sv",
      "rtl/top/weight_engine.sv",
      "rtl/top/weight_scale.sv",
      "tb/fde_tb_pkg.sv",
      "tb/adc_driver.sv",
      "tb/sym_monitor.sv",
      "tb/cfg_monitor.sv",
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=phases +fclk_phase_shift_ps=1136",
      "+test=random_ready +seed=3",
      "+test=ready_stall",
      "+test=enable_mid",
      "+test=ce_race",
      "+test=lane_reset",
      "+test=restart",
      "+test=fclk_stopped",
      "+test=training",
      "+test=config"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/fde_lane.tcl",
    "sdc": [
      "constraints/fde_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
