// Peak search, sub-pixel fits, window record and seed of window k+2.
// The window sums enter a tournament ordered by tie priority, two levels a cycle, which carries
// each candidate's lateral neighbours along. The lateral and vertical fits divide two quotient
// bits a cycle. While the lateral divide runs, both possible seeds of window k+2 are formed,
// clamped and turned into ring addresses, and the quotient picks one of them (cycles 7 to 10).
// Windows 0 and 1 of a line are seeded from the previous line's records alone. The last window
// of a line cut short asks for no seed, and its record is marked for the shift map.
module jdc_peak_search #(
  parameter int LAGS = 5
) (
  input  logic                  clk,
  input  logic                  reset,
`ifdef JDC_1250
  input  logic                  gate_reset,
`endif
  input  logic                  scan_en,

  input  logic                  enable_start,
  input  logic                  line_valid,
  input  logic [10:0]           line_beat,
  input  logic                  line_first,
  input  logic [6:0]            search_lo,
  input  logic [6:0]            search_hi,

  input  logic [3*LAGS*21-1:0]  sums,
  input  logic                  sums_valid,
  input  logic [6:0]            sums_window,
  input  logic [6:0]            sums_seed,
  input  logic                  sums_no_reference,
  input  logic [7:0]            sums_line_tag,
  input  logic                  sums_first_line,
  input  logic                  sums_cut,

  input  logic [43:0]           previous_shift,
  input  logic [3:0]            previous_good,
  input  logic [21:0]           copy_shift,

  output logic                  window_valid,
  output logic [6:0]            window_index,
  output logic [10:0]           window_shift,
  output logic [1:0]            window_offset,
  output logic                  window_no_reference,
  output logic                  window_low_quality,

  output logic                  record_valid,
  output logic [6:0]            record_window,
  output logic [127:0]          record,
  output logic                  record_cut,

  output logic                  read_request,
  output logic [6:0]            read_window,
  output logic [6:0]            read_seed,
  output logic [9:0]            read_even_address,
  output logic [9:0]            read_odd_address,
  output logic [2:0]            read_offset,
  output logic                  read_odd_first
);

  localparam int H      = (LAGS - 1) / 2;
  localparam int LEAVES = 3 * LAGS;
  localparam logic signed [7:0] HALF = 8'(H);
  localparam int LAG_BITS = $clog2(LAGS);

  typedef struct packed {
    logic [20:0] value;
    logic [20:0] left;
    logic [20:0] right;
    logic [1:0]  line;
    logic [3:0]  lag;
  } candidate_t;

  // Leaf n in tie priority: centre lag first, then growing distance with the negative offset
  // ahead of the positive one, and within a lag the lines in the order 1, 0, 2.
  function automatic int leaf_lag(input int n);
    int group;
    group = n / 3;
    if (group == 0) begin
      return H;
    end else if (group % 2 == 1) begin
      return H - (group + 1) / 2;
    end else begin
      return H + group / 2;
    end
  endfunction

  function automatic int leaf_line(input int n);
    if (n % 3 == 0) begin
      return 1;
    end else if (n % 3 == 1) begin
      return 0;
    end else begin
      return 2;
    end
  endfunction

  localparam int CANDIDATE = $bits(candidate_t);

  // one tournament level over the first count candidates
  function automatic logic [LEAVES*CANDIDATE-1:0] tournament_level(input logic [LEAVES*CANDIDATE-1:0] candidates, input int count);
    candidate_t first;
    candidate_t second;
    logic [LEAVES*CANDIDATE-1:0] result;
    result = '0;
    for (int i = 0; i < LEAVES; i++) begin
      if (2 * i + 1 < count) begin
        first  = candidates[2*i*CANDIDATE +: CANDIDATE];
        second = candidates[(2*i+1)*CANDIDATE +: CANDIDATE];
        result[i*CANDIDATE +: CANDIDATE] = (first.value >= second.value) ? first : second;
      end else if (2 * i < count) begin
        result[i*CANDIDATE +: CANDIDATE] = candidates[2*i*CANDIDATE +: CANDIDATE];
      end
    end
    return result;
  endfunction

