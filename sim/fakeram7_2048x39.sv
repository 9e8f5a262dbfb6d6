// Simulation model of the 2048x39 single-port SRAM macro
module fakeram7_2048x39 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [10:0] addr_in,
    input  logic [38:0] wd_in,
    output logic [38:0] rd_out
);

    logic [38:0] memory [2048];

    // The output holds a word only in the cycle after a read. Every other
    // cycle drives X, so that a design that samples rd_out late fails.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
