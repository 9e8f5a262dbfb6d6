// Register file of the block on the core clock, behind the clk_reg port.
// Each access crosses from the port as a four-phase request and is executed
// in one core cycle, except list accesses, which open the generator's region,
// wait for its clock to run and pass through the generator's host port.
// Refusals during a run and the RW1C error bits are decided here.

module reg_block (
    input  logic        reg_clk,
    input  logic        reg_rst,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [34:0] reg_wdata,
    output logic        reg_ack,
    output logic [34:0] reg_rdata,
    output logic        reg_error,

    input  logic        core_clk,
    input  logic        core_rst,

    output logic        run_start,
    input  logic        run_busy,
    input  logic        run_done,

    output logic [7:0]  lane_enable,
    output logic [10:0] periods_m1,
    output logic [12:0] stride,
    output logic [11:0] list_length,
    output logic [15:0] noise_ratio,
    output logic [5:0]  cursor_delay,

    input  logic [7:0]  preset_pending,
    input  logic        lane_result_valid,
    input  logic [2:0]  lane_result_lane,
    input  logic [10:0] lane_result_index,
    input  logic [31:0] lane_result_mmse,
    input  logic        lane_result_found,
    input  logic [7:0]  error_break,
    input  logic [7:0]  error_overflow,
    input  logic        invalid_seen,
    input  logic [2:0]  invalid_lane,
    input  logic [10:0] perf_candidate,
    input  logic [19:0] perf_list,

    output logic        host_open,
    output logic        host_req,
    output logic        host_write,
    output logic [10:0] host_index,
    output logic [34:0] host_wdata,
    input  logic        host_ack,
    input  logic [34:0] host_rdata
);

    localparam logic [34:0] BLOCK_ID = 35'h05A7E0001;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CONTROL = 12'h001;
    localparam logic [11:0] ADDR_STATUS = 12'h002;
    localparam logic [11:0] ADDR_LANE_ENABLE = 12'h003;
    localparam logic [11:0] ADDR_PERIODS = 12'h004;
    localparam logic [11:0] ADDR_STRIDE = 12'h005;
    localparam logic [11:0] ADDR_LIST_LENGTH = 12'h006;
    localparam logic [11:0] ADDR_NOISE_RATIO = 12'h007;
    localparam logic [11:0] ADDR_CURSOR_DELAY = 12'h008;
    localparam logic [11:0] ADDR_ERROR = 12'h009;
    localparam logic [11:0] ADDR_PERF_CANDIDATE = 12'h00A;
    localparam logic [11:0] ADDR_PERF_LIST = 12'h00B;

    typedef enum logic [2:0] {
        CORE_IDLE,
        CORE_LIST_OPEN,
        CORE_LIST_REQ,
        CORE_LIST_WAIT,
        CORE_ACK
    } core_state_t;

    logic        xfer_req;
    logic        xfer_write;
    logic [11:0] xfer_addr;
    logic [34:0] xfer_wdata;
    logic        xfer_ack;
    logic [34:0] xfer_rdata;
    logic        xfer_error;
    logic        req_seen;

    core_state_t core_state;
    logic [1:0]  open_count;

    logic [11:0] list_length_value;
    logic [7:0]  lane_finished;
    logic [7:0]  result_valid;
    logic [10:0] result_index[8];
    logic [31:0] result_mmse[8];
    logic [7:0]  error_phase_break;
    logic [7:0]  error_overflow_seen;
    logic [7:0]  error_invalid;

    logic        is_list;
    logic        is_result;
    logic        is_mmse;
    logic        config_write;
    logic        start_write;
    logic        refused;
    logic        access_error;
    logic [34:0] read_data;
    logic [7:0]  clear_phase_break;
    logic [7:0]  clear_overflow;
    logic [7:0]  clear_invalid;

    // Port on clk_reg
    reg_port u_port (
        .clk        (reg_clk),
        .rst        (reg_rst),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .reg_error  (reg_error),
        .core_rst   (core_rst),
        .xfer_req   (xfer_req),
        .xfer_write (xfer_write),
        .xfer_addr  (xfer_addr),
        .xfer_wdata (xfer_wdata),
        .xfer_ack   (xfer_ack),
        .xfer_rdata (xfer_rdata),
        .xfer_error (xfer_error)
    );

    sync_bit u_sync_req (
        .clk (core_clk),
        .rst (core_rst),
        .d   (xfer_req),
        .q   (req_seen)
    );

    // Access copy
    // The address, data and direction come from clk_reg flops that hold
    // still while the request is up. Core flops follow them until the
    // synchronized request rises, so the crossing ends at a flop and the
    // decode gets a whole core cycle. The last copy is taken a full core
    // cycle after the first synchronizer flop can have seen the request, and
    // the crossing bound keeps the data path within one core period, so it
    // has settled.
    logic        access_write;
    logic [11:0] access_addr;
    logic [34:0] access_wdata;

    always_ff @(posedge core_clk) begin
        if (!req_seen) begin
            access_write <= xfer_write;
            access_addr <= xfer_addr;
            access_wdata <= xfer_wdata;
        end
    end

    // Decode
    assign is_list = access_addr[11];
    assign is_result = access_addr[11:3] == 9'h002;
    assign is_mmse = access_addr[11:3] == 9'h003;
    assign start_write = access_write && access_addr == ADDR_CONTROL && access_wdata[0];

    always_comb begin
        config_write = 1'b0;
        case (access_addr)
            ADDR_LANE_ENABLE,
            ADDR_PERIODS,
            ADDR_STRIDE,
            ADDR_LIST_LENGTH,
            ADDR_NOISE_RATIO,
            ADDR_CURSOR_DELAY: begin
                config_write = access_write;
            end
            default: begin
            end
        endcase
    end

    assign refused = (start_write && (run_busy || preset_pending != '0))
        || (config_write && run_busy)
        || (is_list && run_busy);

    always_comb begin
        read_data = '0;
        access_error = 1'b0;
        if (is_result) begin
            read_data = {result_valid[access_addr[2:0]], 23'd0, result_index[access_addr[2:0]]};
            access_error = access_write;
        end else if (is_mmse) begin
            read_data = {3'd0, result_mmse[access_addr[2:0]]};
            access_error = access_write;
        end else begin
            case (access_addr)
                ADDR_ID: begin
                    read_data = BLOCK_ID;
                    access_error = access_write;
                end
                ADDR_CONTROL: begin
                end
                ADDR_STATUS: begin
                    read_data = {11'd0, lane_finished, preset_pending, 6'd0, run_done, run_busy};
                    access_error = access_write;
                end
                ADDR_LANE_ENABLE: begin
                    read_data = {27'd0, lane_enable};
                end
                ADDR_PERIODS: begin
                    read_data = {24'd0, periods_m1};
                end
                ADDR_STRIDE: begin
                    read_data = {22'd0, stride};
                end
                ADDR_LIST_LENGTH: begin
                    read_data = {23'd0, list_length_value};
                end
                ADDR_NOISE_RATIO: begin
                    read_data = {19'd0, noise_ratio};
                end
                ADDR_CURSOR_DELAY: begin
                    read_data = {29'd0, cursor_delay};
                end
                ADDR_ERROR: begin
                    read_data = {11'd0, error_invalid, error_overflow_seen, error_phase_break};
                end
                ADDR_PERF_CANDIDATE: begin
                    read_data = {24'd0, perf_candidate};
                    access_error = access_write;
                end
                ADDR_PERF_LIST: begin
                    read_data = {15'd0, perf_list};
                    access_error = access_write;
                end
                default: begin
                    access_error = 1'b1;
                end
            endcase
        end
        // A refused read is always a list read, whose data is already 0 here,
        // so only writes clear the data. That keeps the refusal, and the
        // preset flags that it waits for, out of the read data path.
        if (access_write) begin
            read_data = '0;
        end
        access_error = access_error || refused;
    end

    // Access sequence
    // A list access opens the generator's region and waits three cycles,
    // because the region's clock starts two cycles after the sequencer's
    // decision and that decision follows host_open by one.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            core_state <= CORE_IDLE;
            open_count <= '0;
            xfer_ack <= 1'b0;
            xfer_rdata <= '0;
            xfer_error <= 1'b0;
            host_open <= 1'b0;
            host_req <= 1'b0;
            host_write <= 1'b0;
            host_index <= '0;
            host_wdata <= '0;
        end else begin
            host_req <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (req_seen) begin
                        if (is_list && !refused) begin
                            host_open <= 1'b1;
                            host_write <= access_write;
                            host_index <= access_addr[10:0];
                            host_wdata <= access_wdata;
                            open_count <= '0;
                            core_state <= CORE_LIST_OPEN;
                        end else begin
                            xfer_ack <= 1'b1;
                            xfer_rdata <= read_data;
                            xfer_error <= access_error;
                            core_state <= CORE_ACK;
                        end
                    end
                end
                CORE_LIST_OPEN: begin
                    open_count <= open_count + 2'd1;
                    if (open_count == 2'd1) begin
                        core_state <= CORE_LIST_REQ;
                    end
                end
                CORE_LIST_REQ: begin
                    host_req <= 1'b1;
                    core_state <= CORE_LIST_WAIT;
                end
                CORE_LIST_WAIT: begin
                    if (host_ack) begin
                        host_open <= 1'b0;
                        xfer_ack <= 1'b1;
                        xfer_rdata <= host_write ? '0 : host_rdata;
                        xfer_error <= 1'b0;
                        core_state <= CORE_ACK;
                    end
                end
                default: begin
                    if (!req_seen) begin
                        xfer_ack <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Run start
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            run_start <= 1'b0;
        end else begin
            run_start <= core_state == CORE_IDLE && req_seen && start_write && !refused;
        end
    end

    // Configuration
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            lane_enable <= 8'hFF;
            periods_m1 <= '0;
            stride <= 13'd160;
            list_length_value <= '0;
            noise_ratio <= 16'h0148;
            cursor_delay <= 6'd24;
        end else if (core_state == CORE_IDLE && req_seen && config_write && !refused) begin
            case (access_addr)
                ADDR_LANE_ENABLE: lane_enable <= access_wdata[7:0];
                ADDR_PERIODS: periods_m1 <= access_wdata[10:0];
                ADDR_STRIDE: stride <= access_wdata[12:0];
                ADDR_LIST_LENGTH: list_length_value <= access_wdata[11:0];
                ADDR_NOISE_RATIO: noise_ratio <= access_wdata[15:0];
                default: cursor_delay <= access_wdata[5:0];
            endcase
        end
    end

    // Lengths above 2048 act as 2048.
    assign list_length = list_length_value[11] ? 12'h800 : list_length_value;

    // Lane results
    always_ff @(posedge core_clk) begin
        if (core_rst || run_start) begin
            lane_finished <= '0;
            result_valid <= '0;
            for (int l = 0; l < 8; l++) begin
                result_index[l] <= '0;
                result_mmse[l] <= '0;
            end
        end else if (lane_result_valid) begin
            lane_finished[lane_result_lane] <= 1'b1;
            result_valid[lane_result_lane] <= lane_result_found;
            result_index[lane_result_lane] <= lane_result_found ? lane_result_index : '0;
            result_mmse[lane_result_lane] <= lane_result_found ? lane_result_mmse : '0;
        end
    end

    // Sticky errors
    // A bit that is set in the cycle that clears it stays set.
    always_comb begin
        clear_phase_break = '0;
        clear_overflow = '0;
        clear_invalid = '0;
        if (core_state == CORE_IDLE && req_seen && access_write && access_addr == ADDR_ERROR) begin
            clear_phase_break = access_wdata[7:0];
            clear_overflow = access_wdata[15:8];
            clear_invalid = access_wdata[23:16];
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            error_phase_break <= '0;
            error_overflow_seen <= '0;
            error_invalid <= '0;
        end else begin
            error_phase_break <= (error_phase_break & ~clear_phase_break) | error_break;
            error_overflow_seen <= (error_overflow_seen & ~clear_overflow) | error_overflow;
            error_invalid <= (error_invalid & ~clear_invalid) | (invalid_seen ? 8'(1) << invalid_lane : 8'd0);
        end
    end

endmodule
