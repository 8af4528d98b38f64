// Case: a lane reset that comes just after the markers of another lane's reset
module tiadc_case_lane_reset_during_marker_search;

  `include "tiadc_case_harness.svh"

  // Evidence from inside: the readers at each FIFO error after lane 1's reset
  int errors_shown = 0;
  bit watch = 1'b0;

  always @(posedge core_clk) begin
    if (watch && u_dut.u_align.fifo_error && errors_shown < 4) begin
      errors_shown++;
      $display("FIFO error at %0d ps: heads that are markers %b, holds %b, seen levels %0d %0d %0d %0d, converter entry %0d",
               $time, u_dut.u_align.head_marker & u_dut.u_align.not_empty, u_dut.u_align.hold_q,
               u_dut.u_align.level[0], u_dut.u_align.level[1], u_dut.u_align.level[2], u_dut.u_align.level[3],
               g_source[0].u_source.entry);
    end
  end

  task automatic set_marker(input longint entry);
    g_source[0].u_source.marker_entry = entry;
    g_source[1].u_source.marker_entry = entry;
    g_source[2].u_source.marker_entry = entry;
    g_source[3].u_source.marker_entry = entry;
  endtask

  // Lane 1 reset alone and its markers, then lane 2 reset alone one entry
  // after those markers for one period, and new markers for it on every
  // lane on the fourth rising edge after its release
  initial begin
    logic [31:0] status;
    logic [31:0] events;
    longint first_marker;
    longint second_marker;
    int rises;

    power_up();
    repeat (100) @(posedge core_clk);
    write(EVENTS_ADDR, 32'hFFFF);

    @(negedge fwd_clk[1]);
    watch = 1'b1;
    lane_rst_n[1] = 1'b0;
    repeat (2) @(negedge fwd_clk[1]);
    lane_rst_n[1] = 1'b1;
    first_marker = g_source[1].u_source.entry + 5;
    set_marker(first_marker);

    wait (g_source[2].u_source.entry == first_marker + 1);
    lane_rst_n[2] = 1'b0;
    @(negedge fwd_clk[2]);
    lane_rst_n[2] = 1'b1;
    second_marker = g_source[2].u_source.entry + 4;
    set_marker(second_marker);
    $display("lane 1 reset, markers at entry %0d; lane 2 reset at entry %0d, markers at entry %0d",
             first_marker, first_marker + 1, second_marker);

    // Far longer than marker alignment takes
    rises = 0;
    repeat (1000) @(posedge core_clk) if (ddc_valid) rises++;
    read(STATUS_ADDR, status);
    read(EVENTS_ADDR, events);
    $display("1000 core cycles after the second markers: STATUS %h, EVENTS %h, ddc_valid high in %0d cycles, reader levels %0d %0d %0d %0d",
             status, events, rises,
             u_dut.u_align.level[0], u_dut.u_align.level[1], u_dut.u_align.level[2], u_dut.u_align.level[3]);

    if (!status[0] || rises == 0 || events[8:1] != 8'h00) begin
      $display("CASE FAIL: after the markers of lane 2's reset: STATUS[0] aligned=%0b, ddc_valid cycles=%0d, EVENTS[8:1] FIFO errors=%h, expected aligned=1, ddc_valid high, no FIFO error",
               status[0], rises, events[8:1]);
      $error("no alignment on the markers sent after a lane reset");
    end else begin
      $display("CASE PASS");
    end
    $finish;
  end

endmodule
