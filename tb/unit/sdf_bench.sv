// Unit bench shared by the FFT and IFFT, checking them against the reference model's vectors.
module sdf_bench #(
  parameter bit INVERSE = 1'b0
);

  import fde_pkg::*;

  localparam int N = 512;
  localparam int LATENCY = 25;  // cycles from an input sample to the output it completes
  localparam int LINES = 1 << 18;
  localparam int SESSION_LINES = 8192;
  localparam int TIMEOUT = 100000;

  // VECTORS
  logic [15:0]    config_memory [1024];
  logic [2*W-1:0] input_memory [LINES];
  logic [2*W-1:0] expect_memory [LINES];

  // DUT
  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [8:0]          shift_mask = '0;
  logic                in_valid = 1'b0;
  logic                in_start = 1'b0;
  logic signed [W-1:0] in_re = '0;
  logic signed [W-1:0] in_im = '0;
  logic                out_valid;
  logic [8:0]          out_pos;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;

  if (INVERSE) begin : g_dut
    ifft512 u_dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .shift_mask (shift_mask),
      .in_valid   (in_valid),
      .in_start   (in_start),
      .in_re      (in_re),
      .in_im      (in_im),
      .out_valid  (out_valid),
      .out_pos    (out_pos),
      .out_re     (out_re),
      .out_im     (out_im)
    );
  end else begin : g_dut
    fft512 u_dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .shift_mask (shift_mask),
      .in_valid   (in_valid),
      .in_start   (in_start),
      .in_re      (in_re),
      .in_im      (in_im),
      .out_valid  (out_valid),
      .out_pos    (out_pos),
      .out_re     (out_re),
      .out_im     (out_im)
    );
  end

  always #5 clk = !clk;

  // BUBBLE PATTERNS
  int unsigned random_state = 32'h2545_f491;
  int          bubble_run = 0;
  int          stop_left = 0;
  int          burst_left = 0;
  bit          burst_on = 1'b0;
  bit          phase = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit carries_sample(int mode);
    case (mode)
      1: begin
        // about one bubble in six, never more than two in a row
        if (bubble_run < 2 && next_random() % 6 == 0) begin
          bubble_run++;
          return 1'b0;
        end
        bubble_run = 0;
        return 1'b1;
      end
      2: return next_random() % 2 == 0;
      3: begin
        if (stop_left > 0) begin
          stop_left--;
          return 1'b0;
        end
        if (next_random() % 300 == 0) begin
          stop_left = 100 + int'(next_random() % 1000);
          return 1'b0;
        end
        return 1'b1;
      end
      4: begin
        if (burst_left == 0) begin
          burst_on = !burst_on;
          burst_left = 1 + int'(next_random() % 16);
        end
        burst_left--;
        return burst_on;
      end
      5: begin
        phase = !phase;
        return phase;
      end
      default: return 1'b1;
    endcase
  endfunction

  // MONITOR
  longint cycle = 0;
  longint accept_cycle [SESSION_LINES];
  int     drive_index = -1;  // sample number within the session, -1 for filler
  int     expect_base = 0;
  int     expected_count = 0;
  int     checked = 0;
  int     errors = 0;
  int     total_checked = 0;

  always @(posedge clk) begin
    cycle++;
    if (in_valid && drive_index >= 0)
      accept_cycle[drive_index] = cycle;
    if (rst_n && $isunknown(out_valid)) begin
      errors++;
      $display("ERROR cycle %0d: out_valid unknown", cycle);
    end
    if (out_valid && checked < expected_count) begin
      if ({out_re, out_im} !== expect_memory[expect_base + checked] || out_pos !== 9'(checked)) begin
        errors++;
        if (errors < 20)
          $display("ERROR output %0d: position %0d value %h, expected position %0d value %h",
                   checked, out_pos, {out_re, out_im}, 9'(checked), expect_memory[expect_base + checked]);
      end
      if (cycle != accept_cycle[checked + N - 1] + longint'(LATENCY)) begin
        errors++;
        if (errors < 20)
          $display("ERROR output %0d: at cycle %0d, input %0d entered at cycle %0d",
                   checked, cycle, checked + N - 1, accept_cycle[checked + N - 1]);
      end
      checked++;
      total_checked++;
    end
  end

  // STIMULUS
  task automatic drive_filler(int samples, int mode);
    for (int sample = 0; sample < samples; sample++) begin
      while (!carries_sample(mode)) begin
        in_valid = 1'b0;
        in_start = 1'bx;
        in_re = 'x;
        in_im = 'x;
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_start = 1'b0;
      in_re = W'(next_random());
      in_im = W'(next_random());
      @(negedge clk);
    end
    in_valid = 1'b0;
  endtask

  initial begin
    string directory;
    string name;
    int    sessions;
    int    input_base;

    name = INVERSE ? "ifft" : "fft";
    if (!$value$plusargs("vectors=%s", directory))
      directory = ".";
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state | 1;
    $readmemh({directory, "/", name, "_config.hex"}, config_memory);
    $readmemh({directory, "/", name, "_input.hex"}, input_memory);
    $readmemh({directory, "/", name, "_expect.hex"}, expect_memory);
    sessions = int'(config_memory[0]);
    if ($isunknown(config_memory[0]) || sessions == 0) begin
      $display("ERROR no sessions in %s", directory);
      $finish;
    end

    input_base = 0;
    @(negedge clk);
    for (int session = 0; session < sessions; session++) begin
      int mode;
      int blocks;
      int lead;
      int samples;
      int waited;

      mode = int'(config_memory[4 * session + 1]);
      blocks = int'(config_memory[4 * session + 3]);
      lead = int'(config_memory[4 * session + 4]);
      samples = blocks * N + N - 1;

      // reset while the previous session's samples are still in flight
      rst_n = 1'b0;
      in_valid = 1'b0;
      shift_mask = config_memory[4 * session + 2][8:0];
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      checked = 0;
      expected_count = blocks * N;

      drive_filler(lead, mode);
      for (int sample = 0; sample < samples; sample++) begin
        while (!carries_sample(mode)) begin
          in_valid = 1'b0;
          in_start = 1'bx;
          in_re = 'x;
          in_im = 'x;
          drive_index = -1;
          @(negedge clk);
        end
        in_valid = 1'b1;
        in_start = (sample % N == 0);
        {in_re, in_im} = input_memory[input_base + sample];
        drive_index = sample;
        @(negedge clk);
      end
      in_valid = 1'b0;
      drive_index = -1;

      waited = 0;
      while (checked < expected_count && waited < TIMEOUT) begin
        waited++;
        @(negedge clk);
      end
      if (checked < expected_count) begin
        errors++;
        $display("ERROR session %0d: %0d of %0d outputs", session, checked, expected_count);
      end
      $display("session %0d: mode %0d mask %h blocks %0d lead %0d checked %0d errors so far %0d",
               session, mode, shift_mask, blocks, lead, checked, errors);

      drive_filler(int'(next_random() % 600), mode);
      input_base += samples;
      expect_base += expected_count;
    end

    if (errors == 0)
      $display("PASS %s: %0d sessions, %0d outputs checked", name, sessions, total_checked);
    else
      $display("FAIL %s: %0d errors", name, errors);
    $finish;
  end

endmodule
