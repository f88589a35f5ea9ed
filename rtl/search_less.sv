// Unsigned a < b as the carry out of b + ~a, by the top carry column of a Kogge-Stone network

module search_less (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        less
);

  // The tree levels are kept, because synthesis otherwise folds the tree into a ripple of
  // majority cells to save area. It sees the full cycle here, not the macro read in front.
  logic [31:0] generate0;
  logic [31:0] propagate0;
  (* keep *) logic [15:0] generate1;
  (* keep *) logic [15:0] propagate1;
  (* keep *) logic [7:0]  generate2;
  (* keep *) logic [7:0]  propagate2;
  (* keep *) logic [3:0]  generate3;
  (* keep *) logic [3:0]  propagate3;
  (* keep *) logic [1:0]  generate4;
  (* keep *) logic        propagate4;

  // Bit terms. An OR serves as the propagate term, because only the carry is wanted.
  assign generate0 = b & ~a;
  assign propagate0 = b | ~a;

  // Pair merge, high half first
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      generate1[i] = generate0[2*i+1] | (propagate0[2*i+1] & generate0[2*i]);
      propagate1[i] = propagate0[2*i+1] & propagate0[2*i];
    end
    for (int i = 0; i < 8; i++) begin
      generate2[i] = generate1[2*i+1] | (propagate1[2*i+1] & generate1[2*i]);
      propagate2[i] = propagate1[2*i+1] & propagate1[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      generate3[i] = generate2[2*i+1] | (propagate2[2*i+1] & generate2[2*i]);
      propagate3[i] = propagate2[2*i+1] & propagate2[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      generate4[i] = generate3[2*i+1] | (propagate3[2*i+1] & generate3[2*i]);
    end
    propagate4 = propagate3[3] & propagate3[2];
  end

  assign less = generate4[1] | (propagate4 & generate4[0]);

endmodule
