// Takes the engines' results, one a cycle with the lowest-numbered engine
// first, and keeps the best candidate of the open lane: the lowest MMSE
// compared unsigned, an invalid result counting as 0xFFFFFFFF, and the lower
// index on a tie. Engines finish out of order, so the lane is reported only
// when its result count reaches the list length.
module best_tracker #(
    parameter int NUM_ENGINES = 3
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      run_start,
    input  logic                      lane_start,
    input  logic [2:0]                lane,
    input  logic [11:0]               list_length,
    input  logic                      dispatch_valid,
    input  logic [10:0]               dispatch_index,
    input  logic [NUM_ENGINES-1:0]    result_valid,
    input  logic [NUM_ENGINES*11-1:0] result_index,
    input  logic [NUM_ENGINES*35-1:0] result_taps,
    input  logic [NUM_ENGINES*32-1:0] result_mmse,
    input  logic [NUM_ENGINES-1:0]    result_invalid,
    input  logic [NUM_ENGINES*11-1:0] result_cycles,
    output logic [NUM_ENGINES-1:0]    result_taken,
    output logic                      lane_result_valid,
    output logic [2:0]                lane_result_lane,
    output logic [10:0]               lane_result_index,
    output logic [31:0]               lane_result_mmse,
    output logic                      lane_result_found,
    output logic [34:0]               lane_result_taps,
    output logic                      invalid_seen,
    output logic [10:0]               perf_candidate,
    output logic [19:0]               perf_list
);

    localparam logic [11:0] MAX_LENGTH = 12'd2048;
    localparam logic [19:0] TIMER_MAX = '1;

    // Result selection
    // An engine drops result_valid in the cycle after it sees result_taken,
    // so the engine taken in the last cycle is passed over.
    logic [NUM_ENGINES-1:0] waiting;
    logic [NUM_ENGINES-1:0] choice;

    always_comb begin
        waiting = result_valid & ~result_taken;
        choice = '0;
        for (int n = NUM_ENGINES - 1; n >= 0; n--) begin
            if (waiting[n]) begin
                choice = '0;
                choice[n] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            result_taken <= '0;
        end else begin
            result_taken <= choice;
        end
    end

    // Taken result
    logic        taken_valid;
    logic [10:0] taken_index;
    logic [34:0] taken_taps;
    logic [31:0] taken_score;
    logic        taken_invalid;
    logic [10:0] taken_cycles;

    always_ff @(posedge clk) begin
        if (rst) begin
            taken_valid <= 1'b0;
        end else begin
            taken_valid <= waiting != 0;
        end
    end

    always_ff @(posedge clk) begin
        for (int n = 0; n < NUM_ENGINES; n++) begin
            if (choice[n]) begin
                taken_index <= result_index[11*n +: 11];
                taken_taps <= result_taps[35*n +: 35];
                taken_score <= result_invalid[n] ? 32'hffff_ffff : result_mmse[32*n +: 32];
                taken_invalid <= result_invalid[n];
                taken_cycles <= result_cycles[11*n +: 11];
            end
        end
    end

    // Best of the open lane
    logic        open;
    logic [11:0] length;
    logic [11:0] count;
    logic        better;
    logic        last;
    logic [19:0] timer;

    assign better = !lane_result_found
                 || taken_score < lane_result_mmse
                 || (taken_score == lane_result_mmse && taken_index < lane_result_index);
    assign last = count + 12'd1 == length;

    always_ff @(posedge clk) begin
        if (rst || run_start) begin
            open <= 1'b0;
            lane_result_valid <= 1'b0;
            lane_result_lane <= '0;
            lane_result_found <= 1'b0;
            lane_result_index <= '0;
            lane_result_mmse <= '0;
            invalid_seen <= 1'b0;
            perf_candidate <= '0;
            perf_list <= '0;
        end else if (lane_start) begin
            open <= list_length != 0;
            lane_result_valid <= list_length == 0;
            lane_result_lane <= lane;
            lane_result_found <= 1'b0;
            lane_result_index <= '0;
            lane_result_mmse <= '0;
            invalid_seen <= 1'b0;
        end else begin
            lane_result_valid <= 1'b0;
            invalid_seen <= 1'b0;
            if (open && taken_valid) begin
                invalid_seen <= taken_invalid;
                if (taken_cycles > perf_candidate) begin
                    perf_candidate <= taken_cycles;
                end
                if (better) begin
                    lane_result_found <= 1'b1;
                    lane_result_index <= taken_index;
                    lane_result_mmse <= taken_score;
                end
                if (last) begin
                    open <= 1'b0;
                    lane_result_valid <= 1'b1;
                    perf_list <= timer == TIMER_MAX ? TIMER_MAX : timer + 20'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (open && taken_valid && better) begin
            lane_result_taps <= taken_taps;
        end
    end

    always_ff @(posedge clk) begin
        if (lane_start) begin
            length <= list_length > MAX_LENGTH ? MAX_LENGTH : list_length;
            count <= '0;
        end else if (open && taken_valid) begin
            count <= count + 12'd1;
        end
    end

    // List time, from the dispatch of entry 0
    always_ff @(posedge clk) begin
        if (rst) begin
            timer <= '0;
        end else if (dispatch_valid && dispatch_index == 0) begin
            timer <= 20'd1;
        end else if (timer != TIMER_MAX) begin
            timer <= timer + 20'd1;
        end
    end

endmodule
