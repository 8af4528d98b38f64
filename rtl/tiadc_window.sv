// Sample window of frames m-1, m and m+1
module tiadc_window
  import tiadc_pkg::*;
  import tiadc_coeff_pkg::*;
#(
  parameter int TAPS = FIR_TAPS
) (
  input  logic                                clk,
  input  logic [3:0][SAMPLE_W-1:0]            in_sample,
  output logic [SAMPLE_W-1:0]                 lane0_sample,
  output logic [3:1][TAPS-1:0][SAMPLE_W-1:0]  taps
);

  // Span index q holds x[4(m-1) + q]. Only the entries that some tap of
  // lanes 1 to 3 reads are built, so short filters keep no previous frame.
  localparam int FIRST = tap_first(TAPS);
  localparam int LOW = 4 + 1 + FIRST;
  localparam int HIGH = 4 + 3 + FIRST + TAPS - 1;

  logic [3:0][SAMPLE_W-1:0]      current_q;
  logic [HIGH:LOW][SAMPLE_W-1:0] span;

  always_ff @(posedge clk) begin
    current_q <= in_sample;
  end

  // Frame m+1 is taken straight from the input to keep the window at one
  // cycle, so the first branch stage starts at the sender's register
  assign span[HIGH:8] = in_sample[HIGH-8:0];
  assign span[7:4] = current_q;

  if (LOW < 4) begin : g_previous
    logic [3:LOW][SAMPLE_W-1:0] previous_q;

    always_ff @(posedge clk) begin
      previous_q <= current_q[3:LOW];
    end

    assign span[3:LOW] = previous_q;
  end

  // Taps of each Farrow lane
  for (genvar k = 1; k < 4; k++) begin : g_lane
    for (genvar i = 0; i < TAPS; i++) begin : g_tap
      assign taps[k][i] = span[4 + k + FIRST + i];
    end
  end

  assign lane0_sample = current_q[0];

endmodule
