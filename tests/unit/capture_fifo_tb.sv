// Unit testbench of the capture FIFO

module capture_fifo_tb;

    localparam int DSP_HALF_PS = 376;
    localparam int CORE_HALF_PS = 355;
    localparam int RESET_PS = 32_000;
    localparam int DEPTH = 16;

    // The write side sees the read pointer up to three DSP edges late, in
    // which time the reader can pop four entries.
    localparam int FULL_SLACK = 4;

    logic        clk_dsp;
    logic        clk_core;
    logic        rst_dsp_n;
    logic        rst_core_n;
    logic        rst_dsp;
    logic        rst_core;
    logic        wr_valid;
    logic [7:0]  wr_sample;
    logic [12:0] wr_phase;
    logic        rd_valid;
    logic [7:0]  rd_sample;
    logic [12:0] rd_phase;
    logic        rd_pop;
    logic        rd_overflow;
    logic        rd_drain;

    int passed = 0;
    int failed = 0;

    initial begin
        clk_dsp = 1'b0;
        forever #(DSP_HALF_PS) clk_dsp = ~clk_dsp;
    end

    initial begin
        clk_core = 1'b0;
        #(211);
        forever #(CORE_HALF_PS) clk_core = ~clk_core;
    end

    reset_sync u_rst_dsp (
        .clk      (clk_dsp),
        .rst_n_in (rst_dsp_n),
        .rst_out  (rst_dsp)
    );

    reset_sync u_rst_core (
        .clk      (clk_core),
        .rst_n_in (rst_core_n),
        .rst_out  (rst_core)
    );

    capture_fifo dut (
        .wr_clk      (clk_dsp),
        .wr_rst      (rst_dsp),
        .wr_valid    (wr_valid),
        .wr_sample   (wr_sample),
        .wr_phase    (wr_phase),
        .rd_clk      (clk_core),
        .rd_rst      (rst_core),
        .rd_valid    (rd_valid),
        .rd_sample   (rd_sample),
        .rd_phase    (rd_phase),
        .rd_pop      (rd_pop),
        .rd_overflow (rd_overflow),
        .rd_drain    (rd_drain)
    );

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t ps: %s", $time, what);
        end
    endtask

    // Writer
    // Every presented sample carries a new 21-bit number in {phase, sample}.
    // While the write side is in reset the writer presents a sample in every
    // cycle, so the first cycle out of reset always carries one.
    typedef enum int {
        WRITE_NONE,
        WRITE_LANE_RATE,
        WRITE_RANDOM,
        WRITE_EVERY_CYCLE
    } write_mode_t;

    write_mode_t write_mode;
    logic [20:0] next_id;
    logic [20:0] first_after_reset;
    bit          wr_side_rst_before;

    function automatic bit next_valid();
        if (dut.wr_side_rst && write_mode != WRITE_NONE) begin
            return 1'b1;
        end
        case (write_mode)
            WRITE_LANE_RATE:   return !wr_valid && ($urandom_range(0, 3) != 0);
            WRITE_RANDOM:      return ($urandom_range(0, 1) == 1);
            WRITE_EVERY_CYCLE: return 1'b1;
            default:           return 1'b0;
        endcase
    endfunction

    always @(posedge clk_dsp) begin
        if (wr_side_rst_before && !dut.wr_side_rst && wr_valid) begin
            first_after_reset <= {wr_phase, wr_sample};
        end
        wr_side_rst_before <= dut.wr_side_rst;
        wr_valid <= next_valid();
        {wr_phase, wr_sample} <= next_id;
        next_id <= next_id + 1'b1;
    end

    // Reader
    int pop_percent;

    always @(posedge clk_core) begin
        rd_pop <= ($urandom_range(0, 99) < pop_percent);
    end

    // Scoreboard
    // Every accepted sample must come out once, in order, unless a reset
    // takes it. A reset of either side empties both, so the model drops its
    // queue when the read side enters reset, and again when the write side
    // enters reset while the read side already is (the write side can accept
    // a few samples between the two).
    logic [20:0] pending [$];
    logic [20:0] first_read;
    int          accepted;
    int          dropped;
    int          read_errors;
    int          peak;
    bit          rd_side_rst_before;
    time         core_reset_since;

    // The write side learns of a core reset through a synchronizer, so it
    // may accept samples for three DSP edges after the core reset starts.
    always @(posedge rst_core) begin
        core_reset_since <= $time;
    end

    always @(posedge clk_dsp) begin
        if (dut.wr_side_rst && !wr_side_rst_before && dut.rd_side_rst) begin
            pending.delete();
        end
        if (dut.write && !dut.wr_side_rst) begin
            pending.push_back({dut.in_phase, dut.in_sample});
            accepted <= accepted + 1;
            if (rst_core && $time - core_reset_since > 4 * 2 * DSP_HALF_PS) begin
                check(1'b0, "sample accepted while the core is in reset");
            end
            if (pending.size() > DEPTH) begin
                check(1'b0, $sformatf("%0d entries held in a %0d-entry FIFO", pending.size(), DEPTH));
            end
            if (pending.size() > peak) begin
                peak <= pending.size();
            end
        end
        if (dut.drop && !dut.wr_side_rst) begin
            dropped <= dropped + 1;
            if (pending.size() < DEPTH - FULL_SLACK) begin
                check(1'b0, $sformatf("sample dropped with only %0d entries held", pending.size()));
            end
        end
    end

    always @(posedge clk_core) begin
        if (dut.rd_side_rst && !rd_side_rst_before) begin
            pending.delete();
        end
        rd_side_rst_before <= dut.rd_side_rst;
        if (dut.rd_side_rst && rd_valid) begin
            check(1'b0, "rd_valid while the read side is in reset");
        end
        if (rd_valid && rd_pop) begin
            if (pending.size() == 0) begin
                read_errors <= read_errors + 1;
                check(1'b0, $sformatf("read %h with nothing pending", {rd_phase, rd_sample}));
            end else begin
                if ({rd_phase, rd_sample} != pending[0]) begin
                    read_errors <= read_errors + 1;
                    check(1'b0, $sformatf("read %h, expected %h", {rd_phase, rd_sample}, pending[0]));
                end
                if (pending[0] == first_after_reset) begin
                    first_read <= pending[0];
                end
                void'(pending.pop_front());
            end
        end
    end

    // Stimulus helpers
    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic reset_both();
        rst_dsp_n = 1'b0;
        rst_core_n = 1'b0;
        #(RESET_PS);
        rst_dsp_n = 1'b1;
        rst_core_n = 1'b1;
        wait (!dut.wr_side_rst && !dut.rd_side_rst);
        core_cycles(4);
    endtask

    int read_errors_before = 0;

    // Stops writing and pops until the FIFO is empty, then checks that
    // nothing accepted was left behind.
    task automatic settle(input string what);
        write_mode = WRITE_NONE;
        pop_percent = 100;
        core_cycles(40);
        check(pending.size() == 0 && !rd_valid, {what, ": every accepted sample read"});
        check(read_errors == read_errors_before, {what, ": reads in order and complete"});
        read_errors_before = read_errors;
    endtask

    // One test of a reset in mid-traffic. which is 0 for the DSP reset, 1
    // for the core reset and 2 for both, with the second one offset. The
    // random offsets may be zero, which the lint waiver below allows.
    /* verilator lint_off ZERODLY */
    task automatic reset_in_traffic(input int which);
        int lead;
        int offset;
        string name;
        name = (which == 0) ? "DSP reset" : (which == 1) ? "core reset" : "both resets";
        write_mode = WRITE_LANE_RATE;
        pop_percent = $urandom_range(70, 100);
        lead = $urandom_range(20, 200);
        core_cycles(lead);
        offset = $urandom_range(0, 2 * DSP_HALF_PS * 3);
        #(offset);
        if (which == 0) begin
            rst_dsp_n = 1'b0;
            #(RESET_PS);
            rst_dsp_n = 1'b1;
        end else if (which == 1) begin
            rst_core_n = 1'b0;
            #(RESET_PS);
            rst_core_n = 1'b1;
        end else begin
            rst_dsp_n = 1'b0;
            #(offset);
            rst_core_n = 1'b0;
            #(RESET_PS - offset);
            rst_dsp_n = 1'b1;
            #(offset);
            rst_core_n = 1'b1;
        end
        wait (!dut.wr_side_rst && !dut.rd_side_rst);
        core_cycles($urandom_range(60, 300));
        settle(name);
        check(first_read == first_after_reset, {name, ": the sample of the first cycle after reset was read"});
        check(!rd_overflow, {name, ": no overflow at the lane rate"});
    endtask
    /* verilator lint_on ZERODLY */

    // Main sequence
    int dropped_before;

    initial begin
        rd_drain = 1'b0;
        wr_valid = 1'b0;
        wr_sample = '0;
        wr_phase = '0;
        rd_pop = 1'b0;
        next_id = '0;
        accepted = 0;
        dropped = 0;
        read_errors = 0;
        peak = 0;
        write_mode = WRITE_NONE;
        pop_percent = 0;
        rst_dsp_n = 1'b0;
        rst_core_n = 1'b0;
        core_cycles(3);
        reset_both();
        check(!rd_valid && !rd_overflow, "empty and no overflow after reset");

        // Lane rate, reader always ready
        write_mode = WRITE_LANE_RATE;
        pop_percent = 100;
        core_cycles(4000);
        settle("lane rate");
        check(dropped == 0, "no drop at the lane rate");
        check(accepted > 1500, $sformatf("lane rate traffic flowed (%0d samples)", accepted));
        check(peak <= 4, $sformatf("peak fill %0d at the lane rate with a ready reader", peak));

        // Random valid patterns against a slow reader
        for (int round = 0; round < 8; round++) begin
            write_mode = (round % 2 == 0) ? WRITE_RANDOM : WRITE_EVERY_CYCLE;
            pop_percent = $urandom_range(20, 90);
            core_cycles(2000);
            settle($sformatf("random traffic, round %0d", round));
        end
        check(dropped > 0, $sformatf("slow reader caused drops (%0d)", dropped));
        check(peak == DEPTH, $sformatf("all %0d entries used (peak %0d)", DEPTH, peak));

        // Overflow flag and drain
        rd_drain = 1'b1;
        core_cycles(10);
        rd_drain = 1'b0;
        core_cycles(4);
        check(!rd_overflow, "drain clears the overflow flag");
        dropped_before = dropped;
        pop_percent = 0;
        write_mode = WRITE_EVERY_CYCLE;
        wait (dropped > dropped_before);
        core_cycles(6);
        check(rd_overflow, "overflow flag seen within six core cycles of a drop");
        write_mode = WRITE_NONE;
        core_cycles(4);
        pop_percent = 100;
        core_cycles(40);
        check(pending.size() == 0, "all sixteen entries read after the overflow");
        check(rd_overflow, "overflow flag holds until drained");
        rd_drain = 1'b1;
        core_cycles(10);
        rd_drain = 1'b0;
        core_cycles(4);
        check(!rd_overflow, "drain clears the flag after an overflow");
        pop_percent = 0;
        write_mode = WRITE_EVERY_CYCLE;
        core_cycles(40);
        rd_drain = 1'b1;
        core_cycles(10);
        rd_drain = 1'b0;
        core_cycles(6);
        check(rd_overflow, "drops during a drain keep the flag set");
        settle("overflow");
        rd_drain = 1'b1;
        core_cycles(10);
        rd_drain = 1'b0;

        // Resets at the minimum length, alone and together, at random points
        // of the traffic
        for (int round = 0; round < 60; round++) begin
            reset_in_traffic(round % 3);
        end

        if (failed != 0) begin
            $display("%0d passed, %0d failed", passed, failed);
            $fatal(1, "capture FIFO tests failed");
        end
        $display("accepted %0d, dropped %0d, peak fill %0d", accepted, dropped, peak);
        $finish;
    end

    final begin
        if (failed == 0) begin
            $display("%0d passed, %0d failed", passed, failed);
        end
    end

    initial begin
        #(200_000_000);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog expired");
    end

endmodule
