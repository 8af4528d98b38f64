// Read sides of the four lane FIFOs, lane alignment and the 2:1 serializer.
// Each lane's reader starts from its synchronized write pointer, then drops
// entries until its head is a marker, or after a core reset alone until its
// head count equals the latest head count of the four lanes. Once every lane
// holds and the lowest level has reached START_LEVEL, all lanes read one entry
// every second cycle and the serializer sends the first and second halves of
// the entries in consecutive cycles. A FIFO error or a lane reset ends
// alignment, and only new markers can restore it.
module tiadc_lane_align
  import tiadc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [3:0]                        lane_rst_n,
  input  logic [3:0][FIFO_PTR_W-1:0]        wr_ptr_gray,
  output logic [3:0][FIFO_ADDR_W-1:0]       rd_addr,
  input  logic [3:0][ENTRY_W-1:0]           rd_entry,
  output logic                              frame_valid,
  output logic [3:0][SAMPLE_W-1:0]          frame_sample,
  output logic [FRAME_RAW_W-1:0]            frame_raw,
  output logic                              aligned,
  output logic [3:0]                        lane_holding,
  output logic                              align_lost,
  output logic [3:0]                        fifo_overflow,
  output logic [3:0]                        fifo_underflow,
  output logic [3:0]                        ovr_seen
);

  typedef enum logic [1:0] {
    DECIDE,
    MARKER_SEARCH,
    COUNT_SEARCH,
    RUN
  } align_state_t;

  // Entry fields
  localparam int FIRST_LSB = 0;
  localparam int SECOND_LSB = RAW_W;
  localparam int COUNT_LSB = 2 * RAW_W;
  localparam int SEEN_BIT = 2 * RAW_W + COUNT_W;

  // Settling time before a reader takes the write pointer.
  // The synchronizer restarts from zero when its reset ends, so the reader
  // takes the pointer on the fourth cycle after the release, when the
  // synchronizer has shown live values for two cycles.
  localparam int SETTLE_CYCLES = 3;

  align_state_t state_q;
  logic         read_phase_q;
  logic [COUNT_W-1:0] target_count_q;

  logic [3:0] lane_reset;
  logic [3:0][FIFO_PTR_W-1:0] wr_ptr_sync;
  logic [3:0][FIFO_PTR_W-1:0] wr_ptr_bin;
  logic [3:0][FIFO_PTR_W-1:0] rd_ptr_q;
  logic [3:0][FIFO_PTR_W-1:0] level;
  logic [3:0][1:0] settle_q;
  logic [3:0] ready_q;
  logic [3:0] not_empty;
  logic [3:0] overflow;
  logic [3:0] start_level_reached;
  logic [3:0] head_marker;
  logic [3:0] head_seen;
  logic [3:0][COUNT_W-1:0] head_count;
  logic [3:0] hold;
  logic [3:0] hold_q;
  logic [3:0] level_ok_q;
  logic [3:0] drop;

  // Per-lane pointers and levels
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign lane_reset[k] = !rst_n || !lane_rst_n[k];

    tiadc_sync #(
      .WIDTH (FIFO_PTR_W)
    ) u_ptr_sync (
      .clk   (clk),
      .rst_n (!lane_reset[k]),
      .d     (wr_ptr_gray[k]),
      .q     (wr_ptr_sync[k])
    );

    for (genvar b = 0; b < FIFO_PTR_W; b++) begin : g_gray
      assign wr_ptr_bin[k][b] = ^wr_ptr_sync[k][FIFO_PTR_W-1:b];
    end

    assign level[k] = wr_ptr_bin[k] - rd_ptr_q[k];
    assign not_empty[k] = ready_q[k] && (wr_ptr_bin[k] != rd_ptr_q[k]);
    assign overflow[k] = ready_q[k] && !lane_reset[k] && (level[k] >= FIFO_PTR_W'(OVERFLOW_LEVEL));
    assign start_level_reached[k] = ready_q[k] && (level[k] >= FIFO_PTR_W'(START_LEVEL));

    assign head_marker[k] = (rd_entry[k][FIRST_LSB +: RAW_W] == MARKER);
    assign head_seen[k] = rd_entry[k][SEEN_BIT];
    assign head_count[k] = rd_entry[k][COUNT_LSB +: COUNT_W];

    assign rd_addr[k] = rd_ptr_q[k][FIFO_ADDR_W-1:0];
  end

  // Hold and drop decisions
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hold[k] = 1'b0;
      drop[k] = 1'b0;
      if (state_q == MARKER_SEARCH) begin
        hold[k] = not_empty[k] && head_marker[k];
        drop[k] = not_empty[k] && !head_marker[k];
      end else if (state_q == COUNT_SEARCH) begin
        hold[k] = not_empty[k] && (head_count[k] == target_count_q);
        drop[k] = not_empty[k] && (head_count[k] != target_count_q);
      end
    end
  end

  // Count alignment choice.
  // The latest count is the one that no other head count is ahead of by less
  // than half the count range. Count alignment needs a marker behind every
  // lane's first entry and one lane whose count is latest. The heads are
  // registered first to keep the storage multiplexer out of this path, which
  // is safe because no lane drops an entry before the choice.
  logic [3:0][COUNT_W-1:0] first_count_q;
  logic [3:0] first_seen_q;
  logic heads_ready_q;

  always_ff @(posedge clk) begin
    first_count_q <= head_count;
    first_seen_q <= head_seen;
  end

  logic [3:0] latest;
  logic [COUNT_W-1:0] latest_count;
  logic count_usable;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      latest[j] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        logic [COUNT_W-1:0] lead;
        lead = first_count_q[j] - first_count_q[i];
        if (lead[COUNT_W-1]) begin
          latest[j] = 1'b0;
        end
      end
    end

    latest_count = first_count_q[0];
    for (int j = 3; j >= 0; j--) begin
      if (latest[j]) begin
        latest_count = first_count_q[j];
      end
    end

    count_usable = (&first_seen_q) && (|latest);
  end

  // Errors and stream control
  logic read_due;
  logic [3:0] underflow;
  logic fifo_error;
  logic any_lane_reset;
  logic start;
  logic decided;

  assign read_due = (state_q == RUN) && read_phase_q;
  assign any_lane_reset = |lane_reset;
  assign underflow = (read_due && !any_lane_reset) ? ~not_empty : 4'b0000;
  assign fifo_error = (|overflow) || (|underflow);
  assign start = (state_q == MARKER_SEARCH || state_q == COUNT_SEARCH) && (&hold_q) && (&level_ok_q);
  assign decided = (state_q == DECIDE) && heads_ready_q && (&not_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heads_ready_q <= 1'b0;
      state_q <= DECIDE;
      read_phase_q <= 1'b0;
      target_count_q <= '0;
      hold_q <= '0;
      level_ok_q <= '0;
    end else if (fifo_error || any_lane_reset) begin
      heads_ready_q <= 1'b0;
      state_q <= MARKER_SEARCH;
      read_phase_q <= 1'b0;
      hold_q <= '0;
      level_ok_q <= '0;
    end else if (start) begin
      state_q <= RUN;
      read_phase_q <= 1'b1;
    end else if (decided) begin
      state_q <= count_usable ? COUNT_SEARCH : MARKER_SEARCH;
      target_count_q <= latest_count;
    end else if (state_q == DECIDE) begin
      heads_ready_q <= &not_empty;
    end else if (state_q == RUN) begin
      read_phase_q <= !read_phase_q;
    end else begin
      hold_q <= hold;
      level_ok_q <= start_level_reached;
    end
  end

  // Read pointers.
  // A FIFO error flushes every reader to its write pointer, because an
  // overrun head can no longer be trusted.
  for (genvar k = 0; k < 4; k++) begin : g_reader
    always_ff @(posedge clk) begin
      if (lane_reset[k]) begin
        settle_q[k] <= '0;
        ready_q[k] <= 1'b0;
        rd_ptr_q[k] <= '0;
      end else if (!ready_q[k]) begin
        settle_q[k] <= settle_q[k] + 1'b1;
        if (settle_q[k] == 2'(SETTLE_CYCLES)) begin
          ready_q[k] <= 1'b1;
          rd_ptr_q[k] <= wr_ptr_bin[k];
        end
      end else if (fifo_error) begin
        rd_ptr_q[k] <= wr_ptr_bin[k];
      end else if (read_due || drop[k]) begin
        rd_ptr_q[k] <= rd_ptr_q[k] + 1'b1;
      end
    end
  end

  // FIFO read register
  logic [3:0][ENTRY_W-1:0] read_entry_q;
  logic read_valid_q;
  logic second_due_q;

  always_ff @(posedge clk) begin
    if (read_due) begin
      read_entry_q <= rd_entry;
    end
  end

  // Serializer
  logic [3:0][RAW_W-1:0] half;
  logic frame_valid_next;
  logic [3:0] ovr_next;
  logic [FRAME_RAW_W-1:0] frame_raw_q;
  logic frame_valid_q;
  logic [3:0] ovr_seen_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      half[k] = read_valid_q ? read_entry_q[k][FIRST_LSB +: RAW_W] : read_entry_q[k][SECOND_LSB +: RAW_W];
      ovr_next[k] = half[k][RAW_W-1] && (half[k] != MARKER);
    end
  end

  assign frame_valid_next = (read_valid_q || second_due_q) && !fifo_error && !any_lane_reset;

  always_ff @(posedge clk) begin
    frame_raw_q <= half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      second_due_q <= 1'b0;
      frame_valid_q <= 1'b0;
      ovr_seen_q <= '0;
    end else begin
      read_valid_q <= read_due && !fifo_error && !any_lane_reset;
      second_due_q <= read_valid_q && !fifo_error && !any_lane_reset;
      frame_valid_q <= frame_valid_next;
      ovr_seen_q <= frame_valid_next ? ovr_next : 4'b0000;
    end
  end

  assign frame_valid = frame_valid_q;
  assign frame_raw = frame_raw_q;

  for (genvar k = 0; k < 4; k++) begin : g_sample
    assign frame_sample[k] = frame_raw_q[k*RAW_W +: SAMPLE_W];
  end

  // Status and events
  logic aligned_q;
  logic [3:0] holding_q;
  logic align_lost_q;
  logic [3:0] overflow_q;
  logic [3:0] underflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
      holding_q <= '0;
      align_lost_q <= 1'b0;
      overflow_q <= '0;
      underflow_q <= '0;
    end else begin
      aligned_q <= (state_q == RUN || start) && !fifo_error && !any_lane_reset;
      holding_q <= (state_q == RUN && !fifo_error && !any_lane_reset) ? 4'b1111 : hold;
      align_lost_q <= (state_q == RUN) && (fifo_error || any_lane_reset);
      overflow_q <= overflow;
      underflow_q <= underflow;
    end
  end

  assign aligned = aligned_q;
  assign lane_holding = holding_q;
  assign align_lost = align_lost_q;
  assign fifo_overflow = overflow_q;
  assign fifo_underflow = underflow_q;
  assign ovr_seen = ovr_seen_q;

endmodule
