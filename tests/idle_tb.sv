`timescale 1ns/1ps

// Idle run of sarez_lto, out of reset with clocks and bus traffic running and no training started
module idle_tb;

  localparam real RESET_NS = 32.0;
  localparam int BUS_WORDS = 40;

  logic            clk_core;
  logic            clk_dsp;
  logic            clk_reg;
  logic            rst_core_n;
  logic            rst_dsp_n;
  logic            rst_reg_n;
  logic [1279:0]   rx_data_in;
  logic [1279:0]   rx_data_out;
  logic [7:0]      lane_sample_valid;
  logic [63:0]     lane_sample;
  logic [103:0]    lane_phase;
  logic [7:0]      lane_preset_req;
  logic [279:0]    lane_preset_taps;
  logic [7:0]      lane_preset_ack;
  logic            reg_req;
  logic            reg_write;
  logic [11:0]     reg_addr;
  logic [34:0]     reg_wdata;
  logic            reg_ack;
  logic [34:0]     reg_rdata;
  logic            reg_error;
  logic            scan_en;
  logic [31:0]     scan_in;
  logic [31:0]     scan_out;

  sarez_lto dut (.*);

  // Run length
  // The idle stretch starts well after the resets end, once the sequencer
  // has closed every region, and the activity is taken from its start.
  real idle_from_ns = 400.0;
  real idle_ns = 4000.0;
  int  error_count = 0;

  initial begin
    void'($value$plusargs("idle_from_ns=%f", idle_from_ns));
    void'($value$plusargs("idle_ns=%f", idle_ns));
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR %0.3f ns [idle] %s", $realtime, message);
  endfunction

  // Clocks at the periods of the functional mode, as in the workload run
  initial begin
    int step;
    step = 0;
    #0.31;
    forever begin
      clk_core = 1;
      #0.354;
      clk_core = 0;
      if (step % 5 == 4)
        #0.356;
      else
        #0.355;
      step++;
    end
  end

  initial begin
    int step;
    step = 0;
    #0.57;
    forever begin
      clk_dsp = 1;
      #0.376;
      clk_dsp = 0;
      if (step % 10 == 9)
        #0.376;
      else
        #0.377;
      step++;
    end
  end

  initial begin
    #0.83;
    forever begin
      clk_reg = 1;
      #2.0;
      clk_reg = 0;
      #2.0;
    end
  end

  // Quiet inputs
  initial begin
    rst_core_n = 0;
    rst_dsp_n = 0;
    rst_reg_n = 0;
    lane_sample_valid = '0;
    lane_sample = '0;
    lane_phase = '0;
    lane_preset_ack = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    #(RESET_NS);
    rst_core_n = 1;
    rst_dsp_n = 1;
    rst_reg_n = 1;
  end

  // RX data bus
  // Mission traffic flows whether or not the block trains, so the bus
  // carries a new random word every cycle as in the workload run.
  logic [1279:0] bus_sent [2];
  int            bus_count = 0;

  always @(negedge clk_dsp) begin
    logic [1279:0] word;
    if (bus_count >= 2 && rx_data_out !== bus_sent[1])
      fail($sformatf("rx_data_out differs from rx_data_in two cycles earlier in %0d bits",
                     $countones(rx_data_out ^ bus_sent[1])));
    for (int w = 0; w < BUS_WORDS; w++)
      word[32 * w +: 32] = $urandom;
    bus_sent[1] = bus_sent[0];
    bus_sent[0] = word;
    rx_data_in <= word;
    bus_count++;
  end

  // Control outputs stay quiet and known once the resets have acted
  always @(negedge clk_core) begin
    if ($realtime > 2.0 * RESET_NS) begin
      if (lane_preset_req !== '0)
        fail($sformatf("lane_preset_req is %b in an idle block", lane_preset_req));
      if (reg_ack !== 1'b0 || reg_error !== 1'b0)
        fail($sformatf("reg_ack %b and reg_error %b without a request", reg_ack, reg_error));
    end
  end

  initial begin
    #(idle_from_ns);
    $display("%0.3f ns [idle] idle stretch starts", $realtime);
    #(idle_ns);
    $display("%0.3f ns [idle] idle stretch ends", $realtime);
    if (error_count == 0) begin
      $display("IDLE PASS");
    end else begin
      $display("IDLE FAIL: %0d errors", error_count);
      $error("idle run failed");
    end
    $finish;
  end

endmodule
