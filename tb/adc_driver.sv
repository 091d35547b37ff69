module adc_driver
  import fde_tb_pkg::*;
(
  input  int          lane,
  input  logic        start,
  input  real         time_zero,     // ns, time 0 of events.txt
  input  logic        run,           // low stops fclk
  input  logic        park_high,     // a stop holds fclk high after its rising edge
  output logic        fclk = 1'b0,
  output logic [15:0] data = '0,
  output int          lines_driven = 0,  // lines of adc<k>.hex clocked so far
  output int          errors = 0
);

  logic [15:0] samples [$];
  int          next_line;
  real         period;
  real         edge_time;

  task automatic fail(string text);
    $display("ERROR %0.3f ns lane %0d adc: %s", $realtime, lane, text);
    errors++;
  endtask

  task automatic wait_until(real moment);
    real delay;
    delay = moment - $realtime;
    if (delay > 0.0)
      #delay;
  endtask

  // SAMPLE FILE

  task automatic load_samples();
    int          fd;
    int          number;
    bit          gap;
    string       line;
    string       path;
    logic [63:0] value;
    path = case_file($sformatf("adc%0d.hex", lane));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    number = 0;
    gap = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      number++;
      if (token_count(line) == 0) begin
        gap = 1;
        continue;
      end
      if (gap || token_count(line) != 1 || !hex_fits(token(line, 0), 64'hffff)) begin
        fail($sformatf("%s line %0d does not parse", path, number));
        break;
      end
      value = hex_of(token(line, 0));
      samples.push_back(value[15:0]);
    end
    $fclose(fd);
  endtask

  // Zeros follow the end of the file.
  function automatic logic [15:0] next_sample();
    logic [15:0] sample;
    sample = next_line < samples.size() ? samples[next_line] : 16'h0000;
    next_line++;
    return sample;
  endfunction

  // DDR DRIVE

  // Data changes a quarter period ahead of each edge, so it is centred on the edge.
  task automatic drive();
    edge_time = time_zero + fclk_phase_ns(lane);
    forever begin
      wait_until(edge_time - period / 4.0);
      if (run !== 1'b1 && park_high !== 1'b1) begin
        wait (run === 1'b1);
        edge_time = $realtime + period / 2.0;
        wait_until(edge_time - period / 4.0);
      end
      data = next_sample();
      wait_until(edge_time);
      fclk = 1'b1;
      lines_driven++;

      wait_until(edge_time + period / 4.0);
      if (run !== 1'b1 && park_high === 1'b1) begin
        wait (run === 1'b1);
        edge_time = $realtime;
        wait_until(edge_time + period / 4.0);
      end
      data = next_sample();
      wait_until(edge_time + period / 2.0);
      fclk = 1'b0;
      lines_driven++;

      edge_time = edge_time + period;
    end
  endtask

  initial begin
    next_line = 0;
    wait (start === 1'b1);
    load_samples();
    period = fclk_period_ns();
    if (period <= 0.0)
      fail("params.txt gives no fclk_period_ps");
    else if (errors == 0 && samples.size() > 0)
      drive();
  end

endmodule
