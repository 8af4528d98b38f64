// Statistics memory, slot valid bits and running totals
//
// A store takes the twelve results of a block from the accumulator rings one
// at a time, reads the old word of the slot, writes the new one and adds the
// difference to the running total. The old word counts only when its slot is
// valid, and the slot becomes valid once all sixteen words are written. A
// clear drops every valid bit and total and ends a store.
module tiadc_est_totals
  import tiadc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          store_start,
  input  logic                          clear,
  input  logic [27:0]                   sum_m,
  input  logic [41:0]                   sum_q,
  input  logic [42:0]                   sum_p,
  output logic [2:0]                    readout,
  output logic                          store_done,
  output logic [15:0]                   blocks_done,
  output logic [4:0]                    valid_slots,
  output logic [11:0][TOTAL_W-1:0]      totals,
  input  logic                          stats_rd_req,
  input  logic [7:0]                    stats_rd_addr,
  output logic                          stats_rd_ack,
  output logic [63:0]                   stats_rd_data
);

  localparam int STEP_CYCLES = 6;
  localparam int HALF_W = TOTAL_W / 2;

  // Store sequence
  logic       storing_q;
  logic [3:0] item_q;
  logic [2:0] phase_q;
  logic       zero_phase;
  logic [3:0] stat_index;
  logic [3:0] slot;

  assign slot = blocks_done[3:0];
  assign zero_phase = (item_q[3:2] == 2'b11);

  // The product ring gives P_3 first, then P_0 to P_2
  always_comb begin
    case (item_q[3:0])
      4'd8: stat_index = 4'd11;
      4'd9: stat_index = 4'd8;
      4'd10: stat_index = 4'd9;
      4'd11: stat_index = 4'd10;
      default: stat_index = item_q[3:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      storing_q <= 1'b0;
      item_q <= '0;
      phase_q <= '0;
    end else if (clear) begin
      storing_q <= 1'b0;
    end else if (store_start) begin
      storing_q <= 1'b1;
      item_q <= '0;
      phase_q <= '0;
    end else if (storing_q) begin
      if (zero_phase) begin
        item_q <= item_q + 1'b1;
        if (item_q == 4'd15) begin
          storing_q <= 1'b0;
        end
      end else if (phase_q == 3'(STEP_CYCLES - 1)) begin
        phase_q <= '0;
        item_q <= item_q + 1'b1;
      end else begin
        phase_q <= phase_q + 1'b1;
      end
    end
  end

  logic store_read;
  logic store_write;
  logic commit;

  assign store_read = storing_q && !zero_phase && (phase_q == 3'd0);
  assign store_write = storing_q && (zero_phase || (phase_q == 3'd1));
  assign commit = storing_q && (item_q == 4'd15) && !clear;

  always_comb begin
    readout = '0;
    if (store_read) begin
      readout[item_q[3:2]] = 1'b1;
    end
  end

  // New value of the item, extended to a full word
  logic [63:0] stat_q;

  always_ff @(posedge clk) begin
    if (store_read) begin
      case (item_q[3:2])
        2'd0: stat_q <= 64'($signed(sum_m));
        2'd1: stat_q <= 64'(sum_q);
        default: stat_q <= 64'($signed(sum_p));
      endcase
    end else if (storing_q && zero_phase) begin
      stat_q <= '0;
    end
  end

  // Bus reads take the cycles that the store leaves free
  logic       bus_pending_q;
  logic       bus_go;
  logic [2:0] bus_tag_q;
  logic [2:0] store_tag_q;

  assign bus_go = stats_rd_req && !bus_pending_q && !stats_rd_ack && !store_read && !store_write;

  // Macro inputs
  logic       stats_gclk;
  logic [1:0] ce_q;
  logic       we_q;
  logic [1:0] capture_q;
  logic [6:0] addr_q;
  logic       ram_select;

  assign ram_select = (store_read || store_write) ? slot[3] : stats_rd_addr[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= 1'b0;
      capture_q <= '0;
    end else begin
      ce_q[0] <= (store_read || store_write || bus_go) && !ram_select;
      ce_q[1] <= (store_read || store_write || bus_go) && ram_select;
      we_q <= store_write;
      capture_q <= we_q ? 2'b00 : ce_q;
    end
  end

  always_ff @(posedge clk) begin
    if (store_read || store_write) begin
      addr_q <= {slot[2:0], stat_index};
    end else begin
      addr_q <= stats_rd_addr[6:0];
    end
  end

  tiadc_clock_gate u_gate (
    .clk     (clk),
    .enable  ((|ce_q) || (|capture_q)),
    .scan_en (scan_en),
    .gclk    (stats_gclk)
  );

  logic [1:0][63:0] rdata;
  logic [1:0][63:0] ram_data;

  for (genvar r = 0; r < 2; r++) begin : g_ram
    tiadc_sram_stats u_sram (
      .clk   (stats_gclk),
      .ce    (ce_q[r]),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (stat_q),
      .rdata (rdata[r])
    );

    logic [63:0] rdata_q;

    always_ff @(posedge stats_gclk) begin
      rdata_q <= rdata[r];
    end

    assign ram_data[r] = rdata_q;
  end

  // Read data register, shared by the store and the bus
  logic [2:0]  select_q;
  logic [63:0] read_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_tag_q <= '0;
      store_tag_q <= '0;
      bus_pending_q <= 1'b0;
      stats_rd_ack <= 1'b0;
    end else begin
      bus_tag_q <= {bus_tag_q[1:0], bus_go};
      store_tag_q <= {store_tag_q[1:0], store_read};
      stats_rd_ack <= bus_tag_q[2];
      if (bus_go) begin
        bus_pending_q <= 1'b1;
      end else if (bus_tag_q[2]) begin
        bus_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_q <= {select_q[1:0], ram_select};
    if (bus_tag_q[2] || store_tag_q[2]) begin
      read_data_q <= ram_data[select_q[2]];
    end
  end

  assign stats_rd_data = read_data_q;

  // Slot valid bits, count and block number
  logic [STAT_SLOTS-1:0] slot_valid_q;
  logic                  old_valid;

  assign old_valid = slot_valid_q[slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      valid_slots <= '0;
      blocks_done <= '0;
      store_done <= 1'b0;
    end else begin
      store_done <= commit;
      if (clear) begin
        slot_valid_q <= '0;
        valid_slots <= '0;
      end else if (commit) begin
        slot_valid_q[slot] <= 1'b1;
        if (!old_valid) begin
          valid_slots <= valid_slots + 1'b1;
        end
      end
      if (commit) begin
        blocks_done <= blocks_done + 1'b1;
      end
    end
  end

  // Total update, T + new - old over two cycles
  logic [TOTAL_W-1:0] total_sel_q;
  logic [TOTAL_W-1:0] old_word;
  logic [TOTAL_W-1:0] save_sum;
  logic [TOTAL_W-1:0] save_carry;
  logic [HALF_W:0]    low_sum;
  logic [HALF_W:0]    low_sum_q;
  logic [HALF_W-1:0]  high_sum_q;
  logic [HALF_W-1:0]  high_carry_q;
  logic [3:0]         index_q [3];
  logic               update_q;

  always_ff @(posedge clk) begin
    index_q[0] <= stat_index;
    index_q[1] <= index_q[0];
    index_q[2] <= index_q[1];
    total_sel_q <= '0;
    for (int i = 0; i < STAT_COUNT; i++) begin
      if (index_q[2] == 4'(i)) begin
        total_sel_q <= totals[i];
      end
    end
  end

  // The old word is unknown until the slot is first written
  assign old_word = old_valid ? read_data_q[TOTAL_W-1:0] : '0;

  // Carry-save form of total + new + ~old, plus one
  assign save_sum = total_sel_q ^ stat_q[TOTAL_W-1:0] ^ ~old_word;
  assign save_carry = {(total_sel_q[TOTAL_W-2:0] & stat_q[TOTAL_W-2:0])
                     | (total_sel_q[TOTAL_W-2:0] & ~old_word[TOTAL_W-2:0])
                     | (stat_q[TOTAL_W-2:0] & ~old_word[TOTAL_W-2:0]), 1'b1};
  assign low_sum = {1'b0, save_sum[HALF_W-1:0]} + {1'b0, save_carry[HALF_W-1:0]};

  always_ff @(posedge clk) begin
    low_sum_q <= low_sum;
    high_sum_q <= save_sum[TOTAL_W-1:HALF_W];
    high_carry_q <= save_carry[TOTAL_W-1:HALF_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= 1'b0;
    end else begin
      update_q <= storing_q && !zero_phase && (phase_q == 3'd4) && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      totals <= '0;
    end else if (clear) begin
      totals <= '0;
    end else if (update_q) begin
      for (int i = 0; i < STAT_COUNT; i++) begin
        if (index_q[2] == 4'(i)) begin
          totals[i] <= {high_sum_q + high_carry_q + HALF_W'(low_sum_q[HALF_W]), low_sum_q[HALF_W-1:0]};
        end
      end
    end
  end

endmodule
