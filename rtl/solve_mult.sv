// Signed 24 x 24 multiplier. The operands and the shift are registered, b
// already Booth-recoded, and the product follows in three more stages, the
// last of which shifts it left by shift and drops twelve bits: the result is
// floor(a * b * 2^(shift - 12)) modulo 2^64, four cycles after the inputs.
module solve_mult (
    input  logic               clk,
    input  logic signed [23:0] a,
    input  logic signed [23:0] b,
    input  logic [5:0]         shift,
    output logic signed [23:0] operand,
    output logic [63:0]        product
);

    logic [47:0] partial [13];
    logic [47:0] level1 [9];
    logic [47:0] level2 [6];
    logic [47:0] level3 [4];
    logic [47:0] level4 [3];
    logic [47:0] sum_next;
    logic [47:0] carry_next;
    logic [47:0] sum_q;
    logic [47:0] carry_q;
    logic [24:0] recode;
    logic [11:0] negative;
    logic [11:0] single;
    logic [11:0] double;
    logic [11:0] negative_q;
    logic [11:0] single_q;
    logic [11:0] double_q;
    logic [5:0]  shift_in_q;
    logic [63:0] shifted;
    logic [24:0] low_q;
    logic [23:0] high_q [2];
    logic [47:0] full;
    logic [5:0]  shift_q [2];

    // Radix-4 Booth recoding of b, registered with a. A negative multiple is
    // inverted and its +1 is collected in one extra row, so that no row needs
    // an incrementer.
    assign recode = {b, 1'b0};

    always_comb begin
        for (int i = 0; i < 12; i++) begin
            logic [2:0] digit;
            digit = recode[2*i +: 3];
            negative[i] = digit[2] && digit != 3'b111;
            single[i] = digit[0] ^ digit[1];
            double[i] = digit == 3'b011 || digit == 3'b100;
        end
    end

    always_ff @(posedge clk) begin
        operand <= a;
        negative_q <= negative;
        single_q <= single;
        double_q <= double;
        shift_in_q <= shift;
    end

    always_comb begin
        partial[12] = '0;
        for (int i = 0; i < 12; i++) begin
            logic [47:0] magnitude;
            magnitude = '0;
            if (single_q[i]) begin
                magnitude = 48'(operand);
            end else if (double_q[i]) begin
                magnitude = 48'(operand) << 1;
            end
            if (negative_q[i]) begin
                partial[i] = ~magnitude << (2 * i);
                partial[12][2*i] = 1'b1;
            end else begin
                partial[i] = magnitude << (2 * i);
            end
        end
    end

    // Carry-save tree, 13 rows down to 2
    function automatic logic [95:0] compress(logic [47:0] x, logic [47:0] y, logic [47:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            {level1[2*i+1], level1[2*i]} = compress(partial[3*i], partial[3*i+1], partial[3*i+2]);
        end
        level1[8] = partial[12];
        for (int i = 0; i < 3; i++) begin
            {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
        end
        for (int i = 0; i < 2; i++) begin
            {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
        end
        {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        {carry_next, sum_next} = compress(level4[0], level4[1], level4[2]);
    end

    // The 48-bit sum is split: the halves are added in one stage and the upper
    // one is chosen by the lower carry in the next, beside the shift.
    assign full = {low_q[24] ? high_q[1] : high_q[0], low_q[23:0]};
    assign shifted = 64'((76'(signed'(full)) << shift_q[1]) >> 12);

    always_ff @(posedge clk) begin
        sum_q <= sum_next;
        carry_q <= carry_next;
        shift_q[0] <= shift_in_q;
        low_q <= 25'(sum_q[23:0]) + 25'(carry_q[23:0]);
        high_q[0] <= sum_q[47:24] + carry_q[47:24];
        high_q[1] <= 24'(({sum_q[47:24], 1'b1} + {carry_q[47:24], 1'b1}) >> 1);
        shift_q[1] <= shift_q[0];
        product <= shifted;
    end

endmodule
