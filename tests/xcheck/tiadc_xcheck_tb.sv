// Four-state run from an unknown start through one estimator block: control outputs must be known after reset
module tiadc_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PERIOD_PS = 814;
  localparam int FWD_PERIOD_PS = 2 * CORE_PERIOD_PS;
  localparam int HCLK_PERIOD_PS = 3334;
  localparam int LANE_PHASE_PS = 230;
  localparam int RESET_HCLK_CYCLES = 4;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int BUS_TIMEOUT_CYCLES = 200;

  localparam int BLOCK_WAIT_CHUNKS = 16;
  localparam int BLOCK_WAIT_CHUNK_CYCLES = 1000;

  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] EST_DEADBAND_ADDR = 16'h000C;
  localparam logic [15:0] BUS_STATUS_ADDR = 16'h0014;
  localparam logic [15:0] STATUS_ADDR = 16'h0100;
  localparam logic [15:0] BLOCKS_ADDR = 16'h010C;
  localparam logic [15:0] DELAY1_ADDR = 16'h0144;
  localparam logic [15:0] GAIN1_ADDR = 16'h0154;
  localparam logic [15:0] OFFSET0_ADDR = 16'h0160;
  localparam logic [15:0] TOTAL0_ADDR = 16'h0200;
  localparam logic [15:0] STATS_ADDR = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h5441_4443;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic [3:0]  fwd_clk;
  logic [3:0]  lane_rst_n = '0;
  logic [3:0][11:0] lane_data;
  logic [3:0]  lane_ovr;
  logic [63:0] ddc_data;
  logic        ddc_valid;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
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

  // A single slave, so hready is its own hreadyout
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
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // Checks
  bit released = 1'b0;
  bit read_done = 1'b0;
  bit skip_core_reset = 1'b0;
  int unknowns = 0;
  int core_checks = 0;
  int bus_checks = 0;
  int valid_cycles = 0;

  task automatic check_known(input string name, input logic [63:0] value, input string domain);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("%s is unknown (%h) at %0t ps, %s clock", name, value, $realtime, domain);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (released) begin
      check_known("ddc_valid", 64'(ddc_valid), "core");
      check_known("ddc_data", ddc_data, "core");
      check_known("scan_out", 64'(scan_out), "core");
      core_checks++;
      if (ddc_valid === 1'b1) begin
        valid_cycles++;
      end
    end
  end

  always @(posedge hclk) begin
    if (released) begin
      check_known("hreadyout", 64'(hreadyout), "bus");
      check_known("hresp", 64'(hresp), "bus");
      check_known("irq", 64'(irq), "bus");
      if (read_done) begin
        check_known("hrdata", 64'(hrdata), "bus");
      end
      bus_checks++;
    end
  end

  // Bus transfers
  // Inputs change with nonblocking assignments at the clock edge, so the
  // slave samples them at the next edge.
  task automatic bus_transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response);
    int waited;
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= 3'd2;

    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write_data;

    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > BUS_TIMEOUT_CYCLES) begin
        $fatal(1, "access to %h got no answer in %0d bus cycles", address, BUS_TIMEOUT_CYCLES);
      end
    end while (hreadyout !== 1'b1);

    read_data = hrdata;
    response = hresp;
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] read_data);
    logic response;
    bus_transfer(1'b0, address, '0, read_data, response);
    if (!read_done) begin
      check_known("hrdata of the first read", 64'(read_data), "bus");
    end
    read_done = 1'b1;
    check_known("hresp of a read", 64'(response), "bus");
    $display("XCHECK read %h: %h, response %b", address, read_data, response);
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] write_data);
    logic [31:0] read_data;
    logic response;
    bus_transfer(1'b1, address, write_data, read_data, response);
    check_known("hresp of a write", 64'(response), "bus");
  endtask

  // Sequence
  initial begin
    logic [31:0] value;
    longint marker_entry;
    int blocks;
    int stepped;

    // The core reset is driven here, not at its declaration, so that a run
    // without it never sees a falling edge on the port.
    skip_core_reset = $test$plusargs("skip_core_reset");
    core_rst_n = skip_core_reset;
    if (skip_core_reset) begin
      $display("XCHECK core reset left out");
    end

    // A run whose registers start known would prove nothing
    #1;
    if (!$isunknown(u_dut.u_corr.valid_q) || !$isunknown(u_dut.u_ahb.phase_q)) begin
      $fatal(1, "registers do not start unknown, so this run needs the simulator's four-state mode");
    end

    // Every reset at once, with every clock running
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    released = 1'b1;

    // Marker on one entry of every lane, so that data reaches ddc_data
    repeat (2) @(posedge fwd_clk[3]);
    marker_entry = g_source[3].u_source.entry + 6;
    g_source[0].u_source.marker_entry = marker_entry;
    g_source[1].u_source.marker_entry = marker_entry;
    g_source[2].u_source.marker_entry = marker_entry;
    g_source[3].u_source.marker_entry = marker_entry;

    // First reads, local and through the core
    bus_read(ID_ADDR, value);
    if (value !== ID_VALUE) begin
      $error("ID reads %h", value);
    end
    bus_read(BUS_STATUS_ADDR, value);
    bus_read(STATUS_ADDR, value);
    bus_write(GAIN1_ADDR, 32'h0000_8000);
    bus_read(GAIN1_ADDR, value);
    bus_read(TOTAL0_ADDR, value);
    bus_read(TOTAL0_ADDR + 16'h4, value);

    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    bus_read(STATUS_ADDR, value);

    // One whole estimator block: snapshot, pass, store and decision. Dead bands
    // of zero width make the delays and gains step on any difference.
    bus_write(EST_DEADBAND_ADDR, 32'h0000_1F1F);
    bus_write(CTRL_ADDR, 32'h0000_0001);
    blocks = 0;
    stepped = 0;
    for (int chunk = 0; chunk < BLOCK_WAIT_CHUNKS && blocks == 0; chunk++) begin
      repeat (BLOCK_WAIT_CHUNK_CYCLES) @(posedge core_clk);
      bus_read(BLOCKS_ADDR, value);
      if (value[15:0] !== 16'd0) begin
        blocks = int'(value[15:0]);
      end
    end
    bus_write(CTRL_ADDR, 32'h0000_0000);
    repeat (200) @(posedge core_clk);
    for (int i = 0; i < 3; i++) begin
      bus_read(DELAY1_ADDR + 16'(4 * i), value);
      stepped += (value[9:0] !== 10'd0);
      bus_read(GAIN1_ADDR + 16'(4 * i), value);
      stepped += (value[15:0] !== 16'h8000);
    end
    for (int i = 0; i < 4; i++) begin
      bus_read(OFFSET0_ADDR + 16'(4 * i), value);
      stepped += (value[11:0] !== 12'd0);
    end
    bus_read(BLOCKS_ADDR, value);
    bus_read(TOTAL0_ADDR, value);
    bus_read(STATS_ADDR, value);
    bus_read(STATS_ADDR + 16'h4, value);
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);

    $display("XCHECK %0d core cycles and %0d bus cycles checked, ddc_valid high in %0d, %0d estimator blocks, %0d corrections stepped, %0d unknown",
             core_checks, bus_checks, valid_cycles, blocks, stepped, unknowns);
    if (valid_cycles == 0) begin
      $error("ddc_valid never rose, so ddc_data was never checked with data");
    end
    if (blocks == 0 || stepped == 0) begin
      $error("no estimator block with a step, so the estimator went unchecked");
    end
    if (unknowns != 0) begin
      $error("%0d unknown control outputs after reset", unknowns);
    end
    $finish;
  end

endmodule
