// Stand-in of the lane for the top-level unit benches, with the lane's exact ports.
module fde_lane
  import fde_pkg::*;
(
  input  logic           clk_core,
  input  logic           fclk,
  input  logic [15:0]    adc_data,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [3:0]     scan_in,
  output logic [3:0]     scan_out,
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

  // BENCH CONTROLS
  // The bench sets these by hierarchical reference.
  logic [23:0]    sample_count_value = 24'd0;
  logic [15:0]    block_value = 16'd0;
  logic [7:1]     flag_value = 7'd0;
  logic [4:0]     event_value = 5'd0;
  logic [4*W-1:0] ce_memory [256];
  logic           ce_start = 1'b0;
  int             ce_gap = 0;

  // OBSERVATIONS
  logic [63:0]    weight_memory [256];
  int             weight_writes = 0;
  int             done_count = 0;
  int             writes_in_reset = 0;
  longint         done_cycle = 0;
  longint         cycle = 0;
  int             start_load_count = 0;
  int             restart_count = 0;
  int             ce_arm_count = 0;
  int             swap_arm_count = 0;

  logic           in_reset;

  assign in_reset = !rst_n || ctl_lane_reset || !ctl_enable;

  // STATUS PORTS
  assign stat_sample_count = sample_count_value;
  assign stat_block = block_value;
  assign stat_flags = {flag_value, in_reset};

  always_ff @(posedge clk_core) begin
    stat_events <= event_value;
    event_value <= 5'd0;
  end

  // CE WRITE SEQUENCE
  initial begin
    ce_valid = 1'b0;
    ce_done = 1'b0;
    ce_addr = 8'd0;
    ce_data = '0;
    forever begin
      @(posedge clk_core);
      if (ce_start && !in_reset) begin
        ce_start <= 1'b0;
        for (int a = 0; a < 256; a++) begin
          ce_valid <= 1'b1;
          ce_addr <= 8'(a);
          ce_data <= ce_memory[a];
          @(posedge clk_core);
          ce_valid <= 1'b0;
          ce_data <= 'x;
          repeat (ce_gap) @(posedge clk_core);
        end
        ce_done <= 1'b1;
        @(posedge clk_core);
        ce_done <= 1'b0;
      end
    end
  end

  // WEIGHT PORT AND PULSES
  always_ff @(posedge clk_core) begin
    cycle <= cycle + 1;
    if ((wt_valid || wt_done) && in_reset)
      writes_in_reset <= writes_in_reset + 1;
    if (wt_valid && !in_reset) begin
      weight_memory[wt_addr] <= wt_data;
      weight_writes <= weight_writes + 1;
    end
    if (wt_done && !in_reset) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
    end
    if (ctl_start_load)
      start_load_count <= start_load_count + 1;
    if (ctl_restart)
      restart_count <= restart_count + 1;
    if (ctl_ce_arm)
      ce_arm_count <= ce_arm_count + 1;
    if (ctl_swap_arm)
      swap_arm_count <= swap_arm_count + 1;
  end

  // UNUSED OUTPUTS
  assign scan_out = 4'd0;
  assign sym_valid = 1'b0;
  assign sym_last = 1'b0;
  assign sym_data = 20'd0;

endmodule
