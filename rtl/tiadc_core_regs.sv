// Core side of the bus and settings crossings, with the sticky events and status.
// A request is taken only after its synchronized level has been high for two
// core cycles, so the held address and data have settled even when core_clk
// restarts with a stale request in the first synchronizer flop. Register
// accesses take four cycles and memory reads wait for their unit. A request
// that the bus side withdraws before the answer is finished but not answered.
module tiadc_core_regs
  import tiadc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      acc_req,
  input  logic [15:2]               acc_addr,
  input  logic                      acc_write,
  input  logic [15:0]               acc_wdata,
  output logic                      acc_ack,
  output logic [63:0]               acc_rdata,
  input  logic                      set_req,
  input  settings_t                 set_word,
  output logic                      set_ack,
  output logic                      irq_core,

  output settings_t                 settings,

  input  logic                      aligned,
  input  logic [3:0]                lane_holding,
  input  logic                      align_lost,
  input  logic [3:0]                fifo_overflow,
  input  logic [3:0]                fifo_underflow,
  input  logic [3:0]                ovr_seen,
  input  logic                      est_busy,
  input  logic                      block_done,
  input  logic                      block_discard,
  input  logic [15:0]               blocks_done,
  input  logic [4:0]                valid_slots,
  input  logic [11:0][TOTAL_W-1:0]  totals,

  output logic                      capture_start,
  input  logic                      capture_busy,
  input  logic                      capture_done,
  input  logic                      capture_abort,
  input  logic                      snapshot_valid,
  output logic                      snap_rd_req,
  output logic [SNAP_ADDR_W-1:0]    snap_rd_addr,
  input  logic                      snap_rd_ack,
  input  logic [63:0]               snap_rd_data,

  output logic                      stats_rd_req,
  output logic [7:0]                stats_rd_addr,
  input  logic                      stats_rd_ack,
  input  logic [63:0]               stats_rd_data,

  output logic                      corr_we,
  output logic [3:0]                corr_index,
  output logic [15:0]               corr_wdata,
  input  logic [3:0][DELAY_W-1:0]   delay,
  input  logic [3:0][GAIN_W-1:0]    gain,
  input  logic [3:0][OFFSET_W-1:0]  offset
);

  localparam settings_t SETTINGS_RESET = '{
    irq_enable: 16'h0000,
    delay_shift: 5'd16,
    gain_shift: 5'd12,
    blocks_minus1: 4'd0,
    offset_step_min: 4'd0,
    offset_step_max: 4'd4,
    gain_step_min: 4'd0,
    gain_step_max: 4'd6,
    delay_step_min: 4'd0,
    delay_step_max: 4'd6,
    snap_hold: 1'b0,
    est_enable: 1'b0
  };

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_SELECT,
    STATE_EXEC,
    STATE_MEMORY,
    STATE_ACK
  } state_t;

  typedef enum logic [3:0] {
    TARGET_NONE,
    TARGET_STATUS,
    TARGET_EVENTS,
    TARGET_SNAP_CTRL,
    TARGET_BLOCKS,
    TARGET_DELAY,
    TARGET_GAIN,
    TARGET_OFFSET,
    TARGET_TOTAL,
    TARGET_STATS,
    TARGET_SNAPSHOT
  } target_t;

  // Request synchronizers
  logic acc_req_sync;
  logic acc_req_seen_q;
  logic set_req_sync;
  logic set_req_seen_q;

  tiadc_sync u_acc_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acc_req),
    .q     (acc_req_sync)
  );

  tiadc_sync u_set_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (set_req),
    .q     (set_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_req_seen_q <= 1'b0;
      set_req_seen_q <= 1'b0;
    end else begin
      acc_req_seen_q <= acc_req_sync;
      set_req_seen_q <= set_req_sync;
    end
  end

  // Settings copy
  settings_t settings_q;
  logic set_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_q <= SETTINGS_RESET;
      set_ack_q <= 1'b0;
    end else if (!set_ack_q && set_req_sync && set_req_seen_q) begin
      settings_q <= set_word;
      set_ack_q <= 1'b1;
    end else if (set_ack_q && !set_req_sync) begin
      set_ack_q <= 1'b0;
    end
  end

  assign settings = settings_q;
  assign set_ack = set_ack_q;

  // Access sequence
  state_t state_q;
  logic abandoned_q;
  logic ack_q;
  logic acc_req_taken;
  logic finish;

  logic [15:2] addr_q;
  logic write_q;
  logic [15:0] wdata_q;
  target_t target_q;
  logic [1:0] lane_q;
  logic [3:0] total_index_q;
  logic [63:0] rdata_q;

  assign acc_req_taken = acc_req_sync && acc_req_seen_q;
  assign finish = ((state_q == STATE_EXEC) && (target_q != TARGET_STATS) && (target_q != TARGET_SNAPSHOT))
               || ((state_q == STATE_MEMORY) && (snap_rd_ack || stats_rd_ack));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      abandoned_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (acc_req_taken) begin
            abandoned_q <= 1'b0;
            state_q <= STATE_DECODE;
          end
        end
        STATE_ACK: begin
          if (!acc_req_sync) begin
            ack_q <= 1'b0;
            state_q <= STATE_IDLE;
          end
        end
        STATE_DECODE: begin
          state_q <= STATE_SELECT;
        end
        STATE_SELECT: begin
          state_q <= STATE_EXEC;
        end
        STATE_EXEC: begin
          if (!finish) begin
            state_q <= STATE_MEMORY;
          end
        end
        default: ;
      endcase

      // A request withdrawn by a bus reset gets no acknowledge
      if ((state_q == STATE_DECODE) || (state_q == STATE_SELECT) || (state_q == STATE_EXEC) || (state_q == STATE_MEMORY)) begin
        if (!acc_req_sync) begin
          abandoned_q <= 1'b1;
        end
        if (finish && (abandoned_q || !acc_req_sync)) begin
          state_q <= STATE_IDLE;
        end else if (finish) begin
          ack_q <= 1'b1;
          state_q <= STATE_ACK;
        end
      end
    end
  end

  assign acc_ack = ack_q;
  assign acc_rdata = rdata_q;

  // Request capture
  always_ff @(posedge clk) begin
    if ((state_q == STATE_IDLE) && acc_req_taken) begin
      addr_q <= acc_addr;
      write_q <= acc_write;
      wdata_q <= acc_wdata;
    end
  end

  // Address decode
  always_ff @(posedge clk) begin
    if (state_q == STATE_DECODE) begin
      lane_q <= addr_q[3:2];
      total_index_q <= addr_q[6:3];
      target_q <= TARGET_NONE;
      if (addr_q[15:14] == 2'b01) begin
        target_q <= TARGET_SNAPSHOT;
      end else if (addr_q[15:11] == 5'b00100) begin
        target_q <= TARGET_STATS;
      end else if ((addr_q[15:7] == 9'h004) && (addr_q[6:3] < 4'd12) && !addr_q[2]) begin
        target_q <= TARGET_TOTAL;
      end else if (addr_q[15:4] == 12'h010) begin
        case (addr_q[3:2])
          2'd0: target_q <= TARGET_STATUS;
          2'd1: target_q <= TARGET_EVENTS;
          2'd2: target_q <= TARGET_SNAP_CTRL;
          default: target_q <= TARGET_BLOCKS;
        endcase
      end else if (addr_q[15:4] == 12'h014) begin
        target_q <= TARGET_DELAY;
      end else if (addr_q[15:4] == 12'h015) begin
        target_q <= TARGET_GAIN;
      end else if (addr_q[15:4] == 12'h016) begin
        target_q <= TARGET_OFFSET;
      end
    end
  end

  // Sticky events
  logic [15:0] events_q;
  logic [15:0] events_new;
  logic [15:0] events_clear;
  logic clear_events_q;
  logic capture_aborted_q;

  assign events_new[EV_ALIGN_LOST] = align_lost;
  assign events_new[EV_OVERFLOW +: 4] = fifo_overflow;
  assign events_new[EV_UNDERFLOW +: 4] = fifo_underflow;
  assign events_new[EV_OVR_SEEN +: 4] = ovr_seen;
  assign events_new[EV_BLOCK_DONE] = block_done;
  assign events_new[EV_SNAP_DONE] = capture_done;
  assign events_new[EV_BLOCK_DISCARD] = block_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_events_q <= 1'b0;
    end else begin
      clear_events_q <= (state_q == STATE_SELECT) && write_q && (target_q == TARGET_EVENTS);
    end
  end

  assign events_clear = clear_events_q ? wdata_q : 16'h0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      capture_aborted_q <= 1'b0;
      irq_core <= 1'b0;
    end else begin
      events_q <= (events_q & ~events_clear) | events_new;
      if (capture_abort) begin
        capture_aborted_q <= 1'b1;
      end else if (capture_done) begin
        capture_aborted_q <= 1'b0;
      end
      irq_core <= |(events_q & settings_q.irq_enable);
    end
  end

  // Register writes
  logic exec_write;

  assign exec_write = (state_q == STATE_EXEC) && write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_start <= 1'b0;
      corr_we <= 1'b0;
    end else begin
      capture_start <= exec_write && (target_q == TARGET_SNAP_CTRL) && wdata_q[0];
      corr_we <= exec_write && (((target_q == TARGET_DELAY) && (lane_q != 2'd0)) || (target_q == TARGET_GAIN) || (target_q == TARGET_OFFSET));
    end
  end

  always_ff @(posedge clk) begin
    if (exec_write) begin
      corr_wdata <= wdata_q;
      case (target_q)
        TARGET_GAIN: corr_index <= {2'd1, lane_q};
        TARGET_OFFSET: corr_index <= {2'd2, lane_q};
        default: corr_index <= {2'd0, lane_q};
      endcase
    end
  end

  // Memory reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_rd_req <= 1'b0;
      stats_rd_req <= 1'b0;
    end else begin
      if (snap_rd_ack) begin
        snap_rd_req <= 1'b0;
      end else if ((state_q == STATE_EXEC) && (target_q == TARGET_SNAPSHOT)) begin
        snap_rd_req <= 1'b1;
      end
      if (stats_rd_ack) begin
        stats_rd_req <= 1'b0;
      end else if ((state_q == STATE_EXEC) && (target_q == TARGET_STATS)) begin
        stats_rd_req <= 1'b1;
      end
    end
  end

  assign snap_rd_addr = addr_q[13:3];
  assign stats_rd_addr = addr_q[10:3];

  // Read data, selected one cycle ahead of the result
  logic [TOTAL_W-1:0] total_q;
  logic [31:0] register_q;

  always_ff @(posedge clk) begin
    if (state_q == STATE_SELECT) begin
      total_q <= '0;
      for (int i = 0; i < STAT_COUNT; i++) begin
        if (total_index_q == 4'(i)) begin
          total_q <= totals[i];
        end
      end
      case (target_q)
        TARGET_STATUS: register_q <= {24'd0, snapshot_valid, capture_busy, est_busy, lane_holding, aligned};
        TARGET_EVENTS: register_q <= {16'd0, events_q};
        TARGET_SNAP_CTRL: register_q <= {29'd0, capture_aborted_q, snapshot_valid, capture_busy};
        TARGET_BLOCKS: register_q <= {11'd0, valid_slots, blocks_done};
        TARGET_DELAY: register_q <= {22'd0, delay[lane_q]};
        TARGET_GAIN: register_q <= {16'd0, gain[lane_q]};
        TARGET_OFFSET: register_q <= {20'd0, offset[lane_q]};
        default: register_q <= '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_EXEC) begin
      if (target_q == TARGET_TOTAL) begin
        rdata_q <= {{(64 - TOTAL_W){total_q[TOTAL_W-1]}}, total_q};
      end else begin
        rdata_q <= {32'd0, register_q};
      end
    end else if ((state_q == STATE_MEMORY) && snap_rd_ack) begin
      rdata_q <= snap_rd_data;
    end else if ((state_q == STATE_MEMORY) && stats_rd_ack) begin
      rdata_q <= stats_rd_data;
    end
  end

endmodule
