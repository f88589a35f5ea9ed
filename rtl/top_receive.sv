// Merge receive buffer for one lane. A piece from the lane lands in the input register and is
// offered to the window in the same cycle when the buffer is empty, otherwise it waits in one of
// six rows. Each piece that leaves returns one credit to the lane, and six credits are sent after
// reset.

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

  output logic         piece_valid,
  output logic [255:0] piece_data,
  output logic [31:0]  piece_mask,
  output logic [8:0]   piece_tag,
  output logic [4:0]   piece_rot,
  output logic         piece_this,
  output logic         piece_next,
  input  logic         piece_taken
);

  localparam int Depth = 6;

  // Merge input register
  logic         in_valid;
  logic [255:0] in_data;
  logic [31:0]  in_mask;
  logic [8:0]   in_tag;
  logic [4:0]   in_rot;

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
  end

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
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] count;
  logic       empty;
  logic       push;
  logic       pop;

  assign empty = count == 3'd0;
  assign push = in_valid && !(empty && piece_taken);
  assign pop = !empty && piece_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 3'(Depth - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 3'(Depth - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Buffer rows
  // A row is loaded whenever a piece is in the input register, even one that bypasses the
  // buffer. The row at the write pointer is free then, and the gate enable stays off the
  // window's late take decision.
  logic [303:0] row [Depth];

  for (genvar r = 0; r < Depth; r++) begin : g_row
    logic         row_clk;
    logic [303:0] stored;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid && write_pointer == 3'(r)),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= {in_next, in_this, in_rot, in_tag, in_mask, in_data};
    end

    assign row[r] = stored;
  end

  // Oldest piece
  logic [303:0] head_row;

  assign head_row = empty ? {in_next, in_this, in_rot, in_tag, in_mask, in_data} : row[read_pointer];
  assign piece_valid = !empty || in_valid;
  assign {piece_next, piece_this, piece_rot, piece_tag, piece_mask, piece_data} = head_row;

  // Credits to the lane
  logic [2:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 3'(Depth);
      credit_word <= 1'b0;
    end else begin
      credit_word <= piece_taken || credits_owed != 3'd0;
      if (credits_owed != 3'd0 && !piece_taken) begin
        credits_owed <= credits_owed - 3'd1;
      end
    end
  end

  // Six pieces at most are in flight from the lane
  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (count != 3'(Depth));
    end
  end

endmodule