`ifdef JDC_1250
  // Two tournament levels in one: among each four candidates, the first with the largest
  // value wins. Every pair is compared once and the winner is picked by a one-hot select,
  // so a cycle holds one comparator level where the plain tournament holds two.
  function automatic logic [LEAVES*CANDIDATE-1:0] tournament_quarter(input logic [LEAVES*CANDIDATE-1:0] candidates, input int count);
    candidate_t                  member [4];
    candidate_t                  taken;
    logic [20:0]                 value [4];
    logic [3:0]                  wins;
    logic [LEAVES*CANDIDATE-1:0] result;
    result = '0;
    for (int group = 0; 4 * group < count; group++) begin
      // values through a plain variable, since Icarus cannot select a field of an array element
      for (int i = 0; i < 4; i++) begin
        member[i] = (4 * group + i < count) ? candidates[(4*group+i)*CANDIDATE +: CANDIDATE] : '0;
        taken     = member[i];
        value[i]  = taken.value;
      end
      for (int i = 0; i < 4; i++) begin
        wins[i] = 4 * group + i < count;
        for (int k = 0; k < 4; k++) begin
          if (k < i && 4 * group + k < count) begin
            wins[i] = wins[i] && (value[i] > value[k]);
          end else if (k > i && 4 * group + k < count) begin
            wins[i] = wins[i] && (value[i] >= value[k]);
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (wins[i]) begin
          result[group*CANDIDATE +: CANDIDATE] = result[group*CANDIDATE +: CANDIDATE] | member[i];
        end
      end
    end
    return result;
  endfunction

`endif
  function automatic int level_count(input int level);
    return (LEAVES + (1 << level) - 1) >> level;
  endfunction

  function automatic logic [20:0] sum_at(input logic [3*LAGS*21-1:0] all, input int line, input int lag);
    if ((lag < 0) || (lag >= LAGS)) begin
      return 21'd0;
    end else begin
      return all[(line*LAGS+lag)*21 +: 21];
    end
  endfunction

  function automatic logic [7:0] clamp_seed(input logic [7:0] value, input logic [6:0] low, input logic [6:0] high, input logic inverted);
    if (inverted || ($signed(value) > $signed({high[6], high}))) begin
      return {high[6], high};
    end else if ($signed(value) < $signed({low[6], low})) begin
      return {low[6], low};
    end else begin
      return value;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stage valids (ungated) and stage clocks
  // ---------------------------------------------------------------------------

  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic valid_7;
  logic valid_8;
  logic valid_9;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_4      <= 1'b0;
      valid_5      <= 1'b0;
      valid_6      <= 1'b0;
      valid_7      <= 1'b0;
      valid_8      <= 1'b0;
      valid_9      <= 1'b0;
      window_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      valid_4      <= sums_valid;
      valid_5      <= valid_4;
      valid_6      <= valid_5;
      valid_7      <= valid_6;
      valid_8      <= valid_7;
      valid_9      <= valid_8;
      window_valid <= valid_8;
      record_valid <= valid_9;
    end
  end

  logic clock_4;
  logic clock_5;
  logic clock_6;
  logic clock_7;
  logic clock_8;
  logic clock_9;
  logic clock_10;

`ifdef JDC_1250
  jdc_clock_gate u_gate_4  (.clk(clk), .enable(sums_valid || gate_reset), .test_enable(scan_en), .gated_clk(clock_4));
  jdc_clock_gate u_gate_5  (.clk(clk), .enable(valid_4 || gate_reset),    .test_enable(scan_en), .gated_clk(clock_5));
  jdc_clock_gate u_gate_6  (.clk(clk), .enable(valid_5 || gate_reset),    .test_enable(scan_en), .gated_clk(clock_6));
  jdc_clock_gate u_gate_7  (.clk(clk), .enable(valid_6 || gate_reset),    .test_enable(scan_en), .gated_clk(clock_7));
  jdc_clock_gate u_gate_8  (.clk(clk), .enable(valid_7 || gate_reset),    .test_enable(scan_en), .gated_clk(clock_8));
  jdc_clock_gate u_gate_9  (.clk(clk), .enable(valid_8 || gate_reset),    .test_enable(scan_en), .gated_clk(clock_9));
  jdc_clock_gate u_gate_10 (.clk(clk), .enable(valid_9 || gate_reset),    .test_enable(scan_en), .gated_clk(clock_10));
`else
  jdc_clock_gate u_gate_4  (.clk(clk), .enable(sums_valid || reset), .test_enable(scan_en), .gated_clk(clock_4));
  jdc_clock_gate u_gate_5  (.clk(clk), .enable(valid_4 || reset),    .test_enable(scan_en), .gated_clk(clock_5));
  jdc_clock_gate u_gate_6  (.clk(clk), .enable(valid_5 || reset),    .test_enable(scan_en), .gated_clk(clock_6));
  jdc_clock_gate u_gate_7  (.clk(clk), .enable(valid_6 || reset),    .test_enable(scan_en), .gated_clk(clock_7));
  jdc_clock_gate u_gate_8  (.clk(clk), .enable(valid_7 || reset),    .test_enable(scan_en), .gated_clk(clock_8));
  jdc_clock_gate u_gate_9  (.clk(clk), .enable(valid_8 || reset),    .test_enable(scan_en), .gated_clk(clock_9));
  jdc_clock_gate u_gate_10 (.clk(clk), .enable(valid_9 || reset),    .test_enable(scan_en), .gated_clk(clock_10));
