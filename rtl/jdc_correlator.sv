// Window correlator of the live line against three reference lines.
// Every cycle the upper bytes of the live pixel pair are multiplied by the aligned reference
// bytes of each lag and line, in two stages (half products, then the pair sum), and the pair
// sum is added into that position's 21-bit accumulator. The accumulators restart on the first
// pair of each window, and the final sums stand for one cycle with the window's side data.
// A line cut short closes its last window early, on the pair before the new line's first.
module jdc_correlator #(
  parameter int LAGS = 5
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      line_valid,
  input  logic                      line_cut,
  input  logic [31:0]               line_data,
  input  logic [10:0]               line_beat,

  input  logic [3*(LAGS+1)*8-1:0]   reference_bytes,
  input  logic [6:0]                reference_seed,
  input  logic                      reference_missing,
  input  logic [7:0]                reference_line_tag,
  input  logic                      reference_first_line,

  output logic [3*LAGS*21-1:0]      sums,
  output logic                      sums_valid,
  output logic [6:0]                sums_window,
  output logic [6:0]                sums_seed,
  output logic                      sums_no_reference,
  output logic [7:0]                sums_line_tag,
  output logic                      sums_first_line,
  output logic                      sums_cut
);

  localparam int POSITIONS = 3 * LAGS;

