// Case: est_enable cleared while a block's results are being stored
module tiadc_case_enable_fall_during_store;

  `include "tiadc_case_harness.svh"

  // Evidence from inside: when the cleared enable lands against the store
  longint store_start_ps = -1;
  longint store_done_ps = -1;
  longint take_ps = -1;

  always @(posedge core_clk) begin
    if (u_dut.u_estimator.store_start && store_start_ps < 0) store_start_ps = $time;
    if (u_dut.u_estimator.store_done && store_done_ps < 0) store_done_ps = $time;
    if (u_dut.u_core_regs.set_take && !u_dut.u_core_regs.set_word.est_enable && store_start_ps >= 0 && take_ps < 0)
      take_ps = $time;
  end

  // est_enable cleared so that the core sees it while the block's results
  // are being written, before the block is stored
  initial begin
    logic [31:0] events;
    logic [31:0] blocks;
    longint irq_ps;

    power_up();
    write(IRQ_ENABLE_ADDR, 32'h4000);
    write(CTRL_ADDR, 32'h1);

    // Snapshot done, then the pass of 2,048 words and the store
    @(posedge irq);
    irq_ps = $time;
    write(EVENTS_ADDR, 32'hFFFF);
    #(irq_ps + 6685000 - $time);
    write(CTRL_ADDR, 32'h0);
    $display("CTRL written with est_enable 0 by %0d ps", $time);
    repeat (200) @(posedge core_clk);

    read(EVENTS_ADDR, events);
    read(BLOCKS_ADDR, blocks);
    $display("store from %0d to %0d ps, est_enable 0 taken by the core at %0d ps", store_start_ps, store_done_ps, take_ps);
    $display("EVENTS %h, BLOCKS %h", events, blocks);

    if (take_ps < 0 || take_ps <= store_start_ps || (store_done_ps >= 0 && take_ps >= store_done_ps)) begin
      $display("CASE INVALID: the cleared enable did not land inside the store");
    end else if (!events[15] || events[13] || blocks[15:0] != 16'd0 || blocks[20:16] != 5'd0) begin
      $display("CASE FAIL: est_enable fell before the block was stored: EVENTS[15] discarded=%0b EVENTS[13] done=%0b BLOCKS done=%0d valid slots=%0d, expected discarded=1 done=0 blocks=0 slots=0",
               events[15], events[13], blocks[15:0], blocks[20:16]);
      $error("block stored after est_enable fell");
    end else begin
      $display("CASE PASS");
    end
    $finish;
  end

endmodule
