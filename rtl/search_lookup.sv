// Run-end lookup. We find the first run of the slice by successive approximation over the rows of
// the index bank: each step reads one row, compares its last run end with the slice offset and
// picks the next row, from the macro's clock pin to its address pin with no register between.
// Both candidate rows and their range checks are formed from registers ahead of the compare, so
// the compare only selects. After eight steps a final read of the row found gives the first run.

module search_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [31:0]  offset,
  input  logic [11:0]  count,
  input  logic [127:0] run_row,
  output logic         reading,
  output logic         read_enable,
  output logic [7:0]   read_row,
  output logic         found,
  output logic [7:0]   found_row,
  output logic [1:0]   found_entry,
  output logic [4:0]   latency
);

  logic [7:0] step;
  logic [7:0] known;
  logic       probe_read;
  logic       final_read;
  logic [9:0] full_rows;
  logic [4:0] cycles;

  assign full_rows = count[11:2];

  // Compares against the offset, entry 3 in the steps and entries 0 to 2 in the final read
  logic [3:0] offset_below;

  for (genvar j = 0; j < 4; j++) begin : g_compare
    search_less u_less (
      .a    (offset),
      .b    (run_row[32*j +: 32]),
      .less (offset_below[j])
    );
  end

  // Candidates for the next row
  logic       taken;
  logic [7:0] lower_bits;
  logic [7:0] grown;
  logic [7:0] row_taken;
  logic [7:0] row_kept;
  logic       read_taken;
  logic       read_kept;

  assign taken = probe_read && !offset_below[3];
  assign lower_bits = step[0] ? 8'd0 : (step >> 1) - 8'd1;
  assign grown = known | step;
  assign row_taken = grown | lower_bits;
  assign row_kept = known | lower_bits;
  assign read_taken = step[0] || 10'(row_taken) < full_rows;
  assign read_kept = step[0] || 10'(row_kept) < full_rows;

  // Next address, straight to the macros
  assign reading = start || step != 8'd0;

  always_comb begin
    if (start) begin
      read_row = 8'd127;
      read_enable = full_rows[9:7] != 3'd0;
    end else if (step != 8'd0) begin
      read_row = taken ? row_taken : row_kept;
      read_enable = taken ? read_taken : read_kept;
    end else begin
      read_row = 8'd0;
      read_enable = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 8'd0;
      known <= 8'd0;
      probe_read <= 1'b0;
      final_read <= 1'b0;
      cycles <= 5'd0;
      latency <= 5'd0;
    end else begin
      if (start) begin
        step <= 8'h80;
        known <= 8'd0;
        cycles <= 5'd1;
      end else if (step != 8'd0) begin
        step <= step >> 1;
        known <= taken ? grown : known;
        cycles <= cycles + 5'd1;
      end
      probe_read <= read_enable;
      final_read <= step[0];
      if (final_read) begin
        latency <= cycles + 5'd1;
      end
    end
  end

  // Final read: entries of the row at or below the offset, those past the index count excluded
  logic [2:0] at_or_below;

  for (genvar j = 0; j < 3; j++) begin : g_entry
    assign at_or_below[j] = !offset_below[j] && {2'd0, known, 2'(j)} < count;
  end

  assign found = final_read;
  assign found_row = known;
  assign found_entry = 2'(at_or_below[0]) + 2'(at_or_below[1]) + 2'(at_or_below[2]);

  always_ff @(posedge clk) begin
    if (rst_n && final_read) begin
      assert (cycles + 5'd1 <= 5'd15);
    end
  end

endmodule
