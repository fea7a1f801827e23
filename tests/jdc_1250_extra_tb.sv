// Directed testbench of the 1.25 GHz grade
module jdc_1250_extra_tb;

  localparam int LineBeats = 2048;
  localparam int LinePixels = 4096;
  localparam int ReferenceBeats = 512;
  localparam int MaxLines = 12;
  localparam int MaxLatency = 40;
  localparam int AckLimit = 40;
  localparam int GradeLead = 6;

  // Coefficient sets, one per line: h[0][0..3], then c0, c1 and c2. Over the
  // twelve lines every coefficient takes each radix-4 Booth digit (0, -0, +-1,
  // +-2) in each of its six positions, except +2 and -0 in the lowest, which
  // a 12-bit value cannot form. The taps sum near 1.0, so a smooth line
  // passes mostly unclamped.
  localparam int Sets = 12;
  localparam int Coefficients [Sets][7] = '{
    '{-1556,   675,  1771,   186, -1006,   840,   236},
    '{ 1542,  -483,  -732,   741,   505,   430,  -155},
    '{  103,   494,  -575,  1070,   823,  2044, -1977},
    '{  273,  -992,  1678,   -55, -1830,  -508,  1936},
    '{-1219,  -903,  1545,  1675,  1376,  -858,   622},
    '{ -290, -1898,  1661,  1438,  1419,  1389, -1607},
    '{ -277,  1987,   -90,  -512,  -404,  1215,  -538},
    '{  985, -1428,   924,   633,   -98,  -616,  1182},
    '{-1659,  1258,    73,  1363,  1924,   833, -1269},
    '{ 1167,  -738,  1082,  -602,  1847, -2009,  1547},
    '{ 1243,  1660, -1782,    29, -2006,  1392,   156},
    '{ 1393,   243,   879, -1564,   507,  -762,   971}
  };

  // Registers
  localparam logic [11:0] Control = 12'h004;
  localparam logic [11:0] Status = 12'h008;
  localparam logic [11:0] Deblur = 12'h010;
  localparam logic [11:0] DeblurSide = 12'h014;
  localparam logic [11:0] LineCount = 12'h020;
  localparam logic [11:0] NorefCount = 12'h024;
  localparam logic [11:0] InterpolatorA = 12'h100;
  localparam logic [11:0] InterpolatorB = 12'h104;

  // Ports
  logic          clk;
  logic          rst_n;
  logic [31:0]   pix_in_tdata;
  logic          pix_in_tvalid;
  logic          pix_in_tuser;
  logic          pix_in_tlast;
  logic [127:0]  ref_in_tdata;
  logic          ref_in_tvalid;
  logic          ref_in_tlast;
  logic          ref_in_tready;
  logic [31:0]   pix_out_tdata;
  logic          pix_out_tvalid;
  logic [15:0]   pix_out_tuser;
  logic          pix_out_tlast;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          reg_req;
  logic          reg_write;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  jdc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_in_tdata   (pix_in_tdata),
    .pix_in_tvalid  (pix_in_tvalid),
    .pix_in_tuser   (pix_in_tuser),
    .pix_in_tlast   (pix_in_tlast),
    .ref_in_tdata   (ref_in_tdata),
    .ref_in_tvalid  (ref_in_tvalid),
    .ref_in_tlast   (ref_in_tlast),
    .ref_in_tready  (ref_in_tready),
    .pix_out_tdata  (pix_out_tdata),
    .pix_out_tvalid (pix_out_tvalid),
    .pix_out_tuser  (pix_out_tuser),
    .pix_out_tlast  (pix_out_tlast),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  string test;
  int    lead = GradeLead;
  bit    failed = 1'b0;
  int    cycle = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d)", test, message, cycle);
      $finish;
    end
  endtask

  // Clocks
  real period_ns = 0.8;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(3.3ns);
    forever begin
      #(5ns);
      reg_clk = ~reg_clk;
    end
  end

  // Cycle count and watchdog
  always @(posedge clk) begin
    cycle++;
    if (cycle > 60000)
      fail("watchdog: the run did not finish");
  end

  // Register port
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < AckLimit);
    if (!reg_ack)
      fail($sformatf("%s of %03h got no reg_ack", write ? "write" : "read", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                input string what);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  // Expected output of a line with shift zero, so every pixel uses phase 0
  int          sent_lines = 0;
  int          start_edge    [MaxLines];
  logic [31:0] expected_data [MaxLines][LineBeats];
  logic [15:0] user_mask     [MaxLines];
  logic [15:0] user_value    [MaxLines];
  bit          data_checked  [MaxLines];
  int          live          [LinePixels];

  function automatic longint clamp_pixel(input longint value);
    return value < 0 ? 0 : value > 65535 ? 65535 : value;
  endfunction

  function automatic longint live_at(input int x);
    return (x < 0 || x >= LinePixels) ? 0 : longint'(live[x]);
  endfunction

  task automatic expect_line(input int line, input int coefficients [7]);
    longint interpolated [LinePixels + 4];
    longint sum;
    longint left [LinePixels];
    for (int x = -2; x < LinePixels + 2; x++) begin
      if (x < 0 || x >= LinePixels) begin
        interpolated[x + 2] = 0;
      end else begin
        sum = coefficients[0] * live_at(x - 1) + coefficients[1] * live_at(x) + coefficients[2] * live_at(x + 1) +
              coefficients[3] * live_at(x + 2) + 512;
        interpolated[x + 2] = clamp_pixel(sum >>> 10);
      end
    end
    for (int x = 0; x < LinePixels; x++) begin
      sum = coefficients[4] * interpolated[x + 2] + coefficients[5] * (interpolated[x + 1] + interpolated[x + 3]) +
            coefficients[6] * (interpolated[x] + interpolated[x + 4]) + 512;
      left[x] = clamp_pixel(sum >>> 10);
    end
    for (int beat = 0; beat < LineBeats; beat++)
      expected_data[line][beat] = {16'(left[2 * beat + 1]), 16'(left[2 * beat])};
  endtask

  // Live stream, one line of back-to-back beats from the given edge
  task automatic send_line(input int first_edge);
    while (cycle + 1 < first_edge)
      @(negedge clk);
    start_edge[sent_lines] = cycle + 1;
    sent_lines++;
    for (int beat = 0; beat < LineBeats; beat++) begin
      pix_in_tvalid = 1'b1;
      pix_in_tuser = beat == 0;
      pix_in_tlast = beat == LineBeats - 1;
      pix_in_tdata = {16'(live[2 * beat + 1]), 16'(live[2 * beat])};
      @(negedge clk);
    end
    pix_in_tvalid = 1'b0;
    pix_in_tuser = 1'b0;
    pix_in_tlast = 1'b0;
    pix_in_tdata = '0;
  endtask

  // Reference stream: lines 0 and 1, each beat held until it is taken. A beat
  // offered while TREADY is high is taken at the next edge.
  int  reference_beats = 0;
  int  reference_beat = 0;
  bit  reference_taken = 1'b0;
  int  last_reference_edge = 0;

  always @(negedge clk) begin : reference_driver
    if (reference_taken)
      reference_beat++;
    ref_in_tvalid = reference_beat < reference_beats;
    ref_in_tlast = ref_in_tvalid && reference_beat % ReferenceBeats == ReferenceBeats - 1;
    ref_in_tdata = ref_in_tvalid ? {$urandom, $urandom, $urandom, $urandom} : '0;
    reference_taken = ref_in_tvalid && ref_in_tready === 1'b1;
    if (reference_taken && reference_beat == reference_beats - 1)
      last_reference_edge = cycle + 1;
  end

  // Output checks
  int output_line = 0;
  int output_beat = 0;
  int latency = 0;

  always @(negedge clk) begin : output_checker
    int measured;
    logic [15:0] user;
    if (rst_n && reg_rst_n && !failed) begin
      if ($isunknown({pix_out_tvalid, ref_in_tready}))
        fail("pix_out_tvalid or ref_in_tready is unknown");
      if (pix_out_tvalid) begin
        if (output_line >= sent_lines)
          fail("pix_out_tvalid with no line sent");
        if (output_beat == 0) begin
          measured = cycle - start_edge[output_line];
          if (measured <= 0 || measured > MaxLatency)
            fail($sformatf("output line %0d starts %0d cycles after its input", output_line, measured));
          if (latency == 0)
            latency = measured;
          else if (measured != latency)
            fail($sformatf("output line %0d has latency %0d, line 0 had %0d", output_line, measured, latency));
        end
        user = user_value[output_line];
        user[15] = output_beat == 0;
        if ($isunknown({pix_out_tdata, pix_out_tuser, pix_out_tlast}))
          fail($sformatf("output line %0d beat %0d has unknown bits", output_line, output_beat));
        if ((pix_out_tuser & (user_mask[output_line] | 16'h8000)) !== user)
          fail($sformatf("output line %0d beat %0d: tuser %04h, expected %04h under mask %04h",
                         output_line, output_beat, pix_out_tuser, user, user_mask[output_line] | 16'h8000));
        if (data_checked[output_line] && pix_out_tdata !== expected_data[output_line][output_beat])
          fail($sformatf("output line %0d beat %0d (pixels %0d, %0d): tdata %08h, expected %08h", output_line,
                         output_beat, 2 * output_beat, 2 * output_beat + 1, pix_out_tdata,
                         expected_data[output_line][output_beat]));
        if (pix_out_tlast !== (output_beat == LineBeats - 1))
          fail($sformatf("output line %0d beat %0d: tlast %0b", output_line, output_beat, pix_out_tlast));
        output_beat++;
        if (output_beat == LineBeats) begin
          output_beat = 0;
          output_line++;
        end
      end else begin
        if (output_beat != 0)
          fail($sformatf("pix_out_tvalid fell at beat %0d of output line %0d", output_beat, output_line));
        if (pix_out_tdata !== '0 || pix_out_tuser !== '0 || pix_out_tlast !== 1'b0)
          fail("pix_out_tdata, tuser or tlast not zero while pix_out_tvalid is low");
      end
    end
  end

  task automatic wait_for_output(input int lines);
    int limit;
    limit = cycle + LineBeats + 200;
    while (output_line < lines && cycle < limit)
      @(negedge clk);
    if (output_line < lines)
      fail($sformatf("%0d of %0d output lines were seen", output_line, lines));
    repeat (20) @(negedge clk);
  endtask

  // Smooth ramp with a small random ripple, so taps of mixed sign rarely clamp
  task automatic make_line(input int line);
    for (int x = 0; x < LinePixels; x++)
      live[x] = int'(clamp_pixel(longint'(16 * x + 1500 * line) % 65536 + $urandom_range(511) - 256));
  endtask

  // Line 0 deadline: the last reference beat is taken exactly lead cycles
  // before line 0's first beat is registered at pix_in
  task automatic run_deadline();
    bit no_reference;
    int default_set [7] = '{0, 1024, 0, 0, 1024, 0, 0};
    no_reference = lead < GradeLead;
    $display("run deadline, last reference beat %0d cycles ahead, no_reference expected %0b", lead, no_reference);
    write_register(Control, 32'h1);
    repeat (10) @(negedge clk);
    reference_beats = 2 * ReferenceBeats;
    wait (last_reference_edge != 0);
    make_line(0);
    user_mask[0] = no_reference ? 16'h7FFF : 16'h2000;
    user_value[0] = no_reference ? 16'h6000 : 16'h0000;
    data_checked[0] = no_reference;
    if (no_reference)
      expect_line(0, default_set);
    send_line(last_reference_edge + lead);
    if (start_edge[0] != last_reference_edge + lead)
      fail("line 0 could not start on time");
    wait_for_output(1);
    check_register(LineCount, 32'hFFFF_FFFF, 32'd1, "LINE_COUNT");
    check_register(NorefCount, 32'hFFFF_FFFF, 32'(no_reference), "NOREF_COUNT");
    check_register(Status, 32'h4, {29'd0, no_reference, 2'd0}, "STATUS no-reference bit");
  endtask

  // Booth rows: with no reference stream every line has shift zero, and each
  // line runs under its own coefficient set
  task automatic run_booth();
    int set [7];
    logic [31:0] interpolator_a;
    logic [31:0] interpolator_b;
    logic [31:0] deblur_side;
    $display("run booth, %0d coefficient sets", Sets);
    write_register(Control, 32'h1);
    for (int line = 0; line < Sets; line++) begin
      set = Coefficients[line];
      interpolator_a = {4'd0, 12'(set[1]), 4'd0, 12'(set[0])};
      interpolator_b = {4'd0, 12'(set[3]), 4'd0, 12'(set[2])};
      deblur_side = {4'd0, 12'(set[6]), 4'd0, 12'(set[5])};
      write_register(InterpolatorA, interpolator_a);
      write_register(InterpolatorB, interpolator_b);
      write_register(Deblur, {20'd0, 12'(set[4])});
      write_register(DeblurSide, deblur_side);
      check_register(InterpolatorA, 32'hFFFF_FFFF, interpolator_a, "INTERP_A[0]");
      check_register(InterpolatorB, 32'hFFFF_FFFF, interpolator_b, "INTERP_B[0]");
      check_register(DeblurSide, 32'hFFFF_FFFF, deblur_side, "DEBLUR_SIDE");

      make_line(line);
      expect_line(line, set);
      user_mask[line] = 16'h7FFF;
      user_value[line] = 16'h6000;
      data_checked[line] = 1'b1;
      @(negedge clk);
      send_line(cycle + 1 + 20);
    end
    wait_for_output(Sets);
    check_register(LineCount, 32'hFFFF_FFFF, Sets, "LINE_COUNT");
    check_register(NorefCount, 32'hFFFF_FFFF, Sets, "NOREF_COUNT");
  endtask

  // Reset, then the run
  initial begin : run_sequence
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    pix_in_tvalid = 1'b0;
    pix_in_tuser = 1'b0;
    pix_in_tlast = 1'b0;
    pix_in_tdata = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
      fail("no +test=<run> given");
    end
    void'($value$plusargs("lead=%d", lead));
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);

    case (test)
      "deadline": run_deadline();
      "booth": run_booth();
      default: fail("unknown run");
    endcase

    $display("%0d output lines checked, latency %0d cycles", output_line, latency);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
