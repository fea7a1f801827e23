// Reference ring: four line slots of two SRAMs each (even and odd words of a line).
// The reference stream writes the next reference line into its slot while the three lines of the
// live line are read at each window's seed, two words a cycle for three cycles. The read words
// land in a buffer, which is aligned to the seed on the window's first pair and shifted two pixels
// a cycle towards the correlator. Window 0 is read ahead and waits in the buffer until the line starts.
// A line that starts by cutting a broken line short has no reference, and the ring decides for it
// at its start and frees the cut line's slot there, so the line numbering never slips.
module jdc_reference_ring #(
  parameter int LAGS = 5
) (
  input  logic                      clk,
  input  logic                      reset,
`ifdef JDC_1250
  input  logic                      gate_reset,
`endif
  input  logic                      scan_en,

  input  logic                      enable,
  input  logic                      enable_start,

  input  logic                      line_valid,
  input  logic                      line_cut,
  input  logic [10:0]               line_beat,
`ifdef JDC_1250
  input  logic                      line_begin,
`endif

  input  logic                      stream_taken,
  input  logic [127:0]              stream_data,
  input  logic                      stream_last,
  input  logic                      stream_ready,
  output logic                      stream_ready_next,

  input  logic                      read_request,
  input  logic [6:0]                read_window,
  input  logic [6:0]                read_seed,
  input  logic [9:0]                read_even_address,
  input  logic [9:0]                read_odd_address,
  input  logic [2:0]                read_offset,
  input  logic                      read_odd_first,

  output logic [3*(LAGS+1)*8-1:0]   reference_bytes,
  output logic [6:0]                reference_seed,
  output logic                      reference_missing,
  output logic [7:0]                reference_line_tag,
  output logic                      reference_first_line,

  output logic                      reference_framing_error,
  output logic                      no_reference_line
);

  localparam int SPAN = LAGS + 31;
  localparam int BUFFER_BYTES = 48;

  // ---------------------------------------------------------------------------
  // Line timing from the ingress
  // ---------------------------------------------------------------------------

  logic line_start;
  logic cut_start;
  logic window_start;
  logic window0_time;
  logic release_time;
  logic quiet_next;

