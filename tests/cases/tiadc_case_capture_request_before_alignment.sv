// Case: a snapshot capture requested before the lanes align
module tiadc_case_capture_request_before_alignment;

  `include "tiadc_case_harness.svh"

  // A capture requested before alignment must start at the first aligned frame
  initial begin
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] events;

    release_all();
    repeat (40) @(posedge core_clk);
    read(STATUS_ADDR, status);
    write(EVENTS_ADDR, 32'hFFFF);
    write(SNAP_CTRL_ADDR, 32'h1);
    read(SNAP_CTRL_ADDR, control);
    $display("request at %0d ps with STATUS %h: SNAP_CTRL reads %h", $time, status, control);

    send_markers();
    wait_aligned();
    $display("aligned at %0d ps", $time);

    // 2,048 frames and the drain, with margin
    repeat (2300) @(posedge core_clk);
    read(SNAP_CTRL_ADDR, control);
    read(EVENTS_ADDR, events);
    $display("at %0d ps: SNAP_CTRL %h, EVENTS %h", $time, control, events);

    if (!control[1] || !events[14]) begin
      $display("CASE FAIL: capture requested before alignment: SNAP_CTRL[1] snapshot valid=%0b EVENTS[14] snapshot done=%0b SNAP_CTRL[0] busy=%0b, expected valid=1 done=1 (capture from the first aligned frame)",
               control[1], events[14], control[0]);
      $error("capture request before alignment was dropped");
    end else begin
      $display("CASE PASS");
    end
    $finish;
  end

endmodule
