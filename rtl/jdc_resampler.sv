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

`ifdef JDC_1250
  // In the 1.25 GHz grade the line delay's inputs come from flops, so every
  // read and write is one cycle later than described above. Each tap is multiplied as six
  // Booth rows of its pixel, and the rows stay in carry-save form until the sum,
  // which is split over two cycles. Interpolated pairs leave at cycle 34.

  // beat flags from cycle 2 to cycle 34
  logic [34:2] valid_stage;
  logic [34:2] start_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[33:2], line_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      start_stage <= '0;
    end else begin
      start_stage <= {start_stage[33:2], line_valid && line_start};
    end
  end

  assign busy = |valid_stage;

  // The deblur still captures its coefficients in cycle 32, so register writes
  // wait over the same span as in the released pipeline.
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
  assign flush = line_valid && line_start && !write_position[1];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      delay_write <= 1'b0;
    end else begin
      delay_write <= (line_valid && line_odd) || flush;
    end
    delay_write_address <= write_position[7:2];
    delay_write_data    <= {line_odd ? line_data : 32'd0, even_pair};
  end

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
  logic        queue_filled;
  logic [14:0] queue_head;
  logic [14:0] live_entry;
  logic [14:0] next_window;
  logic        window_take;
  logic        queue_push;

  assign live_entry  = {window_low_quality, window_no_reference, window_offset, window_shift};
  assign next_window = queue_filled ? queue_head : live_entry;
  assign queue_push  = window_valid && !(window_take && queue_count == 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read   <= 4'd0;
      queue_write  <= 4'd0;
      queue_count  <= 5'd0;
      queue_filled <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (window_take && queue_count != 5'd0) begin
        queue_read <= queue_read + 4'd1;
      end
      if (queue_push && !(window_take && queue_count != 5'd0)) begin
        queue_count  <= queue_count + 5'd1;
        queue_filled <= 1'b1;
      end else if (!queue_push && window_take && queue_count != 5'd0) begin
        queue_count  <= queue_count - 5'd1;
        queue_filled <= queue_count != 5'd1;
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
      assert (queue_filled == (queue_count != 5'd0))
        else $error("queue filled flag differs from the count");
    end
  end

  // cycle 26: beat position, its place in the ring, and the window's first read
  logic [10:0] beat_26;
  logic [7:0]  ring_position_26;
  logic [7:0]  ring_before_26;
  logic [3:0]  step_26;
  logic [6:0]  window_26;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_26          <= 11'd0;
      ring_position_26 <= 8'd254;
      ring_before_26   <= 8'd253;
    end else if (valid_stage[25]) begin
      beat_26          <= start_stage[25] ? 11'd0 : beat_26 + 11'd1;
      ring_position_26 <= next_position(ring_position_26, start_stage[25]);
      ring_before_26   <= next_position(ring_position_26, start_stage[25]) - 8'd1;
    end
  end

  assign step_26     = beat_26[3:0];
  assign window_26   = beat_26[10:4];
  assign window_take = valid_stage[26] && step_26 == 4'd0;

  // First tap of the window's first pair: ring position + floor(-s/16) - 1. We
  // take floor(-s/16) as ~(s >> 4) plus one when s is a whole number of pixels,
  // so no negation sits between the window result and the address register.
  // Both sums are formed before that test selects one, and the address is
  // formed for the queue head and the live result before the queue selects.
  function automatic logic [7:0] first_address_of(input logic [10:0] shift, input logic [7:0] ring, input logic [7:0] ring_before);
    logic [7:0] complement;
    complement = ~{shift[10], shift[10:4]};
    if (shift[3:0] == 4'd0) begin
      return ring + complement;
    end else begin
      return ring_before + complement;
    end
  endfunction

  logic [7:0] head_address;
  logic [7:0] live_address;
  logic [7:0] first_address;

  assign head_address  = first_address_of(queue_head[10:0], ring_position_26, ring_before_26);
  assign live_address  = first_address_of(window_shift, ring_position_26, ring_before_26);
  assign first_address = queue_filled ? head_address : live_address;

  // window registers, cycle 27 to the end of the window
  logic signed [13:0] window_base;
  logic [7:0]         window_address;
  logic [14:0]        window_tuser;

  always_ff @(posedge gated_clk) begin
    if (window_take) begin
      window_base    <= $signed({1'b0, window_26, 5'd0}) - 14'sd1;
      window_address <= first_address;
      window_tuser   <= next_window;
    end
  end

  // A pair that ends a cut line before step 15 still needs the read that its
  // window's next step would have issued, so that read takes the next cycle's
  // slot. The line that cuts another has no reference and a zero shift, so the
  // first read that it gives up serves only tap -1, which reads as zero.
  // read_step equals step_26 outside that cycle
  logic       cut_ahead;
  logic       cut_read;
  logic [3:0] read_step;

  assign cut_ahead = valid_stage[26] && start_stage[25] && step_26 != 4'd15;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cut_read  <= 1'b0;
      read_step <= 4'd0;
    end else if (valid_stage[25]) begin
      cut_read  <= cut_ahead;
      read_step <= start_stage[25] && !cut_ahead ? 4'd0 : step_26 + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      assert (!(window_take && cut_read) || next_window[10:0] == 11'd0)
        else $error("line after a cut has a shift");
    end
  end

  // read schedule: word 0 and 1 of the window first, then the upper word of
  // pair m one cycle before that pair is assembled, each address registered
  // at the macro
  logic [5:0] word_step;
  logic [5:0] window_word;

  assign window_word = window_address[7:2];

  always_comb begin
    if (read_step == 4'd1) begin
      word_step = 6'd1;
    end else begin
      word_step = 6'({4'd0, window_address[1:0]} + {1'b0, read_step, 1'b0} + 6'd4) >> 2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      delay_read <= 1'b0;
    end else begin
      delay_read <= valid_stage[26];
    end
    delay_read_address <= step_26 == 4'd0 && !cut_read ? first_address[7:2] : window_word + word_step;
  end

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
  logic signed [7:0]  window_complement;
  logic               window_whole;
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

  // the window's offset floor(-s/16) is window_complement + window_whole
  assign window_complement = ~{window_tuser[10], window_tuser[10:4]};
  assign window_whole      = window_tuser[3:0] == 4'd0;

  always_ff @(posedge gated_clk) begin
    step_27          <= step_26;
    first_27         <= step_26 == 4'd0;
    last_27          <= (beat_26 == 11'd2047) || (valid_stage[25] && start_stage[25]);
    position_28      <= window_base + 14'(window_complement) + 14'({step_27, window_whole});
    slot_28          <= 2'((window_address[3:0] + {step_27[2:0], 1'b0}) >> 2);
    reach_28         <= window_complement + {7'h7F, window_whole};
    end_distance_28  <= end_found ? end_distance : 5'd20;
    phase_28         <= ~window_tuser[3:0] + 4'd1;
    window_end_28    <= step_27 == 4'd15;
    first_28         <= first_27;
    last_28          <= last_27;
  end

  // cycle 29: the pair waits one cycle for its words
  logic signed [13:0] position_29;
  logic [1:0]         slot_29;
  logic signed [7:0]  reach_29;
  logic [4:0]         end_distance_29;
  logic [3:0]         phase_29;
  logic               window_end_29;
  logic               first_29;
  logic               last_29;

  always_ff @(posedge gated_clk) begin
    position_29     <= position_28;
    slot_29         <= slot_28;
    reach_29        <= reach_28;
    end_distance_29 <= end_distance_28;
    phase_29        <= phase_28;
    window_end_29   <= window_end_28;
    first_29        <= first_28;
    last_29         <= last_28;
  end

  // working interpolator table, copied as a line's first pair enters cycle 29
  // The gate's enable comes from a flop, because the reset net arrives at the
  // clock gate too late at 800 ps.
  logic         table_open;
  logic         table_clk;
  logic [767:0] table_work;

  always_ff @(posedge clk) begin
    table_open <= reset || (valid_stage[27] && start_stage[27]);
  end

  jdc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_open),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_work <= interp_table;
  end

  // Radix-4 Booth digits of a coefficient, {negative, two, one} for each pair
  // of bits. A negative digit is taken as the one's complement of its row, and
  // the missing one is added in the row above.
  function automatic logic [17:0] booth_digits(input logic [11:0] coefficient);
    logic [12:0] bits;
    bits = {coefficient, 1'b0};
    for (int k = 0; k < 6; k++) begin
      booth_digits[3 * k + 2] = bits[2 * k + 2];
      booth_digits[3 * k + 1] = bits[2 * k + 2] ? !bits[2 * k + 1] && !bits[2 * k] : bits[2 * k + 1] && bits[2 * k];
      booth_digits[3 * k]     = bits[2 * k + 1] ^ bits[2 * k];
    end
  endfunction

  // Row k of pixel times coefficient, sign-extended, with row k-1's missing one
  // in the two free bits below it. Row 5's one is added with the rounding
  // constant.
  function automatic logic [29:0] booth_row(input logic [15:0] pixel, input logic [17:0] digits, input int k);
    logic [2:0]  digit;
    logic [16:0] magnitude;
    logic [17:0] body;
    digit     = digits[3 * k +: 3];
    magnitude = digit[0] ? {1'b0, pixel} : digit[1] ? {pixel, 1'b0} : 17'd0;
    body      = digit[2] ? ~{1'b0, magnitude} : {1'b0, magnitude};
    booth_row = 30'($signed(body)) << (2 * k);
    if (k > 0) begin
      booth_row[2 * k - 2] = digits[3 * k - 1];
    end
  endfunction

  // carry-save step, {carry, sum}
  function automatic logic [1:0][29:0] compress(input logic [29:0] x, input logic [29:0] y, input logic [29:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [1:0][29:0] reduce_six(input logic [5:0][29:0] rows);
    logic [1:0][29:0] lower;
    logic [1:0][29:0] upper;
    logic [1:0][29:0] merged;
    lower  = compress(rows[0], rows[1], rows[2]);
    upper  = compress(rows[3], rows[4], rows[5]);
    merged = compress(lower[0], lower[1], upper[0]);
    return compress(merged[0], merged[1], upper[1]);
  endfunction

  function automatic logic [1:0][29:0] reduce_nine(input logic [8:0][29:0] rows);
    logic [1:0][29:0] lower;
    logic [1:0][29:0] middle;
    logic [1:0][29:0] upper;
    logic [1:0][29:0] left;
    logic [1:0][29:0] right;
    logic [1:0][29:0] merged;
    lower  = compress(rows[0], rows[1], rows[2]);
    middle = compress(rows[3], rows[4], rows[5]);
    upper  = compress(rows[6], rows[7], rows[8]);
    left   = compress(lower[0], lower[1], middle[0]);
    right  = compress(middle[1], upper[0], upper[1]);
    merged = compress(left[0], left[1], right[0]);
    return compress(merged[0], merged[1], right[1]);
  endfunction

  // cycle 30: five taps and the phase coefficients as Booth digits
  logic [1:0]   lower_slot;
  logic [1:0]   upper_slot;
  logic [63:0]  lower_data;
  logic [63:0]  upper_data;
  logic [127:0] eight_pixels;
  logic [15:0]  tap_30 [5];
  logic [17:0]  digits_30 [4];
  logic         first_30;
  logic         last_30;

  assign lower_slot = slot_29;
  assign upper_slot = lower_slot + 2'd1;

  always_comb begin
    if (pending_valid && !window_end_29 && pending_slot == lower_slot) begin
      lower_data = delay_read_data;
    end else begin
      lower_data = held_word[lower_slot];
    end
    if (pending_valid && !window_end_29 && pending_slot == upper_slot) begin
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

    assign tap_position = position_29 + 14'(t);
    assign beyond_end   = $signed({reach_29[7], reach_29}) + $signed(9'(t)) > $signed({3'b000, end_distance_29, 1'b0});
    assign tap_select   = {1'b0, position_29[1:0]} + 3'(t);

    always_ff @(posedge gated_clk) begin
      if (tap_position < 0 || tap_position > 14'sd4095 || beyond_end) begin
        tap_30[t] <= 16'd0;
      end else begin
        tap_30[t] <= eight_pixels[16 * tap_select +: 16];
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_coefficient
    always_ff @(posedge gated_clk) begin
      digits_30[t] <= booth_digits(table_work[48 * phase_29 + 12 * t +: 12]);
    end
  end

  // cycles 31 to 34: rows per tap, rows per pixel, low half of the sum, high
  // half with the shift and clamp
  logic [1:0][29:0] product_31     [2][4];
  logic [2:0]       top_negative_31;
  logic [1:0][29:0] sum_32         [2];
  logic [6:0]       low_33         [2];
  logic [13:0]      high_33        [2];
  logic [13:0]      high_plus_33   [2];
  logic [15:0]      pixel_34       [2];
  logic             first_31;
  logic             last_31;
  logic             first_32;
  logic             last_32;
  logic             first_33;
  logic             last_33;

  always_ff @(posedge gated_clk) begin
    top_negative_31 <= 3'(digits_30[0][17]) + 3'(digits_30[1][17]) + 3'(digits_30[2][17]) + 3'(digits_30[3][17]);
  end

  for (genvar p = 0; p < 2; p++) begin : g_pixel
    for (genvar t = 0; t < 4; t++) begin : g_product
      logic [5:0][29:0] rows;

      for (genvar k = 0; k < 6; k++) begin : g_row
        assign rows[k] = booth_row(tap_30[p + t], digits_30[t], k);
      end

      always_ff @(posedge gated_clk) begin
        product_31[p][t] <= reduce_six(rows);
      end
    end

    always_ff @(posedge gated_clk) begin
      sum_32[p] <= reduce_nine({17'd0, top_negative_31, 10'd512, product_31[p][3], product_31[p][2], product_31[p][1], product_31[p][0]});
    end

    // Bits 9:0 of the sum are shifted out, so only bits 15:10 and the carry of
    // the low half go on. The high half is formed for both carries.
    logic [16:0] low_total;

    assign low_total = {1'b0, sum_32[p][0][15:0]} + {1'b0, sum_32[p][1][15:0]};

    // the carry of one comes in through a spare low bit, so both are plain sums
    logic [14:0] high_plus;

    assign high_plus = {sum_32[p][0][29:16], 1'b1} + {sum_32[p][1][29:16], 1'b1};

    always_ff @(posedge gated_clk) begin
      low_33[p]       <= low_total[16:10];
      high_33[p]      <= sum_32[p][0][29:16] + sum_32[p][1][29:16];
      high_plus_33[p] <= high_plus[14:1];
    end

    logic [13:0] high_total;

    assign high_total = low_33[p][6] ? high_plus_33[p] : high_33[p];

    always_ff @(posedge gated_clk) begin
      if (high_total[13]) begin
        pixel_34[p] <= 16'd0;
      end else if (high_total[12:10] != 3'd0) begin
        pixel_34[p] <= 16'hFFFF;
      end else begin
        pixel_34[p] <= {high_total[9:0], low_33[p][5:0]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      first_30     <= 1'b0;
      last_30      <= 1'b0;
      first_31     <= 1'b0;
      last_31      <= 1'b0;
      first_32     <= 1'b0;
      last_32      <= 1'b0;
      first_33     <= 1'b0;
      last_33      <= 1'b0;
      interp_first <= 1'b0;
      interp_last  <= 1'b0;
    end else begin
      first_30     <= first_29;
      last_30      <= last_29;
      first_31     <= first_30;
      last_31      <= last_30;
      first_32     <= first_31;
      last_32      <= last_31;
      first_33     <= first_32;
      last_33      <= last_32;
      interp_first <= first_33;
      interp_last  <= last_33;
    end
  end

  // Window fields follow the window's first pair stage by stage, because the
  // windows of one-beat lines follow each other every cycle.
  logic [14:0] tuser_28;
  logic [14:0] tuser_29;
  logic [14:0] tuser_30;
  logic [14:0] tuser_31;
  logic [14:0] tuser_32;
  logic [14:0] tuser_33;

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
      tuser_32 <= tuser_31;
    end
    if (valid_stage[32] && first_32) begin
      tuser_33 <= tuser_32;
    end
    if (valid_stage[33] && first_33) begin
      interp_tuser <= tuser_33;
    end
  end

  assign interp_valid  = valid_stage[34];
  assign interp_start  = start_stage[34];
  assign interp_pixels = {pixel_34[1], pixel_34[0]};

  // two cycles ahead of the deblur's coefficient capture
  assign interp_start_ahead = valid_stage[30] && start_stage[30];
`else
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

  // A pair that ends a cut line before step 15 still needs the read that its
  // window's next step would have issued, so that read takes the next cycle's
  // slot. The line that cuts another has no reference and a zero shift, so the
  // first read that it gives up serves only tap -1, which reads as zero.
  // read_step equals step_26 outside that cycle
  logic       cut_ahead;
  logic       cut_read;
  logic [3:0] read_step;

  assign cut_ahead = valid_stage[26] && start_stage[25] && step_26 != 4'd15;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cut_read  <= 1'b0;
      read_step <= 4'd0;
    end else if (valid_stage[25]) begin
      cut_read  <= cut_ahead;
      read_step <= start_stage[25] && !cut_ahead ? 4'd0 : step_26 + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      assert (!(window_take && cut_read) || next_window[10:0] == 11'd0)
        else $error("line after a cut has a shift");
    end
  end

  // read schedule: word 0 and 1 of the window first, then the upper word of
  // pair m one cycle before that pair is assembled
  logic [5:0] word_step;
  logic [5:0] window_word;

  assign window_word = window_address[7:2];

  always_comb begin
    if (read_step == 4'd1) begin
      word_step = 6'd1;
    end else begin
      word_step = 6'({4'd0, window_address[1:0]} + {1'b0, read_step, 1'b0} + 6'd4) >> 2;
    end
  end

  assign delay_read         = valid_stage[26];
  assign delay_read_address = step_26 == 4'd0 && !cut_read ? first_address[7:2] : window_word + word_step;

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
    .enable      (table_copy || reset),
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
`endif

endmodule
