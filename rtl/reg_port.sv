// Register port on clk_reg and its four-phase request to the core.
// An access is captured into flops and passed to the core, and the core's
// answer is returned on reg_ack. While the core is in reset the port answers
// by itself with reg_error. It never raises a request to a core that it knows
// to be in reset, and drops an open request as soon as a core reset begins,
// early enough that the core never sees it after its reset.

module reg_port (
    input  logic        clk,
    input  logic        rst,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [34:0] reg_wdata,
    output logic        reg_ack,
    output logic [34:0] reg_rdata,
    output logic        reg_error,

    input  logic        core_rst,
    output logic        xfer_req,
    output logic        xfer_write,
    output logic [11:0] xfer_addr,
    output logic [34:0] xfer_wdata,
    input  logic        xfer_ack,
    input  logic [34:0] xfer_rdata,
    input  logic        xfer_error
);

    typedef enum logic [1:0] {
        PORT_IDLE,
        PORT_HOLD,
        PORT_WAIT,
        PORT_ACK
    } port_state_t;

    port_state_t port_state;
    logic        core_in_reset;
    logic        ack_seen;
    logic [1:0]  hold_count;

    // Core reset and completion
    // The reset copy starts at 1, so that the port treats the core as being
    // in reset until it has seen otherwise.
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_sync_core_rst (
        .clk (clk),
        .rst (rst),
        .d   (core_rst),
        .q   (core_in_reset)
    );

    sync_bit u_sync_ack (
        .clk (clk),
        .rst (rst),
        .d   (xfer_ack),
        .q   (ack_seen)
    );

    // Access
    // An access that finds the core in reset waits in PORT_HOLD for up to
    // four cycles before it is refused. The synchronized reset lags the
    // core's own by that much, and an access raised just after the core
    // reset ends must be served.
    always_ff @(posedge clk) begin
        if (rst) begin
            port_state <= PORT_IDLE;
            hold_count <= '0;
            xfer_req <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            reg_error <= 1'b0;
        end else begin
            case (port_state)
                PORT_IDLE: begin
                    hold_count <= '0;
                    if (reg_req) begin
                        if (core_in_reset) begin
                            port_state <= PORT_HOLD;
                        end else if (!ack_seen) begin
                            xfer_req <= 1'b1;
                            port_state <= PORT_WAIT;
                        end
                    end
                end
                PORT_HOLD: begin
                    hold_count <= hold_count + 2'd1;
                    if (!core_in_reset && !ack_seen) begin
                        xfer_req <= 1'b1;
                        port_state <= PORT_WAIT;
                    end else if (hold_count == 2'd3) begin
                        reg_ack <= 1'b1;
                        reg_rdata <= '0;
                        reg_error <= 1'b1;
                        port_state <= PORT_ACK;
                    end
                end
                PORT_WAIT: begin
                    if (core_in_reset) begin
                        xfer_req <= 1'b0;
                        reg_ack <= 1'b1;
                        reg_rdata <= '0;
                        reg_error <= 1'b1;
                        port_state <= PORT_ACK;
                    end else if (ack_seen) begin
                        xfer_req <= 1'b0;
                        reg_ack <= 1'b1;
                        reg_rdata <= xfer_rdata;
                        reg_error <= xfer_error;
                        port_state <= PORT_ACK;
                    end
                end
                default: begin
                    if (!reg_req) begin
                        reg_ack <= 1'b0;
                        reg_rdata <= '0;
                        reg_error <= 1'b0;
                        port_state <= PORT_IDLE;
                    end
                end
            endcase
        end
    end

    // The host holds these stable while reg_req is up, and the core reads
    // them only while xfer_req is up.
    always_ff @(posedge clk) begin
        if (port_state == PORT_IDLE && reg_req) begin
            xfer_write <= reg_write;
            xfer_addr <= reg_addr;
            xfer_wdata <= reg_wdata;
        end
    end

endmodule
