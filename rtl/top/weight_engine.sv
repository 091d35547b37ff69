// Weight engine that serves waiting lanes in round-robin order, one position per cycle.
module weight_engine
  import fde_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,

  // LANE EVENTS
  input  logic [7:0]     event_held_west,
  input  logic [7:0]     event_done_west,
  input  logic [7:0]     event_held_east,
  input  logic [7:0]     event_done_east,

  // READ DATA
  input  logic           return_valid_west,
  input  logic           return_param_west,
  input  logic [4*W-1:0] return_data_west,
  input  logic           return_valid_east,
  input  logic           return_param_east,
  input  logic [4*W-1:0] return_data_east,

  // READ ADDRESS
  output logic           address_valid_west,
  output logic           address_valid_east,
  output logic           address_param,
  output logic [2:0]     address_lane,
  output logic [7:0]     address_word,

  // WEIGHTS
  output logic           weight_valid_west,
  output logic           weight_valid_east,
  output logic           weight_done,
  output logic [2:0]     weight_lane,
  output logic [7:0]     weight_address,
  output logic [63:0]    weight_data,

  // STATUS
  output logic [11:0]    status
);

  // An aborted service drops read data for this many cycles, longer than the round
  // trip to lane 0 or lane 7.
  localparam logic [4:0] FLUSH_CYCLES = 5'd16;

  logic [7:0]     held;
  logic [7:0]     done;
  logic [7:0]     waiting;
  logic           busy;
  logic [2:0]     lane;
  logic [2:0]     next_lane;
  logic           found;
  logic [2:0]     pick;
  logic           grant;
  logic           abort;
  logic           serving;
  logic           issuing;
  logic           issue_pause;
  logic [8:0]     issue_index;
  logic [7:0]     out_count;
  logic           send_done;
  logic [4:0]     flush_count;
  logic           engine_enable;
  logic           engine_clk;
  logic           input_enable;
  logic           input_clk;
  logic           active;
  logic           input_valid;
  logic           input_param;
  logic [4*W-1:0] input_data;
  logic [23:0]    noise_var;
  logic [4:0]     weight_shift;
  logic           word_valid;
  logic           odd_valid;
  logic           position_valid;
  logic [W-1:0]   position_re;
  logic [W-1:0]   position_im;
  logic [8:0]     prbs;
  logic [1:0]     prbs_bits;
  logic           out_valid;
  logic           out_odd;
  logic           word_ready;
  logic [15:0]    weight_re;
  logic [15:0]    weight_im;
  logic [15:0]    even_re;
  logic [15:0]    even_im;

  assign held = event_held_west | event_held_east;
  assign done = event_done_west | event_done_east;

  // ROUND ROBIN
  always_comb begin
    found = 1'b0;
    pick = next_lane;
    for (int i = 7; i >= 0; i--) begin
      if (waiting[3'(next_lane + 3'(i))] && !held[3'(next_lane + 3'(i))]) begin
        found = 1'b1;
        pick = 3'(next_lane + 3'(i));
      end
    end
  end

  assign grant = !busy && (flush_count == 5'd0) && found;
  assign abort = busy && held[lane];
  assign serving = busy && !held[lane];

  always_ff @(posedge clk) begin
    if (!reset_n)
      waiting <= 8'd0;
    else
      waiting <= (waiting | done) & ~held & ~(grant ? (8'd1 << pick) : 8'd0);
  end

  // SERVICE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      lane <= 3'd0;
      next_lane <= 3'd0;
      issuing <= 1'b0;
      issue_pause <= 1'b0;
      issue_index <= 9'd0;
      send_done <= 1'b0;
      flush_count <= 5'd0;
    end else if (grant) begin
      busy <= 1'b1;
      lane <= pick;
      next_lane <= pick + 3'd1;
      issuing <= 1'b1;
      issue_pause <= 1'b0;
      issue_index <= 9'd0;
    end else if (abort) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      send_done <= 1'b0;
      flush_count <= FLUSH_CYCLES;
    end else begin
      if (issuing)
        issue_pause <= !issue_pause;
      if (issuing && issue_pause)
        issue_index <= issue_index + 9'd1;
      if (issuing && issue_pause && (issue_index == 9'd256))
        issuing <= 1'b0;
      if (flush_count != 5'd0)
        flush_count <= flush_count - 5'd1;
      send_done <= word_ready && (out_count == 8'd255);
      if (send_done)
        busy <= 1'b0;
    end
  end

  assign status = {lane, busy, waiting};

  // READ ADDRESS
  // Index 0 fetches the lane's settings word, then words 0 to 255 follow. A read is
  // issued every second cycle, because each word holds two positions for one datapath.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid_west <= 1'b0;
      address_valid_east <= 1'b0;
    end else begin
      address_valid_west <= issuing && !issue_pause && !abort && !lane[2];
      address_valid_east <= issuing && !issue_pause && !abort && lane[2];
    end
  end

  always_ff @(posedge clk) begin
    address_param <= (issue_index == 9'd0);
    address_lane <= lane;
    address_word <= 8'(issue_index - 9'd1);
  end

  // CLOCK GATES
  // The input register loads only with read data, so a word stays in place for the
  // cycle that feeds its odd position.
  assign input_enable = return_valid_west || return_valid_east;
  assign engine_enable = input_valid || active;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= (return_valid_west || return_valid_east) && serving && (flush_count == 5'd0);
  end

  always_ff @(posedge input_clk) begin
    input_param <= return_valid_west ? return_param_west : return_param_east;
    input_data <= return_valid_west ? return_data_west : return_data_east;
  end

  always_ff @(posedge engine_clk) begin
    if (input_valid && input_param) begin
      noise_var <= input_data[23:0];
      weight_shift <= input_data[28:24];
    end
  end

  assign word_valid = input_valid && !input_param && serving;

  // POSITION SELECT
  // Position 2a enters with its word, position 2a + 1 in the next cycle.
  always_ff @(posedge clk) begin
    if (!reset_n)
      odd_valid <= 1'b0;
    else
      odd_valid <= word_valid;
  end

  assign position_valid = word_valid || odd_valid;
  assign position_re = odd_valid ? input_data[3*W-1:2*W] : input_data[W-1:0];
  assign position_im = odd_valid ? input_data[4*W-1:3*W] : input_data[2*W-1:W];

  // TRAINING SPECTRUM
  // Two PRBS9 steps per position: p[2t] and p[2t+1] give the rails of position t.
  assign prbs_bits[0] = prbs[8] ^ prbs[4];
  assign prbs_bits[1] = prbs[7] ^ prbs[3];

  always_ff @(posedge clk) begin
    if (!reset_n || grant)
      prbs <= 9'h1FF;
    else if (position_valid)
      prbs <= {prbs[6:0], prbs_bits[0], prbs_bits[1]};
  end

  // DATAPATH
  weight_datapath u_datapath (
    .clk           (clk),
    .data_clk      (engine_clk),
    .reset_n       (reset_n),
    .flush         (abort),
    .in_valid      (position_valid),
    .y_re          (position_re),
    .y_im          (position_im),
    .x_re_negative (prbs_bits[0]),
    .x_im_negative (prbs_bits[1]),
    .noise_var     (noise_var),
    .weight_shift  (weight_shift),
    .out_valid     (out_valid),
    .weight_re     (weight_re),
    .weight_im     (weight_im),
    .active        (active)
  );

  // WEIGHT PAIRING
  // The even result moves on at the edge that brings out the odd one, so both
  // halves of a word are present together without a load enable.
  always_ff @(posedge clk) begin
    if (!reset_n || grant)
      out_odd <= 1'b0;
    else if (out_valid)
      out_odd <= !out_odd;
  end

  always_ff @(posedge engine_clk) begin
    even_re <= weight_re;
    even_im <= weight_im;
  end

  assign word_ready = out_valid && out_odd;

  // WEIGHT OUTPUT
  always_ff @(posedge clk) begin
    if (!reset_n || grant)
      out_count <= 8'd0;
    else if (word_ready)
      out_count <= out_count + 8'd1;
  end

  assign weight_valid_west = (word_ready || send_done) && serving && !lane[2];
  assign weight_valid_east = (word_ready || send_done) && serving && lane[2];
  assign weight_done = send_done;
  assign weight_lane = lane;
  assign weight_address = out_count;
  assign weight_data = {weight_im, weight_re, even_im, even_re};

endmodule
