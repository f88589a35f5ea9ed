// Merge of lane pieces and search items into the egress stream. Pieces are ORed into a window
// of four open output words, indexed by the global output word number modulo 4, as soon as every
// word they touch is open. The item stream decides what the oldest open word is: an offsets word
// leaves at once, a lane word once every byte of its keep has arrived, and an end item reports the
// chunk complete once every earlier word has left the block.

module top_merge (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               early_rst_n,
  input  logic               scan_en,

  input  logic [3:0]         word_valid,
  input  logic [3:0][255:0]  word_data,
  input  logic [3:0][31:0]   word_mask,
  input  logic [3:0][8:0]    word_tag,
  input  logic [3:0][4:0]    word_rot,
  output logic [3:0]         credit_word,

  input  logic               ofs_valid,
  input  logic [1:0]         ofs_kind,
  input  logic [255:0]       ofs_data,
  input  logic [31:0]        ofs_keep,
  input  logic               ofs_last,
  output logic               credit_ofs,

  output logic [255:0]       m_axis_tdata,
  output logic [31:0]        m_axis_tkeep,
  output logic               m_axis_tlast,
  output logic [1:0]         m_axis_tuser,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,

  output logic               chunk_done,
  output logic               beat,
  output logic               first_shown
);

  // Local reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Receive buffers
  logic [3:0]        piece_valid;
  logic [3:0][255:0] piece_data;
  logic [3:0][31:0]  piece_mask;
  logic [3:0][1:0]   piece_slot;
  logic [3:0][4:0]   piece_rot;
  logic [3:0]        piece_this;
  logic [3:0]        piece_next;
  logic [3:0]        piece_this_open;
  logic [3:0]        piece_next_open;
  logic [3:0]        piece_taken;

  // Window slots
  // Slot s holds the open word whose number is s modulo 4. open_high[s] keeps bits 8:2 of that
  // number, open_high_up[s] the same plus one for the word that replaces it, and open_high_below
  // is open_high[0] less one, for a piece that ends in slot 0.
  logic [3:0][6:0] open_high;
  logic [3:0][6:0] open_high_up;
  logic [6:0]      open_high_below;
  logic [3:0]      slot_clear;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    top_receive u_receive (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .word_valid      (word_valid[k]),
      .word_data       (word_data[k]),
      .word_mask       (word_mask[k]),
      .word_tag        (word_tag[k]),
      .word_rot        (word_rot[k]),
      .credit_word     (credit_word[k]),
      .open_high       (open_high),
      .open_high_up    (open_high_up),
      .open_high_below (open_high_below),
      .slot_clear      (slot_clear),
      .piece_valid     (piece_valid[k]),
      .piece_data      (piece_data[k]),
      .piece_mask      (piece_mask[k]),
      .piece_slot      (piece_slot[k]),
      .piece_rot       (piece_rot[k]),
      .piece_this      (piece_this[k]),
      .piece_next      (piece_next[k]),
      .piece_this_open (piece_this_open[k]),
      .piece_next_open (piece_next_open[k]),
      .piece_taken     (piece_taken[k])
    );
  end

  // Item buffer
  logic         item_valid;
  logic [1:0]   item_kind;
  logic [255:0] item_data;
  logic [31:0]  item_keep;
  logic         item_last;
  logic         item_double;
  logic         item_pop;

  top_item_buffer u_items (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .ofs_valid   (ofs_valid),
    .ofs_kind    (ofs_kind),
    .ofs_data    (ofs_data),
    .ofs_keep    (ofs_keep),
    .ofs_last    (ofs_last),
    .credit_ofs  (credit_ofs),
    .item_valid  (item_valid),
    .item_kind   (item_kind),
    .item_data   (item_data),
    .item_keep   (item_keep),
    .item_last   (item_last),
    .item_double (item_double),
    .item_pop    (item_pop)
  );

  // Window state
  logic [1:0]        head;
  logic [3:0][255:0] window_data;
  logic [3:0][31:0]  window_arrived;

  // Open words for each piece
  // A piece's bytes for an open word are ORed into its slot in every cycle that the piece waits,
  // not only when it is taken. Pieces never overlap, so the repeats change nothing, and the write
  // enables come from the open flags alone instead of the take decision.
  logic [3:0][3:0]  this_open;
  logic [3:0][3:0]  next_open;
  logic [3:0][31:0] below_rot;

  for (genvar k = 0; k < 4; k++) begin : g_open
    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign this_open[k][s] = piece_this_open[k] && piece_slot[k] == 2'(s);
      assign next_open[k][s] = piece_next_open[k] && piece_slot[k] == 2'(s - 1);
    end

    assign piece_taken[k] = piece_valid[k]
                            && (!piece_this[k] || piece_this_open[k])
                            && (!piece_next[k] || piece_next_open[k]);

    always_comb begin
      for (int p = 0; p < 32; p++) begin
        below_rot[k][p] = p < piece_rot[k];
      end
    end
  end

  // Byte writes into the window
  logic [3:0][3:0][31:0]  write_byte;
  logic [3:0][3:0][255:0] write_data;

  for (genvar k = 0; k < 4; k++) begin : g_write
    for (genvar s = 0; s < 4; s++) begin : g_slot
      for (genvar p = 0; p < 32; p++) begin : g_byte
        assign write_byte[k][s][p] = piece_valid[k] && reset_n && piece_mask[k][p]
                                     && (below_rot[k][p] ? next_open[k][s] : this_open[k][s]);
        assign write_data[k][s][8*p +: 8] = piece_data[k][8*p +: 8] & {8{write_byte[k][s][p]}};
      end
    end
  end

  // Oldest open word
  logic        section_active;
  logic [30:0] section_count;
  logic        section_last;
  logic [31:0] section_keep;
  logic [1:0]  section_user;
  logic        section_start;
  logic        lane_word;
  logic        word_last;
  logic [31:0] word_keep;
  logic [31:0] head_arrived;
  logic        head_complete;
  logic        output_free;
  logic        offsets_item;
  logic        send_lane;
  logic        send_offsets;
  logic        end_chunk;
  logic        send;

  logic         out_valid;
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic         out_last;
  logic [1:0]   out_user;
  logic         out_first;
  logic         egress_ready;
  logic         egress_busy;

  assign section_start = !section_active && item_valid && item_kind == 2'd1;
  assign lane_word = section_active || section_start;
  assign word_last = section_active ? section_last : item_last;
  assign word_keep = !word_last ? '1 : section_active ? section_keep : item_keep;
  assign head_arrived = window_arrived[head];
  assign head_complete = &(head_arrived | ~word_keep);
  assign output_free = !out_valid || egress_ready;

  assign send_lane = lane_word && head_complete && output_free;
  assign offsets_item = !section_active && item_valid && item_kind == 2'd0;
  assign send_offsets = offsets_item && output_free;
  assign end_chunk = !section_active && item_valid && item_kind[1] && !out_valid && !egress_busy;
  assign send = send_lane || send_offsets;
  assign item_pop = send_offsets || send_lane && section_start || end_chunk;

  // Window update
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 2'd0;
    end else if (send) begin
      head <= head + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_high_below <= 7'h7f;
    end else if (slot_clear[0]) begin
      open_high_below <= open_high[0];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic         window_clear;
    logic [255:0] merged_data;
    logic [31:0]  merged_arrived;

    assign slot_clear[s] = send && head == 2'(s);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        open_high[s] <= 7'd0;
        open_high_up[s] <= 7'd1;
      end else if (slot_clear[s]) begin
        open_high[s] <= open_high_up[s];
        open_high_up[s] <= open_high_up[s] + 7'd1;
      end
    end

    // The reset clears the window through the slot clear, and the byte writes are held off
    // meanwhile. A reset term of its own would be a second tree to all 1,152 window flops.
    assign window_clear = slot_clear[s] || !reset_n;
    assign merged_arrived = (window_clear ? 32'd0 : window_arrived[s])
                            | write_byte[0][s] | write_byte[1][s] | write_byte[2][s] | write_byte[3][s];
    assign merged_data = (window_clear ? 256'd0 : window_data[s])
                         | write_data[0][s] | write_data[1][s] | write_data[2][s] | write_data[3][s];

    always_ff @(posedge clk) begin
      window_arrived[s] <= merged_arrived;
      window_data[s] <= merged_data;
    end
  end

  // Lane section state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      section_active <= 1'b0;
      section_count <= 31'd0;
      section_last <= 1'b0;
      section_keep <= 32'd0;
      section_user <= 2'd0;
    end else if (send_lane) begin
      if (section_start) begin
        section_active <= !item_last;
        section_count <= item_data[30:0];
        section_last <= item_double;
        section_keep <= item_keep;
        section_user <= item_data[41:40];
      end else begin
        section_active <= !section_last;
        section_count <= section_count - 31'd1;
        section_last <= section_count == 31'd2;
      end
    end
  end

  // Merge output register
  // The fields load whenever the register is free, whether or not a word is sent, so that the
  // late send decision drives only the valid bit. The egress ignores them while the valid is low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_keep <= 32'd0;
      out_last <= 1'b0;
      out_user <= 2'd0;
      out_first <= 1'b0;
    end else if (output_free) begin
      out_valid <= send;
      out_keep <= offsets_item ? item_keep : word_keep;
      out_last <= word_last;
      out_user <= offsets_item ? 2'd1 : section_active ? section_user : item_data[41:40];
      out_first <= section_start;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      out_data <= offsets_item ? item_data : window_data[head];
    end
  end

  // Chunk complete
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chunk_done <= 1'b0;
    end else begin
      chunk_done <= end_chunk;
    end
  end

  // Egress register slice
  top_egress u_egress (
    .clk           (clk),
    .rst_n         (reset_n),
    .early_rst_n   (early_rst_n),
    .in_valid      (out_valid),
    .in_data       (out_data),
    .in_keep       (out_keep),
    .in_last       (out_last),
    .in_user       (out_user),
    .in_first      (out_first),
    .in_ready      (egress_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .busy          (egress_busy),
    .beat          (beat),
    .first_shown   (first_shown)
  );

endmodule
