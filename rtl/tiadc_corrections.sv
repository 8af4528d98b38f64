// Core-owned delay, gain and offset registers
//
// The estimator loads every stepped register at once with step_valid, and a
// bus write sets one register. A bus write wins over the step of the same
// register, both in the same cycle and when the write landed one cycle
// earlier, because that step was worked out from the value before the write.
module tiadc_corrections
  import tiadc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          bus_we,
  input  logic [3:0]                    bus_index,
  input  logic [15:0]                   bus_wdata,
  input  logic                          step_valid,
  input  logic [3:0][DELAY_W-1:0]       step_delay,
  input  logic [3:0][GAIN_W-1:0]        step_gain,
  input  logic [3:0][OFFSET_W-1:0]      step_offset,
  output logic [3:0][DELAY_W-1:0]       delay,
  output logic [3:0][GAIN_W-1:0]        gain,
  output logic [3:0][OFFSET_W-1:0]      offset,
  output logic [9:0]                    corr_bus_write
);

  // Bus index decode
  logic [3:0] delay_write;
  logic [3:0] gain_write;
  logic [3:0] offset_write;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      delay_write[k] = bus_we && (bus_index == 4'(k));
      gain_write[k] = bus_we && (bus_index == 4'(4 + k));
      offset_write[k] = bus_we && (bus_index == 4'(8 + k));
    end
  end

  // Steps that the bus has not overridden
  logic [3:1] delay_step;
  logic [3:1] gain_step;
  logic [3:0] offset_step;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      delay_step[k] = step_valid && !delay_write[k] && !corr_bus_write[k - 1];
      gain_step[k] = step_valid && !gain_write[k] && !corr_bus_write[k + 2];
    end
    for (int k = 0; k < 4; k++) begin
      offset_step[k] = step_valid && !offset_write[k] && !corr_bus_write[k + 6];
    end
  end

  // Registers
  logic [3:1][DELAY_W-1:0] delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_q <= '0;
      gain <= {4{GAIN_ONE}};
      offset <= '0;
    end else begin
      for (int k = 1; k < 4; k++) begin
        if (delay_write[k]) begin
          delay_q[k] <= bus_wdata[DELAY_W-1:0];
        end else if (delay_step[k]) begin
          delay_q[k] <= step_delay[k];
        end
        if (gain_write[k]) begin
          gain[k] <= bus_wdata[GAIN_W-1:0];
        end else if (gain_step[k]) begin
          gain[k] <= step_gain[k];
        end
      end

      // Lane 0 gain is the reference and only the bus sets it
      if (gain_write[0]) begin
        gain[0] <= bus_wdata[GAIN_W-1:0];
      end

      for (int k = 0; k < 4; k++) begin
        if (offset_write[k]) begin
          offset[k] <= bus_wdata[OFFSET_W-1:0];
        end else if (offset_step[k]) begin
          offset[k] <= step_offset[k];
        end
      end
    end
  end

  assign delay = {delay_q, {DELAY_W{1'b0}}};

  // Write pulses, one cycle after the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_bus_write <= '0;
    end else begin
      corr_bus_write <= {offset_write, gain_write[3:1], delay_write[3:1]};
    end
  end

endmodule
