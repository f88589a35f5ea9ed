// Egress register slice. The m_axis outputs come straight from the main register, and a skid
// register catches the word that arrives while a beat waits, so that m_axis_tready only steers
// this slice and in_ready is a register.

module top_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_rst_n,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,
  input  logic [1:0]   in_user,
  input  logic         in_first,
  output logic         in_ready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         busy,
  output logic         beat,
  output logic         first_shown
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [1:0]   skid_user;
  logic         skid_first;
  logic         take;
  logic         main_free;

  assign take = in_valid && !skid_valid;
  assign main_free = !m_axis_tvalid || m_axis_tready;
  assign in_ready = !skid_valid;
  assign busy = m_axis_tvalid || skid_valid;
  assign beat = m_axis_tvalid && m_axis_tready;

  // Valid bits
  // The stream is closed as soon as the synchronized reset falls, two cycles before the reset
  // reaches these registers, to meet the port's fall time.
  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      first_shown <= 1'b0;
    end else begin
      first_shown <= 1'b0;
      if (main_free) begin
        if (skid_valid) begin
          m_axis_tvalid <= 1'b1;
          skid_valid <= 1'b0;
          first_shown <= skid_first;
        end else begin
          m_axis_tvalid <= take;
          first_shown <= take && in_first;
        end
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Main register
  // The side-band fields are reset so that no control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tkeep <= 32'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 2'd0;
    end else if (main_free) begin
      if (skid_valid) begin
        m_axis_tkeep <= skid_keep;
        m_axis_tlast <= skid_last;
        m_axis_tuser <= skid_user;
      end else if (take) begin
        m_axis_tkeep <= in_keep;
        m_axis_tlast <= in_last;
        m_axis_tuser <= in_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
      end else if (take) begin
        m_axis_tdata <= in_data;
      end
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (!main_free && take) begin
      skid_data <= in_data;
      skid_keep <= in_keep;
      skid_last <= in_last;
      skid_user <= in_user;
      skid_first <= in_first;
    end
  end

endmodule
