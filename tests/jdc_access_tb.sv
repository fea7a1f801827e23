// Directed testbench of register accesses in live traffic and across resets
module jdc_access_tb;

  localparam int LineBeats = 2048;
  localparam int MaxLatency = 40;
  localparam int MaxLines = 8192;

  // The interface gives an access about six reg_clk cycles plus a few clk
  // cycles. We allow 20 reg_clk cycles (200 ns), which also covers a settings
  // write held through the 33 cycles of a line start (under 30 ns).
  localparam int AckLimit = 20;

  // A write held by a line start is performed at cycle 33 of the line
  // (interface, Collisions: a write in the first 33 cycles of a line is held)
  localparam int HoldEnd = 33;

  // Registers
  localparam logic [11:0] Identity = 12'h000;
  localparam logic [11:0] Control = 12'h004;
  localparam logic [11:0] Status = 12'h008;
  localparam logic [11:0] Search = 12'h00C;
  localparam logic [11:0] Deblur = 12'h010;
  localparam logic [11:0] DeblurSide = 12'h014;
  localparam logic [11:0] LineCount = 12'h020;
  localparam logic [11:0] InterpolatorB5 = 12'h12C;
  localparam logic [31:0] SearchReset = 32'h0020_00E0;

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

  // No reference stream: every line is a line without reference
  assign ref_in_tvalid = 1'b0;
  assign ref_in_tlast = 1'b0;
  assign ref_in_tdata = '0;

  string test;
  string moment = "ack";
  bit    stuck = 1'b0;
  bit    failed = 1'b0;
  int    cycle = 0;
  int    watchdog = 20000;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d)", test, message, cycle);
      $finish;
    end
  endtask

  // Clocks
  real period_ns = 0.8889;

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

  // Cycle count, edge times and watchdog
  realtime edge_time = 0;
  realtime clock_period = 0;

  always @(posedge clk) begin
    cycle++;
    if (edge_time > 0)
      clock_period = $realtime - edge_time;
    edge_time = $realtime;
    if (cycle > watchdog)
      fail("watchdog: the run did not finish");
  end

  // Number of the first clk edge after a given time, from the measured period.
  // An edge closer than a tenth of a period to that time is refused, so that
  // the plan never rests on the order of two edges at one instant.
  function automatic int edge_after(input realtime moment_time);
    real edges;
    int count;
    edges = (moment_time - edge_time) / clock_period;
    count = int'($floor(edges)) + 1;
    if (edges - $floor(edges) < 0.1 || edges - $floor(edges) > 0.9)
      count = -1;
    return count < 0 ? -1 : cycle + count;
  endfunction

  // Register port
  bit          request_seen = 1'b0;
  int          ack_waited = 0;

  always @(posedge reg_clk)
    request_seen = reg_req;

  always @(negedge reg_clk) begin : acknowledge_monitor
    if (reg_rst_n && !failed) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      else if (reg_ack && !request_seen)
        fail("reg_ack without a request");
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input int limit, output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    ack_waited = 0;
    do begin
      @(negedge reg_clk);
      ack_waited++;
    end while (!reg_ack && ack_waited < limit);
    if (!reg_ack)
      fail($sformatf("%s of %03h got no reg_ack within %0d reg_clk cycles", write ? "write" : "read", address,
                     limit));
    read_data = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, AckLimit, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    access(1'b0, address, '0, AckLimit, value);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  // A normal access completes, and what it writes reads back
  task automatic check_normal_access();
    write_register(DeblurSide, 32'h0123_0456);
    check_register(DeblurSide, 32'hFFFF_FFFF, 32'h0123_0456, "access after the run");
    check_register(Identity, 32'hFFFF_FFFF, 32'h4A44_4301, "ID after the run");
  endtask

  // Live stream. In burst mode every beat carries TUSER and TLAST, so each
  // beat cuts the line before it at b = 1; with stuck set, TUSER is high on
  // every beat and TLAST never, so each line is broken at beat 1 and cut at
  // b = 2. A whole line takes precedence over the burst.
  bit          burst = 1'b0;
  int          whole_start = -1;
  int          whole_beat = 0;
  int          burst_beat = 0;
  int          sent_lines = 0;
  int          start_edge [MaxLines];
  bit          start_whole [MaxLines];

  function automatic logic [31:0] pixels_of(input int edge_number);
    return {16'(edge_number * 40503 + 7), 16'(edge_number * 12289 + 3)};
  endfunction

  always @(negedge clk) begin : live_driver
    int next_edge;
    bit starting;
    next_edge = cycle + 1;
    pix_in_tvalid = 1'b0;
    pix_in_tuser = 1'b0;
    pix_in_tlast = 1'b0;
    pix_in_tdata = '0;
    starting = 1'b0;
    if (whole_start >= 0 && next_edge >= whole_start && whole_beat < LineBeats) begin
      pix_in_tvalid = 1'b1;
      pix_in_tuser = whole_beat == 0;
      pix_in_tlast = whole_beat == LineBeats - 1;
      pix_in_tdata = pixels_of(next_edge);
      starting = whole_beat == 0;
      whole_beat++;
    end else if (burst) begin
      pix_in_tvalid = 1'b1;
      pix_in_tuser = 1'b1;
      pix_in_tlast = !stuck;
      pix_in_tdata = pixels_of(next_edge);
      starting = !stuck || burst_beat % 2 == 0;
      burst_beat++;
    end
    if (starting && sent_lines < MaxLines) begin
      start_edge[sent_lines] = next_edge;
      start_whole[sent_lines] = whole_beat == 1;
      sent_lines++;
    end
  end

  // Output checks, for the runs without a core reset. Every line has no
  // reference, so with the default coefficients pixels pass unchanged and a
  // short line's pixels read zero from its beat 1 on.
  bit checking = 1'b0;
  bit check_data = 1'b1;
  bit output_quiet = 1'b0;
  int disable_acknowledged = -1;
  int output_lines = 0;
  int output_beat = 0;
  int latency = 0;
  int last_length = 0;
  int short_length = 1;
  int line_index = 0;
  bit final_seen = 1'b0;
  bit stream_ended = 1'b0;

  always @(negedge clk) begin : output_checker
    logic [15:0] user;
    logic [31:0] data;
    if (rst_n && checking && !failed) begin
      if ($isunknown({pix_out_tvalid, ref_in_tready}))
        fail("pix_out_tvalid or ref_in_tready is unknown");
      if (disable_acknowledged >= 0 && cycle > disable_acknowledged + 2 && ref_in_tready)
        fail("ref_in_tready is high after the disable was acknowledged");
      if (output_quiet && (pix_out_tvalid || ref_in_tready))
        fail("pix_out_tvalid or ref_in_tready is high on the disabled channel");
      if (pix_out_tvalid) begin
        if (final_seen)
          fail("pix_out_tvalid after the last line of the burst");
        if (output_beat == 0) begin
          // the first line sent is the first to leave, and sets the latency
          if (output_lines == 0) begin
            latency = cycle - start_edge[0];
            if (sent_lines == 0 || latency <= 0 || latency > MaxLatency)
              fail($sformatf("the first output line starts %0d cycles after the first input line", latency));
          end
          line_index = -1;
          for (int index = sent_lines - 1; index >= 0 && line_index < 0; index--)
            if (start_edge[index] == cycle - latency)
              line_index = index;
          if (line_index < 0)
            fail($sformatf("output line %0d starts with no input line %0d cycles before", output_lines, latency));
          if (disable_acknowledged >= 0 && start_edge[line_index] > disable_acknowledged)
            fail($sformatf("output line %0d started at pix_in at %0d, after the disable was acknowledged at %0d",
                           output_lines, start_edge[line_index], disable_acknowledged));
        end
        user = 16'h6000;
        user[15] = output_beat == 0;
        data = output_beat == 0 || start_whole[line_index] ? pixels_of(start_edge[line_index] + output_beat) : '0;
        if ($isunknown({pix_out_tdata, pix_out_tuser, pix_out_tlast}))
          fail($sformatf("output line %0d beat %0d has unknown bits", output_lines, output_beat));
        if (pix_out_tuser !== user)
          fail($sformatf("output line %0d beat %0d: tuser %04h, expected %04h", output_lines, output_beat,
                         pix_out_tuser, user));
        if (check_data && pix_out_tdata !== data)
          fail($sformatf("output line %0d beat %0d: tdata %08h, expected %08h", output_lines, output_beat,
                         pix_out_tdata, data));
        output_beat++;
        if (pix_out_tlast) begin
          last_length = output_beat;
          if (output_beat == LineBeats) begin
            if (!start_whole[line_index] && !stream_ended)
              fail($sformatf("output line %0d has %0d beats while the burst runs", output_lines, output_beat));
            final_seen = !start_whole[line_index];
          end else if (output_beat != short_length)
            fail($sformatf("output line %0d has %0d beats, expected %0d or %0d", output_lines, output_beat,
                           short_length, LineBeats));
          output_beat = 0;
          output_lines++;
        end else if (output_beat == LineBeats) begin
          fail($sformatf("output line %0d has no TLAST on beat %0d", output_lines, LineBeats - 1));
        end
      end else begin
        if (output_beat != 0)
          fail($sformatf("pix_out_tvalid fell at beat %0d of output line %0d", output_beat, output_lines));
        if (pix_out_tdata !== '0 || pix_out_tuser !== '0 || pix_out_tlast !== 1'b0)
          fail("pix_out_tdata, tuser or tlast not zero while pix_out_tvalid is low");
      end
    end
  end

  // Enable, then short lines back to back, and CONTROL = 0 written 750 cycles
  // later. The line running at the disable ignores the starts in its padding
  // and leaves pix_out whole, and nothing follows it.
  task automatic run_disable();
    int stream_start;
    logic [31:0] count;
    short_length = stuck ? 2 : 1;
    $display("run disable, %0d-beat lines back to back", short_length);
    checking = 1'b1;
    write_register(Control, 32'h1);
    repeat (10) @(negedge clk);
    burst = 1'b1;
    stream_start = cycle;
    while (cycle < stream_start + 750)
      @(negedge clk);
    write_register(Control, 32'h0);
    disable_acknowledged = cycle;
    stream_ended = 1'b1;
    $display("disable acknowledged after %0d reg_clk cycles", ack_waited);
    repeat (LineBeats + 2 * MaxLatency) @(negedge clk);
    if (!final_seen)
      fail($sformatf("no whole line left pix_out after the disable (last line %0d beats)", last_length));
    burst = 1'b0;
    repeat (20) @(negedge clk);
    read_register(LineCount, count);
    if (count != output_lines)
      fail($sformatf("LINE_COUNT reads %0d, but %0d lines left pix_out", count, output_lines));
    check_register(Control, 32'hFFFF_FFFF, 32'h0, "CONTROL after the disable");
  endtask

  // A STATUS clear in the same traffic. The framing errors go on, so the
  // bits are set again; after the stream stops and the last line has run
  // its 2,048 cycles, a clear leaves STATUS at zero.
  task automatic run_status();
    int stream_start;
    $display("run status, one-beat lines back to back");
    checking = 1'b1;
    write_register(Control, 32'h1);
    repeat (10) @(negedge clk);
    burst = 1'b1;
    stream_start = cycle;
    while (cycle < stream_start + 750)
      @(negedge clk);
    write_register(Status, 32'h7);
    $display("STATUS clear acknowledged after %0d reg_clk cycles", ack_waited);
    check_register(Status, 32'h5, 32'h5, "STATUS in the traffic");
    burst = 1'b0;
    stream_ended = 1'b1;
    repeat (LineBeats + 2 * MaxLatency) @(negedge clk);
    write_register(Status, 32'h7);
    check_register(Status, 32'hFFFF_FFFF, 32'h0, "STATUS after a clear with the stream stopped");
    check_register(Control, 32'hFFFF_FFFF, 32'h1, "CONTROL");
  endtask

  // A SEARCH write held by a line start meets a register-port reset. The
  // port's reset acts at reg_clk edge P3 (two synchronizer edges after the
  // reg_clk edge P1 that takes the request), and the line is timed so that
  // its hold ends at the first clk edge after P3, while the core's
  // synchronized request is still high. No register but SEARCH may change.
  task automatic run_port_reset();
    realtime request_time;
    realtime reset_acts;
    int first_edge;
    int line_edge;
    logic [31:0] value;
    $display("run port_reset, SEARCH write held by a line start, then reg_rst_n");
    checking = 1'b1;
    write_register(Control, 32'h1);
    write_register(Deblur, 32'h0000_0321);
    write_register(DeblurSide, 32'h0054_0FA1);

    // plan from a reg_clk falling edge six cycles ahead, so the line can start
    // ahead of the request
    check_data = 1'b0;
    first_edge = -1;
    while (first_edge < 0) begin
      @(negedge reg_clk);
      request_time = $realtime + 60ns;
      reset_acts = request_time + 25ns;
      first_edge = edge_after(reset_acts);
    end
    line_edge = first_edge - HoldEnd;
    $display("line at edge %0d, port reset at %0.3f ns, first clk edge after it %0d", line_edge, reset_acts / 1ns,
             first_edge);
    whole_beat = 0;
    whole_start = line_edge;
    while ($realtime < request_time - 5ns)
      @(negedge clk);
    @(negedge reg_clk);
    if ($realtime != request_time)
      fail("the request could not be raised at its planned reg_clk edge");
    if (start_edge[sent_lines - 1] != line_edge)
      fail("the line did not start at its planned edge");

    // write request and port reset in the same reg_clk cycle
    reg_write = 1'b1;
    reg_addr = Search;
    reg_wdata = 32'h0000_0003;
    reg_req = 1'b1;
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    @(posedge reg_clk);
    @(posedge reg_clk);
    if ($realtime != reset_acts)
      fail("the port reset did not act at its planned reg_clk edge");
    if (cycle + 1 != first_edge)
      fail($sformatf("the first clk edge after the port reset is %0d, planned %0d", cycle + 1, first_edge));
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);

    // wait for the line to leave pix_out, then read back every register
    while (output_lines < 1)
      @(negedge clk);
    repeat (20) @(negedge clk);
    check_register(Control, 32'hFFFF_FFFF, 32'h1, "CONTROL after the port reset");
    check_register(Status, 32'hFFFF_FFFF, 32'h4, "STATUS after the port reset");
    read_register(Search, value);
    if (value != SearchReset && value != 32'h0000_0003)
      fail($sformatf("SEARCH reads %08h, neither its old value %08h nor the write's 00000003", value, SearchReset));
    check_register(Deblur, 32'hFFFF_FFFF, 32'h0000_0321, "DEBLUR after the port reset");
    check_register(DeblurSide, 32'hFFFF_FFFF, 32'h0054_0FA1, "DEBLUR_SIDE after the port reset");
    check_register(LineCount, 32'hFFFF_FFFF, 32'd1, "LINE_COUNT after the port reset");
    if (output_lines != 1 || last_length != LineBeats)
      fail($sformatf("%0d output lines, the last of %0d beats; expected one whole line", output_lines,
                     last_length));
  endtask

  // A read of LINE_COUNT, which counts one line a cycle in the burst, meets a
  // core reset while its acknowledge returns. The core's acknowledge rises at
  // the third clk edge after the reg_clk edge P1 that takes the request, and
  // reaches the port's synchronizer at P2. With +at=ack rst_n is registered
  // low two clk edges after the acknowledge rose; with +at=sample, late
  // enough that the repeated read after the reset reloads the read data at
  // the last clk edge before P4, where the port samples it.
  localparam int CoreRestart = 8;

  task automatic run_core_reset();
    logic [31:0] reference_value;
    logic [31:0] value;
    realtime raised;
    int reference_edge;
    int request_edge;
    int reset_edge;
    int expected;
    $display("run core_reset, reset at %s", moment);
    write_register(Control, 32'h1);
    repeat (10) @(negedge clk);
    burst = 1'b1;
    repeat (750) @(negedge clk);

    // a plain read gives the count at a known edge
    @(negedge reg_clk);
    reference_edge = edge_after($realtime + 15ns);
    read_register(LineCount, reference_value);

    // the read under test, its reset planned from the reg_clk edges
    repeat (3) @(negedge reg_clk);
    raised = $realtime + 10ns;
    request_edge = edge_after(raised + 5ns);
    if (moment == "sample")
      reset_edge = edge_after(raised + 35ns) - 1 - CoreRestart;
    else
      reset_edge = request_edge + 2 + 2;
    if (request_edge < 0 || reset_edge < 0)
      fail("the reset could not be planned away from a reg_clk edge");
    expected = int'(reference_value) + request_edge - reference_edge;
    fork
      begin
        while (cycle + 1 < reset_edge)
          @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
      access(1'b0, LineCount, '0, AckLimit, value);
    join
    $display("read with core reset: %08h, count at the request %0d", value, expected);
    if (value != 0 && (int'(value) < expected - 2 || int'(value) > expected + 2))
      fail($sformatf("LINE_COUNT read across the core reset returned %08h, neither 0 nor about %0d", value,
                     expected));
    burst = 1'b0;
    repeat (20) @(negedge clk);
    check_register(LineCount, 32'hFFFF_FFFF, 32'd0, "LINE_COUNT after the core reset");
    check_register(Control, 32'hFFFF_FFFF, 32'd0, "CONTROL after the core reset");
  endtask

  // Settings written on the channel as it comes out of reset, disabled, with
  // a start of line on every beat. The ingress takes none of these starts, so
  // no write may be held for them and nothing leaves pix_out.
  task automatic run_disabled_write();
    int stream_start;
    if (stuck)
      $display("run disabled_write, TUSER on every beat of the disabled channel");
    else
      $display("run disabled_write, one-beat lines back to back on the disabled channel");
    checking = 1'b1;
    output_quiet = 1'b1;
    check_register(Control, 32'hFFFF_FFFF, 32'h0, "CONTROL after reset");
    burst = 1'b1;
    stream_start = cycle;
    while (cycle < stream_start + 500)
      @(negedge clk);

    // one write of each kind of setting
    write_register(Deblur, 32'h0000_0384);
    $display("DEBLUR write acknowledged after %0d reg_clk cycles", ack_waited);
    write_register(DeblurSide, 32'h0FE0_0070);
    $display("DEBLUR_SIDE write acknowledged after %0d reg_clk cycles", ack_waited);
    write_register(Search, 32'h0010_00F0);
    $display("SEARCH write acknowledged after %0d reg_clk cycles", ack_waited);
    write_register(InterpolatorB5, 32'h0F05_0A3C);
    $display("INTERP_B[5] write acknowledged after %0d reg_clk cycles", ack_waited);

    // read back in the same traffic
    check_register(Deblur, 32'hFFFF_FFFF, 32'h0000_0384, "DEBLUR on the disabled channel");
    check_register(DeblurSide, 32'hFFFF_FFFF, 32'h0FE0_0070, "DEBLUR_SIDE on the disabled channel");
    check_register(Search, 32'hFFFF_FFFF, 32'h0010_00F0, "SEARCH on the disabled channel");
    check_register(InterpolatorB5, 32'hFFFF_FFFF, 32'h0F05_0A3C, "INTERP_B[5] on the disabled channel");
    check_register(LineCount, 32'hFFFF_FFFF, 32'd0, "LINE_COUNT on the disabled channel");
    check_register(Status, 32'hFFFF_FFFF, 32'h0, "STATUS on the disabled channel");
    check_register(Control, 32'hFFFF_FFFF, 32'h0, "CONTROL on the disabled channel");
    if (output_lines != 0)
      fail($sformatf("%0d lines left pix_out on the disabled channel", output_lines));
  endtask

  // Reset, then the run
  initial begin : run_sequence
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
      fail("no +test=<run> given");
    end
    void'($value$plusargs("at=%s", moment));
    stuck = $test$plusargs("stuck");
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);

    case (test)
      "disable": run_disable();
      "status": run_status();
      "port_reset": run_port_reset();
      "core_reset": run_core_reset();
      "disabled_write": run_disabled_write();
      default: fail("unknown run");
    endcase
    check_normal_access();

    $display("%0d output lines checked, latency %0d cycles", output_lines, latency);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