`ifdef JDC_1250
  // Input registers hold the odd multiples (1, 3, ..., 15 times) of each live byte, so
  // that a product in stage 1 is a selection by the reference nibble, not a multiplier.
  logic [7:0][11:0] even_multiple;
  logic [7:0][11:0] odd_multiple;
  logic             input_valid;
  logic             input_first;
  logic             input_last;
  logic [6:0]       input_window;

  // each multiple from at most three shifted terms
  function automatic logic [7:0][11:0] odd_multiples(input logic [7:0] value);
    logic [11:0] times_1;
    times_1 = {4'd0, value};
    odd_multiples[0] = times_1;
    odd_multiples[1] = (times_1 << 1) + times_1;
    odd_multiples[2] = (times_1 << 2) + times_1;
    odd_multiples[3] = (times_1 << 3) - times_1;
    odd_multiples[4] = (times_1 << 3) + times_1;
    odd_multiples[5] = (times_1 << 3) + (times_1 << 1) + times_1;
    odd_multiples[6] = (times_1 << 3) + (times_1 << 2) + times_1;
    odd_multiples[7] = (times_1 << 4) - times_1;
  endfunction

  always_ff @(posedge clk) begin
    even_multiple <= odd_multiples(line_data[15:8]);
    odd_multiple  <= odd_multiples(line_data[31:24]);
    input_window  <= line_beat[10:4];
  end
`else
  // input registers, one copy of the live pair per line to split the fan-out
  logic [7:0] live_even [3];
  logic [7:0] live_odd [3];
  logic       input_valid;
  logic       input_first;
  logic       input_last;
  logic [6:0] input_window;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      live_even[v] <= line_data[15:8];
      live_odd[v]  <= line_data[31:24];
    end
    input_window <= line_beat[10:4];
  end
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last  <= 1'b0;
    end else begin
      input_valid <= line_valid;
      input_first <= line_valid && (line_beat[3:0] == 4'd0);
      input_last  <= line_valid && (line_beat[3:0] == 4'd15);
    end
  end

  // the pair in the input registers is the last of a line that the ingress cuts now
  logic cut_now;
  logic window_end;

  assign cut_now    = line_valid && line_cut;
  assign window_end = input_valid && (input_last || cut_now);

  // window markers along the pipeline
  logic stage1_first;
  logic stage1_last;
  logic stage2_first;
  logic stage2_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_first <= 1'b0;
      stage1_last  <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last  <= 1'b0;
      sums_valid   <= 1'b0;
    end else begin
      stage1_first <= input_valid && input_first;
      stage1_last  <= window_end;
      stage2_first <= stage1_first;
      stage2_last  <= stage1_last;
      sums_valid   <= stage2_last;
    end
  end

`ifdef JDC_1250
  // multiply stage 1: the pair's products by the low nibbles summed, and by the high nibbles
  logic [12:0] low_sum [POSITIONS];
  logic [12:0] high_sum [POSITIONS];

  function automatic logic [11:0] nibble_product(input logic [7:0][11:0] multiple, input logic [3:0] nibble);
    case (nibble)
      4'd1:    return multiple[0];
      4'd2:    return {multiple[0][10:0], 1'b0};
      4'd3:    return multiple[1];
      4'd4:    return {multiple[0][9:0], 2'b00};
      4'd5:    return multiple[2];
      4'd6:    return {multiple[1][10:0], 1'b0};
      4'd7:    return multiple[3];
      4'd8:    return {multiple[0][8:0], 3'b000};
      4'd9:    return multiple[4];
      4'd10:   return {multiple[2][10:0], 1'b0};
      4'd11:   return multiple[5];
      4'd12:   return {multiple[1][9:0], 2'b00};
      4'd13:   return multiple[6];
      4'd14:   return {multiple[3][10:0], 1'b0};
      4'd15:   return multiple[7];
      default: return 12'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      for (int j = 0; j < LAGS; j++) begin
        low_sum[v*LAGS+j]  <= {1'b0, nibble_product(even_multiple, reference_bytes[(v*(LAGS+1)+j)*8 +: 4])}
                              + {1'b0, nibble_product(odd_multiple, reference_bytes[(v*(LAGS+1)+j+1)*8 +: 4])};
        high_sum[v*LAGS+j] <= {1'b0, nibble_product(even_multiple, reference_bytes[(v*(LAGS+1)+j)*8+4 +: 4])}
                              + {1'b0, nibble_product(odd_multiple, reference_bytes[(v*(LAGS+1)+j+1)*8+4 +: 4])};
      end
    end
  end
`else
  // multiply stage 1: half products by reference nibble
  logic [11:0] even_low [POSITIONS];
  logic [11:0] even_high [POSITIONS];
  logic [11:0] odd_low [POSITIONS];
  logic [11:0] odd_high [POSITIONS];

  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      for (int j = 0; j < LAGS; j++) begin
        even_low[v*LAGS+j]  <= live_even[v] * reference_bytes[(v*(LAGS+1)+j)*8 +: 4];
        even_high[v*LAGS+j] <= live_even[v] * reference_bytes[(v*(LAGS+1)+j)*8+4 +: 4];
        odd_low[v*LAGS+j]   <= live_odd[v] * reference_bytes[(v*(LAGS+1)+j+1)*8 +: 4];
        odd_high[v*LAGS+j]  <= live_odd[v] * reference_bytes[(v*(LAGS+1)+j+1)*8+4 +: 4];
      end
    end
  end
`endif

  // multiply stage 2: both products of the pair added
  logic [16:0] pair_sum [POSITIONS];

`ifdef JDC_1250
  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      pair_sum[p] <= {high_sum[p], 4'd0} + {4'd0, low_sum[p]};
    end
  end
`else
  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      pair_sum[p] <= {1'b0, even_high[p], 4'd0} + {5'd0, even_low[p]} + {1'b0, odd_high[p], 4'd0} + {5'd0, odd_low[p]};
    end
  end
`endif

  // accumulate, restarting on the first pair of a window
  logic [20:0] accumulator [POSITIONS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      if (stage2_first) begin
        accumulator[p] <= {4'd0, pair_sum[p]};
      end else begin
        accumulator[p] <= accumulator[p] + {4'd0, pair_sum[p]};
      end
    end
  end

  for (genvar p = 0; p < POSITIONS; p++) begin : g_sums
    assign sums[p*21 +: 21] = accumulator[p];
  end

  // Side data, taken as the last pair leaves the input registers and carried
  // along with it, since lines of one beat close a window every cycle.
  typedef struct packed {
    logic       cut;
    logic [6:0] window;
    logic [6:0] seed;
    logic       no_reference;
    logic [7:0] line_tag;
    logic       first_line;
  } side_t;

  side_t side_1;
  side_t side_2;
  side_t side_3;

  always_ff @(posedge clk) begin
    if (window_end) begin
      side_1 <= '{cut_now, input_window, reference_seed, reference_missing, reference_line_tag, reference_first_line};
    end
    if (stage1_last) begin
      side_2 <= side_1;
    end
    if (stage2_last) begin
      side_3 <= side_2;
    end
  end

  assign sums_cut          = side_3.cut;
  assign sums_window       = side_3.window;
  assign sums_seed         = side_3.seed;
  assign sums_no_reference = side_3.no_reference;
  assign sums_line_tag     = side_3.line_tag;
  assign sums_first_line   = side_3.first_line;

endmodule
