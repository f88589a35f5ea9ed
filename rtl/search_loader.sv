// Loader of the index banks and keeper of the chunk queue. Items from the ingress pass the input
// register and wait in a three-entry write buffer; the input register holds its item while the
// buffer is full, which the four loader credits allow. A bank A beat takes two cycles, one for
// each of its rows, and every other item one. A credit pulse leaves for each item finished.

module search_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_valid,
  input  logic [1:0]   load_kind,
  input  logic [255:0] load_data,
  output logic         credit_load,
  output logic         write_a,
  output logic [3:0]   write_b,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data,
  input  logic         pop,
  output logic         head_valid,
  output logic         head_indexed,
  output logic         head_data_done,
  output logic         head_encoding,
  output logic [1:0]   head_width,
  output logic [31:0]  head_offset,
  output logic [31:0]  head_length,
  output logic [11:0]  head_count,
  output logic         head_bank,
  output logic [1:0]   head_half,
  output logic [1:0]   head_format
);

  // Input register
  logic         in_valid;
  logic [1:0]   in_kind;
  logic [255:0] in_data;
  logic         in_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= load_valid | in_hold;
    end
  end

  // Payload only changes with a new item, so a held item stays put
  always_ff @(posedge clk) begin
    if (load_valid) begin
      in_kind <= load_kind;
      in_data <= load_data;
    end
  end

  // Write buffer
  logic [1:0]   buffer_kind [3];
  logic [255:0] buffer_data [3];
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [1:0]   buffer_count;
  logic         buffer_empty;
  logic         push;
  logic         pop_buffer;
  logic [2:0]   entry_clock;

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic [1:0]   kind;
    logic [255:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_pointer == 2'(e)),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      kind <= in_kind;
      data <= in_data;
    end

    assign buffer_kind[e] = kind;
    assign buffer_data[e] = data;
  end

  assign buffer_empty = buffer_count == 2'd0;

  // Head item
  logic         item_valid;
  logic [1:0]   item_kind;
  logic [255:0] item_data;
  logic         second_row;
  logic         item_done;
  logic         take_input;

  assign item_valid = !buffer_empty || in_valid;
  assign item_kind = buffer_empty ? in_kind : buffer_kind[read_pointer];
  assign item_data = buffer_empty ? in_data : buffer_data[read_pointer];

  // Chunk queue
  logic [1:0]        queue_valid;
  logic [1:0]        queue_indexed;
  logic [1:0]        queue_data_done;
  logic        head;
  logic        tail;
  logic        new_entry;
  logic        done_entry;

  // The descriptor fields are packed arrays, because synthesis would take unpacked ones for a
  // memory and move the head registers below back to the head pointer, as its read address
  logic [1:0]        queue_encoding;
  logic [1:0][1:0]   queue_width;
  logic [1:0][31:0]  queue_offset;
  logic [1:0][31:0]  queue_length;
  logic [1:0][11:0]  queue_count;
  logic [1:0]        queue_bank;
  logic [1:0][1:0]   queue_half;
  logic [1:0][1:0]   queue_format;

  assign new_entry = queue_valid[head] ? !head : head;

  // Beat decode for the chunk being loaded
  logic       beat_item;
  logic       tail_bank_a;
  logic [8:0] beat;
  logic [9:0] beats_needed;
  logic [9:0] beats_needed_new;

  assign beat_item = item_valid && item_kind == 2'd0;
  assign tail_bank_a = !queue_bank[tail];
  assign item_done = item_valid && (item_kind != 2'd0 || !tail_bank_a || second_row);
  assign take_input = buffer_empty && in_valid && item_done;
  assign pop_buffer = !buffer_empty && item_done;
  assign push = in_valid && !take_input && (buffer_count != 2'd3 || pop_buffer);
  assign in_hold = in_valid && !take_input && !push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      buffer_count <= 2'd0;
      second_row <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop_buffer) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 2'(push) - 2'(pop_buffer);
      second_row <= beat_item && tail_bank_a && !second_row;
    end
  end

  // Bank writes
  assign write_a = beat_item && tail_bank_a;
  assign write_b[0] = beat_item && !tail_bank_a && (!queue_encoding[tail] || !beat[0]);
  assign write_b[1] = write_b[0];
  assign write_b[2] = beat_item && !tail_bank_a && queue_encoding[tail] && beat[0];
  assign write_b[3] = write_b[2];

  always_comb begin
    if (tail_bank_a) begin
      write_addr = {beat[6:0], second_row};
    end else if (queue_encoding[tail]) begin
      write_addr = beat[8:1];
    end else begin
      write_addr = beat[7:0];
    end
  end

  assign write_data[127:0] = write_a && second_row ? item_data[255:128] : item_data[127:0];
  assign write_data[255:128] = item_data[255:128];

  // Beats of the new descriptor
  assign beats_needed_new = item_data[0] ? 10'((item_data[107:96] + 12'd3) >> 2) : 10'((item_data[107:96] + 12'd7) >> 3);

  // Chunk queue update
  logic descriptor;
  logic beat_written;
  logic data_done;

  assign descriptor = item_done && item_kind == 2'd1;
  assign beat_written = item_done && item_kind == 2'd0;
  assign data_done = item_done && item_kind == 2'd2;

  // Entry flags
  logic [1:0] valid_next;
  logic [1:0] indexed_next;
  logic [1:0] data_done_next;

  always_comb begin
    valid_next = queue_valid;
    indexed_next = queue_indexed;
    data_done_next = queue_data_done;
    if (pop) begin
      valid_next[head] = 1'b0;
    end
    if (descriptor) begin
      valid_next[new_entry] = 1'b1;
      indexed_next[new_entry] = beats_needed_new == 10'd0;
      data_done_next[new_entry] = 1'b0;
    end
    if (beat_written && 10'(beat) + 10'd1 == beats_needed) begin
      indexed_next[tail] = 1'b1;
    end
    if (data_done) begin
      data_done_next[done_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
      done_entry <= 1'b0;
      beat <= 9'd0;
      beats_needed <= 10'd0;
      for (int e = 0; e < 2; e++) begin
        queue_valid[e] <= 1'b0;
        queue_indexed[e] <= 1'b0;
        queue_data_done[e] <= 1'b0;
      end
    end else begin
      queue_valid <= valid_next;
      queue_indexed <= indexed_next;
      queue_data_done <= data_done_next;
      if (pop) begin
        head <= !head;
      end
      if (descriptor) begin
        tail <= new_entry;
        beat <= 9'd0;
        beats_needed <= beats_needed_new;
      end
      if (beat_written) begin
        beat <= beat + 9'd1;
      end
      if (data_done) begin
        done_entry <= !done_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor) begin
      queue_encoding[new_entry] <= item_data[0];
      queue_width[new_entry] <= item_data[5:4];
      queue_offset[new_entry] <= item_data[63:32];
      queue_length[new_entry] <= item_data[95:64];
      queue_count[new_entry] <= item_data[107:96];
      queue_bank[new_entry] <= item_data[144];
      queue_half[new_entry] <= item_data[146:145];
      queue_format[new_entry] <= item_data[161:160];
    end
  end

  // Head entry, kept in registers of its own, because the head pointer would otherwise select
  // some ninety fields in front of the lookup and the walker
  logic head_next;

  assign head_next = pop ? !head : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_indexed <= 1'b0;
      head_data_done <= 1'b0;
    end else begin
      head_valid <= valid_next[head_next];
      head_indexed <= indexed_next[head_next];
      head_data_done <= data_done_next[head_next];
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor && new_entry == head_next) begin
      head_encoding <= item_data[0];
      head_width <= item_data[5:4];
      head_offset <= item_data[63:32];
      head_length <= item_data[95:64];
      head_count <= item_data[107:96];
      head_bank <= item_data[144];
      head_half <= item_data[146:145];
      head_format <= item_data[161:160];
    end else begin
      head_encoding <= queue_encoding[head_next];
      head_width <= queue_width[head_next];
      head_offset <= queue_offset[head_next];
      head_length <= queue_length[head_next];
      head_count <= queue_count[head_next];
      head_bank <= queue_bank[head_next];
      head_half <= queue_half[head_next];
      head_format <= queue_format[head_next];
    end
  end

  // Credits, four after reset
  logic [2:0] initial_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= 3'd4;
      credit_load <= 1'b0;
    end else begin
      if (initial_credits != 3'd0) begin
        initial_credits <= initial_credits - 3'd1;
      end
      credit_load <= initial_credits != 3'd0 || item_done;
    end
  end

  // The ingress never sends while the input register holds an item
  always_ff @(posedge clk) begin
    if (rst_n && in_hold) begin
      assert (!load_valid);
    end
  end

  // A descriptor arrives only once the chunk that used its bank has left the block, and the search
  // partition pops a chunk before the merge can complete it, so one queue entry is free
  always_ff @(posedge clk) begin
    if (rst_n && descriptor) begin
      assert (queue_valid != 2'b11);
    end
  end

endmodule
