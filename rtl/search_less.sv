// Unsigned 32-bit a < b as a radix-2 tree, the last column of a Kogge-Stone network

module search_less (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        less
);

  logic [31:0] less0;
  logic [31:0] equal0;
  logic [15:0] less1;
  logic [15:0] equal1;
  logic [7:0]  less2;
  logic [7:0]  equal2;
  logic [3:0]  less3;
  logic [3:0]  equal3;
  logic [1:0]  less4;
  logic        equal4;

  // Bit compare
  assign less0 = ~a & b;
  assign equal0 = ~(a ^ b);

  // Pair merge, high half first
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      less1[i] = less0[2*i+1] | (equal0[2*i+1] & less0[2*i]);
      equal1[i] = equal0[2*i+1] & equal0[2*i];
    end
    for (int i = 0; i < 8; i++) begin
      less2[i] = less1[2*i+1] | (equal1[2*i+1] & less1[2*i]);
      equal2[i] = equal1[2*i+1] & equal1[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      less3[i] = less2[2*i+1] | (equal2[2*i+1] & less2[2*i]);
      equal3[i] = equal2[2*i+1] & equal2[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      less4[i] = less3[2*i+1] | (equal3[2*i+1] & less3[2*i]);
    end
    equal4 = equal3[3] & equal3[2];
  end

  assign less = less4[1] | (equal4 & less4[0]);

endmodule
