// Background estimator of the lane mismatch
//
// We take a snapshot and pass the four lanes of each word, one word every
// four cycles, through one shared Farrow lane and trim with the corrections
// in force, so the samples match the correction path. Lane 0 enters the
// Horner stages with delay code 0 and v0 = 16x, which gives y = 16x whatever
// the other branches hold. The sums of a block go to the statistics memory
// and the running totals, and the step logic then moves the corrections.
module tiadc_estimator
  import tiadc_pkg::*;
  import tiadc_coeff_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  settings_t                     settings,
  input  logic                          aligned,
  output logic                          capture_start,
  input  logic                          capture_busy,
  input  logic                          capture_done,
  input  logic                          capture_abort,
  output logic                          snap_rd_en,
  output logic [SNAP_ADDR_W-1:0]        snap_rd_addr,
  input  logic                          snap_rd_valid,
  input  logic [63:0]                   snap_rd_data,
  input  logic [3:0][DELAY_W-1:0]       delay,
  input  logic [3:0][GAIN_W-1:0]        gain,
  input  logic [3:0][OFFSET_W-1:0]      offset,
  input  logic [9:0]                    corr_bus_write,
  output logic                          step_valid,
  output logic [3:0][DELAY_W-1:0]       step_delay,
  output logic [3:0][GAIN_W-1:0]        step_gain,
  output logic [3:0][OFFSET_W-1:0]      step_offset,
  output logic                          busy,
  output logic                          block_done,
  output logic                          block_discard,
  output logic [15:0]                   blocks_done,
  output logic [4:0]                    valid_slots,
  output logic [11:0][TOTAL_W-1:0]      totals,
  input  logic                          stats_rd_req,
  input  logic [7:0]                    stats_rd_addr,
  output logic                          stats_rd_ack,
  output logic [63:0]                   stats_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    CAPTURE,
    PROCESS,
    FLUSH,
    STORE,
    DECIDE
  } state_t;

  localparam int STAGES = 15;
  localparam int TURNS = 6;
  localparam int FIRST = tap_first(FIR_TAPS);

  state_t state_q;

  // Bus changes of a correction, including the lane 0 gain, which has no
  // write pulse of its own
  logic [GAIN_W-1:0] gain0_q;
  logic              bus_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain0_q <= GAIN_ONE;
    end else begin
      gain0_q <= gain[0];
    end
  end

  assign bus_change = (|corr_bus_write) || (gain[0] != gain0_q);

  // Datapath clock
  logic datapath_clk;
  logic active;

  assign active = (state_q == PROCESS) || (state_q == FLUSH) || (state_q == STORE) || (state_q == DECIDE);

  tiadc_clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // Snapshot reads, one word every four cycles
  logic [1:0]             read_phase_q;
  logic [SNAP_ADDR_W:0]   issued_q;
  logic [SNAP_ADDR_W:0]   received_q;
  logic                   word_in;

  assign word_in = (state_q == PROCESS) && snap_rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase_q <= '0;
      issued_q <= '0;
      received_q <= '0;
      snap_rd_en <= 1'b0;
    end else begin
      snap_rd_en <= 1'b0;
      if (state_q != PROCESS) begin
        read_phase_q <= '0;
        issued_q <= '0;
        received_q <= '0;
      end else begin
        read_phase_q <= read_phase_q + 1'b1;
        if ((read_phase_q == 2'd0) && !issued_q[SNAP_ADDR_W]) begin
          snap_rd_en <= 1'b1;
          issued_q <= issued_q + 1'b1;
        end
        if (word_in) begin
          received_q <= received_q + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    snap_rd_addr <= issued_q[SNAP_ADDR_W-1:0];
  end

  // Word window, words w-1, w and w+1
  logic [11:0][SAMPLE_W-1:0] span_q;

  always_ff @(posedge datapath_clk) begin
    if (word_in) begin
      span_q[3:0] <= span_q[7:4];
      span_q[7:4] <= span_q[11:8];
      for (int k = 0; k < 4; k++) begin
        span_q[8 + k] <= snap_rd_data[RAW_W*k +: SAMPLE_W];
      end
    end
  end

  // Feed of the four lanes of centre word w = received - 1
  logic       feed_q;
  logic [1:0] feed_lane_q;
  logic       feed_first_q;
  logic       feed_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_q <= 1'b0;
      feed_lane_q <= '0;
    end else if (word_in && (received_q >= 12'd2)) begin
      feed_q <= 1'b1;
      feed_lane_q <= '0;
    end else if (feed_q) begin
      feed_lane_q <= feed_lane_q + 1'b1;
      if (feed_lane_q == 2'd3) begin
        feed_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_in) begin
      feed_first_q <= (received_q == 12'd2);
      feed_last_q <= (received_q == 12'(SNAP_WORDS - 1));
    end
  end

  // Stage tags
  logic [STAGES-1:0] tag_valid_q;
  logic [1:0]        tag_lane_q [STAGES];
  logic              tag_first_q [STAGES];
  logic              tag_last_q [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[STAGES-2:0], feed_q && (state_q == PROCESS)};
    end
  end

  always_ff @(posedge datapath_clk) begin
    tag_lane_q[0] <= feed_lane_q;
    tag_first_q[0] <= feed_first_q;
    tag_last_q[0] <= feed_last_q;
    for (int s = 1; s < STAGES; s++) begin
      tag_lane_q[s] <= tag_lane_q[s - 1];
      tag_first_q[s] <= tag_first_q[s - 1];
      tag_last_q[s] <= tag_last_q[s - 1];
    end
  end

  // Taps of the lane being fed, stage 0
  logic [FIR_TAPS-1:0][SAMPLE_W-1:0] taps_q;
  logic [SAMPLE_W-1:0]               lane0_q [3];

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < FIR_TAPS; i++) begin
      case (feed_lane_q)
        2'd2: taps_q[i] <= span_q[4 + 2 + FIRST + i];
        2'd3: taps_q[i] <= span_q[4 + 3 + FIRST + i];
        default: taps_q[i] <= span_q[4 + 1 + FIRST + i];
      endcase
    end
    lane0_q[0] <= span_q[4];
    lane0_q[1] <= lane0_q[0];
    lane0_q[2] <= lane0_q[1];
  end

  // Shared Farrow lane, branches in stages 0 and 1, Horner from stage 2
  logic [3:0][BRANCH_W-1:0] branch;
  logic [3:0][BRANCH_W-1:0] horner_in;
  logic [DELAY_W-1:0]       delay_q;
  logic [HORNER_W-1:0]      interpolated;

  tiadc_farrow_branches #(
    .TAPS (FIR_TAPS)
  ) u_branches (
    .clk  (datapath_clk),
    .taps (taps_q),
    .v    (branch)
  );

  always_ff @(posedge datapath_clk) begin
    delay_q <= (tag_lane_q[1] == 2'd0) ? '0 : delay[tag_lane_q[1]];
  end

  always_comb begin
    horner_in = branch;
    if (tag_lane_q[2] == 2'd0) begin
      horner_in[0] = BRANCH_W'($signed(lane0_q[2])) <<< 4;
    end
  end

  tiadc_farrow_horner u_horner (
    .clk   (datapath_clk),
    .v     (horner_in),
    .delay (delay_q),
    .y     (interpolated)
  );

  // Trim from stage 8, corrected sample in stage 11
  logic [GAIN_W-1:0]   gain_q;
  logic [OFFSET_W-1:0] offset_q;
  logic [OUT_W-1:0]    corrected;

  always_ff @(posedge datapath_clk) begin
    gain_q <= gain[tag_lane_q[7]];
    offset_q <= offset[tag_lane_q[7]];
  end

  tiadc_trim u_trim (
    .clk    (datapath_clk),
    .y      (interpolated),
    .gain   (gain_q),
    .offset (offset_q),
    .out    (corrected)
  );

  // Accumulation over words 1 to 2045, P_3 pairing word w with w+1, last
  // term in stage 14
  logic        ring_clear;
  logic        turn;
  logic [2:0]  readout;
  logic [27:0] sum_m;
  logic [41:0] sum_q;
  logic [42:0] sum_p;
  logic        use_product;

  assign use_product = (tag_lane_q[11] == 2'd0) ? !tag_first_q[11] : !tag_last_q[11];

  tiadc_est_accumulate u_accumulate (
    .clk         (datapath_clk),
    .clear       (ring_clear),
    .in_valid    (tag_valid_q[11]),
    .in_sample   (corrected),
    .use_sample  (!tag_last_q[11]),
    .use_product (use_product),
    .turn        (turn),
    .readout     (readout),
    .sum_m       (sum_m),
    .sum_q       (sum_q),
    .sum_p       (sum_p)
  );

  // Block sequence
  logic [2:0] turn_count_q;
  logic       entered_q;
  logic       capture_busy_q;
  logic       last_term;
  logic       lost;
  logic       store_start;
  logic       store_done;
  logic       decide_start;
  logic       decide_done;
  logic       enough;

  assign last_term = tag_valid_q[STAGES-1] && tag_last_q[STAGES-1] && (tag_lane_q[STAGES-1] == 2'd3);

  // A block ends early on a bus change, loss of alignment or of the enable,
  // or a new capture that overwrites the snapshot
  assign lost = bus_change || !settings.est_enable || !aligned || (capture_busy && !capture_busy_q);
  assign ring_clear = (state_q == PROCESS) && !entered_q;
  assign turn = (state_q == FLUSH);
  assign store_start = (state_q == STORE) && !entered_q;
  assign decide_start = (state_q == DECIDE) && !entered_q;
  assign enough = valid_slots > {1'b0, settings.blocks_minus1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      entered_q <= 1'b0;
      turn_count_q <= '0;
      capture_busy_q <= 1'b0;
      capture_start <= 1'b0;
      block_discard <= 1'b0;
    end else begin
      capture_start <= 1'b0;
      block_discard <= 1'b0;
      capture_busy_q <= capture_busy;
      entered_q <= 1'b1;

      case (state_q)
        IDLE: begin
          if (settings.est_enable && aligned && !settings.snap_hold) begin
            capture_start <= 1'b1;
            state_q <= REQUEST;
          end
        end

        REQUEST: begin
          state_q <= CAPTURE;
        end

        CAPTURE: begin
          if (capture_done) begin
            state_q <= PROCESS;
            entered_q <= 1'b0;
          end else if (capture_abort || bus_change || !settings.est_enable) begin
            block_discard <= 1'b1;
            state_q <= IDLE;
          end else if (!capture_busy) begin
            state_q <= IDLE;
          end
        end

        PROCESS: begin
          if (lost) begin
            block_discard <= 1'b1;
            state_q <= IDLE;
          end else if (last_term) begin
            state_q <= FLUSH;
            turn_count_q <= '0;
          end
        end

        FLUSH: begin
          turn_count_q <= turn_count_q + 1'b1;
          if (lost) begin
            block_discard <= 1'b1;
            state_q <= IDLE;
          end else if (turn_count_q == 3'(TURNS - 1)) begin
            state_q <= STORE;
            entered_q <= 1'b0;
          end
        end

        // The store runs to its end unless a bus change clears the totals
        STORE: begin
          if (bus_change) begin
            block_discard <= 1'b1;
            state_q <= IDLE;
          end else if (store_done) begin
            if (enough && aligned && settings.est_enable) begin
              state_q <= DECIDE;
              entered_q <= 1'b0;
            end else begin
              state_q <= IDLE;
            end
          end
        end

        DECIDE: begin
          if (decide_done) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE);

  // Statistics memory and totals
  tiadc_est_totals u_totals (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .store_start   (store_start),
    .clear         (bus_change || step_valid),
    .sum_m         (sum_m),
    .sum_q         (sum_q),
    .sum_p         (sum_p),
    .readout       (readout),
    .store_done    (store_done),
    .blocks_done   (blocks_done),
    .valid_slots   (valid_slots),
    .totals        (totals),
    .stats_rd_req  (stats_rd_req),
    .stats_rd_addr (stats_rd_addr),
    .stats_rd_ack  (stats_rd_ack),
    .stats_rd_data (stats_rd_data)
  );

  assign block_done = store_done;

  // Steps
  tiadc_est_step u_step (
    .clk            (clk),
    .datapath_clk   (datapath_clk),
    .rst_n          (rst_n),
    .start          (decide_start),
    .cancel         (bus_change),
    .allow          (aligned && settings.est_enable),
    .delay_step_max  (settings.delay_step_max),
    .delay_step_min  (settings.delay_step_min),
    .gain_step_max   (settings.gain_step_max),
    .gain_step_min   (settings.gain_step_min),
    .offset_step_max (settings.offset_step_max),
    .offset_step_min (settings.offset_step_min),
    .gain_shift      (settings.gain_shift),
    .delay_shift     (settings.delay_shift),
    .valid_slots    (valid_slots),
    .totals         (totals),
    .delay          (delay),
    .gain           (gain),
    .offset         (offset),
    .corr_bus_write (corr_bus_write),
    .done           (decide_done),
    .step_valid     (step_valid),
    .step_delay     (step_delay),
    .step_gain      (step_gain),
    .step_offset    (step_offset)
  );

endmodule
