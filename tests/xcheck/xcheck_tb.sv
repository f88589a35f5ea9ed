// No control output of the top may be unknown once both resets have ended

`timescale 1ps / 1fs

`ifndef DUT
`define DUT nrm_top
`endif

module xcheck_tb;

  localparam real CLK_HALF_PS = 468.75;
  localparam real RING_HALF_PS = 2500.0;
  localparam int IDLE_CYCLES = 400;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [41:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [41:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [63:0]  scan_in = '0;
  logic [63:0]  scan_out;

  always #(CLK_HALF_PS) clk = ~clk;
  always #(RING_HALF_PS) ring_clk = ~ring_clk;

  `DUT u_dut (.*);

  // Outputs under test, in a fixed order
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                             "m_axis_tkeep", "ring_out_valid", "scan_out"};
  logic [OUTPUTS-1:0] unknown;
  bit [63:0] first_unknown [OUTPUTS];
  bit checking = 1'b0;
  bit streams_checked = 1'b0;

  always_comb begin
    unknown[0] = $isunknown(s_axis_tready);
    unknown[1] = $isunknown(m_axis_tvalid);
    unknown[2] = $isunknown(m_axis_tlast);
    unknown[3] = $isunknown(m_axis_tuser);
    unknown[4] = $isunknown(m_axis_tkeep);
    unknown[5] = $isunknown(ring_out_valid);
    unknown[6] = $isunknown(scan_out);
  end

  // Sampled on both clocks, away from their rising edges
  task automatic sample(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      if (unknown[i] && first_unknown[i] == 0) begin
        first_unknown[i] = $time;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) sample(0, OUTPUTS - 1);
    else if (streams_checked) sample(0, 1);
  end

  always @(negedge ring_clk) begin
    if (checking) sample(5, 5);
  end

  // The stream valid and ready fall by the fourth clk edge of a core reset.
  initial begin
    repeat (4) @(posedge clk);
    #1;
    streams_checked = 1'b1;
  end

  // Both resets at their minimum low times: rst_n 40 clk and 5 ring_clk cycles, ring_rst_n 5
  // ring_clk cycles. Each is released a little after an edge, as an asynchronous pin would be.
  initial begin
    fork
      begin
        repeat (5) @(posedge ring_clk);
        #100 ring_rst_n = 1'b1;
      end
      begin
        fork
          repeat (40) @(posedge clk);
          repeat (5) @(posedge ring_clk);
        join
        #100 rst_n = 1'b1;
      end
    join
  end

  // The core is out of reset by 12 ring_clk plus 25 clk cycles after the later release.
  int passed = 0;
  int failed = 0;

  initial begin
    wait (rst_n && ring_rst_n);
    repeat (12) @(posedge ring_clk);
    repeat (25) @(posedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_unknown[i] != 0) begin
        $display("FAIL  %s is X or Z at %0d ps", names[i], first_unknown[i]);
        failed++;
      end else begin
        $display("PASS  %s known", names[i]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $display("%s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
