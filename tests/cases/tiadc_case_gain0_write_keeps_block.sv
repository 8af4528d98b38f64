// Case: a bus write of GAIN_0 while the estimator processes a block
module tiadc_case_gain0_write_keeps_block;

  `include "tiadc_case_harness.svh"

  // GAIN_1 first as a control, then GAIN_0, each rewritten with its own
  // value while a block is processed
  initial begin
    logic [31:0] data;
    logic [31:0] events;
    logic [31:0] blocks;
    logic [31:0] gain0;
    longint at_ps;
    bit failed;

    failed = 1'b0;
    power_up();
    write(EVENTS_ADDR, 32'hFFFF);
    write(CTRL_ADDR, 32'h1);

    // Control: rewrite GAIN_1 with its own value while a block is processed
    wait_processing(at_ps);
    write(EVENTS_ADDR, 32'hFFFF);
    read(GAIN1_ADDR, data);
    write(GAIN1_ADDR, data);
    wait_block_end(events);
    read(BLOCKS_ADDR, blocks);
    $display("control: GAIN_1 rewritten with %h at %0d ps in processing: EVENTS %h, BLOCKS %h",
             data[15:0], at_ps, events, blocks);

    // Case: rewrite GAIN_0 with its own value while the next block is processed
    wait_processing(at_ps);
    write(EVENTS_ADDR, 32'hFFFF);
    read(GAIN0_ADDR, gain0);
    write(GAIN0_ADDR, gain0);
    $display("case: GAIN_0 rewritten with %h at %0d ps, estimator state %0d",
             gain0[15:0], $time, u_dut.u_estimator.state_q);
    wait_block_end(events);
    read(BLOCKS_ADDR, blocks);
    $display("case: EVENTS %h, BLOCKS %h", events, blocks);

    if (!events[15] || events[13] || blocks[15:0] != 16'd0) begin
      $display("CASE FAIL: GAIN_0 write during processing: EVENTS[15] discarded=%0b EVENTS[13] done=%0b BLOCKS done=%0d, expected discarded=1 done=0 blocks=0",
               events[15], events[13], blocks[15:0]);
      failed = 1'b1;
    end
    if (failed) $error("block kept after a bus write of GAIN_0");
    else $display("CASE PASS");
    $finish;
  end

endmodule
