// Integrated clock gate, held open during reset and scan shift

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gclk
);

  logic gate_enable;

  // Open during reset so that gated registers take their reset value
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
