// One node of the control ring. A frame for another node is passed on through one register,
// and a frame for this node is answered in the same cycle. A counter read is held instead while
// a four-phase handshake fetches the snapshot from the counter port, and frames that arrive
// meanwhile are dropped. Node 0 (has_mode) also keeps MODE and sends it to the core through a
// shadow and a second handshake.

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  node_id,
  input  logic        in_valid,
  input  logic [41:0] in_data,
  output logic        out_valid,
  output logic [41:0] out_data,
  input  logic        core_in_reset,
  input  logic        has_mode,
  output logic        mode_req,
  output logic [31:0] mode_shadow,
  input  logic        mode_ack,
  output logic        mode_stale,
  output logic        cnt_req,
  output logic [1:0]  cnt_sel,
  input  logic        cnt_ack,
  input  logic [31:0] cnt_data,
  input  logic        cnt_fault,
  output logic [1:0]  status_extra
);

  localparam logic [31:0] NodeIdBase = 32'h4E52_4D00;
  localparam logic [31:0] ModeDefault = 32'h0000_0004;

  // Synchronizers from the core
  logic core_reset_seen;
  logic mode_ack_seen;
  logic cnt_ack_seen;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk (ring_clk),
    .d   ({core_in_reset, mode_ack, cnt_ack}),
    .q   ({core_reset_seen, mode_ack_seen, cnt_ack_seen})
  );

  // Frame decode
  logic [31:0] frame_data;
  logic [3:0]  frame_address;
  logic [2:0]  frame_node;
  logic        frame_write;
  logic        for_this_node;
  logic        counter_read;

  assign frame_data = in_data[31:0];
  assign frame_address = in_data[35:32];
  assign frame_node = in_data[38:36];
  assign frame_write = in_data[39];
  assign for_this_node = in_valid && frame_node == node_id;
  assign counter_read = !frame_write && frame_address >= 4'd3 && frame_address <= 4'd5;

  // Held counter read
  logic       hold_valid;
  logic       hold_started;
  logic [3:0] hold_address;
  logic       accept_frame;
  logic       start_counter;
  logic       reply_snapshot;
  logic       reply_fault;

  assign accept_frame = in_valid && !hold_valid;
  assign start_counter = hold_valid && !hold_started && !cnt_req && !cnt_ack_seen
                         && !core_reset_seen;
  assign reply_snapshot = hold_valid && hold_started && cnt_ack_seen;
  assign reply_fault = hold_valid && !reply_snapshot && core_reset_seen;

  // Mode transfer
  logic [31:0] mode_value;
  logic        mode_pending;
  logic        core_reset_before;
  logic        mode_write;
  logic        mode_start;
  logic        mode_busy;
  logic        shadow_current;

  assign mode_write = has_mode && accept_frame && for_this_node && frame_write
                      && frame_address == 4'd2;
  assign mode_start = has_mode && mode_pending && !mode_req && !mode_ack_seen;
  assign mode_busy = mode_pending || mode_req || mode_ack_seen;
  assign status_extra = {has_mode && mode_busy, 1'b0};

  // Register read data
  logic [31:0] read_data;

  always_comb begin
    case (frame_address)
      4'd0: read_data = NodeIdBase | {29'd0, node_id};
      4'd1: read_data = {30'd0, status_extra[1], core_reset_seen};
      4'd2: read_data = has_mode ? mode_value : 32'd0;
      default: read_data = 32'd0;
    endcase
  end

  // Next frame out
  logic        next_valid;
  logic [41:0] next_data;

  always_comb begin
    next_valid = 1'b0;
    next_data = in_data;
    if (reply_snapshot && !cnt_fault) begin
      next_valid = 1'b1;
      next_data = {1'b0, 1'b1, 1'b0, node_id, hold_address, cnt_data};
    end else if (reply_snapshot || reply_fault) begin
      next_valid = 1'b1;
      next_data = {1'b1, 1'b1, 1'b0, node_id, hold_address, 32'd0};
    end else if (accept_frame && !for_this_node) begin
      next_valid = 1'b1;
    end else if (accept_frame && counter_read && core_reset_seen) begin
      next_valid = 1'b1;
      next_data = {1'b1, 1'b1, in_data[39:32], 32'd0};
    end else if (accept_frame && !counter_read) begin
      next_valid = 1'b1;
      next_data = {1'b0, 1'b1, in_data[39:32], frame_write ? frame_data : read_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= next_valid;
    end
    out_data <= next_data;
  end

  // Counter handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hold_valid <= 1'b0;
      hold_started <= 1'b0;
      hold_address <= 4'd0;
      cnt_req <= 1'b0;
      cnt_sel <= 2'd0;
    end else begin
      if (accept_frame && for_this_node && counter_read && !core_reset_seen) begin
        hold_valid <= 1'b1;
        hold_address <= frame_address;
      end else if (reply_snapshot || reply_fault) begin
        hold_valid <= 1'b0;
      end

      if (start_counter) begin
        hold_started <= 1'b1;
      end else if (reply_snapshot || reply_fault) begin
        hold_started <= 1'b0;
      end

      // A request abandoned by a fault reply stays up until it is acknowledged, so that a
      // later read never takes the acknowledge of an older one. Addresses 3 to 5 map to
      // selects 0 to 2 by adding 1 to the low two bits.
      if (start_counter) begin
        cnt_req <= 1'b1;
        cnt_sel <= hold_address[1:0] + 2'd1;
      end else if (cnt_ack_seen) begin
        cnt_req <= 1'b0;
      end
    end
  end

  // MODE and its transfer
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      mode_value <= has_mode ? ModeDefault : 32'd0;
      mode_pending <= has_mode;
      mode_req <= 1'b0;
      mode_stale <= 1'b1;
      shadow_current <= 1'b0;
      core_reset_before <= 1'b0;
    end else begin
      core_reset_before <= core_reset_seen;

      if (mode_write) begin
        mode_value <= frame_data;
      end

      if (mode_write || (core_reset_seen && !core_reset_before)) begin
        mode_pending <= has_mode;
      end else if (mode_start) begin
        mode_pending <= 1'b0;
      end

      if (mode_start) begin
        mode_req <= 1'b1;
      end else if (mode_ack_seen) begin
        mode_req <= 1'b0;
      end

      // The core may hold a value other than MODE after a write, or after the ring's reset, until
      // the node sees the acknowledge of a transfer that started after it. A core reset does not
      // change MODE, so it leaves both flags as they are.
      if (mode_write) begin
        shadow_current <= 1'b0;
      end else if (mode_start) begin
        shadow_current <= 1'b1;
      end
      if (mode_write) begin
        mode_stale <= has_mode;
      end else if (mode_req && mode_ack_seen && shadow_current) begin
        mode_stale <= 1'b0;
      end
    end
  end

  // The shadow has no reset, because a ring reset must not change it under a copy in progress.
  // Every transfer loads it first, the one after a ring reset with the default.
  always_ff @(posedge ring_clk) begin
    if (mode_start) begin
      mode_shadow <= mode_value;
    end
  end

endmodule
