// ============================================================================
// fma_round.sv    Rounding, range flush, specials and saturation
// ============================================================================

module fma_round (
    input  logic [23:0] significand,
    input  logic        round,
    input  logic        sticky,
    input  logic [9:0]  exponent,
    input  logic        sign,
    input  logic [1:0]  special_kind,
    input  logic        special_sign,
    input  logic        saturate,
    input  logic        move,
    output logic [31:0] result
);

    localparam logic [1:0]  KIND_NONE     = 2'd0;
    localparam logic [1:0]  KIND_INFINITY = 2'd2;
    localparam logic [1:0]  KIND_NAN      = 2'd3;
    localparam logic [31:0] ONE           = 32'h3F80_0000;
    localparam logic [31:0] CANONICAL_NAN = 32'h7FFF_FFFF;

    logic        zero_sum;
    logic        round_up;
    logic [24:0] incremented;
    logic        carry;
    logic [22:0] fraction;
    logic [9:0]  exponent_plus_one;
    logic        underflow_plain;
    logic        overflow_plain;
    logic        underflow_carried;
    logic        overflow_carried;
    logic [31:0] flushed;
    logic [31:0] infinity;
    logic [31:0] finite_plain;
    logic [31:0] finite_carried;
    logic [31:0] moved;
    logic [31:0] arithmetic_plain;
    logic [31:0] arithmetic_carried;
    logic        above_one;
    logic        special;
    logic [31:0] special_value;
    logic        clamp_zero;
    logic        clamp_one;
    logic        override;
    logic [31:0] override_value;

    // A clear leading bit means the sum cancelled exactly to +0.
    assign zero_sum = ~significand[23];

    // round to nearest even
    assign round_up = round & (sticky | significand[0]);

    fma_prefix_adder #(.WIDTH(25)) u_increment (
        .x            ({1'b0, significand}),
        .y            (25'd0),
        .sum          (),
        .sum_plus_one (incremented)
    );

    assign carry = round_up & incremented[24];
    assign fraction = round_up ? incremented[22:0] : significand[22:0];
    assign exponent_plus_one = exponent + 10'd1;

    // The result is built for both values of the rounding carry, which then
    // only drives the last select. Range checks use the unrounded exponent.
    assign underflow_plain = exponent[9] | ~|exponent;
    assign overflow_plain = exponent[8] | (&exponent[7:0]);
    assign underflow_carried = exponent[9];
    assign overflow_carried = exponent[8] | (&exponent[7:1]);

    assign flushed = {sign, 31'd0};
    assign infinity = {sign, 8'hFF, 23'd0};
    assign finite_plain = {sign, exponent[7:0], fraction};
    assign finite_carried = {sign, exponent_plus_one[7:0], 23'd0};

    always_comb begin
        if (zero_sum) begin
            arithmetic_plain = 32'd0;
        end else if (underflow_plain) begin
            arithmetic_plain = flushed;
        end else if (overflow_plain) begin
            arithmetic_plain = infinity;
        end else begin
            arithmetic_plain = finite_plain;
        end
    end

    always_comb begin
        if (underflow_carried) begin
            arithmetic_carried = flushed;
        end else if (overflow_carried) begin
            arithmetic_carried = infinity;
        end else begin
            arithmetic_carried = finite_carried;
        end
    end

    // special operands
    assign special = special_kind != KIND_NONE;

    always_comb begin
        case (special_kind)
            KIND_INFINITY: special_value = {special_sign, 8'hFF, 23'd0};
            KIND_NAN:      special_value = CANONICAL_NAN;
            default:       special_value = {special_sign, 31'd0};
        endcase
    end

    // saturation bounds, from the unrounded fields
    assign above_one = ~exponent[9]
                     & ((exponent[8:0] > 9'd127) | ((exponent[8:0] == 9'd127) & ((|significand[22:0]) | round_up)));
    assign clamp_zero = (special_kind == KIND_NAN) | (special ? special_sign : sign);
    assign clamp_one = special ? ((special_kind == KIND_INFINITY) & ~special_sign) : (~sign & ~zero_sum & above_one);

    // FMOV arrives with operand a split over the exponent and significand.
    assign moved = {exponent[7:0], significand};
    assign override = move | special | (saturate & (clamp_zero | clamp_one));

    always_comb begin
        if (move) begin
            override_value = moved;
        end else if (saturate & clamp_zero) begin
            override_value = 32'd0;
        end else if (saturate & clamp_one) begin
            override_value = ONE;
        end else begin
            override_value = special_value;
        end
    end

    always_comb begin
        if (override) begin
            result = override_value;
        end else if (carry) begin
            result = arithmetic_carried;
        end else begin
            result = arithmetic_plain;
        end
    end

endmodule
