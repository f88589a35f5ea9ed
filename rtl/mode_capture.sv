// Core side of the MODE transfer

module mode_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        mode_req,
  input  logic [31:0] mode_shadow,
  input  logic        mode_stale,
  output logic        mode_ack,
  output logic [31:0] mode,
  output logic        mode_valid
);

  logic request_seen;
  logic stale_seen;
  logic ring_seen;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   ({mode_req, mode_stale, ring_rst_n}),
    .q   ({request_seen, stale_seen, ring_seen})
  );

  // A ring reset reaches node 0 by the fifth ring_clk edge after ring_rst_n falls, so no later
  // than ring_rst_n rises, and node 0 then raises mode_stale. The ring pin's rise is delayed by
  // three more registers, so that stale_seen has risen before ring_ready does.
  logic [2:0] ring_delay;
  logic       ring_ready;

  always_ff @(posedge clk) begin
    ring_delay <= {ring_delay[1:0], ring_seen};
  end

  assign ring_ready = ring_seen && ring_delay == 3'b111;

  // The shadow is stable while the request is up, so it is copied without a synchronizer. The core
  // leaves reset once it has taken a copy, node 0 holds no newer value, and the ring is out of
  // reset; once out, a later ring reset or write does not hold it back.
  logic copied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_ack <= 1'b0;
      mode <= 32'h0000_0004;
      copied <= 1'b0;
      mode_valid <= 1'b0;
    end else begin
      mode_ack <= request_seen;
      if (request_seen && !mode_ack) begin
        mode <= mode_shadow;
        copied <= 1'b1;
      end
      if (copied && !stale_seen && ring_ready) begin
        mode_valid <= 1'b1;
      end
    end
  end

endmodule
