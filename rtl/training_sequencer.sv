// Run control of the training sequence and the regional clock decisions.
// A run arms every enabled lane, correlates the lanes in lane order as their
// averaging ends, and scores each correlated lane on all engines while the
// correlator works on the next one. Every region is opened two cycles before
// its first command and closed once its last output has been taken.

module training_sequencer #(
    parameter int NUM_ENGINES = 3
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   run_start,
    input  logic [7:0]             lane_enable,
    output logic                   busy,
    output logic                   done,

    output logic [7:0]             lane_arm,
    input  logic [7:0]             lane_done,
    output logic [7:0]             lane_discard,

    output logic                   corr_start,
    output logic [2:0]             corr_lane,
    input  logic                   corr_ready,
    output logic                   bcast_start,
    input  logic                   bcast_done,

    output logic                   gen_start,
    input  logic                   gen_done,
    input  logic                   host_list_open,
    input  logic [NUM_ENGINES-1:0] engine_ready,
    input  logic                   dispatch_valid,
    input  logic [1:0]             dispatch_engine,

    output logic                   trk_run_start,
    output logic                   trk_lane_start,
    output logic [2:0]             score_lane,
    input  logic                   lane_result_valid,

    output logic [7:0]             lane_clock_enable,
    output logic                   corr_clock_enable,
    output logic                   gen_clock_enable,
    output logic                   trk_clock_enable,
    output logic [NUM_ENGINES-1:0] engine_clock_enable
);

    typedef enum logic [1:0] {
        RUN_IDLE,
        RUN_OPEN,
        RUN_LEAD,
        RUN_ACTIVE
    } run_state_t;

    typedef enum logic [2:0] {
        CORR_IDLE,
        CORR_OPEN,
        CORR_LEAD,
        CORR_BUSY,
        CORR_HELD
    } corr_state_t;

    typedef enum logic [2:0] {
        SCORE_IDLE,
        SCORE_OPEN,
        SCORE_LEAD,
        SCORE_BCAST,
        SCORE_LIST
    } score_state_t;

    run_state_t             run_state;
    run_state_t             run_state_next;
    corr_state_t            corr_state;
    corr_state_t            corr_state_next;
    score_state_t           score_state;
    score_state_t           score_state_next;

    logic [7:0]             corr_todo;
    logic [7:0]             corr_todo_next;
    logic [7:0]             score_todo;
    logic [7:0]             score_todo_next;
    logic [7:0]             lane_open_next;
    logic [2:0]             corr_lane_next;
    logic [2:0]             next_lane;
    logic                   corr_open_next;
    logic                   gen_open;
    logic                   gen_open_next;
    logic [NUM_ENGINES-1:0] engine_open_next;
    logic [1:0]             arm_settle;
    logic [1:0]             gen_settle;
    logic                   gen_finished;
    logic [NUM_ENGINES-1:0] dispatched;
    logic [NUM_ENGINES-1:0] dispatched_before;

    // Next lane to correlate
    // The lowest lane left is picked one cycle after corr_todo changes. That
    // is early enough, because corr_todo changes only at the start of a run
    // and when the correlator finishes, and CORR_IDLE reads the pick at
    // least four cycles after either. The one-hot pick keeps the lanes' done
    // flags two gates from the state logic.
    logic [7:0] next_pick;
    logic       next_done;

    always_ff @(posedge clk) begin
        if (rst) begin
            next_pick <= '0;
        end else begin
            next_pick <= corr_todo & (~corr_todo + 8'd1);
        end
    end

    always_comb begin
        next_lane = '0;
        for (int l = 0; l < 8; l++) begin
            if (next_pick[l]) begin
                next_lane = next_lane | 3'(l);
            end
        end
    end

    assign next_done = (next_pick & lane_done) != '0;

    // The done levels of the averagers and the generator still show the last
    // run for a few cycles after a new command, so they are read only after
    // the settle counters expire.
    assign gen_finished = gen_settle == '0 && gen_done;

    for (genvar n = 0; n < NUM_ENGINES; n++) begin : dispatch_decode
        assign dispatched[n] = dispatch_valid && dispatch_engine == 2'(n);
    end

    // Next state
    always_comb begin
        run_state_next = run_state;
        corr_state_next = corr_state;
        score_state_next = score_state;
        corr_todo_next = corr_todo;
        score_todo_next = score_todo;
        lane_open_next = lane_clock_enable;
        corr_lane_next = corr_lane;
        gen_open_next = gen_open;
        engine_open_next = engine_clock_enable;

        case (run_state)
            RUN_IDLE: begin
                lane_open_next = '0;
                gen_open_next = 1'b0;
                engine_open_next = '0;
                if (run_start && lane_enable != '0) begin
                    lane_open_next = lane_enable;
                    corr_todo_next = lane_enable;
                    score_todo_next = lane_enable;
                    run_state_next = RUN_OPEN;
                end
            end
            RUN_OPEN: begin
                run_state_next = RUN_LEAD;
            end
            RUN_LEAD: begin
                run_state_next = RUN_ACTIVE;
            end
            default: begin
            end
        endcase

        // Correlation, one lane at a time in lane order
        if (run_state == RUN_ACTIVE) begin
            case (corr_state)
                CORR_IDLE: begin
                    if (arm_settle == '0 && corr_todo != '0 && next_done) begin
                        corr_lane_next = next_lane;
                        corr_state_next = CORR_OPEN;
                    end
                end
                CORR_OPEN: begin
                    corr_state_next = CORR_LEAD;
                end
                CORR_LEAD: begin
                    corr_state_next = CORR_BUSY;
                end
                CORR_BUSY: begin
                    if (corr_ready) begin
                        lane_open_next[corr_lane] = 1'b0;
                        corr_todo_next[corr_lane] = 1'b0;
                        corr_state_next = CORR_HELD;
                    end
                end
                default: begin
                    if (score_state == SCORE_BCAST && bcast_done) begin
                        corr_state_next = CORR_IDLE;
                    end
                end
            endcase
        end

        // Scoring of the held lane on every engine
        if (run_state == RUN_ACTIVE) begin
            case (score_state)
                SCORE_IDLE: begin
                    if (corr_state == CORR_HELD) begin
                        gen_open_next = 1'b1;
                        engine_open_next = '1;
                        score_state_next = SCORE_OPEN;
                    end
                end
                SCORE_OPEN: begin
                    score_state_next = SCORE_LEAD;
                end
                SCORE_LEAD: begin
                    score_state_next = SCORE_BCAST;
                end
                SCORE_BCAST: begin
                    if (bcast_done) begin
                        score_state_next = SCORE_LIST;
                    end
                end
                default: begin
                    // An engine's ready can still read 1 in the cycle after
                    // a dispatch, so an engine dispatched to in the last two
                    // cycles stays open.
                    if (gen_finished) begin
                        gen_open_next = 1'b0;
                        for (int n = 0; n < NUM_ENGINES; n++) begin
                            if (engine_ready[n] && !dispatched[n] && !dispatched_before[n]) begin
                                engine_open_next[n] = 1'b0;
                            end
                        end
                    end
                    // Every result of the lane has been taken, so a short
                    // list can close its units before the settle ends.
                    if (lane_result_valid) begin
                        gen_open_next = 1'b0;
                        engine_open_next = '0;
                        score_todo_next[score_lane] = 1'b0;
                        score_state_next = SCORE_IDLE;
                    end
                end
            endcase
            if (score_todo_next == '0) begin
                run_state_next = RUN_IDLE;
                corr_state_next = CORR_IDLE;
                score_state_next = SCORE_IDLE;
            end
        end
    end

    assign corr_open_next = corr_state_next == CORR_OPEN
        || corr_state_next == CORR_LEAD
        || corr_state_next == CORR_BUSY
        || score_state_next == SCORE_OPEN
        || score_state_next == SCORE_LEAD
        || score_state_next == SCORE_BCAST;

    // State and commands
    always_ff @(posedge clk) begin
        if (rst) begin
            run_state <= RUN_IDLE;
            corr_state <= CORR_IDLE;
            score_state <= SCORE_IDLE;
            busy <= 1'b0;
            done <= 1'b0;
            corr_todo <= '0;
            score_todo <= '0;
            corr_lane <= '0;
            score_lane <= '0;
            gen_open <= 1'b0;
            arm_settle <= '0;
            gen_settle <= '0;
            dispatched_before <= '0;
            lane_arm <= '0;
            corr_start <= 1'b0;
            bcast_start <= 1'b0;
            gen_start <= 1'b0;
            trk_run_start <= 1'b0;
            trk_lane_start <= 1'b0;
        end else begin
            run_state <= run_state_next;
            corr_state <= corr_state_next;
            score_state <= score_state_next;
            corr_todo <= corr_todo_next;
            score_todo <= score_todo_next;
            corr_lane <= corr_lane_next;
            gen_open <= gen_open_next;
            dispatched_before <= dispatched;

            if (run_state == RUN_IDLE && run_start) begin
                busy <= lane_enable != '0;
                done <= lane_enable == '0;
            end else if (run_state != RUN_IDLE && run_state_next == RUN_IDLE) begin
                busy <= 1'b0;
                done <= 1'b1;
            end

            if (score_state == SCORE_IDLE && score_state_next == SCORE_OPEN) begin
                score_lane <= corr_lane;
            end

            lane_arm <= run_state == RUN_LEAD ? corr_todo : '0;
            trk_run_start <= run_state == RUN_LEAD;
            corr_start <= corr_state == CORR_LEAD;
            bcast_start <= score_state == SCORE_LEAD;
            gen_start <= score_state == SCORE_BCAST && bcast_done;
            trk_lane_start <= score_state == SCORE_BCAST && bcast_done;

            if (run_state == RUN_LEAD) begin
                arm_settle <= 2'd3;
            end else if (arm_settle != '0) begin
                arm_settle <= arm_settle - 2'd1;
            end

            if (score_state == SCORE_BCAST && bcast_done) begin
                gen_settle <= 2'd3;
            end else if (gen_settle != '0) begin
                gen_settle <= gen_settle - 2'd1;
            end
        end
    end

    // Region decisions
    // Every region is open while the core reset is asserted, so that it sees
    // the reset edges.
    always_ff @(posedge clk) begin
        if (rst) begin
            lane_clock_enable <= '1;
            lane_discard <= '0;
            corr_clock_enable <= 1'b1;
            gen_clock_enable <= 1'b1;
            trk_clock_enable <= 1'b1;
            engine_clock_enable <= '1;
        end else begin
            lane_clock_enable <= lane_open_next;
            lane_discard <= ~lane_open_next;
            corr_clock_enable <= corr_open_next;
            gen_clock_enable <= gen_open || host_list_open;
            trk_clock_enable <= run_state_next != RUN_IDLE;
            engine_clock_enable <= engine_open_next;
        end
    end

endmodule
