// Registers of one lane and its stage of the register access chain.
module lane_registers #(
  parameter int LANE = 0
) (
  input  logic        clk,

  // RESET PIPELINE
  input  logic        reset_n_in,
  output logic        reset_n_out,   // also the lane's rst_n

  // ACCESS CHAIN
  input  logic        access_valid_in,
  input  logic        access_write_in,
  input  logic        access_global_in,
  input  logic [2:0]  access_lane_in,
  input  logic [3:0]  access_offset_in,
  input  logic [31:0] access_data_in,
  output logic        access_valid_out,
  output logic        access_write_out,
  output logic        access_global_out,
  output logic [2:0]  access_lane_out,
  output logic [3:0]  access_offset_out,
  output logic [31:0] access_data_out,
  input  logic [31:0] return_data_in,
  output logic [31:0] return_data_out,

  // LANE STATUS
  input  logic [23:0] stat_sample_count,
  input  logic [15:0] stat_block,
  input  logic [7:0]  stat_flags,
  input  logic [4:0]  stat_events,
  input  logic        engine_waiting,
  input  logic        engine_serving,

  // LANE CONTROL
  output logic        ctl_enable,
  output logic        ctl_lane_reset,
  output logic        ctl_restart,
  output logic [23:0] ctl_start_count,
  output logic        ctl_start_load,
  output logic [8:0]  ctl_fft_shift,
  output logic [8:0]  ctl_ifft_shift,
  output logic        ctl_ce_arm,
  output logic [15:0] ctl_ce_block,
  output logic        ctl_swap_arm,
  output logic [15:0] ctl_swap_block,
  output logic        ctl_qam16,
  output logic [3:0]  ctl_kp,
  output logic [3:0]  ctl_ki,
  output logic [8:0]  ctl_slice_unit,

  // ENGINE SETTINGS
  output logic [23:0] noise_var,
  output logic [4:0]  weight_shift,
  output logic        held,
  output logic        held_next
);

  // REGISTER MAP
  localparam logic [3:0] GLOBAL_LANE_ENABLE     = 4'h1;
  localparam logic [3:0] GLOBAL_LANE_RESET      = 4'h2;
  localparam logic [3:0] GLOBAL_CAPTURE_RESTART = 4'h3;

  localparam logic [3:0] START_COUNT  = 4'h0;
  localparam logic [3:0] FFT_SHIFT    = 4'h1;
  localparam logic [3:0] IFFT_SHIFT   = 4'h2;
  localparam logic [3:0] TRACK_CFG    = 4'h3;
  localparam logic [3:0] NOISE_VAR    = 4'h4;
  localparam logic [3:0] WEIGHT_SHIFT = 4'h5;
  localparam logic [3:0] CE_BLOCK     = 4'h6;
  localparam logic [3:0] CE_ARM       = 4'h7;
  localparam logic [3:0] SWAP_BLOCK   = 4'h8;
  localparam logic [3:0] SWAP_ARM     = 4'h9;
  localparam logic [3:0] STATUS       = 4'hA;
  localparam logic [3:0] SAMPLE_COUNT = 4'hB;
  localparam logic [3:0] BLOCK_COUNT  = 4'hC;

  localparam logic [2:0] LANE_INDEX = 3'(LANE);

  logic        lane_hit;
  logic        global_hit;
  logic        lane_write;
  logic        global_write;
  logic [4:0]  sticky;
  logic [31:0] status_word;
  logic [31:0] lane_read;
  logic        global_read;
  logic        enable_next;
  logic        lane_reset_next;

  // RESET STAGE
  always_ff @(posedge clk) begin
    reset_n_out <= reset_n_in;
  end

  assign held = !reset_n_out || !ctl_enable || ctl_lane_reset;

  // ACCESS DECODE
  assign lane_hit = access_valid_in && !access_global_in && (access_lane_in == LANE_INDEX);
  assign global_hit = access_valid_in && access_global_in;
  assign lane_write = lane_hit && access_write_in;
  assign global_write = global_hit && access_write_in;

  // LANE ENABLE AND RESET
  // The next state also goes to the weight port, so that no weight write is presented
  // in a cycle in which the lane sees itself held.
  always_comb begin
    enable_next = ctl_enable;
    lane_reset_next = ctl_lane_reset;
    if (global_write && (access_offset_in == GLOBAL_LANE_ENABLE))
      enable_next = access_data_in[LANE];
    if (global_write && (access_offset_in == GLOBAL_LANE_RESET))
      lane_reset_next = access_data_in[LANE];
    if (!reset_n_out) begin
      enable_next = 1'b0;
      lane_reset_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    ctl_enable <= enable_next;
    ctl_lane_reset <= lane_reset_next;
  end

  assign held_next = !reset_n_in || !enable_next || lane_reset_next;

  // WRITES AND PULSES
  always_ff @(posedge clk) begin
    if (!reset_n_out) begin
      ctl_restart <= 1'b0;
      ctl_start_count <= 24'd0;
      ctl_start_load <= 1'b0;
      ctl_fft_shift <= 9'h1FF;
      ctl_ifft_shift <= 9'h000;
      ctl_qam16 <= 1'b0;
      ctl_kp <= 4'd6;
      ctl_ki <= 4'd0;
      ctl_slice_unit <= 9'h080;
      noise_var <= 24'd0;
      weight_shift <= 5'd0;
      ctl_ce_block <= 16'd0;
      ctl_ce_arm <= 1'b0;
      ctl_swap_block <= 16'd0;
      ctl_swap_arm <= 1'b0;
    end else begin
      ctl_restart <= global_write && (access_offset_in == GLOBAL_CAPTURE_RESTART) && access_data_in[LANE];
      ctl_start_load <= lane_write && (access_offset_in == START_COUNT);
      ctl_ce_arm <= lane_write && (access_offset_in == CE_ARM) && access_data_in[0];
      ctl_swap_arm <= lane_write && (access_offset_in == SWAP_ARM) && access_data_in[0];

      if (lane_write) begin
        case (access_offset_in)
          START_COUNT: ctl_start_count <= access_data_in[23:0];
          FFT_SHIFT: ctl_fft_shift <= access_data_in[8:0];
          IFFT_SHIFT: ctl_ifft_shift <= access_data_in[8:0];
          TRACK_CFG: begin
            ctl_qam16 <= access_data_in[0];
            ctl_kp <= access_data_in[7:4];
            ctl_ki <= access_data_in[11:8];
            ctl_slice_unit <= access_data_in[24:16];
          end
          NOISE_VAR: noise_var <= access_data_in[23:0];
          WEIGHT_SHIFT: weight_shift <= access_data_in[4:0];
          CE_BLOCK: ctl_ce_block <= access_data_in[15:0];
          SWAP_BLOCK: ctl_swap_block <= access_data_in[15:0];
          default: ;
        endcase
      end
    end
  end

  // STICKY STATUS
  // A clearing write and an event in the same cycle leave the bit set.
  always_ff @(posedge clk) begin
    if (!reset_n_out)
      sticky <= 5'd0;
    else if (lane_write && (access_offset_in == STATUS))
      sticky <= (sticky & ~access_data_in[4:0]) | stat_events;
    else
      sticky <= sticky | stat_events;
  end

  assign status_word = {14'd0, engine_serving, engine_waiting, stat_flags, 3'd0, sticky};

  // READ DATA
  always_comb begin
    lane_read = 32'd0;
    case (access_offset_in)
      START_COUNT: lane_read = {8'd0, ctl_start_count};
      FFT_SHIFT: lane_read = {23'd0, ctl_fft_shift};
      IFFT_SHIFT: lane_read = {23'd0, ctl_ifft_shift};
      TRACK_CFG: lane_read = {7'd0, ctl_slice_unit, 4'd0, ctl_ki, ctl_kp, 3'd0, ctl_qam16};
      NOISE_VAR: lane_read = {8'd0, noise_var};
      WEIGHT_SHIFT: lane_read = {27'd0, weight_shift};
      CE_BLOCK: lane_read = {16'd0, ctl_ce_block};
      SWAP_BLOCK: lane_read = {16'd0, ctl_swap_block};
      STATUS: lane_read = status_word;
      SAMPLE_COUNT: lane_read = {8'd0, stat_sample_count};
      BLOCK_COUNT: lane_read = {16'd0, stat_block};
      default: lane_read = 32'd0;
    endcase
  end

  always_comb begin
    case (access_offset_in)
      GLOBAL_LANE_ENABLE: global_read = ctl_enable;
      GLOBAL_LANE_RESET: global_read = ctl_lane_reset;
      default: global_read = 1'b0;
    endcase
  end

  // ACCESS STAGE
  always_ff @(posedge clk) begin
    if (!reset_n_out)
      access_valid_out <= 1'b0;
    else
      access_valid_out <= access_valid_in;
  end

  // Reads collect their data on the way out, so a write keeps its data word unchanged.
  always_ff @(posedge clk) begin
    access_write_out <= access_write_in;
    access_global_out <= access_global_in;
    access_lane_out <= access_lane_in;
    access_offset_out <= access_offset_in;
    if (lane_hit && !access_write_in)
      access_data_out <= access_data_in | lane_read;
    else if (global_hit && !access_write_in)
      access_data_out <= access_data_in | (32'(global_read) << LANE);
    else
      access_data_out <= access_data_in;
  end

  // RETURN STAGE
  always_ff @(posedge clk) begin
    return_data_out <= return_data_in;
  end

endmodule
