// Latency from the FIFO read of an entry to its samples on ddc_data
module tiadc_latency_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import tiadc_pkg::*;
  import tiadc_coeff_pkg::*;

  localparam int CORE_PERIOD_PS = 814;
  localparam int FWD_PERIOD_PS = 2 * CORE_PERIOD_PS;
  localparam int HCLK_PERIOD_PS = 3334;
  localparam int LANE_PHASE_PS = 170;
  localparam int DEFAULT_LIMIT = 18;
  localparam int FRAMES_MEASURED = 256;
  localparam int ALIGN_TIMEOUT_CYCLES = 400;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  fwd_clk;
  logic [3:0]  lane_rst_n = '0;
  logic [3:0][11:0] lane_data;
  logic [3:0]  lane_ovr;
  logic [63:0] ddc_data;
  logic        ddc_valid;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  always #(CORE_PERIOD_PS / 2) core_clk = !core_clk;
  always #(HCLK_PERIOD_PS / 2) hclk = !hclk;

  for (genvar k = 0; k < 4; k++) begin : g_source
    tiadc_lane_source #(
      .LANE      (k),
      .PERIOD_PS (FWD_PERIOD_PS),
      .PHASE_PS  (k * LANE_PHASE_PS)
    ) u_source (
      .lane_rst_n (lane_rst_n[k]),
      .fwd_clk    (fwd_clk[k]),
      .data       (lane_data[k]),
      .ovr        (lane_ovr[k])
    );
  end

  tiadc_corrector u_dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fwd_clk0    (fwd_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane0_ovr   (lane_ovr[0]),
    .fwd_clk1    (fwd_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .lane1_ovr   (lane_ovr[1]),
    .fwd_clk2    (fwd_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (lane_data[2]),
    .lane2_ovr   (lane_ovr[2]),
    .fwd_clk3    (fwd_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (lane_data[3]),
    .lane3_ovr   (lane_ovr[3]),
    .ddc_data    (ddc_data),
    .ddc_valid   (ddc_valid),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       (16'h0000),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'd2),
    .hwdata      (32'h0000_0000),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // Reads and their cycles
  typedef struct {
    longint cycle;
    int     half;
  } read_t;

  read_t  read_at [4][int];
  longint cycle = 0;
  int     frames_seen = 0;
  int     limit = DEFAULT_LIMIT;
  longint marker_entry;
  int     count [4][2];
  int     shortest [4][2];
  int     longest [4][2];

  // The read side takes an entry into its read register, and advances its
  // pointer, at the end of every cycle with read_due. In the run state no lane
  // drops entries, so read_due alone marks the reads. Values seen at an edge
  // belong to the cycle that the edge ends.
  always @(posedge core_clk) begin
    if (u_dut.u_align.read_due === 1'b1) begin
      for (int k = 0; k < 4; k++) begin
        logic [ENTRY_W-1:0] entry;
        entry = u_dut.u_align.rd_entry[k];
        read_at[k][int'(entry[SAMPLE_W-1:0])] = '{cycle, 0};
        read_at[k][int'(entry[RAW_W +: SAMPLE_W])] = '{cycle, 1};
      end
    end

    if (ddc_valid === 1'b1 && frames_seen < FRAMES_MEASURED) begin
      for (int k = 0; k < 4; k++) begin
        logic [15:0] word;
        int value;
        int latency;
        word = ddc_data[16 * k +: 16];
        value = int'(word[15:4]);
        if ($isunknown(word) || word[3:0] != 4'h0) begin
          $error("lane %0d: output %h in cycle %0d is not 16 times a sample", k, word, cycle);
        end else if (!read_at[k].exists(value)) begin
          $error("lane %0d: output %h in cycle %0d matches no read of this lane", k, word, cycle);
        end else begin
          int half;
          half = read_at[k][value].half;
          latency = int'(cycle - read_at[k][value].cycle);
          read_at[k].delete(value);
          if (count[k][half] == 0 || latency < shortest[k][half]) begin
            shortest[k][half] = latency;
          end
          if (count[k][half] == 0 || latency > longest[k][half]) begin
            longest[k][half] = latency;
          end
          count[k][half]++;
        end
      end
      frames_seen++;
    end

    cycle++;
  end

  // Coefficients and corrections
  // Branch 0 must be a unit impulse at tap 0, so that with a zero delay code
  // and unit gain every lane's output is exactly 16 times its own sample.
  task automatic check_unit_path();
    for (int tap = 0; tap < FIR_TAPS; tap++) begin
      logic signed [COEFF_W-1:0] expected;
      expected = (tap_first(FIR_TAPS) + tap == 0) ? COEFF_W'(1024) : '0;
      if (coeff(FIR_TAPS, 0, tap) !== expected) begin
        $fatal(1, "branch 0 tap %0d is %0d, not a unit impulse", tap, coeff(FIR_TAPS, 0, tap));
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (u_dut.delay[k] !== '0 || u_dut.gain[k] !== GAIN_ONE || u_dut.offset[k] !== '0) begin
        $fatal(1, "lane %0d corrections are not at reset: delay %h gain %h offset %h",
               k, u_dut.delay[k], u_dut.gain[k], u_dut.offset[k]);
      end
    end
  endtask

  // Results
  task automatic report();
    int worst;
    worst = 0;
    for (int k = 0; k < 4; k++) begin
      for (int half = 0; half < 2; half++) begin
        string name;
        name = (half == 0) ? "first " : "second";
        if (count[k][half] == 0) begin
          $error("lane %0d %s half: no sample traced", k, name);
        end else begin
          $display("LATENCY lane %0d %s half: %0d cycles (%0d to %0d over %0d samples)",
                   k, name, longest[k][half], shortest[k][half], longest[k][half], count[k][half]);
          if (longest[k][half] > worst) begin
            worst = longest[k][half];
          end
        end
      end
    end
    $display("LATENCY maximum: %0d cycles, limit %0d", worst, limit);
    if (worst > limit) begin
      $error("latency %0d cycles is above the limit of %0d", worst, limit);
    end
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("latency_limit=%d", limit));

    repeat (20) @(posedge core_clk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;

    repeat (20) @(posedge core_clk);
    lane_rst_n = '1;

    // Marker on one entry of every lane, at least six rising edges after the
    // release on the latest lane
    repeat (2) @(posedge fwd_clk[3]);
    marker_entry = g_source[3].u_source.entry + 6;
    g_source[0].u_source.marker_entry = marker_entry;
    g_source[1].u_source.marker_entry = marker_entry;
    g_source[2].u_source.marker_entry = marker_entry;
    g_source[3].u_source.marker_entry = marker_entry;

    fork
      begin
        wait (ddc_valid === 1'b1);
      end
      begin
        repeat (ALIGN_TIMEOUT_CYCLES) @(posedge core_clk);
        $fatal(1, "no valid output within %0d cycles of the lane release", ALIGN_TIMEOUT_CYCLES);
      end
    join_any
    disable fork;

    check_unit_path();
    fork
      begin
        wait (frames_seen == FRAMES_MEASURED);
      end
      begin
        repeat (2 * FRAMES_MEASURED) @(posedge core_clk);
        $fatal(1, "only %0d of %0d valid frames arrived", frames_seen, FRAMES_MEASURED);
      end
    join_any
    disable fork;
    report();
    $finish;
  end

endmodule