`ifdef JDC_1250
  // the ingress's own start register, which saves the beat compare
  assign line_start   = line_begin;
`else
  assign line_start   = line_valid && (line_beat == 11'd0);
`endif
  assign cut_start    = line_valid && line_cut;
  assign window_start = line_valid && (line_beat[3:0] == 4'd0);

`ifdef JDC_1250
  logic window0_ahead;

  // Window 0 of the next line is sampled by the SRAMs at cycle 2045 of this line.
  // Beat 2042 follows beat 2041 unless a new line cuts the old one short, so the
  // compare is made a cycle early to keep it off the SRAM input paths.
  always_ff @(posedge clk) begin
    if (reset) begin
      window0_ahead <= 1'b0;
    end else begin
      window0_ahead <= line_valid && (line_beat == 11'd2041);
    end
  end

  assign window0_time = window0_ahead && !line_cut;

  // The last pair of window 127 is sampled at cycle 2031, so the slot it read is free from 2032.
  assign release_time = line_valid && (line_beat == 11'd2027);
`else
  // Window 0 of the next line is sampled by the SRAMs at cycle 2044 of this line.
  assign window0_time = line_valid && (line_beat == 11'd2042);

  // The last pair of window 127 is sampled at cycle 2030, so the slot it read is free from 2031.
  assign release_time = line_valid && (line_beat == 11'd2027);
`endif

  // TREADY stays low for the beats that would be taken at cycles 2036 to 2043.
  assign quiet_next = line_valid && (line_beat >= 11'd2033) && (line_beat <= 11'd2040);

  // ---------------------------------------------------------------------------
  // Reference stream and writes
  // ---------------------------------------------------------------------------

  logic         taken_enable;
  logic         taken_enable_start;
  logic         writing;
  logic         completes;
  logic         early_last;
  logic [8:0]   write_count;
  logic [8:0]   write_count_next;
  logic         discarding;
  logic         discarding_next;
  logic [1:0]   write_slot;
  logic [15:0]  write_room;
  logic [15:0]  write_room_next;
  logic         release_slot;
  logic         line_open;
  logic         last_due;

  logic [127:0] beat_data;
  logic         beat_write;
  logic [7:0]   beat_address;
  logic         beat_odd;
  logic [1:0]   beat_slot;
  logic         beat_completes;

  // A beat reaches the ring one cycle after the port took it, so it is handled
  // with the enable of the cycle in which it was taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_enable       <= 1'b0;
      taken_enable_start <= 1'b0;
    end else begin
      taken_enable       <= enable;
      taken_enable_start <= enable_start;
    end
  end

  assign writing    = stream_taken && taken_enable && !taken_enable_start && !discarding;
  assign completes  = writing && (write_count == 9'd511);
  assign early_last = writing && stream_last && (write_count != 9'd511);

  // position in the line, also counted for a line drained after a disable
  always_comb begin
    write_count_next = write_count;
    discarding_next  = discarding;
    if (taken_enable_start) begin
      write_count_next = 9'd0;
      discarding_next  = 1'b0;
    end else if (stream_taken) begin
      if (discarding) begin
        discarding_next = !stream_last;
      end else if (write_count == 9'd511) begin
        write_count_next = 9'd0;
        discarding_next  = !stream_last;
      end else if (stream_last) begin
        write_count_next = 9'd0;
      end else begin
        write_count_next = write_count + 9'd1;
      end
    end
  end

  // lines that may be written before a slot is released
  always_comb begin
    write_room_next = write_room;
    if (taken_enable_start) begin
      write_room_next = 16'd4;
    end else if (release_slot && !completes && (write_room != 16'hFFFF)) begin
      write_room_next = write_room + 16'd1;
    end else if (completes && !release_slot) begin
      write_room_next = write_room - 16'd1;
    end
  end

  // TREADY is registered, so it is decided before the ring knows whether the beat
  // offered now is taken. That beat counts as taken: when it may be the 512th, the
  // next line needs a slot of its own before TREADY stays high.
  assign line_open = (write_count_next != 9'd0) || discarding_next;
  assign last_due  = stream_ready && !discarding_next && (write_count_next == 9'd511);

`ifdef JDC_1250
  logic room_beyond_one;
  logic room_left;

  // the room compared before the count moves, so the adder stays off the TREADY path
  always_comb begin
    if (taken_enable_start) begin
      room_beyond_one = 1'b1;
      room_left       = 1'b1;
    end else if (release_slot && !completes) begin
      room_beyond_one = write_room != 16'd0;
      room_left       = 1'b1;
    end else if (completes && !release_slot) begin
      room_beyond_one = (write_room > 16'd2) || (write_room == 16'd0);
      room_left       = write_room != 16'd1;
    end else begin
      room_beyond_one = write_room > 16'd1;
      room_left       = write_room != 16'd0;
    end
  end

  always_comb begin
    if (enable_start) begin
      stream_ready_next = enable && !quiet_next;
    end else if (!enable) begin
      stream_ready_next = line_open && !last_due;
    end else if (last_due) begin
      stream_ready_next = room_beyond_one && !quiet_next;
    end else begin
      stream_ready_next = room_left && !quiet_next;
    end
  end
`else
  always_comb begin
    if (enable_start) begin
      stream_ready_next = enable && !quiet_next;
    end else if (!enable) begin
      stream_ready_next = line_open && !last_due;
    end else if (last_due) begin
      stream_ready_next = (write_room_next > 16'd1) && !quiet_next;
    end else begin
      stream_ready_next = (write_room_next != 16'd0) && !quiet_next;
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      write_count             <= 9'd0;
      discarding              <= 1'b0;
      write_slot              <= 2'd0;
      write_room              <= 16'd4;
      reference_framing_error <= 1'b0;
    end else begin
      write_count             <= write_count_next;
      discarding              <= discarding_next;
      write_room              <= write_room_next;
      reference_framing_error <= early_last || (completes && !stream_last);

      if (taken_enable_start) begin
        write_slot <= 2'd0;
      end else if (completes) begin
        write_slot <= write_slot + 2'd1;
      end
    end
  end

  // the beat is written one cycle after the ring sees it
  always_ff @(posedge clk) begin
    beat_data    <= stream_data;
    beat_address <= write_count[8:1];
    beat_odd     <= write_count[0];
    beat_slot    <= write_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_write     <= 1'b0;
      beat_completes <= 1'b0;
    end else begin
      beat_write     <= writing;
      beat_completes <= completes;
    end
  end

  // ---------------------------------------------------------------------------
  // Line decisions and slot selection
  // ---------------------------------------------------------------------------

  logic               epoch_line;
  logic               pending_first;
  logic               decided;
  logic               released;
  logic [7:0]         next_tag;
  logic [1:0]         next_slot;
  logic signed [15:0] lead;
  logic signed [15:0] lead_next;
  logic               lead_ready;

  logic               upcoming_reference;
  logic [7:0]         upcoming_tag;
  logic               upcoming_first;
  logic               current_reference;
  logic [7:0]         current_tag;
  logic               current_first;

  logic               hold_valid;
  logic [6:0]         hold_seed;
  logic [9:0]         hold_even;
  logic [9:0]         hold_odd;
  logic [2:0]         hold_offset;
  logic               hold_odd_first;

  logic [1:0]         read_pair;
  logic               buffer_ready;

  logic               first_time;
  logic               line_decision;
  logic               start_undecided;
  logic               issue_window0;
  logic               issue_window;
  logic               issue_continue;
  logic               start_reference;
  logic [7:0]         start_tag;
  logic               start_first;

  logic [1:0]         lane_slot [3];
  logic [1:0]         new_lane_slot [3];
  logic [3:0]         slot_read;
  logic [3:0]         new_slot_read;
  logic [3:0]         slot_read_now;

  // a line cut before cycle 2027 frees its slot at the cut, after its last read
  assign release_slot    = (release_time || (cut_start && !released)) && epoch_line && !current_first;
  // The first window-0 read after enable may go out while a line of the old
  // epoch runs, since back-to-back lines leave no idle cycle; only a line
  // start, which decides by itself, holds it off
  assign first_time      = pending_first && hold_valid && lead_ready && !line_start && (read_pair == 2'd0);
  assign start_undecided = line_start && !decided;
  assign line_decision   = (window0_time && epoch_line && !pending_first) || first_time || start_undecided;

  assign issue_window0  = (window0_time && epoch_line && !pending_first && lead_ready && hold_valid) || first_time;
  assign issue_window   = read_request && (read_window != 7'd0) && current_reference && epoch_line && !line_start;
  assign issue_continue = read_pair != 2'd0;

  assign start_reference = !start_undecided && !cut_start && upcoming_reference && buffer_ready;
  assign start_tag       = start_undecided ? next_tag : upcoming_tag;
  assign start_first     = start_undecided ? pending_first : upcoming_first;

  // line y reads reference lines y-1, y and y+1, and line 0 reads line 0 twice
  assign new_lane_slot[0] = pending_first ? 2'd0 : next_slot - 2'd1;
  assign new_lane_slot[1] = next_slot;
  assign new_lane_slot[2] = next_slot + 2'd1;

  always_comb begin
    new_slot_read = 4'd0;
    for (int v = 0; v < 3; v++) begin
      new_slot_read[new_lane_slot[v]] = 1'b1;
    end
  end

  assign slot_read_now = issue_window0 ? new_slot_read : slot_read;

  always_comb begin
    lead_next = lead;
    if (beat_completes && !line_decision && (lead != 16'sh7FFF)) begin
      lead_next = lead + 16'sd1;
    end else if (line_decision && !beat_completes && (lead != -16'sh8000)) begin
      lead_next = lead - 16'sd1;
    end
  end

`ifdef JDC_1250
  logic lead_ready_next;

  // lead_ready compared before the count moves, since line_decision comes late
  always_comb begin
    if (beat_completes && !line_decision) begin
      lead_ready_next = lead >= 16'sd1;
    end else if (line_decision && !beat_completes) begin
      lead_ready_next = lead >= 16'sd3;
    end else begin
      lead_ready_next = lead >= 16'sd2;
    end
  end

`endif
  always_ff @(posedge clk) begin
    if (reset || enable_start) begin
      epoch_line         <= 1'b0;
      pending_first      <= 1'b1;
      decided            <= 1'b0;
      released           <= 1'b0;
      next_tag           <= 8'd0;
      next_slot          <= 2'd0;
      lead               <= 16'sd0;
      lead_ready         <= 1'b0;
      upcoming_reference <= 1'b0;
      upcoming_tag       <= 8'd0;
      upcoming_first     <= 1'b1;
      current_reference  <= 1'b0;
      current_tag        <= 8'd0;
      current_first      <= 1'b1;
      hold_valid         <= 1'b0;
      no_reference_line  <= 1'b0;
      slot_read          <= 4'd0;
      for (int v = 0; v < 3; v++) begin
        lane_slot[v] <= 2'd0;
      end
    end else begin
      lead       <= lead_next;
`ifdef JDC_1250
      lead_ready <= lead_ready_next;
`else
      lead_ready <= lead_next >= 16'sd2;
`endif

      // decision for the next live line
      if (line_decision) begin
        pending_first      <= 1'b0;
        next_tag           <= next_tag + 8'd1;
        next_slot          <= next_slot + 2'd1;
        upcoming_reference <= issue_window0;
        upcoming_tag       <= next_tag;
        upcoming_first     <= pending_first;
      end
      if (issue_window0) begin
        slot_read <= new_slot_read;
        for (int v = 0; v < 3; v++) begin
          lane_slot[v] <= new_lane_slot[v];
        end
      end

      if (line_start) begin
        decided <= 1'b0;
      end else if (line_decision) begin
        decided <= 1'b1;
      end
      if (line_start) begin
        released <= 1'b0;
      end else if (release_time) begin
        released <= 1'b1;
      end

      // start of the live line
      no_reference_line <= line_start && !start_reference;
      if (line_start) begin
        epoch_line        <= 1'b1;
        current_reference <= start_reference;
        current_tag       <= start_tag;
        current_first     <= start_first;
      end

      // window-0 request waits here until its read
      if (read_request && (read_window == 7'd0)) begin
        hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_request && (read_window == 7'd0)) begin
      hold_seed      <= read_seed;
      hold_even      <= read_even_address;
      hold_odd       <= read_odd_address;
      hold_offset    <= read_offset;
      hold_odd_first <= read_odd_first;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  logic        read_active;
  logic [9:0]  read_even_now;
  logic [9:0]  read_odd_now;
  logic [9:0]  read_even_next;
  logic [9:0]  read_odd_next;
  logic [127:0] sram_read_data [4][2];

`ifdef JDC_1250
  logic [9:0]  read_even_last;
  logic [9:0]  read_odd_last;

  // next address pair, added after the register to keep the adder off the issue path
  assign read_even_next = read_even_last + 10'd1;
  assign read_odd_next  = read_odd_last + 10'd1;

`endif
  assign read_active = issue_continue || issue_window0 || issue_window;

  always_comb begin
    if (issue_continue) begin
      read_even_now = read_even_next;
      read_odd_now  = read_odd_next;
    end else if (issue_window0) begin
      read_even_now = hold_even;
      read_odd_now  = hold_odd;
    end else begin
      read_even_now = read_even_address;
      read_odd_now  = read_odd_address;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
`ifdef JDC_1250
    // write data of both SRAMs of the slot, clocked only for the slot's beats
    logic         slot_written;
    logic         data_clock;
    logic [127:0] slot_data;

    assign slot_written = beat_write && (beat_slot == s);

    jdc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (slot_written || gate_reset),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      slot_data <= beat_data;
    end

`endif
    for (genvar o = 0; o < 2; o++) begin : g_parity
      logic       write_here;
      logic       read_here;
      logic [7:0] address;

      assign write_here = beat_write && (beat_slot == s) && (beat_odd == (o == 1));
      assign read_here  = read_active && slot_read_now[s];
      assign address    = write_here ? beat_address : ((o == 1) ? read_odd_now[7:0] : read_even_now[7:0]);

`ifdef JDC_1250
      // The grade registers every SRAM input to meet 800 ps. Reads and writes
      // pass the same register, so the macro sees both one cycle later.
      logic       sram_enable;
      logic       sram_write;
      logic [7:0] sram_address;

      // no reset needed, since every source is low from the first reset edge
      always_ff @(posedge clk) begin
        sram_enable  <= write_here || read_here;
        sram_write   <= write_here;
        sram_address <= address;
      end

      jdc_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (slot_data),
        .read_data  (sram_read_data[s][o])
      );
`else
      jdc_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (write_here || read_here),
        .write      (write_here),
        .address    (address),
        .write_data (beat_data),
        .read_data  (sram_read_data[s][o])
      );
`endif
    end
  end

  // ---------------------------------------------------------------------------
  // Read sequence and buffer
  // ---------------------------------------------------------------------------

  logic        read_odd_first_q;
  logic        read_for_window0;
  logic        capture_active;
  logic [1:0]  capture_pair;
  logic        capture_even_ok;
  logic        capture_odd_ok;
  logic [6:0]  buffer_seed;
  logic [2:0]  buffer_offset;

`ifdef JDC_1250
  // read state at the SRAM input registers, one cycle ahead of the capture
  logic        sram_active;
  logic [1:0]  sram_pair;
  logic        sram_even_ok;
  logic        sram_odd_ok;
  logic        sram_odd_first;
  logic        sram_window0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pair      <= 2'd0;
      sram_active    <= 1'b0;
      sram_pair      <= 2'd0;
      capture_active <= 1'b0;
      capture_pair   <= 2'd0;
    end else begin
      sram_active    <= read_active;
      capture_active <= sram_active;
      if (issue_continue) begin
        read_pair <= (read_pair == 2'd2) ? 2'd0 : read_pair + 2'd1;
        sram_pair <= read_pair;
      end else if (read_active) begin
        read_pair <= 2'd1;
        sram_pair <= 2'd0;
      end
      if (sram_active) begin
        capture_pair <= sram_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_active) begin
      read_even_last <= read_even_now;
      read_odd_last  <= read_odd_now;
      sram_even_ok   <= read_even_now[9:8] == 2'd0;
      sram_odd_ok    <= read_odd_now[9:8] == 2'd0;
    end
    if (read_active && !issue_continue) begin
      sram_odd_first <= issue_window0 ? hold_odd_first : read_odd_first;
      sram_window0   <= issue_window0;
      buffer_seed    <= issue_window0 ? hold_seed : read_seed;
      buffer_offset  <= issue_window0 ? hold_offset : read_offset;
    end

    if (sram_active) begin
      capture_even_ok <= sram_even_ok;
      capture_odd_ok  <= sram_odd_ok;
    end
    if (sram_active && (sram_pair == 2'd0)) begin
      read_odd_first_q <= sram_odd_first;
      read_for_window0 <= sram_window0;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pair      <= 2'd0;
      capture_active <= 1'b0;
      capture_pair   <= 2'd0;
    end else begin
      capture_active <= read_active;
      if (issue_continue) begin
        read_pair    <= (read_pair == 2'd2) ? 2'd0 : read_pair + 2'd1;
        capture_pair <= read_pair;
      end else if (read_active) begin
        read_pair    <= 2'd1;
        capture_pair <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_active) begin
      read_even_next  <= read_even_now + 10'd1;
      read_odd_next   <= read_odd_now + 10'd1;
      capture_even_ok <= read_even_now[9:8] == 2'd0;
      capture_odd_ok  <= read_odd_now[9:8] == 2'd0;
    end
    if (read_active && !issue_continue) begin
      read_odd_first_q <= issue_window0 ? hold_odd_first : read_odd_first;
      read_for_window0 <= issue_window0;
      buffer_seed      <= issue_window0 ? hold_seed : read_seed;
      buffer_offset    <= issue_window0 ? hold_offset : read_offset;
    end
  end
`endif

  // each pair of the buffer has its own clock gate
  logic [3*6*64-1:0] buffer_bits;

`ifdef JDC_1250
  // slot of each lane decoded one-hot before the first capture
  logic [3:0] lane_select [3];

  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      lane_select[v] <= 4'd1 << lane_slot[v];
    end
  end

`endif
  for (genvar i = 0; i < 3; i++) begin : g_pair
    localparam int FIRST = 2 * i;

    logic pair_clock;

`ifdef JDC_1250
    jdc_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      ((capture_active && (capture_pair == i)) || gate_reset),
      .test_enable (scan_en),
      .gated_clk   (pair_clock)
    );
`else
    jdc_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      ((capture_active && (capture_pair == i)) || reset),
      .test_enable (scan_en),
      .gated_clk   (pair_clock)
    );
`endif

    for (genvar v = 0; v < 3; v++) begin : g_lane
      logic [127:0] even_data;
      logic [127:0] odd_data;
      logic [63:0]  even_bytes;
      logic [63:0]  odd_bytes;

`ifdef JDC_1250
      always_comb begin
        even_data = 128'd0;
        odd_data  = 128'd0;
        for (int s = 0; s < 4; s++) begin
          even_data = even_data | ({128{lane_select[v][s]}} & sram_read_data[s][0]);
          odd_data  = odd_data | ({128{lane_select[v][s]}} & sram_read_data[s][1]);
        end
      end
`else
      assign even_data = sram_read_data[lane_slot[v]][0];
      assign odd_data  = sram_read_data[lane_slot[v]][1];
`endif

      for (genvar n = 0; n < 8; n++) begin : g_byte
        assign even_bytes[n*8 +: 8] = even_data[n*16+8 +: 8];
        assign odd_bytes[n*8 +: 8]  = odd_data[n*16+8 +: 8];
      end

      logic [63:0] first_word;
      logic [63:0] second_word;

      always_ff @(posedge pair_clock) begin
        if (read_odd_first_q) begin
          first_word  <= capture_odd_ok ? odd_bytes : 64'd0;
          second_word <= capture_even_ok ? even_bytes : 64'd0;
        end else begin
          first_word  <= capture_even_ok ? even_bytes : 64'd0;
          second_word <= capture_odd_ok ? odd_bytes : 64'd0;
        end
      end

      assign buffer_bits[(v*6+FIRST)*64 +: 64]   = first_word;
      assign buffer_bits[(v*6+FIRST+1)*64 +: 64] = second_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || enable_start || line_start) begin
      buffer_ready <= 1'b0;
    end else if (read_active && !issue_continue) begin
      buffer_ready <= 1'b0;
    end else if (capture_active && (capture_pair == 2'd2) && read_for_window0) begin
      buffer_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment and fan-out to the correlator
  // ---------------------------------------------------------------------------

  logic [7:0] buffer_byte [3][BUFFER_BYTES];
  logic [7:0] shift_byte [3][SPAN];
  logic       load_missing;

  for (genvar v = 0; v < 3; v++) begin : g_unpack
    for (genvar b = 0; b < BUFFER_BYTES; b++) begin : g_byte
      assign buffer_byte[v][b] = buffer_bits[(v*BUFFER_BYTES+b)*8 +: 8];
    end
  end

  assign load_missing = line_start ? !start_reference : !current_reference;

`ifdef JDC_1250
  // The alignment select is decoded one-hot in the cycle after the read starts,
  // well before the window start, to keep a binary select's fan-out off the load.
  logic [7:0] align_select;
  logic [7:0] aligned_byte [3][SPAN];

  always_ff @(posedge clk) begin
    align_select <= 8'd1 << buffer_offset;
  end

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      for (int b = 0; b < SPAN; b++) begin
        aligned_byte[v][b] = 8'd0;
        for (int n = 0; n < 8; n++) begin
          aligned_byte[v][b] = aligned_byte[v][b] | ({8{align_select[n]}} & buffer_byte[v][b + n]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      for (int b = 0; b < SPAN; b++) begin
        if (window_start) begin
          shift_byte[v][b] <= load_missing ? 8'd0 : aligned_byte[v][b];
        end else if (b + 2 < SPAN) begin
          shift_byte[v][b] <= shift_byte[v][b+2];
        end else begin
          shift_byte[v][b] <= 8'd0;
        end
      end
    end
  end
`else
  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      for (int b = 0; b < SPAN; b++) begin
        if (window_start) begin
          shift_byte[v][b] <= load_missing ? 8'd0 : buffer_byte[v][b + int'(buffer_offset)];
        end else if (b + 2 < SPAN) begin
          shift_byte[v][b] <= shift_byte[v][b+2];
        end else begin
          shift_byte[v][b] <= 8'd0;
        end
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (window_start) begin
      reference_seed       <= buffer_seed;
      reference_missing    <= load_missing;
      reference_line_tag   <= line_start ? start_tag : current_tag;
      reference_first_line <= line_start ? start_first : current_first;
    end
  end

  for (genvar v = 0; v < 3; v++) begin : g_out
    for (genvar b = 0; b <= LAGS; b++) begin : g_byte
      assign reference_bytes[(v*(LAGS+1)+b)*8 +: 8] = shift_byte[v][b];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Seed loop: from the edge that registers the last pair of window k at the correlator
  // to the edge at which the SRAMs sample the first address of window k+2.
  logic       loop_running;
  logic [4:0] loop_count;
  logic [6:0] loop_target;

`ifdef JDC_1250
  // The SRAMs sample a request one edge after the ring takes it, and their
  // data is registered one edge later. The grade counts to that register, so
  // that the SRAM read is inside the loop as the requirement counts it.
  logic       loop_read;
  logic       loop_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_read <= 1'b0;
      loop_data <= 1'b0;
    end else begin
      loop_read <= read_request && (read_window == loop_target);
      loop_data <= loop_read;
    end
  end

`endif
  always_ff @(posedge clk) begin
    if (reset) begin
      loop_running <= 1'b0;
      loop_count   <= 5'd0;
      loop_target  <= 7'd0;
    end else if (line_valid && (line_beat[3:0] == 4'd15) && (line_beat[10:4] <= 7'd125)) begin
      loop_running <= 1'b1;
      loop_count   <= 5'd0;
      loop_target  <= line_beat[10:4] + 7'd2;
    end else if (line_start) begin
      loop_running <= 1'b0;
    end else if (loop_running) begin
`ifdef JDC_1250
      if (loop_data) begin
`else
      if (read_request && (read_window == loop_target)) begin
`endif
        loop_running <= 1'b0;
      end
      if (loop_count != 5'd31) begin
        loop_count <= loop_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && loop_running) begin
      assert (loop_count < 5'd13)
      else $error("seed loop of window %0d longer than 13 cycles", loop_target);
    end
    if (!reset) begin
      assert (!(issue_continue && (issue_window0 || issue_window)))
      else $error("ring read requested while a window is still being read");
      assert (!(beat_write && read_active && slot_read_now[beat_slot]))
      else $error("ring write and read in the same slot");
    end
  end

`ifdef JDC_1250
  // signals that the grade computes ahead
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (line_start == (line_valid && (line_beat == 11'd0)))
      else $error("line start from the ingress disagrees with the line beat");
      assert (window0_time == (line_valid && (line_beat == 11'd2042)))
      else $error("window-0 time taken ahead disagrees with the line beat");
      assert (lead_ready == (lead >= 16'sd2))
      else $error("lead_ready disagrees with the line lead");
      assert (!(window_start && !load_missing) || (align_select == (8'd1 << buffer_offset)))
      else $error("window loaded before its alignment select was decoded");
      assert ((room_beyond_one == (write_room_next > 16'd1)) && (room_left == (write_room_next != 16'd0)))
      else $error("write room compares disagree with the next room");
      for (int v = 0; v < 3; v++) begin
        assert (!capture_active || (lane_select[v] == (4'd1 << lane_slot[v])))
        else $error("capture before the lane select of lane %0d was decoded", v);
      end
    end
  end

`endif
endmodule
