// Ports of a small top for the pin table's failing case

module pin_table_case (
    input  logic       clk_core,
    input  logic [3:0] lane_sample_valid,
    input  logic [7:0] lane_sample,
    output logic       reg_ack,
    output logic [1:0] scan_out
);
endmodule
