// Parabolic-fit divider: quotient = floor(8 * numerator / denominator) for numerator <= denominator.
// The quotient (0 to 8) is found two bits a cycle. The first stage takes the upper digit
// (0, 1 or 2, worth 4) and its remainder, and forms three times the denominator. The second
// stage compares four times the remainder with one, two and three denominators in parallel
// and returns the quotient combinationally, so the caller registers it with its own result.
// The quotient of a zero denominator has no meaning, and the caller forces the fraction to zero.
module jdc_fit_divider (
  input  logic        clk,
  input  logic [21:0] numerator,
  input  logic [21:0] denominator,
  output logic [3:0]  quotient
);

`ifdef JDC_1250
  // Stage 1 forms the odd multiples of the denominator and no comparison. Stage 2 compares
  // eight times the numerator with all eight multiples at once, and the quotient counts the
  // multiples reached. The caller keeps numerator <= denominator, so the eighth is reached
  // only on equality.
  logic [21:0] numerator_1;
  logic [21:0] denominator_1;
  logic [23:0] denominator_3;
  logic [24:0] denominator_5;
  logic [24:0] denominator_7;

  always_ff @(posedge clk) begin
    numerator_1   <= numerator;
    denominator_1 <= denominator;
    denominator_3 <= {1'b0, denominator, 1'b0} + {2'b00, denominator};
    denominator_5 <= {1'b0, denominator, 2'b00} + {3'b000, denominator};
    denominator_7 <= {denominator, 3'b000} - {3'b000, denominator};
  end

  // stage 2: comparisons and count
  logic [24:0] eight_numerator;
  logic [8:1]  reached;

  assign eight_numerator = {numerator_1, 3'b000};
  assign reached[1]      = eight_numerator >= {3'b000, denominator_1};
  assign reached[2]      = eight_numerator >= {2'b00, denominator_1, 1'b0};
  assign reached[3]      = eight_numerator >= {1'b0, denominator_3};
  assign reached[4]      = eight_numerator >= {1'b0, denominator_1, 2'b00};
  assign reached[5]      = eight_numerator >= denominator_5;
  assign reached[6]      = eight_numerator >= {denominator_3, 1'b0};
  assign reached[7]      = eight_numerator >= denominator_7;
  assign reached[8]      = numerator_1 == denominator_1;

  assign quotient[3] = reached[8];
  assign quotient[2] = reached[4] && !reached[8];
  assign quotient[1] = (reached[2] && !reached[4]) || (reached[6] && !reached[8]);
  assign quotient[0] = (reached[1] && !reached[2]) || (reached[3] && !reached[4]) || (reached[5] && !reached[6]) || (reached[7] && !reached[8]);
`else

  logic [1:0]  upper_digit;
  logic [22:0] remainder;
  logic [21:0] denominator_1;
  logic [23:0] denominator_3;

  // first stage: upper digit
  logic [22:0] twice_numerator;
  logic [22:0] twice_denominator;
  logic [23:0] one_less;
  logic [23:0] two_less;

  assign twice_numerator   = {numerator, 1'b0};
  assign twice_denominator = {denominator, 1'b0};
  assign one_less          = {1'b0, twice_numerator} - {2'b00, denominator};
  assign two_less          = {1'b0, twice_numerator} - {1'b0, twice_denominator};

  always_ff @(posedge clk) begin
    denominator_1 <= denominator;
    denominator_3 <= {2'b00, denominator} + {1'b0, twice_denominator};
    if (!two_less[23]) begin
      upper_digit <= 2'd2;
      remainder   <= two_less[22:0];
    end else if (!one_less[23]) begin
      upper_digit <= 2'd1;
      remainder   <= one_less[22:0];
    end else begin
      upper_digit <= 2'd0;
      remainder   <= twice_numerator;
    end
  end

  // second stage: lower digit
  logic [24:0] four_remainder;
  logic        at_least_1;
  logic        at_least_2;
  logic        at_least_3;
  logic [1:0]  lower_digit;

  assign four_remainder = {remainder, 2'b00};
  assign at_least_1     = four_remainder >= {3'b000, denominator_1};
  assign at_least_2     = four_remainder >= {2'b00, denominator_1, 1'b0};
  assign at_least_3     = four_remainder >= {1'b0, denominator_3};
  assign lower_digit    = {at_least_2, (at_least_1 & ~at_least_2) | at_least_3};
  assign quotient       = {upper_digit, lower_digit};

`endif

endmodule
