// Unit testbench of the best tracker, fed by the candidate generator and
// model engines with a chosen latency per candidate

module best_tracker_tb #(
    parameter int NUM_ENGINES = 3
);

    localparam int CORE_HALF_PS = 355;
    localparam int LIST_SIZE = 2048;
    localparam logic [31:0] INVALID_SCORE = 32'hffff_ffff;

    logic clk;
    logic rst;

    // Generator
    logic [11:0] list_length;
    logic        host_req;
    logic        host_write;
    logic [10:0] host_index;
    logic [34:0] host_wdata;
    logic        host_ack;
    logic [34:0] host_rdata;
    logic        gen_start;
    logic        dispatch_valid;
    logic [1:0]  dispatch_engine;
    logic [10:0] dispatch_index;
    logic [34:0] dispatch_taps;
    logic        gen_done;

    // Engines
    logic [NUM_ENGINES-1:0]    engine_ready;
    logic [NUM_ENGINES-1:0]    result_valid;
    logic [NUM_ENGINES*11-1:0] result_index;
    logic [NUM_ENGINES*35-1:0] result_taps;
    logic [NUM_ENGINES*32-1:0] result_mmse;
    logic [NUM_ENGINES-1:0]    result_invalid;
    logic [NUM_ENGINES*11-1:0] result_cycles;
    logic [NUM_ENGINES-1:0]    result_taken;

    // Tracker
    logic        run_start;
    logic        lane_start;
    logic [2:0]  lane;
    logic        lane_result_valid;
    logic [2:0]  lane_result_lane;
    logic [10:0] lane_result_index;
    logic [31:0] lane_result_mmse;
    logic        lane_result_found;
    logic [34:0] lane_result_taps;
    logic        invalid_seen;
    logic [10:0] perf_candidate;
    logic [19:0] perf_list;

    int passed;
    int failed;

    initial begin
        clk = 1'b0;
        forever #(CORE_HALF_PS) clk = ~clk;
    end

    candidate_generator #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_gen (
        .clk             (clk),
        .rst             (rst),
        .list_length     (list_length),
        .host_req        (host_req),
        .host_write      (host_write),
        .host_index      (host_index),
        .host_wdata      (host_wdata),
        .host_ack        (host_ack),
        .host_rdata      (host_rdata),
        .start           (gen_start),
        .engine_ready    (engine_ready),
        .dispatch_valid  (dispatch_valid),
        .dispatch_engine (dispatch_engine),
        .dispatch_index  (dispatch_index),
        .dispatch_taps   (dispatch_taps),
        .done            (gen_done)
    );

    best_tracker #(
        .NUM_ENGINES (NUM_ENGINES)
    ) dut (
        .clk               (clk),
        .rst               (rst),
        .run_start         (run_start),
        .lane_start        (lane_start),
        .lane              (lane),
        .list_length       (list_length),
        .dispatch_valid    (dispatch_valid),
        .dispatch_index    (dispatch_index),
        .result_valid      (result_valid),
        .result_index      (result_index),
        .result_taps       (result_taps),
        .result_mmse       (result_mmse),
        .result_invalid    (result_invalid),
        .result_cycles     (result_cycles),
        .result_taken      (result_taken),
        .lane_result_valid (lane_result_valid),
        .lane_result_lane  (lane_result_lane),
        .lane_result_index (lane_result_index),
        .lane_result_mmse  (lane_result_mmse),
        .lane_result_found (lane_result_found),
        .lane_result_taps  (lane_result_taps),
        .invalid_seen      (invalid_seen),
        .perf_candidate    (perf_candidate),
        .perf_list         (perf_list)
    );

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t ps: %s", $time, what);
        end
    endtask

    // What each candidate returns: its MMSE field, its invalid flag and its
    // latency in cycles from dispatch to result
    logic [31:0] mmse_of [LIST_SIZE];
    bit          invalid_of [LIST_SIZE];
    int          latency_of [LIST_SIZE];
    logic [34:0] taps_of [LIST_SIZE];

    longint cycle;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Model engines
    // An engine takes a candidate at the edge where it sees cand_valid, so
    // its ready is still high in that cycle.
    int busy_dispatches;
    int idle_takes;
    bit clear_monitors;

    for (genvar n = 0; n < NUM_ENGINES; n++) begin : engine
        logic cand_valid;
        logic busy;
        int   remaining;
        int   elapsed;
        logic [10:0] index;

        assign cand_valid = dispatch_valid && dispatch_engine == 2'(n);
        assign engine_ready[n] = !busy && !result_valid[n];

        always_ff @(posedge clk) begin
            if (rst) begin
                busy <= 1'b0;
                result_valid[n] <= 1'b0;
            end else begin
                if (cand_valid) begin
                    busy <= 1'b1;
                    index <= dispatch_index;
                    remaining <= latency_of[dispatch_index] - 1;
                    elapsed <= 1;
                    result_taps[35*n +: 35] <= dispatch_taps;
                end else if (busy) begin
                    elapsed <= elapsed + 1;
                    remaining <= remaining - 1;
                    if (remaining == 0) begin
                        busy <= 1'b0;
                        result_valid[n] <= 1'b1;
                        result_index[11*n +: 11] <= index;
                        result_mmse[32*n +: 32] <= mmse_of[index];
                        result_invalid[n] <= invalid_of[index];
                        result_cycles[11*n +: 11] <= 11'(elapsed);
                    end
                end
                if (result_taken[n]) begin
                    result_valid[n] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear_monitors) begin
            busy_dispatches <= 0;
            idle_takes <= 0;
        end else begin
            for (int n = 0; n < NUM_ENGINES; n++) begin
                if (dispatch_valid && dispatch_engine == 2'(n) && !engine_ready[n]) begin
                    busy_dispatches <= busy_dispatches + 1;
                end
            end
            if ((result_taken & ~result_valid) != 0 || !$onehot0(result_taken)) begin
                idle_takes <= idle_takes + 1;
            end
        end
    end

    // Dispatch monitor
    // A dispatch seen in cycle c was chosen in cycle c - 1, from the engines
    // ready then, less the one dispatched to in that cycle.
    logic [NUM_ENGINES-1:0] ready_before;
    logic                   dispatched_before;
    logic [1:0]             engine_before;
    int  dispatches;
    int  order_errors;
    int  choice_errors;
    int  taps_errors;
    int  invalid_pulses;
    longint first_dispatch;
    longint burst_dispatch;
    longint last_dispatch;
    longint result_cycle;

    function automatic int lowest_eligible(logic [NUM_ENGINES-1:0] ready, logic busy_valid, logic [1:0] busy_engine);
        for (int n = 0; n < NUM_ENGINES; n++) begin
            if (ready[n] && !(busy_valid && busy_engine == 2'(n))) begin
                return n;
            end
        end
        return -1;
    endfunction

    always_ff @(posedge clk) begin
        ready_before <= engine_ready;
        dispatched_before <= dispatch_valid;
        engine_before <= dispatch_engine;
        if (clear_monitors) begin
            dispatches <= 0;
            order_errors <= 0;
            choice_errors <= 0;
            taps_errors <= 0;
            invalid_pulses <= 0;
        end else begin
            if (dispatch_valid) begin
                dispatches <= dispatches + 1;
                if (int'(dispatch_index) != dispatches % LIST_SIZE) begin
                    order_errors <= order_errors + 1;
                end
                if (int'(dispatch_engine) != lowest_eligible(ready_before, dispatched_before, engine_before)) begin
                    choice_errors <= choice_errors + 1;
                end
                if (dispatch_taps != taps_of[dispatch_index]) begin
                    taps_errors <= taps_errors + 1;
                end
                if (dispatch_index == 0) begin
                    first_dispatch <= cycle;
                end
                if (int'(dispatch_index) == NUM_ENGINES - 1) begin
                    burst_dispatch <= cycle;
                end
                last_dispatch <= cycle;
            end
            if (invalid_seen) begin
                invalid_pulses <= invalid_pulses + 1;
            end
        end
        if (lane_result_valid) begin
            result_cycle <= cycle;
        end
    end

    // The testbench drives and samples at the falling edge.
    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic host_access(input bit write, input logic [10:0] index, input logic [34:0] data,
                               output logic [34:0] read_data, output int latency);
        host_req = 1'b1;
        host_write = write;
        host_index = index;
        host_wdata = data;
        @(negedge clk);
        host_req = 1'b0;
        latency = 1;
        while (!host_ack && latency < 20) begin
            @(negedge clk);
            latency++;
        end
        read_data = host_rdata;
        @(negedge clk);
        check(!host_ack, "host_ack is a pulse");
    endtask

    task automatic load_list(input int count);
        logic [34:0] unused;
        int latency;
        bit steady;
        steady = 1'b1;
        for (int i = 0; i < count; i++) begin
            taps_of[i] = 35'({$urandom, $urandom});
            host_access(1'b1, 11'(i), taps_of[i], unused, latency);
            steady &= latency == 3;
        end
        check(steady, "host writes acknowledged 3 cycles after the request");
    endtask

    task automatic new_run();
        run_cycles_max = '0;
        run_start = 1'b1;
        @(negedge clk);
        run_start = 1'b0;
    endtask

    // One lane's list, checked against the expected winner
    logic [10:0] run_cycles_max;

    task automatic score_lane(input string name, input int lane_number, input int length,
                              input int expected_index, input logic [31:0] expected_score,
                              input int expected_invalid);
        int effective;
        int waited;
        int pulses;
        longint measured;

        effective = length > LIST_SIZE ? LIST_SIZE : length;
        for (int i = 0; i < effective; i++) begin
            if (11'(latency_of[i]) > run_cycles_max) begin
                run_cycles_max = 11'(latency_of[i]);
            end
        end

        list_length = 12'(length);
        lane = 3'(lane_number);
        lane_start = 1'b1;
        gen_start = 1'b1;
        clear_monitors = 1'b1;
        @(negedge clk);
        lane_start = 1'b0;
        gen_start = 1'b0;
        clear_monitors = 1'b0;

        waited = 0;
        pulses = 0;
        while (waited < 200_000 && (pulses == 0 || waited < 2000)) begin
            if (lane_result_valid) begin
                pulses++;
                check(lane_result_found == (expected_index >= 0), $sformatf("%s: found = %0d", name, lane_result_found));
                check(int'(lane_result_lane) == lane_number, $sformatf("%s: lane %0d reported", name, lane_result_lane));
                if (expected_index >= 0) begin
                    check(int'(lane_result_index) == expected_index,
                          $sformatf("%s: best index %0d, expected %0d", name, lane_result_index, expected_index));
                    check(lane_result_mmse == expected_score,
                          $sformatf("%s: best MMSE %h, expected %h", name, lane_result_mmse, expected_score));
                    check(lane_result_taps == taps_of[expected_index], $sformatf("%s: taps of the best candidate", name));
                end else begin
                    check(lane_result_index == 0 && lane_result_mmse == 0, $sformatf("%s: empty result reads 0", name));
                end
            end
            @(negedge clk);
            waited++;
        end
        check(pulses == 1, $sformatf("%s: %0d lane results, expected one", name, pulses));
        check(dispatches == effective, $sformatf("%s: %0d dispatches of %0d", name, dispatches, effective));
        check(gen_done, $sformatf("%s: generator done", name));
        check(order_errors == 0 && taps_errors == 0, $sformatf("%s: entries in index order with their taps", name));
        check(choice_errors == 0, $sformatf("%s: %0d dispatches not to the lowest eligible engine", name, choice_errors));
        check(busy_dispatches == 0, $sformatf("%s: %0d dispatches to a busy engine", name, busy_dispatches));
        check(idle_takes == 0, $sformatf("%s: results taken one a cycle and only when valid", name));
        check(invalid_pulses == expected_invalid, $sformatf("%s: %0d invalid_seen pulses, expected %0d",
                                                            name, invalid_pulses, expected_invalid));
        if (effective > 0) begin
            measured = result_cycle - first_dispatch;
            check(longint'(perf_list) == measured, $sformatf("%s: perf_list %0d, measured %0d", name, perf_list, measured));
            check(perf_candidate == run_cycles_max, $sformatf("%s: perf_candidate %0d, longest of the run %0d",
                                                             name, perf_candidate, run_cycles_max));
            $display("%s: %0d entries in %0d cycles, last dispatch %0d cycles after the first", name,
                     effective, perf_list, last_dispatch - first_dispatch);
        end
    endtask

    // The expected winner of entries 0 to length - 1
    function automatic int winner(input int length);
        int best;
        logic [31:0] score;
        logic [31:0] best_score;
        best = -1;
        best_score = '0;
        for (int i = 0; i < length; i++) begin
            score = invalid_of[i] ? INVALID_SCORE : mmse_of[i];
            if (best < 0 || score < best_score) begin
                best = i;
                best_score = score;
            end
        end
        return best;
    endfunction

    function automatic logic [31:0] score_of(input logic [10:0] index);
        return invalid_of[index] ? INVALID_SCORE : mmse_of[index];
    endfunction

    function automatic int invalid_count(input int length);
        int total;
        total = 0;
        for (int i = 0; i < length; i++) begin
            total += int'(invalid_of[i]);
        end
        return total;
    endfunction

    task automatic set_entries(input int length, input int latency_low, input int latency_high);
        for (int i = 0; i < length; i++) begin
            mmse_of[i] = {2'b00, 30'($urandom)};
            invalid_of[i] = 1'b0;
            latency_of[i] = int'($urandom_range(latency_high, latency_low));
        end
    endtask

    task automatic score_random(input string name, input int lane_number, input int length);
        int effective;
        int best;
        effective = length > LIST_SIZE ? LIST_SIZE : length;
        best = winner(effective);
        score_lane(name, lane_number, length, best, best >= 0 ? score_of(11'(best)) : '0, invalid_count(effective));
    endtask

    initial begin
        logic [34:0] read_data;
        int latency;
        int first_latency;
        bit same;

        rst = 1'b1;
        clear_monitors = 1'b1;
        host_req = 1'b0;
        host_write = 1'b0;
        host_index = '0;
        host_wdata = '0;
        gen_start = 1'b0;
        run_start = 1'b0;
        lane_start = 1'b0;
        lane = '0;
        list_length = '0;
        run_cycles_max = '0;
        passed = 0;
        failed = 0;
        void'($urandom(5));
        cycles(4);
        rst = 1'b0;
        clear_monitors = 1'b0;
        cycles(2);

        // Host access to the list
        load_list(LIST_SIZE);
        same = 1'b1;
        first_latency = 0;
        for (int i = 0; i < 64; i++) begin
            logic [10:0] index;
            index = i < 32 ? 11'(i) : 11'($urandom_range(LIST_SIZE - 1));
            host_access(1'b0, index, '0, read_data, latency);
            same &= read_data == taps_of[index];
            if (i == 0) begin
                first_latency = latency;
            end
            same &= latency == first_latency;
        end
        check(same && first_latency == 3, $sformatf("host reads return the written entries, %0d cycles after the request",
                                                   first_latency));
        new_run();
        check(perf_candidate == 0 && perf_list == 0, "performance counters clear at run start");

        // Five entries finishing out of order, the best in the middle
        for (int i = 0; i < 5; i++) begin
            mmse_of[i] = 32'h0100_0000 + 32'(i == 2 ? 0 : 1000 * (5 - i));
            invalid_of[i] = 1'b0;
        end
        latency_of[0:4] = '{700, 90, 400, 12, 260};
        score_lane("five, out of order", 0, 5, 2, 32'h0100_0000, 0);

        // The best candidate finishes last
        latency_of[0:4] = '{40, 60, 80, 100, 1000};
        for (int i = 0; i < 5; i++) begin
            mmse_of[i] = 32'h0200_0000 - 32'(i);
        end
        score_lane("five, best finishes last", 1, 5, 4, 32'h0200_0000 - 32'd4, 0);

        // A tie: index 3 arrives first, index 1 must win
        mmse_of[0:4] = '{32'h0300_0000, 32'h0012_3456, 32'h0300_0000, 32'h0012_3456, 32'h0400_0000};
        latency_of[0:4] = '{50, 600, 70, 20, 30};
        score_lane("five, tie", 2, 5, 1, 32'h0012_3456, 0);

        // The same tie with the lower index first
        latency_of[0:4] = '{50, 20, 70, 600, 30};
        score_lane("five, tie in order", 3, 5, 1, 32'h0012_3456, 0);

        // MMSE is compared unsigned
        mmse_of[0:4] = '{32'h8000_0000, 32'h7fff_ffff, 32'hffff_fffe, 32'h8000_0001, 32'hc000_0000};
        latency_of[0:4] = '{5, 9, 3, 7, 11};
        score_lane("five, unsigned compare", 4, 5, 1, 32'h7fff_ffff, 0);

        // Invalid results count as 0xFFFFFFFF whatever their MMSE field holds
        mmse_of[0:4] = '{32'h0000_0010, 32'h0200_0000, 32'h0000_0001, 32'h0100_0000, 32'hffff_ffff};
        invalid_of[0:4] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
        latency_of[0:4] = '{10, 300, 20, 200, 100};
        score_lane("five, invalid results", 5, 5, 3, 32'h0100_0000, 2);

        // A valid 0xFFFFFFFF ties with the invalid ones, and the lower index wins
        mmse_of[0:4] = '{32'h0000_0000, 32'h0000_0000, 32'hffff_ffff, 32'h0000_0005, 32'h0000_0000};
        invalid_of[0:4] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
        latency_of[0:4] = '{40, 30, 20, 10, 5};
        score_lane("five, all but one invalid", 6, 5, 0, INVALID_SCORE, 4);

        invalid_of[2] = 1'b1;
        score_lane("five, all invalid", 7, 5, 0, INVALID_SCORE, 5);

        // Lengths 0 and 1
        score_lane("empty list", 0, 0, -1, '0, 0);
        set_entries(1, 30, 30);
        score_lane("one entry", 1, 1, 0, score_of(11'd0), 0);
        set_entries(1, 1, 1);
        invalid_of[0] = 1'b1;
        score_lane("one invalid entry", 2, 1, 0, INVALID_SCORE, 1);

        // A lane after a run start, with all engines ready: the first entries
        // leave on consecutive cycles
        new_run();
        set_entries(48, 500, 1024);
        score_random("48 entries", 3, 48);
        check(burst_dispatch - first_dispatch == 64'(NUM_ENGINES - 1),
              $sformatf("first %0d dispatches on consecutive cycles", NUM_ENGINES));

        // Many short candidates and random ties
        set_entries(300, 1, 40);
        for (int i = 0; i < 300; i++) begin
            mmse_of[i] = 32'($urandom_range(20));
            invalid_of[i] = $urandom_range(9) == 0;
        end
        score_random("300 entries, short, ties and invalids", 4, 300);

        // Above 2048 the list acts as 2048 long
        set_entries(LIST_SIZE, 1, 12);
        score_random("length 4095", 5, 4095);
        score_random("length 2049", 6, 2049);
        score_random("length 2048", 7, 2048);

        if (failed != 0) begin
            $display("%0d passed, %0d failed", passed, failed);
            $fatal(1, "best tracker tests failed");
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(500_000_000);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog expired");
    end

endmodule
