// Gather queue and lane output register. A piece leaves when the lane holds a word credit. It
// goes straight from the aligner to the output register when the queue is empty, and into the
// queue otherwise, so pieces leave in request order. A credit that arrives in a cycle can be
// spent in that cycle.

module lane_gather_queue #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         piece_valid,
  input  logic [255:0] piece_data,
  input  logic [31:0]  piece_mask,
  input  logic [8:0]   piece_tag,
  input  logic [4:0]   piece_rot,
  input  logic         credit_word,
  output logic         sending,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [31:0]  word_mask,
  output logic [8:0]   word_tag,
  output logic [4:0]   word_rot
);

  localparam int PointerWidth = $clog2(DEPTH);
  localparam int CountWidth = $clog2(DEPTH + 1);
  localparam int PieceWidth = 302;

  logic [PointerWidth-1:0] read_pointer;
  logic [PointerWidth-1:0] write_pointer;
  logic [CountWidth-1:0]   count;
  logic [3:0]              word_credits;
  logic                    empty;
  logic                    can_send;
  logic                    push;
  logic                    pop;
  logic [PieceWidth-1:0]   piece;
  logic [PieceWidth-1:0]   head;
  logic [DEPTH-1:0]        load;
  logic [DEPTH-1:0]        entry_clk;
  logic [PieceWidth-1:0]   entry [DEPTH];

  assign piece = {piece_tag, piece_rot, piece_mask, piece_data};
  assign head = entry[read_pointer];

  // Send and queue decisions
  assign empty = count == '0;
  assign can_send = word_credits != 4'd0 || credit_word;
  assign sending = can_send && (piece_valid || !empty);
  assign pop = can_send && !empty;
  assign push = piece_valid && !(can_send && empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      word_credits <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == PointerWidth'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == PointerWidth'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + CountWidth'(push) - CountWidth'(pop);
      word_credits <= word_credits + 4'(credit_word) - 4'(sending);
    end
  end

  // Entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign load[i] = push && write_pointer == PointerWidth'(i);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load[i]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [PieceWidth-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= piece;
    end

    assign entry[i] = stored;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= sending;
    end
    {word_tag, word_rot, word_mask, word_data} <= empty ? piece : head;
  end

endmodule
