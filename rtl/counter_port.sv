// Core side of a ring counter read

module counter_port (
  input  logic        clk,
  input  logic        cnt_req,
  input  logic [1:0]  cnt_sel,
  input  logic [31:0] count0,
  input  logic [31:0] count1,
  input  logic [31:0] latency,
  input  logic        counters_in_reset,
  output logic        cnt_ack,
  output logic [31:0] cnt_data,
  output logic        cnt_fault
);

  logic request_seen;
  logic [31:0] selected;

  sync_2ff u_sync (
    .clk (clk),
    .d   (cnt_req),
    .q   (request_seen)
  );

  always_comb begin
    case (cnt_sel)
      2'd0: selected = count0;
      2'd1: selected = count1;
      default: selected = latency;
    endcase
  end

  // No core reset here: the acknowledge follows the request alone, and the snapshot is held
  // while the request is up, so that a reset cannot tear a value that the ring is taking. The ring
  // node sees a core reset some ring_clk cycles after the counters clear, so the snapshot carries
  // whether the counters were in reset when it was taken, and the node answers such a read with a
  // fault.
  always_ff @(posedge clk) begin
    cnt_ack <= request_seen;
    if (request_seen && !cnt_ack) begin
      cnt_data <= selected;
      cnt_fault <= counters_in_reset;
    end
  end

endmodule
