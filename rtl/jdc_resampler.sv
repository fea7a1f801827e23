// Resampler: the live line waits in the 64 x 64 line delay while its windows are
// measured, then each pair passes the 4-tap interpolator at its window's phase.
// A window's shift arrives at cycle 26 at the latest, so its first word is read
// at once from an address computed straight from the shift, and the rest of the
// window's words follow one a cycle, each one beat ahead of the pair that needs it.
// The line delay is a ring across lines with each line on a new word, so a line
// cut short keeps its words while the next one is written, and taps past the end
// of a line read as zero. Interpolated pairs leave at cycle 32 with their window's
// TUSER fields.
module jdc_resampler (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset,
`ifdef JDC_1250
  input  logic         gate_reset,
`endif
  input  logic         scan_en,

  input  logic         line_valid,
  input  logic         line_start,
  input  logic         line_odd,
  input  logic [31:0]  line_data,

  input  logic         window_valid,
  input  logic [10:0]  window_shift,
  input  logic [1:0]   window_offset,
  input  logic         window_no_reference,
  input  logic         window_low_quality,

  input  logic [767:0] interp_table,

  output logic         interp_valid,
  output logic         interp_start,
  output logic         interp_start_ahead,
  output logic         interp_first,
  output logic         interp_last,
  output logic [31:0]  interp_pixels,
  output logic [14:0]  interp_tuser,

  output logic         busy,
  output logic         start_in_flight
);

  // beat flags from cycle 2 to cycle 32
  logic [32:2] valid_stage;
  logic [32:2] start_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[31:2], line_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      start_stage <= '0;
    end else begin
      start_stage <= {start_stage[31:2], line_valid && line_start};
    end
  end

  assign busy            = |valid_stage;
  assign start_in_flight = line_valid && line_start || |start_stage[31:2];

  // Ring position of the next beat in pixels. Beats advance it by two, and a line
  // start rounds it up to a whole word.
  function automatic logic [7:0] next_position(input logic [7:0] position, input logic start);
    if (start && !position[1]) begin
      return position + 8'd4;
    end else begin
      return position + 8'd2;
    end
  endfunction

  // line delay writes, one word of four pixels every two beats
  logic [31:0] even_pair;
  logic [7:0]  write_position;
  logic        flush;
  logic        delay_write;
  logic [5:0]  delay_write_address;
  logic [63:0] delay_write_data;
  logic        delay_read;
  logic [5:0]  delay_read_address;
  logic [63:0] delay_read_data;

  always_ff @(posedge gated_clk) begin
    if (line_valid && !line_odd) begin
      even_pair <= line_data;
    end
  end

  // a line that ends on an even beat has its last word written as the next starts
  assign flush               = line_valid && line_start && !write_position[1];
  assign delay_write         = (line_valid && line_odd) || flush;
  assign delay_write_address = write_position[7:2];
  assign delay_write_data    = {line_odd ? line_data : 32'd0, even_pair};

  // reset one beat short of word 0, so the first line starts there
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_position <= 8'd254;
    end else if (line_valid) begin
      write_position <= next_position(write_position, line_start);
    end
  end

  jdc_sram_64x64 u_line_delay (
    .clk           (gated_clk),
    .write         (delay_write),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .read          (delay_read),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data)
  );

  // window result queue
  // Sixteen entries cover lines of a single beat one after another, whose
  // results arrive up to 15 cycles before their first pair needs them.
  logic [14:0] queue_entry [16];
  logic [3:0]  queue_read;
  logic [3:0]  queue_write;
  logic [4:0]  queue_count;
  logic [14:0] queue_head;
  logic [14:0] live_entry;
  logic [14:0] next_window;
  logic        window_take;
  logic        queue_push;

  assign live_entry  = {window_low_quality, window_no_reference, window_offset, window_shift};
  assign next_window = queue_count != 5'd0 ? queue_head : live_entry;
  assign queue_push  = window_valid && !(window_take && queue_count == 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read  <= 4'd0;
      queue_write <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (window_take && queue_count != 5'd0) begin
        queue_read <= queue_read + 4'd1;
      end
      if (queue_push && !(window_take && queue_count != 5'd0)) begin
        queue_count <= queue_count + 5'd1;
      end else if (!queue_push && window_take && queue_count != 5'd0) begin
        queue_count <= queue_count - 5'd1;
      end
    end
  end

  // The oldest entry waits in its own register, so the window's first read
  // address does not pass the 16-way select.
  always_ff @(posedge gated_clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= live_entry;
    end
    if (window_take && queue_count > 5'd1) begin
      queue_head <= queue_entry[queue_read + 4'd1];
    end else if (queue_push && (queue_count == 5'd0 || (window_take && queue_count == 5'd1))) begin
      queue_head <= live_entry;
    end
  end

  // the seed loop delivers every window's result by cycle 26, in order
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!window_take || queue_count != 5'd0 || window_valid)
        else $error("window result missing at cycle 26");
      assert (!queue_push || queue_count != 5'd16)
        else $error("window result queue overflow");
    end
  end

  // cycle 26: beat position, its place in the ring, and the window's first read
  logic [10:0] beat_26;
  logic [7:0]  ring_position_26;
  logic [3:0]  step_26;
  logic [6:0]  window_26;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_26          <= 11'd0;
      ring_position_26 <= 8'd254;
    end else if (valid_stage[25]) begin
      beat_26          <= start_stage[25] ? 11'd0 : beat_26 + 11'd1;
      ring_position_26 <= next_position(ring_position_26, start_stage[25]);
    end
  end

  assign step_26     = beat_26[3:0];
  assign window_26   = beat_26[10:4];
  assign window_take = valid_stage[26] && step_26 == 4'd0;

  // position of the first tap of the window's first pair: 32k + floor(-s/16) - 1
  logic signed [11:0] negated_shift;
  logic signed [7:0]  whole_offset;
  logic signed [13:0] first_position;
  logic [7:0]         first_address;

  assign negated_shift  = -$signed({next_window[10], next_window[10:0]});
  assign whole_offset   = negated_shift[11:4];
  assign first_position = $signed({1'b0, window_26, 5'd0}) + 14'(whole_offset) - 14'sd1;
  assign first_address  = ring_position_26 + 8'(whole_offset) - 8'd1;

  // window registers, cycle 27 to the end of the window
  logic signed [13:0] window_position;
  logic signed [7:0]  window_offset_pixels;
  logic [7:0]         window_address;
  logic [3:0]         window_phase;
  logic [14:0]        window_tuser;

  always_ff @(posedge gated_clk) begin
    if (window_take) begin
      window_position      <= first_position;
      window_offset_pixels <= whole_offset;
      window_address       <= first_address;
      window_phase    <= negated_shift[3:0];
      window_tuser    <= next_window;
    end
  end

  // read schedule: word 0 and 1 of the window first, then the upper word of
  // pair m one cycle before that pair is assembled
  logic [5:0] word_step;
  logic [5:0] window_word;

  assign window_word = window_address[7:2];

  always_comb begin
    if (step_26 == 4'd1) begin
      word_step = 6'd1;
    end else begin
      word_step = 6'({4'd0, window_address[1:0]} + {1'b0, step_26, 1'b0} + 6'd4) >> 2;
    end
  end

  assign delay_read         = valid_stage[26];
  assign delay_read_address = step_26 == 4'd0 ? first_address[7:2] : window_word + word_step;

  // read words held by their index modulo 4
  logic [1:0]  pending_slot;
  logic        pending_valid;
  logic [63:0] held_word [4];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= delay_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    pending_slot <= delay_read_address[1:0];
    if (pending_valid) begin
      held_word[pending_slot] <= delay_read_data;
    end
  end

  // cycle 27 to 28: tap position of the pair and the last beat of its line
  logic [3:0]         step_27;
  logic               first_27;
  logic               last_27;
  logic signed [13:0] position_28;
  logic [1:0]         slot_28;
  logic signed [7:0]  reach_28;
  logic [4:0]         end_distance_28;
  logic [3:0]         phase_28;
  logic               window_end_28;
  logic               first_28;
  logic               last_28;

  // A line ends before the first later beat that starts a line or is missing.
  // The taps reach 19 beats ahead, so we look 20 beats behind the pair. Taps
  // lie at a fixed distance from their pair within a window, so the end is
  // kept as a distance in beats and compared with the window's offset.
  logic        end_found;
  logic [4:0]  end_distance;

  always_comb begin
    end_found    = 1'b0;
    end_distance = 5'd0;
    for (int d = 19; d >= 0; d--) begin
      if (!valid_stage[26 - d] || start_stage[26 - d]) begin
        end_found    = 1'b1;
        end_distance = 5'(d);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    step_27          <= step_26;
    first_27         <= step_26 == 4'd0;
    last_27          <= (beat_26 == 11'd2047) || (valid_stage[25] && start_stage[25]);
    position_28      <= window_position + 14'({step_27, 1'b0});
    slot_28          <= 2'((window_address[3:0] + {step_27[2:0], 1'b0}) >> 2);
    reach_28         <= window_offset_pixels - 8'sd2;
    end_distance_28  <= end_found ? end_distance : 5'd20;
    phase_28         <= window_phase;
    window_end_28    <= step_27 == 4'd15;
    first_28         <= first_27;
    last_28          <= last_27;
  end

  // working interpolator table, copied as a line's first pair passes cycle 27
  logic         table_copy;
  logic         table_clk;
  logic [767:0] table_work;

  assign table_copy = valid_stage[27] && start_stage[27];

  jdc_clock_gate u_table_gate (
    .clk         (clk),
`ifdef JDC_1250
    .enable      (table_copy || gate_reset),
`else
    .enable      (table_copy || reset),
`endif
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_work <= interp_table;
  end

  // cycle 29: five taps and the phase coefficients
  logic [1:0]   lower_slot;
  logic [1:0]   upper_slot;
  logic [63:0]  lower_data;
  logic [63:0]  upper_data;
  logic [127:0] eight_pixels;
  logic [15:0]  tap_29 [5];
  logic [11:0]  coefficient_29 [4];
  logic         first_29;
  logic         last_29;

  assign lower_slot = slot_28;
  assign upper_slot = lower_slot + 2'd1;

  always_comb begin
    if (pending_valid && !window_end_28 && pending_slot == lower_slot) begin
      lower_data = delay_read_data;
    end else begin
      lower_data = held_word[lower_slot];
    end
    if (pending_valid && !window_end_28 && pending_slot == upper_slot) begin
      upper_data = delay_read_data;
    end else begin
      upper_data = held_word[upper_slot];
    end
  end

  assign eight_pixels = {upper_data, lower_data};

  for (genvar t = 0; t < 5; t++) begin : g_tap
    logic signed [13:0] tap_position;
    logic [2:0]         tap_select;

    logic               beyond_end;

    assign tap_position = position_28 + 14'(t);
    assign beyond_end   = $signed({reach_28[7], reach_28}) + $signed(9'(t)) > $signed({3'b000, end_distance_28, 1'b0});
    assign tap_select   = {1'b0, position_28[1:0]} + 3'(t);

    always_ff @(posedge gated_clk) begin
      if (tap_position < 0 || tap_position > 14'sd4095 || beyond_end) begin
        tap_29[t] <= 16'd0;
      end else begin
        tap_29[t] <= eight_pixels[16 * tap_select +: 16];
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_coefficient
    always_ff @(posedge gated_clk) begin
      coefficient_29[t] <= table_work[48 * phase_28 + 12 * t +: 12];
    end
  end

  always_ff @(posedge gated_clk) begin
    first_29 <= first_28;
    last_29  <= last_28;
  end

  // cycles 30 to 32: multiply in byte halves, partial sums, round and clamp
  logic signed [19:0] low_product_30  [2][4];
  logic signed [19:0] high_product_30 [2][4];
  logic signed [28:0] partial_31      [2][2];
  logic [15:0]        pixel_32        [2];
  logic               first_30;
  logic               last_30;
  logic               first_31;
  logic               last_31;

  for (genvar p = 0; p < 2; p++) begin : g_pixel
    for (genvar t = 0; t < 4; t++) begin : g_product
      logic signed [8:0]  low_byte;
      logic signed [8:0]  high_byte;
      logic signed [19:0] low_full;
      logic signed [19:0] high_full;

      assign low_byte  = $signed({1'b0, tap_29[p + t][7:0]});
      assign high_byte = $signed({1'b0, tap_29[p + t][15:8]});
      assign low_full  = low_byte * $signed(coefficient_29[t]);
      assign high_full = high_byte * $signed(coefficient_29[t]);

      always_ff @(posedge gated_clk) begin
        low_product_30[p][t]  <= low_full;
        high_product_30[p][t] <= high_full;
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_partial
      logic signed [28:0] tap_a;
      logic signed [28:0] tap_b;

      assign tap_a = 29'(high_product_30[p][2 * h]) * 29'sd256 + 29'(low_product_30[p][2 * h]);
      assign tap_b = 29'(high_product_30[p][2 * h + 1]) * 29'sd256 + 29'(low_product_30[p][2 * h + 1]);

      always_ff @(posedge gated_clk) begin
        partial_31[p][h] <= tap_a + tap_b;
      end
    end

    logic signed [29:0] total;
    logic signed [19:0] scaled;

    assign total  = 30'(partial_31[p][0]) + 30'(partial_31[p][1]) + 30'sd512;
    assign scaled = 20'(total >>> 10);

    always_ff @(posedge gated_clk) begin
      if (scaled < 0) begin
        pixel_32[p] <= 16'd0;
      end else if (scaled > 20'sd65535) begin
        pixel_32[p] <= 16'hFFFF;
      end else begin
        pixel_32[p] <= scaled[15:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      first_30 <= 1'b0;
      last_30  <= 1'b0;
      first_31 <= 1'b0;
      last_31  <= 1'b0;
      interp_first <= 1'b0;
      interp_last  <= 1'b0;
    end else begin
      first_30 <= first_29;
      last_30  <= last_29;
      first_31 <= first_30;
      last_31  <= last_30;
      interp_first <= first_31;
      interp_last  <= last_31;
    end
  end

  // Window fields follow the window's first pair stage by stage, because the
  // windows of one-beat lines follow each other every cycle.
  logic [14:0] tuser_28;
  logic [14:0] tuser_29;
  logic [14:0] tuser_30;
  logic [14:0] tuser_31;

  always_ff @(posedge gated_clk) begin
    if (valid_stage[27] && first_27) begin
      tuser_28 <= window_tuser;
    end
    if (valid_stage[28] && first_28) begin
      tuser_29 <= tuser_28;
    end
    if (valid_stage[29] && first_29) begin
      tuser_30 <= tuser_29;
    end
    if (valid_stage[30] && first_30) begin
      tuser_31 <= tuser_30;
    end
    if (valid_stage[31] && first_31) begin
      interp_tuser <= tuser_31;
    end
  end

  assign interp_valid  = valid_stage[32];
  assign interp_start  = start_stage[32];
  assign interp_start_ahead = valid_stage[31] && start_stage[31];
  assign interp_pixels = {pixel_32[1], pixel_32[0]};

endmodule
