// Sums one lane's samples per pattern phase in two 2048x39 banks, with a
// read, an add and a write of the whole word for every sample. Arming drains
// the FIFO and zeroes both banks, and the run starts at the next phase-0
// sample and restarts from the arm whenever a phase does not follow the last
// by the stride. A sample whose word is still in the pipeline takes the
// pending sum instead of the stale SRAM word, so a bank never has to stall.

module lane_averager (
    input  logic        clk,
    input  logic        rst,
    input  logic        fifo_valid,
    input  logic [7:0]  fifo_sample,
    input  logic [12:0] fifo_phase,
    input  logic        fifo_overflow,
    output logic        fifo_pop,
    output logic        fifo_drain,
    input  logic        arm,
    input  logic [12:0] stride,
    input  logic [10:0] periods_m1,
    output logic        busy,
    output logic        done,
    output logic        error_break,
    output logic        error_overflow,
    input  logic        sum_read,
    input  logic [12:0] sum_phase,
    output logic        sum_valid,
    output logic [18:0] sum_data
);

    localparam logic [12:0] LAST_PHASE = 13'd8190;
    localparam logic [10:0] LAST_WORD = 11'd2047;

    typedef enum logic [2:0] {
        IDLE,
        CLEAR,
        WAIT_ZERO,
        RUN,
        FINISH
    } state_t;

    state_t state;
    state_t state_next;

    // Input register
    logic        in_valid;
    logic [7:0]  in_sample;
    logic [12:0] in_phase;
    logic        in_bank;
    logic [10:0] in_word;
    logic        accepting;
    logic        in_consume;

    assign in_bank = in_phase[5];
    assign in_word = {in_phase[11:6], in_phase[4:0]};
    assign accepting = (state == WAIT_ZERO) || (state == RUN);
    assign fifo_pop = fifo_valid & (~accepting | ~in_valid | in_consume);

    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else if (accepting) begin
            in_valid <= fifo_pop | (in_valid & ~in_consume);
        end else begin
            in_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_pop) begin
            in_sample <= fifo_sample;
            in_phase <= fifo_phase;
        end
    end

    // Pipeline stages: read (SRAM reads at the end), out (SRAM output is
    // registered at the end), add (sum goes to the write register)
    logic        read_valid;
    logic        read_bank;
    logic [10:0] read_word;
    logic        read_half;
    logic [7:0]  read_sample;
    logic        read_forward_near;
    logic        read_forward_far;
    logic        out_valid;
    logic        out_bank;
    logic [10:0] out_word;
    logic        out_half;
    logic [7:0]  out_sample;
    logic        out_forward_near;
    logic        out_forward_far;
    logic        add_valid;
    logic        add_bank;
    logic [10:0] add_word;
    logic        add_half;
    logic [7:0]  add_sample;
    logic [3:0]  add_pick_upper;
    logic [3:0]  add_pick_lower;

    // Issue
    // A bank cannot read in the cycle that the add stage writes it.
    logic [12:0] expected;
    logic        phase_ok;
    logic        bank_busy;
    logic        start;
    logic        issue;
    logic        phase_break;
    logic        forward_near;
    logic        forward_far;

    assign phase_ok = (in_phase == expected);
    assign bank_busy = add_valid & (add_bank == in_bank);
    assign start = (state == WAIT_ZERO) & in_valid & (in_phase == 13'd0);
    assign issue = start | ((state == RUN) & in_valid & phase_ok & ~bank_busy);
    assign phase_break = (state == RUN) & in_valid & ~phase_ok;
    assign in_consume = (state == WAIT_ZERO) | issue | phase_break;

    // The words issued one and two cycles earlier have not been written when
    // this read happens, so their sums are taken from the write registers.
    assign forward_near = read_valid & (read_bank == in_bank) & (read_word == in_word);
    assign forward_far = out_valid & (out_bank == in_bank) & (out_word == in_word);

    // Phase sequence and counts
    // The stride and the period count come from the register file across the
    // die, so both are copied at the arm. Writes are refused during a run,
    // which keeps the copies equal to the registers.
    logic [12:0] run_stride;
    logic [10:0] run_periods_m1;
    logic [12:0] expected_after;
    logic [12:0] phase_count;
    logic [10:0] period_count;
    logic        last_sample;

    function automatic logic [12:0] advance(input logic [12:0] phase, input logic [12:0] step);
        logic [12:0] sum;
        logic [13:0] sum_wrapped;
        sum = phase + step;
        sum_wrapped = {1'b0, phase} + {1'b0, step} + 14'd1;
        return sum_wrapped[13] ? sum_wrapped[12:0] : sum;
    endfunction

    assign last_sample = (phase_count == LAST_PHASE) && (period_count == run_periods_m1);

    always_ff @(posedge clk) begin
        if (arm) begin
            run_stride <= stride;
            run_periods_m1 <= periods_m1;
        end
    end

    // An issued phase always equals expected (or 0 at the start), so the
    // phase after it is computed ahead from expected_after. The modulo adder
    // then starts at a local flop instead of the FIFO output.
    always_ff @(posedge clk) begin
        if (state == CLEAR) begin
            expected_after <= advance(13'd0, run_stride);
        end else if (issue) begin
            expected <= expected_after;
            expected_after <= advance(expected_after, run_stride);
        end
    end

    always_ff @(posedge clk) begin
        if (state == CLEAR) begin
            phase_count <= '0;
            period_count <= '0;
        end else if (issue) begin
            if (phase_count == LAST_PHASE) begin
                phase_count <= '0;
                period_count <= period_count + 1'b1;
            end else begin
                phase_count <= phase_count + 1'b1;
            end
        end
    end

    // Run control
    logic [10:0] clear_count;
    logic        pipeline_empty;

    assign pipeline_empty = ~read_valid & ~out_valid & ~add_valid;

    always_comb begin
        state_next = state;
        if (arm || phase_break) begin
            state_next = CLEAR;
        end else begin
            case (state)
                CLEAR: begin
                    if (clear_count == LAST_WORD) begin
                        state_next = WAIT_ZERO;
                    end
                end
                WAIT_ZERO: begin
                    if (start) begin
                        state_next = RUN;
                    end
                end
                RUN: begin
                    if (issue && last_sample) begin
                        state_next = FINISH;
                    end
                end
                FINISH: begin
                    if (pipeline_empty) begin
                        state_next = IDLE;
                    end
                end
                default: begin
                    state_next = state;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            done <= 1'b0;
            fifo_drain <= 1'b0;
            error_break <= 1'b0;
        end else begin
            state <= state_next;
            fifo_drain <= (state_next == CLEAR);
            error_break <= phase_break;
            if (arm) begin
                done <= 1'b0;
            end else if (state == FINISH && state_next == IDLE) begin
                done <= 1'b1;
            end
        end
    end

    assign busy = (state != IDLE);

    always_ff @(posedge clk) begin
        if (state == CLEAR) begin
            clear_count <= clear_count + 1'b1;
        end else begin
            clear_count <= '0;
        end
    end

    // Overflow
    logic overflow_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            overflow_seen <= 1'b0;
            error_overflow <= 1'b0;
        end else begin
            overflow_seen <= fifo_overflow;
            error_overflow <= fifo_overflow & ~overflow_seen & accepting;
        end
    end

    // Pipeline registers
    // A restart needs no flush. The clear overrides the pipeline at the banks
    // and outlasts every sample in flight, and a write handed to a bank just
    // before it starts is rewritten by it.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            out_valid <= 1'b0;
            add_valid <= 1'b0;
        end else begin
            read_valid <= issue;
            out_valid <= read_valid;
            add_valid <= out_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_bank <= in_bank;
        read_word <= in_word;
        read_half <= in_phase[12];
        read_sample <= in_sample;
        read_forward_near <= forward_near;
        read_forward_far <= forward_far;
        out_bank <= read_bank;
        out_word <= read_word;
        out_half <= read_half;
        out_sample <= read_sample;
        out_forward_near <= read_forward_near;
        out_forward_far <= read_forward_far;
        add_bank <= out_bank;
        add_word <= out_word;
        add_half <= out_half;
        add_sample <= out_sample;
    end

    // The operand sources are decoded a cycle early into one-hot picks of a
    // half, to keep the select logic ahead of the adder short.
    logic [3:0] out_source;

    always_comb begin
        if (out_forward_near) begin
            out_source = 4'b0001;
        end else if (out_forward_far) begin
            out_source = 4'b0010;
        end else if (out_bank) begin
            out_source = 4'b1000;
        end else begin
            out_source = 4'b0100;
        end
    end

    always_ff @(posedge clk) begin
        add_pick_upper <= out_half ? out_source : 4'b0000;
        add_pick_lower <= out_half ? 4'b0000 : out_source;
    end

    // Add
    // Sources: the previous sum, the one before it, and the two banks
    /* verilator lint_off UNUSEDSIGNAL */
    logic [38:0] bank_rdata [2];
    /* verilator lint_on UNUSEDSIGNAL */
    logic [37:0] read_data [2];
    logic [37:0] write_word;
    logic [37:0] last_word;
    logic [37:0] source [4];
    logic [18:0] base_sum;
    logic [18:0] kept_sum;
    logic [18:0] new_sum;

    assign source[0] = write_word;
    assign source[1] = last_word;
    assign source[2] = read_data[0];
    assign source[3] = read_data[1];

    always_comb begin
        base_sum = '0;
        kept_sum = '0;
        for (int i = 0; i < 4; i++) begin
            base_sum = base_sum | ({19{add_pick_upper[i]}} & source[i][37:19]) | ({19{add_pick_lower[i]}} & source[i][18:0]);
            kept_sum = kept_sum | ({19{add_pick_upper[i]}} & source[i][18:0]) | ({19{add_pick_lower[i]}} & source[i][37:19]);
        end
    end

    assign new_sum = base_sum + {{11{add_sample[7]}}, add_sample};

    always_ff @(posedge clk) begin
        if (state == CLEAR) begin
            write_word <= '0;
        end else if (add_half) begin
            write_word <= {new_sum, kept_sum};
        end else begin
            write_word <= {kept_sum, new_sum};
        end
        last_word <= write_word;
    end

    // Sum read port
    logic       sum_accept;
    logic       sum_read_valid;
    logic       sum_read_bank;
    logic       sum_read_half;
    logic       sum_out_valid;
    logic       sum_out_bank;
    logic       sum_out_half;

    assign sum_accept = sum_read & done & ~arm;

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_read_valid <= 1'b0;
            sum_out_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            sum_read_valid <= sum_accept;
            sum_out_valid <= sum_read_valid;
            sum_valid <= sum_out_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_read_bank <= sum_phase[5];
        sum_read_half <= sum_phase[12];
        sum_out_bank <= sum_read_bank;
        sum_out_half <= sum_read_half;
    end

    // The sum is picked straight from the SRAM output into its own register,
    // because sum_data crosses the die to the correlator within the cycle.
    // It is 0 in every cycle without a sum, so the top can OR the eight lanes
    // together instead of selecting one across the die.
    always_ff @(posedge clk) begin
        if (sum_out_valid) begin
            sum_data <= sum_out_half ? bank_rdata[sum_out_bank][37:19] : bank_rdata[sum_out_bank][18:0];
        end else begin
            sum_data <= '0;
        end
    end

    // Banks
    // Bit 38 of every word is written 0 and never read.
    logic        bank_ce [2];
    logic        bank_we [2];
    logic [10:0] bank_addr [2];

    for (genvar b = 0; b < 2; b++) begin : bank
        always_ff @(posedge clk) begin
            if (rst) begin
                bank_ce[b] <= 1'b0;
                bank_we[b] <= 1'b0;
            end else if (state == CLEAR) begin
                bank_ce[b] <= 1'b1;
                bank_we[b] <= 1'b1;
                bank_addr[b] <= clear_count;
            end else if (add_valid && add_bank == 1'(b)) begin
                bank_ce[b] <= 1'b1;
                bank_we[b] <= 1'b1;
                bank_addr[b] <= add_word;
            end else if (issue && in_bank == 1'(b)) begin
                bank_ce[b] <= 1'b1;
                bank_we[b] <= 1'b0;
                bank_addr[b] <= in_word;
            end else if (sum_accept && sum_phase[5] == 1'(b)) begin
                bank_ce[b] <= 1'b1;
                bank_we[b] <= 1'b0;
                bank_addr[b] <= {sum_phase[11:6], sum_phase[4:0]};
            end else begin
                bank_ce[b] <= 1'b0;
                bank_we[b] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            read_data[b] <= bank_rdata[b][37:0];
        end
    end

    sram_2048x39 u_bank0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata ({1'b0, write_word}),
        .rdata (bank_rdata[0])
    );

    sram_2048x39 u_bank1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata ({1'b0, write_word}),
        .rdata (bank_rdata[1])
    );

endmodule
