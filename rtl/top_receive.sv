// Merge receive buffer for one lane. A piece from the lane lands in the input register and is
// offered to the window in the same cycle when the buffer is empty, otherwise it waits in one of
// four rows. Each piece that leaves returns one credit to the lane, and four credits are sent
// after reset, which cover the four-cycle loop through the lane's output register.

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

  localparam int Depth = 4;
  localparam int PointerWidth = $clog2(Depth);
  localparam int CountWidth = $clog2(Depth + 1);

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

  for (genvar r = 0; r < Depth; r++) begin : g_row
    logic         row_clk;
    logic [303:0] stored;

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
  end

  // Oldest piece
  logic [303:0] head_row;

  assign head_row = empty ? {in_next, in_this, in_rot, in_tag, in_mask, in_data} : row[read_pointer];
  assign piece_valid = !empty || in_valid;
  assign {piece_next, piece_this, piece_rot, piece_tag, piece_mask, piece_data} = head_row;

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
