// Sums, squares and neighbour products of the estimator's corrected samples
//
// Samples arrive one lane per cycle in lane order. After an input register,
// the square and the product with the previous sample take two cycles, then
// each term enters its ring of four accumulators. The product ring is
// indexed by the later lane, so its lane 0 accumulator holds P_3.
module tiadc_est_accumulate
  import tiadc_pkg::*;
(
  input  logic              clk,
  input  logic              clear,
  input  logic              in_valid,
  input  logic [OUT_W-1:0]  in_sample,
  input  logic              use_sample,
  input  logic              use_product,
  input  logic              turn,
  input  logic [2:0]        readout,
  output logic [27:0]       sum_m,
  output logic [41:0]       sum_q,
  output logic [42:0]       sum_p
);

  localparam int LOW_W = 5;
  localparam int MID_W = 5;
  localparam int HIGH_W = OUT_W - LOW_W - MID_W;
  localparam int PART_W = OUT_W + HIGH_W;
  localparam int PRODUCT_W = 2 * OUT_W;

  // Input register
  logic signed [OUT_W-1:0] sample_in_q;
  logic                    use_sample_in_q;
  logic                    use_product_in_q;

  always_ff @(posedge clk) begin
    sample_in_q <= in_sample;
    use_sample_in_q <= use_sample;
    use_product_in_q <= use_product;
  end

  // Partial products on three slices of the second factor, the top slice
  // signed, so each stage holds about a 16 x 6 multiply
  logic signed [OUT_W-1:0]  previous_q;
  logic signed [PART_W-1:0] square_part_q [3];
  logic signed [PART_W-1:0] product_part_q [3];
  logic signed [OUT_W-1:0]  sample_q [2];
  logic [2:0]               valid_q;
  logic [1:0]               use_sample_q;
  logic [1:0]               use_product_q;

  always_ff @(posedge clk) begin
    square_part_q[2] <= sample_in_q * $signed(sample_in_q[OUT_W-1:LOW_W+MID_W]);
    square_part_q[1] <= sample_in_q * $signed({1'b0, sample_in_q[LOW_W+MID_W-1:LOW_W]});
    square_part_q[0] <= sample_in_q * $signed({1'b0, sample_in_q[LOW_W-1:0]});
    product_part_q[2] <= sample_in_q * $signed(previous_q[OUT_W-1:LOW_W+MID_W]);
    product_part_q[1] <= sample_in_q * $signed({1'b0, previous_q[LOW_W+MID_W-1:LOW_W]});
    product_part_q[0] <= sample_in_q * $signed({1'b0, previous_q[LOW_W-1:0]});
    if (valid_q[0]) begin
      previous_q <= sample_in_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
    end
    use_sample_q <= {use_sample_q[0], use_sample_in_q};
    use_product_q <= {use_product_q[0], use_product_in_q};
    sample_q[0] <= sample_in_q;
    sample_q[1] <= sample_q[0];
  end

  // Full products
  logic signed [PRODUCT_W-1:0] square_q;
  logic signed [PRODUCT_W-1:0] product_q;

  always_ff @(posedge clk) begin
    square_q <= (PRODUCT_W'(square_part_q[2]) <<< (LOW_W + MID_W))
              + (PRODUCT_W'(square_part_q[1]) <<< LOW_W) + PRODUCT_W'(square_part_q[0]);
    product_q <= (PRODUCT_W'(product_part_q[2]) <<< (LOW_W + MID_W))
               + (PRODUCT_W'(product_part_q[1]) <<< LOW_W) + PRODUCT_W'(product_part_q[0]);
  end

  // Ring terms
  logic        take_sample;
  logic        take_product;
  logic [27:0] term_m;
  logic [41:0] term_q;
  logic [42:0] term_p;

  assign take_sample = valid_q[2] && use_sample_q[1];
  assign take_product = valid_q[2] && use_product_q[1];
  assign term_m = take_sample ? 28'(sample_q[1]) : '0;
  assign term_q = take_sample ? 42'($unsigned(square_q)) : '0;
  assign term_p = take_product ? 43'(product_q) : '0;

  tiadc_est_ring #(
    .WIDTH (28),
    .LOW_W (14)
  ) u_ring_m (
    .clk    (clk),
    .clear  (clear),
    .rotate (valid_q[2] || turn || readout[0]),
    .term   (term_m),
    .sum    (sum_m)
  );

  tiadc_est_ring #(
    .WIDTH (42),
    .LOW_W (21)
  ) u_ring_q (
    .clk    (clk),
    .clear  (clear),
    .rotate (valid_q[2] || turn || readout[1]),
    .term   (term_q),
    .sum    (sum_q)
  );

  tiadc_est_ring #(
    .WIDTH (43),
    .LOW_W (22)
  ) u_ring_p (
    .clk    (clk),
    .clear  (clear),
    .rotate (valid_q[2] || turn || readout[2]),
    .term   (term_p),
    .sum    (sum_p)
  );

endmodule
