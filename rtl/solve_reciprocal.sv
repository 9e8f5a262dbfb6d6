// Pivot reciprocal: m = floor(2^46 / d24) and the column exponent.
// The pivot is raised to at least 256 and normalized to a 24-bit divisor d24
// in [2^23, 2^24). A radix-4 restoring divider then retires two quotient bits
// a cycle, twelve cycles in all, so the result arrives fourteen cycles after
// start.
module solve_reciprocal (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [31:0] pivot,
    output logic        done,
    output logic [22:0] code,
    output logic [4:0]  exponent,
    output logic        nonpositive
);

    logic [31:0] pivot_q;
    logic [30:0] raised;
    logic        normalize_q;
    logic [3:0]  steps;
    logic [23:0] divisor;
    logic [25:0] divisor_3;
    logic [23:0] remainder;
    logic [22:0] quotient;
    logic [4:0]  length;
    logic [23:0] normalized;
    logic [25:0] shifted;
    logic [1:0]  digit;
    logic [23:0] reduced;

    // Normalization, a cycle after start
    always_comb begin
        if (pivot_q[31] || pivot_q < 32'd256) begin
            raised = 31'd256;
        end else begin
            raised = pivot_q[30:0];
        end
        length = 5'd0;
        for (int i = 0; i < 31; i++) begin
            if (raised[i]) begin
                length = 5'(i + 1);
            end
        end
        normalized = 24'((raised << (5'd31 - length)) >> 7);
    end

    // One radix-4 step. The three trial differences are formed side by side
    // and their signs pick the digit.
    always_comb begin
        // Bits 25 and 24 of a difference that is chosen are always 0
        /* verilator lint_off UNUSEDSIGNAL */
        logic [26:0] less_1;
        logic [26:0] less_2;
        logic [26:0] less_3;
        /* verilator lint_on UNUSEDSIGNAL */
        shifted = {remainder, 2'b00};
        less_1 = {1'b0, shifted} - 27'(divisor);
        less_2 = {1'b0, shifted} - 27'({divisor, 1'b0});
        less_3 = {1'b0, shifted} - {1'b0, divisor_3};
        if (!less_3[26]) begin
            digit = 2'd3;
            reduced = 24'(less_3);
        end else if (!less_2[26]) begin
            digit = 2'd2;
            reduced = 24'(less_2);
        end else if (!less_1[26]) begin
            digit = 2'd1;
            reduced = 24'(less_1);
        end else begin
            digit = 2'd0;
            reduced = shifted[23:0];
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            pivot_q <= pivot;
        end
        if (normalize_q) begin
            nonpositive <= pivot_q[31] || pivot_q == '0;
            divisor <= normalized;
            divisor_3 <= 26'(normalized) + {1'b0, normalized, 1'b0};
            exponent <= 5'd31 - length;
            remainder <= 24'h40_0000;
            quotient <= '0;
        end else if (steps != '0) begin
            remainder <= reduced;
            quotient <= {quotient[20:0], digit};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            normalize_q <= 1'b0;
            steps <= '0;
            done <= 1'b0;
        end else begin
            normalize_q <= start;
            done <= steps == 4'd1;
            if (normalize_q) begin
                steps <= 4'd12;
            end else if (steps != '0) begin
                steps <= steps - 4'd1;
            end
        end
    end

    // m is in (2^22, 2^23], so its low 23 bits identify it and 0 stands for 2^23
    assign code = quotient;

endmodule
