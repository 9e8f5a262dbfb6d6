`timescale 1ns/1fs

// Four-state check that no control output of sarez_lto is unknown after reset
module fourstate_tb;

    localparam real CORE_NS = 0.7092;
    localparam real DSP_NS = 0.7529;
    localparam real REG_NS = 4.0;
    localparam real RESET_NS = 32.0;
    localparam int  SETTLE_REG_CYCLES = 16;
    localparam int  ACK_LIMIT_REG_CYCLES = 64;
    localparam int  IDLE_REG_CYCLES = 250;
    localparam logic [34:0] ID_VALUE = 35'h05A7E0001;
    localparam int  CONTROL_BITS = 10;

    // Clocks and resets
    logic clk_core = 1'b0;
    logic clk_dsp = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_dsp_n = 1'b0;
    logic rst_reg_n = 1'b0;

    // Quiet inputs
    logic [1279:0] rx_data_in = '0;
    logic [7:0]    lane_sample_valid = '0;
    logic [63:0]   lane_sample = '0;
    logic [103:0]  lane_phase = '0;
    logic [7:0]    lane_preset_ack = '0;
    logic          reg_req = 1'b0;
    logic          reg_write = 1'b0;
    logic [11:0]   reg_addr = '0;
    logic [34:0]   reg_wdata = '0;
    logic          scan_en = 1'b0;
    logic [31:0]   scan_in = '0;

    // Outputs
    wire [1279:0] rx_data_out;
    wire [7:0]    lane_preset_req;
    wire [279:0]  lane_preset_taps;
    wire          reg_ack;
    wire [34:0]   reg_rdata;
    wire          reg_error;
    wire [31:0]   scan_out;

    sarez_lto dut (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .clk_dsp           (clk_dsp),
        .rst_dsp_n         (rst_dsp_n),
        .clk_reg           (clk_reg),
        .rst_reg_n         (rst_reg_n),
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

    // The clocks start at unrelated phases, as they would from three sources.
    initial begin
        #0.31;
        forever #(CORE_NS / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #0.57;
        forever #(DSP_NS / 2.0) clk_dsp = ~clk_dsp;
    end

    initial begin
        #1.13;
        forever #(REG_NS / 2.0) clk_reg = ~clk_reg;
    end

    // Control outputs
    // Bits 7:0 are lane_preset_req, then reg_ack and reg_error.
    bit    checking = 1'b0;
    bit    unknown_seen [CONTROL_BITS];
    real   unknown_time [CONTROL_BITS];
    string failures [$];

    function automatic string control_name(int index);
        if (index < 8) begin
            return $sformatf("lane_preset_req[%0d]", index);
        end
        return index == 8 ? "reg_ack" : "reg_error";
    endfunction

    function automatic void look();
        logic [CONTROL_BITS-1:0] control;
        control = {reg_error, reg_ack, lane_preset_req};
        for (int i = 0; i < CONTROL_BITS; i++) begin
            if ($isunknown(control[i]) && !unknown_seen[i]) begin
                unknown_seen[i] = 1'b1;
                unknown_time[i] = $realtime;
                $display("%0.3f ns: %s is %b", $realtime, control_name(i), control[i]);
            end
        end
    endfunction

    always @(lane_preset_req or reg_ack or reg_error) begin
        if (checking) begin
            look();
        end
    end

    always @(posedge clk_core or posedge clk_dsp or posedge clk_reg) begin
        if (checking) begin
            look();
        end
    end

    function automatic int unknown_bits(logic [1279:0] value, int width);
        int count = 0;
        for (int i = 0; i < width; i++) begin
            count += int'($isunknown(value[i]));
        end
        return count;
    endfunction

    // Register read of ID
    task automatic read_id();
        int cycles;

        @(negedge clk_reg);
        reg_addr = 12'h000;
        reg_write = 1'b0;
        reg_req = 1'b1;
        cycles = 0;
        while (reg_ack !== 1'b1 && cycles < ACK_LIMIT_REG_CYCLES) begin
            @(negedge clk_reg);
            cycles++;
        end
        if (reg_ack !== 1'b1) begin
            failures.push_back($sformatf("no reg_ack within %0d clk_reg cycles of a read", ACK_LIMIT_REG_CYCLES));
        end else begin
            $display("%0.3f ns: ID read ended after %0d clk_reg cycles, reg_error %b, reg_rdata %h",
                     $realtime, cycles, reg_error, reg_rdata);
            if (reg_error !== 1'b0) begin
                failures.push_back($sformatf("ID read ended with reg_error %b", reg_error));
            end
            if (reg_rdata !== ID_VALUE) begin
                failures.push_back($sformatf("ID read gave %h", reg_rdata));
            end
        end

        reg_req = 1'b0;
        cycles = 0;
        while (reg_ack !== 1'b0 && cycles < ACK_LIMIT_REG_CYCLES) begin
            @(negedge clk_reg);
            cycles++;
        end
        if (reg_ack !== 1'b0) begin
            failures.push_back("reg_ack stayed up after the request fell");
        end
    endtask

    initial begin
        string unknown_list;

        // All three resets for the minimum length, from an unknown state.
        // By the end of it every reset has acted, so the outputs are
        // checked from then on.
        #(RESET_NS);
        checking = 1'b1;
        look();
        rst_core_n = 1'b1;
        rst_dsp_n = 1'b1;
        rst_reg_n = 1'b1;

        repeat (SETTLE_REG_CYCLES) @(posedge clk_reg);
        read_id();
        repeat (IDLE_REG_CYCLES) @(posedge clk_reg);
        look();

        // Unknown bits are reported above, so only a raised one counts here.
        if ((|lane_preset_req) === 1'b1 || reg_ack === 1'b1 || reg_error === 1'b1) begin
            failures.push_back($sformatf("raised at the end: lane_preset_req %b, reg_ack %b, reg_error %b",
                                         lane_preset_req, reg_ack, reg_error));
        end

        $display("%0.3f ns: checked %0d control outputs (lane_preset_req[7:0], reg_ack, reg_error) from %0.3f ns",
                 $realtime, CONTROL_BITS, RESET_NS);
        $display("unknown data output bits at the end: rx_data_out %0d of 1280, lane_preset_taps %0d of 280, reg_rdata %0d of 35, scan_out %0d of 32",
                 unknown_bits(rx_data_out, 1280), unknown_bits(1280'(lane_preset_taps), 280),
                 unknown_bits(1280'(reg_rdata), 35), unknown_bits(1280'(scan_out), 32));

        unknown_list = "";
        for (int i = 0; i < CONTROL_BITS; i++) begin
            if (unknown_seen[i]) begin
                unknown_list = {unknown_list, " ", control_name(i), $sformatf(" (from %0.3f ns)", unknown_time[i])};
            end
        end
        if (unknown_list != "") begin
            failures.push_front({"unknown:", unknown_list});
        end

        if (failures.size() == 0) begin
            $display("FOURSTATE PASS");
        end else begin
            string summary;
            summary = failures[0];
            foreach (failures[i]) begin
                $error("%s", failures[i]);
                if (i > 0) begin
                    summary = {summary, "; ", failures[i]};
                end
            end
            $display("FOURSTATE FAIL: %s", summary);
        end
        $finish;
    end

endmodule
