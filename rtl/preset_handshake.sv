// Preset transfer from the core to one lane over a four-phase handshake.
// The core side holds its request and the taps until the DSP side reports the
// lane transfer complete, so a DSP reset in mid-transfer sends the preset again.
// The lane-facing side is reset by the DSP reset only. When the core request
// falls before the lane has answered (a core reset), the DSP side finishes the
// lane transfer with the taps it has and returns to idle without completing.

module preset_handshake (
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        start,
    input  logic [34:0] taps,
    output logic        pending,

    input  logic        dsp_clk,
    input  logic        dsp_rst,
    output logic        lane_req,
    output logic [34:0] lane_taps,
    input  logic        lane_ack
);

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_WAIT_FREE,
        CORE_REQUEST,
        CORE_RELEASE
    } core_state_t;

    typedef enum logic [2:0] {
        DSP_IDLE,
        DSP_LOAD,
        DSP_REQUEST,
        DSP_RELEASE,
        DSP_DONE
    } dsp_state_t;

    core_state_t core_state;
    logic        core_req;
    logic [34:0] core_taps;
    logic        done_seen;

    dsp_state_t  dsp_state;
    logic        req_seen;
    logic        dsp_done;
    logic        withdrawn;

    // Core side
    // Resets to 1 so that the core never takes a stale completion for a free
    // DSP side in the first cycles after its own reset.
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_sync_done (
        .clk (core_clk),
        .rst (core_rst),
        .d   (dsp_done),
        .q   (done_seen)
    );

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            core_state <= CORE_IDLE;
            core_req <= 1'b0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    if (start) begin
                        core_state <= CORE_WAIT_FREE;
                    end
                end
                CORE_WAIT_FREE: begin
                    if (!done_seen) begin
                        core_req <= 1'b1;
                        core_state <= CORE_REQUEST;
                    end
                end
                CORE_REQUEST: begin
                    if (done_seen) begin
                        core_req <= 1'b0;
                        core_state <= CORE_RELEASE;
                    end
                end
                default: begin
                    if (!done_seen) begin
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // The taps have no reset, so that a core reset cannot change them while
    // the DSP side may be loading them.
    always_ff @(posedge core_clk) begin
        if (!core_rst && core_state == CORE_IDLE && start) begin
            core_taps <= taps;
        end
    end

    assign pending = core_state != CORE_IDLE;

    // DSP side
    sync_bit u_sync_req (
        .clk (dsp_clk),
        .rst (dsp_rst),
        .d   (core_req),
        .q   (req_seen)
    );

    always_ff @(posedge dsp_clk) begin
        if (dsp_rst) begin
            dsp_state <= DSP_IDLE;
            lane_req <= 1'b0;
            lane_taps <= '0;
            dsp_done <= 1'b0;
            withdrawn <= 1'b0;
        end else begin
            case (dsp_state)
                DSP_IDLE: begin
                    withdrawn <= 1'b0;
                    if (req_seen && !lane_ack) begin
                        lane_taps <= core_taps;
                        dsp_state <= DSP_LOAD;
                    end
                end
                DSP_LOAD: begin
                    withdrawn <= withdrawn | !req_seen;
                    lane_req <= 1'b1;
                    dsp_state <= DSP_REQUEST;
                end
                DSP_REQUEST: begin
                    withdrawn <= withdrawn | !req_seen;
                    if (lane_ack) begin
                        lane_req <= 1'b0;
                        dsp_state <= DSP_RELEASE;
                    end
                end
                DSP_RELEASE: begin
                    withdrawn <= withdrawn | !req_seen;
                    if (!lane_ack) begin
                        if (req_seen && !withdrawn) begin
                            dsp_done <= 1'b1;
                            dsp_state <= DSP_DONE;
                        end else begin
                            dsp_state <= DSP_IDLE;
                        end
                    end
                end
                default: begin
                    if (!req_seen) begin
                        dsp_done <= 1'b0;
                        dsp_state <= DSP_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
