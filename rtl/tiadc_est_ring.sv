// Four accumulators of one statistic in a rotating ring
//
// The ring turns once for every lane that arrives, so the accumulator of
// that lane passes the adder just when its term is there. The add is split
// in two halves on consecutive ring positions, so position 0 holds a low half
// with a pending carry and positions 1 to 3 hold finished sums.
module tiadc_est_ring #(
  parameter int WIDTH = 42,
  parameter int LOW_W = 21
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             rotate,
  input  logic [WIDTH-1:0] term,
  output logic [WIDTH-1:0] sum
);

  localparam int HIGH_W = WIDTH - LOW_W;

  logic [WIDTH-1:0]  ring_q [4];
  logic              carry_q;
  logic [HIGH_W-1:0] term_high_q;
  logic [LOW_W:0]    low_sum;
  logic [HIGH_W-1:0] high_sum;

  assign low_sum = {1'b0, ring_q[3][LOW_W-1:0]} + {1'b0, term[LOW_W-1:0]};
  assign high_sum = ring_q[0][WIDTH-1:LOW_W] + term_high_q + HIGH_W'(carry_q);

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int i = 0; i < 4; i++) begin
        ring_q[i] <= '0;
      end
      carry_q <= 1'b0;
      term_high_q <= '0;
    end else if (rotate) begin
      ring_q[0] <= {ring_q[3][WIDTH-1:LOW_W], low_sum[LOW_W-1:0]};
      carry_q <= low_sum[LOW_W];
      term_high_q <= term[WIDTH-1:LOW_W];
      ring_q[1] <= {high_sum, ring_q[0][LOW_W-1:0]};
      ring_q[2] <= ring_q[1];
      ring_q[3] <= ring_q[2];
    end
  end

  assign sum = ring_q[1];

endmodule
