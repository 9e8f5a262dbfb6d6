// A tap cell with a connection, which the netlist copy for the proof must refuse
module sarez_lto (clk_core, scan_out);
  input clk_core;
  output [31:0] scan_out;
  wire tapped;
  TAPCELL_ASAP7_75t_R TAP_0 ();
  TAPCELL_ASAP7_75t_R TAP_1 (.A(tapped));
  BUFx2_ASAP7_75t_R buffer (.A(clk_core), .Y(tapped));
endmodule