`endif

  // ---------------------------------------------------------------------------
  // Maximum: tournament in priority order, the earlier candidate wins a tie
  // ---------------------------------------------------------------------------

`ifdef JDC_1250
  logic [LEAVES*CANDIDATE-1:0] leaves;
  logic [LEAVES*CANDIDATE-1:0] level_2;
  logic [LEAVES*CANDIDATE-1:0] level_4;
  logic [LEAVES*CANDIDATE-1:0] level_5;
  logic [LEAVES*CANDIDATE-1:0] stage_a;
  logic [LEAVES*CANDIDATE-1:0] stage_b;
  candidate_t                  winner;
`else
  logic [LEAVES*CANDIDATE-1:0] leaves;
  logic [LEAVES*CANDIDATE-1:0] level_1;
  logic [LEAVES*CANDIDATE-1:0] level_2;
  logic [LEAVES*CANDIDATE-1:0] level_3;
  logic [LEAVES*CANDIDATE-1:0] level_4;
  logic [LEAVES*CANDIDATE-1:0] level_5;
  logic [LEAVES*CANDIDATE-1:0] stage_a;
  logic [LEAVES*CANDIDATE-1:0] stage_b;
  candidate_t                  winner;
`endif

  for (genvar n = 0; n < LEAVES; n++) begin : g_leaf
    assign leaves[n*CANDIDATE +: CANDIDATE] = {
      sum_at(sums, leaf_line(n), leaf_lag(n)),
      sum_at(sums, leaf_line(n), leaf_lag(n) - 1),
      sum_at(sums, leaf_line(n), leaf_lag(n) + 1),
      2'(leaf_line(n)),
      4'(leaf_lag(n))
    };
  end

`ifdef JDC_1250
  // levels 1 and 2 in cycle 4, 3 and 4 in cycle 5, 5 in cycle 6
  assign level_2 = tournament_quarter(leaves, level_count(0));
  assign level_4 = tournament_quarter(stage_a, level_count(2));
  assign level_5 = tournament_level(stage_b, level_count(4));
`else
  // levels 1 and 2 in cycle 4, 3 and 4 in cycle 5, 5 in cycle 6
  assign level_1 = tournament_level(leaves, level_count(0));
  assign level_2 = tournament_level(level_1, level_count(1));
  assign level_3 = tournament_level(stage_a, level_count(2));
  assign level_4 = tournament_level(level_3, level_count(3));
  assign level_5 = tournament_level(stage_b, level_count(4));
