`timescale 1ns/1ps

// Regional clock gates of sarez_lto under scan_en, with every region idle
module scan_gate_tb;

  localparam real CORE_NS = 0.7092;
  localparam real DSP_NS = 0.7529;
  localparam real REG_NS = 4.0;
  localparam real RESET_NS = 32.0;
  localparam int  LANES = 8;
  localparam int  ENGINES = 1;
  localparam int  REGIONS = LANES + ENGINES + 3;
  localparam int  WINDOW = 100;

  logic            clk_core = 0;
  logic            clk_dsp = 0;
  logic            clk_reg = 0;
  logic            rst_core_n = 0;
  logic            rst_dsp_n = 0;
  logic            rst_reg_n = 0;
  logic [1279:0]   rx_data_in = '0;
  logic [1279:0]   rx_data_out;
  logic [7:0]      lane_sample_valid = '0;
  logic [63:0]     lane_sample = '0;
  logic [103:0]    lane_phase = '0;
  logic [7:0]      lane_preset_req;
  logic [279:0]    lane_preset_taps;
  logic [7:0]      lane_preset_ack = '0;
  logic            reg_req = 0;
  logic            reg_write = 0;
  logic [11:0]     reg_addr = '0;
  logic [34:0]     reg_wdata = '0;
  logic            reg_ack;
  logic [34:0]     reg_rdata;
  logic            reg_error;
  logic            scan_en = 1;
  logic [31:0]     scan_in = '0;
  logic [31:0]     scan_out;

  sarez_lto dut (.*);

  always #(CORE_NS / 2.0) clk_core = !clk_core;
  always #(DSP_NS / 2.0) clk_dsp = !clk_dsp;
  always #(REG_NS / 2.0) clk_reg = !clk_reg;

  // Gated clock of every region
  // A netlist has lost the RTL's hierarchy, so there the probes are the
  // GCLK pins of the clock gate cells, found by instance name.
  logic [REGIONS-1:0] gated;
  string              region_name [REGIONS];

`ifdef SCAN_GATE_NETLIST
  assign gated[0] = dut.\lane[0].u_gate.u_icg.u_cell .GCLK;
  assign gated[1] = dut.\lane[1].u_gate.u_icg.u_cell .GCLK;
  assign gated[2] = dut.\lane[2].u_gate.u_icg.u_cell .GCLK;
  assign gated[3] = dut.\lane[3].u_gate.u_icg.u_cell .GCLK;
  assign gated[4] = dut.\lane[4].u_gate.u_icg.u_cell .GCLK;
  assign gated[5] = dut.\lane[5].u_gate.u_icg.u_cell .GCLK;
  assign gated[6] = dut.\lane[6].u_gate.u_icg.u_cell .GCLK;
  assign gated[7] = dut.\lane[7].u_gate.u_icg.u_cell .GCLK;
  assign gated[8] = dut.\engine[0].u_gate.u_icg.u_cell .GCLK;
  assign gated[9] = dut.\u_gate_corr.u_icg.u_cell .GCLK;
  assign gated[10] = dut.\u_gate_gen.u_icg.u_cell .GCLK;
  assign gated[11] = dut.\u_gate_trk.u_icg.u_cell .GCLK;
`else
  for (genvar l = 0; l < LANES; l++) begin : lane_probe
    assign gated[l] = dut.lane[l].u_gate.gated_clk;
  end
  for (genvar n = 0; n < ENGINES; n++) begin : engine_probe
    assign gated[LANES + n] = dut.engine[n].u_gate.gated_clk;
  end
  assign gated[LANES + ENGINES] = dut.u_gate_corr.gated_clk;
  assign gated[LANES + ENGINES + 1] = dut.u_gate_gen.gated_clk;
  assign gated[LANES + ENGINES + 2] = dut.u_gate_trk.gated_clk;
`endif

  initial begin
    for (int l = 0; l < LANES; l++)
      region_name[l] = $sformatf("lane[%0d].u_gate", l);
    for (int n = 0; n < ENGINES; n++)
      region_name[LANES + n] = $sformatf("engine[%0d].u_gate", n);
    region_name[LANES + ENGINES] = "u_gate_corr";
    region_name[LANES + ENGINES + 1] = "u_gate_gen";
    region_name[LANES + ENGINES + 2] = "u_gate_trk";
  end

  // Rising edges of each gated clock
  int rises [REGIONS];

  for (genvar r = 0; r < REGIONS; r++) begin : count
    always @(posedge gated[r])
      rises[r]++;
  end

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %s", message);
  endfunction

  // Counts each gated clock over a window of core cycles and compares it
  // with what the gate must do: pass every edge, or none.
  task automatic judge_window(bit running, string what);
    repeat (2) @(negedge clk_core);
    foreach (rises[r])
      rises[r] = 0;
    repeat (WINDOW) @(negedge clk_core);
    begin
      string counts = "";
      foreach (rises[r])
        counts = {counts, $sformatf(" %0d", rises[r])};
      $display("%0.3f ns: rising edges %s:%s", $realtime, what, counts);
    end
    foreach (rises[r]) begin
      if (running && rises[r] != WINDOW)
        fail($sformatf("%s: %0d rising edges in %0d clk_core cycles %s, expected %0d",
                       region_name[r], rises[r], WINDOW, what, WINDOW));
      if (!running && rises[r] != 0)
        fail($sformatf("%s: %0d rising edges in %0d clk_core cycles %s, expected none",
                       region_name[r], rises[r], WINDOW, what));
    end
  endtask

  // scan_en moves while clk_core is low, with the gates' latches open. Moved at
  // the falling edge itself, it would race the gates' latency assertion,
  // which samples there.
  task automatic set_scan_en(bit value);
    @(negedge clk_core);
    #(CORE_NS / 4.0);
    scan_en = value;
  endtask

  // The sequencer closes every region soon after the core reset, and no
  // run is started, so the regions stay idle from then on. In a netlist
  // scan_en also switches every flop to shift, so there the reset is taken
  // with scan_en low and the last window, which needs the reset state, is
  // left out.
  initial begin
`ifdef SCAN_GATE_NETLIST
    scan_en = 0;
`endif
    #(RESET_NS);
    rst_core_n = 1;
    rst_dsp_n = 1;
    rst_reg_n = 1;
    repeat (200) @(negedge clk_core);

    if (scan_en)
      judge_window(1, "with scan_en high since reset");
    set_scan_en(0);
    judge_window(0, "with scan_en low");
    set_scan_en(1);
    judge_window(1, "with scan_en raised again");
`ifndef SCAN_GATE_NETLIST
    set_scan_en(0);
    judge_window(0, "with scan_en low again");
`endif

    if (error_count == 0) begin
      $display("SCAN_GATE PASS");
    end else begin
      $display("SCAN_GATE FAIL: %0d errors", error_count);
      $error("scan gate check failed");
    end
    $finish;
  end

endmodule
