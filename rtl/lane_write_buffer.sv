// Four-row write buffer of the lane bank. A row is issued to the bank's address stage when no
// read wants it, and its entry is freed only once the macro has written it, because the macro
// takes its write data straight from the entry.

module lane_write_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [7:0]   wr_row,
  input  logic [255:0] wr_data,
  input  logic         write_taken,
  input  logic         row_written,
  output logic         write_valid,
  output logic [7:0]   write_row,
  output logic [255:0] write_data
);

  logic [1:0]   write_pointer;
  logic [1:0]   issue_pointer;
  logic [1:0]   free_pointer;
  logic [2:0]   waiting;
  logic [3:0]   load;
  logic [3:0]   entry_clk;
  logic [7:0]   entry_row [4];
  logic [255:0] entry_data [4];

  assign write_valid = waiting != 3'd0;
  assign write_row = entry_row[issue_pointer];
  assign write_data = entry_data[free_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      issue_pointer <= 2'd0;
      free_pointer <= 2'd0;
      waiting <= 3'd0;
    end else begin
      if (wr_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (write_taken) begin
        issue_pointer <= issue_pointer + 2'd1;
      end
      if (row_written) begin
        free_pointer <= free_pointer + 2'd1;
      end
      waiting <= waiting + 3'(wr_valid) - 3'(write_taken);
    end
  end

  // Entry storage
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [7:0]   row;
    logic [255:0] data;

    assign load[i] = wr_valid && write_pointer == 2'(i);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load[i]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      row <= wr_row;
      data <= wr_data;
    end

    assign entry_row[i] = row;
    assign entry_data[i] = data;
  end

endmodule
