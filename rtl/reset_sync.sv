// Reset synchronizer, active-low input to active-high synchronous reset
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_out
);

    logic stage1;

    // No reset on these two flops, because they make the reset.
    always_ff @(posedge clk) begin
        stage1 <= ~rst_n_in;
        rst_out <= stage1;
    end

endmodule
