// Lane partition. A gather request reads one row of the lane bank, the aligner rotates or
// replicates it into a piece, and the piece leaves through the gather queue to the merge, seven
// cycles after the request reached the port when the queue is empty. Data writes wait in the
// write buffer until the bank is free of reads. After reset the lane hands out its request and
// write credits one pulse a cycle.

module nrm_lane #(
  parameter int GATHER_DEPTH = 9
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [1:0]   lane_id,
  input  logic         wr_valid,
  input  logic [7:0]   wr_row,
  input  logic [255:0] wr_data,
  output logic         credit_wr,
  input  logic         req_valid,
  input  logic [7:0]   req_row,
  input  logic [8:0]   req_tag,
  input  logic         req_rotate,
  input  logic [4:0]   req_rot,
  input  logic [4:0]   req_src_lo,
  input  logic [5:0]   req_src_hi,
  input  logic [1:0]   req_width,
  input  logic [5:0]   req_out_lo,
  input  logic [5:0]   req_out_hi,
  input  logic [23:0]  req_bound,
  input  logic [4:0]   req_vbyte,
  input  logic         req_second,
  output logic         credit_req,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [31:0]  word_mask,
  output logic [8:0]   word_tag,
  output logic [4:0]   word_rot,
  input  logic         credit_word,
  input  logic         ring_in_valid,
  input  logic [41:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [41:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Input registers, core side
  logic         core_rst_n;
  logic         core_in_reset;
  logic         wr_valid_q;
  logic [7:0]   wr_row_q;
  logic [255:0] wr_data_q;
  logic         req_valid_q;
  logic [7:0]   req_row_q;
  logic [8:0]   req_tag_q;
  logic         req_rotate_q;
  logic [4:0]   req_rot_q;
  logic [4:0]   req_src_lo_q;
  logic [5:0]   req_src_hi_q;
  logic [1:0]   req_width_q;
  logic [5:0]   req_out_lo_q;
  logic [5:0]   req_out_hi_q;
  logic [23:0]  req_bound_q;
  logic [4:0]   req_vbyte_q;
  logic         req_second_q;
  logic         credit_word_q;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    core_in_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wr_valid_q <= 1'b0;
      req_valid_q <= 1'b0;
      credit_word_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      req_valid_q <= req_valid;
      credit_word_q <= credit_word;
    end
    wr_row_q <= wr_row;
    wr_data_q <= wr_data;
    req_row_q <= req_row;
    req_tag_q <= req_tag;
    req_rotate_q <= req_rotate;
    req_rot_q <= req_rot;
    req_src_lo_q <= req_src_lo;
    req_src_hi_q <= req_src_hi;
    req_width_q <= req_width;
    req_out_lo_q <= req_out_lo;
    req_out_hi_q <= req_out_hi;
    req_bound_q <= req_bound;
    req_vbyte_q <= req_vbyte;
    req_second_q <= req_second;
  end

  // Input registers, ring side
  logic        ring_reset_n;
  logic [1:0]  lane_id_q;
  logic        ring_in_valid_q;
  logic [41:0] ring_in_data_q;

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
    lane_id_q <= lane_id;
    if (!ring_reset_n) begin
      ring_in_valid_q <= 1'b0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
    end
    ring_in_data_q <= ring_in_data;
  end

  // Write buffer and bank
  logic         write_valid;
  logic [7:0]   write_row;
  logic [255:0] write_data;
  logic         write_taken;
  logic         row_read;
  logic         row_written;
  logic [255:0] macro_data;

  lane_write_buffer u_write_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid_q),
    .wr_row      (wr_row_q),
    .wr_data     (wr_data_q),
    .write_taken (write_taken),
    .row_written (row_written),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data)
  );

  lane_bank u_bank (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .read_valid  (req_valid_q),
    .read_row    (req_row_q),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data),
    .write_taken (write_taken),
    .row_read    (row_read),
    .row_written (row_written),
    .read_data   (macro_data)
  );

  // Byte selects
  logic        select_valid;
  logic [8:0]  select_tag;
  logic        select_rotate;
  logic [4:0]  select_rot;
  logic [4:0]  select_amount;
  logic [1:0]  select_width;
  logic [95:0] select_value;
  logic [31:0] select_mask;

  lane_select u_select (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_valid     (req_valid_q),
    .req_tag       (req_tag_q),
    .req_rotate    (req_rotate_q),
    .req_rot       (req_rot_q),
    .req_src_lo    (req_src_lo_q),
    .req_src_hi    (req_src_hi_q),
    .req_width     (req_width_q),
    .req_out_lo    (req_out_lo_q),
    .req_out_hi    (req_out_hi_q),
    .req_bound     (req_bound_q),
    .req_vbyte     (req_vbyte_q),
    .req_second    (req_second_q),
    .select_valid  (select_valid),
    .select_tag    (select_tag),
    .select_rotate (select_rotate),
    .select_rot    (select_rot),
    .select_amount (select_amount),
    .select_width  (select_width),
    .select_value  (select_value),
    .select_mask   (select_mask)
  );

  // Aligner
  logic         piece_valid;
  logic [255:0] piece_data;
  logic [31:0]  piece_mask;
  logic [8:0]   piece_tag;
  logic [4:0]   piece_rot;

  lane_align u_align (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .macro_data    (macro_data),
    .select_valid  (select_valid),
    .select_tag    (select_tag),
    .select_rotate (select_rotate),
    .select_rot    (select_rot),
    .select_amount (select_amount),
    .select_width  (select_width),
    .select_value  (select_value),
    .select_mask   (select_mask),
    .piece_valid   (piece_valid),
    .piece_data    (piece_data),
    .piece_mask    (piece_mask),
    .piece_tag     (piece_tag),
    .piece_rot     (piece_rot)
  );

  // Gather queue and output
  logic sending;

  lane_gather_queue #(
    .DEPTH (GATHER_DEPTH)
  ) u_gather_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .piece_valid (piece_valid),
    .piece_data  (piece_data),
    .piece_mask  (piece_mask),
    .piece_tag   (piece_tag),
    .piece_rot   (piece_rot),
    .credit_word (credit_word_q),
    .sending     (sending),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_mask   (word_mask),
    .word_tag    (word_tag),
    .word_rot    (word_rot)
  );

  // Credits, with the initial ones after reset
  localparam int StartupWidth = $clog2(GATHER_DEPTH + 1);

  logic [StartupWidth-1:0] startup;
  logic                    startup_req;
  logic                    startup_wr;

  assign startup_req = startup != StartupWidth'(GATHER_DEPTH);
  assign startup_wr = startup < StartupWidth'(4);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      startup <= '0;
      credit_req <= 1'b0;
      credit_wr <= 1'b0;
    end else begin
      if (startup_req) begin
        startup <= startup + 1'b1;
      end
      credit_req <= startup_req || sending;
      credit_wr <= startup_wr || row_written;
    end
  end

  // Event counters
  logic [31:0] rows_read;
  logic [31:0] pieces_sent;
  logic [31:0] rows_written;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rows_read <= 32'd0;
      pieces_sent <= 32'd0;
      rows_written <= 32'd0;
    end else begin
      rows_read <= rows_read + 32'(row_read);
      pieces_sent <= pieces_sent + 32'(sending);
      rows_written <= rows_written + 32'(row_written);
    end
  end

  // Ring node
  logic        cnt_req;
  logic [1:0]  cnt_sel;
  logic        cnt_ack;
  logic [31:0] cnt_data;
  logic        cnt_fault;

  counter_port u_counter_port (
    .clk      (clk),
    .cnt_req  (cnt_req),
    .cnt_sel  (cnt_sel),
    .count0   (rows_read),
    .count1   (pieces_sent),
    .latency  (rows_written),
    .counters_in_reset (!core_rst_n),
    .cnt_ack  (cnt_ack),
    .cnt_data (cnt_data),
    .cnt_fault (cnt_fault)
  );

  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .node_id       (3'(lane_id_q) + 3'd2),
    .in_valid      (ring_in_valid_q),
    .in_data       (ring_in_data_q),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data),
    .core_in_reset (core_in_reset),
    .has_mode      (1'b0),
    .mode_req      (),
    .mode_shadow   (),
    .mode_ack      (1'b0),
    .mode_stale    (),
    .cnt_req       (cnt_req),
    .cnt_sel       (cnt_sel),
    .cnt_ack       (cnt_ack),
    .cnt_data      (cnt_data),
    .cnt_fault     (cnt_fault),
    .status_extra  ()
  );

  // Chains are stitched by the flow
  assign scan_out = 10'd0;

endmodule
