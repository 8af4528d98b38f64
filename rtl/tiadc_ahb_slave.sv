// AHB-Lite slave of the register block, with the bus side of the crossings.
// Registers below 0x100 answer without wait states. Every other mapped access
// goes to the core over a four-phase handshake with held address and data, and
// hreadyout stays low until the core answers, the core is seen in reset or 128
// cycles have passed. The settings word is sent to the core by a second
// handshake that runs all the time, so the core always has a recent copy.
module tiadc_ahb_slave
  import tiadc_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  // NONSEQ and SEQ are served alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // No register has bits above 27
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        core_rst_n,
  output logic        acc_req,
  output logic [15:2] acc_addr,
  output logic        acc_write,
  output logic [15:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [63:0] acc_rdata,
  output logic        set_req,
  output settings_t   set_word,
  input  logic        set_ack,
  input  logic        irq_core
);

  localparam logic [31:0] ID_VALUE = 32'h5441_4443;
  localparam logic [27:0] EST_STEP_RESET = 28'h004_0606;
  localparam logic [4:0] GAIN_SHIFT_RESET = 5'd12;
  localparam logic [4:0] DELAY_SHIFT_RESET = 5'd16;
  localparam logic [6:0] TIMEOUT_LAST = 7'd127;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOCAL,
    PHASE_WAIT,
    PHASE_DONE,
    PHASE_ERROR1,
    PHASE_ERROR2
  } phase_t;

  // Synchronizers from the core
  logic ack_sync;
  logic set_ack_sync;
  logic core_rst_n_sync;
  logic core_in_reset;

  tiadc_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acc_ack),
    .q     (ack_sync)
  );

  tiadc_sync u_set_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (set_ack),
    .q     (set_ack_sync)
  );

  tiadc_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq_core),
    .q     (irq)
  );

  // The core reset is followed through a bus reset, so that BUS_STATUS and
  // the ERROR decision are right in the first cycle after hresetn rises.
  tiadc_sync u_core_rst_seen (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_n_sync)
  );

  assign core_in_reset = !core_rst_n_sync;

  // Address phase decode
  logic transfer;
  logic size_ok;
  logic local_hit;
  logic core_reg_hit;
  logic total_hit;
  logic stats_hit;
  logic snapshot_hit;
  logic item_hit;
  logic core_hit;
  logic holding_hit;

  assign transfer = hsel && htrans[1] && hready;
  assign size_ok = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign local_hit = haddr[15:8] == 8'h00;
  assign core_reg_hit = (haddr[15:4] == 12'h010) || ((haddr[15:6] == 10'h005) && (haddr[5:4] != 2'b11));
  assign total_hit = (haddr[15:7] == 9'h004) && (haddr[6:3] < 4'd12);
  assign stats_hit = haddr[15:11] == 5'b00100;
  assign snapshot_hit = haddr[15:14] == 2'b01;
  assign item_hit = total_hit || stats_hit || snapshot_hit;
  assign core_hit = core_reg_hit || (item_hit && !haddr[2]);
  assign holding_hit = item_hit && haddr[2];

  // Data phase state
  phase_t phase_q;
  logic [15:0] addr_q;
  logic write_q;
  logic local_q;
  logic holding_q;
  logic low_half_q;
  logic [6:0] wait_count_q;
  logic [1:0] reset_count_q;
  logic reset_error;
  logic acc_req_q;
  logic stuck_q;
  logic [2:0] settle_q;
  logic handshake_idle;
  logic answered;
  logic launch;
  logic timeout;
  logic accept_ready;
  logic [31:0] read_data_q;
  logic [31:0] holding_data_q;

  assign handshake_idle = !acc_req_q && !ack_sync && (settle_q == 3'd0);
  assign answered = acc_req_q && ack_sync;
  assign launch = (phase_q == PHASE_WAIT) && handshake_idle && !core_in_reset;
  assign timeout = (phase_q == PHASE_WAIT) && (wait_count_q == TIMEOUT_LAST) && !answered;

  // The core reset is seen here two cycles late, both ways. An access gets
  // ERROR only on the third waiting cycle in a row that shows it, so an access
  // in the first cycle after the release goes on to the core.
  assign reset_error = core_in_reset && (reset_count_q == 2'd2);
  assign accept_ready = (phase_q != PHASE_WAIT) && (phase_q != PHASE_ERROR1);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_q <= PHASE_IDLE;
      wait_count_q <= '0;
      reset_count_q <= '0;
    end else begin
      case (phase_q)
        PHASE_WAIT: begin
          wait_count_q <= wait_count_q + 7'd1;
          reset_count_q <= core_in_reset ? reset_count_q + 2'd1 : 2'd0;
          if (answered) begin
            phase_q <= PHASE_DONE;
          end else if (reset_error || timeout) begin
            phase_q <= PHASE_ERROR1;
          end
        end
        PHASE_ERROR1: begin
          phase_q <= PHASE_ERROR2;
        end
        default: begin
          wait_count_q <= '0;
          reset_count_q <= '0;
          if (!transfer) begin
            phase_q <= PHASE_IDLE;
          end else if (!size_ok) begin
            phase_q <= PHASE_ERROR1;
          end else if (!core_hit) begin
            phase_q <= PHASE_LOCAL;
          end else if (stuck_q) begin
            phase_q <= PHASE_ERROR1;
          end else begin
            phase_q <= PHASE_WAIT;
          end
        end
      endcase
    end
  end

  // Address phase registers
  always_ff @(posedge hclk) begin
    if (accept_ready && transfer) begin
      addr_q <= haddr;
      write_q <= hwrite;
      local_q <= local_hit;
      holding_q <= holding_hit;
      low_half_q <= item_hit && !haddr[2];
    end
  end

  // Access handshake
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      acc_req_q <= 1'b0;
    end else if (answered || core_in_reset) begin
      acc_req_q <= 1'b0;
    end else if (launch) begin
      acc_req_q <= 1'b1;
    end
  end

  // Address and data change only at a launch, when the core has dropped its
  // acknowledge. They are not reset, so a request that a bus reset abandons
  // keeps its own address and data for a core that has already seen it.
  always_ff @(posedge hclk) begin
    if (launch) begin
      acc_addr <= addr_q[15:2];
      acc_write <= write_q;
      acc_wdata <= hwdata[15:0];
    end
  end

  assign acc_req = acc_req_q;

  // After a bus reset the core may still hold the acknowledge of an abandoned
  // access, and the synchronizer shows it only two cycles late. A launch
  // waits until the acknowledge has read low for four cycles in a row.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_q <= SETTLE_CYCLES;
    end else if (settle_q != 3'd0) begin
      settle_q <= ack_sync ? SETTLE_CYCLES : settle_q - 3'd1;
    end
  end

  // Timed-out access pending
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      stuck_q <= 1'b0;
    end else if (timeout && !core_in_reset) begin
      stuck_q <= 1'b1;
    end else if (handshake_idle || core_in_reset) begin
      stuck_q <= 1'b0;
    end
  end

  // Core read data and holding register
  always_ff @(posedge hclk) begin
    if ((phase_q == PHASE_WAIT) && answered) begin
      read_data_q <= acc_rdata[31:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      holding_data_q <= '0;
    end else if ((phase_q == PHASE_WAIT) && answered && low_half_q && !write_q) begin
      holding_data_q <= acc_rdata[63:32];
    end
  end

  // Local registers
  logic [1:0] ctrl_q;
  logic [27:0] est_step_q;
  logic [4:0] gain_shift_q;
  logic [4:0] delay_shift_q;
  logic [15:0] irq_enable_q;
  logic local_write;

  assign local_write = (phase_q == PHASE_LOCAL) && write_q && local_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_q <= '0;
      est_step_q <= EST_STEP_RESET;
      gain_shift_q <= GAIN_SHIFT_RESET;
      delay_shift_q <= DELAY_SHIFT_RESET;
      irq_enable_q <= '0;
    end else if (local_write) begin
      case (addr_q[7:0])
        8'h04: ctrl_q <= hwdata[1:0];
        8'h08: est_step_q <= hwdata[27:0];
        8'h0C: begin
          gain_shift_q <= hwdata[4:0];
          delay_shift_q <= hwdata[12:8];
        end
        8'h10: irq_enable_q <= hwdata[15:0];
        default: ;
      endcase
    end
  end

  // Local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (holding_q) begin
      local_rdata = holding_data_q;
    end else if (local_q) begin
      case (addr_q[7:0])
        8'h00: local_rdata = ID_VALUE;
        8'h04: local_rdata = {30'd0, ctrl_q};
        8'h08: local_rdata = {4'd0, est_step_q};
        8'h0C: local_rdata = {19'd0, delay_shift_q, 3'd0, gain_shift_q};
        8'h10: local_rdata = {16'd0, irq_enable_q};
        8'h14: local_rdata = {30'd0, stuck_q, core_in_reset};
        default: local_rdata = '0;
      endcase
    end
  end

  // Bus response
  always_comb begin
    hreadyout = 1'b1;
    hresp = 1'b0;
    hrdata = '0;
    case (phase_q)
      PHASE_LOCAL: hrdata = local_rdata;
      PHASE_DONE: hrdata = read_data_q;
      PHASE_WAIT: hreadyout = 1'b0;
      PHASE_ERROR1: begin
        hreadyout = 1'b0;
        hresp = 1'b1;
      end
      PHASE_ERROR2: hresp = 1'b1;
      default: ;
    endcase
  end

  // Settings handshake
  settings_t settings_now;
  settings_t set_word_q;
  logic set_req_q;

  assign settings_now.irq_enable = irq_enable_q;
  assign settings_now.delay_shift = delay_shift_q;
  assign settings_now.gain_shift = gain_shift_q;
  assign settings_now.blocks_minus1 = est_step_q[27:24];
  assign settings_now.offset_step_min = est_step_q[23:20];
  assign settings_now.offset_step_max = est_step_q[19:16];
  assign settings_now.gain_step_min = est_step_q[15:12];
  assign settings_now.gain_step_max = est_step_q[11:8];
  assign settings_now.delay_step_min = est_step_q[7:4];
  assign settings_now.delay_step_max = est_step_q[3:0];
  assign settings_now.snap_hold = ctrl_q[1];
  assign settings_now.est_enable = ctrl_q[0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      set_req_q <= 1'b0;
    end else if (set_req_q && set_ack_sync) begin
      set_req_q <= 1'b0;
    end else if (!set_req_q && !set_ack_sync) begin
      set_req_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!set_req_q && !set_ack_sync) begin
      set_word_q <= settings_now;
    end
  end

  assign set_req = set_req_q;
  assign set_word = set_word_q;

endmodule
