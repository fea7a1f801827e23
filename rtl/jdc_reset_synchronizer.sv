// Reset synchronizer with synchronous assertion and release.
// Neither flip-flop has an asynchronous clear, so the raw reset edge never
// reaches a flip-flop's data pin or a clock-gate enable outside this chain.
// In test_mode the chain is bypassed and the tester drives reset directly.
`ifdef JDC_1250
// Kept whole through synthesis, so that the clock gates' reset, which the top forms from
// synchronized_reset on a net of its own, is not merged into this one
(* keep_hierarchy *)
module jdc_reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic synchronized_reset,
  output logic reset
);
`else
module jdc_reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);
`endif

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= reset_n_in;
    stage2_n <= stage1_n;
  end

  assign reset = test_mode ? ~reset_n_in : ~stage2_n;

`ifdef JDC_1250
  assign synchronized_reset = ~stage2_n;
`endif

endmodule
