// Scan shift testbench

`timescale 1ns/1ps

module lcr_scan_shift_tb;

`ifdef LCR_SCAN_TOP
  localparam int CHAINS = 73;
  localparam int SLICE_PINS = 68;
`else
  localparam int CHAINS = 17;
  localparam int SLICE_PINS = 1;
`endif
  localparam int MAX_CYCLES = 4096;
  localparam int PROGRESS_CYCLES = 500;

  // Shift ends this many cycles past twice the longest chain, so that the
  // length search always compares more bits than the longest chain holds.
  localparam int EXTRA_CYCLES = 16;

  // pins common to both levels
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [15:0] ring_in = '0;
  wire [15:0] ring_out;

`ifdef LCR_SCAN_TOP
  logic issue_valid = 1'b0;
  logic [511:0] issue_data = '0;
  wire issue_ready;
  wire hit_valid;
  wire [511:0] hit_data;
  logic hit_ready = 1'b0;
  logic [31:0] trav0_in_status = '0, trav1_in_status = '0, trav2_in_status = '0, trav3_in_status = '0;
  logic [2047:0] trav0_in_record = '0, trav1_in_record = '0, trav2_in_record = '0, trav3_in_record = '0;
  wire [31:0] trav0_out_status, trav1_out_status, trav2_out_status, trav3_out_status;
  wire [2047:0] trav0_out_record, trav1_out_record, trav2_out_record, trav3_out_record;

  lcr_top dut (.*);

  // Read the slices' scan inputs at their pins
  // Only the ports of the slice instances are read, never their contents.
  wire [SLICE_PINS-1:0] slice_scan_in = {dut.u_slice_se.scan_in, dut.u_slice_ne.scan_in,
                                         dut.u_slice_sw.scan_in, dut.u_slice_nw.scan_in};
  wire [4*2048+4*32+512+16+2-1:0] function_outputs = {
    trav0_out_record, trav1_out_record, trav2_out_record, trav3_out_record,
    trav0_out_status, trav1_out_status, trav2_out_status, trav3_out_status,
    hit_data, ring_out, issue_ready, hit_valid};
`else
  logic [31:0] trav_in_status = '0;
  logic [2047:0] trav_in_record = '0;
  wire [31:0] trav_out_status;
  wire [2047:0] trav_out_record;
  logic issue_in_valid = 1'b0;
  wire issue_in_ready;
  logic [127:0] issue_in_record = '0;
  wire hit_out_valid;
  logic hit_out_ready = 1'b0;
  wire [127:0] hit_out_record;
  logic [1:0] slice_id = 2'd0;

  lcr_slice dut (.*);

  wire [SLICE_PINS-1:0] slice_scan_in = '0;
  wire [2048+32+128+16+2-1:0] function_outputs = {
    trav_out_record, trav_out_status, hit_out_record, ring_out, issue_in_ready, hit_out_valid};
