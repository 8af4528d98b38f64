// Behavioural stand-in for the PDK's integrated clock gate, for simulation only
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Transparent while the clock is low, so the enable cannot change under a high phase
  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
