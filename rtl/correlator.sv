// Turns a lane's averaged PRBS13Q period into the pulse response h[0..63] and
// its autocorrelation r[0..27]. The 64 accumulators form a ring that adds one
// sum a cycle against a sliding window of the pattern and then rotates past
// position 0, where the peak search, the scaling, the multiplier and the
// broadcast read the entries in turn. Each r[m] is kept in the spare upper
// bits of two ring entries, so no separate registers hold r.
module correlator (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    output logic        busy,
    output logic        ready,
    output logic        sum_read,
    output logic [12:0] sum_phase,
    input  logic        sum_valid,
    input  logic [18:0] sum_data,
    input  logic        bcast_start,
    output logic        bcast_valid,
    output logic [6:0]  bcast_index,
    output logic [31:0] bcast_data,
    output logic        bcast_done
);

    localparam int TAPS = 64;
    localparam int LAGS = 28;
    localparam int PERIOD = 8191;
    localparam int ENTRY_BITS = 33;
    localparam int SUM_BITS = 38;

    // Reads start after the sum pipeline has emptied, so that a restart in
    // mid-read cannot leave a stale sum in the cleared ring. Two cycles after
    // the last addition flush the registered carries.
    localparam logic [13:0] READ_FIRST = 14'd4;
    localparam logic [13:0] READ_LAST = READ_FIRST + 14'(PERIOD - 1);
    localparam logic [13:0] ADD_LAST = READ_LAST + 14'd6;
    localparam logic [13:0] FLUSH_LAST = ADD_LAST + 14'd2;
    localparam logic [13:0] PASS_LAST = 14'(TAPS - 1);
    localparam logic [13:0] BROADCAST_LAST = 14'(TAPS + LAGS - 1);

    // The products of lag m run in pass m, and r[m] is written in pass m + 1
    // into entries m + 4 (bits 15:0) and m + 36 (bits 31:16).
    localparam logic [13:0] AUTO_LAST = 14'((LAGS + 1) * TAPS - 1);
    localparam logic [5:0] LOW_SLOT = 6'd4;
    localparam logic [5:0] HIGH_SLOT = 6'd36;

    // Pattern constants
    function automatic logic [12:0] step_forward(input logic [12:0] state);
        return {state[11:0], state[12] ^ state[11] ^ state[1] ^ state[0]};
    endfunction

    function automatic logic [12:0] step_back(input logic [12:0] state);
        return {state[0] ^ state[12] ^ state[2] ^ state[1], state[12:1]};
    endfunction

    // A symbol's Gray bits give its level index q = (a + 3) / 2.
    function automatic logic [1:0] level_of(input logic [1:0] symbol);
        return {symbol[1], symbol[1] ^ symbol[0]};
    endfunction

    // Two bit periods make one symbol period, so the register is all ones
    // again at symbol 8191 = symbol 0. Symbol 8128 therefore starts 126 bits
    // before that, and stepping back 126 times avoids running 16,256 steps.
    function automatic logic [12:0] state_of_symbol_8128();
        logic [12:0] state;
        state = '1;
        for (int i = 0; i < 2 * (PERIOD - 8128); i++) begin
            state = step_back(state);
        end
        return state;
    endfunction

    // At phase 0 the window holds q[(0 - k) mod 8191] at position k: q[0] at
    // position 0 and q[8190] down to q[8128] at positions 1 to 63. Each
    // position keeps its level one-hot in bits 3k + 2 to 3k (q = 3 to 1), with
    // q = 0 as all zeros.
    function automatic logic [2:0] select_of(input logic [1:0] level);
        return {level == 2'd3, level == 2'd2, level == 2'd1};
    endfunction

    function automatic logic [3*TAPS-1:0] window_at_phase_0();
        logic [3*TAPS-1:0] window;
        logic [12:0] state;
        state = state_of_symbol_8128();
        for (int i = 0; i < TAPS; i++) begin
            window[3*(TAPS-1-i) +: 3] = select_of(level_of(state[12:11]));
            state = step_forward(step_forward(state));
        end
        return window;
    endfunction

    localparam logic [3*TAPS-1:0] WINDOW_START = window_at_phase_0();
    localparam logic [12:0] STATE_SYMBOL_1 = step_forward(step_forward(13'h1fff));

    typedef enum logic [2:0] {
        IDLE,
        READ,
        PEAK,
        SHIFT,
        SCALE,
        AUTO,
        HOLD,
        BROADCAST
    } phase_t;

    phase_t phase;
    logic [13:0] count;
    logic rotate;
    logic accumulate;
    logic clear_total;

    logic [ENTRY_BITS-1:0] entry [TAPS];
    logic [ENTRY_BITS-1:0] writer;

    logic [3*TAPS-1:0] window;
    logic [12:0] pattern_state;

    logic sample_valid;
    logic signed [18:0] sample;
    logic [18:0] sample_offset;
    logic term_valid;
    logic [20:0] addend_single;
    logic [20:0] addend_double;
    logic [20:0] addend_triple;
    logic signed [31:0] sample_total;
    logic [ENTRY_BITS-1:0] correction;

    logic [ENTRY_BITS-1:0] corrected;
    logic peak_valid;
    logic signed [ENTRY_BITS:0] peak_value;
    logic [ENTRY_BITS:0] magnitude_or;
    logic [4:0] shift;

    logic [4:0] pass;
    logic [5:0] position;
    logic issue;
    logic [15:0] operand_b;
    logic signed [15:0] multiplier_a;
    logic signed [15:0] multiplier_b;
    logic signed [19:0] partial_nibble [4];
    logic signed [23:0] partial_low;
    logic signed [23:0] partial_high;
    logic signed [31:0] product;
    logic [4:1] product_valid;
    logic [4:1] product_first;
    logic [4:1] product_last;
    logic signed [SUM_BITS-1:0] lag_sum;
    logic signed [SUM_BITS-1:0] lag_total;
    logic [31:0] r_hold;
    logic write_low;
    logic write_high;

    assign pass = count[10:6];
    assign position = count[5:0];

    // Control
    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= IDLE;
            count <= '0;
            rotate <= 1'b0;
            accumulate <= 1'b0;
            clear_total <= 1'b0;
            busy <= 1'b0;
            ready <= 1'b0;
            sum_read <= 1'b0;
        end else if (start) begin
            phase <= READ;
            count <= '0;
            rotate <= 1'b0;
            accumulate <= 1'b0;
            clear_total <= 1'b0;
            busy <= 1'b1;
            ready <= 1'b0;
            sum_read <= 1'b0;
        end else begin
            count <= count + 14'd1;
            clear_total <= phase == READ && count == READ_FIRST - 14'd1;
            sum_read <= phase == READ && count >= READ_FIRST && count <= READ_LAST;
            case (phase)
                READ: begin
                    accumulate <= count >= READ_FIRST;
                    if (count == FLUSH_LAST) begin
                        phase <= PEAK;
                        count <= '0;
                        rotate <= 1'b1;
                        accumulate <= 1'b0;
                    end
                end
                PEAK: begin
                    if (count == PASS_LAST) begin
                        phase <= SHIFT;
                        count <= '0;
                        rotate <= 1'b0;
                        accumulate <= 1'b1;
                    end
                end
                SHIFT: begin
                    if (count == 14'd1) begin
                        phase <= SCALE;
                        count <= '0;
                        rotate <= 1'b1;
                        accumulate <= 1'b0;
                    end
                end
                SCALE: begin
                    if (count == PASS_LAST) begin
                        phase <= AUTO;
                        count <= '0;
                    end
                end
                AUTO: begin
                    if (count == AUTO_LAST) begin
                        phase <= HOLD;
                        rotate <= 1'b0;
                        accumulate <= 1'b1;
                        busy <= 1'b0;
                        ready <= 1'b1;
                    end
                end
                HOLD: begin
                    if (bcast_start) begin
                        phase <= BROADCAST;
                        count <= '0;
                        rotate <= 1'b1;
                        accumulate <= 1'b0;
                    end
                end
                BROADCAST: begin
                    if (count == BROADCAST_LAST) begin
                        phase <= IDLE;
                        rotate <= 1'b0;
                    end
                end
                default: begin
                end
            endcase
            if (bcast_valid && bcast_index == BROADCAST_LAST[6:0]) begin
                ready <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (phase == READ) begin
            sum_phase <= 13'(count - READ_FIRST);
        end
    end

    // Addends
    // With levels q = 0 to 3 for the symbols -3, -1, +1 and +3, C[k] is
    // 2 Q[k] - 3 Y, where Q[k] sums q y and Y sums y. The ring adds q (y + 2^18)
    // instead, which is never negative, so the upper bits only take carries.
    // Over a period the levels add up to 12,288, so the ring ends at
    // Q[k] + 3 * 2^30, and the correction below removes that and 3 Y.
    assign sample_offset = {~sample[18], sample[17:0]};

    always_ff @(posedge clk) begin
        sample_valid <= sum_valid;
        sample <= sum_data;
        term_valid <= sample_valid;
        if (sample_valid) begin
            addend_single <= 21'(sample_offset);
            addend_double <= 21'(sample_offset) << 1;
            addend_triple <= 21'(sample_offset) + (21'(sample_offset) << 1);
        end else begin
            addend_single <= '0;
            addend_double <= '0;
            addend_triple <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_total) begin
            sample_total <= '0;
        end else if (sample_valid) begin
            sample_total <= sample_total + 32'(sample);
        end
    end

    // C[k] has the parity of Y, so the ring keeps C'[k] = (C[k] - Y[0]) / 2
    // after the peak pass, which needs 33 bits where C needs 34.
    // C' = E - 3 * 2^30 - 3 * (Y >>> 1) - 2 Y[0] for a ring entry E.
    always_ff @(posedge clk) begin
        correction <= ENTRY_BITS'(34'h0c0000000 + 3 * 34'(sample_total >>> 1) + 34'({sample_total[0], 1'b0}));
    end

    // Pattern window
    always_ff @(posedge clk) begin
        if (phase == READ && count == READ_FIRST) begin
            window <= WINDOW_START;
            pattern_state <= STATE_SYMBOL_1;
        end else if (term_valid) begin
            window <= {window[3*TAPS-4:0], select_of(level_of(pattern_state[12:11]))};
            pattern_state <= step_forward(step_forward(pattern_state));
        end
    end

    // Accumulator ring
    // The carries between the three 11-bit parts of an entry are registered,
    // to keep the 64 adders short, so an entry is exact two cycles after its
    // last addition. rotate and accumulate are never both set, and an entry
    // with neither set is cleared.
    for (genvar k = 0; k < TAPS; k++) begin : tap
        logic [2:0] select;
        logic [20:0] increment;
        logic [11:0] low;
        logic [11:0] middle;
        logic [10:0] high;
        logic carry_low;
        logic carry_middle;
        logic [ENTRY_BITS-1:0] total;
        logic [ENTRY_BITS-1:0] follow;

        assign select = window[3*k +: 3];
        assign increment = ({21{select[0]}} & addend_single)
                         | ({21{select[1]}} & addend_double)
                         | ({21{select[2]}} & addend_triple);

        assign low = {1'b0, entry[k][10:0]} + {1'b0, increment[10:0]};
        assign middle = {1'b0, entry[k][21:11]} + {2'b0, increment[20:11]} + 12'(carry_low);
        assign high = entry[k][32:22] + 11'(carry_middle);
        assign total = {high, middle[10:0], low[10:0]};

        if (k == TAPS - 1) begin : last
            assign follow = writer;
        end else begin : inner
            assign follow = entry[k+1];
        end

        always_ff @(posedge clk) begin
            entry[k] <= ({ENTRY_BITS{rotate}} & follow) | ({ENTRY_BITS{accumulate}} & total);
            carry_low <= accumulate & low[11];
            carry_middle <= accumulate & middle[11];
        end
    end

    // Peak search
    assign corrected = entry[0] - correction;

    always_ff @(posedge clk) begin
        peak_valid <= phase == PEAK;
        peak_value <= {corrected, sample_total[0]};
        if (phase == READ) begin
            magnitude_or <= '0;
        end else if (peak_valid) begin
            magnitude_or <= magnitude_or | (peak_value < 0 ? -peak_value : peak_value);
        end
    end

    always_ff @(posedge clk) begin
        shift <= '0;
        for (int b = 15; b <= ENTRY_BITS; b++) begin
            if (magnitude_or[b]) begin
                shift <= 5'(b - 14);
            end
        end
    end

    // Ring input
    assign write_low = phase == AUTO && pass != 0 && position == 6'(pass) + LOW_SLOT - 6'd1;
    assign write_high = phase == AUTO && pass != 0 && position == 6'(pass) + HIGH_SLOT - 6'd1;

    always_comb begin
        writer = entry[0];
        if (phase == PEAK) begin
            writer = corrected;
        end
        if (phase == SCALE) begin
            writer[15:0] = 16'($signed({entry[0], sample_total[0]}) >>> shift);
        end
        if (write_low) begin
            writer[31:16] = r_hold[15:0];
        end
        if (write_high) begin
            writer[31:16] = r_hold[31:16];
        end
    end

    // Autocorrelation operands
    // Position 0 holds h[t] in cycle t of a pass, and position 64 - m holds h[t - m].
    assign issue = phase == AUTO && pass < 5'(LAGS) && position >= 6'(pass);

    always_comb begin
        operand_b = entry[0][15:0];
        for (int m = 1; m < LAGS; m++) begin
            if (pass == 5'(m)) begin
                operand_b = entry[TAPS-m][15:0];
            end
        end
    end

    // Multiplier and lag sum
    // The multiplier takes four stages, so the last product of pass m reaches
    // r_hold at the end of position 3 of pass m + 1. The write of r[0] at
    // position 4 of pass 1 therefore has no cycle to spare.
    always_ff @(posedge clk) begin
        multiplier_a <= entry[0][15:0];
        multiplier_b <= operand_b;
        product_valid[1] <= issue;
        product_first[1] <= position == 6'(pass);
        product_last[1] <= position == 6'(TAPS - 1);

        partial_nibble[0] <= multiplier_a * $signed({1'b0, multiplier_b[3:0]});
        partial_nibble[1] <= multiplier_a * $signed({1'b0, multiplier_b[7:4]});
        partial_nibble[2] <= multiplier_a * $signed({1'b0, multiplier_b[11:8]});
        partial_nibble[3] <= multiplier_a * $signed(multiplier_b[15:12]);
        product_valid[2] <= product_valid[1];
        product_first[2] <= product_first[1];
        product_last[2] <= product_last[1];

        partial_low <= 24'(partial_nibble[0]) + (24'(partial_nibble[1]) <<< 4);
        partial_high <= 24'(partial_nibble[2]) + (24'(partial_nibble[3]) <<< 4);
        product_valid[3] <= product_valid[2];
        product_first[3] <= product_first[2];
        product_last[3] <= product_last[2];

        product <= (32'(partial_high) <<< 8) + 32'(partial_low);
        product_valid[4] <= product_valid[3];
        product_first[4] <= product_first[3];
        product_last[4] <= product_last[3];
    end

    assign lag_total = (product_first[4] ? '0 : lag_sum) + SUM_BITS'(product);

    always_ff @(posedge clk) begin
        if (product_valid[4]) begin
            lag_sum <= lag_total;
            if (product_last[4]) begin
                r_hold <= 32'(lag_total >>> 6);
            end
        end
    end

    // Broadcast
    // In cycle 64 + m of the broadcast, entries m + 4 and m + 36 have rotated
    // to positions 4 and 36.
    always_ff @(posedge clk) begin
        if (rst) begin
            bcast_valid <= 1'b0;
            bcast_index <= '0;
            bcast_done <= 1'b0;
        end else begin
            bcast_valid <= phase == BROADCAST;
            bcast_index <= count[6:0];
            bcast_done <= bcast_valid && bcast_index == BROADCAST_LAST[6:0];
        end
    end

    always_ff @(posedge clk) begin
        if (phase == BROADCAST) begin
            if (count < 14'(TAPS)) begin
                bcast_data <= 32'($signed(entry[0][15:0]));
            end else begin
                bcast_data <= {entry[HIGH_SLOT][31:16], entry[LOW_SLOT][31:16]};
            end
        end
    end

endmodule
