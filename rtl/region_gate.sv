// Regional clock gate with its enable retiming flop

module region_gate (
    input  logic clk,
    input  logic rst,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // Held open during reset so that the region sees the reset edges.
    logic enable_retimed;

    always_ff @(posedge clk) begin
        if (rst) begin
            enable_retimed <= 1'b1;
        end else begin
            enable_retimed <= enable;
        end
    end

    clock_gate u_icg (
        .clk         (clk),
        .enable      (enable_retimed),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Start and stop latency
    // Sampled on the falling edge, where the gated clock is high exactly when
    // the gate passed the preceding rising edge. Any decision held for three
    // cycles must have reached the gated clock.
    decision_reaches_clock : assert property (
        @(negedge clk) disable iff (rst || test_enable)
            (enable == $past(enable, 1) && enable == $past(enable, 2) && enable == $past(enable, 3))
                |-> gated_clk == enable
    );

endmodule
