// Index banks A and B with their read and write ports

module search_banks (
  input  logic         clk,
  input  logic         write_a,
  input  logic [3:0]   write_b,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic         read_pairs,
  input  logic         read_bank,
  input  logic [7:0]   read_row,
  output logic [127:0] run_row,
  output logic [511:0] pair_row
);

  // Bank A, one row of four run ends at each address
  logic        a_enable;
  logic [7:0]  a_addr;
  logic [63:0] a_data [2];

  assign a_enable = write_a || (read_enable && !read_pairs && !read_bank);
  assign a_addr = write_a ? write_addr : read_row;

  for (genvar m = 0; m < 2; m++) begin : g_bank_a
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (a_enable),
      .we    (write_a),
      .addr  (a_addr),
      .wdata (write_data[64*m +: 64]),
      .rdata (a_data[m])
    );
  end

  // Bank B, eight pairs a row across four macros or run-end rows striped over B0 and B1
  logic [3:0]   b_enable;
  logic [7:0]   b_read_addr;
  logic [127:0] b_data [4];

  assign b_read_addr = read_pairs ? read_row : {1'b0, read_row[7:1]};
  assign b_enable[0] = write_b[0] || (read_enable && (read_pairs || (read_bank && !read_row[0])));
  assign b_enable[1] = write_b[1] || (read_enable && (read_pairs || (read_bank && read_row[0])));
  assign b_enable[2] = write_b[2] || (read_enable && read_pairs);
  assign b_enable[3] = write_b[3] || (read_enable && read_pairs);

  for (genvar m = 0; m < 4; m++) begin : g_bank_b
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (b_enable[m]),
      .we    (write_b[m]),
      .addr  (write_b[m] ? write_addr : b_read_addr),
      .wdata (write_data[128*(m%2) +: 128]),
      .rdata (b_data[m])
    );
  end

  // Read data
  logic read_odd;

  always_ff @(posedge clk) begin
    read_odd <= read_row[0];
  end

  assign run_row = !read_bank ? {a_data[1], a_data[0]} : read_odd ? b_data[1] : b_data[0];
  assign pair_row = {b_data[3], b_data[2], b_data[1], b_data[0]};

endmodule
