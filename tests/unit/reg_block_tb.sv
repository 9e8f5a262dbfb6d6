// Unit testbench of the register block

module reg_block_tb;

    localparam int CORE_HALF_PS = 355;
    localparam int REG_HALF_PS = 2000;
    localparam int RESET_PS = 32000;

    logic        clk_reg;
    logic        clk_core;
    logic        rst_reg_n;
    logic        rst_core_n;
    logic        rst_reg;
    logic        rst_core;

    logic        reg_req;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [34:0] reg_wdata;
    logic        reg_ack;
    logic [34:0] reg_rdata;
    logic        reg_error;

    logic        run_start;
    logic        run_busy;
    logic        run_done;
    logic [7:0]  lane_enable;
    logic [10:0] periods_m1;
    logic [12:0] stride;
    logic [11:0] list_length;
    logic [15:0] noise_ratio;
    logic [5:0]  cursor_delay;
    logic [7:0]  preset_pending;
    logic        lane_result_valid;
    logic [2:0]  lane_result_lane;
    logic [10:0] lane_result_index;
    logic [31:0] lane_result_mmse;
    logic        lane_result_found;
    logic [7:0]  error_break;
    logic [7:0]  error_overflow;
    logic        invalid_seen;
    logic [2:0]  invalid_lane;
    logic [10:0] perf_candidate;
    logic [19:0] perf_list;
    logic        host_open;
    logic        host_req;
    logic        host_write;
    logic [10:0] host_index;
    logic [34:0] host_wdata;
    logic        host_ack;
    logic [34:0] host_rdata;

    int passed;
    int failed;

    initial begin
        clk_core = 1'b0;
        forever #(CORE_HALF_PS) clk_core = ~clk_core;
    end

    initial begin
        clk_reg = 1'b0;
        #(911);
        forever #(REG_HALF_PS) clk_reg = ~clk_reg;
    end

    reset_sync u_rst_reg (
        .clk      (clk_reg),
        .rst_n_in (rst_reg_n),
        .rst_out  (rst_reg)
    );

    reset_sync u_rst_core (
        .clk      (clk_core),
        .rst_n_in (rst_core_n),
        .rst_out  (rst_core)
    );

    reg_block dut (
        .reg_clk           (clk_reg),
        .reg_rst           (rst_reg),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .reg_error         (reg_error),
        .core_clk          (clk_core),
        .core_rst          (rst_core),
        .run_start         (run_start),
        .run_busy          (run_busy),
        .run_done          (run_done),
        .lane_enable       (lane_enable),
        .periods_m1        (periods_m1),
        .stride            (stride),
        .list_length       (list_length),
        .noise_ratio       (noise_ratio),
        .cursor_delay      (cursor_delay),
        .preset_pending    (preset_pending),
        .lane_result_valid (lane_result_valid),
        .lane_result_lane  (lane_result_lane),
        .lane_result_index (lane_result_index),
        .lane_result_mmse  (lane_result_mmse),
        .lane_result_found (lane_result_found),
        .error_break       (error_break),
        .error_overflow    (error_overflow),
        .invalid_seen      (invalid_seen),
        .invalid_lane      (invalid_lane),
        .perf_candidate    (perf_candidate),
        .perf_list         (perf_list),
        .host_open         (host_open),
        .host_req          (host_req),
        .host_write        (host_write),
        .host_index        (host_index),
        .host_wdata        (host_wdata),
        .host_ack          (host_ack),
        .host_rdata        (host_rdata)
    );

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t ps: %s", $time, what);
        end
    endtask

    // Generator host port model
    // Answers after host_delay core cycles and records every request, so that
    // a repeated access shows up in host_requests.
    logic [34:0] list_memory[2048];
    int          host_delay;
    int          host_wait;
    int          host_requests;
    int          open_cycles;
    bit          host_busy;
    bit          host_pending_write;
    logic [10:0] host_pending_index;

    always @(posedge clk_core) begin
        host_ack <= 1'b0;
        open_cycles <= host_open ? open_cycles + 1 : 0;
        if (rst_core) begin
            host_busy <= 1'b0;
        end else if (host_req) begin
            check(open_cycles >= 3, "host_open leads host_req by three cycles");
            check(!host_busy, "one host request at a time");
            host_requests <= host_requests + 1;
            host_busy <= 1'b1;
            host_wait <= host_delay;
            host_pending_write <= host_write;
            host_pending_index <= host_index;
            if (host_write) begin
                list_memory[host_index] <= host_wdata;
            end
        end else if (host_busy) begin
            if (host_wait > 0) begin
                host_wait <= host_wait - 1;
            end else begin
                host_ack <= 1'b1;
                host_rdata <= host_pending_write ? 35'h7_DEAD_BEEF : list_memory[host_pending_index];
                host_busy <= 1'b0;
            end
        end
    end

    // Register port monitor
    // The port's flops act on the request sampled at the edge before the one
    // where this monitor sees them change.
    int acks;
    int starts;
    logic ack_before;
    logic req_before;

    always @(posedge clk_reg) begin
        if (reg_ack && !ack_before) begin
            acks <= acks + 1;
            check(req_before, "reg_ack rises only on a request");
        end
        if (ack_before && !reg_ack && !rst_reg) begin
            check(!req_before, "reg_ack falls only after reg_req");
        end
        ack_before <= reg_ack;
        req_before <= reg_req;
    end

    always @(posedge clk_core) begin
        if (run_start) begin
            starts <= starts + 1;
        end
    end

    // Port helpers
    logic [34:0] rdata;
    bit          error;

    task automatic access(input bit write, input logic [11:0] addr, input logic [34:0] wdata);
        int count;
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = addr;
        reg_wdata = wdata;
        count = 0;
        do begin
            @(negedge clk_reg);
            count++;
        end while (!reg_ack && count < 400);
        check(reg_ack, $sformatf("access to 0x%03x answered", addr));
        rdata = reg_rdata;
        error = reg_error;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        count = 0;
        while (reg_ack && count < 10) begin
            @(negedge clk_reg);
            count++;
        end
        check(!reg_ack, "reg_ack falls after reg_req");
    endtask

    task automatic read_expect(input logic [11:0] addr, input logic [34:0] expected, input string what);
        access(1'b0, addr, '0);
        check(!error && rdata == expected, $sformatf("%s: read 0x%09x, expected 0x%09x", what, rdata, expected));
    endtask

    task automatic write_expect(input logic [11:0] addr, input logic [34:0] value, input bit expect_error, input string what);
        access(1'b1, addr, value);
        check(error == expect_error && rdata == '0, what);
    endtask

    task automatic read_refused(input logic [11:0] addr, input string what);
        access(1'b0, addr, '0);
        check(error && rdata == '0, what);
    endtask

    task automatic core_pulse_result(input logic [2:0] lane, input logic [10:0] index,
                                     input logic [31:0] mmse, input bit found);
        @(negedge clk_core);
        lane_result_valid = 1'b1;
        lane_result_lane = lane;
        lane_result_index = index;
        lane_result_mmse = mmse;
        lane_result_found = found;
        @(negedge clk_core);
        lane_result_valid = 1'b0;
    endtask

    task automatic reset_core();
        rst_core_n = 1'b0;
        #(RESET_PS);
        rst_core_n = 1'b1;
    endtask

    // Register map
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CONTROL = 12'h001;
    localparam logic [11:0] STATUS = 12'h002;
    localparam logic [11:0] LANE_ENABLE = 12'h003;
    localparam logic [11:0] PERIODS = 12'h004;
    localparam logic [11:0] STRIDE = 12'h005;
    localparam logic [11:0] LIST_LENGTH = 12'h006;
    localparam logic [11:0] NOISE_RATIO = 12'h007;
    localparam logic [11:0] CURSOR_DELAY = 12'h008;
    localparam logic [11:0] ERROR = 12'h009;
    localparam logic [11:0] PERF_CANDIDATE = 12'h00A;
    localparam logic [11:0] PERF_LIST = 12'h00B;
    localparam logic [11:0] RESULT = 12'h010;
    localparam logic [11:0] MMSE = 12'h018;
    localparam logic [11:0] LIST = 12'h800;

    logic [11:0] config_address[6] = '{LANE_ENABLE, PERIODS, STRIDE, LIST_LENGTH, NOISE_RATIO, CURSOR_DELAY};
    logic [34:0] config_mask[6] = '{35'hFF, 35'h7FF, 35'h1FFF, 35'hFFF, 35'hFFFF, 35'h3F};
    logic [34:0] config_reset[6] = '{35'hFF, 35'd0, 35'd160, 35'd0, 35'h148, 35'd24};

    // Tests
    task automatic test_reset_values();
        read_expect(ID, 35'h05A7E0001, "ID");
        read_expect(CONTROL, '0, "CONTROL reads 0");
        read_expect(STATUS, '0, "STATUS after reset");
        foreach (config_address[i]) begin
            read_expect(config_address[i], config_reset[i], "configuration reset value");
        end
        read_expect(ERROR, '0, "ERROR after reset");
        for (int l = 0; l < 8; l++) begin
            read_expect(RESULT + 12'(l), '0, "RESULT after reset");
            read_expect(MMSE + 12'(l), '0, "MMSE after reset");
        end
        check(lane_enable == 8'hFF && periods_m1 == 0 && stride == 160 && list_length == 0
              && noise_ratio == 16'h0148 && cursor_delay == 24, "configuration outputs after reset");
    endtask

    task automatic test_configuration();
        for (int round = 0; round < 4; round++) begin
            logic [34:0] value[6];
            foreach (config_address[i]) begin
                value[i] = {3'($urandom), $urandom};
                write_expect(config_address[i], value[i], 1'b0, "configuration write accepted");
            end
            foreach (config_address[i]) begin
                read_expect(config_address[i], value[i] & config_mask[i], "configuration read back");
            end
            check(lane_enable == value[0][7:0] && periods_m1 == value[1][10:0] && stride == value[2][12:0]
                  && noise_ratio == value[4][15:0] && cursor_delay == value[5][5:0],
                  "configuration outputs follow the registers");
        end
        write_expect(LIST_LENGTH, 35'd2048, 1'b0, "LIST_LENGTH 2048");
        check(list_length == 12'd2048, "list length 2048 passed on");
        write_expect(LIST_LENGTH, 35'd3000, 1'b0, "LIST_LENGTH above 2048");
        read_expect(LIST_LENGTH, 35'd3000, "LIST_LENGTH reads as written");
        check(list_length == 12'd2048, "list length above 2048 acts as 2048");
        write_expect(LIST_LENGTH, 35'd48, 1'b0, "LIST_LENGTH 48");
        check(list_length == 12'd48, "list length 48 passed on");
    endtask

    task automatic test_read_only_and_unmapped();
        logic [11:0] read_only[6] = '{ID, STATUS, PERF_CANDIDATE, PERF_LIST, RESULT + 12'd3, MMSE + 12'd7};
        logic [11:0] unmapped[6] = '{12'h00C, 12'h00F, 12'h020, 12'h100, 12'h7FF, 12'h400};
        foreach (read_only[i]) begin
            write_expect(read_only[i], '1, 1'b1, "write to a read-only register refused");
        end
        read_expect(ID, 35'h05A7E0001, "ID unchanged");
        foreach (unmapped[i]) begin
            write_expect(unmapped[i], '1, 1'b1, "write to an unmapped address refused");
            read_refused(unmapped[i], "read of an unmapped address refused");
        end
        check(starts == 0, "no run started");
    endtask

    task automatic test_status_and_perf();
        @(negedge clk_core);
        run_busy = 1'b1;
        preset_pending = 8'hA5;
        perf_candidate = 11'd711;
        perf_list = 20'd11423;
        read_expect(STATUS, {11'd0, 8'd0, 8'hA5, 6'd0, 1'b0, 1'b1}, "STATUS busy and pending");
        read_expect(PERF_CANDIDATE, 35'd711, "PERF_CANDIDATE");
        read_expect(PERF_LIST, 35'd11423, "PERF_LIST");
        @(negedge clk_core);
        run_busy = 1'b0;
        run_done = 1'b1;
        preset_pending = 8'h00;
        read_expect(STATUS, 35'd2, "STATUS done");
        run_done = 1'b0;
    endtask

    task automatic test_list();
        logic [34:0] value[16];
        for (int i = 0; i < 16; i++) begin
            host_delay = $urandom_range(0, 6);
            value[i] = {3'($urandom), $urandom};
            write_expect(LIST + 12'(i * 131), value[i], 1'b0, "LIST write");
            check(list_memory[i * 131] == value[i], "LIST write reaches the generator");
        end
        for (int i = 0; i < 16; i++) begin
            host_delay = $urandom_range(0, 6);
            read_expect(LIST + 12'(i * 131), value[i], "LIST read back");
        end
        repeat (10) @(posedge clk_core);
        check(!host_open, "generator region released after list accesses");
    endtask

    task automatic test_run_start();
        int earlier;
        earlier = starts;
        write_expect(CONTROL, 35'd0, 1'b0, "CONTROL write of 0 accepted");
        repeat (4) @(posedge clk_core);
        check(starts == earlier, "writing 0 starts nothing");
        write_expect(CONTROL, 35'd1, 1'b0, "start accepted while idle");
        repeat (4) @(posedge clk_core);
        check(starts == earlier + 1, "start pulses once");
    endtask

    task automatic test_refusals();
        int earlier;
        int requests;
        logic [34:0] kept[6];
        foreach (config_address[i]) begin
            access(1'b0, config_address[i], '0);
            kept[i] = rdata;
        end

        @(negedge clk_core);
        run_busy = 1'b1;
        earlier = starts;
        requests = host_requests;
        write_expect(CONTROL, 35'd1, 1'b1, "start refused while busy");
        foreach (config_address[i]) begin
            write_expect(config_address[i], ~kept[i], 1'b1, "configuration write refused while busy");
            read_expect(config_address[i], kept[i], "configuration unchanged and readable while busy");
        end
        write_expect(LIST + 12'd5, '1, 1'b1, "LIST write refused while busy");
        read_refused(LIST + 12'd5, "LIST read refused while busy");
        check(host_requests == requests, "refused list accesses never reach the generator");
        read_expect(ID, 35'h05A7E0001, "ID served while busy");
        read_expect(RESULT + 12'd2, '0, "RESULT of a lane not yet done reads 0 while busy");
        write_expect(ERROR, 35'h0, 1'b0, "ERROR write served while busy");
        @(negedge clk_core);
        run_busy = 1'b0;
        preset_pending = 8'h10;
        write_expect(CONTROL, 35'd1, 1'b1, "start refused while a preset is pending");
        write_expect(STRIDE, 35'd321, 1'b0, "configuration write served while only a preset is pending");
        read_expect(STRIDE, 35'd321, "STRIDE written");
        @(negedge clk_core);
        preset_pending = 8'h00;
        repeat (4) @(posedge clk_core);
        check(starts == earlier, "refused starts pulse nothing");
    endtask

    task automatic test_results();
        core_pulse_result(3'd2, 11'd47, 32'h0123_4567, 1'b1);
        core_pulse_result(3'd5, 11'd3, 32'h3FFF_0000, 1'b1);
        core_pulse_result(3'd6, 11'd0, 32'hFFFF_FFFF, 1'b0);
        read_expect(RESULT + 12'd2, {1'b1, 23'd0, 11'd47}, "RESULT of lane 2");
        read_expect(MMSE + 12'd2, 35'h0123_4567, "MMSE of lane 2");
        read_expect(RESULT + 12'd5, {1'b1, 23'd0, 11'd3}, "RESULT of lane 5");
        read_expect(MMSE + 12'd5, 35'h3FFF_0000, "MMSE of lane 5");
        read_expect(RESULT + 12'd6, '0, "RESULT of a lane with an empty list");
        read_expect(MMSE + 12'd6, '0, "MMSE of a lane with an empty list");
        read_expect(STATUS, {11'd0, 8'b0110_0100, 8'd0, 8'd0}, "lane_done bits");
        write_expect(CONTROL, 35'd1, 1'b0, "start clears results");
        read_expect(RESULT + 12'd2, '0, "RESULT cleared by start");
        read_expect(MMSE + 12'd5, '0, "MMSE cleared by start");
        read_expect(STATUS, '0, "lane_done cleared by start");
    endtask

    task automatic test_errors();
        @(negedge clk_core);
        error_break = 8'h81;
        error_overflow = 8'h42;
        invalid_seen = 1'b1;
        invalid_lane = 3'd4;
        @(negedge clk_core);
        error_break = '0;
        error_overflow = '0;
        invalid_lane = 3'd6;
        @(negedge clk_core);
        invalid_seen = 1'b0;
        read_expect(ERROR, {11'd0, 8'h50, 8'h42, 8'h81}, "sticky errors set");
        write_expect(ERROR, {11'd0, 8'h10, 8'h02, 8'h01}, 1'b0, "ERROR write of ones");
        read_expect(ERROR, {11'd0, 8'h40, 8'h40, 8'h80}, "written ones cleared");

        // A one-cycle error pulse in the cycle of the clear keeps its bit set.
        // The cycle is taken from the block's own clear decode.
        fork
            write_expect(ERROR, {11'd0, 8'h40, 8'h40, 8'h80}, 1'b0, "clear while the error is raised");
            begin
                do begin
                    @(negedge clk_core);
                end while (dut.clear_phase_break[7] !== 1'b1);
                error_break = 8'h80;
                @(negedge clk_core);
                error_break = '0;
            end
        join
        read_expect(ERROR, {11'd0, 8'h00, 8'h00, 8'h80}, "bit set while cleared stays 1");
        write_expect(ERROR, '1, 1'b0, "clear everything");
        read_expect(ERROR, '0, "ERROR clear");
    endtask

    task automatic test_core_reset_during_access();
        int requests;
        int earlier;
        // List read held at the generator when the core reset arrives
        host_delay = 200;
        requests = host_requests;
        earlier = acks;
        fork
            access(1'b0, LIST + 12'd7, '0);
            begin
                wait (host_req === 1'b1);
                #(3000);
                reset_core();
            end
        join
        check(error && rdata == '0, "list access lost to a core reset ends with reg_error");
        repeat (600) @(posedge clk_core);
        check(acks == earlier + 1, "access ends exactly once");
        check(host_requests == requests + 1, "list access not repeated after the core reset");
        host_delay = 0;

        // Register write with the core reset at each offset from the request
        for (int offset = 0; offset < 24; offset++) begin
            earlier = acks;
            fork
                access(1'b1, LANE_ENABLE, 35'h5A);
                begin
                    @(negedge clk_reg);
                    repeat (offset) #(700);
                    reset_core();
                end
            join
            repeat (200) @(posedge clk_core);
            check(acks == earlier + 1, "access ends exactly once");
            read_expect(LANE_ENABLE, 35'hFF, "write lost to the core reset is never applied later");
        end
    endtask

    task automatic test_access_while_core_in_reset();
        int earlier;
        rst_core_n = 1'b0;
        repeat (4) @(posedge clk_reg);
        earlier = acks;
        write_expect(STRIDE, 35'd99, 1'b1, "access while the core is in reset refused");
        read_refused(ID, "read while the core is in reset refused");
        check(acks == earlier + 2, "each refused access ends once");
        rst_core_n = 1'b1;
        repeat (100) @(posedge clk_core);
        read_expect(STRIDE, 35'd160, "refused write has no effect");
    endtask

    task automatic test_first_cycle_after_reset();
        // Core reset: the request rises in the first clk_reg cycle after the release.
        for (int round = 0; round < 8; round++) begin
            repeat ($urandom_range(0, 40)) #(100);
            rst_core_n = 1'b0;
            #(RESET_PS);
            rst_core_n = 1'b1;
            access(1'b1, PERIODS, 35'(round + 1));
            check(!error, "write in the first cycle after a core reset served");
            read_expect(PERIODS, 35'(round + 1), "first write after a core reset applied");
        end

        // Register port reset: the request is up when the reset ends.
        for (int round = 0; round < 4; round++) begin
            repeat ($urandom_range(0, 40)) #(100);
            rst_reg_n = 1'b0;
            #(RESET_PS);
            rst_reg_n = 1'b1;
            access(1'b0, PERIODS, '0);
            check(!error && rdata == 35'd8, "read in the first cycle after a port reset served");
        end
    endtask

    task automatic test_port_reset_during_access();
        int earlier;
        host_delay = 100;
        earlier = acks;
        fork
            begin
                @(negedge clk_reg);
                reg_req = 1'b1;
                reg_write = 1'b1;
                reg_addr = LIST + 12'd9;
                reg_wdata = 35'h1_2345_6789;
                wait (host_req === 1'b1);
                #(2000);
                rst_reg_n = 1'b0;
                #(RESET_PS);
                reg_req = 1'b0;
                rst_reg_n = 1'b1;
            end
        join
        repeat (400) @(posedge clk_core);
        check(acks == earlier, "access dropped by a port reset gets no reg_ack");
        check(list_memory[9] == 35'h1_2345_6789, "write already passed to the core completes");
        host_delay = 0;
        read_expect(LIST + 12'd9, 35'h1_2345_6789, "port serves the next access");
    endtask

    initial begin
        passed = 0;
        failed = 0;
        acks = 0;
        starts = 0;
        host_requests = 0;
        host_delay = 0;
        host_wait = 0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        run_busy = 1'b0;
        run_done = 1'b0;
        preset_pending = '0;
        lane_result_valid = 1'b0;
        lane_result_lane = '0;
        lane_result_index = '0;
        lane_result_mmse = '0;
        lane_result_found = 1'b0;
        error_break = '0;
        error_overflow = '0;
        invalid_seen = 1'b0;
        invalid_lane = '0;
        perf_candidate = '0;
        perf_list = '0;
        rst_reg_n = 1'b0;
        rst_core_n = 1'b0;
        #(RESET_PS);
        rst_reg_n = 1'b1;
        rst_core_n = 1'b1;

        test_reset_values();
        test_configuration();
        test_read_only_and_unmapped();
        test_status_and_perf();
        test_list();
        test_run_start();
        test_refusals();
        test_results();
        test_errors();
        test_core_reset_during_access();
        test_access_while_core_in_reset();
        test_first_cycle_after_reset();
        test_port_reset_during_access();

        if (failed != 0) begin
            $display("%0d passed, %0d failed", passed, failed);
            $fatal(1, "register block tests failed");
        end
        $finish;
    end

    final begin
        if (failed == 0) begin
            $display("%0d passed, %0d failed", passed, failed);
        end
    end

    initial begin
        #(60_000_000);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog expired");
    end

endmodule
