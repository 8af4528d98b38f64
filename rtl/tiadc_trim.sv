// Gain and offset trim with rounding and saturation
module tiadc_trim
  import tiadc_pkg::*;
(
  input  logic                  clk,
  input  logic [HORNER_W-1:0]   y,
  input  logic [GAIN_W-1:0]     gain,
  input  logic [OFFSET_W-1:0]   offset,
  output logic [OUT_W-1:0]      out
);

  localparam int PART_W = 4;
  localparam int PARTS = GAIN_W / PART_W;
  localparam int PRODUCT_W = HORNER_W + GAIN_W + 1;
  localparam int SHIFT = 15;
  localparam int TRIMMED_W = PRODUCT_W - SHIFT;
  localparam logic signed [TRIMMED_W-1:0] OUT_MAX = TRIMMED_W'((1 << (OUT_W - 1)) - 1);
  localparam logic signed [TRIMMED_W-1:0] OUT_MIN = -TRIMMED_W'(1 << (OUT_W - 1));

  logic signed [HORNER_W+PART_W:0] part_q [PARTS];
  logic signed [OFFSET_W-1:0]      offset_q;
  logic signed [PRODUCT_W-1:0]     sum;
  logic signed [TRIMMED_W-1:0]     trimmed_q;

  // Partial products of four-bit slices of the gain
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      part_q[p] <= $signed(y) * $signed({1'b0, gain[p*PART_W +: PART_W]});
    end
    offset_q <= $signed(offset);
  end

  // The offset is added above the rounding point, which gives the same
  // result as adding it after the shift
  always_comb begin
    sum = (PRODUCT_W'(offset_q) <<< SHIFT) + PRODUCT_W'(1 << (SHIFT - 1));
    for (int p = 0; p < PARTS; p++) begin
      sum = sum + (PRODUCT_W'(part_q[p]) <<< (p * PART_W));
    end
  end

  always_ff @(posedge clk) begin
    trimmed_q <= TRIMMED_W'(sum >>> SHIFT);
  end

  // Saturate
  always_ff @(posedge clk) begin
    if (trimmed_q > OUT_MAX) begin
      out <= OUT_MAX[OUT_W-1:0];
    end else if (trimmed_q < OUT_MIN) begin
      out <= OUT_MIN[OUT_W-1:0];
    end else begin
      out <= trimmed_q[OUT_W-1:0];
    end
  end

endmodule
