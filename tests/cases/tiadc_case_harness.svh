// Ports, clocks, sources and bus tasks shared by the review cases
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PERIOD_PS = 814;
  localparam int FWD_PERIOD_PS = 2 * CORE_PERIOD_PS;
  localparam int HCLK_PERIOD_PS = 3334;

  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] EST_STEP_ADDR = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE_ADDR = 16'h0010;
  localparam logic [15:0] SNAP_CTRL_ADDR = 16'h0108;
  localparam logic [15:0] OFFSET0_ADDR = 16'h0160;
  localparam logic [15:0] STATUS_ADDR = 16'h0100;
  localparam logic [15:0] EVENTS_ADDR = 16'h0104;
  localparam logic [15:0] BLOCKS_ADDR = 16'h010C;
  localparam logic [15:0] GAIN0_ADDR = 16'h0150;
  localparam logic [15:0] GAIN1_ADDR = 16'h0154;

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
    tiadc_lane_source #(.LANE(k), .PERIOD_PS(FWD_PERIOD_PS), .PHASE_PS(k * 230)) u_source (
      .lane_rst_n (lane_rst_n[k]),
      .fwd_clk    (fwd_clk[k]),
      .data       (lane_data[k]),
      .ovr        (lane_ovr[k])
    );
  end

  tiadc_corrector u_dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .fwd_clk0 (fwd_clk[0]), .lane0_rst_n (lane_rst_n[0]), .lane0_data (lane_data[0]), .lane0_ovr (lane_ovr[0]),
    .fwd_clk1 (fwd_clk[1]), .lane1_rst_n (lane_rst_n[1]), .lane1_data (lane_data[1]), .lane1_ovr (lane_ovr[1]),
    .fwd_clk2 (fwd_clk[2]), .lane2_rst_n (lane_rst_n[2]), .lane2_data (lane_data[2]), .lane2_ovr (lane_ovr[2]),
    .fwd_clk3 (fwd_clk[3]), .lane3_rst_n (lane_rst_n[3]), .lane3_data (lane_data[3]), .lane3_ovr (lane_ovr[3]),
    .ddc_data (ddc_data), .ddc_valid (ddc_valid),
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (hsize), .hwdata (hwdata), .hready (hreadyout), .hreadyout (hreadyout), .hresp (hresp),
    .hrdata (hrdata), .irq (irq),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'h00), .scan_out (scan_out)
  );

  // Single transfer, driven on the falling edge of hclk
  task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    int waits = 0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waits > 400) $fatal(1, "bus hangs at %h", address);
    end
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    bus(1'b0, address, '0, data, error);
    if (error) $fatal(1, "read of %h got ERROR", address);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    bus(1'b1, address, data, unused, error);
    if (error) $fatal(1, "write of %h got ERROR", address);
  endtask

  task automatic release_all();
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    lane_rst_n = '1;
  endtask

  // Marker on one entry of every lane, six entries ahead
  task automatic send_markers();
    longint marker;
    repeat (2) @(posedge fwd_clk[3]);
    marker = g_source[3].u_source.entry + 6;
    g_source[0].u_source.marker_entry = marker;
    g_source[1].u_source.marker_entry = marker;
    g_source[2].u_source.marker_entry = marker;
    g_source[3].u_source.marker_entry = marker;
  endtask

  task automatic wait_aligned();
    logic [31:0] status;
    status = '0;
    for (int i = 0; i < 50 && !status[0]; i++) read(STATUS_ADDR, status);
    if (!status[0]) $fatal(1, "lanes did not align");
  endtask

  task automatic power_up();
    release_all();
    send_markers();
    wait_aligned();
  endtask

  // Processing: estimator busy, no capture busy, snapshot valid
  task automatic wait_processing(output longint at_ps);
    logic [31:0] status;
    int polls = 0;
    status = '0;
    while (!(status[5] && !status[6] && status[7])) begin
      read(STATUS_ADDR, status);
      if (++polls > 2000) $fatal(1, "estimator never reached processing");
    end
    at_ps = $time;
  endtask

  // First of block done (13) or block discarded (15)
  task automatic wait_block_end(output logic [31:0] events);
    int polls = 0;
    events = '0;
    while (!events[13] && !events[15]) begin
      read(EVENTS_ADDR, events);
      if (++polls > 4000) $fatal(1, "block never ended");
    end
  endtask