`endif

  always_ff @(posedge clock_4) begin
    stage_a <= level_2;
  end

  always_ff @(posedge clock_5) begin
    stage_b <= level_4;
  end

  candidate_t                  finalist;

  assign finalist = level_5[CANDIDATE-1:0];

  always_ff @(posedge clock_6) begin
    winner <= finalist;
  end

  // ---------------------------------------------------------------------------
  // Cycle 4: hold the outer lines' sums, pick the previous line's shifts
  // ---------------------------------------------------------------------------

  logic [20:0]        outer_4 [2][LAGS];
  logic [6:0]         window_4;
  logic               cut_4;
  logic               no_reference_4;
  logic [7:0]         tag_4;
  logic signed [7:0]  base_4;
  logic signed [10:0] previous_4;
  logic signed [10:0] previous_ahead_4;
  logic               previous_good_4;
  logic               previous_ahead_good_4;

  always_ff @(posedge clock_4) begin
    for (int j = 0; j < LAGS; j++) begin
      outer_4[0][j] <= sums[j*21 +: 21];
      outer_4[1][j] <= sums[(2*LAGS+j)*21 +: 21];
    end
    window_4       <= sums_window;
    cut_4          <= sums_cut;
    no_reference_4 <= sums_no_reference;
    tag_4          <= sums_line_tag;
    base_4         <= $signed({sums_seed[6], sums_seed}) - HALF;
    if (sums_first_line) begin
      previous_4            <= 11'sd0;
      previous_ahead_4      <= 11'sd0;
      previous_good_4       <= 1'b0;
      previous_ahead_good_4 <= 1'b0;
    end else begin
      previous_4            <= previous_shift[sums_window[0]*11 +: 11];
      previous_ahead_4      <= previous_shift[(2+sums_window[0])*11 +: 11];
      previous_good_4       <= previous_good[{1'b0, sums_window[0]}];
      previous_ahead_good_4 <= previous_good[{1'b1, sums_window[0]}];
    end
  end

  // Vertical neighbours of the peak, picked as the winner is found. The outer
  // sums are carried one stage on, because windows of one-beat lines follow
  // each other every cycle.
  logic [20:0] outer_5 [2][LAGS];
  logic [20:0] above_6;
  logic [20:0] below_6;

  always_ff @(posedge clock_5) begin
    for (int side = 0; side < 2; side++) begin
      for (int j = 0; j < LAGS; j++) begin
        outer_5[side][j] <= outer_4[side][j];
      end
    end
  end

  always_ff @(posedge clock_6) begin
    above_6 <= outer_5[0][finalist.lag[LAG_BITS-1:0]];
    below_6 <= outer_5[1][finalist.lag[LAG_BITS-1:0]];
  end

  // ---------------------------------------------------------------------------
  // Cycle 5: line-to-line change of the previous line
  // ---------------------------------------------------------------------------

  logic [6:0]         window_5;
  logic               cut_5;
  logic               no_reference_5;
  logic [7:0]         tag_5;
  logic signed [7:0]  base_5;
  logic signed [11:0] change_5;
  logic signed [7:0]  ahead_round_5;
  logic               pair_good_5;

  always_ff @(posedge clock_5) begin
    window_5       <= window_4;
    cut_5          <= cut_4;
    no_reference_5 <= no_reference_4;
    tag_5          <= tag_4;
    base_5         <= base_4;
    change_5       <= 12'(previous_ahead_4) - 12'(previous_4);
    ahead_round_5  <= 8'((12'(previous_ahead_4) + 12'sd8) >>> 4);
    pair_good_5    <= previous_good_4 && previous_ahead_good_4;
  end

  // ---------------------------------------------------------------------------
  // Cycle 6: seed bases before the peak lag is added
  // ---------------------------------------------------------------------------

  logic [6:0]         window_6;
  logic               cut_6;
  logic               no_reference_6;
  logic [7:0]         tag_6;
  logic signed [7:0]  base_6;
  logic signed [7:0]  base_up_6;
  logic signed [7:0]  base_down_6;
  logic signed [7:0]  trend_6;
  logic signed [7:0]  trend_up_6;
  logic signed [4:0]  trend_threshold_6;
  logic signed [7:0]  ahead_round_6;
  logic               pair_good_6;

  always_ff @(posedge clock_6) begin
    window_6          <= window_5;
    cut_6             <= cut_5;
    no_reference_6    <= no_reference_5;
    tag_6             <= tag_5;
    base_6            <= base_5;
    base_up_6         <= base_5 + 8'sd1;
    base_down_6       <= base_5 - 8'sd1;
    trend_6           <= base_5 + 8'(change_5 >>> 4);
    trend_up_6        <= base_5 + 8'(change_5 >>> 4) + 8'sd1;
    trend_threshold_6 <= 5'sd8 - $signed({1'b0, change_5[3:0]});
    ahead_round_6     <= ahead_round_5;
    pair_good_6       <= pair_good_5;
  end

  // ---------------------------------------------------------------------------
  // Cycle 7: lateral fit terms, peak shift, vertical neighbours
  // ---------------------------------------------------------------------------

  logic               winner_edge;
  logic               winner_flat;
  logic signed [7:0]  lag_shift;
  logic signed [7:0]  lag_shift_up;
  logic signed [7:0]  lag_shift_down;
  logic signed [7:0]  trend_shift;
  logic signed [7:0]  trend_shift_up;

  assign winner_edge    = (winner.lag == 4'd0) || (winner.lag == 4'(LAGS - 1));
  assign winner_flat    = (winner.left == winner.value) && (winner.right == winner.value);
  assign lag_shift      = base_6 + $signed({4'd0, winner.lag});
  assign lag_shift_up   = base_up_6 + $signed({4'd0, winner.lag});
  assign lag_shift_down = base_down_6 + $signed({4'd0, winner.lag});
  assign trend_shift    = trend_6 + $signed({4'd0, winner.lag});
  assign trend_shift_up = trend_up_6 + $signed({4'd0, winner.lag});

  logic [6:0]         window_7;
  logic               cut_7;
  logic               no_reference_7;
  logic [7:0]         tag_7;
  logic [20:0]        peak_7;
  logic [20:0]        left_7;
  logic [20:0]        right_7;
  logic [1:0]         line_7;
  logic               edge_7;
  logic               flat_7;
  logic [21:0]        spread_7;
  logic [21:0]        skew_7;
  logic               skew_negative_7;
  logic signed [7:0]  shift_7;
  logic signed [7:0]  shift_down_7;
  logic [20:0]        above_7;
  logic [20:0]        below_7;

  always_ff @(posedge clock_7) begin
    window_7        <= window_6;
    cut_7           <= cut_6;
    no_reference_7  <= no_reference_6;
    tag_7           <= tag_6;
    peak_7          <= winner.value;
    left_7          <= winner.left;
    right_7         <= winner.right;
    line_7          <= winner.line;
    edge_7          <= winner_edge;
    flat_7          <= winner_flat;
    spread_7        <= {winner.value, 1'b0} - {1'b0, winner.left} - {1'b0, winner.right};
    skew_negative_7 <= winner.right < winner.left;
    skew_7          <= (winner.right < winner.left) ? {1'b0, winner.left - winner.right} : {1'b0, winner.right - winner.left};
    shift_7         <= lag_shift;
    shift_down_7    <= lag_shift_down;
    above_7         <= above_6;
    below_7         <= below_6;
  end

  // ---------------------------------------------------------------------------
  // Cycles 8 and 9: lateral divide, vertical fit terms, quality, window result
  // ---------------------------------------------------------------------------

  logic [3:0] lateral_quotient;

  jdc_fit_divider u_lateral_divider (
    .clk         (clock_8),
    .numerator   (skew_7),
    .denominator (spread_7),
    .quotient    (lateral_quotient)
  );

  logic [6:0]         window_8;
  logic               cut_8;
  logic               no_reference_8;
  logic [7:0]         tag_8;
  logic [20:0]        peak_8;
  logic [20:0]        left_8;
  logic [20:0]        right_8;
  logic [1:0]         line_8;
  logic               edge_8;
  logic               flat_8;
  logic               skew_negative_8;
  logic signed [7:0]  shift_8;
  logic signed [7:0]  shift_down_8;
  logic [7:0]         quality_8;
  logic [21:0]        vertical_spread_8;
  logic [21:0]        vertical_skew_8;
  logic               vertical_negative_8;

  always_ff @(posedge clock_8) begin
    window_8            <= window_7;
    cut_8               <= cut_7;
    no_reference_8      <= no_reference_7;
    tag_8               <= tag_7;
    peak_8              <= peak_7;
    left_8              <= left_7;
    right_8             <= right_7;
    line_8              <= line_7;
    edge_8              <= edge_7;
    flat_8              <= flat_7;
    skew_negative_8     <= skew_negative_7;
    shift_8             <= shift_7;
    shift_down_8        <= shift_down_7;
    quality_8           <= (spread_7[21:19] != 3'd0) ? 8'd255 : spread_7[18:11];
    vertical_spread_8   <= {peak_7, 1'b0} - {1'b0, above_7} - {1'b0, below_7};
    vertical_negative_8 <= below_7 < above_7;
    vertical_skew_8     <= (below_7 < above_7) ? {1'b0, above_7 - below_7} : {1'b0, below_7 - above_7};
  end

  // lateral fraction in sixteenths, and the shift built from it without an adder
  logic               fraction_zero;
  logic signed [4:0]  fraction;
  logic [3:0]         fraction_negated;
  logic [10:0]        shift_value;

  assign fraction_zero    = edge_8 || flat_8 || no_reference_8 || (lateral_quotient == 4'd0);
  assign fraction_negated = 4'd0 - lateral_quotient;

  always_comb begin
    if (fraction_zero) begin
      fraction = 5'sd0;
    end else if (skew_negative_8) begin
      fraction = -$signed({1'b0, lateral_quotient});
    end else begin
      fraction = $signed({1'b0, lateral_quotient});
    end

    if (no_reference_8) begin
      shift_value = 11'd0;
    end else if (fraction_zero) begin
      shift_value = {shift_8[6:0], 4'd0};
    end else if (skew_negative_8) begin
      shift_value = {shift_down_8[6:0], fraction_negated};
    end else begin
      shift_value = {shift_8[6:0], lateral_quotient};
    end
  end

  logic [3:0] vertical_quotient;

  jdc_fit_divider u_vertical_divider (
    .clk         (clock_9),
    .numerator   (vertical_skew_8),
    .denominator (vertical_spread_8),
    .quotient    (vertical_quotient)
  );

  logic signed [4:0]  fraction_9;
  logic               cut_9;
  logic               no_reference_9;
  logic [7:0]         tag_9;
  logic [20:0]        peak_9;
  logic [20:0]        left_9;
  logic [20:0]        right_9;
  logic               edge_9;
  logic               low_quality_9;
  logic [7:0]         quality_9;
  logic               vertical_used_9;
  logic               vertical_negative_9;

  always_ff @(posedge clock_9) begin
    window_index        <= window_8;
    window_shift        <= shift_value;
    window_offset       <= no_reference_8 ? 2'd0 : line_8 - 2'd1;
    window_no_reference <= no_reference_8;
    window_low_quality  <= edge_8 || flat_8 || no_reference_8;
    fraction_9          <= fraction;
    cut_9               <= cut_8;
    no_reference_9      <= no_reference_8;
    tag_9               <= tag_8;
    peak_9              <= peak_8;
    left_9              <= left_8;
    right_9             <= right_8;
    edge_9              <= edge_8;
    low_quality_9       <= edge_8 || flat_8 || no_reference_8;
    quality_9           <= edge_8 ? 8'd0 : quality_8;
    vertical_used_9     <= (line_8 == 2'd1) && (vertical_spread_8 != 22'd0);
    vertical_negative_9 <= vertical_negative_8;
  end

  // ---------------------------------------------------------------------------
  // Cycle 10: record
  // ---------------------------------------------------------------------------

  logic [4:0] vertical_fraction;

  always_comb begin
    if (no_reference_9 || !vertical_used_9) begin
      vertical_fraction = 5'd0;
    end else if (vertical_negative_9) begin
      vertical_fraction = 5'd0 - {1'b0, vertical_quotient};
    end else begin
      vertical_fraction = {1'b0, vertical_quotient};
    end
  end

  logic [127:0] record_next;

  always_comb begin
    record_next          = '0;
    record_next[10:0]    = window_shift;
    record_next[12:11]   = window_offset;
    record_next[17:13]   = vertical_fraction;
    record_next[18]      = no_reference_9;
    record_next[19]      = low_quality_9;
    record_next[20]      = edge_9 && !no_reference_9;
    record_next[31:24]   = tag_9;
    if (!no_reference_9) begin
      record_next[52:32]   = peak_9;
      record_next[127:120] = quality_9;
      if (!edge_9) begin
        record_next[84:64]  = left_9;
        record_next[116:96] = right_9;
      end
    end
  end

  always_ff @(posedge clock_10) begin
    record_window <= window_index;
    record_cut    <= cut_9;
    record        <= record_next;
  end

  // ---------------------------------------------------------------------------
  // Seed of window k+2, and of windows 0 and 1 from the previous line
  // ---------------------------------------------------------------------------

  logic              launch_window;
  logic              launch_line_next;
  logic              launch_second;
  logic              launch_first;
  logic              launch;
  logic              first_pending;
  logic signed [10:0] previous_record;
  logic signed [7:0] previous_round;

  // A line still running at enable belongs to the old epoch: its request for
  // the next line's window 0 would replace the zero seed of the first line
  logic first_line_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_line_ahead <= 1'b0;
    end else if (enable_start) begin
      first_line_ahead <= 1'b1;
    end else if (line_valid && line_beat == 11'd0) begin
      first_line_ahead <= 1'b0;
    end
  end

  assign launch_window    = valid_6 && (window_6 <= 7'd125) && !cut_6;
  assign launch_line_next = line_valid && (line_beat == 11'd2034) && !first_line_ahead;
  assign launch_second    = line_valid && (line_beat == 11'd6);
  assign launch_first     = first_pending && !launch_window && !launch_line_next && !launch_second;
  assign launch           = !enable_start && (launch_window || launch_line_next || launch_second || launch_first);

  always_comb begin
    if (launch_line_next) begin
      previous_record = copy_shift[10:0];
    end else if (launch_second && !line_first) begin
      previous_record = copy_shift[21:11];
    end else begin
      previous_record = 11'sd0;
    end
  end

  assign previous_round = 8'((12'(previous_record) + 12'sd8) >>> 4);

  // working search limits, taken for the line ahead
  logic [6:0] limit_low;
  logic [6:0] limit_high;
  logic       limit_inverted;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending  <= 1'b0;
      limit_low      <= 7'h60;
      limit_high     <= 7'h20;
      limit_inverted <= 1'b0;
    end else begin
      if (enable_start) begin
        first_pending <= 1'b1;
      end else if (launch_first) begin
        first_pending <= 1'b0;
      end
      if (!enable_start && (launch_line_next || launch_first)) begin
        limit_low      <= search_lo;
        limit_high     <= search_hi;
        limit_inverted <= $signed(search_lo) > $signed(search_hi);
      end
    end
  end

  logic seed_valid_7;
  logic seed_valid_8;
  logic seed_valid_9;
  logic seed_clock_7;
  logic seed_clock_8;
  logic seed_clock_9;
  logic seed_clock_10;

  always_ff @(posedge clk) begin
    if (reset || enable_start) begin
      seed_valid_7 <= 1'b0;
      seed_valid_8 <= 1'b0;
      seed_valid_9 <= 1'b0;
      read_request <= 1'b0;
    end else begin
      seed_valid_7 <= launch;
      seed_valid_8 <= seed_valid_7;
      seed_valid_9 <= seed_valid_8;
      read_request <= seed_valid_9;
    end
  end

`ifdef JDC_1250
  jdc_clock_gate u_seed_gate_7  (.clk(clk), .enable(launch || gate_reset),       .test_enable(scan_en), .gated_clk(seed_clock_7));
  jdc_clock_gate u_seed_gate_8  (.clk(clk), .enable(seed_valid_7 || gate_reset), .test_enable(scan_en), .gated_clk(seed_clock_8));
  jdc_clock_gate u_seed_gate_9  (.clk(clk), .enable(seed_valid_8 || gate_reset), .test_enable(scan_en), .gated_clk(seed_clock_9));
  jdc_clock_gate u_seed_gate_10 (.clk(clk), .enable(seed_valid_9 || gate_reset), .test_enable(scan_en), .gated_clk(seed_clock_10));
