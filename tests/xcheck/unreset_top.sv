// The top with one output register left without reset, which the check must catch

module xcheck_unreset_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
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
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);

  logic top_last;

  nrm_top u_top (
    .*,
    .m_axis_tlast (top_last)
  );

  always_ff @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      m_axis_tlast <= top_last;
    end
  end

endmodule
