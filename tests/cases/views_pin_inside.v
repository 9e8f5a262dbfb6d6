// Ports of the abstract case views_pin_inside.lef
module sarez_lto (clk_core, lane_sample, reg_ack);
  input clk_core;
  input [1:0] lane_sample;
  output reg_ack;
endmodule
