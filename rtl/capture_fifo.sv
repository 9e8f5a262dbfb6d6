// Carries one lane's tagged samples from the DSP clock to the core clock
// through 16 flop entries with Gray-coded pointers. Each side is held in
// reset while its own reset or a synchronized copy of the other side's reset
// is asserted, so the two pointers always restart together and no sample is
// taken while the read side is in reset. A sample that finds the FIFO full is
// dropped and sets an overflow flag, which the read side clears with rd_drain.

module capture_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst,
    input  logic        wr_valid,
    input  logic [7:0]  wr_sample,
    input  logic [12:0] wr_phase,
    input  logic        rd_clk,
    input  logic        rd_rst,
    output logic        rd_valid,
    output logic [7:0]  rd_sample,
    output logic [12:0] rd_phase,
    input  logic        rd_pop,
    output logic        rd_overflow,
    input  logic        rd_drain
);

    localparam int DEPTH = 16;
    localparam int POINTER_BITS = $clog2(DEPTH) + 1;

    // Paired resets
    // Each copy comes up asserted, so a side that leaves its own reset waits
    // two edges for the other side's actual state.
    logic rd_rst_on_wr;
    logic wr_rst_on_rd;
    logic wr_side_rst;
    logic rd_side_rst;

    sync_bit #(.RESET_VALUE(1'b1)) u_sync_rd_rst (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (rd_rst),
        .q   (rd_rst_on_wr)
    );

    sync_bit #(.RESET_VALUE(1'b1)) u_sync_wr_rst (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   (wr_rst),
        .q   (wr_rst_on_rd)
    );

    assign wr_side_rst = wr_rst | rd_rst_on_wr;
    assign rd_side_rst = rd_rst | wr_rst_on_rd;

    // Lane port registers
    logic        in_valid;
    logic [7:0]  in_sample;
    logic [12:0] in_phase;

    always_ff @(posedge wr_clk) begin
        if (wr_side_rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= wr_valid;
        end
    end

    always_ff @(posedge wr_clk) begin
        in_sample <= wr_sample;
        in_phase <= wr_phase;
    end

    // Write pointer
    logic [POINTER_BITS-1:0] wr_count;
    logic [POINTER_BITS-1:0] wr_count_next;
    logic [POINTER_BITS-1:0] wr_gray;
    logic [POINTER_BITS-1:0] rd_gray_on_wr;
    logic                    full;
    logic                    write;
    logic                    drop;
    logic                    drain_on_wr;
    logic                    overflow;

    assign full = (wr_gray == {~rd_gray_on_wr[POINTER_BITS-1:POINTER_BITS-2], rd_gray_on_wr[POINTER_BITS-3:0]});
    assign write = in_valid & ~full;
    assign drop = in_valid & full;
    assign wr_count_next = wr_count + 1'b1;

    always_ff @(posedge wr_clk) begin
        if (wr_side_rst) begin
            wr_count <= '0;
            wr_gray <= '0;
        end else if (write) begin
            wr_count <= wr_count_next;
            wr_gray <= wr_count_next ^ (wr_count_next >> 1);
        end
    end

    // Overflow flag
    // A drop in the last cycle of a drain still sets the flag.
    always_ff @(posedge wr_clk) begin
        if (wr_side_rst) begin
            overflow <= 1'b0;
        end else if (drop) begin
            overflow <= 1'b1;
        end else if (drain_on_wr) begin
            overflow <= 1'b0;
        end
    end

    // Storage
    logic [20:0] storage [DEPTH];

    always_ff @(posedge wr_clk) begin
        if (write) begin
            storage[wr_count[POINTER_BITS-2:0]] <= {in_phase, in_sample};
        end
    end

    // Read pointer
    // A one-hot copy of the read address selects the entry, so the read mux
    // needs no decoder between the pointer flops and the averager.
    logic [POINTER_BITS-1:0] rd_count;
    logic [POINTER_BITS-1:0] rd_count_next;
    logic [POINTER_BITS-1:0] rd_gray;
    logic [POINTER_BITS-1:0] wr_gray_on_rd;
    logic [DEPTH-1:0]        rd_select;
    logic [20:0]             rd_entry;

    assign rd_valid = ~rd_side_rst & (rd_gray != wr_gray_on_rd);
    assign rd_count_next = rd_count + 1'b1;

    always_ff @(posedge rd_clk) begin
        if (rd_side_rst) begin
            rd_count <= '0;
            rd_gray <= '0;
            rd_select <= DEPTH'(1);
        end else if (rd_pop && rd_valid) begin
            rd_count <= rd_count_next;
            rd_gray <= rd_count_next ^ (rd_count_next >> 1);
            rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
        end
    end

    // The entry under the read pointer was written at least two read edges
    // before its pointer arrived, and stays unchanged until it is popped.
    always_comb begin
        rd_entry = '0;
        for (int i = 0; i < DEPTH; i++) begin
            rd_entry = rd_entry | ({21{rd_select[i]}} & storage[i]);
        end
    end

    assign {rd_phase, rd_sample} = rd_entry;

    // Crossings
    for (genvar i = 0; i < POINTER_BITS; i++) begin : pointer_sync
        sync_bit u_wr_to_rd (
            .clk (rd_clk),
            .rst (rd_side_rst),
            .d   (wr_gray[i]),
            .q   (wr_gray_on_rd[i])
        );

        sync_bit u_rd_to_wr (
            .clk (wr_clk),
            .rst (wr_side_rst),
            .d   (rd_gray[i]),
            .q   (rd_gray_on_wr[i])
        );
    end

    sync_bit u_sync_overflow (
        .clk (rd_clk),
        .rst (rd_side_rst),
        .d   (overflow),
        .q   (rd_overflow)
    );

    sync_bit u_sync_drain (
        .clk (wr_clk),
        .rst (wr_side_rst),
        .d   (rd_drain),
        .q   (drain_on_wr)
    );

endmodule
