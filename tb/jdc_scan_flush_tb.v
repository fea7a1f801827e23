// Scan flush of the jdc netlist: every chain shifts a 0011 pattern end to end.
// After the last shift edge, with the clocks stopped, scan_en falls with
// test_mode high (capture) and rises again (the strobe of the first unload
// bit): every scan_out must keep its chain end's bit. With +scan_out_zero,
// test_mode then falls and every scan_out must read 0 (func mode). Two more
// shift edges turn every chain end's bit over and the steps are repeated, so
// that a scan_out gated by scan_en, or one that follows its chain end in func
// mode, fails whatever bit its chain ends on.
`timescale 1ns/1ps
module jdc_scan_flush_tb;

  localparam CHAINS = 16;
  localparam CHECKED_BITS = 64;
  localparam HALF_PERIOD = 5.0;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  // Chain lengths from the stitching report, passed as +length_N=...
  integer length [0:CHAINS-1];
  integer value;
  integer longest;
  integer chain;
  integer cycle;
  integer errors;
  integer checked;
  integer step_errors;
  integer edges;
  reg expected;
  reg [8*16-1:0] name;

  // Functional buses stay open, since a shift with scan_en high does not
  // read them
  jdc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pix_in_tvalid  (1'b0),
    .pix_in_tuser   (1'b0),
    .pix_in_tlast   (1'b0),
    .ref_in_tvalid  (1'b0),
    .ref_in_tlast   (1'b0),
    .reg_clk        (reg_clk),
    .reg_rst_n      (1'b1),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Every scan_out against its chain end's bit after the last shift edge
  // (test_mode high) or against 0 (test_mode low), settled with the clocks
  // stopped
  task check_ends;
    input [8*48-1:0] step;
    begin
      #1;
      step_errors = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (test_mode)
          expected = pattern(chain, edges - length[chain]) ^ (length[chain] % 2);
        else
          expected = 1'b0;
        checked = checked + 1;
        if (scan_out[chain] !== expected) begin
          $display("chain %0d: scan_out %b, expected %b, %0s", chain, scan_out[chain], expected, step);
          step_errors = step_errors + 1;
        end
      end
      errors = errors + step_errors;
      $display("%0s: %0d of %0d scan outputs wrong", step, step_errors, CHAINS);
    end
  endtask

  // One shift edge on both clocks, inputs set at the falling edge before it
  task shift_edge;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern(chain, edges);
      #HALF_PERIOD;
      clk = 1'b1;
      reg_clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      reg_clk = 1'b0;
      edges = edges + 1;
    end
  endtask

  // Bit k of chain c's input stream: 0011 repeated, each chain a step apart
  // so that two chains swapped or shorted do not match
  function pattern;
    input integer c;
    input integer k;
    begin
      pattern = ((k + c) % 4) >= 2;
    end
  endfunction

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length_%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FLUSH FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (value > longest) longest = value;
    end

    errors = 0;
    checked = 0;
    for (cycle = 0; cycle < longest + CHECKED_BITS; cycle = cycle + 1) begin
      // Inputs change at the falling edge; bit k is taken at rising edge k + 1
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern(chain, cycle);
      #HALF_PERIOD;
      clk = 1'b1;
      reg_clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      reg_clk = 1'b0;

      // After rising edge m, a chain of length L shows bit m - L, inverted
      // once a flop because SDFH has only QN
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle + 1 >= length[chain] && cycle + 1 < length[chain] + CHECKED_BITS) begin
          checked = checked + 1;
          if (scan_out[chain] !== (pattern(chain, cycle + 1 - length[chain]) ^ (length[chain] % 2))) begin
            if (errors < 20)
              $display("chain %0d: bit %0d out as %b after edge %0d", chain, cycle + 1 - length[chain],
                       scan_out[chain], cycle + 1);
            errors = errors + 1;
          end
        end
      end
    end

    // Clocks low from here on, but for two more shift edges
    edges = longest + CHECKED_BITS;
    #HALF_PERIOD;
    scan_en = 1'b0;
    check_ends("capture, scan_en low");
    scan_en = 1'b1;
    check_ends("unload strobe, scan_en high");
    if ($test$plusargs("scan_out_zero")) begin
      scan_en = 1'b0;
      test_mode = 1'b0;
      check_ends("func, test_mode low");
      test_mode = 1'b1;
      scan_en = 1'b1;
      check_ends("test_mode high again");
    end else begin
      $display("func steps not run: no +scan_out_zero");
    end
    shift_edge;
    shift_edge;
    check_ends("two more shift edges");
    scan_en = 1'b0;
    check_ends("capture, ends turned over");
    scan_en = 1'b1;
    check_ends("unload strobe, ends turned over");
    if ($test$plusargs("scan_out_zero")) begin
      scan_en = 1'b0;
      test_mode = 1'b0;
      check_ends("func, test_mode low, ends turned over");
    end

    if (errors == 0 && checked == CHAINS * CHECKED_BITS + CHAINS * ($test$plusargs("scan_out_zero") ? 8 : 5))
      $display("SCAN FLUSH PASS: %0d chains, %0d bits each, longest %0d flops", CHAINS, CHECKED_BITS, longest);
    else
      $display("SCAN FLUSH FAIL: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
