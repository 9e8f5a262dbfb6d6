// Unit testbench of the lane averager behind its capture FIFO

module lane_averager_tb;

    localparam int DSP_HALF_PS = 376;
    localparam int CORE_HALF_PS = 355;
    localparam int RESET_PS = 32_000;
    localparam int PERIOD = 8191;
    localparam int CLEAR_CYCLES = 2048;
    localparam int DEPTH = 16;

    // The lane is steered so that its next phase 0 comes this many samples
    // (about 2,330 core cycles) after an arm or a break, well clear of the
    // end of the 2,048-cycle clear.
    localparam int LEAD_SAMPLES = 1100;

    logic        clk_dsp;
    logic        clk_core;
    logic        rst_dsp_n;
    logic        rst_core_n;
    logic        rst_dsp;
    logic        rst_core;
    logic        region_enable;
    logic        lane_clk;
    logic        lane_valid;
    logic [7:0]  lane_sample;
    logic [12:0] lane_phase;
    logic        fifo_valid;
    logic [7:0]  fifo_sample;
    logic [12:0] fifo_phase;
    logic        fifo_overflow;
    logic        fifo_drain;
    logic        averager_pop;
    logic        hold_pop;
    logic        arm;
    logic [12:0] stride;
    logic [10:0] periods_m1;
    logic        busy;
    logic        done;
    logic        error_break;
    logic        error_overflow;
    logic        sum_read;
    logic [12:0] sum_phase;
    logic        sum_valid;
    logic [18:0] sum_data;

    int passed = 0;
    int failed = 0;

    initial begin
        clk_dsp = 1'b0;
        forever #(DSP_HALF_PS) clk_dsp = ~clk_dsp;
    end

    initial begin
        clk_core = 1'b0;
        #(97);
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

    clock_gate u_gate (
        .clk         (clk_core),
        .enable      (region_enable),
        .test_enable (1'b0),
        .gated_clk   (lane_clk)
    );

    capture_fifo u_fifo (
        .wr_clk      (clk_dsp),
        .wr_rst      (rst_dsp),
        .wr_valid    (lane_valid),
        .wr_sample   (lane_sample),
        .wr_phase    (lane_phase),
        .rd_clk      (clk_core),
        .rd_rst      (rst_core),
        .rd_valid    (fifo_valid),
        .rd_sample   (fifo_sample),
        .rd_phase    (fifo_phase),
        .rd_pop      (averager_pop & ~hold_pop),
        .rd_overflow (fifo_overflow),
        .rd_drain    (fifo_drain)
    );

    lane_averager u_avg (
        .clk            (lane_clk),
        .rst            (rst_core),
        .fifo_valid     (fifo_valid),
        .fifo_sample    (fifo_sample),
        .fifo_phase     (fifo_phase),
        .fifo_overflow  (fifo_overflow),
        .fifo_pop       (averager_pop),
        .fifo_drain     (fifo_drain),
        .arm            (arm),
        .stride         (stride),
        .periods_m1     (periods_m1),
        .busy           (busy),
        .done           (done),
        .error_break    (error_break),
        .error_overflow (error_overflow),
        .sum_read       (sum_read),
        .sum_phase      (sum_phase),
        .sum_valid      (sum_valid),
        .sum_data       (sum_data)
    );

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t ps: %s", $time, what);
        end
    endtask

    // Core cycle count, the testbench's time base
    longint cycle;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    // Lane model
    // Sends one sample every second DSP cycle (lane rate), in every cycle
    // (full rate, beyond what a lane may do), or in bursts of four
    // back-to-back samples followed by four idle cycles. Every sample is
    // logged with the core cycle in which it was presented.
    typedef enum int {
        LANE_OFF,
        LANE_RATE,
        LANE_FULL_RATE,
        LANE_BURST
    } lane_mode_t;

    typedef struct {
        int     phase;
        int     sample;
        longint cycle;
    } sent_t;

    // A jump is asked for by raising jump_token with the new phase in
    // jump_phase, and taken by the next sample.
    lane_mode_t lane_mode;
    int         lane_next;
    int         jump_phase;
    int         jump_token;
    int         jump_served;
    int         burst_count;
    sent_t      sent [$];

    always @(posedge clk_dsp) begin
        bit valid;
        int phase;
        int value;
        case (lane_mode)
            LANE_RATE:      valid = !lane_valid;
            LANE_FULL_RATE: valid = 1'b1;
            LANE_BURST:     valid = (burst_count < 4);
            default:        valid = 1'b0;
        endcase
        burst_count <= (burst_count + 1) % 8;
        lane_valid <= valid;
        if (valid) begin
            phase = (jump_token != jump_served) ? jump_phase : lane_next;
            value = $urandom_range(0, 255);
            jump_served <= jump_token;
            lane_phase <= 13'(phase);
            lane_sample <= 8'(value);
            lane_next <= (phase + int'(stride)) % PERIOD;
            sent.push_back('{phase, (value >= 128) ? value - 256 : value, cycle});
        end
    end

    // The phase that puts phase 0 LEAD_SAMPLES samples ahead
    function automatic int lead_phase(input int step);
        return (PERIOD - (LEAD_SAMPLES * step) % PERIOD) % PERIOD;
    endfunction

    // Restarts and errors
    // An arm sampled at an edge, or a break flagged at the edge before the
    // pulse is seen, starts a clear of 2,048 cycles from that edge.
    longint restart_cycle;
    int     breaks;
    int     overflows;

    always @(posedge clk_core) begin
        if (arm) begin
            restart_cycle <= cycle;
        end
        if (error_break) begin
            restart_cycle <= cycle - 1;
            breaks <= breaks + 1;
        end
        if (error_overflow) begin
            overflows <= overflows + 1;
        end
    end

    // FIFO traffic
    // A reset empties the FIFO, so the pop count is then brought level with
    // the write count.
    int writes_total;
    int pops_total;
    int drops_total;

    always @(posedge clk_dsp) begin
        if (u_fifo.write && !u_fifo.wr_side_rst) begin
            writes_total <= writes_total + 1;
        end
        if (u_fifo.drop && !u_fifo.wr_side_rst) begin
            drops_total <= drops_total + 1;
        end
    end

    always @(posedge clk_core) begin
        if (u_fifo.rd_side_rst) begin
            pops_total <= writes_total;
        end else if (fifo_valid && averager_pop && !hold_pop) begin
            pops_total <= pops_total + 1;
        end
    end

    // Forwarding use
    int near_forwards;
    int far_forwards;

    always @(posedge clk_core) begin
        if (u_avg.add_valid && (u_avg.add_pick_upper[0] || u_avg.add_pick_lower[0])) begin
            near_forwards <= near_forwards + 1;
        end
        if (u_avg.add_valid && (u_avg.add_pick_upper[1] || u_avg.add_pick_lower[1])) begin
            far_forwards <= far_forwards + 1;
        end
    end

    // Sum read port monitor
    // A read sampled at edge t returns its sum from edge t + 2 on, where the
    // testbench sees it at edge t + 3.
    longint read_cycles [$];
    int     returned [$];
    int     latency_errors;

    always @(posedge clk_core) begin
        if (sum_read && done) begin
            read_cycles.push_back(cycle);
        end
        if (sum_valid) begin
            if (read_cycles.size() == 0) begin
                latency_errors <= latency_errors + 1;
            end else begin
                if (read_cycles.pop_front() + 3 != cycle) begin
                    latency_errors <= latency_errors + 1;
                end
                returned.push_back((sum_data[18]) ? int'(sum_data) - (1 << 19) : int'(sum_data));
            end
        end
    end

    // Stimulus helpers
    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    // Counts of one run: errors, drops and the FIFO's peak fill
    int  break_base;
    int  overflow_base;
    int  drop_base;
    int  peak;
    bit  watching;

    function automatic int run_breaks();
        return breaks - break_base;
    endfunction

    function automatic int run_overflows();
        return overflows - overflow_base;
    endfunction

    function automatic int run_drops();
        return drops_total - drop_base;
    endfunction

    task automatic watch_fifo();
        peak = 0;
        while (watching) begin
            @(posedge clk_dsp);
            if (writes_total - pops_total > peak) begin
                peak = writes_total - pops_total;
            end
        end
    endtask

    // Starts the lane so that phase 0 comes LEAD_SAMPLES samples later, then
    // arms the averager. With release_hold the FIFO's reader is let go in
    // the cycle that the arm is sampled. With immediate the arm is raised at
    // once, so that it is sampled by the next edge.
    task automatic start_run(input int step, input int periods, input lane_mode_t mode, input bit release_hold, input bit immediate);
        stride = 13'(step);
        periods_m1 = 11'(periods - 1);
        if (!immediate) begin
            @(negedge clk_dsp);
        end
        jump_phase = lead_phase(step);
        jump_token++;
        lane_mode = mode;
        sent.delete();
        if (!immediate) begin
            @(negedge clk_core);
        end
        break_base = breaks;
        overflow_base = overflows;
        drop_base = drops_total;
        arm = 1'b1;
        if (release_hold) begin
            hold_pop = 1'b0;
        end
        if (immediate) begin
            @(posedge clk_core);
            @(negedge clk_core);
            check(int'(u_avg.state) == 1, "arm taken by the first edge out of reset (state 1 is the clear)");
        end else begin
            @(negedge clk_core);
        end
        arm = 1'b0;
        watching = 1'b0;
        @(posedge clk_dsp);
        watching = 1'b1;
        fork
            watch_fifo();
        join_none
        core_cycles(2);
        check(busy && !done, "busy and not done after arm");
    endtask

    // Jumps the lane to a phase that puts phase 0 LEAD_SAMPLES samples ahead,
    // which is a break unless the averager is clearing.
    task automatic steer_lane();
        @(negedge clk_dsp);
        jump_phase = lead_phase(int'(stride));
        jump_token++;
    endtask

    task automatic wait_done(input int periods, input string name);
        longint limit;
        limit = cycle + 64'(periods) * 64'd18_000 + 64'd60_000;
        while (!done && cycle < limit) begin
            @(posedge clk_core);
        end
        watching = 1'b0;
        check(done && !busy, {name, ": done"});
    endtask

    // Works out the sums that the averager must hold: N periods from the
    // first phase-0 sample presented after the last clear ended.
    function automatic bit expected_sums(input int periods, output int sums [PERIOD], output string why);
        longint clear_end;
        int     first;
        clear_end = restart_cycle + 64'(CLEAR_CYCLES);
        first = -1;
        foreach (sums[p]) begin
            sums[p] = 0;
        end
        foreach (sent[i]) begin
            if (first < 0 && sent[i].phase == 0) begin
                if (sent[i].cycle >= clear_end - 30 && sent[i].cycle <= clear_end + 5) begin
                    why = $sformatf("phase 0 presented in cycle %0d, too close to the end of the clear (%0d)", sent[i].cycle, clear_end);
                    return 1'b0;
                end
                if (sent[i].cycle > clear_end + 5) begin
                    first = i;
                end
            end
        end
        if (first < 0 || first + periods * PERIOD > sent.size()) begin
            why = "not enough samples logged";
            return 1'b0;
        end
        for (int k = 0; k < periods * PERIOD; k++) begin
            sent_t entry;
            entry = sent[first + k];
            if (entry.phase != (sent[first].phase + k * int'(stride)) % PERIOD) begin
                why = $sformatf("logged sample %0d breaks the sequence", first + k);
                return 1'b0;
            end
            sums[entry.phase] += entry.sample;
        end
        why = "";
        return 1'b1;
    endfunction

    // Reads every sum back through the sum port, one a cycle, and compares.
    task automatic check_sums(input int periods, input string name);
        int    sums [PERIOD];
        string why;
        int    mismatches;
        bit    ready;
        ready = expected_sums(periods, sums, why);
        check(ready, {name, ": reference sums ", why});
        read_cycles.delete();
        returned.delete();
        latency_errors = 0;
        for (int p = 0; p < PERIOD; p++) begin
            @(negedge clk_core);
            sum_read = 1'b1;
            sum_phase = 13'(p);
        end
        @(negedge clk_core);
        sum_read = 1'b0;
        core_cycles(6);
        check(returned.size() == PERIOD, $sformatf("%s: %0d sums returned", name, returned.size()));
        check(latency_errors == 0, {name, ": every sum two edges after its read was sampled"});
        mismatches = 0;
        if (ready) begin
            foreach (returned[p]) begin
                if (returned[p] != sums[p]) begin
                    if (mismatches < 5) begin
                        $display("  phase %0d: read %0d, expected %0d", p, returned[p], sums[p]);
                    end
                    mismatches++;
                end
            end
        end
        check(ready && mismatches == 0, $sformatf("%s: all %0d sums match (%0d differ)", name, PERIOD, mismatches));
    endtask

    // Sum reads are ignored while a run is going on.
    task automatic probe_sums_while_busy();
        int answers;
        answers = 0;
        for (int p = 0; p < 100; p++) begin
            @(negedge clk_core);
            sum_read = 1'b1;
            sum_phase = 13'(p);
            answers += int'(sum_valid);
        end
        @(negedge clk_core);
        sum_read = 1'b0;
        repeat (4) begin
            @(negedge clk_core);
            answers += int'(sum_valid);
        end
        check(answers == 0, $sformatf("no sum returned while busy (%0d)", answers));
    endtask

    // One ordinary run, with the FIFO's peak fill and forwarding reported
    task automatic plain_run(input int step, input int periods, input lane_mode_t mode, input bit immediate, input string name);
        start_run(step, periods, mode, 1'b0, immediate);
        wait_done(periods, name);
        check_sums(periods, name);
        check(run_breaks() == 0 && run_overflows() == 0, {name, ": no error"});
        check(run_drops() == 0, {name, ": no sample dropped"});
        check(peak < DEPTH, $sformatf("%s: FIFO peak fill %0d of %0d", name, peak, DEPTH));
        $display("%s: FIFO peak fill %0d", name, peak);
    endtask

    // Waits until the run has taken count samples of its current period
    // (state 3 is the averager's running state).
    task automatic wait_phase_count(input int count);
        while (int'(u_avg.state) != 3 || int'(u_avg.phase_count) < count) begin
            @(posedge clk_core);
        end
    endtask

    // Main sequence
    int near_base;
    int far_base;
    int stale_overflows;

    initial begin
        lane_mode = LANE_OFF;
        lane_valid = 1'b0;
        lane_sample = '0;
        lane_phase = '0;
        cycle = 0;
        lane_next = 0;
        jump_served = 0;
        burst_count = 0;
        breaks = 0;
        overflows = 0;
        writes_total = 0;
        pops_total = 0;
        drops_total = 0;
        near_forwards = 0;
        far_forwards = 0;
        latency_errors = 0;
        jump_phase = 0;
        jump_token = 0;
        hold_pop = 1'b0;
        arm = 1'b0;
        stride = 13'd160;
        periods_m1 = '0;
        sum_read = 1'b0;
        sum_phase = '0;
        region_enable = 1'b1;
        rst_dsp_n = 1'b0;
        rst_core_n = 1'b0;
        #(RESET_PS);
        rst_dsp_n = 1'b1;
        rst_core_n = 1'b1;
        core_cycles(10);
        check(!busy && !done && !error_break && !error_overflow && !fifo_drain, "idle after reset");

        // Ordinary runs
        plain_run(160, 1, LANE_RATE, 1'b0, "stride 160, N = 1");
        start_run(160, 3, LANE_RATE, 1'b0, 1'b0);
        wait_phase_count(1000);
        probe_sums_while_busy();
        wait_done(3, "stride 160, N = 3");
        check_sums(3, "stride 160, N = 3");
        check(run_breaks() == 0 && run_overflows() == 0 && run_drops() == 0, "stride 160, N = 3: no error");
        plain_run(128, 1, LANE_RATE, 1'b0, "stride 128, one bank");
        near_base = near_forwards;
        far_base = far_forwards;
        plain_run(4096, 1, LANE_RATE, 1'b0, "stride 4096, word shared by consecutive samples");
        plain_run(4096, 1, LANE_BURST, 1'b0, "stride 4096 in bursts");
        check(near_forwards - near_base > 1000 && far_forwards - far_base > 100,
              $sformatf("stride 4096 took %0d sums from the previous issue and %0d from the one before",
                        near_forwards - near_base, far_forwards - far_base));

        // Every second sample shares a word, with another word in between
        far_base = far_forwards;
        plain_run(2048, 1, LANE_BURST, 1'b0, "stride 2048 in bursts");
        check(far_forwards - far_base > 500,
              $sformatf("stride 2048 took %0d sums from two issues back", far_forwards - far_base));
        plain_run(160, 2, LANE_BURST, 1'b0, "stride 160 in bursts, N = 2");

        // Phase break in mid-run
        start_run(160, 1, LANE_RATE, 1'b0, 1'b0);
        wait_phase_count(3000);
        steer_lane();
        wait_done(1, "phase break");
        check_sums(1, "phase break");
        check(run_breaks() == 1, $sformatf("phase break: one break flagged (%0d)", run_breaks()));
        check(run_overflows() == 0 && run_drops() == 0, "phase break: no overflow");

        // Stale FIFO entries at arm, with the region stopped while idle. The
        // overflow before the arm must not be reported.
        stale_overflows = overflows;
        lane_mode = LANE_RATE;
        region_enable = 1'b0;
        hold_pop = 1'b1;
        core_cycles(200);
        check(fifo_overflow, "stale entries: FIFO overflowed before the arm");
        region_enable = 1'b1;
        core_cycles(3);
        start_run(160, 1, LANE_RATE, 1'b1, 1'b0);
        wait_done(1, "stale entries at arm");
        check_sums(1, "stale entries at arm");
        check(run_breaks() == 0 && overflows == stale_overflows, "stale entries at arm: no error");

        // Overflow in mid-run: the lane sends in every cycle to one bank
        start_run(128, 1, LANE_RATE, 1'b0, 1'b0);
        wait_phase_count(500);
        lane_mode = LANE_FULL_RATE;
        wait (run_overflows() > 0);
        wait (run_breaks() > 0);
        lane_mode = LANE_RATE;
        steer_lane();
        wait_done(1, "overflow");
        check_sums(1, "overflow");
        check(run_overflows() == 1 && run_breaks() == 1, $sformatf("overflow: %0d overflow and %0d break flagged", run_overflows(), run_breaks()));

        // DSP reset alone in mid-run
        start_run(160, 1, LANE_RATE, 1'b0, 1'b0);
        wait_phase_count(2000);
        rst_dsp_n = 1'b0;
        #(RESET_PS);
        rst_dsp_n = 1'b1;
        wait (!u_fifo.wr_side_rst);
        steer_lane();
        wait_done(1, "DSP reset");
        check_sums(1, "DSP reset");
        check(run_breaks() == 1 && run_overflows() == 0, $sformatf("DSP reset: restarted once (%0d breaks, %0d overflows)", run_breaks(), run_overflows()));

        // Core reset alone in mid-run, then a new run
        start_run(160, 1, LANE_RATE, 1'b0, 1'b0);
        wait_phase_count(2000);
        rst_core_n = 1'b0;
        #(RESET_PS);
        rst_core_n = 1'b1;
        wait (!rst_core);
        check(!busy && !done && !fifo_drain, "core reset: averager idle");
        plain_run(160, 1, LANE_RATE, 1'b1, "armed in the first cycle after core reset");

        if (failed != 0) begin
            $display("%0d passed, %0d failed", passed, failed);
            $fatal(1, "lane averager tests failed");
        end
        $finish;
    end

    final begin
        if (failed == 0) begin
            $display("%0d passed, %0d failed", passed, failed);
        end
    end

    initial begin
        #(2_000_000_000);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog expired");
    end

endmodule
