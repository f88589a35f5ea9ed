// Request pipeline of the lane. The request fields follow the macro address and read stages,
// and during the read the byte selects are formed and registered beside the read register: for
// each piece byte its mask bit and, for a replicate request, the value index j (0 to 4). The
// rotation amount is rot for a rotate request and -vbyte for a replicate request, so that one
// rotator serves both.

module lane_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [8:0]  req_tag,
  input  logic        req_rotate,
  input  logic [4:0]  req_rot,
  input  logic [4:0]  req_src_lo,
  input  logic [5:0]  req_src_hi,
  input  logic [1:0]  req_width,
  input  logic [5:0]  req_out_lo,
  input  logic [5:0]  req_out_hi,
  input  logic [23:0] req_bound,
  input  logic [4:0]  req_vbyte,
  input  logic        req_second,
  output logic        select_valid,
  output logic [8:0]  select_tag,
  output logic        select_rotate,
  output logic [4:0]  select_rot,
  output logic [4:0]  select_amount,
  output logic [1:0]  select_width,
  output logic [95:0] select_value,
  output logic [31:0] select_mask
);

  localparam int Fields = 70;

  // Address and read stages
  logic [Fields-1:0] request;
  logic [Fields-1:0] address_stage;
  logic [Fields-1:0] read_stage;
  logic              address_valid;
  logic              read_valid;

  assign request = {req_tag, req_rotate, req_rot, req_src_lo, req_src_hi, req_width, req_out_lo,
                    req_out_hi, req_bound, req_vbyte, req_second};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      address_valid <= req_valid;
      read_valid <= address_valid;
    end
    address_stage <= request;
    read_stage <= address_stage;
  end

  logic [8:0]  tag;
  logic        rotate;
  logic [4:0]  rot;
  logic [4:0]  src_lo;
  logic [5:0]  src_hi;
  logic [1:0]  width;
  logic [5:0]  out_lo;
  logic [5:0]  out_hi;
  logic [23:0] bound;
  logic [4:0]  vbyte;
  logic        second;

  assign {tag, rotate, rot, src_lo, src_hi, width, out_lo, out_hi, bound, vbyte, second} = read_stage;

  // Byte selects
  logic [95:0] value;
  logic [31:0] mask;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      logic [4:0] source;
      logic       rotate_hit;
      logic [2:0] count;
      logic [2:0] byte_in_value;
      logic [5:0] offset;
      logic [1:0] position_word;
      logic       replicate_hit;

      source = 5'(o) - rot;
      rotate_hit = source >= src_lo && {1'b0, source} < src_hi;

      count = 3'(bound[5:0] <= 6'(o)) + 3'(bound[11:6] <= 6'(o)) + 3'(bound[17:12] <= 6'(o))
              + 3'(bound[23:18] <= 6'(o));
      byte_in_value = 3'(o) & ~(3'b111 << width);
      offset = ({3'd0, count} << width) | {3'd0, byte_in_value};
      position_word = 2'(({2'd0, vbyte} + {1'b0, offset}) >> 5);
      replicate_hit = 6'(o) >= out_lo && 6'(o) < out_hi
                      && position_word == {1'b0, second};

      value[3*o +: 3] = count;
      mask[o] = rotate ? rotate_hit : replicate_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
    select_tag <= tag;
    select_rotate <= rotate;
    select_rot <= rotate ? rot : 5'd0;
    select_amount <= rotate ? rot : 5'd0 - vbyte;
    select_width <= width;
    select_value <= value;
    select_mask <= mask;
  end

endmodule
