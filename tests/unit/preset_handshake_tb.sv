// Unit testbench of the preset handshake

module preset_handshake_tb;

    localparam int CORE_HALF_PS = 355;
    localparam int DSP_HALF_PS = 376;
    localparam int CORE_RESET_CYCLES = 45;
    localparam int DSP_RESET_CYCLES = 43;

    logic        clk_core;
    logic        clk_dsp;
    logic        rst_core_n;
    logic        rst_dsp_n;
    logic        rst_core;
    logic        rst_dsp;
    logic        start;
    logic [34:0] taps;
    logic        pending;
    logic        lane_req;
    logic [34:0] lane_taps;
    logic        lane_ack;

    int passed;
    int failed;

    initial begin
        clk_core = 1'b0;
        forever #(CORE_HALF_PS) clk_core = ~clk_core;
    end

    initial begin
        clk_dsp = 1'b0;
        #(137);
        forever #(DSP_HALF_PS) clk_dsp = ~clk_dsp;
    end

    reset_sync u_rst_core (
        .clk      (clk_core),
        .rst_n_in (rst_core_n),
        .rst_out  (rst_core)
    );

    reset_sync u_rst_dsp (
        .clk      (clk_dsp),
        .rst_n_in (rst_dsp_n),
        .rst_out  (rst_dsp)
    );

    preset_handshake dut (
        .core_clk  (clk_core),
        .core_rst  (rst_core),
        .start     (start),
        .taps      (taps),
        .pending   (pending),
        .dsp_clk   (clk_dsp),
        .dsp_rst   (rst_dsp),
        .lane_req  (lane_req),
        .lane_taps (lane_taps),
        .lane_ack  (lane_ack)
    );

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t ps: %s", $time, what);
        end
    endtask

    // Lane model
    // ack_delay and release_delay are drawn for every request. hold_ack keeps
    // the acknowledge low while set, never_ack forever.
    bit hold_ack;
    bit never_ack;
    bit hold_release;
    int ack_wait;
    int release_wait;

    always @(posedge clk_dsp) begin
        if (lane_req && !lane_ack) begin
            if (ack_wait > 0) begin
                ack_wait <= ack_wait - 1;
            end else if (!hold_ack && !never_ack) begin
                lane_ack <= 1'b1;
                release_wait <= $urandom_range(0, 12);
            end
        end else if (!lane_req && lane_ack) begin
            if (release_wait > 0) begin
                release_wait <= release_wait - 1;
            end else if (!hold_release) begin
                lane_ack <= 1'b0;
                ack_wait <= $urandom_range(0, 12);
            end
        end
    end

    // Lane port monitor
    logic [34:0] taps_before;
    logic [34:0] taps_held;
    logic        req_before;
    logic        ack_before;
    logic [34:0] delivered[$];

    always @(posedge clk_dsp) begin
        if (!rst_dsp) begin
            if (lane_req && !req_before) begin
                check(lane_taps == taps_before, "taps loaded one cycle before the request");
                check(!ack_before, "request rises only after the acknowledge is seen low");
                taps_held <= lane_taps;
            end
            if (req_before && lane_req) begin
                check(lane_taps == taps_held, "taps stable while the request is up");
            end
            if (req_before && !lane_req) begin
                check(ack_before, "request falls only after the acknowledge");
                check(lane_taps == taps_held, "taps stable until the request falls");
            end
            if (lane_req && lane_ack && !ack_before) begin
                delivered.push_back(lane_taps);
            end
        end
        taps_before <= lane_taps;
        req_before <= lane_req;
        ack_before <= lane_ack;
    end

    // Stimulus helpers
    // The testbench drives the core inputs between rising edges. Called right
    // after a reset ends, request_now hits the first cycle out of reset.
    task automatic request_now(input logic [34:0] value);
        start = 1'b1;
        taps = value;
        @(posedge clk_core);
        @(negedge clk_core);
        start = 1'b0;
        taps = '0;
    endtask

    task automatic request(input logic [34:0] value);
        @(negedge clk_core);
        request_now(value);
    endtask

    task automatic wait_idle(input int limit, input string what);
        int count;
        count = 0;
        while (pending && count < limit) begin
            @(posedge clk_core);
            count++;
        end
        check(!pending, what);
    endtask

    task automatic wait_lane_req(input logic level, input int limit, input string what);
        int count;
        count = 0;
        while (lane_req !== level && count < limit) begin
            @(posedge clk_dsp);
            count++;
        end
        check(lane_req === level, what);
    endtask

    task automatic core_reset();
        @(posedge clk_core);
        #(50);
        rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES + $urandom_range(0, 5)) @(posedge clk_core);
        #(50);
        rst_core_n = 1'b1;
        @(negedge rst_core);
    endtask

    task automatic dsp_reset();
        @(posedge clk_dsp);
        #(50);
        rst_dsp_n = 1'b0;
        repeat (DSP_RESET_CYCLES + $urandom_range(0, 5)) @(posedge clk_dsp);
        #(50);
        rst_dsp_n = 1'b1;
        @(negedge rst_dsp);
    endtask

    task automatic expect_delivered(input logic [34:0] expected[$], input string what);
        bit same;
        same = delivered.size() == expected.size();
        foreach (expected[i]) begin
            if (same && delivered[i] != expected[i]) begin
                same = 1'b0;
            end
        end
        check(same, what);
        if (!same) begin
            $display("  delivered %0d transfers, expected %0d", delivered.size(), expected.size());
        end
        delivered.delete();
    endtask

    function automatic logic [34:0] random_taps();
        return {3'($urandom), $urandom};
    endfunction

    // Tests
    task automatic test_random_delays();
        logic [34:0] expected[$];
        for (int i = 0; i < 24; i++) begin
            logic [34:0] value;
            value = random_taps();
            expected.push_back(value);
            request(value);
            @(posedge clk_core);
            check(pending, "pending after start");
            wait_idle(400, "transfer completes with random lane delays");
            repeat ($urandom_range(0, 6)) @(posedge clk_core);
        end
        repeat (20) @(posedge clk_dsp);
        expect_delivered(expected, "every preset delivered once, in order");
    endtask

    task automatic test_core_reset_before_ack();
        logic [34:0] first;
        logic [34:0] second;
        logic [34:0] expected[$];
        first = random_taps();
        second = random_taps();
        hold_ack = 1'b1;
        request(first);
        wait_lane_req(1'b1, 50, "lane sees the request");
        repeat (3) @(posedge clk_dsp);
        fork
            core_reset();
            begin
                repeat (20) @(posedge clk_core);
                check(lane_req && lane_taps == first, "request held through the core reset");
                hold_ack = 1'b0;
            end
        join
        request_now(second);
        wait_idle(400, "access in the first cycle after the core reset completes");
        repeat (20) @(posedge clk_dsp);
        expected.push_back(first);
        expected.push_back(second);
        expect_delivered(expected, "original taps then the new preset");
    endtask

    task automatic test_core_reset_new_run_waits();
        logic [34:0] first;
        logic [34:0] second;
        logic [34:0] expected[$];
        first = random_taps();
        second = random_taps();
        hold_ack = 1'b1;
        request(first);
        wait_lane_req(1'b1, 50, "lane sees the request");
        core_reset();
        repeat (5) @(posedge clk_core);
        check(!pending, "core side idle after its reset");
        request(second);
        repeat (100) @(posedge clk_dsp);
        check(lane_req && lane_taps == first, "new preset waits for the open transfer");
        hold_ack = 1'b0;
        wait_idle(400, "new preset completes after the old one");
        repeat (20) @(posedge clk_dsp);
        expected.push_back(first);
        expected.push_back(second);
        expect_delivered(expected, "old transfer, then the new preset in full");
    endtask

    task automatic test_dsp_reset_before_ack();
        logic [34:0] value;
        logic [34:0] expected[$];
        value = random_taps();
        hold_ack = 1'b1;
        request(value);
        wait_lane_req(1'b1, 50, "lane sees the request");
        fork
            dsp_reset();
            begin
                repeat (10) @(posedge clk_dsp);
                check(!lane_req, "DSP reset drops the request");
            end
        join
        hold_ack = 1'b0;
        check(pending, "core still requests during the DSP reset");
        wait_idle(400, "request sent again after the DSP reset");
        repeat (20) @(posedge clk_dsp);
        expected.push_back(value);
        expect_delivered(expected, "preset sent again in full");
    endtask

    task automatic test_dsp_reset_after_ack();
        logic [34:0] value;
        logic [34:0] expected[$];
        value = random_taps();
        hold_release = 1'b1;
        request(value);
        wait_lane_req(1'b1, 50, "lane sees the request");
        wait_lane_req(1'b0, 50, "lane acknowledges");
        dsp_reset();
        check(pending, "transfer not yet complete at the core");
        repeat (10) @(posedge clk_dsp);
        check(!lane_req, "no new request while the old acknowledge is up");
        hold_release = 1'b0;
        wait_idle(400, "request sent again after the DSP reset");
        repeat (20) @(posedge clk_dsp);
        expected.push_back(value);
        expected.push_back(value);
        expect_delivered(expected, "preset sent again after an acknowledged but unfinished transfer");
    endtask

    task automatic test_never_ack();
        logic [34:0] value;
        logic [34:0] later;
        logic [34:0] expected[$];
        bit held;
        value = random_taps();
        later = random_taps();
        never_ack = 1'b1;
        request(value);
        wait_lane_req(1'b1, 50, "lane sees the request");
        held = 1'b1;
        repeat (3000) begin
            @(posedge clk_core);
            held &= lane_req && pending;
        end
        check(held, "request and pending stay up without an acknowledge");
        core_reset();
        repeat (5) @(posedge clk_core);
        check(!pending, "core reset clears pending");
        check(lane_req && lane_taps == value, "core reset leaves the lane request up");
        dsp_reset();
        held = 1'b1;
        repeat (200) begin
            @(posedge clk_dsp);
            held &= !lane_req;
        end
        check(held, "both resets withdraw the request");
        never_ack = 1'b0;
        request(later);
        wait_idle(400, "next preset after a withdrawn one");
        repeat (20) @(posedge clk_dsp);
        expected.push_back(later);
        expect_delivered(expected, "withdrawn preset never acknowledged, next one delivered");
    endtask

    initial begin
        passed = 0;
        failed = 0;
        start = 1'b0;
        taps = '0;
        lane_ack = 1'b0;
        hold_ack = 1'b0;
        never_ack = 1'b0;
        hold_release = 1'b0;
        ack_wait = 0;
        release_wait = 0;
        rst_core_n = 1'b0;
        rst_dsp_n = 1'b0;
        #(40000);
        rst_core_n = 1'b1;
        rst_dsp_n = 1'b1;
        repeat (10) @(posedge clk_core);

        test_random_delays();
        test_core_reset_before_ack();
        test_core_reset_new_run_waits();
        test_dsp_reset_before_ack();
        test_dsp_reset_after_ack();
        test_never_ack();

        if (failed != 0) begin
            $display("%0d passed, %0d failed", passed, failed);
            $fatal(1, "preset handshake tests failed");
        end
        $finish;
    end

    final begin
        if (failed == 0) begin
            $display("%0d passed, %0d failed", passed, failed);
        end
    end

    initial begin
        #(20_000_000);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog expired");
    end

endmodule
