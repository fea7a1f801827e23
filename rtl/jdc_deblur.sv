// Deblur: the 5-tap symmetric filter on interpolated pairs and the output stream.
// Each pixel is multiplied once by c0, c1 and c2, and the products are summed
// into the output pixels of its own pair and of the pairs on either side. The
// next pair's products arrive one cycle after ours, so they are added last, in
// the stage that rounds and clamps into the output register.
module jdc_deblur (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,
`ifdef JDC_1250
  input  logic        gate_reset,
`endif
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
`ifdef JDC_1250
    .enable      (interp_start_ahead || gate_reset),
`else
    .enable      (interp_start_ahead || reset),
`endif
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

endmodule
