// Run-end lookup. We find the first run of the slice by successive approximation over the rows of
// the index bank: each step reads one row, compares its last run end with the slice offset and
// picks the next row, from the macro's clock pin to its address pin with no register between.
// Both candidate rows and their range checks are formed from registers ahead of the compare, and
// the bank takes both, so the compare result only drives the select in front of the macros.
// After eight steps a final read of the row found gives the first run.

module search_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [31:0]  offset,
  input  logic [11:0]  count,
  input  logic [95:0]  run_row,
  input  logic [95:0]  last_ends,
  input  logic [2:0]   last_source,
  output logic         reading,
  output logic         read_enable_low,
  output logic [7:0]   read_row_low,
  output logic         read_enable_high,
  output logic [7:0]   read_row_high,
  output logic         taken,
  output logic         found,
  output logic [7:0]   found_row,
  output logic [1:0]   found_entry,
  output logic [4:0]   latency
);

  logic [31:0] bound;
  logic [7:0]  step;
  logic [7:0]  known;
  logic        probe_read;
  logic        final_read;
  logic [9:0]  full_rows;
  logic [4:0]  cycles;

  assign full_rows = count[11:2];

  // Step compares, one for each source of the row so that no data mux comes first
  logic [2:0] bound_below;

  for (genvar s = 0; s < 3; s++) begin : g_step_compare
    search_less u_less (
      .a    (bound),
      .b    (last_ends[32*s +: 32]),
      .less (bound_below[s])
    );
  end

  assign taken = probe_read && (last_source & ~bound_below) != 3'd0;

  // Candidates for the next row
  logic [7:0] lower_bits;
  logic [7:0] grown;
  logic [7:0] row_taken;
  logic [7:0] row_kept;
  logic       read_taken;
  logic       read_kept;
  logic       first_read;

  assign lower_bits = step[0] ? 8'd0 : (step >> 1) - 8'd1;
  assign grown = known | step;
  assign row_taken = grown | lower_bits;
  assign row_kept = known | lower_bits;
  assign read_taken = step[0] || 10'(row_taken) < full_rows;
  assign read_kept = step[0] || 10'(row_kept) < full_rows;
  assign first_read = full_rows[9:7] != 3'd0;

  // Candidate addresses to the bank, which the compare selects between
  assign reading = start || step != 8'd0;

  always_comb begin
    if (start) begin
      read_row_low = 8'd127;
      read_enable_low = first_read;
      read_row_high = 8'd127;
      read_enable_high = first_read;
    end else if (step != 8'd0) begin
      read_row_low = row_kept;
      read_enable_low = read_kept;
      read_row_high = row_taken;
      read_enable_high = read_taken;
    end else begin
      read_row_low = 8'd0;
      read_enable_low = 1'b0;
      read_row_high = 8'd0;
      read_enable_high = 1'b0;
    end
  end

  // Only the reads of the steps are probes, the final read is not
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
        probe_read <= first_read;
      end else if (step != 8'd0) begin
        step <= step >> 1;
        known <= taken ? grown : known;
        cycles <= cycles + 5'd1;
        probe_read <= !step[0] && (taken ? read_taken : read_kept);
      end else begin
        probe_read <= 1'b0;
      end
      final_read <= step[0];
      if (final_read) begin
        latency <= cycles + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bound <= offset;
    end
  end

  // Final read: entries of the row at or below the offset, those past the index count excluded
  logic [2:0] offset_below;
  logic [2:0] at_or_below;

  for (genvar j = 0; j < 3; j++) begin : g_entry
    search_less u_less (
      .a    (bound),
      .b    (run_row[32*j +: 32]),
      .less (offset_below[j])
    );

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