`endif

  // Run both clocks at 100 MHz, in phase
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // chain table
  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];
  int reach_pin [CHAINS];
  int reach_flops [CHAINS];
  bit reach_inverted [CHAINS];

  // what was sent and seen, one bit per shift cycle
  bit [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  logic [MAX_CYCLES-1:0] seen_at_slice [CHAINS];

  int errors = 0;

  // Find the lag and inversion at which seen follows sent
  // Every lag up to the limit is tried, shortest first, and a lag matches
  // only when every bit from it to the end of the shift matches.
  function automatic bit find_lag(input bit [MAX_CYCLES-1:0] sent_bits, input logic [MAX_CYCLES-1:0] seen_bits,
                                  input int cycles, input int limit, output int lag, output bit inverted);
    for (int candidate = 0; candidate <= limit; candidate++) begin
      logic flip;
      bit match = 1'b1;
      flip = seen_bits[candidate] ^ sent_bits[0];
      if ($isunknown(flip)) continue;
      for (int cycle = candidate; cycle < cycles && match; cycle++) begin
        if (seen_bits[cycle] !== (sent_bits[cycle - candidate] ^ flip)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        lag = candidate;
        inverted = flip;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Read the chain table
  task automatic read_chain_table(input string path, output int longest);
    int file;
    string line;
    string kind;
    int chain, first, second, third;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      expected_length[c] = -1;
      reach_pin[c] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain table %s", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s %d %d %d %d", kind, chain, first, second, third) < 4) continue;
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "chain %0d in %s is out of range", chain, path);
      end
      if (kind == "chain") begin
        expected_length[chain] = first;
        expected_inverted[chain] = second[0];
        if (first > longest) longest = first;
      end else if (kind == "reach") begin
        reach_pin[chain] = first;
        reach_flops[chain] = second;
        reach_inverted[chain] = third[0];
        if (second > longest) longest = second;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string chain_table;
    int seed;
    int longest;
    int cycles;
    int end_to_end;
    int at_slices;
    int unknown_scan;
    int unknown_function;
    int lag;
    bit inverted;

    seed = 1;
    end_to_end = 0;
    at_slices = 0;
    unknown_scan = 0;
    unknown_function = 0;
    if (!$value$plusargs("chains=%s", chain_table)) begin
      $fatal(1, "no chain table, give +chains=FILE");
    end
    void'($value$plusargs("seed=%d", seed));
    read_chain_table(chain_table, longest);
    for (int c = 0; c < CHAINS; c++) begin
      if (expected_length[c] >= 0) end_to_end++;
      if (reach_pin[c] >= 0) at_slices++;
    end
    cycles = 2 * longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "the longest chain (%0d flops) needs more than %0d shift cycles", longest, MAX_CYCLES);
    end
    $display("scan shift: %0d chains end to end, %0d up to a slice pin, longest %0d flops", end_to_end, at_slices, longest);
    $display("scan shift: %0d cycles of a random pattern, seed %0d", cycles, seed);

    // Draw one pattern a chain
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        sent[c][cycle] = $urandom_range(1, 0);
      end
    end

    // Shift every chain at once
    // Inputs change at the falling edge and outputs are read 1 ns later, so
    // a chain of n flops shows each bit n cycles after it went in.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = sent[c][cycle];
      end
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][cycle] = scan_out[c];
        if (reach_pin[c] >= 0) begin
          seen_at_slice[c][cycle] = slice_scan_in[reach_pin[c]];
        end
        if (expected_length[c] >= 0 && cycle >= expected_length[c] && $isunknown(scan_out[c])) begin
          if (unknown_scan < 10) begin
            $display("scan shift: scan_out[%0d] is unknown at cycle %0d", c, cycle);
          end
          unknown_scan++;
        end
      end
      if (cycle >= longest && $isunknown(function_outputs)) begin
        unknown_function++;
      end
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle + 1, cycles);
      end
    end
    $display("scan shift: done at %0t", $time);

    // Check each chain against the table
    $display("  chain  length  found  inverted  found  result");
    for (int c = 0; c < CHAINS; c++) begin
      if (expected_length[c] < 0) continue;
      if (!find_lag(sent[c], seen[c], cycles, cycles - longest, lag, inverted)) begin
        $display("  %5d  %6d  %5s  %8d  %5s  FAIL, the pattern never came out", c, expected_length[c], "-",
                 expected_inverted[c], "-");
        errors++;
      end else if (lag != expected_length[c] || inverted != expected_inverted[c]) begin
        $display("  %5d  %6d  %5d  %8d  %5d  FAIL", c, expected_length[c], lag, expected_inverted[c], inverted);
        errors++;
      end else begin
        $display("  %5d  %6d  %5d  %8d  %5d  ok", c, expected_length[c], lag, expected_inverted[c], inverted);
      end
    end

    // Check each slice pin that a chain reaches
    for (int c = 0; c < CHAINS; c++) begin
      if (reach_pin[c] < 0) continue;
      if (!find_lag(sent[c], seen_at_slice[c], cycles, cycles - longest, lag, inverted) ||
          lag != reach_flops[c] || inverted != reach_inverted[c]) begin
        $display("scan shift: FAIL, scan_in[%0d] does not reach slice %0d scan_in[%0d] as the table says", c,
                 reach_pin[c] / 17, reach_pin[c] % 17);
        errors++;
      end
    end
    if (at_slices > 0) begin
      $display("scan shift: %0d slice pins checked", at_slices);
    end

    // Check for unknown outputs once the chains are full
    if (unknown_scan > 0) begin
      $display("scan shift: FAIL, %0d unknown scan output samples after the chains were full", unknown_scan);
      errors++;
    end
    // Check the function outputs only when every chain ran end to end,
    // because the registers of an RTL slice are not on a chain and stay unknown
    if (end_to_end < CHAINS) begin
      $display("scan shift: function outputs not checked, %0d chains end at a slice pin", CHAINS - end_to_end);
    end else if (unknown_function > 0) begin
      $display("scan shift: FAIL, unknown function outputs in %0d cycles after the chains were full",
               unknown_function);
      errors++;
    end else begin
      $display("scan shift: no function output unknown after the chains were full");
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
