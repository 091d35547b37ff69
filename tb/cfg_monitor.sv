module cfg_monitor (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        armed,
  input  logic        cfg_valid,
  input  logic        cfg_ready,
  input  logic        cfg_last,
  input  logic        sts_valid,
  input  logic        sts_ready,
  input  logic        sts_last,
  input  logic [31:0] sts_data,
  input  logic        finish,
  output int          errors,
  output int          requests,
  output int          responses
);

  localparam int PRINT_LIMIT = 20;
  localparam int READY_DELAY = 8;    // cycles from rst_n release to cfg_ready, reset synchronizer included

  int          pending;
  int          reset_cycles;
  int          released_cycles;
  bit          served;             // a request was taken since the last release
  logic        previous_valid;
  logic        previous_ready;
  logic        previous_last;
  logic [31:0] previous_data;

  task automatic fail(string text);
    if (errors < PRINT_LIMIT)
      $display("ERROR %0.3f ns cfg: %s", $realtime, text);
    errors++;
  endtask

  initial begin
    errors = 0;
    requests = 0;
    responses = 0;
    pending = 0;
    reset_cycles = 0;
    released_cycles = 0;
    served = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_last = 1'b0;
    previous_data = '0;
  end

  // Sampled at the falling edge: these are the values of the next rising edge.
  always @(negedge clk_core) begin
    if (armed === 1'b1) begin
      if (rst_n !== 1'b1) begin
        reset_cycles++;
        released_cycles = 0;
        served = 0;
        pending = 0;
      end
      else begin
        reset_cycles = 0;
        released_cycles++;
      end

      if ($isunknown(cfg_ready))
        fail("cfg_ready is unknown");
      if ($isunknown(sts_valid))
        fail("sts_valid is unknown");
      else if (sts_valid && ($isunknown(sts_last) || $isunknown(sts_data)))
        fail("sts_last or sts_data unknown while sts_valid is high");

      // RESET
      if (cfg_ready === 1'b1 && reset_cycles > 2)
        fail("cfg_ready high while rst_n is asserted");
      if (cfg_ready !== 1'b1 && !served && released_cycles == READY_DELAY)
        fail($sformatf("cfg_ready still low %0d cycles after rst_n was released", READY_DELAY));

      // RESPONSE STREAM
      if (previous_valid === 1'b1 && previous_ready !== 1'b1 && rst_n === 1'b1) begin
        if (sts_valid !== 1'b1)
          fail("sts_valid fell without a transfer");
        else if (sts_data !== previous_data || sts_last !== previous_last)
          fail($sformatf("response changed from %08h to %08h while sts_ready was low", previous_data, sts_data));
      end
      if (sts_valid === 1'b1 && sts_last !== 1'b1)
        fail("response word without sts_last");

      // ONE RESPONSE PER REQUEST
      // A word taken in the first cycles of chip reset is lost with the reset, so it
      // does not count as a request.
      if (cfg_valid === 1'b1 && cfg_ready === 1'b1 && rst_n === 1'b1) begin
        served = 1;
        if (pending != 0)
          fail("request word accepted while a response is outstanding");
        if (cfg_last === 1'b1) begin
          requests++;
          pending++;
        end
      end
      if (sts_valid === 1'b1 && sts_ready === 1'b1) begin
        responses++;
        if (pending == 0 || (cfg_valid === 1'b1 && cfg_ready === 1'b1 && cfg_last === 1'b1))
          fail($sformatf("response %08h without an outstanding request", sts_data));
        else
          pending--;
      end
    end
    previous_valid = sts_valid;
    previous_ready = sts_ready;
    previous_last = sts_last;
    previous_data = sts_data;
  end

  always @(posedge finish)
    if (pending != 0)
      fail($sformatf("%0d requests without a response", pending));

endmodule
