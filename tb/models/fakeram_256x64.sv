// Behavioural model of the kit's 256x64 single-port SRAM
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // A write replaces the word, and the read in the same cycle returns the old word.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
