`timescale 1ns/1ps

// Sign-off testbench with a suspect register loaded during reset
module unknown_start_tb;

  sarez_lto_tb bench ();

  // Suspect load
  // +suspect=0 or +suspect=1 loads every flop of the generated list with that
  // value while the core reset is still asserted, and +suspect=none leaves the
  // flops as the start state made them. The regional gates are held open in
  // reset, so the flops see the clock edges.
  string suspect = "none";
  bit    suspect_value;
  int    suspect_missed = 0;
  wire   suspect_clock = bench.clk_core;

  initial begin
    void'($value$plusargs("suspect=%s", suspect));
    if (suspect != "none" && suspect != "0" && suspect != "1")
      $fatal(1, "unknown +suspect=%s", suspect);
    if (suspect != "none") begin
      suspect_value = suspect == "1";
      #16.0;
      `include "suspect_load.svh"
      if (suspect_missed != 0)
        $fatal(1, "%0d suspect flops did not take the load", suspect_missed);
      $display("suspect loaded with %b at %0.3f ns", suspect_value, $realtime);
    end
  end

  // Lane 0 outcome
  logic request_seen = 0;

  always @(posedge bench.clk_dsp) begin
    if (bench.lane_preset_req[0] === 1'b1 && !request_seen)
      $display("UNKNOWN_START lane 0 taps %h at %0.3f ns", bench.lane_preset_taps[34:0], $realtime);
    request_seen <= bench.lane_preset_req[0] === 1'b1;
  end

  always @(posedge bench.reg_ack) begin
    if (bench.reg_write === 1'b0 && bench.reg_addr == 12'h010)
      $display("UNKNOWN_START lane 0 RESULT %h at %0.3f ns", bench.reg_rdata, $realtime);
    if (bench.reg_write === 1'b0 && bench.reg_addr == 12'h018)
      $display("UNKNOWN_START lane 0 MMSE %h at %0.3f ns", bench.reg_rdata, $realtime);
  end

endmodule
