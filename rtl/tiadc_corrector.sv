// Top level of the four-lane mismatch correction engine
module tiadc_corrector
  import tiadc_pkg::*;
(
  input  logic        core_clk,
  // The bus side also samples the raw core reset, through a synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        fwd_clk0,
  input  logic        lane0_rst_n,
  input  logic [11:0] lane0_data,
  input  logic        lane0_ovr,
  input  logic        fwd_clk1,
  input  logic        lane1_rst_n,
  input  logic [11:0] lane1_data,
  input  logic        lane1_ovr,
  input  logic        fwd_clk2,
  input  logic        lane2_rst_n,
  input  logic [11:0] lane2_data,
  input  logic        lane2_ovr,
  input  logic        fwd_clk3,
  input  logic        lane3_rst_n,
  input  logic [11:0] lane3_data,
  input  logic        lane3_ovr,

  output logic [63:0] ddc_data,
  output logic        ddc_valid,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // Core and lane resets
  logic core_rst_sync_n;
  logic [3:0] lane_rst_sync_n;

  tiadc_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  tiadc_reset_sync u_lane_rst_sync0 (
    .clk       (core_clk),
    .rst_n_in  (lane0_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_sync_n[0])
  );

  tiadc_reset_sync u_lane_rst_sync1 (
    .clk       (core_clk),
    .rst_n_in  (lane1_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_sync_n[1])
  );

  tiadc_reset_sync u_lane_rst_sync2 (
    .clk       (core_clk),
    .rst_n_in  (lane2_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_sync_n[2])
  );

  tiadc_reset_sync u_lane_rst_sync3 (
    .clk       (core_clk),
    .rst_n_in  (lane3_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_sync_n[3])
  );

  // Lane capture
  logic [3:0][FIFO_ADDR_W-1:0] rd_addr;
  logic [3:0][ENTRY_W-1:0] rd_entry;
  logic [3:0][FIFO_PTR_W-1:0] wr_ptr_gray;

  tiadc_lane_capture u_lane0 (
    .fwd_clk     (fwd_clk0),
    .lane_rst_n  (lane0_rst_n),
    .test_mode   (test_mode),
    .lane_data   (lane0_data),
    .lane_ovr    (lane0_ovr),
    .rd_addr     (rd_addr[0]),
    .rd_entry    (rd_entry[0]),
    .wr_ptr_gray (wr_ptr_gray[0])
  );

  tiadc_lane_capture u_lane1 (
    .fwd_clk     (fwd_clk1),
    .lane_rst_n  (lane1_rst_n),
    .test_mode   (test_mode),
    .lane_data   (lane1_data),
    .lane_ovr    (lane1_ovr),
    .rd_addr     (rd_addr[1]),
    .rd_entry    (rd_entry[1]),
    .wr_ptr_gray (wr_ptr_gray[1])
  );

  tiadc_lane_capture u_lane2 (
    .fwd_clk     (fwd_clk2),
    .lane_rst_n  (lane2_rst_n),
    .test_mode   (test_mode),
    .lane_data   (lane2_data),
    .lane_ovr    (lane2_ovr),
    .rd_addr     (rd_addr[2]),
    .rd_entry    (rd_entry[2]),
    .wr_ptr_gray (wr_ptr_gray[2])
  );

  tiadc_lane_capture u_lane3 (
    .fwd_clk     (fwd_clk3),
    .lane_rst_n  (lane3_rst_n),
    .test_mode   (test_mode),
    .lane_data   (lane3_data),
    .lane_ovr    (lane3_ovr),
    .rd_addr     (rd_addr[3]),
    .rd_entry    (rd_entry[3]),
    .wr_ptr_gray (wr_ptr_gray[3])
  );

  // Alignment
  logic frame_valid;
  logic [3:0][SAMPLE_W-1:0] frame_sample;
  logic [FRAME_RAW_W-1:0] frame_raw;
  logic aligned;
  logic [3:0] lane_holding;
  logic align_lost;
  logic [3:0] fifo_overflow;
  logic [3:0] fifo_underflow;
  logic [3:0] ovr_seen;

  tiadc_lane_align u_align (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .lane_rst_n     (lane_rst_sync_n),
    .wr_ptr_gray    (wr_ptr_gray),
    .rd_addr        (rd_addr),
    .rd_entry       (rd_entry),
    .frame_valid    (frame_valid),
    .frame_sample   (frame_sample),
    .frame_raw      (frame_raw),
    .aligned        (aligned),
    .lane_holding   (lane_holding),
    .align_lost     (align_lost),
    .fifo_overflow  (fifo_overflow),
    .fifo_underflow (fifo_underflow),
    .ovr_seen       (ovr_seen)
  );

  // Corrections in force
  logic [3:0][DELAY_W-1:0] delay;
  logic [3:0][GAIN_W-1:0] gain;
  logic [3:0][OFFSET_W-1:0] offset;
  logic [9:0] corr_bus_write;
  logic corr_we;
  logic [3:0] corr_index;
  logic [15:0] corr_wdata;
  logic step_valid;
  logic [3:0][DELAY_W-1:0] step_delay;
  logic [3:0][GAIN_W-1:0] step_gain;
  logic [3:0][OFFSET_W-1:0] step_offset;

  tiadc_corrections u_corrections (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .bus_we         (corr_we),
    .bus_index      (corr_index),
    .bus_wdata      (corr_wdata),
    .step_valid     (step_valid),
    .step_delay     (step_delay),
    .step_gain      (step_gain),
    .step_offset    (step_offset),
    .delay          (delay),
    .gain           (gain),
    .offset         (offset),
    .corr_bus_write (corr_bus_write)
  );

  // Correction path
  tiadc_corr_path u_corr (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (frame_valid),
    .in_sample (frame_sample),
    .delay     (delay),
    .gain      (gain),
    .offset    (offset),
    .ddc_data  (ddc_data),
    .ddc_valid (ddc_valid)
  );

  // Snapshot buffer
  logic capture_start;
  logic est_capture_start;
  logic bus_capture_start;
  logic capture_busy;
  logic capture_done;
  logic capture_abort;
  logic snapshot_valid;
  logic snap_est_rd_en;
  logic [SNAP_ADDR_W-1:0] snap_est_rd_addr;
  logic snap_est_rd_valid;
  logic [63:0] snap_est_rd_data;
  logic snap_bus_rd_req;
  logic [SNAP_ADDR_W-1:0] snap_bus_rd_addr;
  logic snap_bus_rd_ack;
  logic [63:0] snap_bus_rd_data;

  assign capture_start = est_capture_start || bus_capture_start;

  tiadc_snapshot u_snapshot (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .frame_valid    (frame_valid),
    .frame_raw      (frame_raw),
    .aligned        (aligned),
    .capture_start  (capture_start),
    .capture_busy   (capture_busy),
    .capture_done   (capture_done),
    .capture_abort  (capture_abort),
    .snapshot_valid (snapshot_valid),
    .est_rd_en      (snap_est_rd_en),
    .est_rd_addr    (snap_est_rd_addr),
    .est_rd_valid   (snap_est_rd_valid),
    .est_rd_data    (snap_est_rd_data),
    .bus_rd_req     (snap_bus_rd_req),
    .bus_rd_addr    (snap_bus_rd_addr),
    .bus_rd_ack     (snap_bus_rd_ack),
    .bus_rd_data    (snap_bus_rd_data)
  );

  // Estimator
  settings_t settings;
  logic est_busy;
  logic block_done;
  logic block_discard;
  logic [15:0] blocks_done;
  logic [4:0] valid_slots;
  logic [11:0][TOTAL_W-1:0] totals;
  logic stats_rd_req;
  logic [7:0] stats_rd_addr;
  logic stats_rd_ack;
  logic [63:0] stats_rd_data;

  tiadc_estimator u_estimator (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .settings       (settings),
    .aligned        (aligned),
    .capture_start  (est_capture_start),
    .capture_busy   (capture_busy),
    .capture_done   (capture_done),
    .capture_abort  (capture_abort),
    .snap_rd_en     (snap_est_rd_en),
    .snap_rd_addr   (snap_est_rd_addr),
    .snap_rd_valid  (snap_est_rd_valid),
    .snap_rd_data   (snap_est_rd_data),
    .delay          (delay),
    .gain           (gain),
    .offset         (offset),
    .corr_bus_write (corr_bus_write),
    .step_valid     (step_valid),
    .step_delay     (step_delay),
    .step_gain      (step_gain),
    .step_offset    (step_offset),
    .busy           (est_busy),
    .block_done     (block_done),
    .block_discard  (block_discard),
    .blocks_done    (blocks_done),
    .valid_slots    (valid_slots),
    .totals         (totals),
    .stats_rd_req   (stats_rd_req),
    .stats_rd_addr  (stats_rd_addr),
    .stats_rd_ack   (stats_rd_ack),
    .stats_rd_data  (stats_rd_data)
  );

  // Register block, core side
  logic acc_req;
  logic [15:2] acc_addr;
  logic acc_write;
  logic [15:0] acc_wdata;
  logic acc_ack;
  logic [63:0] acc_rdata;
  logic set_req;
  settings_t set_word;
  logic set_ack;
  logic irq_core;

  tiadc_core_regs u_core_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .acc_req        (acc_req),
    .acc_addr       (acc_addr),
    .acc_write      (acc_write),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata),
    .set_req        (set_req),
    .set_word       (set_word),
    .set_ack        (set_ack),
    .irq_core       (irq_core),
    .settings       (settings),
    .aligned        (aligned),
    .lane_holding   (lane_holding),
    .align_lost     (align_lost),
    .fifo_overflow  (fifo_overflow),
    .fifo_underflow (fifo_underflow),
    .ovr_seen       (ovr_seen),
    .est_busy       (est_busy),
    .block_done     (block_done),
    .block_discard  (block_discard),
    .blocks_done    (blocks_done),
    .valid_slots    (valid_slots),
    .totals         (totals),
    .capture_start  (bus_capture_start),
    .capture_busy   (capture_busy),
    .capture_done   (capture_done),
    .capture_abort  (capture_abort),
    .snapshot_valid (snapshot_valid),
    .snap_rd_req    (snap_bus_rd_req),
    .snap_rd_addr   (snap_bus_rd_addr),
    .snap_rd_ack    (snap_bus_rd_ack),
    .snap_rd_data   (snap_bus_rd_data),
    .stats_rd_req   (stats_rd_req),
    .stats_rd_addr  (stats_rd_addr),
    .stats_rd_ack   (stats_rd_ack),
    .stats_rd_data  (stats_rd_data),
    .corr_we        (corr_we),
    .corr_index     (corr_index),
    .corr_wdata     (corr_wdata),
    .delay          (delay),
    .gain           (gain),
    .offset         (offset)
  );

  // Register block, bus side
  tiadc_ahb_slave u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .core_rst_n (core_rst_n),
    .acc_req    (acc_req),
    .acc_addr   (acc_addr),
    .acc_write  (acc_write),
    .acc_wdata  (acc_wdata),
    .acc_ack    (acc_ack),
    .acc_rdata  (acc_rdata),
    .set_req    (set_req),
    .set_word   (set_word),
    .set_ack    (set_ack),
    .irq_core   (irq_core)
  );

endmodule
