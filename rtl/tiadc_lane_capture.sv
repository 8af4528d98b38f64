// One converter lane: DDR capture, marker and count, FIFO write side.
// Every rising edge writes one entry built from the previous rising-edge
// sample and the falling-edge sample that followed it, so the falling-edge
// flops feed the storage over half a forwarded-clock period. The core reads
// the storage through rd_addr and trusts only entries that the Gray write
// pointer shows as written.
module tiadc_lane_capture
  import tiadc_pkg::*;
(
  input  logic                   fwd_clk,
  input  logic                   lane_rst_n,
  input  logic                   test_mode,
  input  logic [SAMPLE_W-1:0]    lane_data,
  input  logic                   lane_ovr,
  input  logic [FIFO_ADDR_W-1:0] rd_addr,
  output logic [ENTRY_W-1:0]     rd_entry,
  output logic [FIFO_PTR_W-1:0]  wr_ptr_gray
);

  // Write-side reset
  logic rst_n;

  tiadc_reset_sync u_reset_sync (
    .clk       (fwd_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Capture flops
  logic [RAW_W-1:0] rise_q;
  logic [RAW_W-1:0] fall_q;

  always_ff @(posedge fwd_clk) begin
    rise_q <= {lane_ovr, lane_data};
  end

  always_ff @(negedge fwd_clk) begin
    fall_q <= {lane_ovr, lane_data};
  end

  // Marker and count
  logic                   marker_found;
  logic [COUNT_W-1:0]     entry_count;
  logic                   entry_marker_seen;
  logic [COUNT_W-1:0]     next_count_q;
  logic                   marker_seen_q;
  logic [ENTRY_W-1:0]     entry;

  assign marker_found = (rise_q == MARKER);
  assign entry_count = marker_found ? '0 : next_count_q;
  assign entry_marker_seen = marker_found | marker_seen_q;
  assign entry = {entry_marker_seen, entry_count, fall_q, rise_q};

  always_ff @(posedge fwd_clk) begin
    if (!rst_n) begin
      next_count_q <= '0;
      marker_seen_q <= 1'b0;
    end else begin
      next_count_q <= entry_count + 1'b1;
      marker_seen_q <= entry_marker_seen;
    end
  end

  // Write pointer
  logic [FIFO_PTR_W-1:0] wr_ptr_q;
  logic [FIFO_PTR_W-1:0] wr_ptr_next;
  logic [FIFO_PTR_W-1:0] wr_ptr_gray_q;

  assign wr_ptr_next = wr_ptr_q + 1'b1;

  always_ff @(posedge fwd_clk) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      wr_ptr_gray_q <= '0;
    end else begin
      wr_ptr_q <= wr_ptr_next;
      wr_ptr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  assign wr_ptr_gray = wr_ptr_gray_q;

  // Entry storage
  logic [FIFO_DEPTH-1:0][ENTRY_W-1:0] storage_q;

  always_ff @(posedge fwd_clk) begin
    if (rst_n) begin
      storage_q[wr_ptr_q[FIFO_ADDR_W-1:0]] <= entry;
    end
  end

  // Read multiplexer for the core side
  assign rd_entry = storage_q[rd_addr];

endmodule
