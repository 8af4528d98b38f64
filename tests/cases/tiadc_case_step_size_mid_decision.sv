// Case: a step size that reaches the core while a decision runs
module tiadc_case_step_size_mid_decision;

  `include "tiadc_case_harness.svh"

  // Evidence from inside: when the new word lands against the decision
  longint decide_ps = -1;
  longint commit_ps = -1;
  longint take_ps = -1;
  logic [3:0] max_at_start;
  logic [3:0] max_at_commit;

  always @(posedge core_clk) begin
    if (u_dut.u_estimator.u_step.start && decide_ps < 0) begin
      decide_ps = $time;
      max_at_start = u_dut.u_core_regs.settings_q.offset_step_max;
    end
    if (u_dut.u_estimator.u_step.commit && commit_ps < 0) begin
      commit_ps = $time;
      max_at_commit = u_dut.u_core_regs.settings_q.offset_step_max;
    end
    if (u_dut.u_core_regs.set_take && u_dut.u_core_regs.set_word.offset_step_max == 4'd0 && take_ps < 0)
      take_ps = $time;
  end

  // A new offset_step_max written so that it reaches the core while the
  // first decision runs must leave that decision's steps at the old size
  initial begin
    logic [31:0] data;
    int offset [4];
    bit wrong;

    power_up();
    write(IRQ_ENABLE_ADDR, 32'h4000);
    write(CTRL_ADDR, 32'h1);

    // Snapshot done, then the pass of 2,048 words, the store and the decision
    @(posedge irq);
    #(6745000);
    write(EST_STEP_ADDR, 32'h0000_0606);
    $display("EST_STEP written with offset_step_max 0, register updated by %0d ps", $time);
    wait (commit_ps >= 0);
    repeat (40) @(posedge core_clk);

    wrong = 1'b0;
    for (int k = 0; k < 4; k++) begin
      read(OFFSET0_ADDR + 16'(4 * k), data);
      offset[k] = int'($signed(data[11:0]));
      if (offset[k] != 16 && offset[k] != -16 && offset[k] != 0) wrong = 1'b1;
    end
    $display("decision from %0d to %0d ps, offset_step_max %0d at its start and %0d at its commit, new word taken by the core at %0d ps",
             decide_ps, commit_ps, max_at_start, max_at_commit, take_ps);
    $display("offsets after the decision: %0d %0d %0d %0d", offset[0], offset[1], offset[2], offset[3]);

    if (take_ps <= decide_ps || take_ps >= commit_ps) begin
      $display("CASE INVALID: the new setting did not land inside the decision");
    end else if (wrong) begin
      $display("CASE FAIL: offsets after the first decision %0d %0d %0d %0d, expected steps of the old size 16 (offset_step_max 4 when the decision began; the new 0 applies from the next decision)",
               offset[0], offset[1], offset[2], offset[3]);
      $error("a step size written during a decision changed that decision");
    end else begin
      $display("CASE PASS");
    end
    $finish;
  end

endmodule
