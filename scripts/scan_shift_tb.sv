`timescale 1ns/1ps
module scan_shift_tb;

  `include "ports.svh"

  localparam int MAX_CHAINS = 64;
  localparam int PATTERN_BITS = 256;
  localparam real PERIOD = 10.0;

  int chain_count;
  int in_port [MAX_CHAINS];
  int out_port [MAX_CHAINS];
  int flops [MAX_CHAINS];
  int latency [MAX_CHAINS];
  int inverted [MAX_CHAINS];
  int errors [MAX_CHAINS];
  int longest;
  logic [$bits(scan_out)-1:0] covered;

  // 0011 repeated, with a run of five ones at a place of its own in each
  // chain. A chain found one bit off or on another chain's port then fails.
  function automatic logic pattern(int chain, int bit_index);
    int marker;
    marker = 16 + 3 * chain;
    if (bit_index >= marker && bit_index < marker + 5)
      return 1'b1;
    if (bit_index == marker + 5)
      return 1'b0;
    return bit_index[1];
  endfunction

  // CHAIN TABLE
  initial begin
    string table_file;
    int stream;
    int fields;
    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "FAIL scan_shift: no +chains= table");
    stream = $fopen(table_file, "r");
    if (stream == 0)
      $fatal(1, "FAIL scan_shift: cannot open %0s", table_file);
    chain_count = 0;
    longest = 0;
    while (!$feof(stream)) begin
      if (chain_count == MAX_CHAINS)
        $fatal(1, "FAIL scan_shift: more than %0d chains", MAX_CHAINS);
      fields = $fscanf(stream, "%d %d %d %d %d\n", in_port[chain_count], out_port[chain_count],
                       flops[chain_count], latency[chain_count], inverted[chain_count]);
      if (fields != 5)
        $fatal(1, "FAIL scan_shift: unparsed line %0d of %0s", chain_count + 1, table_file);
      if (latency[chain_count] > longest)
        longest = latency[chain_count];
      chain_count++;
    end
    $fclose(stream);
    covered = '0;
    for (int chain = 0; chain < chain_count; chain++)
      covered[out_port[chain]] = 1'b1;
    if (covered !== '1)
      $fatal(1, "FAIL scan_shift: the chain table leaves scan outputs %b out", ~covered);
  end

  // SHIFT CLOCK
  initial begin
    `SHIFT_CLOCK = 1'b0;
    forever #(PERIOD / 2) `SHIFT_CLOCK = !`SHIFT_CLOCK;
  end

  // FLUSH
  // Inputs change a quarter period after the rising edge and outputs are
  // read a tenth of a period after it, so the bench never races the cells.
  initial begin
    logic expected_bit;
    logic seen;
    int failed;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #1;
    for (int chain = 0; chain < chain_count; chain++)
      errors[chain] = 0;

    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(posedge `SHIFT_CLOCK);
      #(PERIOD / 10);
      for (int chain = 0; chain < chain_count; chain++) begin
        int bit_index;
        bit_index = cycle - latency[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected_bit = pattern(chain, bit_index) ^ (inverted[chain] != 0);
          seen = scan_out[out_port[chain]];
          if (seen !== expected_bit) begin
            if (errors[chain] < 4)
              $display("chain %0d: scan_out[%0d] bit %0d is %b, expected %b", chain, out_port[chain],
                       bit_index, seen, expected_bit);
            errors[chain]++;
          end
        end
      end
      #(PERIOD / 4 - PERIOD / 10);
      for (int chain = 0; chain < chain_count; chain++)
        scan_in[in_port[chain]] = (cycle < PATTERN_BITS) ? pattern(chain, cycle) : 1'b0;
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      if (errors[chain] == 0)
        $display("PASS chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0s, %0d bits",
                 chain, in_port[chain], out_port[chain], flops[chain],
                 inverted[chain] ? "inverted" : "true", PATTERN_BITS);
      else
        $display("FAIL chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0d of %0d bits wrong",
                 chain, in_port[chain], out_port[chain], flops[chain], errors[chain], PATTERN_BITS);
      if (errors[chain] != 0)
        failed++;
    end
    if (failed == 0)
      $display("PASS scan_shift: %0d chains", chain_count);
    else
      $display("FAIL scan_shift: %0d of %0d chains", failed, chain_count);
    $finish;
  end

endmodule
