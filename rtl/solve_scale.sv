// Matrix scale from the largest diagonal entry X0 = T[0] + S.
// The bit length b of X0 gives e = ceil((b + 6) / 2) and the shifts that the
// Toeplitz entries (36 - 2e) and the pulse entries (30 - e) take. The bit
// length is registered a cycle before the shifts, since finding the top bit
// of 63 takes most of a cycle. The diagonal entry Ad = shift(X0, 36 - 2e) is
// formed two bits a cycle, since it is not needed until the factorization
// starts. X0 <= 0 marks the candidate invalid.
module solve_scale (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [63:0] diagonal,
    output logic        ready,
    output logic        nonpositive,
    output logic [4:0]  toeplitz_up,
    output logic [3:0]  toeplitz_down_half,
    output logic [4:0]  pulse_up,
    output logic [31:0] diagonal_scaled,
    output logic        diagonal_ready
);

    logic [63:0] diagonal_q;
    logic        measure_q;
    logic        settle_q;
    logic [6:0]  length;
    logic [6:0]  length_q;
    logic [5:0]  scale;
    logic signed [7:0] toeplitz_shift;
    logic        shift_left;
    logic [4:0]  steps;
    logic [63:0] diagonal_shifter;

    always_comb begin
        length = 7'd0;
        if (!diagonal_q[63]) begin
            for (int i = 0; i < 63; i++) begin
                if (diagonal_q[i]) begin
                    length = 7'(i + 1);
                end
            end
        end
        scale = 6'((length_q + 7'd7) >> 1);
        toeplitz_shift = 8'sd36 - 8'(signed'({2'b00, scale})) * 8'sd2;
    end

    always_ff @(posedge clk) begin
        if (start) begin
            diagonal_q <= diagonal;
        end
        if (measure_q) begin
            length_q <= length;
        end
        if (settle_q) begin
            toeplitz_up <= toeplitz_shift > 0 ? 5'(toeplitz_shift) : 5'd0;
            toeplitz_down_half <= toeplitz_shift < 0 ? 4'((-toeplitz_shift) >>> 1) : 4'd0;
            pulse_up <= 5'(6'd30 - scale);
            shift_left <= toeplitz_shift > 0;
            nonpositive <= length_q == '0;
            // A diagonal that is not positive makes the candidate invalid,
            // and any entry at or below zero then gives the same result.
            diagonal_shifter <= length_q == '0 ? '0 : diagonal_q;
        end else if (steps != '0) begin
            if (shift_left) begin
                diagonal_shifter <= diagonal_shifter << 2;
            end else begin
                diagonal_shifter <= 64'(signed'(diagonal_shifter) >>> 2);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            measure_q <= 1'b0;
            settle_q <= 1'b0;
            ready <= 1'b0;
            steps <= '0;
            diagonal_ready <= 1'b0;
        end else begin
            measure_q <= start;
            settle_q <= measure_q;
            if (start) begin
                ready <= 1'b0;
                diagonal_ready <= 1'b0;
            end else if (settle_q) begin
                ready <= 1'b1;
                steps <= 5'(toeplitz_shift < 0 ? (-toeplitz_shift) >>> 1 : toeplitz_shift >>> 1);
                diagonal_ready <= toeplitz_shift == 0;
            end else if (steps != '0) begin
                steps <= steps - 5'd1;
                diagonal_ready <= steps == 5'd1;
            end
        end
    end

    // Ad lies in [2^28, 2^30) once the shifts are done, or is 0
    assign diagonal_scaled = diagonal_shifter[31:0];

endmodule
