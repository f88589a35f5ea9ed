// Lane data bank: address stage and four 256x64 macros side by side

module lane_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_valid,
  input  logic [7:0]   read_row,
  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  output logic         write_taken,
  output logic         row_read,
  output logic         row_written,
  output logic [255:0] read_data
);

  logic         access_enable;
  logic         access_write;
  logic [7:0]   access_row;

  // Read wins over a waiting write
  assign write_taken = write_valid && !read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_enable <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_enable <= read_valid || write_valid;
      access_write <= write_taken;
    end
    access_row <= read_valid ? read_row : write_row;
  end

  assign row_read = access_enable && !access_write;
  assign row_written = access_enable && access_write;

  // Macro k holds bytes 8k to 8k+7 of every row. Write data comes straight from the buffer
  // entry in flight, which stays until the macro has written it.
  sram_256x64 u_sram0 (
    .clk   (clk),
    .ce    (access_enable),
    .we    (access_write),
    .addr  (access_row),
    .wdata (write_data[63:0]),
    .rdata (read_data[63:0])
  );

  sram_256x64 u_sram1 (
    .clk   (clk),
    .ce    (access_enable),
    .we    (access_write),
    .addr  (access_row),
    .wdata (write_data[127:64]),
    .rdata (read_data[127:64])
  );

  sram_256x64 u_sram2 (
    .clk   (clk),
    .ce    (access_enable),
    .we    (access_write),
    .addr  (access_row),
    .wdata (write_data[191:128]),
    .rdata (read_data[191:128])
  );

  sram_256x64 u_sram3 (
    .clk   (clk),
    .ce    (access_enable),
    .we    (access_write),
    .addr  (access_row),
    .wdata (write_data[255:192]),
    .rdata (read_data[255:192])
  );

endmodule
