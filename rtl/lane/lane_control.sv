// Lane reset, root clock gate, capture restart and start-count crossing.
module lane_control (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        ctl_enable,
  input  logic        ctl_lane_reset,
  input  logic        ctl_restart,
  input  logic [23:0] ctl_start_count,
  input  logic        ctl_start_load,
  output logic        gated_clk,
  output logic        core_rst_n,          // lane reset of the gated logic
  output logic        flush_n,             // capture restart in progress
  output logic        pipe_rst_n,          // core reset or flush
  output logic        capture_chip_rst_n,  // fclk reset sources
  output logic        capture_lane_rst_n,
  output logic [23:0] start_count,
  output logic        start_toggle,
  input  logic        start_toggle_seen,   // fclk domain
  output logic        restart_req,
  input  logic        restart_ack,         // fclk domain
  input  logic        write_pointer_zero,
  input  logic [22:0] count_gray,          // fclk domain
  input  logic        count_running,       // fclk domain
  output logic [23:0] sample_count
);

  localparam logic [3:0] HOLD_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    RESTART_IDLE,
    RESTART_REQUEST,
    RESTART_DRAIN
  } restart_state_t;

  logic           chip_rst_n;
  logic           enable_q;
  logic           lane_reset_q;
  logic           restart_q;
  logic           start_load_q;
  logic           reset_request;
  logic [3:0]     hold_count;
  logic [3:0]     release_count;
  logic           gate_enable;
  logic           core_rst_n_next;
  restart_state_t restart_state;
  restart_state_t restart_state_next;
  logic           ack_sync;
  logic           toggle_seen_sync;
  logic           load_pending;
  logic           load_busy;
  logic [22:0]    count_gray_sync;
  logic           count_running_sync;
  logic           count_armed;
  logic [22:0]    count_prefix [6];
  logic [22:0]    count_binary;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    chip_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!chip_rst_n) begin
      enable_q <= 1'b0;
      lane_reset_q <= 1'b0;
      restart_q <= 1'b0;
      start_load_q <= 1'b0;
    end else begin
      enable_q <= ctl_enable;
      lane_reset_q <= ctl_lane_reset;
      restart_q <= ctl_restart;
      start_load_q <= ctl_start_load;
    end
  end

  // RESET SEQUENCER
  // The gate stays open through a chip reset so that every gated register is
  // defined when the chip reset ends, even in a lane that stays disabled.
  assign reset_request = !chip_rst_n || lane_reset_q || !enable_q;

  always_comb begin
    if (reset_request)
      core_rst_n_next = 1'b0;
    else
      core_rst_n_next = (release_count == HOLD_CYCLES);
  end

  // The fclk resets get their own registers because they are used as
  // asynchronous resets there.
  always_ff @(posedge clk) begin
    capture_chip_rst_n <= chip_rst_n;
    capture_lane_rst_n <= core_rst_n_next;
  end

  always_ff @(posedge clk) begin
    core_rst_n <= core_rst_n_next;
    if (!chip_rst_n) begin
      hold_count <= '0;
      release_count <= '0;
      gate_enable <= 1'b1;
    end else if (reset_request) begin
      release_count <= '0;
      if (hold_count != HOLD_CYCLES)
        hold_count <= hold_count + 4'd1;
      gate_enable <= (hold_count != HOLD_CYCLES);
    end else begin
      hold_count <= '0;
      if (release_count != HOLD_CYCLES)
        release_count <= release_count + 4'd1;
      gate_enable <= 1'b1;
    end
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CAPTURE RESTART HANDSHAKE
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (restart_ack),
    .q   (ack_sync)
  );

  always_comb begin
    restart_state_next = restart_state;
    case (restart_state)
      RESTART_IDLE:
        if (restart_q)
          restart_state_next = RESTART_REQUEST;
      RESTART_REQUEST:
        if (ack_sync && write_pointer_zero)
          restart_state_next = RESTART_DRAIN;
      RESTART_DRAIN:
        if (!ack_sync)
          restart_state_next = RESTART_IDLE;
      default:
        restart_state_next = RESTART_IDLE;
    endcase
    if (!core_rst_n)
      restart_state_next = RESTART_IDLE;
  end

  always_ff @(posedge clk) begin
    restart_state <= restart_state_next;
    restart_req <= (restart_state_next == RESTART_REQUEST);
    flush_n <= (restart_state_next == RESTART_IDLE);
    pipe_rst_n <= core_rst_n_next && (restart_state_next == RESTART_IDLE);
  end

  // START COUNT CROSSING
  // The fclk side samples start_count one toggle later, so the register is
  // held until the toggle has come back. A load that arrives meanwhile waits
  // and then takes the port value, which is the latest write.
  sync_2ff #(.WIDTH(1)) u_seen_sync (
    .clk (clk),
    .d   (start_toggle_seen),
    .q   (toggle_seen_sync)
  );

  assign load_busy = (start_toggle != toggle_seen_sync);

  always_ff @(posedge clk) begin
    if (!chip_rst_n) begin
      load_pending <= 1'b0;
      start_toggle <= 1'b0;
      start_count <= '0;
    end else if (load_busy) begin
      if (start_load_q)
        load_pending <= 1'b1;
    end else if (start_load_q || load_pending) begin
      load_pending <= 1'b0;
      start_toggle <= !start_toggle;
      start_count <= ctl_start_count;
    end
  end

  // SAMPLE COUNT READBACK
  // The count jumps to zero on a restart, which a Gray copy cannot carry in
  // one step, so the readback holds its value while the handshake runs. It
  // also holds while the running flag is low, which the fclk side's reset
  // clears at once, since the count itself clears only on an fclk edge.
  sync_2ff #(.WIDTH(23)) u_count_sync (
    .clk (clk),
    .d   (count_gray),
    .q   (count_gray_sync)
  );

  sync_2ff #(.WIDTH(1)) u_running_sync (
    .clk (clk),
    .d   (count_running),
    .q   (count_running_sync)
  );

  // Gray to binary as a five-level suffix XOR network, to avoid a 22-gate chain.
  always_comb begin
    count_prefix[0] = count_gray_sync;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 23; i++) begin
        if (i + (1 << level) < 23)
          count_prefix[level + 1][i] = count_prefix[level][i] ^ count_prefix[level][i + (1 << level)];
        else
          count_prefix[level + 1][i] = count_prefix[level][i];
      end
    end
    count_binary = count_prefix[5];
  end

  // The readback takes a count only after the running flag has been seen low
  // since the chip reset, so that it uses only a count that the fclk side has
  // made since that reset. A running flag whose clear has not been seen, as in
  // a two-state simulation that starts it high with fclk stopped, loads no
  // stale count.
  always_ff @(posedge clk) begin
    if (!chip_rst_n)
      count_armed <= 1'b0;
    else if (!count_running_sync)
      count_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!chip_rst_n)
      sample_count <= '0;
    else if (count_armed && count_running_sync && restart_state == RESTART_IDLE)
      sample_count <= {count_binary, 1'b0};
  end

endmodule
