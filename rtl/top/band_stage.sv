// Engine buses of one lane slice with the lane's CE store and weight ports.
module band_stage
  import fde_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,
  input  logic           held,
  input  logic           held_next,
  input  logic [23:0]    noise_var,
  input  logic [4:0]     weight_shift,

  // READ ADDRESS BUS, ENGINE SIDE IN
  input  logic           address_valid_in,
  input  logic           address_param_in,
  input  logic [2:0]     address_lane_in,
  input  logic [7:0]     address_word_in,
  output logic           address_valid_out,
  output logic           address_param_out,
  output logic [2:0]     address_lane_out,
  output logic [7:0]     address_word_out,

  // READ DATA BUS, ENGINE SIDE OUT
  input  logic           return_valid_in,
  input  logic           return_param_in,
  input  logic [4*W-1:0] return_data_in,
  output logic           return_valid_out,
  output logic           return_param_out,
  output logic [4*W-1:0] return_data_out,

  // WEIGHT BUS, ENGINE SIDE IN
  input  logic           weight_valid_in,
  input  logic           weight_done_in,
  input  logic [2:0]     weight_lane_in,
  input  logic [7:0]     weight_address_in,
  input  logic [63:0]    weight_data_in,
  output logic           weight_valid_out,
  output logic           weight_done_out,
  output logic [2:0]     weight_lane_out,
  output logic [7:0]     weight_address_out,
  output logic [63:0]    weight_data_out,

  // ENGINE STATUS, ENGINE SIDE IN
  input  logic [11:0]    status_in,
  output logic [11:0]    status_out,
  output logic           engine_waiting,
  output logic           engine_serving,

  // LANE EVENTS, ENGINE SIDE OUT
  input  logic [7:0]     event_held_in,
  input  logic [7:0]     event_done_in,
  output logic [7:0]     event_held_out,
  output logic [7:0]     event_done_out,

  // LANE CE PORT
  input  logic           ce_valid,
  input  logic [7:0]     ce_addr,
  input  logic [4*W-1:0] ce_data,
  input  logic           ce_done,

  // CE STORE
  output logic           store_en,
  output logic           store_wr_en,
  output logic [7:0]     store_addr,
  output logic [63:0]    store_wr_data,
  input  logic [63:0]    store_rd_data,

  // LANE WEIGHT PORT
  output logic           wt_valid,
  output logic [7:0]     wt_addr,
  output logic [63:0]    wt_data,
  output logic           wt_done
);

  localparam logic [2:0] LANE_INDEX = 3'(LANE);
  localparam logic [7:0] LANE_MASK = 8'(1 << LANE);
  localparam int ALIGN = (LANE < 4) ? LANE : 7 - LANE;

  logic           address_hit;
  logic           read_request;
  logic           param_request;
  logic           read_sampled;
  logic           param_pending;
  logic           param_ready;
  logic           write_load;
  logic           bus_enable;
  logic           bus_clk;
  logic           ce_clk;
  logic [4*W-1:0] ce_data_q;

  // CLOCK GATES
  assign bus_enable = address_valid_in || return_valid_in || weight_valid_in || read_sampled || param_ready;

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_enable),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  clock_gate u_ce_gate (
    .clk         (clk),
    .enable      (ce_valid),
    .test_enable (scan_en),
    .gated_clk   (ce_clk)
  );

  // ADDRESS STAGE
  // A read stops at its own slice, and nothing reaches a store while its lane is held.
  assign address_hit = address_valid_in && (address_lane_in == LANE_INDEX);
  assign read_request = address_hit && !address_param_in && !held;
  assign param_request = address_hit && address_param_in && !held;

  always_ff @(posedge clk) begin
    if (!reset_n)
      address_valid_out <= 1'b0;
    else
      address_valid_out <= address_valid_in && !address_hit;
  end

  always_ff @(posedge bus_clk) begin
    address_param_out <= address_param_in;
    address_lane_out <= address_lane_in;
    address_word_out <= address_word_in;
  end

  // CE STORE ACCESS
  // A CE write wins over an engine read. Both never meet, because the engine reads a
  // store only after its capture is done.
  assign write_load = ce_valid && !held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_en <= 1'b0;
      store_wr_en <= 1'b0;
    end else begin
      store_en <= write_load || read_request;
      store_wr_en <= write_load;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load)
      store_addr <= ce_addr;
    else
      store_addr <= address_word_in;
  end

  always_ff @(posedge ce_clk) begin
    ce_data_q <= ce_data;
  end

  assign store_wr_data = {{(64 - 4 * W){1'b0}}, ce_data_q};

  // READ TIMING
  // The store samples its inputs one cycle after they are registered, and its data
  // are held for one cycle only. The return register therefore loads in the cycle
  // after every sampled read. The settings word follows the same two-cycle path.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_sampled <= 1'b0;
      param_pending <= 1'b0;
      param_ready <= 1'b0;
    end else begin
      read_sampled <= store_en && !store_wr_en;
      param_pending <= param_request;
      param_ready <= param_pending;
    end
  end

  // RETURN STAGE
  always_ff @(posedge clk) begin
    if (!reset_n)
      return_valid_out <= 1'b0;
    else
      return_valid_out <= read_sampled || param_ready || return_valid_in;
  end

  always_ff @(posedge bus_clk) begin
    if (read_sampled) begin
      return_param_out <= 1'b0;
      return_data_out <= store_rd_data[4*W-1:0];
    end else if (param_ready) begin
      return_param_out <= 1'b1;
      return_data_out <= (4*W)'({weight_shift, noise_var});
    end else begin
      return_param_out <= return_param_in;
      return_data_out <= return_data_in;
    end
  end

  // WEIGHT STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_valid_out <= 1'b0;
      wt_valid <= 1'b0;
      wt_done <= 1'b0;
    end else begin
      weight_valid_out <= weight_valid_in && (weight_lane_in != LANE_INDEX);
      wt_valid <= weight_valid_in && !weight_done_in && (weight_lane_in == LANE_INDEX) && !held_next;
      wt_done <= weight_valid_in && weight_done_in && (weight_lane_in == LANE_INDEX) && !held_next;
    end
  end

  always_ff @(posedge bus_clk) begin
    weight_done_out <= weight_done_in;
    weight_lane_out <= weight_lane_in;
    weight_address_out <= weight_address_in;
    weight_data_out <= weight_data_in;
  end

  assign wt_addr = weight_address_out;
  assign wt_data = weight_data_out;

  // ENGINE STATUS STAGE
  always_ff @(posedge clk) begin
    if (!reset_n)
      status_out <= 12'd0;
    else
      status_out <= status_in;
  end

  assign engine_waiting = status_out[LANE];
  assign engine_serving = status_out[8] && (status_out[11:9] == LANE_INDEX);

  // EVENT STAGE
  // Own events are delayed so that every lane's events reach the engine four cycles
  // after they leave the lane. Captures that end in the same cycle then arrive together
  // and are served in round-robin order. No reset is needed, because held is set and
  // ce_done is masked while the slice is in reset.
  logic held_aligned;
  logic done_aligned;

  if (ALIGN == 0) begin : gen_direct
    assign held_aligned = held;
    assign done_aligned = ce_done && !held;
  end else begin : gen_align
    logic [ALIGN-1:0] held_line;
    logic [ALIGN-1:0] done_line;

    always_ff @(posedge clk) begin
      held_line <= ALIGN'({held_line, held});
      done_line <= ALIGN'({done_line, ce_done && !held});
    end

    assign held_aligned = held_line[ALIGN-1];
    assign done_aligned = done_line[ALIGN-1];
  end

  always_ff @(posedge clk) begin
    event_held_out <= (event_held_in & ~LANE_MASK) | (held_aligned ? LANE_MASK : 8'd0);
    event_done_out <= (event_done_in & ~LANE_MASK) | (done_aligned ? LANE_MASK : 8'd0);
  end

endmodule
