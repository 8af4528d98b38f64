// Checks inside the core side of the bus handshakes, bound into the core
// register block of release 1.1 for the bench's bus-reset cases

module tiadc_bus_reset_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       handshake_rst_n,
  input logic       acc_req,
  input logic       acc_req_taken,
  input logic [2:0] state_q,
  input logic       set_take,
  input logic       corr_we,
  input logic       capture_start,
  input logic       clear_events_q,
  input logic       snap_rd_req,
  input logic       stats_rd_req
);

  int launches = 0;
  int takes = 0;
  int errors = 0;
  bit taken = 1'b0;

  // Requests that the bus side launches and the core takes, each once
  always @(posedge acc_req) begin
    launches++;
    taken = 1'b0;
  end

  // At each core edge, the values before it
  always @(posedge clk) begin
    automatic bit in_reset = rst_n && !handshake_rst_n;
    automatic bit snap_before = snap_rd_req;
    automatic bit stats_before = stats_rd_req;
    if (rst_n && handshake_rst_n && (state_q == 3'd0) && acc_req_taken) begin
      takes++;
      if (taken) begin
        $error("bus-reset monitor: the core took the request of launch %0d twice", launches);
        errors++;
      end
      taken = 1'b1;
    end
    if (in_reset && set_take) begin
      $error("bus-reset monitor: settings word taken with the bus reset asserted");
      errors++;
    end
    #1ps;
    if (in_reset && (corr_we || capture_start || clear_events_q)) begin
      $error("bus-reset monitor: a write of an abandoned access took effect with the bus reset asserted");
      errors++;
    end
    if (in_reset && ((snap_rd_req && !snap_before) || (stats_rd_req && !stats_before))) begin
      $error("bus-reset monitor: a memory read of an abandoned access started with the bus reset asserted");
      errors++;
    end
  end

  final begin
    $display("BUS-RESET MONITOR %0s: %0d launches, %0d takes, %0d errors", errors ? "FAIL" : "PASS", launches, takes, errors);
  end

endmodule

bind tiadc_core_regs tiadc_bus_reset_monitor u_bus_reset_monitor (.*, .state_q(3'(state_q)));
