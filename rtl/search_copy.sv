// Second pass of the list scanner. We take the lists of the slice one a cycle from a buffer of two
// rows, add up their byte sizes again for the destination byte of each, and issue the requests
// for the data words that a list touches, four words a cycle with one to each lane. The first two
// rows of the slice are taken from the first pass as it reads them, so this pass can start before
// the first pass has finished; it reads further rows itself once the first pass is done. The pass
// ends once it has taken every byte of the child section, whose length the first pass gives with
// its last offsets word: the lists after the last byte are empty, and the merge may complete the
// chunk, free its bank and take the next one before this pass could reach them.

module search_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         go,
  input  logic [10:0]  first_list,
  input  logic [11:0]  length,
  input  logic [1:0]   width,
  input  logic [1:0]   half,
  input  logic [8:0]   first_tag,
  input  logic [3:0]   lane_ready,
  input  logic [511:0] pair_row,
  input  logic         shared_row,
  input  logic         port_free,
  input  logic         section_known,
  input  logic [27:0]  section_length,
  output logic         read_enable,
  output logic [7:0]   read_row,
  output logic [3:0]   request_valid,
  output logic [31:0]  request_row,
  output logic [35:0]  request_tag,
  output logic [4:0]   request_rot,
  output logic [19:0]  request_src_lo,
  output logic [23:0]  request_src_hi,
  output logic         done
);

  // Pairs as byte ranges: source byte, size less one, and empty
  logic [14:0] arriving_source [8];
  logic [14:0] arriving_less [8];
  logic [7:0]  arriving_empty;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      logic [15:0] bytes;
      bytes = pair_row[64*t + 32 +: 16] << width;
      arriving_source[t] = 15'(pair_row[64*t +: 16] << width);
      arriving_less[t] = 15'(bytes - 16'd1);
      arriving_empty[t] = bytes == 16'd0;
    end
  end

  // Row buffer, current row and next row
  logic [14:0] row_source [2][8];
  logic [14:0] row_less [2][8];
  logic [7:0]  row_empty [2];
  logic        current_valid;
  logic        next_valid;
  logic        arrive;
  logic        own_read;
  logic [1:0]  shared_rows;
  logic [7:0]  next_row;
  logic [2:0]  position;
  logic [11:0] lists_left;
  logic        pop_row;
  logic        length_known;
  logic [27:0] length_bytes;
  logic [27:0] taken_bytes;
  logic        all_taken;
  logic        lists_open;

  // Every byte of the section taken, a cycle after the last list that carries one. In that cycle
  // the pass may take one more list, which is empty, and read one more row; the chunk cannot
  // complete before the requests of the list just taken have been answered.
  assign lists_open = lists_left != 12'd0 && !all_taken;

  assign arrive = shared_row || own_read;
  assign read_enable = go && port_free && shared_rows == 2'd2 && !own_read && !(current_valid && next_valid) && lists_open;
  assign read_row = next_row;

  // List fetch
  logic [14:0] source;
  logic [14:0] size_less;
  logic        empty;
  logic [13:0] destination;
  logic        list_ready;
  logic        accept;
  logic        take;

  assign source = row_source[0][position];
  assign size_less = row_less[0][position];
  assign empty = row_empty[0][position];
  assign list_ready = current_valid && lists_open;
  assign take = list_ready && accept;
  assign pop_row = take && position == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      own_read <= 1'b0;
      shared_rows <= 2'd0;
      next_row <= 8'd0;
      position <= 3'd0;
      lists_left <= 12'd0;
      destination <= 14'd0;
      length_known <= 1'b0;
      length_bytes <= 28'd0;
      taken_bytes <= 28'd0;
      all_taken <= 1'b0;
    end else if (start) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      own_read <= 1'b0;
      shared_rows <= 2'd0;
      next_row <= first_list[10:3] + 8'd2;
      position <= first_list[2:0];
      lists_left <= length;
      destination <= 14'd0;
      length_known <= 1'b0;
      taken_bytes <= 28'd0;
      all_taken <= 1'b0;
    end else begin
      if (section_known) begin
        length_known <= 1'b1;
        length_bytes <= section_length;
      end
      all_taken <= length_known && taken_bytes == length_bytes;
      own_read <= read_enable;
      if (read_enable) begin
        next_row <= next_row + 8'd1;
      end
      if (shared_row) begin
        shared_rows <= shared_rows + 2'd1;
      end
      if (take) begin
        position <= position + 3'd1;
        lists_left <= lists_left - 12'd1;
        destination <= destination + size_less[13:0] + 14'd1;
        if (!empty) begin
          taken_bytes <= taken_bytes + 28'(size_less) + 28'd1;
        end
      end
      if (pop_row) begin
        current_valid <= next_valid || arrive;
        next_valid <= next_valid && arrive;
      end else if (arrive) begin
        current_valid <= 1'b1;
        next_valid <= current_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (pop_row && next_valid) begin
        row_source[0][i] <= row_source[1][i];
        row_less[0][i] <= row_less[1][i];
      end
      if ((pop_row && !next_valid && arrive) || (!pop_row && arrive && !current_valid)) begin
        row_source[0][i] <= arriving_source[i];
        row_less[0][i] <= arriving_less[i];
      end
      if ((pop_row && next_valid && arrive) || (!pop_row && arrive && current_valid)) begin
        row_source[1][i] <= arriving_source[i];
        row_less[1][i] <= arriving_less[i];
      end
    end

    if (pop_row && next_valid) begin
      row_empty[0] <= row_empty[1];
    end
    if ((pop_row && !next_valid && arrive) || (!pop_row && arrive && !current_valid)) begin
      row_empty[0] <= arriving_empty;
    end
    if ((pop_row && next_valid && arrive) || (!pop_row && arrive && current_valid)) begin
      row_empty[1] <= arriving_empty;
    end
  end

  // List register: current data word, words left after it, the byte range ends and the tag
  logic       list_valid;
  logic [9:0] word;
  logic [9:0] words_after;
  logic [4:0] source_lo;
  logic [5:0] source_hi;
  logic [4:0] rotation;
  logic [8:0] tag;
  logic       first_word;
  logic [14:0] last_byte;
  logic [8:0]  tag_base;
  logic        tag_borrow;

  // Output word of the data word's first byte, relative to the section, floored
  assign last_byte = 15'(source[4:0]) + size_less;
  assign tag_base = first_tag + destination[13:5];
  assign tag_borrow = destination[4:0] < source[4:0];

  // Whether the list's first group is also its last, formed beside the sum rather than from it
  logic low_carry;
  logic single_group;

  assign low_carry = 6'(source[4:0]) + 6'(size_less[4:0]) >= 6'd32;
  assign single_group = size_less[14:7] == 8'd0 && !(size_less[6:5] == 2'b11 && low_carry);

  // Group of up to four words, one a lane. The last group is flagged by a register of its own
  // (words_after[9:2] == 0), since it starts the row buffer's wide enables.
  logic       last_group;
  logic [1:0] slot [4];
  logic [3:0] needed;
  logic       fire;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [7:0] lane_quad;

    assign slot[l] = 2'(l) - word[1:0];
    assign needed[l] = list_valid && (!last_group || slot[l] <= words_after[1:0]);
    assign lane_quad = 8'((word + 10'(slot[l])) >> 2);
    assign request_row[8*l +: 8] = {half == 2'd1 || lane_quad[7], lane_quad[6:0]};
    assign request_tag[9*l +: 9] = tag + 9'(slot[l]);
    assign request_src_lo[5*l +: 5] = first_word && slot[l] == 2'd0 ? source_lo : 5'd0;
    assign request_src_hi[6*l +: 6] = last_group && slot[l] == words_after[1:0] ? source_hi : 6'd32;
  end

  assign fire = list_valid && go && (needed & ~lane_ready) == 4'd0;
  assign accept = !list_valid || (fire && last_group);
  assign request_valid = fire ? needed : 4'd0;
  assign request_rot = rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      word <= 10'd0;
      words_after <= 10'd0;
      last_group <= 1'b1;
      tag <= 9'd0;
      first_word <= 1'b0;
    end else if (start) begin
      list_valid <= 1'b0;
    end else if (accept) begin
      list_valid <= take && !empty;
      word <= source[14:5];
      words_after <= last_byte[14:5];
      last_group <= single_group;
      tag <= tag_borrow ? tag_base - 9'd1 : tag_base;
      first_word <= 1'b1;
    end else if (fire) begin
      word <= word + 10'd4;
      words_after <= words_after - 10'd4;
      last_group <= words_after[9:2] == 8'd1;
      tag <= tag + 9'd4;
      first_word <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      source_lo <= source[4:0];
      source_hi <= 6'(last_byte[4:0]) + 6'd1;
      rotation <= destination[4:0] - source[4:0];
    end
  end

  assign done = !lists_open && !list_valid;

endmodule
