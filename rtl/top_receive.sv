// Merge receive buffer for one lane. A piece from the lane lands in the input register and is
// offered to the window in the same cycle when the buffer is empty, otherwise it waits in one of
// four rows. Each piece that leaves returns one credit to the lane, and four credits are sent
// after reset, which cover the four-cycle loop through the lane's output register. Every piece
// carries two flags that tell whether its words tag and tag + 1 are open in the window. They are
// found as the piece arrives and follow the window's slot clears, so the merge's take decision
// and byte enables start from flops.

module top_receive (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [31:0]  word_mask,
  input  logic [8:0]   word_tag,
  input  logic [4:0]   word_rot,
  output logic         credit_word,

  input  logic [3:0][6:0] open_high,
  input  logic [3:0][6:0] open_high_up,
  input  logic [6:0]      open_high_below,
  input  logic [3:0]      slot_clear,

  output logic         piece_valid,
  output logic [255:0] piece_data,
  output logic [31:0]  piece_mask,
  output logic [1:0]   piece_slot,
  output logic [4:0]   piece_rot,
  output logic         piece_this,
  output logic         piece_next,
  output logic         piece_this_open,
  output logic         piece_next_open,
  input  logic         piece_taken
);

  localparam int Depth = 4;
  localparam int PointerWidth = $clog2(Depth);
  localparam int CountWidth = $clog2(Depth + 1);

  // Window words for tag + 1
  // A piece's following word lies in the next slot. Its bits 8:2 equal the tag's, except for a
  // tag in slot 3, whose following word is compared as slot 0's word less one.
  logic [3:0][6:0] next_high;
  logic [3:0][6:0] next_high_up;

  assign next_high[0] = open_high_below;
  assign next_high_up[0] = open_high[0];
  assign next_high[3:1] = open_high[3:1];
  assign next_high_up[3:1] = open_high_up[3:1];

  // Open flags of an arriving piece, as they will be in the next cycle
  // Each slot is compared on its own, so that the late slot clears come in at the last gates.
  logic [3:0] arrive_this_now;
  logic [3:0] arrive_this_up;
  logic [3:0] arrive_next_now;
  logic [3:0] arrive_next_up;
  logic       arrive_this_open;
  logic       arrive_next_open;

  for (genvar s = 0; s < 4; s++) begin : g_arrive
    assign arrive_this_now[s] = word_tag[1:0] == 2'(s) && word_tag[8:2] == open_high[s];
    assign arrive_this_up[s] = word_tag[1:0] == 2'(s) && word_tag[8:2] == open_high_up[s];
    assign arrive_next_now[s] = word_tag[1:0] == 2'(s - 1) && word_tag[8:2] == next_high[s];
    assign arrive_next_up[s] = word_tag[1:0] == 2'(s - 1) && word_tag[8:2] == next_high_up[s];
  end

  assign arrive_this_open = |(arrive_this_now & ~slot_clear) || |(arrive_this_up & slot_clear);
  assign arrive_next_open = |(arrive_next_now & ~slot_clear) || |(arrive_next_up & slot_clear);

  // Merge input register
  logic         in_valid;
  logic [255:0] in_data;
  logic [31:0]  in_mask;
  logic [8:0]   in_tag;
  logic [4:0]   in_rot;
  logic         in_this_open;
  logic         in_next_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= word_valid;
    end
    in_data <= word_data;
    in_mask <= word_mask;
    in_tag <= word_tag;
    in_rot <= word_rot;
    in_this_open <= arrive_this_open;
    in_next_open <= arrive_next_open;
  end

  // Open flags of the input register, as they will be in the next cycle
  logic [1:0] in_this_slot;
  logic [1:0] in_next_slot;
  logic       in_this_kept;
  logic       in_next_kept;

  assign in_this_slot = in_tag[1:0];
  assign in_next_slot = in_tag[1:0] + 2'd1;
  assign in_this_kept = slot_clear[in_this_slot] ? in_tag[8:2] == open_high_up[in_this_slot] : in_this_open;
  assign in_next_kept = slot_clear[in_next_slot] ? in_tag[8:2] == next_high_up[in_next_slot] : in_next_open;

  // Bytes below the rotation belong to the following word
  logic [31:0] in_below;
  logic        in_this;
  logic        in_next;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      in_below[p] = p < in_rot;
    end
  end

  assign in_this = |(in_mask & ~in_below);
  assign in_next = |(in_mask & in_below);

  // Buffer pointers
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [CountWidth-1:0]   count;
  logic                    empty;
  logic                    push;
  logic                    pop;

  assign empty = count == '0;
  assign push = in_valid && !(empty && piece_taken);
  assign pop = !empty && piece_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == PointerWidth'(Depth - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == PointerWidth'(Depth - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + CountWidth'(push) - CountWidth'(pop);
    end
  end

  // Buffer rows
  // A row is loaded whenever a piece is in the input register, even one that bypasses the
  // buffer. The row at the write pointer is free then, and the gate enable stays off the
  // window's late take decision.
  logic [303:0] row [Depth];
  logic [Depth-1:0] row_this_open;
  logic [Depth-1:0] row_next_open;

  for (genvar r = 0; r < Depth; r++) begin : g_row
    logic         row_clk;
    logic [303:0] stored;
    logic [8:0]   stored_tag;
    logic [1:0]   this_slot;
    logic [1:0]   next_slot;
    logic         this_kept;
    logic         next_kept;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid && write_pointer == PointerWidth'(r)),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= {in_next, in_this, in_rot, in_tag, in_mask, in_data};
    end

    assign row[r] = stored;

    // Open flags, loaded with the row and following the slot clears
    assign stored_tag = stored[296:288];
    assign this_slot = stored_tag[1:0];
    assign next_slot = stored_tag[1:0] + 2'd1;
    assign this_kept = slot_clear[this_slot] ? stored_tag[8:2] == open_high_up[this_slot] : row_this_open[r];
    assign next_kept = slot_clear[next_slot] ? stored_tag[8:2] == next_high_up[next_slot] : row_next_open[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_this_open[r] <= 1'b0;
        row_next_open[r] <= 1'b0;
      end else if (in_valid && write_pointer == PointerWidth'(r)) begin
        row_this_open[r] <= in_this_kept;
        row_next_open[r] <= in_next_kept;
      end else begin
        row_this_open[r] <= this_kept;
        row_next_open[r] <= next_kept;
      end
    end
  end

  // Oldest piece
  logic [294:0] head_row;

  assign head_row = empty ? {in_next, in_this, in_rot, in_mask, in_data}
                          : {row[read_pointer][303:297], row[read_pointer][287:0]};
  assign piece_valid = !empty || in_valid;
  assign {piece_next, piece_this, piece_rot, piece_mask, piece_data} = head_row;
  assign piece_slot = empty ? in_tag[1:0] : row[read_pointer][289:288];
  assign piece_this_open = empty ? in_this_open : row_this_open[read_pointer];
  assign piece_next_open = empty ? in_next_open : row_next_open[read_pointer];

  // Credits to the lane
  logic [CountWidth-1:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= CountWidth'(Depth);
      credit_word <= 1'b0;
    end else begin
      credit_word <= piece_taken || credits_owed != '0;
      if (credits_owed != '0 && !piece_taken) begin
        credits_owed <= credits_owed - 1'b1;
      end
    end
  end

  // Four pieces at most are in flight from the lane
  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (count != CountWidth'(Depth));
    end
  end

endmodule
