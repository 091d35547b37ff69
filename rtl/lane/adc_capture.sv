// ADC bus capture, sample counter, start marks and restart handshake on fclk.
module adc_capture (
  input  logic        fclk,
  input  logic [15:0] adc_data,
  input  logic        chip_rst_n_in,       // clk_core domain
  input  logic        lane_rst_n_in,       // clk_core domain
  input  logic [23:0] start_count,         // held while the toggle is in flight
  input  logic        start_toggle,        // clk_core domain
  output logic        start_toggle_seen,
  input  logic        restart_req,         // clk_core domain
  output logic        restart_ack,
  output logic [22:0] count_gray,
  output logic        count_running,
  output logic        write_rst_n,
  output logic        write_valid,
  output logic        write_clear,
  output logic [33:0] write_data
);

  logic        chip_rst_n;
  logic        lane_rst_n;
  logic [15:0] rise_data;
  logic [15:0] fall_data;
  logic [22:0] pair_count;
  logic [22:0] pair_count_next;
  logic        toggle_sync;
  logic [23:0] start_value;
  logic        start_load;
  logic        start_valid;
  logic        marking;
  logic        full_hit;
  logic        low_hit;
  logic        mark_hit;
  logic        request_sync;
  logic        restart_clear;

  // RESETS
  reset_sync u_chip_reset (
    .clk       (fclk),
    .rst_n_in  (chip_rst_n_in),
    .rst_n_out (chip_rst_n)
  );

  reset_sync u_lane_reset (
    .clk       (fclk),
    .rst_n_in  (lane_rst_n_in),
    .rst_n_out (lane_rst_n)
  );

  assign write_rst_n = lane_rst_n;

  // CAPTURE FLOPS
  always_ff @(posedge fclk) begin
    rise_data <= adc_data;
  end

  always_ff @(negedge fclk) begin
    fall_data <= adc_data;
  end

  // RESTART HANDSHAKE
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (fclk),
    .d   (restart_req),
    .q   (request_sync)
  );

  assign restart_clear = lane_rst_n && request_sync && !restart_ack;

  // The registers that clk_core reads clear asynchronously, so that a reset
  // defines them while fclk is stopped.
  always_ff @(posedge fclk or negedge lane_rst_n) begin
    if (!lane_rst_n)
      restart_ack <= 1'b0;
    else
      restart_ack <= request_sync;
  end

  // SAMPLE COUNTER
  // The first rising edge out of reset completes no pair, so the pair whose
  // even sample it captures is the first to be counted.
  always_comb begin
    if (restart_clear)
      pair_count_next = '0;
    else if (count_running)
      pair_count_next = pair_count + 23'd1;
    else
      pair_count_next = pair_count;
  end

  always_ff @(posedge fclk or negedge chip_rst_n) begin
    if (!chip_rst_n)
      count_running <= 1'b0;
    else
      count_running <= 1'b1;
  end

  always_ff @(posedge fclk) begin
    if (!chip_rst_n) begin
      pair_count <= '0;
      count_gray <= '0;
    end else begin
      pair_count <= pair_count_next;
      count_gray <= pair_count_next ^ (pair_count_next >> 1);
    end
  end

  // START COUNT
  sync_2ff #(.WIDTH(1)) u_toggle_sync (
    .clk (fclk),
    .d   (start_toggle),
    .q   (toggle_sync)
  );

  assign start_load = (toggle_sync != start_toggle_seen);

  always_ff @(posedge fclk or negedge chip_rst_n) begin
    if (!chip_rst_n)
      start_toggle_seen <= 1'b0;
    else
      start_toggle_seen <= toggle_sync;
  end

  always_ff @(posedge fclk) begin
    if (!chip_rst_n)
      start_value <= '0;
    else if (start_load)
      start_value <= start_count;
  end

  // START MARKS
  // S = 0 counts as written after a chip reset. A restart waits for a new S.
  assign full_hit = start_valid && (pair_count == start_value[23:1]);
  assign low_hit = marking && (pair_count[7:0] == start_value[8:1]);
  assign mark_hit = count_running && (full_hit || low_hit);

  always_ff @(posedge fclk) begin
    if (!chip_rst_n) begin
      start_valid <= 1'b1;
      marking <= 1'b0;
    end else if (start_load) begin
      start_valid <= 1'b1;
      marking <= 1'b0;
    end else if (restart_clear) begin
      start_valid <= 1'b0;
      marking <= 1'b0;
    end else if (full_hit && count_running) begin
      marking <= 1'b1;
    end
  end

  // FIFO WRITE
  assign write_valid = count_running && !request_sync && !restart_ack;
  assign write_clear = restart_clear;
  assign write_data = {mark_hit && start_value[0], mark_hit && !start_value[0], fall_data, rise_data};

endmodule
