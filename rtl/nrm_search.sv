// Search partition. The loader writes the index section of each chunk into bank A or bank B and
// queues its descriptor. The control then takes one chunk at a time: a run-end chunk goes through
// the lookup and the run walker, a list view through the two passes of the list scanner, and both
// send gather requests to the lanes and items to the merge.

module nrm_search (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         load_valid,
  input  logic [1:0]   load_kind,
  input  logic [255:0] load_data,
  output logic         credit_load,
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
  output logic [3:0]   req_second,
  input  logic [3:0]   credit_req,
  output logic         ofs_valid,
  output logic [1:0]   ofs_kind,
  output logic [255:0] ofs_data,
  output logic [31:0]  ofs_keep,
  output logic         ofs_last,
  input  logic         credit_ofs,
  input  logic         ring_in_valid,
  input  logic [41:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [41:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Input registers, core side
  logic       core_rst_n;
  logic       core_in_reset;
  logic [3:0] credit_req_q;
  logic       credit_ofs_q;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    core_in_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_req_q <= 4'd0;
      credit_ofs_q <= 1'b0;
    end else begin
      credit_req_q <= credit_req;
      credit_ofs_q <= credit_ofs;
    end
  end

  // Input registers, ring side
  logic        ring_reset_n;
  logic        ring_in_valid_q;
  logic [41:0] ring_in_data_q;

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
    if (!ring_reset_n) begin
      ring_in_valid_q <= 1'b0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
    end
    ring_in_data_q <= ring_in_data;
  end

  // Loader and chunk queue
  logic         write_a;
  logic [3:0]   write_b;
  logic [7:0]   write_addr;
  logic [255:0] write_data;
  logic         pop;
  logic         head_valid;
  logic         head_indexed;
  logic         head_data_done;
  logic         head_encoding;
  logic [1:0]   head_width;
  logic [31:0]  head_offset;
  logic [31:0]  head_length;
  logic [11:0]  head_count;
  logic         head_bank;
  logic [1:0]   head_half;
  logic [1:0]   head_format;

  search_loader u_loader (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_kind      (load_kind),
    .load_data      (load_data),
    .credit_load    (credit_load),
    .write_a        (write_a),
    .write_b        (write_b),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_indexed   (head_indexed),
    .head_data_done (head_data_done),
    .head_encoding  (head_encoding),
    .head_width     (head_width),
    .head_offset    (head_offset),
    .head_length    (head_length),
    .head_count     (head_count),
    .head_bank      (head_bank),
    .head_half      (head_half),
    .head_format    (head_format)
  );

  // Index banks, read by one unit at a time. The lookup and the walker give two candidate rows,
  // and their late selects pick one in front of the macros.
  logic         lookup_reading;
  logic         lookup_read_low;
  logic [7:0]   lookup_row_low;
  logic         lookup_read_high;
  logic [7:0]   lookup_row_high;
  logic         lookup_taken;
  logic         walk_read;
  logic [7:0]   walk_row_low;
  logic [7:0]   walk_row_high;
  logic         walk_high;
  logic         offsets_reading;
  logic         offsets_read;
  logic [7:0]   offsets_row;
  logic         copy_read;
  logic [7:0]   copy_row;
  logic         read_enable_low;
  logic [7:0]   read_row_low;
  logic         read_enable_high;
  logic [7:0]   read_row_high;
  logic         read_high;
  logic [127:0] run_row;
  logic [95:0]  last_ends;
  logic [2:0]   last_source;
  logic [511:0] pair_row;

  assign read_enable_low = lookup_read_low || walk_read || offsets_read || copy_read;
  assign read_enable_high = lookup_read_high || walk_read || offsets_read || copy_read;
  assign read_high = lookup_taken || walk_high;

  always_comb begin
    if (lookup_reading) begin
      read_row_low = lookup_row_low;
      read_row_high = lookup_row_high;
    end else if (walk_read) begin
      read_row_low = walk_row_low;
      read_row_high = walk_row_high;
    end else if (offsets_reading) begin
      read_row_low = offsets_row;
      read_row_high = offsets_row;
    end else begin
      read_row_low = copy_row;
      read_row_high = copy_row;
    end
  end

  search_banks u_banks (
    .clk              (clk),
    .write_a          (write_a),
    .write_b          (write_b),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .read_pairs       (head_encoding),
    .read_bank        (head_bank),
    .read_enable_low  (read_enable_low),
    .read_row_low     (read_row_low),
    .read_enable_high (read_enable_high),
    .read_row_high    (read_row_high),
    .read_high        (read_high),
    .run_row          (run_row),
    .last_ends        (last_ends),
    .last_source      (last_source),
    .pair_row         (pair_row)
  );

  // Chunk control
  logic         take;
  logic         lookup_start;
  logic         list_start;
  logic         emit_offsets;
  logic         copy_go;
  logic         section_known;
  logic [27:0]  section_length;
  logic [8:0]   run_tag;
  logic [8:0]   child_tag;
  logic         walk_last;
  logic         offsets_near_end;
  logic         copy_done;
  logic         word_valid;
  logic [255:0] word_data;
  logic [31:0]  word_keep;
  logic         word_last;
  logic [31:0]  word_total;
  logic         total_zero;
  logic         offsets_credit_take;
  logic         offsets_credit_ready;

  search_control u_control (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .head_valid           (head_valid),
    .head_indexed         (head_indexed),
    .head_data_done       (head_data_done),
    .head_encoding        (head_encoding),
    .head_width           (head_width),
    .head_length          (head_length),
    .head_format          (head_format),
    .pop                  (pop),
    .take                 (take),
    .lookup_start         (lookup_start),
    .list_start           (list_start),
    .emit_offsets         (emit_offsets),
    .copy_go              (copy_go),
    .section_known        (section_known),
    .section_length       (section_length),
    .run_tag              (run_tag),
    .child_tag            (child_tag),
    .walk_last            (walk_last),
    .offsets_near_end     (offsets_near_end),
    .copy_done            (copy_done),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_keep            (word_keep),
    .word_last            (word_last),
    .word_total           (word_total),
    .total_zero           (total_zero),
    .credit_ofs           (credit_ofs_q),
    .offsets_credit_take  (offsets_credit_take),
    .offsets_credit_ready (offsets_credit_ready),
    .ofs_valid            (ofs_valid),
    .ofs_kind             (ofs_kind),
    .ofs_data             (ofs_data),
    .ofs_keep             (ofs_keep),
    .ofs_last             (ofs_last)
  );

  // Run-end lookup and walker
  logic       found;
  logic [7:0] found_row;
  logic [1:0] found_entry;
  logic [4:0] lookup_latency;
  logic [3:0] lane_ready;
  logic       walk_fire;
  logic [1:0] walk_lane;
  logic       walk_second;
  logic [7:0] walk_row_first;
  logic [7:0] walk_row_second;
  logic [8:0] walk_tag;
  logic [5:0] walk_out_lo;
  logic [5:0] walk_out_hi;
  logic [23:0] walk_bound;
  logic [4:0] walk_vbyte;

  search_lookup u_lookup (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start            (lookup_start),
    .offset           (head_offset),
    .count            (head_count),
    .run_row          (run_row[95:0]),
    .last_ends        (last_ends),
    .last_source      (last_source),
    .reading          (lookup_reading),
    .read_enable_low  (lookup_read_low),
    .read_row_low     (lookup_row_low),
    .read_enable_high (lookup_read_high),
    .read_row_high    (lookup_row_high),
    .taken            (lookup_taken),
    .found            (found),
    .found_row        (found_row),
    .found_entry      (found_entry),
    .latency          (lookup_latency)
  );

  search_walker u_walker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .offset         (head_offset),
    .length         (head_length),
    .width          (head_width),
    .half           (head_half),
    .first_tag      (run_tag),
    .data_done      (head_data_done),
    .lane_ready     (lane_ready),
    .found          (found),
    .found_row      (found_row),
    .found_entry    (found_entry),
    .run_row        (run_row),
    .lookup_reading (lookup_reading),
    .read_enable    (walk_read),
    .read_row_low   (walk_row_low),
    .read_row_high  (walk_row_high),
    .read_high      (walk_high),
    .fire           (walk_fire),
    .lane           (walk_lane),
    .second         (walk_second),
    .row_first      (walk_row_first),
    .row_second     (walk_row_second),
    .tag            (walk_tag),
    .out_lo         (walk_out_lo),
    .out_hi         (walk_out_hi),
    .bound          (walk_bound),
    .vbyte          (walk_vbyte),
    .last           (walk_last)
  );

  // List scanner
  logic        row_arrived;
  logic [1:0]  row_number;
  logic [3:0]  copy_valid;
  logic [31:0] copy_lane_row;
  logic [35:0] copy_tag;
  logic [4:0]  copy_rot;
  logic [19:0] copy_src_lo;
  logic [23:0] copy_src_hi;

  search_offsets u_offsets (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (list_start),
    .first_list   (head_offset[10:0]),
    .length       (head_length[11:0]),
    .emit         (emit_offsets),
    .credit_ready (offsets_credit_ready),
    .credit_take  (offsets_credit_take),
    .pair_row     (pair_row),
    .read_enable  (offsets_read),
    .read_row     (offsets_row),
    .reading      (offsets_reading),
    .near_end     (offsets_near_end),
    .row_arrived  (row_arrived),
    .row_number   (row_number),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_keep    (word_keep),
    .word_last    (word_last),
    .word_total   (word_total),
    .total_zero   (total_zero)
  );

  search_copy u_copy (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (list_start),
    .go             (copy_go),
    .first_list     (head_offset[10:0]),
    .length         (head_length[11:0]),
    .width          (head_width),
    .half           (head_half),
    .first_tag      (child_tag),
    .lane_ready     (lane_ready),
    .pair_row       (pair_row),
    .shared_row     (row_arrived && row_number != 2'd2),
    .port_free      (!offsets_reading),
    .section_known  (section_known),
    .section_length (section_length),
    .read_enable    (copy_read),
    .read_row       (copy_row),
    .request_valid  (copy_valid),
    .request_row    (copy_lane_row),
    .request_tag    (copy_tag),
    .request_rot    (copy_rot),
    .request_src_lo (copy_src_lo),
    .request_src_hi (copy_src_hi),
    .done           (copy_done)
  );

  // Lane requests
  search_issue u_issue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .credit          (credit_req_q),
    .lane_ready      (lane_ready),
    .walk_fire       (walk_fire),
    .walk_lane       (walk_lane),
    .walk_second     (walk_second),
    .walk_row_first  (walk_row_first),
    .walk_row_second (walk_row_second),
    .walk_tag        (walk_tag),
    .walk_width      (head_width),
    .walk_out_lo     (walk_out_lo),
    .walk_out_hi     (walk_out_hi),
    .walk_bound      (walk_bound),
    .walk_vbyte      (walk_vbyte),
    .copy_valid      (copy_valid),
    .copy_row        (copy_lane_row),
    .copy_tag        (copy_tag),
    .copy_rot        (copy_rot),
    .copy_src_lo     (copy_src_lo),
    .copy_src_hi     (copy_src_hi),
    .req_valid       (req_valid),
    .req_row         (req_row),
    .req_tag         (req_tag),
    .req_rotate      (req_rotate),
    .req_rot         (req_rot),
    .req_src_lo      (req_src_lo),
    .req_src_hi      (req_src_hi),
    .req_width       (req_width),
    .req_out_lo      (req_out_lo),
    .req_out_hi      (req_out_hi),
    .req_bound       (req_bound),
    .req_vbyte       (req_vbyte),
    .req_second      (req_second)
  );

  // Counters: chunks taken, lane requests, lookup latency
  logic [31:0] chunks_taken;
  logic [31:0] requests_issued;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      chunks_taken <= 32'd0;
      requests_issued <= 32'd0;
    end else begin
      chunks_taken <= chunks_taken + 32'(take);
      requests_issued <= requests_issued + 32'(req_valid[0]) + 32'(req_valid[1]) + 32'(req_valid[2]) + 32'(req_valid[3]);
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
    .count0   (chunks_taken),
    .count1   (requests_issued),
    .latency  (32'(lookup_latency)),
    .counters_in_reset (!core_rst_n),
    .cnt_ack  (cnt_ack),
    .cnt_data (cnt_data),
    .cnt_fault (cnt_fault)
  );

  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .node_id       (3'd1),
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
  assign scan_out = 8'd0;

endmodule
