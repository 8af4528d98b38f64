// Behavioural simulation model of the fakeram7_128x64 macro
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // A read returns the old word when the same address is written.
  // Unknown controls spoil the read and, where a write may happen, every word.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 128; word++) begin
          memory[word] <= 'x;
        end
      end
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
