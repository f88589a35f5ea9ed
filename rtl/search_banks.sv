// Index banks A and B with their read and write ports. Each read comes with two candidate rows,
// and the late select picks one right in front of the macros.

module search_banks (
  input  logic         clk,
  input  logic         write_a,
  input  logic [3:0]   write_b,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         read_pairs,
  input  logic         read_bank,
  input  logic         read_enable_low,
  input  logic [7:0]   read_row_low,
  input  logic         read_enable_high,
  input  logic [7:0]   read_row_high,
  input  logic         read_high,
  output logic [127:0] run_row,
  output logic [95:0]  last_ends,
  output logic [2:0]   last_source,
  output logic [511:0] pair_row
);

  // The late select and both candidates of every macro input are kept as nets, so that synthesis
  // leaves the select as the last gate in front of the macros. It would otherwise fold the
  // select into the address muxes, since it sees a full cycle here and not the macro read.
  (* keep *) logic select_high;

  assign select_high = read_high;

  // Bank A, one row of four run ends at each address
  (* keep *) logic       a_enable_low;
  (* keep *) logic       a_enable_high;
  (* keep *) logic [7:0] a_addr_low;
  (* keep *) logic [7:0] a_addr_high;
  logic        a_enable;
  logic [7:0]  a_addr;
  logic [63:0] a_data [2];

  assign a_enable_low = write_a || (read_enable_low && !read_pairs && !read_bank);
  assign a_enable_high = write_a || (read_enable_high && !read_pairs && !read_bank);
  assign a_addr_low = write_a ? write_addr : read_row_low;
  assign a_addr_high = write_a ? write_addr : read_row_high;
  assign a_enable = select_high ? a_enable_high : a_enable_low;
  assign a_addr = select_high ? a_addr_high : a_addr_low;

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

  // Bank B, eight pairs a row across four macros or run-end rows striped over B0 and B1. Only B0
  // and B1 take the late select, since B2 and B3 hold pairs alone.
  logic [3:0]   b_enable;
  logic [7:0]   b_addr [4];
  logic [127:0] b_data [4];

  for (genvar m = 0; m < 2; m++) begin : g_run_select
    logic       holds_low;
    logic       holds_high;
    logic [7:0] row_low;
    logic [7:0] row_high;
    (* keep *) logic       enable_low;
    (* keep *) logic       enable_high;
    (* keep *) logic [7:0] addr_low;
    (* keep *) logic [7:0] addr_high;

    assign holds_low = read_pairs || (read_bank && read_row_low[0] == 1'(m));
    assign holds_high = read_pairs || (read_bank && read_row_high[0] == 1'(m));
    assign row_low = read_pairs ? read_row_low : {1'b0, read_row_low[7:1]};
    assign row_high = read_pairs ? read_row_high : {1'b0, read_row_high[7:1]};
    assign enable_low = write_b[m] || (read_enable_low && holds_low);
    assign enable_high = write_b[m] || (read_enable_high && holds_high);
    assign addr_low = write_b[m] ? write_addr : row_low;
    assign addr_high = write_b[m] ? write_addr : row_high;
    assign b_enable[m] = select_high ? enable_high : enable_low;
    assign b_addr[m] = select_high ? addr_high : addr_low;
  end

  for (genvar m = 2; m < 4; m++) begin : g_pair_select
    assign b_enable[m] = write_b[m] || (read_enable_low && read_pairs);
    assign b_addr[m] = write_b[m] ? write_addr : read_row_low;
  end

  for (genvar m = 0; m < 4; m++) begin : g_bank_b
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (b_enable[m]),
      .we    (write_b[m]),
      .addr  (b_addr[m]),
      .wdata (write_data[128*(m%2) +: 128]),
      .rdata (b_data[m])
    );
  end

  // Read data
  logic read_odd;

  always_ff @(posedge clk) begin
    read_odd <= select_high ? read_row_high[0] : read_row_low[0];
  end

  assign run_row = !read_bank ? {a_data[1], a_data[0]} : read_odd ? b_data[1] : b_data[0];
  assign pair_row = {b_data[3], b_data[2], b_data[1], b_data[0]};

  // Last run end of the row from each source, for the lookup's compares
  assign last_ends = {b_data[1][127:96], b_data[0][127:96], a_data[1][63:32]};
  assign last_source = {read_bank && read_odd, read_bank && !read_odd, !read_bank};

endmodule
