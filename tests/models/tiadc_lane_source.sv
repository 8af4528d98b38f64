// One converter lane for the project simulations: forwarded clock and DDR samples
module tiadc_lane_source #(
  parameter int LANE = 0,
  parameter int PERIOD_PS = 1628,
  parameter int PHASE_PS = 0
) (
  input  logic        lane_rst_n,
  output logic        fwd_clk,
  output logic [11:0] data,
  output logic        ovr
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int QUARTER_PS = PERIOD_PS / 4;
  localparam int MIN_MARKER_EDGES = 4;

  // Entry that carries the marker, set by the testbench (-1 sends none)
  longint marker_entry = -1;

  longint entry = 0;
  int edges_since_release = 0;

  // Half-sample n of this lane. The lane offset keeps the lanes' values apart,
  // so a sample that turns up on the wrong lane of the output is caught.
  function automatic logic [11:0] sample_value(input longint n);
    return 12'((n + 1024 * LANE) % 4096);
  endfunction

  // Rising-edge sample first, data centred between the edges
  initial begin
    fwd_clk = 1'b0;
    data = '0;
    ovr = 1'b0;
    #(PHASE_PS);

    forever begin
      #(QUARTER_PS);
      if (entry == marker_entry) begin
        if (edges_since_release < MIN_MARKER_EDGES - 1) begin
          $fatal(1, "lane %0d: marker only %0d rising edges after the reset release", LANE, edges_since_release + 1);
        end
        data = 12'h000;
        ovr = 1'b1;
      end else begin
        data = sample_value(2 * entry);
        ovr = 1'b0;
      end

      #(QUARTER_PS);
      fwd_clk = 1'b1;
      edges_since_release = lane_rst_n ? edges_since_release + 1 : 0;

      #(QUARTER_PS);
      data = sample_value(2 * entry + 1);
      ovr = 1'b0;

      #(PERIOD_PS - 3 * QUARTER_PS);
      fwd_clk = 1'b0;
      entry++;
    end
  end

endmodule
