// Horner evaluation of the Farrow branches in the delay code
//
// Each of the three multiply-adds takes two cycles. The first cycle forms
// two partial products, one for each half of the delay code, and the second
// adds them to the next branch and rounds away the eleven fraction bits of
// the code. The code is taken at entry and travels with the sample, so it
// may change in every cycle.
module tiadc_farrow_horner
  import tiadc_pkg::*;
(
  input  logic                       clk,
  input  logic [3:0][BRANCH_W-1:0]   v,
  input  logic [DELAY_W-1:0]         delay,
  output logic [HORNER_W-1:0]        y
);

  localparam int LOW_W = DELAY_W / 2;
  localparam int HIGH_W = DELAY_W - LOW_W;
  localparam int SUM_W = HORNER_W + DELAY_W + 1;
  localparam int SHIFT = 11;

  logic signed [HORNER_W-1:0] partial [4];
  logic [DELAY_W-1:0]         code [3];

  assign partial[0] = HORNER_W'($signed(v[3]));
  assign code[0] = delay;

  for (genvar s = 0; s < 3; s++) begin : g_step
    // Branch v[2-s] is added at the end of this step
    localparam int LAG = 2 * s + 1;

    logic signed [HORNER_W+HIGH_W-1:0] high_q;
    logic signed [HORNER_W+LOW_W:0]    low_q;
    logic signed [BRANCH_W-1:0]        addend_q [LAG];
    logic signed [SUM_W-1:0]           sum;
    logic signed [HORNER_W-1:0]        partial_q;

    // Partial products, the low half of the code unsigned
    always_ff @(posedge clk) begin
      high_q <= partial[s] * $signed(code[s][DELAY_W-1:LOW_W]);
      low_q <= partial[s] * $signed({1'b0, code[s][LOW_W-1:0]});
    end

    always_ff @(posedge clk) begin
      addend_q[0] <= $signed(v[2 - s]);
      for (int k = 1; k < LAG; k++) begin
        addend_q[k] <= addend_q[k - 1];
      end
    end

    // Add and round
    always_comb begin
      sum = (SUM_W'(high_q) <<< LOW_W) + SUM_W'(low_q);
      sum = sum + (SUM_W'(addend_q[LAG - 1]) <<< SHIFT) + SUM_W'(1 << (SHIFT - 1));
    end

    always_ff @(posedge clk) begin
      partial_q <= HORNER_W'(sum >>> SHIFT);
    end

    assign partial[s + 1] = partial_q;

    // Delay code for the next step
    if (s < 2) begin : g_code
      logic [DELAY_W-1:0] code_q [2];

      always_ff @(posedge clk) begin
        code_q[0] <= code[s];
        code_q[1] <= code_q[0];
      end

      assign code[s + 1] = code_q[1];
    end
  end

  assign y = partial[3];

endmodule
