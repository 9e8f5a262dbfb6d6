// Unit testbench of the correlator

module correlator_tb;

    import sarez_model_pkg::*;

    localparam int CORE_HALF_PS = 355;
    localparam int PERIOD = 8191;
    localparam int TAPS = 64;
    localparam int LAGS = 28;
    localparam int VALUES = TAPS + LAGS;

    // Start to ready, a little above the 10,187 cycles that the unit takes
    localparam int CYCLE_LIMIT = 10_240;

    logic        clk;
    logic        rst;
    logic        start;
    logic        busy;
    logic        ready;
    logic        sum_read;
    logic [12:0] sum_phase;
    logic        sum_valid;
    logic [18:0] sum_data;
    logic        bcast_start;
    logic        bcast_valid;
    logic [6:0]  bcast_index;
    logic [31:0] bcast_data;
    logic        bcast_done;

    int passed;
    int failed;

    initial begin
        clk = 1'b0;
        forever #(CORE_HALF_PS) clk = ~clk;
    end

    correlator dut (
        .clk         (clk),
        .rst         (rst),
        .start       (start),
        .busy        (busy),
        .ready       (ready),
        .sum_read    (sum_read),
        .sum_phase   (sum_phase),
        .sum_valid   (sum_valid),
        .sum_data    (sum_data),
        .bcast_start (bcast_start),
        .bcast_valid (bcast_valid),
        .bcast_index (bcast_index),
        .bcast_data  (bcast_data),
        .bcast_done  (bcast_done)
    );

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t ps: %s", $time, what);
        end
    endtask

    // Pattern, straight from the PRBS13 register
    int pattern [PERIOD];

    task automatic build_pattern();
        logic [12:0] state;
        logic [1:0] symbol;
        state = '1;
        for (int n = 0; n < PERIOD; n++) begin
            symbol[1] = state[12];
            state = {state[11:0], state[12] ^ state[11] ^ state[1] ^ state[0]};
            symbol[0] = state[12];
            state = {state[11:0], state[12] ^ state[11] ^ state[1] ^ state[0]};
            case (symbol)
                2'b00: pattern[n] = -3;
                2'b01: pattern[n] = -1;
                2'b11: pattern[n] = 1;
                default: pattern[n] = 3;
            endcase
        end
    endtask

    // Lane model: a sum comes back exactly two cycles after its read
    int sums [PERIOD];
    logic read_stage;
    logic [18:0] data_stage;
    int reads;
    int read_errors;
    int next_phase;
    bit clear_monitors;

    always_ff @(posedge clk) begin
        read_stage <= sum_read;
        data_stage <= 19'(sums[sum_phase]);
        sum_valid <= read_stage;
        sum_data <= data_stage;
    end

    always_ff @(posedge clk) begin
        if (clear_monitors) begin
            reads <= 0;
            read_errors <= 0;
            next_phase <= 0;
        end else if (sum_read) begin
            if (int'(sum_phase) != next_phase) begin
                read_errors <= read_errors + 1;
            end
            next_phase <= int'(sum_phase) + 1;
            reads <= reads + 1;
        end
    end

    // Broadcast capture
    int received;
    int index_errors;
    longint value [VALUES];

    always_ff @(posedge clk) begin
        if (clear_monitors) begin
            received <= 0;
            index_errors <= 0;
        end else if (bcast_valid) begin
            if (int'(bcast_index) != received) begin
                index_errors <= index_errors + 1;
            end
            if (received < VALUES) begin
                value[received] <= longint'($signed(bcast_data));
            end
            received <= received + 1;
        end
    end

    // Reference
    longint correlation [TAPS];
    int expected_shift;
    longint expected_h [TAPS];
    longint expected_r [LAGS];

    task automatic compute_reference();
        longint peak;
        longint total;
        foreach (correlation[k]) begin
            correlation[k] = 0;
            for (int p = 0; p < PERIOD; p++) begin
                correlation[k] += longint'(sums[p]) * longint'(pattern[(p - k + PERIOD) % PERIOD]);
            end
        end
        peak = 0;
        foreach (correlation[k]) begin
            if (correlation[k] > peak) begin
                peak = correlation[k];
            end
            if (-correlation[k] > peak) begin
                peak = -correlation[k];
            end
        end
        expected_shift = 0;
        while ((peak >> expected_shift) >= 32768) begin
            expected_shift++;
        end
        foreach (expected_h[k]) begin
            expected_h[k] = correlation[k] >>> expected_shift;
        end
        foreach (expected_r[m]) begin
            total = 0;
            for (int k = 0; k + m < TAPS; k++) begin
                total += expected_h[k] * expected_h[k + m];
            end
            expected_r[m] = total >>> 6;
        end
    endtask

    // The reference model must read the specification the same way.
    task automatic check_model(input string name);
        sums_t model_sums;
        pulse_t model_h;
        autocorr_t model_r;
        int model_shift;
        bit same;
        foreach (model_sums[p]) begin
            model_sums[p] = sums[p];
        end
        correlate(model_sums, model_h, model_r, model_shift);
        same = model_shift == expected_shift;
        foreach (model_h[k]) begin
            same &= longint'(model_h[k]) == expected_h[k];
        end
        foreach (model_r[m]) begin
            same &= longint'(model_r[m]) == expected_r[m];
        end
        check(same, {name, ": testbench reference agrees with the reference model"});
    endtask

    // The testbench drives and samples at the falling edge.
    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // The monitors are cleared at the edge that takes the start pulse, so
    // stale reads of an abandoned correlation are not counted.
    task automatic pulse_start();
        start = 1'b1;
        clear_monitors = 1'b1;
        @(negedge clk);
        start = 1'b0;
        clear_monitors = 1'b0;
    endtask

    // One correlation and its broadcast, checked against the reference
    task automatic run_case(input string name, input int hold_cycles);
        int elapsed;
        int mismatches;
        int done_cycle;
        bit busy_seen;

        compute_reference();
        check_model(name);
        pulse_start();
        elapsed = 0;
        busy_seen = 1'b1;
        while (!ready && elapsed < 2 * CYCLE_LIMIT) begin
            busy_seen &= busy;
            @(negedge clk);
            elapsed++;
        end
        check(ready, {name, ": ready rises"});
        check(busy_seen && !busy, {name, ": busy while correlating, low when ready"});
        check(elapsed <= CYCLE_LIMIT, $sformatf("%s: %0d cycles from start to ready", name, elapsed));
        check(reads == PERIOD && read_errors == 0, $sformatf("%s: %0d sums read in phase order", name, reads));
        $display("%s: %0d cycles from start to ready, shift %0d", name, elapsed, expected_shift);

        cycles(hold_cycles);
        check(ready && received == 0, {name, ": results held until the broadcast"});

        bcast_start = 1'b1;
        @(negedge clk);
        bcast_start = 1'b0;
        done_cycle = 0;
        for (int cycle = 1; cycle < VALUES + 4; cycle++) begin
            @(negedge clk);
            if (bcast_done) begin
                done_cycle = cycle;
                check(!ready, {name, ": ready falls with bcast_done"});
                check(received == VALUES && !bcast_valid, {name, ": bcast_done follows index 91"});
            end
        end
        check(done_cycle == VALUES + 1, $sformatf("%s: bcast_done %0d cycles after bcast_start", name, done_cycle));
        check(received == VALUES && index_errors == 0, $sformatf("%s: %0d values in index order", name, received));

        mismatches = 0;
        for (int k = 0; k < TAPS; k++) begin
            if (value[k] != expected_h[k]) begin
                if (mismatches < 4) begin
                    $display("  h[%0d] = %0d, expected %0d", k, value[k], expected_h[k]);
                end
                mismatches++;
            end
        end
        for (int m = 0; m < LAGS; m++) begin
            if (value[TAPS + m] != expected_r[m]) begin
                if (mismatches < 4) begin
                    $display("  r[%0d] = %0d, expected %0d", m, value[TAPS + m], expected_r[m]);
                end
                mismatches++;
            end
        end
        check(mismatches == 0, $sformatf("%s: h and r match the reference (%0d differ)", name, mismatches));
    endtask

    // Sum sets
    task automatic random_sums(input int limit);
        foreach (sums[p]) begin
            sums[p] = $signed($urandom_range(2 * limit - 1)) - limit;
        end
    endtask

    // N periods of a channel whose main cursor is tap 9, with clipping to the
    // ADC range and a little noise
    task automatic channel_sums(input int periods);
        int pulse [16];
        int clean;
        pulse = '{0, 0, 0, 0, 0, 0, -1, -3, 6, 20, 8, 4, 2, 1, 0, 0};
        foreach (sums[p]) begin
            clean = 0;
            foreach (pulse[j]) begin
                clean += pulse[j] * pattern[(p - j + PERIOD) % PERIOD];
            end
            sums[p] = 0;
            for (int n = 0; n < periods; n++) begin
                int sample;
                sample = clean + $signed($urandom_range(6)) - 3;
                sample = sample > 127 ? 127 : (sample < -128 ? -128 : sample);
                sums[p] += sample;
            end
        end
    endtask

    function automatic int peak_tap();
        int strongest;
        strongest = 0;
        for (int k = 1; k < TAPS; k++) begin
            if ((value[k] < 0 ? -value[k] : value[k]) > (value[strongest] < 0 ? -value[strongest] : value[strongest])) begin
                strongest = k;
            end
        end
        return strongest;
    endfunction

    initial begin
        rst = 1'b1;
        start = 1'b0;
        bcast_start = 1'b0;
        clear_monitors = 1'b1;
        passed = 0;
        failed = 0;
        void'($urandom(11));
        build_pattern();
        foreach (sums[p]) begin
            sums[p] = 0;
        end
        cycles(4);
        rst = 1'b0;
        clear_monitors = 1'b0;
        cycles(2);

        // Broadcast request while nothing is held
        bcast_start = 1'b1;
        @(negedge clk);
        bcast_start = 1'b0;
        cycles(4);
        check(received == 0 && !ready && !busy, "bcast_start ignored when nothing is held");

        // Random sums over the full 19-bit range
        random_sums(1 << 18);
        run_case("random, full range", 3);
        random_sums(1 << 18);
        run_case("random, full range, second set", 0);
        random_sums(40);
        run_case("random, small", 17);

        // A known channel, where h must peak at the main cursor
        channel_sums(256);
        run_case("channel", 5);
        check(peak_tap() == 9, $sformatf("channel: h peaks at tap %0d, the main cursor is tap 9", peak_tap()));
        check(value[9] > 16384, $sformatf("channel: peak h[9] = %0d uses the 16-bit range", value[9]));

        // Extremes: the largest positive and negative C[0]
        foreach (sums[p]) begin
            sums[p] = pattern[p] > 0 ? (1 << 18) - 1 : -(1 << 18);
        end
        run_case("largest positive correlation", 1);
        foreach (sums[p]) begin
            sums[p] = pattern[p] > 0 ? -(1 << 18) : (1 << 18) - 1;
        end
        run_case("largest negative correlation", 1);

        // A single nonzero sum gives C[k] = y a[p - k], which sets up the
        // rounding and the shift boundary exactly.
        foreach (sums[p]) begin
            sums[p] = 0;
        end
        sums[4000] = 10923;
        run_case("spike, |C| just above 2^15", 2);
        sums[4000] = -10922;
        run_case("spike, |C| just below 2^15", 2);
        sums[4000] = 0;
        run_case("all zero", 2);

        // Restart in mid-read, with other sums behind the restart
        random_sums(1 << 18);
        pulse_start();
        cycles(1200);
        check(busy, "busy in mid-read");
        random_sums(1 << 17);
        run_case("restart in mid-read", 2);

        // Restart while results are held but not broadcast
        random_sums(1 << 18);
        pulse_start();
        while (!ready) begin
            @(negedge clk);
        end
        random_sums(1000);
        run_case("restart while holding", 2);

        if (failed != 0) begin
            $display("%0d passed, %0d failed", passed, failed);
            $fatal(1, "correlator tests failed");
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(200_000_000);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog expired");
    end

endmodule
