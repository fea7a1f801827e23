// Deblur: the 5-tap symmetric filter on interpolated pairs and the output stream.
// Each pixel is multiplied once by c0, c1 and c2, and the products are summed
// into the output pixels of its own pair and of the pairs on either side. The
// next pair's products arrive one cycle after ours, so they are added last, in
// the stage that rounds and clamps into the output register.
module jdc_deblur (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        interp_valid,
  input  logic        interp_start,
  input  logic        interp_start_ahead,
  input  logic        interp_first,
  input  logic        interp_last,
  input  logic [31:0] interp_pixels,
  input  logic [14:0] interp_tuser,

  input  logic [11:0] center_coefficient,
  input  logic [11:0] near_coefficient,
  input  logic [11:0] far_coefficient,

  output logic [31:0] pix_out_tdata,
  output logic        pix_out_tvalid,
  output logic [15:0] pix_out_tuser,
  output logic        pix_out_tlast,

  output logic        busy
);

`ifdef JDC_1250
  // In the 1.25 GHz grade each product is six Booth rows, and the terms stay in
  // carry-save form until the final sum, which is split over two cycles. The
  // next pair's terms join in cycle 37, and a pair leaves at cycle 39.

  // beat flags, cycles 35 to 38
  logic [38:35] valid_stage;
  logic [38:35] start_stage;
  logic [38:35] last_stage;
  logic [37:35] first_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[37:35], interp_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      start_stage <= '0;
      last_stage  <= '0;
      first_stage <= '0;
    end else begin
      start_stage <= {start_stage[37:35], interp_start};
      last_stage  <= {last_stage[37:35], interp_last};
      first_stage <= {first_stage[36:35], interp_first};
    end
  end

  assign busy = |valid_stage || pix_out_tvalid;

  // Coefficients are captured as a line's first pair enters cycle 32, as in the
  // released pipeline, so register writes wait no longer. The capture moves to
  // the working digits as the pair enters cycle 34. Both gate enables come from
  // flops, because the reset net arrives at a clock gate too late at 800 ps.
  logic        capture_open;
  logic        capture_done;
  logic        work_open;
  logic        capture_clk;
  logic        work_clk;
  logic [11:0] coefficient_capture [3];
  logic [17:0] coefficient_digits  [3];

  always_ff @(posedge clk) begin
    capture_open <= reset || interp_start_ahead;
    capture_done <= capture_open;
    work_open    <= capture_done;
  end

  jdc_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (capture_open),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    coefficient_capture[0] <= center_coefficient;
    coefficient_capture[1] <= near_coefficient;
    coefficient_capture[2] <= far_coefficient;
  end

  // A line of one beat captures again before the line ahead of it has taken
  // its working copy. That is safe only because register writes wait while a
  // start is in flight.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(capture_open && capture_done) ||
              {center_coefficient, near_coefficient, far_coefficient} ==
              {coefficient_capture[0], coefficient_capture[1], coefficient_capture[2]})
        else $error("coefficients changed between the captures of two lines");
    end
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

  jdc_clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (work_open),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    for (int c = 0; c < 3; c++) begin
      coefficient_digits[c] <= booth_digits(coefficient_capture[c]);
    end
  end

  // Row k of pixel times coefficient, sign-extended, with row k-1's missing one
  // in the two free bits below it. Row 5's one is added with the rounding
  // constant.
  function automatic logic [30:0] booth_row(input logic [15:0] pixel, input logic [17:0] digits, input int k);
    logic [2:0]  digit;
    logic [16:0] magnitude;
    logic [17:0] body;
    digit     = digits[3 * k +: 3];
    magnitude = digit[0] ? {1'b0, pixel} : digit[1] ? {pixel, 1'b0} : 17'd0;
    body      = digit[2] ? ~{1'b0, magnitude} : {1'b0, magnitude};
    booth_row = 31'($signed(body)) << (2 * k);
    if (k > 0) begin
      booth_row[2 * k - 2] = digits[3 * k - 1];
    end
  endfunction

  // carry-save step, {carry, sum}
  function automatic logic [1:0][30:0] compress(input logic [30:0] x, input logic [30:0] y, input logic [30:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [1:0][30:0] reduce_six(input logic [5:0][30:0] rows);
    logic [1:0][30:0] lower;
    logic [1:0][30:0] upper;
    logic [1:0][30:0] merged;
    lower  = compress(rows[0], rows[1], rows[2]);
    upper  = compress(rows[3], rows[4], rows[5]);
    merged = compress(lower[0], lower[1], upper[0]);
    return compress(merged[0], merged[1], upper[1]);
  endfunction

  function automatic logic [1:0][30:0] reduce_nine(input logic [8:0][30:0] rows);
    logic [1:0][30:0] lower;
    logic [1:0][30:0] middle;
    logic [1:0][30:0] upper;
    logic [1:0][30:0] left;
    logic [1:0][30:0] right;
    logic [1:0][30:0] merged;
    lower  = compress(rows[0], rows[1], rows[2]);
    middle = compress(rows[3], rows[4], rows[5]);
    upper  = compress(rows[6], rows[7], rows[8]);
    left   = compress(lower[0], lower[1], middle[0]);
    right  = compress(middle[1], upper[0], upper[1]);
    merged = compress(left[0], left[1], right[0]);
    return compress(merged[0], merged[1], right[1]);
  endfunction

  // cycle 35: pixel p times coefficient c as a carry-save pair
  logic [1:0][30:0] product_35 [2][3];

  for (genvar p = 0; p < 2; p++) begin : g_pixel
    for (genvar c = 0; c < 3; c++) begin : g_coefficient
      logic [5:0][30:0] rows;

      for (genvar k = 0; k < 6; k++) begin : g_row
        assign rows[k] = booth_row(interp_pixels[16 * p +: 16], coefficient_digits[c], k);
      end

      always_ff @(posedge gated_clk) begin
        product_35[p][c] <= reduce_six(rows);
      end
    end
  end

  // Each product whose terms are kept adds the missing one of its row 5 at
  // bit 10, and that row is negative exactly when its coefficient is. The
  // count goes along with the pair, since the next line's digits may arrive
  // on the same edge.
  logic [2:0] top_center;
  logic [2:0] top_near;
  logic [2:0] top_far;
  logic [2:0] top_negative   [2];
  logic [2:0] top_negative_35 [2];

  assign top_center = 3'(coefficient_digits[0][17]);
  assign top_near   = 3'(coefficient_digits[1][17]);
  assign top_far    = 3'(coefficient_digits[2][17]);

  always_comb begin
    top_negative[0] = top_center + top_near;
    top_negative[1] = top_center + top_near;
    if (!interp_start) begin
      top_negative[0] = top_negative[0] + top_near + top_far;
      top_negative[1] = top_negative[1] + top_far;
    end
    if (!interp_last) begin
      top_negative[0] = top_negative[0] + top_far;
      top_negative[1] = top_negative[1] + top_near + top_far;
    end
  end

  always_ff @(posedge gated_clk) begin
    top_negative_35[0] <= top_negative[0];
    top_negative_35[1] <= top_negative[1];
  end

  // cycle 36: own terms of pair i (pixels a = 2i, b = 2i + 1), the previous
  // pair's terms, dropped at a line start, and the rounding constant
  logic [1:0][30:0] previous_near_b;
  logic [1:0][30:0] previous_far_a;
  logic [1:0][30:0] previous_far_b;
  logic [3:0][30:0] right_a;
  logic [1:0][30:0] right_b;
  logic [1:0][30:0] early_36 [2];

  always_ff @(posedge gated_clk) begin
    previous_near_b <= product_35[1][1];
    previous_far_a  <= product_35[0][2];
    previous_far_b  <= product_35[1][2];
  end

  assign right_a = start_stage[35] ? '0 : {previous_near_b, previous_far_a};
  assign right_b = start_stage[35] ? '0 : previous_far_b;

  always_ff @(posedge gated_clk) begin
    early_36[0] <= reduce_nine({18'd0, top_negative_35[0], 10'd512, product_35[0][0], product_35[1][1], right_a});
    early_36[1] <= reduce_nine({18'd0, top_negative_35[1], 10'd512, product_35[1][0], product_35[0][1], right_b, 62'd0});
  end

  // cycle 37: the next pair's terms, dropped on the last pair of a line
  logic [1:0][30:0] left_a;
  logic [3:0][30:0] left_b;
  logic [1:0][30:0] total_37 [2];

  assign left_a = last_stage[36] ? '0 : product_35[0][2];
  assign left_b = last_stage[36] ? '0 : {product_35[0][1], product_35[1][2]};

  always_ff @(posedge gated_clk) begin
    total_37[0] <= reduce_six({early_36[0], left_a, 62'd0});
    total_37[1] <= reduce_six({early_36[1], left_b});
  end

  // the next pair's products follow this pair by one cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!valid_stage[36] || last_stage[36] || valid_stage[35])
        else $error("a pair that is not the last of its line has no next pair");
    end
  end

  // window fields follow the window's first pair, as in the resampler
  logic [14:0] window_tuser_35;
  logic [14:0] window_tuser_36;
  logic [14:0] window_tuser_37;
  logic [14:0] window_tuser_38;

  always_ff @(posedge gated_clk) begin
    if (interp_valid && interp_first) begin
      window_tuser_35 <= interp_tuser;
    end
    if (valid_stage[35] && first_stage[35]) begin
      window_tuser_36 <= window_tuser_35;
    end
    if (valid_stage[36] && first_stage[36]) begin
      window_tuser_37 <= window_tuser_36;
    end
    if (valid_stage[37] && first_stage[37]) begin
      window_tuser_38 <= window_tuser_37;
    end
  end

  // cycle 38: bits 9:0 of the sum are shifted out, so only bits 15:10 and the
  // carry of the low half go on. The high half is formed for both carries.
  logic [6:0]  low_38       [2];
  logic [14:0] high_38      [2];
  logic [14:0] high_plus_38 [2];

  for (genvar p = 0; p < 2; p++) begin : g_low
    logic [16:0] low_total;
    logic [15:0] high_plus;

    assign low_total = {1'b0, total_37[p][0][15:0]} + {1'b0, total_37[p][1][15:0]};

    // the carry of one comes in through a spare low bit, so both are plain sums
    assign high_plus = {total_37[p][0][30:16], 1'b1} + {total_37[p][1][30:16], 1'b1};

    always_ff @(posedge gated_clk) begin
      low_38[p]       <= low_total[16:10];
      high_38[p]      <= total_37[p][0][30:16] + total_37[p][1][30:16];
      high_plus_38[p] <= high_plus[15:1];
    end
  end

  // cycle 39: carry select, clamp and the output register
  logic [15:0] output_pixel [2];

  for (genvar p = 0; p < 2; p++) begin : g_output
    logic [14:0] high_total;

    assign high_total = low_38[p][6] ? high_plus_38[p] : high_38[p];

    always_comb begin
      if (high_total[14]) begin
        output_pixel[p] = 16'd0;
      end else if (high_total[13:10] != 4'd0) begin
        output_pixel[p] = 16'hFFFF;
      end else begin
        output_pixel[p] = {high_total[9:0], low_38[p][5:0]};
      end
    end
  end

  // cleared on the same edge as pix_out_tvalid, so a reset never leaves a stale beat on the port
  always_ff @(posedge gated_clk) begin
    if (valid_stage[38] && !reset) begin
      pix_out_tdata <= {output_pixel[1], output_pixel[0]};
      pix_out_tuser <= {start_stage[38], window_tuser_38};
    end else begin
      pix_out_tdata <= 32'd0;
      pix_out_tuser <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pix_out_tvalid <= 1'b0;
      pix_out_tlast  <= 1'b0;
    end else begin
      pix_out_tvalid <= valid_stage[38];
      pix_out_tlast  <= valid_stage[38] && last_stage[38];
    end
  end
`else
  // beat flags, cycles 33 to 35
  logic [35:33] valid_stage;
  logic [35:33] start_stage;
  logic [35:33] last_stage;
  logic [34:33] first_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[34:33], interp_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      start_stage <= '0;
      last_stage  <= '0;
      first_stage <= '0;
    end else begin
      start_stage <= {start_stage[34:33], interp_start};
      last_stage  <= {last_stage[34:33], interp_last};
      first_stage <= {first_stage[33], interp_first};
    end
  end

  assign busy = |valid_stage || pix_out_tvalid;

  // working coefficients, copied as a line's first pair enters cycle 32
  logic        coefficient_clk;
  logic [11:0] coefficient_work [3];

  jdc_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (interp_start_ahead || reset),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient_work[0] <= center_coefficient;
    coefficient_work[1] <= near_coefficient;
    coefficient_work[2] <= far_coefficient;
  end

  // cycle 33: products in byte halves, pixel p times coefficient c
  logic signed [19:0] low_product_33  [2][3];
  logic signed [19:0] high_product_33 [2][3];
  logic signed [27:0] product         [2][3];

  for (genvar p = 0; p < 2; p++) begin : g_pixel
    for (genvar c = 0; c < 3; c++) begin : g_coefficient
      logic signed [8:0]  low_byte;
      logic signed [8:0]  high_byte;
      logic signed [19:0] low_full;
      logic signed [19:0] high_full;

      assign low_byte  = $signed({1'b0, interp_pixels[16 * p +: 8]});
      assign high_byte = $signed({1'b0, interp_pixels[16 * p + 8 +: 8]});
      assign low_full  = low_byte * $signed(coefficient_work[c]);
      assign high_full = high_byte * $signed(coefficient_work[c]);

      always_ff @(posedge gated_clk) begin
        low_product_33[p][c]  <= low_full;
        high_product_33[p][c] <= high_full;
      end

      assign product[p][c] = 28'(high_product_33[p][c]) * 28'sd256 + 28'(low_product_33[p][c]);
    end
  end

  // cycle 34: contributions of pair i (pixels a = 2i, b = 2i + 1) to its own
  // outputs, to the next pair's outputs and to the previous pair's outputs
  logic signed [28:0] own_34   [2];
  logic signed [28:0] right_34 [2];
  logic signed [28:0] left_34  [2];

  always_ff @(posedge gated_clk) begin
    own_34[0]   <= 29'(product[0][0]) + 29'(product[1][1]);
    own_34[1]   <= 29'(product[1][0]) + 29'(product[0][1]);
    right_34[0] <= 29'(product[1][1]) + 29'(product[0][2]);
    right_34[1] <= 29'(product[1][2]);
    left_34[0]  <= 29'(product[0][2]);
    left_34[1]  <= 29'(product[0][1]) + 29'(product[1][2]);
  end

  // cycle 35: own terms, the previous pair's terms and the rounding constant
  logic signed [28:0] right_35 [2];
  logic signed [29:0] early_35 [2];
  logic [14:0]        window_tuser_35;

  for (genvar p = 0; p < 2; p++) begin : g_early
    always_ff @(posedge gated_clk) begin
      right_35[p] <= right_34[p];
      if (start_stage[34]) begin
        early_35[p] <= 30'(own_34[p]) + 30'sd512;
      end else begin
        early_35[p] <= 30'(own_34[p]) + 30'(right_35[p]) + 30'sd512;
      end
    end
  end

  // window fields follow the window's first pair, as in the resampler
  logic [14:0] window_tuser_33;
  logic [14:0] window_tuser_34;

  always_ff @(posedge gated_clk) begin
    if (interp_valid && interp_first) begin
      window_tuser_33 <= interp_tuser;
    end
    if (valid_stage[33] && first_stage[33]) begin
      window_tuser_34 <= window_tuser_33;
    end
    if (valid_stage[34] && first_stage[34]) begin
      window_tuser_35 <= window_tuser_34;
    end
  end

  // cycle 36: next pair's terms, shift, clamp and the output register
  logic [15:0] output_pixel [2];

  for (genvar p = 0; p < 2; p++) begin : g_output
    logic signed [30:0] total;
    logic signed [20:0] scaled;

    always_comb begin
      if (last_stage[35]) begin
        total = 31'(early_35[p]);
      end else begin
        total = 31'(early_35[p]) + 31'(left_34[p]);
      end
    end

    assign scaled = 21'(total >>> 10);

    always_comb begin
      if (scaled < 0) begin
        output_pixel[p] = 16'd0;
      end else if (scaled > 21'sd65535) begin
        output_pixel[p] = 16'hFFFF;
      end else begin
        output_pixel[p] = scaled[15:0];
      end
    end
  end

  // cleared on the same edge as pix_out_tvalid, so a reset never leaves a stale beat on the port
  always_ff @(posedge gated_clk) begin
    if (valid_stage[35] && !reset) begin
      pix_out_tdata <= {output_pixel[1], output_pixel[0]};
      pix_out_tuser <= {start_stage[35], window_tuser_35};
    end else begin
      pix_out_tdata <= 32'd0;
      pix_out_tuser <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pix_out_tvalid <= 1'b0;
      pix_out_tlast  <= 1'b0;
    end else begin
      pix_out_tvalid <= valid_stage[35];
      pix_out_tlast  <= valid_stage[35] && last_stage[35];
    end
  end
`endif

endmodule
