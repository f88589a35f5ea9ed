// First pass of the list scanner. We read one row of eight pairs a cycle, starting at the row of
// the slice's first list, and line the sizes up with the offsets words, which start at the
// slice's first list rather than on a row; every word therefore takes the rest of one row and the
// start of the next, so the pass reads one row more than it makes words. The in-word prefix sum is
// a Han-Carlson network over the eight sizes, two levels a cycle, and the running base is added in
// the last stage, which feeds the offsets register.

module search_offsets (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [10:0]  first_list,
  input  logic [11:0]  length,
  input  logic         emit,
  input  logic         credit_ready,
  output logic         credit_take,
  input  logic [511:0] pair_row,
  output logic         read_enable,
  output logic [7:0]   read_row,
  output logic         reading,
  output logic         near_end,
  output logic         row_arrived,
  output logic [1:0]   row_number,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [31:0]  word_keep,
  output logic         word_last,
  output logic [31:0]  word_total,
  output logic         total_zero
);

  // The second pass may start once this many reads are left, so that its first child words reach
  // the egress right behind the last offsets word. Without offsets words it starts with the last
  // read instead, because its first word would otherwise wait in the merge for the lane section
  // item and miss the 12-cycle gather latency.
  localparam int LeadReads = 10;

  // Reads, one more than the words
  logic [8:0]  reads_left;
  logic [8:0]  reads_done;
  logic [11:0] issue_left;

  assign reading = reads_left != 9'd0;
  assign read_enable = reading && (reads_done == 9'd0 || !emit || credit_ready);
  assign read_row = first_list[10:3] + reads_done[7:0];
  assign credit_take = read_enable && reads_done != 9'd0 && emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= 9'd0;
      reads_done <= 9'd0;
      issue_left <= 12'd0;
      near_end <= 1'b0;
    end else if (start) begin
      reads_left <= 9'(length[11:3]) + 9'd2;
      reads_done <= 9'd0;
      issue_left <= length;
      near_end <= emit && 9'(length[11:3]) + 9'd2 <= 9'(LeadReads);
    end else if (read_enable) begin
      reads_left <= reads_left - 9'd1;
      reads_done <= reads_done + 9'd1;
      near_end <= emit ? reads_left <= 9'(LeadReads + 1) : reads_left == 9'd1;
      if (reads_done != 9'd0) begin
        issue_left <= issue_left - 12'd8;
      end
    end
  end

  // Word info through the pipeline: valid, last word, and the number of offsets past the first
  logic       word1;
  logic       row1;
  logic       last1;
  logic [2:0] used1;
  logic       word2;
  logic       last2;
  logic [2:0] used2;
  logic       word3;
  logic       last3;
  logic [2:0] used3;
  logic       word4;
  logic       last4;
  logic [2:0] used4;
  logic       sizes2;
  logic       sizes3;
  logic       sizes_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row1 <= 1'b0;
      word1 <= 1'b0;
      word2 <= 1'b0;
      word3 <= 1'b0;
      word4 <= 1'b0;
      row_number <= 2'd0;
    end else begin
      row1 <= read_enable;
      word1 <= read_enable && reads_done != 9'd0;
      word2 <= word1;
      word3 <= word2;
      word4 <= word3;
      if (read_enable) begin
        row_number <= reads_done[8:1] == 8'd0 ? reads_done[1:0] : 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    last1 <= issue_left[11:3] == 9'd0;
    used1 <= issue_left[11:3] == 9'd0 ? issue_left[2:0] : 3'd7;
    last2 <= last1;
    used2 <= used1;
    last3 <= last2;
    used3 <= used2;
    last4 <= last3;
    used4 <= used3;
  end

  assign row_arrived = row1;

  // Sizes lined up with the word, zero past the slice
  logic [7:0][31:0] size;
  logic [7:0][31:0] carried;
  logic [7:0][31:0] aligned;
  logic [2:0]  skew;

  assign skew = first_list[2:0];

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      size[t] = pair_row[64*t + 32 +: 32];
    end
    for (int t = 0; t < 8; t++) begin
      if (4'(skew) + 4'(t) < 4'd8) begin
        aligned[t] = carried[3'(skew + 3'(t))];
      end else begin
        aligned[t] = size[3'(skew + 3'(t))];
      end
      if (last1 && 3'(t) >= used1) begin
        aligned[t] = 32'd0;
      end
    end
  end

  // Han-Carlson levels 1 and 2 on the odd positions
  logic [7:0][31:0] lined;
  logic        lined_nonzero;

  always_comb begin
    lined_nonzero = 1'b0;
    for (int t = 0; t < 8; t++) begin
      lined_nonzero = lined_nonzero || lined[t] != 32'd0;
    end
  end

  // Each node of the first two levels is summed from the sizes at once, so that synthesis forms a
  // carry-save tree with one carry chain rather than two adders in series
  logic [7:0][31:0] level2;

  always_comb begin
    level2 = lined;
    level2[1] = lined[1] + lined[0];
    level2[3] = lined[3] + lined[2] + lined[1] + lined[0];
    level2[5] = lined[5] + lined[4] + lined[3] + lined[2];
    level2[7] = lined[7] + lined[6] + lined[5] + lined[4];
  end

  // Level 3 on the odd positions, then the even positions, again with one carry chain each
  logic [7:0][31:0] partial;
  logic [7:0][31:0] prefix;

  always_comb begin
    prefix = partial;
    prefix[5] = partial[5] + partial[1];
    prefix[7] = partial[7] + partial[3];
    prefix[2] = partial[1] + partial[2];
    prefix[4] = partial[3] + partial[4];
    prefix[6] = partial[5] + partial[1] + partial[6];
  end

  logic [7:0][31:0] inclusive;

  always_ff @(posedge clk) begin
    if (row1) begin
      carried <= size;
    end
    if (word1) begin
      lined <= aligned;
    end
    sizes2 <= lined_nonzero;
    sizes3 <= sizes2;
    if (word2) begin
      partial <= level2;
    end
    if (word3) begin
      inclusive <= prefix;
    end
  end

  // Running base and the offsets word
  logic [31:0] base;
  logic [7:0][31:0] offsets;

  always_comb begin
    offsets[0] = base;
    for (int t = 1; t < 8; t++) begin
      offsets[t] = base + inclusive[t - 1];
    end
    for (int t = 0; t < 8; t++) begin
      word_data[32*t +: 32] = offsets[t];
      word_keep[4*t +: 4] = 3'(t) <= used4 ? 4'hF : 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= 32'd0;
      sizes_seen <= 1'b0;
    end else if (start) begin
      base <= 32'd0;
      sizes_seen <= 1'b0;
    end else if (word4) begin
      base <= base + inclusive[7];
      sizes_seen <= sizes_seen || sizes3;
    end
  end

  assign word_valid = word4;
  assign word_last = last4;
  assign word_total = offsets[used4];
  assign total_zero = !sizes_seen && !sizes3;

endmodule
