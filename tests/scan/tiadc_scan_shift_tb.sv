// Scan shift through every chain of a tiadc_corrector netlist

`timescale 1ns / 1ps

module tiadc_scan_shift_tb;
  import tiadc_scan_chains_pkg::*;

  localparam realtime PERIOD = 10.0;
  localparam int MARCH_RUN = 32;
  localparam int REPORTED_ERRORS = 5;

  // Pattern length
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int RANDOM_BITS = longest_chain() + 64;
  localparam int PATTERN_BITS = RANDOM_BITS + 4 * MARCH_RUN + 2;
  localparam int CYCLES = PATTERN_BITS + longest_chain() + 1;

  logic scan_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;
  logic pattern [CHAIN_COUNT][CYCLES];
  logic observed [CHAIN_COUNT][CYCLES];

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // Shift mode: one scan clock on all six clock ports, resets released
  tiadc_corrector dut (
    .core_clk   (scan_clk),
    .core_rst_n (1'b1),
    .fwd_clk0   (scan_clk),
    .fwd_clk1   (scan_clk),
    .fwd_clk2   (scan_clk),
    .fwd_clk3   (scan_clk),
    .lane0_rst_n(1'b1),
    .lane1_rst_n(1'b1),
    .lane2_rst_n(1'b1),
    .lane3_rst_n(1'b1),
    .lane0_data (12'h000),
    .lane1_data (12'h000),
    .lane2_data (12'h000),
    .lane3_data (12'h000),
    .lane0_ovr  (1'b0),
    .lane1_ovr  (1'b0),
    .lane2_ovr  (1'b0),
    .lane3_ovr  (1'b0),
    .ddc_data   (),
    .ddc_valid  (),
    .hclk       (scan_clk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (16'h0000),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hready     (1'b1),
    .hwdata     (32'h0000_0000),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .irq        (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Patterns: a pseudo-random run, a lone one and a lone zero, then zeros
  // Each chain has its own seed, so crossed chains of equal length show up.
  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr;
      int bit_index;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (bit_index = 0; bit_index < RANDOM_BITS; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      for (int run = 0; run < 2 * MARCH_RUN + 1; run++) begin
        pattern[chain][bit_index++] = (run == MARCH_RUN);
      end
      for (int run = 0; run < 2 * MARCH_RUN + 1; run++) begin
        pattern[chain][bit_index++] = (run != MARCH_RUN);
      end
      for (; bit_index < CYCLES; bit_index++) begin
        pattern[chain][bit_index] = 1'b0;
      end
    end
  end

  // Shift
  // Inputs change and outputs are sampled a quarter period before each
  // rising edge, so a chain that starts with falling-edge flops still takes
  // exactly one cycle a flop.
  initial begin
    int failed_chains;
    #(PERIOD / 2 - PERIOD / 4);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD);
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (!check_chain(chain)) begin
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAIN_COUNT, CYCLES);
    end
    $finish;
  end

  // Compare
  function automatic bit check_chain(int chain);
    int length = CHAIN_LENGTH[chain];
    bit inverts = CHAIN_INVERTS[chain];
    int mismatches = 0;
    int unknowns = 0;
    string polarity = inverts ? "inverting" : "non-inverting";

    if (length < 1) begin
      $display("SCAN chain %0d length untraced, FAIL", chain);
      report_latency(chain);
      return 0;
    end
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      logic expected = pattern[chain][cycle - length] ^ inverts;
      if ($isunknown(observed[chain][cycle])) begin
        unknowns++;
        if (unknowns + mismatches <= REPORTED_ERRORS) begin
          $display("SCAN chain %0d cycle %0d: scan_out is unknown", chain, cycle);
        end
      end else if (observed[chain][cycle] !== expected) begin
        mismatches++;
        if (unknowns + mismatches <= REPORTED_ERRORS) begin
          $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                   observed[chain][cycle], expected);
        end
      end
    end
    $display("SCAN chain %0d length %0d polarity %s lockups %0d: %s", chain, length, polarity,
             CHAIN_LOCKUPS[chain], (mismatches + unknowns == 0) ? "PASS" : "FAIL");
    if (mismatches + unknowns == 0) begin
      return 1;
    end
    $display("SCAN chain %0d: %0d mismatches, %0d unknown of %0d checked cycles", chain,
             mismatches, unknowns, CYCLES - length);
    report_latency(chain);
    return 0;
  endfunction

  // Latency that the output does show, to tell a wrong length from bad data
  function automatic void report_latency(int chain);
    for (int latency = 1; latency < CYCLES - PATTERN_BITS / 2; latency++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        bit aligned = 1;
        for (int cycle = latency; cycle < CYCLES && aligned; cycle++) begin
          aligned = observed[chain][cycle] === (pattern[chain][cycle - latency] ^ inverts[0]);
        end
        if (aligned) begin
          $display("SCAN chain %0d: scan_out shows the pattern after %0d cycles, %s", chain,
                   latency, inverts ? "inverted" : "not inverted");
          return;
        end
      end
    end
    $display("SCAN chain %0d: scan_out shows the pattern at no latency", chain);
  endfunction

endmodule
