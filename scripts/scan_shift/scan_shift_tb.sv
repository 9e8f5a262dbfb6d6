`timescale 1ns/1ps

// Shift simulation through every scan chain of a stitched sarez_lto netlist
module scan_shift_tb;

    // Length, inversion and clock of each chain, traced from the netlist
    `include "chains.svh"

    localparam real SHIFT_NS = 10.0;
    localparam int  EXTRA_BITS = 64;
    localparam string CLOCK_NAME [3] = '{"clk_reg ", "clk_dsp ", "clk_core"};

    // Only the clock of the domain being shifted toggles.
    logic [2:0] clock = '0;

    logic [1279:0] rx_data_in = '0;
    logic [7:0]    lane_sample_valid = '0;
    logic [63:0]   lane_sample = '0;
    logic [103:0]  lane_phase = '0;
    logic [7:0]    lane_preset_ack = '0;
    logic          reg_req = 1'b0;
    logic          reg_write = 1'b0;
    logic [11:0]   reg_addr = '0;
    logic [34:0]   reg_wdata = '0;
    logic          scan_en = 1'b1;
    logic [31:0]   scan_in = '0;

    wire [1279:0] rx_data_out;
    wire [7:0]    lane_preset_req;
    wire [279:0]  lane_preset_taps;
    wire          reg_ack;
    wire [34:0]   reg_rdata;
    wire          reg_error;
    wire [31:0]   scan_out;

    sarez_lto dut (
        .clk_core          (clock[2]),
        .rst_core_n        (1'b1),
        .clk_dsp           (clock[1]),
        .rst_dsp_n         (1'b1),
        .clk_reg           (clock[0]),
        .rst_reg_n         (1'b1),
        .rx_data_in        (rx_data_in),
        .rx_data_out       (rx_data_out),
        .lane_sample_valid (lane_sample_valid),
        .lane_sample       (lane_sample),
        .lane_phase        (lane_phase),
        .lane_preset_req   (lane_preset_req),
        .lane_preset_taps  (lane_preset_taps),
        .lane_preset_ack   (lane_preset_ack),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .reg_error         (reg_error),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // Pattern bit k of a chain, different on every chain
    function automatic logic pattern(int chain, int k);
        logic [63:0] x;
        x = 64'(chain) * 64'h9E37_79B9_7F4A_7C15 + 64'(k) * 64'hBF58_476D_1CE4_E5B9;
        x ^= x >> 31;
        x *= 64'h94D0_49BB_1331_11EB;
        x ^= x >> 29;
        return x[0];
    endfunction

    int compared [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];

    // Shift every chain of one domain until its whole length plus
    // EXTRA_BITS have come out. After shift m, scan_out carries bit
    // m - length + 1, inverted when the chain inverts.
    task automatic shift_domain(int domain);
        int shifts = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (CHAIN_CLOCK[i] == domain && CHAIN_LENGTH[i] + EXTRA_BITS > shifts) begin
                shifts = CHAIN_LENGTH[i] + EXTRA_BITS;
            end
        end
        for (int m = 1; m <= shifts; m++) begin
            for (int i = 0; i < CHAINS; i++) begin
                if (CHAIN_CLOCK[i] == domain) begin
                    scan_in[i] = pattern(i, m);
                end
            end
            #(SHIFT_NS / 4.0);
            clock[domain] = 1'b1;
            #(SHIFT_NS / 4.0);
            for (int i = 0; i < CHAINS; i++) begin
                if (CHAIN_CLOCK[i] == domain && m >= CHAIN_LENGTH[i]) begin
                    logic expected;
                    expected = pattern(i, m - CHAIN_LENGTH[i] + 1) ^ CHAIN_INVERTS[i];
                    compared[i]++;
                    if (scan_out[i] !== expected) begin
                        if (wrong[i] == 0) begin
                            first_wrong[i] = m;
                        end
                        wrong[i]++;
                    end
                end
            end
            #(SHIFT_NS / 4.0);
            clock[domain] = 1'b0;
            #(SHIFT_NS / 4.0);
        end
    endtask

    initial begin
        string failed;

        for (int domain = 0; domain < 3; domain++) begin
            shift_domain(domain);
        end

        failed = "";
        for (int i = 0; i < CHAINS; i++) begin
            $display("chain %2d %s length %5d, %s: %0d bits compared, %0d wrong%s",
                     i, CLOCK_NAME[CHAIN_CLOCK[i]], CHAIN_LENGTH[i],
                     CHAIN_INVERTS[i] ? "inverting" : "not inverting", compared[i], wrong[i],
                     wrong[i] != 0 ? $sformatf(" from shift %0d", first_wrong[i]) : "");
            if (wrong[i] != 0 || compared[i] <= EXTRA_BITS) begin
                failed = {failed, $sformatf(" %0d", i)};
            end
        end

        if (failed == "") begin
            $display("SCAN_SHIFT PASS");
        end else begin
            $error("chains that did not deliver their pattern:%s", failed);
            $display("SCAN_SHIFT FAIL: chains%s", failed);
        end
        $finish;
    end

endmodule
