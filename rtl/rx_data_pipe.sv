// RX data bus, two register stages from the octal to the PCS
module rx_data_pipe (
    input  logic          clk,
    input  logic [1279:0] data_in,
    output logic [1279:0] data_out
);

    logic [1279:0] stage1;
    logic [1279:0] stage2;

    // No reset, so that mission traffic flows while training logic is reset
    always_ff @(posedge clk) begin
        stage1 <= data_in;
        stage2 <= stage1;
    end

    assign data_out = stage2;

endmodule
