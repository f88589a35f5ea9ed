// Core side of the MODE transfer

module mode_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode_req,
  input  logic [31:0] mode_shadow,
  output logic        mode_ack,
  output logic [31:0] mode,
  output logic        mode_valid
);

  logic request_seen;

  sync_2ff u_sync (
    .clk (clk),
    .d   (mode_req),
    .q   (request_seen)
  );

  // The shadow is stable while the request is up, so it is copied without a synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_ack <= 1'b0;
      mode <= 32'h0000_0004;
      mode_valid <= 1'b0;
    end else begin
      mode_ack <= request_seen;
      if (request_seen && !mode_ack) begin
        mode <= mode_shadow;
        mode_valid <= 1'b1;
      end
    end
  end

endmodule
