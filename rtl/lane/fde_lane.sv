// Equalizer lane partition from the ADC bus to the symbol stream.
module fde_lane
  import fde_pkg::*;
(
  input  logic           clk_core,
  input  logic           fclk,
  input  logic [15:0]    adc_data,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [5:0]     scan_in,
  output logic [5:0]     scan_out,
  input  logic           ctl_enable,
  input  logic           ctl_lane_reset,
  input  logic           ctl_restart,
  input  logic [23:0]    ctl_start_count,
  input  logic           ctl_start_load,
  input  logic [8:0]     ctl_fft_shift,
  input  logic [8:0]     ctl_ifft_shift,
  input  logic           ctl_ce_arm,
  input  logic [15:0]    ctl_ce_block,
  input  logic           ctl_swap_arm,
  input  logic [15:0]    ctl_swap_block,
  input  logic           ctl_qam16,
  input  logic [3:0]     ctl_kp,
  input  logic [3:0]     ctl_ki,
  input  logic [8:0]     ctl_slice_unit,
  output logic [23:0]    stat_sample_count,
  output logic [15:0]    stat_block,
  output logic [7:0]     stat_flags,
  output logic [4:0]     stat_events,
  output logic           ce_valid,
  output logic [7:0]     ce_addr,
  output logic [4*W-1:0] ce_data,
  output logic           ce_done,
  input  logic           wt_valid,
  input  logic [7:0]     wt_addr,
  input  logic [63:0]    wt_data,
  input  logic           wt_done,
  output logic           sym_valid,
  input  logic           sym_ready,
  output logic           sym_last,
  output logic [19:0]    sym_data
);

  // CLOCKS AND RESETS
  logic        fclk_branch;
  logic        core_clk;
  logic        core_rst_n;
  logic        flush_n;
  logic        pipe_rst_n;
  logic        capture_chip_rst_n;
  logic        capture_lane_rst_n;

  // CROSSING
  logic [23:0] start_count;
  logic        start_toggle;
  logic        start_toggle_seen;
  logic        restart_req;
  logic        restart_ack;
  logic [22:0] count_gray;
  logic        count_running;
  logic        write_rst_n;
  logic        write_valid;
  logic        write_clear;
  logic [33:0] write_data;
  logic        write_pointer_zero;
  logic        read_valid;
  logic [15:0] read_sample;
  logic        read_mark;

  // PORT REGISTERS
  logic [8:0]  fft_shift_q;
  logic [8:0]  ifft_shift_q;
  logic        ce_arm_q;
  logic [15:0] ce_block_q;
  logic        swap_arm_q;
  logic [15:0] swap_block_q;
  logic        qam16_q;
  logic [3:0]  kp_q;
  logic [3:0]  ki_q;
  logic [8:0]  slice_unit_q;
  logic        wt_valid_q;
  logic [7:0]  wt_addr_q;
  logic [63:0] wt_data_q;
  logic        wt_done_q;

  // DATAPATH
  logic                aligned_valid;
  logic                aligned_start;
  logic signed [W-1:0] aligned_re;
  logic signed [W-1:0] aligned_im;
  logic                spectrum_valid;
  logic [8:0]          spectrum_pos;
  logic signed [W-1:0] spectrum_re;
  logic signed [W-1:0] spectrum_im;
  logic                weighted_valid;
  logic                weighted_start;
  logic signed [W-1:0] weighted_re;
  logic signed [W-1:0] weighted_im;
  logic                equalized_valid;
  logic [8:0]          equalized_pos;
  logic signed [W-1:0] equalized_re;
  logic signed [W-1:0] equalized_im;
  logic                symbol_valid;
  logic                symbol_last;
  logic [19:0]         symbol_data;

  // CE PORT AND STATUS
  logic           weighting_ce_valid;
  logic [7:0]     weighting_ce_addr;
  logic [4*W-1:0] weighting_ce_data;
  logic           weighting_ce_done;
  logic           tag_valid;
  logic [1:0]     tag_kind;
  logic           reserved;
  logic           load_complete;
  logic           active_bank;
  logic           weights_valid;
  logic           ce_armed;
  logic           swap_armed;
  logic           ev_ce_refused;
  logic           ev_swap_late;
  logic           ev_ce_captured;
  logic [15:0]    block_count;
  logic           trained;
  logic           drop_event;
  logic           cut_event;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // FCLK BRANCH
  clock_mux u_fclk_mux (
    .clk0    (fclk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (fclk_branch)
  );

  // LANE CONTROL
  lane_control u_control (
    .clk                (clk_core),
    .scan_en            (scan_en),
    .rst_n              (rst_n),
    .ctl_enable         (ctl_enable),
    .ctl_lane_reset     (ctl_lane_reset),
    .ctl_restart        (ctl_restart),
    .ctl_start_count    (ctl_start_count),
    .ctl_start_load     (ctl_start_load),
    .gated_clk          (core_clk),
    .core_rst_n         (core_rst_n),
    .flush_n            (flush_n),
    .pipe_rst_n         (pipe_rst_n),
    .capture_chip_rst_n (capture_chip_rst_n),
    .capture_lane_rst_n (capture_lane_rst_n),
    .start_count        (start_count),
    .start_toggle       (start_toggle),
    .start_toggle_seen  (start_toggle_seen),
    .restart_req        (restart_req),
    .restart_ack        (restart_ack),
    .write_pointer_zero (write_pointer_zero),
    .count_gray         (count_gray),
    .count_running      (count_running),
    .sample_count       (stat_sample_count)
  );

  // CAPTURE AND CROSSING
  adc_capture u_capture (
    .fclk              (fclk_branch),
    .adc_data          (adc_data),
    .chip_rst_n_in     (capture_chip_rst_n),
    .lane_rst_n_in     (capture_lane_rst_n),
    .start_count       (start_count),
    .start_toggle      (start_toggle),
    .start_toggle_seen (start_toggle_seen),
    .restart_req       (restart_req),
    .restart_ack       (restart_ack),
    .count_gray        (count_gray),
    .count_running     (count_running),
    .write_rst_n       (write_rst_n),
    .write_valid       (write_valid),
    .write_clear       (write_clear),
    .write_data        (write_data)
  );

  async_fifo u_fifo (
    .write_clk          (fclk_branch),
    .write_rst_n        (write_rst_n),
    .write_clear        (write_clear),
    .write_valid        (write_valid),
    .write_data         (write_data),
    .read_clk           (core_clk),
    .read_rst_n         (core_rst_n),
    .read_flush_n       (flush_n),
    .read_valid         (read_valid),
    .read_sample        (read_sample),
    .read_mark          (read_mark),
    .write_pointer_zero (write_pointer_zero)
  );

  sample_aligner u_aligner (
    .clk       (core_clk),
    .rst_n     (pipe_rst_n),
    .in_valid  (read_valid),
    .in_sample (read_sample),
    .in_mark   (read_mark),
    .out_valid (aligned_valid),
    .out_start (aligned_start),
    .out_re    (aligned_re),
    .out_im    (aligned_im)
  );

  // CONTROL PORT REGISTERS
  // Pulses are dropped while the lane is in reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ce_arm_q <= 1'b0;
      swap_arm_q <= 1'b0;
      wt_valid_q <= 1'b0;
      wt_done_q <= 1'b0;
    end else begin
      ce_arm_q <= ctl_ce_arm;
      swap_arm_q <= ctl_swap_arm;
      wt_valid_q <= wt_valid;
      wt_done_q <= wt_done;
    end
  end

  always_ff @(posedge core_clk) begin
    fft_shift_q <= ctl_fft_shift;
    ifft_shift_q <= ctl_ifft_shift;
    ce_block_q <= ctl_ce_block;
    swap_block_q <= ctl_swap_block;
    qam16_q <= ctl_qam16;
    kp_q <= ctl_kp;
    ki_q <= ctl_ki;
    slice_unit_q <= ctl_slice_unit;
    wt_addr_q <= wt_addr;
    wt_data_q <= wt_data;
  end

  // TRANSFORMS, WEIGHTING AND TRACKING
  fft512 u_fft (
    .clk        (core_clk),
    .rst_n      (pipe_rst_n),
    .shift_mask (fft_shift_q),
    .in_valid   (aligned_valid),
    .in_start   (aligned_start),
    .in_re      (aligned_re),
    .in_im      (aligned_im),
    .out_valid  (spectrum_valid),
    .out_pos    (spectrum_pos),
    .out_re     (spectrum_re),
    .out_im     (spectrum_im)
  );

  weighting u_weighting (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .flush_n        (flush_n),
    .in_valid       (spectrum_valid),
    .in_pos         (spectrum_pos),
    .in_re          (spectrum_re),
    .in_im          (spectrum_im),
    .ce_arm         (ce_arm_q),
    .ce_block       (ce_block_q),
    .swap_arm       (swap_arm_q),
    .swap_block     (swap_block_q),
    .wt_valid       (wt_valid_q),
    .wt_addr        (wt_addr_q),
    .wt_data        (wt_data_q),
    .wt_done        (wt_done_q),
    .out_valid      (weighted_valid),
    .out_start      (weighted_start),
    .out_re         (weighted_re),
    .out_im         (weighted_im),
    .ce_valid       (weighting_ce_valid),
    .ce_addr        (weighting_ce_addr),
    .ce_data        (weighting_ce_data),
    .ce_done        (weighting_ce_done),
    .tag_valid      (tag_valid),
    .tag_kind       (tag_kind),
    .reserved       (reserved),
    .load_complete  (load_complete),
    .active_bank    (active_bank),
    .weights_valid  (weights_valid),
    .ce_armed       (ce_armed),
    .swap_armed     (swap_armed),
    .ev_ce_refused  (ev_ce_refused),
    .ev_swap_late   (ev_swap_late),
    .ev_ce_captured (ev_ce_captured)
  );

  ifft512 u_ifft (
    .clk        (core_clk),
    .rst_n      (pipe_rst_n),
    .shift_mask (ifft_shift_q),
    .in_valid   (weighted_valid),
    .in_start   (weighted_start),
    .in_re      (weighted_re),
    .in_im      (weighted_im),
    .out_valid  (equalized_valid),
    .out_pos    (equalized_pos),
    .out_re     (equalized_re),
    .out_im     (equalized_im)
  );

  phase_tracker u_tracker (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .flush_n     (flush_n),
    .in_valid    (equalized_valid),
    .in_pos      (equalized_pos),
    .in_re       (equalized_re),
    .in_im       (equalized_im),
    .tag_valid   (tag_valid),
    .tag_kind    (tag_kind),
    .qam16       (qam16_q),
    .kp          (kp_q),
    .ki          (ki_q),
    .slice_unit  (slice_unit_q),
    .out_valid   (symbol_valid),
    .out_last    (symbol_last),
    .out_data    (symbol_data),
    .block_count (block_count),
    .trained     (trained)
  );

  // SYMBOL PORT
  out_fifo u_out_fifo (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .flush_n    (flush_n),
    .in_valid   (symbol_valid),
    .in_last    (symbol_last),
    .in_data    (symbol_data),
    .sym_ready  (sym_ready),
    .sym_valid  (sym_valid),
    .sym_last   (sym_last),
    .sym_data   (sym_data),
    .drop_event (drop_event),
    .cut_event  (cut_event)
  );

  // CE PORT
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ce_valid <= 1'b0;
      ce_done <= 1'b0;
    end else begin
      ce_valid <= weighting_ce_valid;
      ce_done <= weighting_ce_done;
    end
  end

  always_ff @(posedge core_clk) begin
    ce_addr <= weighting_ce_addr;
    ce_data <= weighting_ce_data;
  end

  // STATUS PORT
  // Status runs on the ungated clock so that "in reset" is live while the
  // lane gate is closed.
  always_ff @(posedge clk_core) begin
    stat_flags <= {trained, swap_armed, ce_armed, weights_valid, active_bank, load_complete, reserved, !core_rst_n};
    stat_events <= {ev_ce_captured, cut_event, drop_event, ev_swap_late, ev_ce_refused};
    stat_block <= block_count;
  end

endmodule
