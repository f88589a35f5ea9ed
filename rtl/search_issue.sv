// Request registers of the four lanes and their credit counters

module search_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   credit,
  output logic [3:0]   lane_ready,
  input  logic         walk_fire,
  input  logic [1:0]   walk_lane,
  input  logic         walk_second,
  input  logic [7:0]   walk_row_first,
  input  logic [7:0]   walk_row_second,
  input  logic [8:0]   walk_tag,
  input  logic [1:0]   walk_width,
  input  logic [5:0]   walk_out_lo,
  input  logic [5:0]   walk_out_hi,
  input  logic [23:0]  walk_bound,
  input  logic [4:0]   walk_vbyte,
  input  logic [3:0]   copy_valid,
  input  logic [31:0]  copy_row,
  input  logic [35:0]  copy_tag,
  input  logic [4:0]   copy_rot,
  input  logic [19:0]  copy_src_lo,
  input  logic [23:0]  copy_src_hi,
  output logic [3:0]   req_valid,
  output logic [31:0]  req_row,
  output logic [35:0]  req_tag,
  output logic [3:0]   req_rotate,
  output logic [19:0]  req_rot,
  output logic [19:0]  req_src_lo,
  output logic [23:0]  req_src_hi,
  output logic [7:0]   req_width,
  output logic [23:0]  req_out_lo,
  output logic [23:0]  req_out_hi,
  output logic [95:0]  req_bound,
  output logic [19:0]  req_vbyte,
  output logic [3:0]   req_second
);

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic       walk_first_hit;
    logic       walk_second_hit;
    logic       walk_hit;
    logic       used;
    logic [4:0] credits;

    assign walk_first_hit = walk_fire && walk_lane == 2'(l);
    assign walk_second_hit = walk_fire && walk_second && walk_lane + 2'd1 == 2'(l);
    assign walk_hit = walk_first_hit || walk_second_hit;
    assign used = walk_hit || copy_valid[l];

    // Credits, starting from none
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 5'd0;
      end else begin
        credits <= credits + 5'(credit[l]) - 5'(used);
      end
    end

    // A returning credit is spent in the cycle it arrives, which takes a cycle off the loop
    assign lane_ready[l] = credits != 5'd0 || credit[l];

    // Request register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[l] <= 1'b0;
      end else begin
        req_valid[l] <= used;
      end
    end

    always_ff @(posedge clk) begin
      if (walk_hit) begin
        req_row[8*l +: 8] <= walk_first_hit ? walk_row_first : walk_row_second;
        req_tag[9*l +: 9] <= walk_tag;
        req_rotate[l] <= 1'b0;
        req_width[2*l +: 2] <= walk_width;
        req_out_lo[6*l +: 6] <= walk_out_lo;
        req_out_hi[6*l +: 6] <= walk_out_hi;
        req_bound[24*l +: 24] <= walk_bound;
        req_vbyte[5*l +: 5] <= walk_vbyte;
        req_second[l] <= walk_second_hit;
      end else if (copy_valid[l]) begin
        req_row[8*l +: 8] <= copy_row[8*l +: 8];
        req_tag[9*l +: 9] <= copy_tag[9*l +: 9];
        req_rotate[l] <= 1'b1;
        req_rot[5*l +: 5] <= copy_rot;
        req_src_lo[5*l +: 5] <= copy_src_lo[5*l +: 5];
        req_src_hi[6*l +: 6] <= copy_src_hi[6*l +: 6];
      end
    end

    // A lane never takes more requests than it has credits for
    always_ff @(posedge clk) begin
      if (rst_n && used) begin
        assert (credits != 5'd0 || credit[l]);
      end
    end
  end

endmodule
