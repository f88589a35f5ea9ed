// Top with its partitions as SRAM stand-ins, for the channel checks
module nrm_top (input clk, input d, output q);
  fakeram_256x128 u_search ();
  fakeram_256x64 u_lane0 ();
  fakeram_256x64 u_lane1 ();
  fakeram_256x64 u_lane2 ();
  BUFx2_ASAP7_75t_R u_buffer (.A(d), .Y(q));
endmodule
