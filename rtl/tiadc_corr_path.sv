// Correction path of the four lanes
//
// The window gives lanes 1 to 3 their taps from frames m-1 to m+1, and those
// lanes pass through the branch FIRs and the Horner stages. Lane 0 is the
// timing reference, so it is only scaled by 16 and delayed to match. Every
// lane is then trimmed, and the output register clears the data of frames
// that are not valid. The corrections pass a register of their own here
// before they are used. Only the valid pipeline is reset.
module tiadc_corr_path
  import tiadc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic [3:0][SAMPLE_W-1:0]      in_sample,
  input  logic [3:0][DELAY_W-1:0]       delay,
  input  logic [3:0][GAIN_W-1:0]        gain,
  input  logic [3:0][OFFSET_W-1:0]      offset,
  output logic [63:0]                   ddc_data,
  output logic                          ddc_valid
);

  // Window 1, branches 2, Horner 6, trim 3, output 1
  localparam int LATENCY = 13;
  localparam int LANE0_DELAY = 8;

  logic [LATENCY-1:0] valid_q;
  logic               prev_valid_q;

  logic [SAMPLE_W-1:0]                    lane0_sample;
  logic [3:1][FIR_TAPS-1:0][SAMPLE_W-1:0] taps;
  logic [SAMPLE_W-1:0]                    lane0_q [LANE0_DELAY];
  logic [3:0][HORNER_W-1:0]               interpolated;
  logic [3:0][OUT_W-1:0]                  trimmed;

  // Valid pipeline
  // A frame is sent only when the frames before and after it are valid too,
  // because its taps reach into both. The first and last frame of an
  // aligned run are therefore dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      prev_valid_q <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
      prev_valid_q <= valid_q[0];
      valid_q[1] <= in_valid & valid_q[0] & prev_valid_q;
      valid_q[LATENCY-1:2] <= valid_q[LATENCY-2:1];
    end
  end

  // Corrections
  // The copies beside the Horner and trim stages keep the wires from the
  // correction registers out of the first multiply. A new value reaches the
  // port one cycle later for that.
  logic [3:1][DELAY_W-1:0]  delay_q;
  logic [3:0][GAIN_W-1:0]   gain_q;
  logic [3:0][OFFSET_W-1:0] offset_q;

  always_ff @(posedge clk) begin
    delay_q <= delay[3:1];
    gain_q <= gain;
    offset_q <= offset;
  end

  tiadc_window #(
    .TAPS (FIR_TAPS)
  ) u_window (
    .clk          (clk),
    .in_sample    (in_sample),
    .lane0_sample (lane0_sample),
    .taps         (taps)
  );

  // Lane 0 delay
  always_ff @(posedge clk) begin
    lane0_q[0] <= lane0_sample;
    for (int k = 1; k < LANE0_DELAY; k++) begin
      lane0_q[k] <= lane0_q[k - 1];
    end
  end

  assign interpolated[0] = HORNER_W'($signed(lane0_q[LANE0_DELAY - 1])) <<< 4;

  // Farrow lanes
  for (genvar k = 1; k < 4; k++) begin : g_farrow
    logic [3:0][BRANCH_W-1:0] branch;

    tiadc_farrow_branches #(
      .TAPS (FIR_TAPS)
    ) u_branches (
      .clk  (clk),
      .taps (taps[k]),
      .v    (branch)
    );

    tiadc_farrow_horner u_horner (
      .clk   (clk),
      .v     (branch),
      .delay (delay_q[k]),
      .y     (interpolated[k])
    );
  end

  // Gain and offset
  for (genvar k = 0; k < 4; k++) begin : g_trim
    tiadc_trim u_trim (
      .clk    (clk),
      .y      (interpolated[k]),
      .gain   (gain_q[k]),
      .offset (offset_q[k]),
      .out    (trimmed[k])
    );
  end

  // Output register
  // It is cleared by the reset too, because valid_q is cleared in the same
  // edge and the data must fall with ddc_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ddc_data <= '0;
    end else begin
      ddc_data <= valid_q[LATENCY-2] ? trimmed : '0;
    end
  end

  assign ddc_valid = valid_q[LATENCY-1];

endmodule
