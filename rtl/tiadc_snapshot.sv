// Snapshot buffer of 2,048 raw frames in eight 256 x 64 macros
//
// A capture writes consecutive aligned frames through an input register and
// a bank register beside the macros, macro j taking words 256j to 256j+255.
// The bank register has one copy of the data for each pair of macros, so no
// net reaches all eight. The single read port serves the estimator at once and
// the bus in the next cycle that has no estimator read. Read data are
// registered at each macro and then selected, four cycles after the request.
module tiadc_snapshot
  import tiadc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    frame_valid,
  input  logic [FRAME_RAW_W-1:0]  frame_raw,
  input  logic                    aligned,
  input  logic                    capture_start,
  output logic                    capture_busy,
  output logic                    capture_done,
  output logic                    capture_abort,
  output logic                    snapshot_valid,
  input  logic                    est_rd_en,
  input  logic [SNAP_ADDR_W-1:0]  est_rd_addr,
  output logic                    est_rd_valid,
  output logic [63:0]             est_rd_data,
  input  logic                    bus_rd_req,
  input  logic [SNAP_ADDR_W-1:0]  bus_rd_addr,
  output logic                    bus_rd_ack,
  output logic [63:0]             bus_rd_data
);

  localparam int MACRO_ADDR_W = SNAP_ADDR_W - 3;
  localparam int PAIRS = SNAP_MACROS / 2;

  // Capture control
  logic                   busy_q;
  logic                   started_q;
  logic                   last_q;
  logic [SNAP_ADDR_W-1:0] count_q;
  logic [1:0]             drain_q;
  logic                   take_frame;
  logic                   lost;

  assign take_frame = busy_q && !last_q && aligned && frame_valid;
  assign lost = busy_q && !last_q && (!aligned || (started_q && !frame_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      started_q <= 1'b0;
      last_q <= 1'b0;
      count_q <= '0;
      drain_q <= '0;
      capture_done <= 1'b0;
      capture_abort <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      capture_abort <= 1'b0;
      drain_q <= {drain_q[0], 1'b0};

      if (!busy_q && capture_start && aligned) begin
        busy_q <= 1'b1;
        started_q <= 1'b0;
        last_q <= 1'b0;
        count_q <= '0;
        snapshot_valid <= 1'b0;
      end else if (lost) begin
        busy_q <= 1'b0;
        capture_abort <= 1'b1;
      end else if (take_frame) begin
        started_q <= 1'b1;
        count_q <= count_q + 1'b1;
        if (count_q == SNAP_ADDR_W'(SNAP_WORDS - 1)) begin
          last_q <= 1'b1;
          drain_q[0] <= 1'b1;
        end
      end

      // Done once the last word is in its macro
      if (drain_q[1]) begin
        busy_q <= 1'b0;
        last_q <= 1'b0;
        capture_done <= 1'b1;
        snapshot_valid <= 1'b1;
      end
    end
  end

  assign capture_busy = busy_q;

  // Input register
  logic                   write_gclk;
  logic                   in_we_q;
  logic [SNAP_ADDR_W-1:0] in_addr_q;
  logic [FRAME_RAW_W-1:0] in_raw_q;

  tiadc_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (busy_q || in_we_q),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    in_raw_q <= frame_raw;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_we_q <= 1'b0;
    end else begin
      in_we_q <= take_frame;
    end
  end

  always_ff @(posedge clk) begin
    in_addr_q <= count_q;
  end

  // Read arbitration, the estimator first. A bus read of the macro being
  // written waits until the capture moves on, at most 256 cycles.
  logic                   bus_pending_q;
  logic                   bus_go;
  logic                   read_go;
  logic [SNAP_ADDR_W-1:0] read_addr;

  assign bus_go = bus_rd_req && !bus_pending_q && !bus_rd_ack && !est_rd_en
               && !(in_we_q && (in_addr_q[SNAP_ADDR_W-1:MACRO_ADDR_W] == bus_rd_addr[SNAP_ADDR_W-1:MACRO_ADDR_W]));
  assign read_go = est_rd_en || bus_go;
  assign read_addr = est_rd_en ? est_rd_addr : bus_rd_addr;

  // Bank registers and macros
  logic [SNAP_MACROS-1:0]                   ce_q;
  logic [SNAP_MACROS-1:0]                   we_q;
  logic [SNAP_MACROS-1:0]                   capture_q;
  logic [SNAP_MACROS-1:0][MACRO_ADDR_W-1:0] addr_q;
  logic [PAIRS-1:0][63:0]                   wdata_q;
  logic [SNAP_MACROS-1:0][63:0]             rdata;
  logic [SNAP_MACROS-1:0][63:0]             macro_data;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge write_gclk) begin
      wdata_q[p] <= {12'b0, in_raw_q};
    end
  end

  for (genvar j = 0; j < SNAP_MACROS; j++) begin : g_macro
    logic        write;
    logic        read;
    logic        macro_gclk;
    logic [63:0] rdata_q;

    assign write = in_we_q && (in_addr_q[SNAP_ADDR_W-1:MACRO_ADDR_W] == 3'(j));
    assign read = read_go && !write && (read_addr[SNAP_ADDR_W-1:MACRO_ADDR_W] == 3'(j));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q[j] <= 1'b0;
        we_q[j] <= 1'b0;
        capture_q[j] <= 1'b0;
      end else begin
        ce_q[j] <= write || read;
        we_q[j] <= write;
        capture_q[j] <= ce_q[j] && !we_q[j];
      end
    end

    always_ff @(posedge clk) begin
      addr_q[j] <= write ? in_addr_q[MACRO_ADDR_W-1:0] : read_addr[MACRO_ADDR_W-1:0];
    end

    // The gate also opens in the cycle after a read, for the data register
    tiadc_clock_gate u_gate (
      .clk     (clk),
      .enable  (ce_q[j] || capture_q[j]),
      .scan_en (scan_en),
      .gclk    (macro_gclk)
    );

    tiadc_sram_snapshot u_sram (
      .clk   (macro_gclk),
      .ce    (ce_q[j]),
      .we    (we_q[j]),
      .addr  (addr_q[j]),
      .wdata (wdata_q[j / 2]),
      .rdata (rdata[j])
    );

    always_ff @(posedge macro_gclk) begin
      rdata_q <= rdata[j];
    end

    assign macro_data[j] = rdata_q;
  end

  // Read tags
  logic [2:0]                   est_tag_q;
  logic [2:0]                   bus_tag_q;
  logic [2:0][2:0]              macro_tag_q;
  logic [63:0]                  read_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_tag_q <= '0;
      bus_tag_q <= '0;
      bus_pending_q <= 1'b0;
      est_rd_valid <= 1'b0;
      bus_rd_ack <= 1'b0;
    end else begin
      est_tag_q <= {est_tag_q[1:0], est_rd_en};
      bus_tag_q <= {bus_tag_q[1:0], bus_go};
      est_rd_valid <= est_tag_q[2];
      bus_rd_ack <= bus_tag_q[2];
      if (bus_go) begin
        bus_pending_q <= 1'b1;
      end else if (bus_tag_q[2]) begin
        bus_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_tag_q <= {macro_tag_q[1:0], read_addr[SNAP_ADDR_W-1:MACRO_ADDR_W]};
  end

  // Output select
  always_ff @(posedge clk) begin
    if (est_tag_q[2] || bus_tag_q[2]) begin
      read_data_q <= macro_data[macro_tag_q[2]];
    end
  end

  assign est_rd_data = read_data_q;
  assign bus_rd_data = read_data_q;

endmodule