`else
  jdc_clock_gate u_seed_gate_7  (.clk(clk), .enable(launch || reset),       .test_enable(scan_en), .gated_clk(seed_clock_7));
  jdc_clock_gate u_seed_gate_8  (.clk(clk), .enable(seed_valid_7 || reset), .test_enable(scan_en), .gated_clk(seed_clock_8));
  jdc_clock_gate u_seed_gate_9  (.clk(clk), .enable(seed_valid_8 || reset), .test_enable(scan_en), .gated_clk(seed_clock_9));
  jdc_clock_gate u_seed_gate_10 (.clk(clk), .enable(seed_valid_9 || reset), .test_enable(scan_en), .gated_clk(seed_clock_10));
`endif

  // cycle 7: the row of the seed table and its two candidates
  logic [6:0]        seed_window_7;
  logic              row_trend_7;
  logic              row_own_7;
  logic signed [7:0] own_7;
  logic signed [7:0] own_up_7;
  logic signed [7:0] trend_7;
  logic signed [7:0] trend_up_7;
  logic signed [4:0] trend_threshold_7;
  logic signed [7:0] ahead_round_7;

  always_ff @(posedge seed_clock_7) begin
    own_7             <= lag_shift;
    own_up_7          <= lag_shift_up;
    trend_7           <= trend_shift;
    trend_up_7        <= trend_shift_up;
    trend_threshold_7 <= trend_threshold_6;
    if (launch_window) begin
      seed_window_7 <= window_6 + 7'd2;
      row_trend_7   <= !winner_edge && !winner_flat && !no_reference_6 && pair_good_6;
      row_own_7     <= !winner_edge && !winner_flat && !no_reference_6 && !pair_good_6;
      ahead_round_7 <= ahead_round_6;
    end else begin
      seed_window_7 <= launch_second ? 7'd1 : 7'd0;
      row_trend_7   <= 1'b0;
      row_own_7     <= 1'b0;
      ahead_round_7 <= previous_round;
    end
  end

  // cycle 8: row selected, both candidates clamped
  logic [6:0]        seed_window_8;
  logic [6:0]        seed_low_8;
  logic [6:0]        seed_high_8;
  logic signed [4:0] threshold_8;
  logic signed [7:0] candidate_low;
  logic signed [7:0] candidate_high;
  logic [7:0]        clamped_low;
  logic [7:0]        clamped_high;

  always_comb begin
    if (row_trend_7) begin
      candidate_low  = trend_7;
      candidate_high = trend_up_7;
    end else if (row_own_7) begin
      candidate_low  = own_7;
      candidate_high = own_up_7;
    end else begin
      candidate_low  = ahead_round_7;
      candidate_high = ahead_round_7;
    end
  end

  assign clamped_low  = clamp_seed(candidate_low, limit_low, limit_high, limit_inverted);
  assign clamped_high = clamp_seed(candidate_high, limit_low, limit_high, limit_inverted);

  always_ff @(posedge seed_clock_8) begin
    seed_window_8 <= seed_window_7;
    seed_low_8    <= clamped_low[6:0];
    seed_high_8   <= clamped_high[6:0];
    if (row_trend_7) begin
      threshold_8 <= trend_threshold_7;
    end else if (row_own_7) begin
      threshold_8 <= 5'sd8;
    end else begin
      threshold_8 <= 5'sd9;
    end
  end

  // cycle 9: ring addresses of both candidates
  typedef struct packed {
    logic [6:0] seed;
    logic [9:0] even_address;
    logic [9:0] odd_address;
    logic [2:0] offset;
    logic       odd_first;
  } ring_read_t;

  function automatic ring_read_t ring_read_of(input logic [6:0] seed, input logic [6:0] window);
    logic signed [7:0] start;
    logic signed [4:0] word;
    logic signed [5:0] word_up;
    logic signed [9:0] pair_base;
    ring_read_t        result;
    start     = $signed({seed[6], seed}) - HALF;
    word      = 5'(start >>> 3);
    word_up   = $signed({word[4], word}) + 6'sd1;
    pair_base = $signed({2'b00, window, 1'b0});
    result.seed         = seed;
    result.even_address = 10'(pair_base + 10'(word_up >>> 1));
    result.odd_address  = 10'(pair_base + 10'(word >>> 1));
    result.offset       = start[2:0];
    result.odd_first    = word[0];
    return result;
  endfunction

  logic [6:0]        seed_window_9;
  ring_read_t        read_low_9;
  ring_read_t        read_high_9;
  logic signed [4:0] threshold_9;

  always_ff @(posedge seed_clock_9) begin
    seed_window_9 <= seed_window_8;
    read_low_9    <= ring_read_of(seed_low_8, seed_window_8);
    read_high_9   <= ring_read_of(seed_high_8, seed_window_8);
    threshold_9   <= threshold_8;
  end

  // cycle 10: the fraction picks the candidate
  ring_read_t chosen;

  assign chosen = (fraction_9 >= threshold_9) ? read_high_9 : read_low_9;

  always_ff @(posedge seed_clock_10) begin
    read_window       <= seed_window_9;
    read_seed         <= chosen.seed;
    read_even_address <= chosen.even_address;
    read_odd_address  <= chosen.odd_address;
    read_offset       <= chosen.offset;
    read_odd_first    <= chosen.odd_first;
  end

endmodule
