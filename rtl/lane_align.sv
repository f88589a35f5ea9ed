// Read register and the two alignment stages of the lane. The first stage rotates the row
// left by the select amount, byte p taking source byte p - amount. The second stage builds the
// five w-byte values, each spread over eight bytes, and gives every replicate byte the value
// that its select names. Bytes outside the mask are sent as 0, because the merge ORs pieces
// into the open words.

module lane_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] macro_data,
  input  logic         select_valid,
  input  logic [8:0]   select_tag,
  input  logic         select_rotate,
  input  logic [4:0]   select_rot,
  input  logic [4:0]   select_amount,
  input  logic [1:0]   select_width,
  input  logic [95:0]  select_value,
  input  logic [31:0]  select_mask,
  output logic         piece_valid,
  output logic [255:0] piece_data,
  output logic [31:0]  piece_mask,
  output logic [8:0]   piece_tag,
  output logic [4:0]   piece_rot
);

  // Read register
  logic [255:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // First alignment stage
  logic [255:0] rotate_by_1;
  logic [255:0] rotate_by_2;
  logic [255:0] rotate_by_4;
  logic [255:0] rotate_by_8;
  logic [255:0] rotated;

  assign rotate_by_1 = select_amount[0] ? {read_data[247:0], read_data[255:248]} : read_data;
  assign rotate_by_2 = select_amount[1] ? {rotate_by_1[239:0], rotate_by_1[255:240]} : rotate_by_1;
  assign rotate_by_4 = select_amount[2] ? {rotate_by_2[223:0], rotate_by_2[255:224]} : rotate_by_2;
  assign rotate_by_8 = select_amount[3] ? {rotate_by_4[191:0], rotate_by_4[255:192]} : rotate_by_4;
  assign rotated = select_amount[4] ? {rotate_by_8[127:0], rotate_by_8[255:128]} : rotate_by_8;

  logic         first_valid;
  logic [255:0] first_data;
  logic [31:0]  first_mask;
  logic [8:0]   first_tag;
  logic         first_rotate;
  logic [4:0]   first_rot;
  logic [1:0]   first_width;
  logic [95:0]  first_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= select_valid;
    end
    first_data <= rotated;
    first_mask <= select_mask;
    first_tag <= select_tag;
    first_rotate <= select_rotate;
    first_rot <= select_rot;
    first_width <= select_width;
    first_value <= select_value;
  end

  // Second alignment stage
  logic [7:0]   spread [5][8];
  logic [255:0] aligned;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      for (int k = 0; k < 8; k++) begin
        case (first_width)
          2'd0: spread[j][k] = first_data[8 * j +: 8];
          2'd1: spread[j][k] = first_data[8 * (2 * j + k % 2) +: 8];
          2'd2: spread[j][k] = first_data[8 * (4 * j + k % 4) +: 8];
          default: spread[j][k] = first_data[8 * ((8 * j + k) % 32) +: 8];
        endcase
      end
    end

    for (int o = 0; o < 32; o++) begin
      logic [7:0] chosen;
      case (first_value[3 * o +: 3])
        3'd0: chosen = spread[0][o % 8];
        3'd1: chosen = spread[1][o % 8];
        3'd2: chosen = spread[2][o % 8];
        3'd3: chosen = spread[3][o % 8];
        default: chosen = spread[4][o % 8];
      endcase
      if (first_rotate) begin
        chosen = first_data[8 * o +: 8];
      end
      aligned[8 * o +: 8] = first_mask[o] ? chosen : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= first_valid;
    end
    piece_data <= aligned;
    piece_mask <= first_mask;
    piece_tag <= first_tag;
    piece_rot <= first_rot;
  end

endmodule
