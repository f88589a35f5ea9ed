// Gehlenite-NRM top level. The ingress loads chunks into the search partition and the four lanes,
// the merge assembles the lanes' pieces and the search items into the egress stream, and node 0
// starts the control ring. Both resets are synchronized here and sent to every partition as a
// registered copy of its own.

module nrm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [255:0] s_axis_tdata,
  // Every ingress beat is a whole word, and sections are sized by the header.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         ring_in_valid,
  input  logic [41:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [41:0]  ring_out_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]  scan_out
);

  // Reset synchronizers
  logic sync_rst_n;
  logic sync_ring_rst_n;

  sync_2ff u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_rst_n)
  );

  sync_2ff u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (sync_ring_rst_n)
  );

  // Core reset copies
  // The core stays in reset until MODE has been taken, after every reset of its own.
  logic       mode_valid;
  logic       search_rst_n;
  logic [3:0] lane_rst_n;
  logic       ingress_rst_n;
  logic       merge_rst_n;
  logic       control_rst_n;
  logic       core_in_reset;

  always_ff @(posedge clk) begin
    search_rst_n <= sync_rst_n && mode_valid;
    lane_rst_n <= {4{sync_rst_n && mode_valid}};
    ingress_rst_n <= sync_rst_n && mode_valid;
    merge_rst_n <= sync_rst_n && mode_valid;
    control_rst_n <= sync_rst_n && mode_valid;
    core_in_reset <= !sync_rst_n;
  end

  // Ring reset copies
  logic       search_ring_rst_n;
  logic [3:0] lane_ring_rst_n;
  logic       control_ring_rst_n;

  always_ff @(posedge ring_clk) begin
    search_ring_rst_n <= sync_ring_rst_n;
    lane_ring_rst_n <= {4{sync_ring_rst_n}};
    control_ring_rst_n <= sync_ring_rst_n;
  end

  // Partition interfaces
  logic         load_valid;
  logic [1:0]   load_kind;
  logic         credit_load;
  logic [3:0]   wr_valid;
  logic [7:0]   wr_row;
  logic [255:0] beat_data;
  logic [3:0]   credit_wr;

  logic [3:0]   req_valid;
  logic [31:0]  req_row;
  logic [35:0]  req_tag;
  logic [3:0]   req_rotate;
  logic [19:0]  req_rot;
  logic [19:0]  req_src_lo;
  logic [23:0]  req_src_hi;
  logic [7:0]   req_width;
  logic [23:0]  req_out_lo;
  logic [23:0]  req_out_hi;
  logic [95:0]  req_bound;
  logic [19:0]  req_vbyte;
  logic [3:0]   req_second;
  logic [3:0]   credit_req;

  logic [3:0]        word_valid;
  logic [3:0][255:0] word_data;
  logic [3:0][31:0]  word_mask;
  logic [3:0][8:0]   word_tag;
  logic [3:0][4:0]   word_rot;
  logic [3:0]        credit_word;

  logic         ofs_valid;
  logic [1:0]   ofs_kind;
  logic [255:0] ofs_data;
  logic [31:0]  ofs_keep;
  logic         ofs_last;
  logic         credit_ofs;

  logic [1:0]   list_format;
  logic         ingress_enable;
  logic         chunk_done;
  logic         beat;
  logic         first_shown;

  // Ring chain
  logic [5:0]        hop_valid;
  logic [5:0][41:0]  hop_data;

  // Top node and counters
  top_control u_control (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (control_rst_n),
    .ring_rst_n     (control_ring_rst_n),
    .sync_rst_n     (sync_rst_n),
    .ring_rst_pin_n (ring_rst_n),
    .core_in_reset  (core_in_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .node_out_valid (hop_valid[0]),
    .node_out_data  (hop_data[0]),
    .return_valid   (hop_valid[5]),
    .return_data    (hop_data[5]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .list_format    (list_format),
    .ingress_enable (ingress_enable),
    .mode_valid     (mode_valid),
    .chunk_done     (chunk_done),
    .beat           (beat),
    .request_valid  (req_valid),
    .first_shown    (first_shown)
  );

  // Ingress
  top_ingress u_ingress (
    .clk            (clk),
    .rst_n          (ingress_rst_n),
    .early_rst_n    (sync_rst_n),
    .list_format    (list_format),
    .ingress_enable (ingress_enable),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .load_valid     (load_valid),
    .load_kind      (load_kind),
    .credit_load    (credit_load),
    .wr_valid       (wr_valid),
    .wr_row         (wr_row),
    .credit_wr      (credit_wr),
    .beat_data      (beat_data),
    .chunk_done     (chunk_done)
  );

  // Merge and egress
  top_merge u_merge (
    .clk           (clk),
    .rst_n         (merge_rst_n),
    .early_rst_n   (sync_rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_mask     (word_mask),
    .word_tag      (word_tag),
    .word_rot      (word_rot),
    .credit_word   (credit_word),
    .ofs_valid     (ofs_valid),
    .ofs_kind      (ofs_kind),
    .ofs_data      (ofs_data),
    .ofs_keep      (ofs_keep),
    .ofs_last      (ofs_last),
    .credit_ofs    (credit_ofs),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .chunk_done    (chunk_done),
    .beat          (beat),
    .first_shown   (first_shown)
  );

  // Search partition
  nrm_search u_search (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (search_rst_n),
    .ring_rst_n     (search_ring_rst_n),
    .load_valid     (load_valid),
    .load_kind      (load_kind),
    .load_data      (beat_data),
    .credit_load    (credit_load),
    .req_valid      (req_valid),
    .req_row        (req_row),
    .req_tag        (req_tag),
    .req_rotate     (req_rotate),
    .req_rot        (req_rot),
    .req_src_lo     (req_src_lo),
    .req_src_hi     (req_src_hi),
    .req_width      (req_width),
    .req_out_lo     (req_out_lo),
    .req_out_hi     (req_out_hi),
    .req_bound      (req_bound),
    .req_vbyte      (req_vbyte),
    .req_second     (req_second),
    .credit_req     (credit_req),
    .ofs_valid      (ofs_valid),
    .ofs_kind       (ofs_kind),
    .ofs_data       (ofs_data),
    .ofs_keep       (ofs_keep),
    .ofs_last       (ofs_last),
    .credit_ofs     (credit_ofs),
    .ring_in_valid  (hop_valid[0]),
    .ring_in_data   (hop_data[0]),
    .ring_out_valid (hop_valid[1]),
    .ring_out_data  (hop_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  // Lanes
  nrm_lane u_lane0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (lane_rst_n[0]),
    .ring_rst_n     (lane_ring_rst_n[0]),
    .lane_id        (2'd0),
    .wr_valid       (wr_valid[0]),
    .wr_row         (wr_row),
    .wr_data        (beat_data),
    .credit_wr      (credit_wr[0]),
    .req_valid      (req_valid[0]),
    .req_row        (req_row[7:0]),
    .req_tag        (req_tag[8:0]),
    .req_rotate     (req_rotate[0]),
    .req_rot        (req_rot[4:0]),
    .req_src_lo     (req_src_lo[4:0]),
    .req_src_hi     (req_src_hi[5:0]),
    .req_width      (req_width[1:0]),
    .req_out_lo     (req_out_lo[5:0]),
    .req_out_hi     (req_out_hi[5:0]),
    .req_bound      (req_bound[23:0]),
    .req_vbyte      (req_vbyte[4:0]),
    .req_second     (req_second[0]),
    .credit_req     (credit_req[0]),
    .word_valid     (word_valid[0]),
    .word_data      (word_data[0]),
    .word_mask      (word_mask[0]),
    .word_tag       (word_tag[0]),
    .word_rot       (word_rot[0]),
    .credit_word    (credit_word[0]),
    .ring_in_valid  (hop_valid[1]),
    .ring_in_data   (hop_data[1]),
    .ring_out_valid (hop_valid[2]),
    .ring_out_data  (hop_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[33:24]),
    .scan_out       (scan_out[33:24])
  );

  nrm_lane u_lane1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (lane_rst_n[1]),
    .ring_rst_n     (lane_ring_rst_n[1]),
    .lane_id        (2'd1),
    .wr_valid       (wr_valid[1]),
    .wr_row         (wr_row),
    .wr_data        (beat_data),
    .credit_wr      (credit_wr[1]),
    .req_valid      (req_valid[1]),
    .req_row        (req_row[15:8]),
    .req_tag        (req_tag[17:9]),
    .req_rotate     (req_rotate[1]),
    .req_rot        (req_rot[9:5]),
    .req_src_lo     (req_src_lo[9:5]),
    .req_src_hi     (req_src_hi[11:6]),
    .req_width      (req_width[3:2]),
    .req_out_lo     (req_out_lo[11:6]),
    .req_out_hi     (req_out_hi[11:6]),
    .req_bound      (req_bound[47:24]),
    .req_vbyte      (req_vbyte[9:5]),
    .req_second     (req_second[1]),
    .credit_req     (credit_req[1]),
    .word_valid     (word_valid[1]),
    .word_data      (word_data[1]),
    .word_mask      (word_mask[1]),
    .word_tag       (word_tag[1]),
    .word_rot       (word_rot[1]),
    .credit_word    (credit_word[1]),
    .ring_in_valid  (hop_valid[2]),
    .ring_in_data   (hop_data[2]),
    .ring_out_valid (hop_valid[3]),
    .ring_out_data  (hop_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[43:34]),
    .scan_out       (scan_out[43:34])
  );

  nrm_lane u_lane2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (lane_rst_n[2]),
    .ring_rst_n     (lane_ring_rst_n[2]),
    .lane_id        (2'd2),
    .wr_valid       (wr_valid[2]),
    .wr_row         (wr_row),
    .wr_data        (beat_data),
    .credit_wr      (credit_wr[2]),
    .req_valid      (req_valid[2]),
    .req_row        (req_row[23:16]),
    .req_tag        (req_tag[26:18]),
    .req_rotate     (req_rotate[2]),
    .req_rot        (req_rot[14:10]),
    .req_src_lo     (req_src_lo[14:10]),
    .req_src_hi     (req_src_hi[17:12]),
    .req_width      (req_width[5:4]),
    .req_out_lo     (req_out_lo[17:12]),
    .req_out_hi     (req_out_hi[17:12]),
    .req_bound      (req_bound[71:48]),
    .req_vbyte      (req_vbyte[14:10]),
    .req_second     (req_second[2]),
    .credit_req     (credit_req[2]),
    .word_valid     (word_valid[2]),
    .word_data      (word_data[2]),
    .word_mask      (word_mask[2]),
    .word_tag       (word_tag[2]),
    .word_rot       (word_rot[2]),
    .credit_word    (credit_word[2]),
    .ring_in_valid  (hop_valid[3]),
    .ring_in_data   (hop_data[3]),
    .ring_out_valid (hop_valid[4]),
    .ring_out_data  (hop_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[53:44]),
    .scan_out       (scan_out[53:44])
  );

  nrm_lane u_lane3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (lane_rst_n[3]),
    .ring_rst_n     (lane_ring_rst_n[3]),
    .lane_id        (2'd3),
    .wr_valid       (wr_valid[3]),
    .wr_row         (wr_row),
    .wr_data        (beat_data),
    .credit_wr      (credit_wr[3]),
    .req_valid      (req_valid[3]),
    .req_row        (req_row[31:24]),
    .req_tag        (req_tag[35:27]),
    .req_rotate     (req_rotate[3]),
    .req_rot        (req_rot[19:15]),
    .req_src_lo     (req_src_lo[19:15]),
    .req_src_hi     (req_src_hi[23:18]),
    .req_width      (req_width[7:6]),
    .req_out_lo     (req_out_lo[23:18]),
    .req_out_hi     (req_out_hi[23:18]),
    .req_bound      (req_bound[95:72]),
    .req_vbyte      (req_vbyte[19:15]),
    .req_second     (req_second[3]),
    .credit_req     (credit_req[3]),
    .word_valid     (word_valid[3]),
    .word_data      (word_data[3]),
    .word_mask      (word_mask[3]),
    .word_tag       (word_tag[3]),
    .word_rot       (word_rot[3]),
    .credit_word    (credit_word[3]),
    .ring_in_valid  (hop_valid[4]),
    .ring_in_data   (hop_data[4]),
    .ring_out_valid (hop_valid[5]),
    .ring_out_data  (hop_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:54]),
    .scan_out       (scan_out[63:54])
  );

  // Own scan chains are stitched by the flow
  assign scan_out[15:0] = 16'd0;

endmodule
