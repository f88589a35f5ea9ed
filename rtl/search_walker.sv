// Run walker. We hold a window of eight run ends, two rows, and walk the output words of the
// slice one step a cycle. A step looks at the next five run ends: those that end within the rest
// of the word are its boundaries, and the fifth only tells whether the word holds more than four,
// in which case the step stops at the fourth and the word takes another step. The row after the
// window is read every cycle, so the window can move on by one row whenever a step leaves it.

module search_walker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  offset,
  input  logic [31:0]  length,
  input  logic [1:0]   width,
  input  logic [1:0]   half,
  input  logic [8:0]   first_tag,
  input  logic         data_done,
  input  logic [3:0]   lane_ready,
  input  logic         found,
  input  logic [7:0]   found_row,
  input  logic [1:0]   found_entry,
  input  logic [127:0] run_row,
  input  logic         lookup_reading,
  output logic         read_enable,
  output logic [7:0]   read_row_low,
  output logic [7:0]   read_row_high,
  output logic         read_high,
  output logic         fire,
  output logic [1:0]   lane,
  output logic         second,
  output logic [7:0]   row_first,
  output logic [7:0]   row_second,
  output logic [8:0]   tag,
  output logic [5:0]   out_lo,
  output logic [5:0]   out_hi,
  output logic [23:0]  bound,
  output logic [4:0]   vbyte,
  output logic         last
);

  // Word geometry of the slice. The head chunk's fields are steady for many cycles before the
  // lookup finds its first run, so we take them through registers of our own.
  logic [1:0]  value_width;
  logic [5:0]  span;
  logic [32:0] slice_end;
  logic [32:0] first_end;
  logic [32:0] second_end;

  always_ff @(posedge clk) begin
    value_width <= width;
    slice_end <= {1'b0, offset} + {1'b0, length};
    first_end <= {1'b0, offset} + 33'(6'd32 >> width);
    second_end <= {1'b0, offset} + 33'(7'd64 >> width);
  end

  assign span = 6'd32 >> value_width;

  // Walker state
  logic [31:0] window [8];
  logic [1:0]  start_entry;
  logic [7:0]  window_row;
  logic [9:0]  run;
  logic [31:0] word_end;
  logic [32:0] next_end;
  logic [5:0]  word_base;
  logic        last_word;
  logic [5:0]  step_lo;
  logic        filling;
  logic        walking;

  // Boundaries within the rest of the word, and their byte positions
  logic [7:0] in_word;
  logic [5:0] position [8];

  for (genvar e = 0; e < 8; e++) begin : g_entry
    search_less u_less (
      .a    (window[e]),
      .b    (word_end),
      .less (in_word[e])
    );

    assign position[e] = 6'((window[e][5:0] - word_base) << value_width);
  end

  // The five run ends from the current run on, through[t] once all of the first t + 1 are in the
  // word. Each start entry gets its own AND terms, so the compares meet no mux first.
  logic [3:0] start_hot;
  logic [5:0] boundary [4];
  logic [4:0] through;

  assign start_hot = 4'b0001 << start_entry;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      through[t] = 1'b0;
      for (int e = 0; e < 4; e++) begin
        logic all_in;
        all_in = start_hot[e];
        for (int u = 0; u <= t; u++) begin
          all_in = all_in & in_word[e + u];
        end
        through[t] = through[t] | all_in;
      end
    end
    for (int t = 0; t < 4; t++) begin
      boundary[t] = position[3'(start_entry) + 3'(t)];
    end
  end

  logic [2:0] advance;
  logic       stop;
  logic       shift;
  logic [3:0] before_start;

  // The step leaves the first row once all of its run ends from the current one on are in the word
  assign advance = 3'(through[0]) + 3'(through[1]) + 3'(through[2]) + 3'(through[3]);
  assign stop = through[4];
  assign before_start = start_hot - 4'd1;
  assign shift = &(in_word[3:0] | before_start);

  // Values of the step, and whether they spill into the next data word
  logic [12:0] value_byte;
  logic [7:0]  data_word;
  logic [5:1]  spill;
  logic        spill_step;

  assign value_byte = 13'(run) << value_width;
  assign data_word = value_byte[12:5];

  for (genvar k = 1; k <= 5; k++) begin : g_spill
    assign spill[k] = 7'(value_byte[4:0]) + (7'(k) << value_width) > 7'd32;
  end

  assign spill_step = spill[1] | (through[0] & spill[2]) | (through[1] & spill[3]) | (through[2] & spill[4]) | (through[3] & !through[4] & spill[5]);

  // Step issue
  logic       ready_first;
  logic       ready_both;
  logic       lane_ok;

  assign lane = data_word[1:0];
  assign ready_first = lane_ready[lane];
  assign ready_both = ready_first && lane_ready[lane + 2'd1];
  assign lane_ok = spill_step ? ready_both : ready_first;
  assign fire = walking && data_done && lane_ok;
  assign second = spill_step;
  assign last = fire && !stop && last_word;

  // Request fields
  logic [6:0] next_quad;
  logic [5:0] word_hi;

  assign next_quad = 7'((9'(data_word) + 9'd1) >> 2);
  assign row_first = {half == 2'd1, 1'b0, data_word[7:2]};
  assign row_second = {half == 2'd1, next_quad};
  assign vbyte = value_byte[4:0];
  assign out_lo = step_lo;
  assign word_hi = last_word ? 6'((word_end[5:0] - word_base) << value_width) : 6'd32;
  assign out_hi = stop ? boundary[3] : word_hi;
  assign bound[5:0] = through[0] ? boundary[0] : 6'd63;
  assign bound[11:6] = through[1] ? boundary[1] : 6'd63;
  assign bound[17:12] = through[2] ? boundary[2] : 6'd63;
  assign bound[23:18] = through[3] && !stop ? boundary[3] : 6'd63;

  // Window refill, one row ahead of the window. The row after next is taken late, in front of
  // the macros, when the step leaves the first row.
  assign read_row_low = found ? found_row + 8'd1 : window_row + 8'd2;
  assign read_row_high = window_row + 8'd3;
  assign read_high = !found && !lookup_reading && walking && fire && shift;

  assign read_enable = found || filling || walking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      walking <= 1'b0;
    end else begin
      filling <= found;
      if (filling) begin
        walking <= 1'b1;
      end else if (last) begin
        walking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_entry <= 2'd0;
      window_row <= 8'd0;
      run <= 10'd0;
      word_end <= 32'd0;
      next_end <= 33'd0;
      word_base <= 6'd0;
      last_word <= 1'b0;
      step_lo <= 6'd0;
      tag <= 9'd0;
    end else if (found) begin
      start_entry <= found_entry;
      window_row <= found_row;
      run <= {found_row, found_entry};
      word_end <= first_end > slice_end ? slice_end[31:0] : first_end[31:0];
      next_end <= second_end;
      word_base <= offset[5:0];
      last_word <= first_end >= slice_end;
      step_lo <= 6'd0;
      tag <= first_tag;
    end else if (fire) begin
      run <= run + 10'(advance);
      start_entry <= start_entry + advance[1:0];
      if (shift) begin
        window_row <= window_row + 8'd1;
      end
      if (stop) begin
        step_lo <= boundary[3];
      end else begin
        step_lo <= 6'd0;
        tag <= tag + 9'd1;
        word_end <= next_end > slice_end ? slice_end[31:0] : next_end[31:0];
        last_word <= next_end >= slice_end;
        next_end <= next_end + 33'(span);
        word_base <= word_base + span;
      end
    end
  end

  // Window rows
  always_ff @(posedge clk) begin
    if (found) begin
      for (int e = 0; e < 4; e++) begin
        window[e] <= run_row[32*e +: 32];
      end
    end else if (filling) begin
      for (int e = 0; e < 4; e++) begin
        window[e + 4] <= run_row[32*e +: 32];
      end
    end else if (fire && shift) begin
      for (int e = 0; e < 4; e++) begin
        window[e] <= window[e + 4];
        window[e + 4] <= run_row[32*e +: 32];
      end
    end
  end

endmodule
