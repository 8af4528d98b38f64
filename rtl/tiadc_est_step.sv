// Step decisions of the estimator
//
// Quantity q follows the order of corr_bus_write: delays of lanes 1 to 3,
// gains of lanes 1 to 3, then offsets of lanes 0 to 3. One comparator tests
// each quantity twice, D - t > 0 and D + t < 0, from totals that stay still
// meanwhile, and one adder then works out the new values in turn over two
// stages. All steps, exponents and directions take effect together at the end.
module tiadc_est_step
  import tiadc_pkg::*;
(
  input  logic                          clk,
  input  logic                          datapath_clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic                          cancel,
  input  logic                          allow,
  input  logic [3:0]                    delay_step_max,
  input  logic [3:0]                    delay_step_min,
  input  logic [3:0]                    gain_step_max,
  input  logic [3:0]                    gain_step_min,
  input  logic [3:0]                    offset_step_max,
  input  logic [3:0]                    offset_step_min,
  input  logic [4:0]                    gain_shift,
  input  logic [4:0]                    delay_shift,
  input  logic [4:0]                    valid_slots,
  input  logic [11:0][TOTAL_W-1:0]      totals,
  input  logic [3:0][DELAY_W-1:0]       delay,
  input  logic [3:0][GAIN_W-1:0]        gain,
  input  logic [3:0][OFFSET_W-1:0]      offset,
  input  logic [9:0]                    corr_bus_write,
  output logic                          done,
  output logic                          step_valid,
  output logic [3:0][DELAY_W-1:0]       step_delay,
  output logic [3:0][GAIN_W-1:0]        step_gain,
  output logic [3:0][OFFSET_W-1:0]      step_offset
);

  localparam int QUANTITIES = 10;
  localparam int PASSES = 2 * QUANTITIES;
  localparam int SWEEP_AT = PASSES + 3;
  localparam int COMMIT_AT = SWEEP_AT + QUANTITIES + 1;
  localparam int WIDE_W = TOTAL_W + 2;
  localparam int HALF_W = WIDE_W / 2;
  localparam int VALUE_W = 18;

  typedef enum logic [1:0] {
    DIR_NONE,
    DIR_UP,
    DIR_DOWN
  } direction_t;

  // Sequence
  logic       running_q;
  logic [5:0] count_q;
  logic       issue;
  logic       sweep;
  logic       commit;
  logic [3:0] sweep_quantity;

  assign issue = running_q && (count_q < 6'(PASSES));
  assign sweep = running_q && (count_q >= 6'(SWEEP_AT)) && (count_q < 6'(SWEEP_AT + QUANTITIES));
  assign commit = running_q && (count_q == 6'(COMMIT_AT)) && !cancel;
  assign sweep_quantity = 4'(count_q - 6'(SWEEP_AT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      count_q <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running_q <= 1'b1;
        count_q <= '0;
      end else if (running_q) begin
        count_q <= count_q + 1'b1;
        if (cancel || (count_q == 6'(COMMIT_AT))) begin
          running_q <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Exponents in force, step_max while no direction is kept
  direction_t [QUANTITIES-1:0] direction_q;
  logic [QUANTITIES-1:0][3:0]  exponent_q;
  logic [QUANTITIES-1:0][3:0]  step_max;
  logic [QUANTITIES-1:0][3:0]  step_min;
  logic [QUANTITIES-1:0][3:0]  exponent;

  always_comb begin
    for (int q = 0; q < QUANTITIES; q++) begin
      if (q < 3) begin
        step_max[q] = delay_step_max;
        step_min[q] = delay_step_min;
      end else if (q < 6) begin
        step_max[q] = gain_step_max;
        step_min[q] = gain_step_min;
      end else begin
        step_max[q] = offset_step_max;
        step_min[q] = offset_step_min;
      end
      exponent[q] = (direction_q[q] == DIR_NONE) ? step_max[q] : exponent_q[q];
    end
  end

  // Operands of a pass
  logic [3:0]               quantity;
  logic [4:0]               band_shift;
  logic signed [WIDE_W-1:0] power_band;
  logic signed [WIDE_W-1:0] operand_a;
  logic signed [WIDE_W-1:0] operand_b;
  logic signed [WIDE_W-1:0] band;

  assign quantity = count_q[4:1];
  assign band_shift = (quantity < 4'd3) ? delay_shift : gain_shift;
  assign power_band = WIDE_W'($signed(totals[4]) >>> band_shift);

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    band = power_band;
    for (int q = 0; q < QUANTITIES; q++) begin
      if (quantity == 4'(q)) begin
        if (q < 3) begin
          operand_a = WIDE_W'($signed(totals[9 + q]));
          operand_b = WIDE_W'($signed(totals[8 + q]));
        end else if (q < 6) begin
          operand_a = WIDE_W'($signed(totals[2 + q]));
          operand_b = WIDE_W'($signed(totals[4]));
        end else begin
          operand_a = WIDE_W'($signed(totals[q - 6]));
          band = WIDE_W'(valid_slots) <<< (5'(exponent[q]) + 5'd10);
        end
      end
    end
  end

  // Comparator first stage, a - b -/+ t in carry-save form and low half
  logic                     pass_up_q;
  logic                     pass_up_d;
  logic [3:0]               pass_quantity_q [2];
  logic [1:0]               pass_valid_q;
  logic signed [WIDE_W-1:0] operand_a_q;
  logic signed [WIDE_W-1:0] operand_b_q;
  logic signed [WIDE_W-1:0] band_q;

  always_ff @(posedge datapath_clk) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    band_q <= band;
    pass_up_q <= count_q[0];
    pass_quantity_q[0] <= quantity;
    pass_quantity_q[1] <= pass_quantity_q[0];
    pass_up_d <= pass_up_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid_q <= '0;
    end else begin
      pass_valid_q <= {pass_valid_q[0], issue};
    end
  end

  logic [WIDE_W-1:0]        addend;
  logic [WIDE_W-1:0]        save_sum;
  logic [WIDE_W-1:0]        save_carry;
  logic [HALF_W:0]          low_sum;
  logic [HALF_W:0]          low_sum_q;
  logic [WIDE_W-HALF_W-1:0] high_sum_q;
  logic [WIDE_W-HALF_W-1:0] high_carry_q;

  // D > t is tested as a - b - t - 1 >= 0, D < -t as a - b + t < 0
  assign addend = pass_up_q ? band_q : ~band_q;
  assign save_sum = operand_a_q ^ ~operand_b_q ^ addend;
  assign save_carry = {(operand_a_q[WIDE_W-2:0] & ~operand_b_q[WIDE_W-2:0])
                     | (operand_a_q[WIDE_W-2:0] & addend[WIDE_W-2:0])
                     | (~operand_b_q[WIDE_W-2:0] & addend[WIDE_W-2:0]), 1'b1};
  assign low_sum = {1'b0, save_sum[HALF_W-1:0]} + {1'b0, save_carry[HALF_W-1:0]};

  always_ff @(posedge datapath_clk) begin
    low_sum_q <= low_sum;
    high_sum_q <= save_sum[WIDE_W-1:HALF_W];
    high_carry_q <= save_carry[WIDE_W-1:HALF_W];
  end

  // Comparator second stage, high half and sign
  logic [WIDE_W-HALF_W-1:0] high_sum;
  logic                     negative;

  assign high_sum = high_sum_q + high_carry_q + (WIDE_W-HALF_W)'(low_sum_q[HALF_W]);
  assign negative = high_sum[WIDE_W-HALF_W-1];

  logic [QUANTITIES-1:0] down_q;
  logic [QUANTITIES-1:0] up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_q <= '0;
      up_q <= '0;
    end else if (start) begin
      down_q <= '0;
      up_q <= '0;
    end else if (pass_valid_q[1]) begin
      for (int q = 0; q < QUANTITIES; q++) begin
        if (pass_quantity_q[1] == 4'(q)) begin
          if (pass_up_d) begin
            up_q[q] <= negative;
          end else begin
            down_q[q] <= !negative;
          end
        end
      end
    end
  end

  // New exponents, one lower after a reversal
  logic [QUANTITIES-1:0]      step;
  logic [QUANTITIES-1:0][3:0] new_exponent;

  always_comb begin
    for (int q = 0; q < QUANTITIES; q++) begin
      step[q] = down_q[q] || up_q[q];
      if (step[q] && (direction_q[q] != DIR_NONE)
          && ((direction_q[q] == DIR_DOWN) != down_q[q])
          && (exponent[q] > step_min[q])) begin
        new_exponent[q] = exponent[q] - 1'b1;
      end else begin
        new_exponent[q] = exponent[q];
      end
    end
  end

  // New values in turn, operands first
  logic signed [VALUE_W-1:0] current;
  logic signed [VALUE_W-1:0] low_limit;
  logic signed [VALUE_W-1:0] high_limit;
  logic signed [VALUE_W-1:0] size;
  logic                      sweep_down;
  logic                      sweep_step;

  always_comb begin
    current = '0;
    low_limit = '0;
    high_limit = '0;
    size = '0;
    sweep_down = 1'b0;
    sweep_step = 1'b0;
    for (int q = 0; q < QUANTITIES; q++) begin
      if (sweep_quantity == 4'(q)) begin
        if (q < 3) begin
          current = VALUE_W'($signed(delay[q + 1]));
          low_limit = -VALUE_W'(512);
          high_limit = VALUE_W'(511);
        end else if (q < 6) begin
          current = VALUE_W'(gain[q - 2]);
          high_limit = VALUE_W'(65535);
        end else begin
          current = VALUE_W'($signed(offset[q - 6]));
          low_limit = -VALUE_W'(2048);
          high_limit = VALUE_W'(2047);
        end
        size = VALUE_W'(1) <<< new_exponent[q];
        sweep_down = down_q[q];
        sweep_step = step[q];
      end
    end
  end

  logic signed [VALUE_W-1:0] current_q;
  logic signed [VALUE_W-1:0] low_limit_q;
  logic signed [VALUE_W-1:0] high_limit_q;
  logic signed [VALUE_W-1:0] size_q;
  logic                      sweep_down_q;
  logic                      sweep_step_q;
  logic [3:0]                sweep_quantity_q;
  logic                      sweep_q;

  always_ff @(posedge datapath_clk) begin
    current_q <= current;
    low_limit_q <= low_limit;
    high_limit_q <= high_limit;
    size_q <= size;
    sweep_down_q <= sweep_down;
    sweep_step_q <= sweep_step;
    sweep_quantity_q <= sweep_quantity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= 1'b0;
    end else begin
      sweep_q <= sweep;
    end
  end

  // Add and clamp to the register range
  logic signed [VALUE_W-1:0] moved;
  logic [GAIN_W-1:0]         next_value;

  always_comb begin
    moved = sweep_down_q ? current_q - size_q : current_q + size_q;
    if (!sweep_step_q) begin
      next_value = GAIN_W'(current_q);
    end else if (moved < low_limit_q) begin
      next_value = GAIN_W'(low_limit_q);
    end else if (moved > high_limit_q) begin
      next_value = GAIN_W'(high_limit_q);
    end else begin
      next_value = GAIN_W'(moved);
    end
  end

  // A step at a limit changes nothing
  logic any_move_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_move_q <= 1'b0;
    end else if (start) begin
      any_move_q <= 1'b0;
    end else if (sweep_q && sweep_step_q && (current_q != (sweep_down_q ? low_limit_q : high_limit_q))) begin
      any_move_q <= 1'b1;
    end
  end

  logic [3:1][DELAY_W-1:0]  delay_next_q;
  logic [3:1][GAIN_W-1:0]   gain_next_q;
  logic [3:0][OFFSET_W-1:0] offset_next_q;

  always_ff @(posedge clk) begin
    if (sweep_q) begin
      for (int q = 0; q < QUANTITIES; q++) begin
        if (sweep_quantity_q == 4'(q)) begin
          if (q < 3) begin
            delay_next_q[q + 1] <= next_value[DELAY_W-1:0];
          end else if (q < 6) begin
            gain_next_q[q - 2] <= next_value;
          end else begin
            offset_next_q[q - 6] <= next_value[OFFSET_W-1:0];
          end
        end
      end
    end
  end

  // Lane 0 delay and gain are never stepped
  assign step_delay = {delay_next_q, {DELAY_W{1'b0}}};
  assign step_gain = {gain_next_q, gain[0]};
  assign step_offset = offset_next_q;

  // Direction and exponent per quantity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direction_q <= {QUANTITIES{DIR_NONE}};
      exponent_q <= '0;
    end else begin
      for (int q = 0; q < QUANTITIES; q++) begin
        if (corr_bus_write[q]) begin
          direction_q[q] <= DIR_NONE;
        end else if (commit && allow && step[q]) begin
          direction_q[q] <= down_q[q] ? DIR_DOWN : DIR_UP;
          exponent_q[q] <= new_exponent[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= commit && allow && any_move_q;
    end
  end

endmodule
