// Chunk sequencing of the search partition. We take the chunk at the head of the queue once its
// index section is written and the previous chunk has issued its last request, start the lookup
// or the list passes, and send the merge its items in order: offsets words, the lane section and
// the end of the chunk. The output word count, which gives the lane tags, runs over all chunks.

module search_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic         head_indexed,
  input  logic         head_data_done,
  input  logic         head_encoding,
  input  logic [1:0]   head_width,
  input  logic [31:0]  head_length,
  input  logic [1:0]   head_format,
  output logic         pop,
  output logic         take,
  output logic         lookup_start,
  output logic         list_start,
  output logic         emit_offsets,
  output logic         copy_go,
  output logic         section_known,
  output logic [27:0]  section_length,
  output logic [8:0]   run_tag,
  output logic [8:0]   child_tag,
  input  logic         walk_last,
  input  logic         offsets_near_end,
  input  logic         copy_done,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [31:0]  word_keep,
  input  logic         word_last,
  input  logic [31:0]  word_total,
  input  logic         total_zero,
  input  logic         credit_ofs,
  input  logic         offsets_credit_take,
  output logic         offsets_credit_ready,
  output logic         ofs_valid,
  output logic [1:0]   ofs_kind,
  output logic [255:0] ofs_data,
  output logic [31:0]  ofs_keep,
  output logic         ofs_last
);

  logic        busy;
  logic        scanning;
  logic        runs_done;
  logic        copy_needed;
  logic        copy_near;
  logic        count_child;
  logic        items_open;
  logic        section_due;
  logic        end_due;
  logic [35:0] section_bytes;
  logic [1:0]  section_user;
  logic [8:0]  word_count;
  logic [4:0]  ofs_credits;

  // Take
  logic [35:0] run_bytes;
  logic [8:0]  run_words;
  logic [8:0]  offsets_words;
  logic        has_child;

  // A list view with child data is taken only once its data is written. Its offsets would
  // otherwise leave ahead of child words that cannot yet be gathered, with a gap between them.
  assign take = !busy && head_valid && head_indexed && (head_data_done || !head_encoding || !has_child);
  assign lookup_start = take && !head_encoding && head_length != 32'd0;
  assign list_start = take && head_encoding;
  assign emit_offsets = head_format != 2'd1;
  assign has_child = head_format != 2'd2;
  assign run_bytes = 36'(head_length) << head_width;
  assign run_words = 9'((run_bytes[13:0] + 14'd31) >> 5);
  assign offsets_words = 9'(head_length[11:3]) + 9'd1;

  // Child section, known with the last offsets word
  logic        last_word_seen;
  logic [35:0] child_bytes;
  logic [8:0]  child_words;

  assign last_word_seen = scanning && word_valid && word_last;
  assign child_bytes = 36'(word_total) << head_width;
  assign child_words = 9'((section_bytes[13:0] + 14'd31) >> 5);

  // The second pass ends once it has taken the child section's bytes
  assign section_known = last_word_seen;
  assign section_length = child_bytes[27:0];

  // Items
  logic ofs_ready;
  logic item_send;
  logic offsets_send;

  // A returning credit is spent in the cycle it arrives, which takes a cycle off the loop
  assign ofs_ready = ofs_credits != 5'd0 || credit_ofs;
  assign offsets_credit_ready = ofs_ready;
  assign item_send = items_open && (section_due || end_due) && ofs_ready;
  assign offsets_send = scanning && word_valid && emit_offsets;

  // Completion
  logic done;

  assign done = items_open && !section_due && !end_due && (head_encoding ? !copy_needed || copy_done : runs_done);
  assign copy_go = copy_needed && copy_near;
  assign pop = busy && done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      scanning <= 1'b0;
      runs_done <= 1'b0;
      items_open <= 1'b0;
      section_due <= 1'b0;
      end_due <= 1'b0;
      section_bytes <= 36'd0;
      section_user <= 2'd0;
      word_count <= 9'd0;
      run_tag <= 9'd0;
      child_tag <= 9'd0;
      copy_needed <= 1'b0;
      copy_near <= 1'b0;
      count_child <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
        copy_needed <= head_encoding && has_child;
        copy_near <= 1'b0;
        if (head_encoding) begin
          scanning <= 1'b1;
          items_open <= 1'b0;
          section_due <= 1'b0;
          end_due <= 1'b0;
          section_user <= 2'd2;
          child_tag <= word_count + (emit_offsets ? offsets_words : 9'd0);
          word_count <= word_count + (emit_offsets ? offsets_words : 9'd0);
        end else begin
          runs_done <= head_length == 32'd0;
          items_open <= 1'b1;
          section_due <= head_length != 32'd0;
          end_due <= 1'b1;
          section_bytes <= run_bytes;
          section_user <= 2'd0;
          run_tag <= word_count;
          word_count <= word_count + run_words;
        end
      end
      if (walk_last) begin
        runs_done <= 1'b1;
      end
      if (scanning && offsets_near_end) begin
        copy_near <= 1'b1;
      end
      if (last_word_seen) begin
        scanning <= 1'b0;
        items_open <= 1'b1;
        section_bytes <= child_bytes;
        section_due <= has_child && !total_zero;
        count_child <= has_child;
        if (total_zero) begin
          copy_needed <= 1'b0;
        end
        end_due <= 1'b1;
      end
      if (count_child) begin
        count_child <= 1'b0;
        word_count <= word_count + child_words;
      end
      if (item_send) begin
        if (section_due) begin
          section_due <= 1'b0;
        end else begin
          end_due <= 1'b0;
        end
      end
      if (pop) begin
        busy <= 1'b0;
        items_open <= 1'b0;
      end
    end
  end

  // Offsets register, shared by the words and the items
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ofs_valid <= 1'b0;
      ofs_credits <= 5'd0;
    end else begin
      ofs_valid <= offsets_send || item_send;
      ofs_credits <= ofs_credits + 5'(credit_ofs) - 5'(offsets_credit_take) - 5'(item_send);
    end
  end

  always_ff @(posedge clk) begin
    if (offsets_send) begin
      ofs_kind <= 2'd0;
      ofs_data <= word_data;
      ofs_keep <= word_keep;
      ofs_last <= word_last && !(has_child && !total_zero);
    end else if (item_send) begin
      ofs_kind <= section_due ? 2'd1 : 2'd2;
      ofs_data <= {214'd0, section_user, 4'd0, section_bytes};
      ofs_keep <= 32'd0;
      ofs_last <= 1'b0;
    end
  end

endmodule
