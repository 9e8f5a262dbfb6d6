// Keeps the host-loaded candidate list in its SRAM and hands a lane's list to
// the engines in index order, each entry to the lowest-numbered ready engine.
// Entries are read ahead into a four-entry queue, so that an entry can leave
// every cycle although the SRAM answers two cycles after a read. Host reads
// and writes take the SRAM for one cycle and are acknowledged three cycles
// after the request.
module candidate_generator #(
    parameter int NUM_ENGINES = 3
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic [11:0]            list_length,
    input  logic                   host_req,
    input  logic                   host_write,
    input  logic [10:0]            host_index,
    input  logic [34:0]            host_wdata,
    output logic                   host_ack,
    output logic [34:0]            host_rdata,
    input  logic                   start,
    input  logic [NUM_ENGINES-1:0] engine_ready,
    output logic                   dispatch_valid,
    output logic [1:0]             dispatch_engine,
    output logic [10:0]            dispatch_index,
    output logic [34:0]            dispatch_taps,
    output logic                   done
);

    localparam int DEPTH = 4;
    localparam logic [11:0] MAX_LENGTH = 12'd2048;

    // List SRAM, driven straight from flops
    logic        ram_ce;
    logic        ram_we;
    logic [10:0] ram_addr;
    logic [34:0] ram_wdata;
    // Bits 38:35 are written 0 and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [38:0] ram_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_2048x39 u_list_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata ({4'b0, ram_wdata}),
        .rdata (ram_rdata)
    );

    logic [11:0] length;
    logic [11:0] fetch_index;
    logic        fetch;
    logic        fetch_sent;
    logic        fetch_returned;
    logic        host_sent;
    logic        host_returned;
    logic        host_read_sent;
    logic        host_read_returned;

    logic [34:0] queue [DEPTH];
    logic [1:0]  write_slot;
    logic [1:0]  read_slot;
    logic [2:0]  queued;
    logic [2:0]  outstanding;

    logic                   take;
    logic [1:0]             choice;
    logic [NUM_ENGINES-1:0] eligible;

    // Fetch ahead while the queue and the reads in flight leave room. A host
    // request has the SRAM first.
    assign outstanding = queued + 3'(fetch_sent) + 3'(fetch_returned);
    assign fetch = !start && !host_req && fetch_index != length && outstanding < 3'(DEPTH);

    always_ff @(posedge clk) begin
        if (rst) begin
            ram_ce <= 1'b0;
            fetch_sent <= 1'b0;
            fetch_returned <= 1'b0;
            host_sent <= 1'b0;
            host_returned <= 1'b0;
            host_ack <= 1'b0;
        end else begin
            ram_ce <= host_req || fetch;
            fetch_sent <= fetch;
            fetch_returned <= fetch_sent && !start;
            host_sent <= host_req;
            host_returned <= host_sent;
            host_ack <= host_returned;
        end
    end

    always_ff @(posedge clk) begin
        if (host_req) begin
            ram_we <= host_write;
            ram_addr <= host_index;
            ram_wdata <= host_wdata;
        end else if (fetch) begin
            ram_we <= 1'b0;
            ram_addr <= fetch_index[10:0];
        end
        host_read_sent <= host_req && !host_write;
        host_read_returned <= host_read_sent;
        if (host_read_returned) begin
            host_rdata <= ram_rdata[34:0];
        end
    end

    // Queue
    always_ff @(posedge clk) begin
        if (fetch_returned) begin
            queue[write_slot] <= ram_rdata[34:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start) begin
            write_slot <= '0;
            read_slot <= '0;
            queued <= '0;
        end else begin
            if (fetch_returned) begin
                write_slot <= write_slot + 2'd1;
            end
            if (take) begin
                read_slot <= read_slot + 2'd1;
            end
            queued <= queued + 3'(fetch_returned) - 3'(take);
        end
    end

    // Dispatch
    // An engine's ready falls one cycle after its dispatch is seen, so the
    // engine dispatched to in the last cycle is passed over.
    always_comb begin
        for (int n = 0; n < NUM_ENGINES; n++) begin
            eligible[n] = engine_ready[n] && !(dispatch_valid && dispatch_engine == 2'(n));
        end
        choice = '0;
        for (int n = NUM_ENGINES - 1; n >= 0; n--) begin
            if (eligible[n]) begin
                choice = 2'(n);
            end
        end
    end

    assign take = !start && queued != 0 && eligible != 0;

    always_ff @(posedge clk) begin
        if (rst) begin
            length <= '0;
            fetch_index <= '0;
            dispatch_valid <= 1'b0;
            dispatch_index <= '0;
            done <= 1'b0;
        end else if (start) begin
            length <= list_length > MAX_LENGTH ? MAX_LENGTH : list_length;
            fetch_index <= '0;
            dispatch_valid <= 1'b0;
            dispatch_index <= '0;
            done <= list_length == 0;
        end else begin
            if (fetch) begin
                fetch_index <= fetch_index + 12'd1;
            end
            dispatch_valid <= take;
            if (dispatch_valid) begin
                dispatch_index <= dispatch_index + 11'd1;
            end
            if (take && fetch_index == length && queued == 3'd1 && !fetch_sent && !fetch_returned) begin
                done <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            dispatch_engine <= choice;
            dispatch_taps <= queue[read_slot];
        end
    end

endmodule
