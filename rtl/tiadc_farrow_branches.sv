// Four branch FIRs of one Farrow lane
//
// Every coefficient is split into its canonical signed digits, so a branch
// is a plain sum of shifted taps. The first stage adds those terms in three
// rows of about equal length, and the second adds the rows and rounds away
// six bits. The terms are written out rather than left as constant
// multiplies because synthesis of the flat path otherwise shares partial
// products between lanes and builds long chains of adders.
module tiadc_farrow_branches
  import tiadc_pkg::*;
  import tiadc_coeff_pkg::*;
#(
  parameter int TAPS = FIR_TAPS
) (
  input  logic                           clk,
  input  logic [TAPS-1:0][SAMPLE_W-1:0]  taps,
  output logic [3:0][BRANCH_W-1:0]       v
);

  localparam int DIGITS = COEFF_W + 1;
  localparam int SUM_W = SAMPLE_W + COEFF_W + $clog2(TAPS);
  localparam int ROWS = 3;
  localparam int DROP = 6;

  // Canonical signed digit of a coefficient, -1, 0 or +1
  function automatic int csd_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int i = 0; i <= position; i++) begin
      digit = 0;
      if (rest % 2 != 0) begin
        digit = ((rest % 4 + 4) % 4 == 1) ? 1 : -1;
        rest = rest - digit;
      end
      rest = rest / 2;
    end
    return digit;
  endfunction

  // Digits of branch b that equal sign, one bit for each digit of each tap
  function automatic logic [TAPS*DIGITS-1:0] digit_mask(input int b, input int sign);
    logic [TAPS*DIGITS-1:0] mask;
    mask = '0;
    for (int t = 0; t < TAPS; t++) begin
      for (int i = 0; i < DIGITS; i++) begin
        mask[t * DIGITS + i] = (csd_digit(int'(coeff(TAPS, b, t)), i) == sign);
      end
    end
    return mask;
  endfunction

  // Nonzero digits of branch b that fall into row r, in order of taps
  function automatic logic [TAPS*DIGITS-1:0] row_mask(input int b, input int r);
    logic [TAPS*DIGITS-1:0] nonzero;
    logic [TAPS*DIGITS-1:0] mask;
    int terms;
    int count;
    nonzero = digit_mask(b, 1) | digit_mask(b, -1);
    terms = $countones(nonzero);
    count = 0;
    mask = '0;
    for (int k = 0; k < TAPS * DIGITS; k++) begin
      if (nonzero[k]) begin
        mask[k] = (count * ROWS / terms == r);
        count++;
      end
    end
    return mask;
  endfunction

  // A row may wrap on its own, because only the total of the rows has to
  // fit in SUM_W bits
  logic signed [SUM_W-1:0] row [4][ROWS];
  logic signed [SUM_W-1:0] row_q [4][ROWS];
  logic signed [SUM_W-1:0] total [4];

  // Signed digit terms, added in rows
  for (genvar b = 0; b < 4; b++) begin : g_branch
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      localparam logic [TAPS*DIGITS-1:0] ADD = digit_mask(b, 1) & row_mask(b, r);
      localparam logic [TAPS*DIGITS-1:0] SUBTRACT = digit_mask(b, -1) & row_mask(b, r);

      always_comb begin
        row[b][r] = '0;
        for (int t = 0; t < TAPS; t++) begin
          for (int i = 0; i < DIGITS; i++) begin
            if (ADD[t * DIGITS + i]) begin
              row[b][r] = row[b][r] + (SUM_W'($signed(taps[t])) <<< i);
            end else if (SUBTRACT[t * DIGITS + i]) begin
              row[b][r] = row[b][r] - (SUM_W'($signed(taps[t])) <<< i);
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    row_q <= row;
  end

  // Total and rounding
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      total[b] = SUM_W'(1 << (DROP - 1));
      for (int r = 0; r < ROWS; r++) begin
        total[b] = total[b] + row_q[b][r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      v[b] <= BRANCH_W'(total[b] >>> DROP);
    end
  end

endmodule
