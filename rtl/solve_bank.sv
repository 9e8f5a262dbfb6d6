// Datapath of one SRAM bank of the solve engine.
// The registered read word feeds two multiplier lanes, whose products are
// shifted by their column exponent and added into one 64-bit accumulator.
// The matrix entry of a pass is folded into the accumulator, so at the end
// of the pass a shift and a saturation give the result.
module solve_bank (
    input  logic               clk,
    input  logic [63:0]        rdata,
    input  logic [2:0]         lo_select,
    input  logic [2:0]         hi_select,
    input  logic signed [23:0] lo_factor,
    input  logic signed [23:0] hi_factor,
    input  logic [5:0]         lo_shift,
    input  logic [5:0]         hi_shift,
    input  logic               first,
    input  logic               negate,
    input  logic               entry_add,
    input  logic               entry_slot,
    input  logic               mcap_load,
    input  logic               mcap_slot,
    input  logic [1:0]         mcap_source,
    input  logic [31:0]        mcap_constant,
    input  logic [3:0]         final_shift_half,
    output logic signed [23:0] lo_operand,
    output logic signed [23:0] hi_operand,
    output logic [23:0]        partner,
    output logic [63:0]        final_value,
    output logic [31:0]        final_word,
    output logic [31:0]        factor_word
);

    localparam logic [2:0] SEL_LO_W = 3'd1;
    localparam logic [2:0] SEL_HI_W = 3'd2;
    localparam logic [2:0] SEL_LO_LOW = 3'd3;
    localparam logic [2:0] SEL_HI_LOW = 3'd4;
    localparam logic [1:0] MCAP_HALF_LO = 2'd1;
    localparam logic [1:0] MCAP_HALF_HI = 2'd2;

    logic [63:0]        rdata_q;
    logic [63:0]        lo_product;
    logic [63:0]        hi_product;
    logic [63:0]        accumulator;
    logic [31:0]        mcap [2];
    logic [23:0]        partner_delay [5];
    logic [63:0]        scaled;
    logic [63:0]        lo_term;
    logic [63:0]        hi_term;
    logic [63:0]        entry_term;
    logic [63:0]        accumulator_next;
    logic               first_q;
    logic               negate_q;
    logic               entry_add_q;
    logic               entry_slot_q;

    always_ff @(posedge clk) begin
        rdata_q <= rdata;
    end

    function automatic logic signed [23:0] pick(logic [2:0] select, logic [63:0] word);
        case (select)
            SEL_LO_W:   return word[31:8];
            SEL_HI_W:   return word[63:40];
            SEL_LO_LOW: return {16'b0, word[7:0]};
            SEL_HI_LOW: return {16'b0, word[39:32]};
            default:    return '0;
        endcase
    endfunction


    solve_mult u_lo_mult (
        .clk     (clk),
        .a       (pick(lo_select, rdata_q)),
        .b       (lo_factor),
        .shift   (lo_shift),
        .operand (lo_operand),
        .product (lo_product)
    );

    solve_mult u_hi_mult (
        .clk     (clk),
        .a       (pick(hi_select, rdata_q)),
        .b       (hi_factor),
        .shift   (hi_shift),
        .operand (hi_operand),
        .product (hi_product)
    );

    // Accumulate, modulo 2^64 like the reference. A factor pass subtracts
    // its products and adds 4 M + 3 with the matrix entry M, so that the
    // finalize needs only a shift: M - floor(S / 4) = floor((4 M + 3 - S) / 4).
    always_comb begin
        lo_term = negate_q ? ~lo_product : lo_product;
        hi_term = negate_q ? ~hi_product : hi_product;
        entry_term = entry_add_q ? {62'(signed'(mcap[entry_slot_q])), 2'b11} : '0;
        accumulator_next = (first_q ? '0 : accumulator) + lo_term + hi_term + entry_term
                           + (negate_q ? 64'd2 : 64'd0);
    end

    // The controls arrive a cycle early and are registered here, because
    // each drives the whole 64-bit adder.
    always_ff @(posedge clk) begin
        first_q <= first;
        negate_q <= negate;
        entry_add_q <= entry_add;
        entry_slot_q <= entry_slot;
        accumulator <= accumulator_next;
    end

    // Matrix entry of the pass, two deep, because the entry of a short pass
    // is read before the previous pass has used its own
    always_ff @(posedge clk) begin
        if (mcap_load) begin
            case (mcap_source)
                MCAP_HALF_LO: mcap[mcap_slot] <= rdata_q[31:0];
                MCAP_HALF_HI: mcap[mcap_slot] <= rdata_q[63:32];
                default:      mcap[mcap_slot] <= mcap_constant;
            endcase
        end
    end

    // The late word's lower slot is written back beside the new entry four
    // cycles later, because the SRAM has no write mask.
    always_ff @(posedge clk) begin
        partner_delay[0] <= lo_operand;
        partner_delay[1] <= partner_delay[0];
        partner_delay[2] <= partner_delay[1];
        partner_delay[3] <= partner_delay[2];
        partner_delay[4] <= partner_delay[3];
    end

    assign partner = partner_delay[4];

    // Finalize
    // Formation results take a variable shift, and only even shifts occur,
    // so the shifter has four levels. Factor entries always take two bits
    // off, and saturate straight from the accumulator.
    assign scaled = 64'(signed'(accumulator) >>> {final_shift_half, 1'b0});
    assign final_value = scaled;

    always_comb begin
        if (!accumulator[63] && accumulator[62:33] != '0) begin
            factor_word = 32'h7FFF_FFFF;
        end else if (accumulator[63] && accumulator[62:33] != '1) begin
            factor_word = 32'h8000_0000;
        end else begin
            factor_word = accumulator[33:2];
        end
    end

    always_comb begin
        if (!final_value[63] && final_value[62:31] != '0) begin
            final_word = 32'h7FFF_FFFF;
        end else if (final_value[63] && final_value[62:31] != '1) begin
            final_word = 32'h8000_0000;
        end else begin
            final_word = final_value[31:0];
        end
    end

endmodule
