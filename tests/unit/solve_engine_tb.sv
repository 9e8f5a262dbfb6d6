// Unit testbench of the solve engine against the reference model

module solve_engine_tb;

    import sarez_model_pkg::*;

    localparam int HALF_PS = 355;
    localparam int CYCLE_LIMIT = 1024;

    logic        clk;
    logic        rst;
    logic [15:0] noise_ratio;
    logic [5:0]  cursor_delay;
    logic        bcast_valid;
    logic [6:0]  bcast_index;
    logic [31:0] bcast_data;
    logic        cand_valid;
    logic [10:0] cand_index;
    logic [34:0] cand_taps;
    logic        ready;
    logic        result_valid;
    logic [10:0] result_index;
    logic [34:0] result_taps;
    logic [31:0] result_mmse;
    logic        result_invalid;
    logic [10:0] result_cycles;
    logic        result_taken;

    int passed = 0;
    int failed = 0;
    int longest = 0;
    int shortest = 1 << 30;
    int invalid_seen = 0;
    int next_index = 0;
    int seed = 11;

    pulse_t    h;
    autocorr_t r;

    initial begin
        clk = 1'b0;
        forever #(HALF_PS) clk = ~clk;
    end

    solve_engine u_dut (
        .clk            (clk),
        .rst            (rst),
        .noise_ratio    (noise_ratio),
        .cursor_delay   (cursor_delay),
        .bcast_valid    (bcast_valid),
        .bcast_index    (bcast_index),
        .bcast_data     (bcast_data),
        .cand_valid     (cand_valid),
        .cand_index     (cand_index),
        .cand_taps      (cand_taps),
        .ready          (ready),
        .result_valid   (result_valid),
        .result_index   (result_index),
        .result_taps    (result_taps),
        .result_mmse    (result_mmse),
        .result_invalid (result_invalid),
        .result_cycles  (result_cycles),
        .result_taken   (result_taken)
    );

    task automatic check(bit condition, string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL: %s", what);
        end
    endtask

    // r as the correlator forms it from h
    function automatic void autocorrelate(input pulse_t pulse, output autocorr_t lags);
        for (int m = 0; m < LAG_COUNT; m++) begin
            longint total = 0;
            for (int k = 0; k + m < PULSE_LENGTH; k++) begin
                total += longint'(pulse[k]) * longint'(pulse[k + m]);
            end
            lags[m] = int'(total >>> 6);
        end
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'($urandom_range(high - low));
    endfunction

    // A decaying pulse with a main cursor and pre- and post-cursor taps
    function automatic void random_pulse(output pulse_t pulse, input int peak, input int amplitude);
        real value;
        real decay;
        int  distance;
        for (int k = 0; k < PULSE_LENGTH; k++) begin
            distance = k - peak;
            decay = 1.0;
            if (distance < 0) begin
                for (int step = 0; step < -distance; step++) begin
                    decay = decay * 0.5;
                end
                value = real'(amplitude) * (real'(random_range(-300, 300)) / 1000.0) * decay;
            end else if (distance > 0) begin
                for (int step = 0; step < distance; step++) begin
                    decay = decay * 0.7;
                end
                value = real'(amplitude) * (real'(random_range(-600, 600)) / 1000.0) * decay;
            end else begin
                value = real'(amplitude);
            end
            value += real'(random_range(-40, 40));
            if (value > 32767.0) begin
                value = 32767.0;
            end
            if (value < -32768.0) begin
                value = -32768.0;
            end
            pulse[k] = shortint'($rtoi(value));
        end
    endfunction

    task automatic broadcast(input pulse_t pulse, input autocorr_t lags);
        @(posedge clk);
        for (int i = 0; i < 92; i++) begin
            bcast_valid <= 1'b1;
            bcast_index <= 7'(i);
            bcast_data <= i < 64 ? 32'(signed'(pulse[i])) : lags[i - 64];
            @(posedge clk);
        end
        bcast_valid <= 1'b0;
        @(posedge clk);
    endtask

    // One candidate from dispatch to result, checked against the model. With
    // back_to_back the next dispatch follows in the first cycle of ready.
    task automatic run_candidate(input logic [34:0] taps, input bit back_to_back = 1'b0);
        logic [31:0] expect_mmse;
        bit          expect_invalid;
        int          cycles;
        int          index;

        solve_fixed(h, r, taps, noise_ratio, cursor_delay, expect_mmse, expect_invalid);
        index = next_index;
        next_index = (next_index + 1) % 2048;
        if (!back_to_back) begin
            repeat (random_range(0, 3)) @(posedge clk);
        end
        while (!ready) @(posedge clk);
        cand_valid <= 1'b1;
        cand_index <= 11'(index);
        cand_taps <= taps;
        @(posedge clk);
        cand_valid <= 1'b0;
        cand_taps <= 'x;
        cycles = 1;
        while (!result_valid) begin
            @(posedge clk);
            cycles++;
            if (cycles > 4000) begin
                break;
            end
        end
        check(result_valid, "result arrives");
        check(result_mmse == expect_mmse,
              $sformatf("taps %h: mmse %h, model %h", taps, result_mmse, expect_mmse));
        check(result_invalid == expect_invalid,
              $sformatf("taps %h: invalid %0d, model %0d", taps, result_invalid, expect_invalid));
        check(result_index == 11'(index), "result index");
        check(result_taps == taps, "result taps");
        check(int'(result_cycles) == cycles,
              $sformatf("result_cycles %0d, measured %0d", result_cycles, cycles));
        check(cycles <= CYCLE_LIMIT, $sformatf("candidate took %0d cycles", cycles));
        if (cycles > longest) begin
            longest = cycles;
        end
        if (cycles < shortest) begin
            shortest = cycles;
        end
        if (expect_invalid) begin
            invalid_seen++;
        end
        check(!ready, "not ready while a result waits");
        if (!back_to_back) begin
            repeat (random_range(0, 2)) @(posedge clk);
        end
        result_taken <= 1'b1;
        @(posedge clk);
        result_taken <= 1'b0;
    endtask

    function automatic logic [34:0] random_taps();
        int tap [5];
        for (int j = 0; j < 5; j++) begin
            tap[j] = random_range(-64, 63);
        end
        return pack_taps(tap);
    endfunction

    // Presets as a host would list them: a main tap and small side taps
    function automatic logic [34:0] preset_taps();
        int tap [5];
        int main = random_range(0, 2);
        for (int j = 0; j < 5; j++) begin
            tap[j] = j == main ? random_range(40, 63) : random_range(-16, 16);
        end
        return pack_taps(tap);
    endfunction

    // The tests are queued and run from one loop, so that the simulator
    // builds the model's solve only once.
    localparam int MAX_CHANNELS = 32;

    bit          job_load [$];
    bit          job_abort [$];
    int          job_channel [$];
    logic [34:0] job_taps [$];
    bit          job_back_to_back [$];
    pulse_t      channel_pulse [MAX_CHANNELS];
    logic [15:0] channel_noise [MAX_CHANNELS];
    logic [5:0]  channel_delay [MAX_CHANNELS];
    int          channel_count = 0;

    function automatic void add_channel(input pulse_t pulse, input logic [15:0] noise,
                                        input logic [5:0] delay);
        channel_pulse[channel_count] = pulse;
        channel_noise[channel_count] = noise;
        channel_delay[channel_count] = delay;
        job_load.push_back(1'b1);
        job_abort.push_back(1'b0);
        job_channel.push_back(channel_count);
        job_taps.push_back('0);
        job_back_to_back.push_back(1'b0);
        channel_count++;
    endfunction

    function automatic void add_candidate(input logic [34:0] taps, input bit back_to_back,
                                          input bit abort = 1'b0);
        job_load.push_back(1'b0);
        job_abort.push_back(abort);
        job_channel.push_back(0);
        job_taps.push_back(taps);
        job_back_to_back.push_back(back_to_back);
    endfunction

    function automatic void add_random_channel(input int peak, input int amplitude,
                                               input logic [15:0] noise, input logic [5:0] delay,
                                               input int candidates);
        pulse_t pulse;
        random_pulse(pulse, peak, amplitude);
        add_channel(pulse, noise, delay);
        for (int i = 0; i < candidates; i++) begin
            add_candidate(i % 3 == 0 ? random_taps() : preset_taps(), i % 4 == 3);
        end
    endfunction

    initial begin
        int     tap [5];
        pulse_t pulse;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        rst = 1'b1;
        noise_ratio = 16'h0148;
        cursor_delay = 6'd24;
        bcast_valid = 1'b0;
        bcast_index = '0;
        bcast_data = '0;
        cand_valid = 1'b0;
        cand_index = '0;
        cand_taps = '0;
        result_taken = 1'b0;

        // Random channels at the reset cursor delay
        for (int c = 0; c < 6; c++) begin
            add_random_channel(random_range(8, 30), random_range(12000, 32767), 16'h0148, 6'd24, 12);
        end

        // Cursor delays at both ends and in the middle
        add_random_channel(0, 30000, 16'h0148, 6'd0, 6);
        add_random_channel(2, 20000, 16'h0148, 6'd0, 6);
        add_random_channel(60, 25000, 16'h0148, 6'd63, 6);
        add_random_channel(40, 25000, 16'h0148, 6'd63, 6);
        add_random_channel(24, 16000, 16'h0148, 6'd24, 6);

        // Extreme noise ratios
        add_random_channel(12, 30000, 16'h0000, 6'd24, 8);
        add_random_channel(12, 30000, 16'hFFFF, 6'd24, 8);

        // A pure cursor without noise gives a singular matrix
        foreach (pulse[k]) pulse[k] = 0;
        pulse[0] = 16'sd16384;
        add_channel(pulse, 16'h0000, 6'd0);
        tap = '{63, 0, 0, 0, 0};
        add_candidate(pack_taps(tap), 1'b0);
        tap = '{0, 63, 0, 0, 0};
        add_candidate(pack_taps(tap), 1'b0);
        add_candidate(random_taps(), 1'b0);

        // An empty channel
        foreach (pulse[k]) pulse[k] = 0;
        add_channel(pulse, 16'h0148, 6'd24);
        add_candidate(preset_taps(), 1'b0);

        // A weak channel, where the scale shifts up
        add_random_channel(10, 300, 16'h0148, 6'd24, 4);

        // Resets during solves, each followed by a fresh load and solves
        for (int i = 0; i < 3; i++) begin
            add_candidate(preset_taps(), 1'b0, 1'b1);
            add_random_channel(random_range(8, 30), random_range(12000, 32767), 16'h0148, 6'd24, 3);
        end

        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        foreach (job_load[i]) begin
            if (job_load[i]) begin
                h = channel_pulse[job_channel[i]];
                autocorrelate(h, r);
                noise_ratio = channel_noise[job_channel[i]];
                cursor_delay = channel_delay[job_channel[i]];
                broadcast(h, r);
            end else if (job_abort[i]) begin
                // A reset in the middle of a solve abandons it
                while (!ready) @(posedge clk);
                cand_valid <= 1'b1;
                cand_taps <= job_taps[i];
                @(posedge clk);
                cand_valid <= 1'b0;
                repeat (random_range(20, 700)) @(posedge clk);
                rst <= 1'b1;
                repeat (4) @(posedge clk);
                rst <= 1'b0;
                @(posedge clk);
                check(ready && !result_valid, "idle after a reset in a solve");
            end else begin
                run_candidate(job_taps[i], job_back_to_back[i]);
            end
        end

        check(invalid_seen >= 2, $sformatf("%0d invalid candidates seen", invalid_seen));
        $display("candidate_cycles longest %0d, shortest %0d", longest, shortest);
        if (failed != 0) begin
            $display("%0d passed, %0d failed", passed, failed);
            $fatal(1, "solve engine tests failed");
        end
        $finish;
    end

    final begin
        if (failed == 0) begin
            $display("%0d passed, %0d failed", passed, failed);
        end
    end

    initial begin
        #(1_000_000_000);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog expired");
    end

endmodule
