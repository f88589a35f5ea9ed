// Ring node 0 with MODE capture, the top's counters, and the register that returns the ring frame
// to the ring_out pins.

module top_control (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        sync_rst_n,
  input  logic        ring_rst_pin_n,
  input  logic        core_in_reset,

  input  logic        ring_in_valid,
  input  logic [41:0] ring_in_data,
  output logic        node_out_valid,
  output logic [41:0] node_out_data,
  input  logic        return_valid,
  input  logic [41:0] return_data,
  output logic        ring_out_valid,
  output logic [41:0] ring_out_data,

  output logic [1:0]  list_format,
  output logic        ingress_enable,
  output logic        mode_valid,

  input  logic        chunk_done,
  input  logic        beat,
  input  logic [3:0]  request_valid,
  input  logic        first_shown
);

  // Local reset registers
  logic reset_n;
  logic ring_reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // Node 0
  logic        mode_req;
  logic [31:0] mode_shadow;
  logic        mode_ack;
  logic        mode_stale;
  logic        cnt_req;
  logic [1:0]  cnt_sel;
  logic        cnt_ack;
  logic [31:0] cnt_data;
  logic        cnt_fault;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  status_extra;
  logic [31:0] mode;
  /* verilator lint_on UNUSEDSIGNAL */

  ring_node u_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .node_id       (3'd0),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (node_out_valid),
    .out_data      (node_out_data),
    .core_in_reset (core_in_reset),
    .has_mode      (1'b1),
    .mode_req      (mode_req),
    .mode_shadow   (mode_shadow),
    .mode_ack      (mode_ack),
    .mode_stale    (mode_stale),
    .cnt_req       (cnt_req),
    .cnt_sel       (cnt_sel),
    .cnt_ack       (cnt_ack),
    .cnt_data      (cnt_data),
    .cnt_fault     (cnt_fault),
    .status_extra  (status_extra)
  );

  // MODE capture runs on the synchronized reset alone, because the core's reset waits for it.
  mode_capture u_mode (
    .clk         (clk),
    .rst_n       (sync_rst_n),
    .ring_rst_n  (ring_rst_pin_n),
    .mode_req    (mode_req),
    .mode_shadow (mode_shadow),
    .mode_stale  (mode_stale),
    .mode_ack    (mode_ack),
    .mode        (mode),
    .mode_valid  (mode_valid)
  );

  assign list_format = mode[1:0];
  assign ingress_enable = mode[2];

  // Ring return register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= return_valid;
    end
    ring_out_data <= return_data;
  end

  // Event counters
  logic [31:0] chunks;
  logic [31:0] beats;
  logic        beat_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_seen <= 1'b0;
      chunks <= 32'd0;
      beats <= 32'd0;
    end else begin
      beat_seen <= beat;
      if (chunk_done) begin
        chunks <= chunks + 32'd1;
      end
      if (beat_seen) begin
        beats <= beats + 32'd1;
      end
    end
  end

  // Gather latency
  // The request taps reach us one cycle after the search partition's request register, so a
  // count starts at 3 in the cycle after a request is seen. It stops when the first lane word of
  // a section enters the egress register. The ports carry no chunk boundary, so we take a
  // request after at least eight idle request cycles as the first of a chunk, because a run-end
  // lookup alone keeps the requests idle for ten. A start seen while the previous chunk is still
  // being timed is counted in a second register.
  logic [3:0]  request_seen;
  logic [3:0]  idle_cycles;
  logic        start;
  logic        timing;
  logic [31:0] elapsed;
  logic        queued;
  logic [31:0] elapsed_queued;
  logic [31:0] latency;

  assign start = request_seen != 4'd0 && idle_cycles == 4'd8;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_seen <= 4'd0;
      idle_cycles <= 4'd8;
      timing <= 1'b0;
      elapsed <= 32'd0;
      queued <= 1'b0;
      elapsed_queued <= 32'd0;
      latency <= 32'd0;
    end else begin
      request_seen <= request_valid;

      if (request_seen != 4'd0) begin
        idle_cycles <= 4'd0;
      end else if (idle_cycles != 4'd8) begin
        idle_cycles <= idle_cycles + 4'd1;
      end

      if (timing && first_shown) begin
        latency <= elapsed;
        timing <= queued || start;
        elapsed <= queued ? elapsed_queued + 32'd1 : 32'd3;
        queued <= 1'b0;
      end else if (timing) begin
        elapsed <= elapsed + 32'd1;
        if (start && !queued) begin
          queued <= 1'b1;
          elapsed_queued <= 32'd3;
        end else begin
          elapsed_queued <= elapsed_queued + 32'd1;
        end
      end else if (start) begin
        timing <= 1'b1;
        elapsed <= 32'd3;
      end
    end
  end

  // Counter snapshots
  counter_port u_counter (
    .clk      (clk),
    .cnt_req  (cnt_req),
    .cnt_sel  (cnt_sel),
    .count0   (chunks),
    .count1   (beats),
    .latency  (latency),
    .counters_in_reset (!reset_n),
    .cnt_ack  (cnt_ack),
    .cnt_data (cnt_data),
    .cnt_fault (cnt_fault)
  );

endmodule
