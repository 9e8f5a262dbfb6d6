// Solve engine: forms a candidate's bordered normal matrix and factors it by
// left-looking LDL, whose last pivot is the normalized MMSE. Rows i mod 4 of
// the factor live in the four SRAM banks, and the banks step through their
// rows in lockstep rounds, so one row of L' in flops feeds all eight lanes.
// Two more lanes rebuild the next row of L' during a column's first round, so
// only the last product of a column waits for the pivot reciprocal.
module solve_engine (
    input  logic        clk,
    input  logic        rst,
    input  logic [15:0] noise_ratio,
    input  logic [5:0]  cursor_delay,
    input  logic        bcast_valid,
    input  logic [6:0]  bcast_index,
    input  logic [31:0] bcast_data,
    input  logic        cand_valid,
    input  logic [10:0] cand_index,
    input  logic [34:0] cand_taps,
    output logic        ready,
    output logic        result_valid,
    output logic [10:0] result_index,
    output logic [34:0] result_taps,
    output logic [31:0] result_mmse,
    output logic        result_invalid,
    output logic [10:0] result_cycles,
    input  logic        result_taken
);

    // Bank word map: factor rows, the Toeplitz entries At in pairs, the pulse
    // table Q = he[D+1-k] in pairs, r in pairs, and the h window around the
    // cursor twice, once for each pair alignment.
    localparam logic [6:0] AT_BASE = 7'd49;
    localparam logic [6:0] Q_BASE = 7'd61;
    localparam logic [6:0] R_BASE = 7'd74;
    localparam logic [6:0] H_EVEN = 7'd88;
    localparam logic [6:0] H_ODD = 7'd102;

    localparam logic [2:0] SEL_LO_W = 3'd1;
    localparam logic [2:0] SEL_HI_W = 3'd2;
    localparam logic [2:0] SEL_LO_LOW = 3'd3;
    localparam logic [2:0] SEL_HI_LOW = 3'd4;

    localparam logic [1:0] MCAP_HALF_LO = 2'd1;
    localparam logic [1:0] MCAP_HALF_HI = 2'd2;
    localparam logic [1:0] MCAP_CONST = 2'd3;

    localparam logic [2:0] KIND_W = 3'd0;
    localparam logic [2:0] KIND_M = 3'd1;
    localparam logic [2:0] KIND_T0 = 3'd2;
    localparam logic [2:0] KIND_TR = 3'd3;
    localparam logic [2:0] KIND_HR = 3'd4;

    typedef enum logic [3:0] {
        PH_IDLE,
        PH_RC,
        PH_T0,
        PH_EWAIT,
        PH_TR,
        PH_HR,
        PH_FWAIT,
        PH_FACT,
        PH_FINISH,
        PH_DONE
    } phase_t;

    typedef struct packed {
        logic       valid;
        logic [2:0] kind;
        logic [4:0] col;
        logic [2:0] rnd;
        logic [3:0] word;
        logic       first;
        logic       last;
        logic       ftap;
        logic       mslot;
    } access_t;

    typedef struct packed {
        logic [2:0] lo_select;
        logic [2:0] hi_select;
        logic       mcap_load;
        logic [1:0] mcap_source;
    } lane_ctl_t;

    // Row of a bank in round rnd of column col, and the row's first word
    function automatic logic [5:0] row_of(logic [4:0] col, logic [2:0] rnd, logic [1:0] bank);
        return 6'(col) + 6'(2'(bank - col[1:0])) + 6'({rnd, 2'b00});
    endfunction

    function automatic logic [6:0] row_base(logic [2:0] q, logic [1:0] bank);
        logic [6:0] square;
        case (q)
            3'd2:    square = 7'd2;
            3'd3:    square = 7'd6;
            3'd4:    square = 7'd12;
            3'd5:    square = 7'd20;
            3'd6:    square = 7'd30;
            default: square = 7'd0;
        endcase
        case (bank)
            2'd0:    return square;
            2'd3:    return square + 7'({q, 1'b0});
            default: return square + 7'(q);
        endcase
    endfunction

    function automatic logic [2:0] last_round(logic [4:0] col);
        return 3'((5'd25 - col) >> 2);
    endfunction

    // Candidate and state
    phase_t      phase;
    logic [4:0]  col;
    logic [2:0]  rnd;
    logic [3:0]  word;
    logic [34:0] taps_q;
    logic [10:0] index_q;
    logic signed [6:0] tap [5];
    logic [10:0] cycles_q;
    logic        invalid_q;
    logic [3:0]  drain;

    // Tap autocorrelation
    logic [2:0]  rc_step;
    logic signed [15:0] rc [5];
    logic signed [6:0]  rc_a;
    logic signed [6:0]  rc_b;
    logic signed [6:0]  rc_b_other;
    logic signed [6:0]  rc_c;
    logic signed [13:0] rc_product_a;
    logic signed [13:0] rc_product_b;
    logic signed [13:0] rc_product_c;
    logic signed [13:0] rc_product_a_q;
    logic signed [13:0] rc_product_b_q;
    logic signed [13:0] rc_product_c_q;
    logic        rc_pick;
    logic [2:0]  rc_picked;
    logic        rc_add;
    logic [2:0]  rc_added;

    // Issue
    logic        issue;
    access_t     issue_access;
    lane_ctl_t   issue_ctl [4];
    logic [3:0]  issue_ce;
    logic [6:0]  issue_addr [4];
    logic [10:0] reserved;
    logic [10:0] reserve_add;
    logic        mslot;
    logic        m_decided;
    logic [6:0]  pending [4];
    logic [6:0]  pending_set [4];
    logic [6:0]  pending_clear [4];
    logic        flags_reset;
    phase_t      phase_next;
    logic [4:0]  col_next;
    logic [2:0]  rnd_next;
    logic [3:0]  word_next;

    // Pipeline, one register per cycle after the access
    access_t     decided;
    access_t     stage [8];
    lane_ctl_t   issue_ctl_q [4];
    lane_ctl_t   ctl1 [4];
    lane_ctl_t   ctl2 [4];

    // Factors and exponents
    logic signed [23:0] factor_lo;
    logic signed [23:0] factor_hi;
    logic [5:0]  shift_lo;
    logic [5:0]  shift_hi;
    logic [22:0] code_lo;
    logic [22:0] code_hi;
    logic signed [23:0] factor_lo_q;
    logic signed [23:0] factor_hi_q;
    logic [5:0]  shift_lo_q;
    logic [5:0]  shift_hi_q;
    logic [22:0] code_lo_q [2];
    logic [22:0] code_hi_q [2];

    // Row buffers of L' and the pivot file
    logic [23:0] lrow [2][25];
    logic [3:0]  filled [2];
    logic        late_flag [2];
    logic [22:0] pivot_code [25];
    logic [4:0]  pivot_exponent [25];

    // L' lanes
    logic        late_pending;
    logic [4:0]  late_col;
    logic [23:0] sub_w24;
    logic [4:0]  pivot_known;
    logic [4:0]  pivot_col;
    logic        late_go;
    logic [3:0]  late_stage;
    logic [22:0] lane_code [2];
    logic signed [23:0] lane_a [2];
    logic signed [23:0] lane_b [2];
    logic [63:0] lane_product [2];
    // The L' lanes need no copy of their operand
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [23:0] lane_operand [2];
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]  bypass_q [2];
    logic [23:0] lane_result [2];
    logic [1:0]  ftap_bank;
    logic [1:0]  diag_bank;

    // Banks
    logic [3:0]  sram_ce;
    logic [3:0]  sram_we;
    logic [6:0]  sram_addr [4];
    logic [63:0] sram_wdata [4];
    logic [63:0] sram_rdata [4];
    logic signed [23:0] lo_operand [4];
    logic signed [23:0] hi_operand [4];
    logic [23:0] partner [4];
    logic [63:0] final_value [4];
    logic [31:0] final_word [4];
    logic [31:0] factor_word [4];
    logic        accumulate_negate;
    logic        accumulate_entry;
    logic        accumulate_first;
    logic        accumulate_slot;
    logic [3:0]  final_shift_half [4];
    logic [31:0] mcap_constant;

    // Scale and reciprocal
    logic        scale_start;
    logic        scale_ready;
    logic        scale_started;
    logic        scale_nonpositive;
    logic [4:0]  toeplitz_up;
    logic [3:0]  toeplitz_down_half;
    logic [4:0]  pulse_up;
    logic [31:0] diagonal_scaled;
    logic        diagonal_ready;
    logic        recip_start;
    logic        recip_done;
    logic [22:0] recip_code;
    logic [4:0]  recip_exponent;
    logic        recip_nonpositive;

    // Formation writes after a round
    logic        swap_pending;
    logic [2:0]  swap_rho;
    logic [6:0]  swap_base;

    // Broadcast load
    logic        bcast_valid_q;
    logic [6:0]  bcast_index_q;
    logic [31:0] bcast_data_q;
    logic [31:0] bcast_prev;
    logic signed [7:0] window;
    logic        bcast_write;
    logic [6:0]  bcast_addr;
    logic [63:0] bcast_word;

    logic        finalize;
    logic        final_fact;
    logic        final_pair;
    logic        final_result;
    logic        final_pivot;
    logic        final_pulse0;
    logic        final_odd;
    logic [3:0]  final_row_write;
    logic [2:0]  final_row_q [4];
    logic [6:0]  final_row_addr [4];
    logic [3:0]  final_pair_ce;
    logic [6:0]  final_pair_addr [4];
    logic        accept;
    logic [15:0] noise_q;
    logic [5:0]  delay_q;

    assign ready = phase == PH_IDLE;
    assign result_valid = phase == PH_DONE;
    assign accept = cand_valid && phase == PH_IDLE && !rst;

    always_comb begin
        for (int j = 0; j < 5; j++) begin
            tap[j] = signed'(taps_q[7*j +: 7]);
        end
    end

    // The configuration is static during a run and is registered to keep
    // the input ports off the internal paths.
    always_ff @(posedge clk) begin
        noise_q <= noise_ratio;
        delay_q <= cursor_delay;
    end

    function automatic logic signed [6:0] tap_at(logic [2:0] index);
        return index <= 3'd4 ? tap[index] : '0;
    endfunction

    // Candidate, cycle count and phase
    always_ff @(posedge clk) begin
        if (cand_valid && phase == PH_IDLE) begin
            taps_q <= cand_taps;
            index_q <= cand_index;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= PH_IDLE;
            col <= '0;
            rnd <= '0;
            word <= '0;
            cycles_q <= '0;
            drain <= '0;
        end else begin
            phase <= phase_next;
            col <= col_next;
            rnd <= rnd_next;
            word <= word_next;
            if (accept) begin
                cycles_q <= 11'd1;
            end else if (phase != PH_IDLE && phase != PH_DONE && cycles_q != '1) begin
                cycles_q <= cycles_q + 11'd1;
            end
            if (phase == PH_HR && phase_next == PH_FWAIT) begin
                drain <= 4'd2;
            end else if (drain != '0) begin
                drain <= drain - 4'd1;
            end
        end
    end

    // Tap autocorrelation rc, three products a cycle for five cycles. The
    // operands are picked a cycle ahead and each product is registered before
    // it is added.
    always_ff @(posedge clk) begin
        logic [2:0] k;
        k = rc_step;
        rc_a <= tap_at(k);
        if (k < 3'd4) begin
            rc_b <= tap_at(k + 3'd1);
        end else begin
            rc_b <= tap[0];
        end
        if (k < 3'd3) begin
            rc_c <= tap_at(k + 3'd2);
        end else begin
            rc_c <= tap_at(k - 3'd3);
        end
        rc_b_other <= k < 3'd4 ? tap_at(k) : tap[4];
    end

    always_comb begin
        rc_product_a = rc_a * rc_a;
        rc_product_b = rc_b_other * rc_b;
        rc_product_c = rc_a * rc_c;
    end

    always_ff @(posedge clk) begin
        rc_product_a_q <= rc_product_a;
        rc_product_b_q <= rc_product_b;
        rc_product_c_q <= rc_product_c;
        if (phase == PH_IDLE) begin
            rc_step <= '0;
            rc_pick <= 1'b0;
            rc_add <= 1'b0;
            for (int j = 0; j < 5; j++) begin
                rc[j] <= '0;
            end
        end else begin
            if (phase == PH_RC) begin
                rc_step <= rc_step + 3'd1;
            end
            rc_pick <= phase == PH_RC && rc_step <= 3'd4;
            rc_picked <= rc_step;
            rc_add <= rc_pick;
            rc_added <= rc_picked;
            if (rc_add) begin
                rc[0] <= rc[0] + 16'(rc_product_a_q);
                if (rc_added < 3'd4) begin
                    rc[1] <= rc[1] + 16'(rc_product_b_q);
                end else begin
                    rc[4] <= rc[4] + 16'(rc_product_b_q);
                end
                if (rc_added < 3'd3) begin
                    rc[2] <= rc[2] + 16'(rc_product_c_q);
                end else begin
                    rc[3] <= rc[3] + 16'(rc_product_c_q);
                end
            end
        end
    end

    // Buffer readiness for a word of the current column
    function automatic logic buffer_ready(logic [3:0] pair, logic [3:0] late_pair, logic [3:0] count,
                                         logic late);
        return (pair < count || pair == late_pair) && (pair != late_pair || late);
    endfunction

    // Issue: decide the access two cycles ahead. The addresses follow from the
    // registered decision in the next cycle.
    always_comb begin
        logic [4:0] m_word;
        logic [4:0] late_word;
        logic       ok;
        logic       hazard;
        logic [5:0] row [4];
        logic [3:0] active;

        ok = 1'b0;
        issue = 1'b0;
        issue_access = '0;
        reserve_add = '0;
        m_decided = 1'b0;
        flags_reset = 1'b0;
        phase_next = phase;
        col_next = col;
        rnd_next = rnd;
        word_next = word;
        for (int b = 0; b < 4; b++) begin
            pending_set[b] = '0;
            row[b] = row_of(col, rnd, 2'(b));
            active[b] = row[b] <= 6'd25;
        end
        m_word = 5'((col + 5'd1) >> 1);
        late_word = m_word - 5'd1;
        hazard = 1'b0;
        for (int b = 0; b < 4; b++) begin
            if (active[b] && row[b][4:2] != 3'd7 && pending[b][row[b][4:2]]) begin
                hazard = 1'b1;
            end
        end

        case (phase)
            PH_IDLE: begin
                if (accept) begin
                    phase_next = PH_RC;
                end
            end

            PH_RC: begin
                if (rc_step == 3'd6) begin
                    phase_next = PH_T0;
                    word_next = '0;
                end
            end

            PH_T0: begin
                issue = !reserved[1];
                issue_access = '{valid: 1'b1, kind: KIND_T0, col: '0, rnd: '0, word: word,
                                 first: word == '0, last: word == 4'd5, ftap: 1'b0, mslot: 1'b0};
                if (issue) begin
                    word_next = word + 4'd1;
                    if (word == 4'd5) begin
                        phase_next = PH_EWAIT;
                    end
                end
            end

            PH_EWAIT: begin
                if (scale_started && scale_ready) begin
                    phase_next = PH_TR;
                    rnd_next = '0;
                    word_next = '0;
                end
            end

            // Toeplitz sums, bank b forming T[4 rnd + b]. A round's write-backs
            // must not fall on those of the last one.
            PH_TR: begin
                issue = !reserved[1] && (word != 4'd8 || reserved[10:9] == '0);
                issue_access = '{valid: 1'b1, kind: KIND_TR, col: '0, rnd: rnd, word: word,
                                 first: word == '0, last: word == 4'd8, ftap: 1'b0, mslot: 1'b0};
                if (issue) begin
                    word_next = word + 4'd1;
                    if (word == 4'd8) begin
                        reserve_add[9:8] = 2'b11;
                        word_next = '0;
                        rnd_next = rnd + 3'd1;
                        if (rnd == 3'd5) begin
                            phase_next = PH_HR;
                            rnd_next = '0;
                        end
                    end
                end
            end

            // Effective pulse, bank b forming Q[4 rnd + b] = he[D + 1 - k]
            PH_HR: begin
                issue = !reserved[1] && (word != 4'd2 || reserved[10:9] == '0);
                issue_access = '{valid: 1'b1, kind: KIND_HR, col: '0, rnd: rnd, word: word,
                                 first: word == '0, last: word == 4'd2, ftap: 1'b0, mslot: 1'b0};
                if (issue) begin
                    word_next = word + 4'd1;
                    if (word == 4'd2) begin
                        reserve_add[9:8] = 2'b11;
                        word_next = '0;
                        rnd_next = rnd + 3'd1;
                        if (rnd == 3'd6) begin
                            phase_next = PH_FWAIT;
                        end
                    end
                end
            end

            PH_FWAIT: begin
                if (drain <= 4'd1 && diagonal_ready) begin
                    phase_next = PH_FACT;
                    col_next = 5'd1;
                    rnd_next = '0;
                    word_next = '0;
                end
            end

            // Factorization: word m_word is the matrix entry, late_word holds
            // the product with the newest column of L', and the two always
            // go out in consecutive cycles.
            PH_FACT: begin
                if (5'(word) == m_word) begin
                    issue = 1'b1;
                    m_decided = 1'b1;
                    issue_access = '{valid: 1'b1, kind: KIND_M, col: col, rnd: rnd, word: word,
                                     first: 1'b0, last: 1'b1, ftap: 1'b0, mslot: mslot};
                    reserve_add[8] = 1'b1;
                    for (int b = 0; b < 4; b++) begin
                        if (active[b] && row[b] != 6'(col)) begin
                            pending_set[b][row[b][4:2]] = 1'b1;
                        end
                    end
                    word_next = '0;
                    if (rnd == last_round(col)) begin
                        rnd_next = '0;
                        col_next = col + 5'd1;
                        if (col == 5'd25) begin
                            phase_next = PH_FINISH;
                        end
                    end else begin
                        rnd_next = rnd + 3'd1;
                    end
                end else begin
                    ok = !reserved[1] && buffer_ready(word, 4'(late_word), filled[col[0]], late_flag[col[0]]);
                    if (5'(word) == late_word) begin
                        ok = ok && !reserved[2] && !reserved[10] && !hazard;
                    end
                    issue = ok;
                    issue_access = '{valid: 1'b1, kind: KIND_W, col: col, rnd: rnd, word: word,
                                     first: word == '0, last: 1'b0,
                                     ftap: rnd == '0 && col <= 5'd24, mslot: 1'b0};
                    if (issue) begin
                        word_next = word + 4'd1;
                        flags_reset = rnd == '0 && word == '0;
                    end
                end
            end

            PH_FINISH: begin
                if (final_result) begin
                    phase_next = PH_DONE;
                end
            end

            PH_DONE: begin
                if (result_taken) begin
                    phase_next = PH_IDLE;
                end
            end

            default: begin
                phase_next = PH_IDLE;
            end
        endcase

        if (!issue) begin
            issue_access.valid = 1'b0;
            for (int b = 0; b < 4; b++) begin
                pending_set[b] = '0;
            end
            reserve_add = '0;
            m_decided = 1'b0;
        end
    end

    // Addresses and lane controls of the decided access
    always_comb begin
        logic [5:0] row;
        logic [5:0] tr_m;
        logic signed [6:0] tr_j;
        logic signed [6:0] tr_distance;
        logic [5:0] tr_x;
        logic [5:0] hr_k;
        logic signed [7:0] x_hi;
        logic signed [7:0] x_lo;
        logic [2:0] x;

        tr_j = 7'(signed'({1'b0, decided.word})) - 7'sd4;
        x = decided.word < 4'd5 ? decided.word[2:0] : 3'd0;
        for (int b = 0; b < 4; b++) begin
            issue_ctl[b] = '0;
            issue_addr[b] = '0;
            issue_ce[b] = 1'b0;
            row = row_of(decided.col, decided.rnd, 2'(b));
            tr_m = 6'({decided.rnd, 2'(b)});
            tr_distance = 7'(signed'({1'b0, tr_m})) - tr_j;
            tr_x = tr_distance < 0 ? 6'(-tr_distance) : 6'(tr_distance);
            hr_k = tr_m;
            x_hi = 8'(delay_q) + 8'sd1 - 8'(hr_k) - 8'({decided.word, 1'b0});
            x_lo = x_hi - 8'sd1;
            if (decided.valid) begin
                case (decided.kind)
                    KIND_T0: begin
                        if (b == 0) begin
                            issue_ce[b] = 1'b1;
                            issue_addr[b] = R_BASE + 7'(x >> 1);
                            issue_ctl[b].lo_select = x[0] ? SEL_HI_W : SEL_LO_W;
                            issue_ctl[b].hi_select = x[0] ? SEL_HI_LOW : SEL_LO_LOW;
                        end
                    end
                    KIND_TR: begin
                        if (tr_m != '0) begin
                            issue_ce[b] = 1'b1;
                            issue_addr[b] = R_BASE + 7'(tr_x >> 1);
                            issue_ctl[b].lo_select = tr_x[0] ? SEL_HI_W : SEL_LO_W;
                            issue_ctl[b].hi_select = tr_x[0] ? SEL_HI_LOW : SEL_LO_LOW;
                        end
                    end
                    KIND_HR: begin
                        if (hr_k <= 6'd24) begin
                            issue_ce[b] = 1'b1;
                            if (hr_k[0]) begin
                                issue_addr[b] = H_EVEN + 7'((6'd27 - hr_k) >> 1) - 7'(decided.word);
                            end else begin
                                issue_addr[b] = H_ODD + 7'((6'd28 - hr_k) >> 1) - 7'(decided.word);
                            end
                            if (x_hi >= 0 && x_hi <= 8'sd63) begin
                                issue_ctl[b].hi_select = SEL_HI_W;
                            end
                            if (decided.word != 4'd2 && x_lo >= 0 && x_lo <= 8'sd63) begin
                                issue_ctl[b].lo_select = SEL_LO_W;
                            end
                        end
                    end
                    KIND_M: begin
                        if (row <= 6'd25) begin
                            issue_ctl[b].mcap_load = 1'b1;
                            if (row == 6'(decided.col)) begin
                                issue_ctl[b].mcap_source = MCAP_CONST;
                            end else if (row == 6'd25) begin
                                issue_ce[b] = 1'b1;
                                issue_addr[b] = Q_BASE + 7'(decided.col >> 1);
                                issue_ctl[b].mcap_source = decided.col[0] ? MCAP_HALF_HI : MCAP_HALF_LO;
                            end else begin
                                issue_ce[b] = 1'b1;
                                issue_addr[b] = AT_BASE + 7'((row - 6'(decided.col)) >> 1);
                                issue_ctl[b].mcap_source = row[0] ^ decided.col[0] ? MCAP_HALF_HI : MCAP_HALF_LO;
                            end
                        end
                    end
                    default: begin
                        if (row <= 6'd25) begin
                            if (decided.col == 5'd1) begin
                                if (row != 6'd25) begin
                                    issue_ce[b] = 1'b1;
                                    issue_addr[b] = Q_BASE + 7'((row - 6'd1) >> 1);
                                    issue_ctl[b].lo_select = row[0] ? SEL_LO_W : SEL_HI_W;
                                end
                            end else begin
                                issue_ce[b] = 1'b1;
                                issue_addr[b] = row_base(row[4:2], 2'(b)) + 7'(decided.word);
                                issue_ctl[b].lo_select = SEL_LO_W;
                                if (5'({decided.word, 1'b1}) < decided.col) begin
                                    issue_ctl[b].hi_select = SEL_HI_W;
                                end
                            end
                        end
                    end
                endcase
            end
        end
    end

    // Access pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int s = 0; s < 8; s++) begin
                stage[s] <= '0;
            end
            reserved <= '0;
            decided <= '0;
            mslot <= 1'b0;
        end else begin
            decided <= issue_access;
            stage[0] <= decided;
            for (int s = 1; s < 8; s++) begin
                stage[s] <= stage[s - 1];
            end
            reserved <= (reserved >> 1) | reserve_add;
            mslot <= mslot ^ m_decided;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            ctl1[b] <= issue_ctl_q[b];
            ctl2[b] <= ctl1[b];
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            issue_ctl_q[b] <= issue_ctl[b];
        end
    end

    assign finalize = stage[7].valid && stage[7].last;

    // Finalize decode, prepared a cycle ahead
    always_ff @(posedge clk) begin
        logic [5:0] row;
        logic       last;
        last = stage[6].valid && stage[6].last;
        final_fact <= last && stage[6].kind == KIND_M;
        final_pair <= last && (stage[6].kind == KIND_HR || stage[6].kind == KIND_TR);
        final_result <= last && stage[6].kind == KIND_M && stage[6].col == 5'd25;
        final_pivot <= last && stage[6].kind == KIND_M && stage[6].rnd == '0 && stage[6].col <= 5'd24;
        final_pulse0 <= last && stage[6].kind == KIND_HR && stage[6].rnd == '0;
        final_odd <= stage[6].col[0];
        for (int b = 0; b < 4; b++) begin
            row = row_of(stage[6].col, stage[6].rnd, 2'(b));
            final_row_write[b] <= row <= 6'd25 && row != 6'(stage[6].col);
            final_row_q[b] <= row[4:2];
            final_row_addr[b] <= row_base(row[4:2], 2'(b)) + 7'(stage[6].col >> 1);
            final_pair_ce[b] <= b < 2 || stage[6].rnd != 3'd6;
            final_pair_addr[b] <= (stage[6].kind == KIND_TR ? AT_BASE : Q_BASE)
                                  + 7'({stage[6].rnd, 1'b0}) + 7'(b >> 1);
        end
    end

    // Factors, exponents and reciprocal codes, one cycle after the access
    always_comb begin
        logic [4:0]  low_entry;
        logic [4:0]  high_entry;
        logic [3:0]  distance;
        factor_lo = '0;
        factor_hi = '0;
        shift_lo = '0;
        shift_hi = '0;
        code_lo = '0;
        code_hi = '0;
        low_entry = 5'({stage[1].word, 1'b0});
        high_entry = 5'({stage[1].word, 1'b1});
        distance = '0;
        case (stage[1].kind)
            KIND_W: begin
                if (low_entry <= 5'd24) begin
                    factor_lo = signed'(lrow[stage[1].col[0]][low_entry]);
                    shift_lo = 6'(pivot_exponent[low_entry]);
                    code_lo = pivot_code[low_entry];
                end
                if (high_entry <= 5'd24) begin
                    factor_hi = signed'(lrow[stage[1].col[0]][high_entry]);
                    shift_hi = 6'(pivot_exponent[high_entry]);
                    code_hi = pivot_code[high_entry];
                end
            end
            KIND_T0: begin
                if (stage[1].word == 4'd5) begin
                    factor_lo = 24'({8'b0, noise_q});
                    shift_lo = 6'd20;
                    shift_hi = 6'd12;
                end else begin
                    factor_lo = 24'(rc[0]);
                    for (int j = 1; j < 5; j++) begin
                        if (stage[1].word == 4'(j)) begin
                            factor_lo = 24'(rc[j]) <<< 1;
                        end
                    end
                    shift_lo = 6'd24;
                    shift_hi = 6'd16;
                end
                factor_hi = factor_lo;
            end
            KIND_TR: begin
                distance = stage[1].word < 4'd4 ? 4'd4 - stage[1].word : stage[1].word - 4'd4;
                factor_lo = '0;
                for (int j = 0; j < 5; j++) begin
                    if (distance == 4'(j)) begin
                        factor_lo = 24'(rc[j]);
                    end
                end
                factor_hi = factor_lo;
                shift_lo = 6'd20 + 6'(toeplitz_up);
                shift_hi = 6'd12 + 6'(toeplitz_up);
            end
            KIND_HR: begin
                factor_hi = 24'(tap_at(3'({stage[1].word[1:0], 1'b0})));
                factor_lo = 24'(tap_at(3'({stage[1].word[1:0], 1'b1})));
                shift_lo = 6'd12 + 6'(pulse_up);
                shift_hi = 6'd12 + 6'(pulse_up);
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        factor_lo_q <= factor_lo;
        factor_hi_q <= factor_hi;
        code_lo_q[0] <= code_lo;
        code_hi_q[0] <= code_hi;
        code_lo_q[1] <= code_lo_q[0];
        code_hi_q[1] <= code_hi_q[0];
        shift_lo_q <= shift_lo;
        shift_hi_q <= shift_hi;
    end

    // SRAM banks and their datapaths, which register the accumulator controls
    assign accumulate_first = stage[5].valid && stage[5].first;
    assign accumulate_negate = stage[5].kind == KIND_W || stage[5].kind == KIND_M;
    assign accumulate_entry = stage[5].valid && stage[5].kind == KIND_M;
    assign accumulate_slot = stage[5].mslot;

    // One copy of the finalize shift per bank, to keep its fanout down
    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            case (stage[6].kind)
                KIND_M: begin
                    final_shift_half[b] <= 4'd1;
                end
                KIND_T0: begin
                    final_shift_half[b] <= 4'd2;
                end
                KIND_TR: begin
                    final_shift_half[b] <= toeplitz_down_half;
                end
                default: begin
                    final_shift_half[b] <= 4'd0;
                end
            endcase
        end
    end

    assign mcap_constant = stage[2].col == 5'd25 ? 32'h4000_0000 : diagonal_scaled;

    sram_128x64 u_bank0 (
        .clk   (clk),
        .ce    (sram_ce[0]),
        .we    (sram_we[0]),
        .addr  (sram_addr[0]),
        .wdata (sram_wdata[0]),
        .rdata (sram_rdata[0])
    );

    sram_128x64 u_bank1 (
        .clk   (clk),
        .ce    (sram_ce[1]),
        .we    (sram_we[1]),
        .addr  (sram_addr[1]),
        .wdata (sram_wdata[1]),
        .rdata (sram_rdata[1])
    );

    sram_128x64 u_bank2 (
        .clk   (clk),
        .ce    (sram_ce[2]),
        .we    (sram_we[2]),
        .addr  (sram_addr[2]),
        .wdata (sram_wdata[2]),
        .rdata (sram_rdata[2])
    );

    sram_128x64 u_bank3 (
        .clk   (clk),
        .ce    (sram_ce[3]),
        .we    (sram_we[3]),
        .addr  (sram_addr[3]),
        .wdata (sram_wdata[3]),
        .rdata (sram_rdata[3])
    );

    for (genvar b = 0; b < 4; b++) begin : lanes
        solve_bank u_datapath (
            .clk              (clk),
            .rdata            (sram_rdata[b]),
            .lo_select        (ctl2[b].lo_select),
            .hi_select        (ctl2[b].hi_select),
            .lo_factor        (factor_lo_q),
            .hi_factor        (factor_hi_q),
            .lo_shift         (shift_lo_q),
            .hi_shift         (shift_hi_q),
            .first            (accumulate_first),
            .negate           (accumulate_negate),
            .entry_add        (accumulate_entry),
            .entry_slot       (accumulate_slot),
            .mcap_load        (ctl2[b].mcap_load),
            .mcap_slot        (stage[2].mslot),
            .mcap_source      (ctl2[b].mcap_source),
            .mcap_constant    (mcap_constant),
            .final_shift_half (final_shift_half[b]),
            .lo_operand       (lo_operand[b]),
            .hi_operand       (hi_operand[b]),
            .partner          (partner[b]),
            .final_value      (final_value[b]),
            .final_word       (final_word[b]),
            .factor_word      (factor_word[b])
        );
    end

    // SRAM inputs: writes of a finished round, then formation write-backs,
    // then the issued read, then the broadcast.
    always_comb begin
        window = 8'(bcast_index_q) - 8'(delay_q) + 8'sd27;
        bcast_write = 1'b0;
        bcast_addr = '0;
        bcast_word = '0;
        if (bcast_valid_q && !rst && (phase == PH_IDLE || phase == PH_DONE || phase == PH_RC)) begin
            if (!bcast_index_q[6]) begin
                if (window >= 0 && window <= 8'sd28) begin
                    bcast_write = 1'b1;
                    bcast_addr = window[0] ? H_EVEN + 7'(window[4:1]) : H_ODD + 7'(window[4:1]);
                    bcast_word = {bcast_data_q[23:0], 8'b0, bcast_prev[23:0], 8'b0};
                end
            end else if (bcast_index_q == 7'd64 && delay_q == 6'd63) begin
                // With the cursor at 63, h[63] ends the window on an odd
                // slot and no later h completes its pair, so it is written
                // alone while r[0] arrives.
                bcast_write = 1'b1;
                bcast_addr = H_ODD + 7'd14;
                bcast_word = {32'b0, bcast_prev[23:0], 8'b0};
            end else if (bcast_index_q[0]) begin
                bcast_write = 1'b1;
                bcast_addr = R_BASE + 7'(bcast_index_q[4:1]);
                bcast_word = {bcast_data_q, bcast_prev};
            end
        end
    end

    // The broadcast is registered once and written a cycle later
    always_ff @(posedge clk) begin
        if (rst) begin
            bcast_valid_q <= 1'b0;
        end else begin
            bcast_valid_q <= bcast_valid;
        end
        bcast_index_q <= bcast_index;
        bcast_data_q <= bcast_data;
        if (bcast_valid_q) begin
            bcast_prev <= bcast_data_q;
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            pending_clear[b] = '0;
            if (final_fact && final_row_write[b]) begin
                pending_clear[b][final_row_q[b]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (final_fact) begin
                sram_we[b] <= 1'b1;
                sram_ce[b] <= final_row_write[b];
                sram_addr[b] <= final_row_addr[b];
                if (final_odd) begin
                    sram_wdata[b] <= {factor_word[b], partner[b], 8'b0};
                end else begin
                    sram_wdata[b] <= {32'b0, factor_word[b]};
                end
            end else if (final_pair) begin
                // Pairs from banks 0 and 1 and from banks 2 and 3, swapped in
                // the next cycle, so that every bank gets both.
                sram_we[b] <= 1'b1;
                sram_ce[b] <= final_pair_ce[b];
                sram_addr[b] <= final_pair_addr[b];
                sram_wdata[b] <= {final_word[b | 1], final_word[b & 2]};
            end else if (swap_pending) begin
                sram_we[b] <= 1'b1;
                sram_ce[b] <= b >= 2 || swap_rho != 3'd6;
                sram_addr[b] <= swap_base + 7'({swap_rho, 1'b0}) + 7'((b >> 1) ^ 1);
                sram_wdata[b] <= sram_wdata[b ^ 2];
            end else if (decided.valid) begin
                sram_we[b] <= 1'b0;
                sram_ce[b] <= issue_ce[b];
                sram_addr[b] <= issue_addr[b];
            end else if (bcast_write) begin
                sram_we[b] <= 1'b1;
                sram_ce[b] <= 1'b1;
                sram_addr[b] <= bcast_addr;
                sram_wdata[b] <= bcast_word;
            end else begin
                sram_ce[b] <= 1'b0;
                sram_we[b] <= 1'b0;
            end
        end
    end

    // Round bookkeeping: hazards, write-backs of formation rounds
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int b = 0; b < 4; b++) begin
                pending[b] <= '0;
            end
            swap_pending <= 1'b0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                pending[b] <= (pending[b] & ~pending_clear[b]) | pending_set[b];
            end
            swap_pending <= final_pair;
        end
    end

    always_ff @(posedge clk) begin
        if (final_pair) begin
            swap_rho <= stage[7].rnd;
            swap_base <= stage[7].kind == KIND_TR ? AT_BASE : Q_BASE;
        end
    end

    // Scale of the matrix from X0 = T[0] + S
    assign scale_start = finalize && stage[7].kind == KIND_T0;

    solve_scale u_scale (
        .clk                (clk),
        .rst                (rst),
        .start              (scale_start),
        .diagonal           (final_value[0]),
        .ready              (scale_ready),
        .nonpositive        (scale_nonpositive),
        .toeplitz_up        (toeplitz_up),
        .toeplitz_down_half (toeplitz_down_half),
        .pulse_up           (pulse_up),
        .diagonal_scaled    (diagonal_scaled),
        .diagonal_ready     (diagonal_ready)
    );

    always_ff @(posedge clk) begin
        if (rst || accept) begin
            scale_started <= 1'b0;
        end else if (scale_start) begin
            scale_started <= 1'b1;
        end
    end

    // Pivot reciprocal of the diagonal row, found in the first round
    assign recip_start = final_pivot;

    solve_reciprocal u_reciprocal (
        .clk         (clk),
        .rst         (rst),
        .start       (recip_start),
        .pivot       (factor_word[diag_bank]),
        .done        (recip_done),
        .code        (recip_code),
        .exponent    (recip_exponent),
        .nonpositive (recip_nonpositive)
    );

    always_ff @(posedge clk) begin
        if (recip_start) begin
            pivot_col <= stage[7].col;
        end
        // The exponents are cleared in reset, because a pipeline bubble
        // reads the next pivot's exponent before the pivot is known. Its
        // operand is zero, so the sum is right for any value, but a four-state
        // simulation would carry the unknown shift into the MMSE.
        if (rst) begin
            for (int entry = 1; entry < 25; entry++) begin
                pivot_exponent[entry] <= '0;
            end
        end else if (recip_done) begin
            pivot_code[pivot_col] <= recip_code;
            pivot_exponent[pivot_col] <= recip_exponent;
        end
        pivot_code[0] <= '0;
        pivot_exponent[0] <= '0;
    end

    // Banks of the diagonal and the next row, a cycle ahead of the finalize
    always_ff @(posedge clk) begin
        diag_bank <= stage[6].col[1:0];
        ftap_bank <= 2'(stage[6].col) + 2'd1;
    end

    // L' lanes. In a column's first round they rebuild the next row of L'
    // from the words that bank col + 1 reads, and afterwards lane 0 forms the
    // last entry of that row once its pivot reciprocal is known.
    assign late_go = late_pending && pivot_known >= late_col - 5'd1
                     && !(stage[3].valid && stage[3].ftap);

    always_comb begin
        logic [1:0] bank;
        bank = 2'(stage[3].col) + 2'd1;
        lane_code[0] = code_lo_q[1];
        lane_code[1] = code_hi_q[1];
        lane_a[0] = lo_operand[bank];
        lane_a[1] = hi_operand[bank];
        if (late_go) begin
            lane_a[0] = signed'(sub_w24);
            lane_code[0] = late_col == 5'd1 ? '0 : recip_code;
        end
        // A code of 0 stands for 2^23, so the lane multiplies by 2^22 and
        // takes its result one bit lower.
        for (int l = 0; l < 2; l++) begin
            lane_b[l] = lane_code[l] == '0 ? 24'sh40_0000 : signed'({1'b0, lane_code[l]});
        end
    end

    solve_mult u_lprime0 (
        .clk     (clk),
        .a       (lane_a[0]),
        .b       (lane_b[0]),
        .shift   (6'd0),
        .operand (lane_operand[0]),
        .product (lane_product[0])
    );

    solve_mult u_lprime1 (
        .clk     (clk),
        .a       (lane_a[1]),
        .b       (lane_b[1]),
        .shift   (6'd0),
        .operand (lane_operand[1]),
        .product (lane_product[1])
    );

    always_ff @(posedge clk) begin
        for (int l = 0; l < 2; l++) begin
            bypass_q[l] <= {bypass_q[l][2:0], lane_code[l] == '0};
        end
        late_stage <= {late_stage[2:0], late_go};
    end

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            lane_result[l] = bypass_q[l][3] ? lane_product[l][33:10] : lane_product[l][34:11];
        end
    end

    // Row buffers and their fill state
    always_ff @(posedge clk) begin
        logic       target;
        logic [4:0] low_entry;
        logic [4:0] high_entry;
        target = stage[7].col[0] ^ 1'b1;
        low_entry = 5'({stage[7].word, 1'b0});
        high_entry = 5'({stage[7].word, 1'b1});
        if (stage[7].valid && stage[7].ftap) begin
            if (low_entry < stage[7].col) begin
                lrow[target][low_entry] <= lane_result[0];
            end
            if (high_entry < stage[7].col) begin
                lrow[target][high_entry] <= lane_result[1];
            end
        end
        if (late_stage[3]) begin
            lrow[late_col[0]][late_col - 5'd1] <= lane_result[0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst || phase == PH_FWAIT) begin
            filled[0] <= '0;
            filled[1] <= '0;
            late_flag[0] <= 1'b0;
            late_flag[1] <= 1'b0;
        end else begin
            if (flags_reset) begin
                filled[col[0] ^ 1'b1] <= '0;
                late_flag[col[0] ^ 1'b1] <= 1'b0;
            end
            if (stage[7].valid && stage[7].ftap) begin
                filled[stage[7].col[0] ^ 1'b1] <= stage[7].word + 4'd1;
            end
            if (late_stage[3]) begin
                late_flag[late_col[0]] <= 1'b1;
            end
        end
    end

    // Late entry bookkeeping
    always_ff @(posedge clk) begin
        if (rst) begin
            late_pending <= 1'b0;
            late_col <= '0;
            pivot_known <= '0;
        end else begin
            if (phase == PH_FWAIT) begin
                late_pending <= 1'b1;
                late_col <= 5'd1;
                pivot_known <= '0;
            end else if (recip_start) begin
                late_pending <= 1'b1;
                late_col <= stage[7].col + 5'd1;
            end else if (late_go) begin
                late_pending <= 1'b0;
            end
            if (recip_done) begin
                pivot_known <= pivot_col;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (recip_start) begin
            sub_w24 <= factor_word[ftap_bank][31:8];
        end else if (final_pulse0) begin
            sub_w24 <= final_word[0][31:8];
        end
    end

    // Result
    always_ff @(posedge clk) begin
        if (accept) begin
            invalid_q <= 1'b0;
        end else if ((recip_done && recip_nonpositive) || (scale_started && scale_ready && scale_nonpositive)) begin
            invalid_q <= 1'b1;
        end
    end

    // Result fields are data, qualified by result_valid
    always_ff @(posedge clk) begin
        if (final_result) begin
            result_index <= index_q;
            result_taps <= taps_q;
            result_invalid <= invalid_q || factor_word[1][31];
            result_mmse <= invalid_q || factor_word[1][31] ? 32'hFFFF_FFFF : factor_word[1];
            result_cycles <= cycles_q + 11'd1;
        end
    end

endmodule
