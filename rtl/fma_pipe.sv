// ============================================================================
// fma_pipe.sv    FP32 fused multiply-add pipe
// ============================================================================

module fma_pipe (
    input  logic        clk,
    input  logic        gate_clk,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        launch,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic [31:0] operand_c,
    input  logic        negate_product,
    input  logic        negate_addend,
    input  logic [2:0]  absolute,
    input  logic        saturate,
    input  logic        move,
    output logic [31:0] result,
    output logic        result_valid,
    output logic        active
);

    typedef struct packed {
        logic       move;
        logic       saturate;
        logic       special_sign;
        logic [1:0] special_kind;
    } control_t;

    // ========================================================================
    // Valid bits and stage clocks
    // ========================================================================

    logic [4:0] valid;
    logic [4:0] stage_enable;
    logic [4:0] stage_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= 5'd0;
        end else begin
            valid <= {valid[3:0], launch};
        end
    end

    assign result_valid = valid[4];

    // Reset opens every gate, because the gated flops see it only through
    // their clock.
    assign stage_enable = {valid[3:0], launch} | {5{reset}};

    // The stage gates take the pipe side's clock, which the lane gates with
    // this pipe's activity
    assign active = |stage_enable;

    for (genvar s = 0; s < 5; s++) begin : g_gate
        clock_gate u_gate (
            .clk         (gate_clk),
            .enable      (stage_enable[s]),
            .test_enable (test_enable),
            .gated_clk   (stage_clock[s])
        );
    end

    // ========================================================================
    // E1  Unpack, classify, exponent difference, partial products
    // ========================================================================

    logic        a_sign;
    logic [7:0]  a_exponent;
    logic        a_zero;
    logic        a_infinite;
    logic        a_nan;
    logic        b_sign;
    logic [7:0]  b_exponent;
    logic        b_zero;
    logic        b_infinite;
    logic        b_nan;
    logic        c_sign;
    logic [7:0]  c_exponent;
    logic        c_zero;
    logic        c_infinite;
    logic        c_nan;
    logic        product_sign;
    logic        addend_sign;
    logic        product_zero;
    logic [23:0] addend_significand;
    logic [1:0]  special_kind;
    logic        special_sign;
    logic [6:0]  shift;
    logic [9:0]  exponent;
    logic [3:0][47:0] partial;

    logic [3:0][47:0] partial_e1;
    logic [23:0] addend_e1;
    logic [6:0]  shift_e1;
    logic [9:0]  exponent_e1;
    logic        sign_e1;
    logic        subtract_e1;
    control_t    control_e1;

    fma_unpack u_unpack_a (
        .operand     (operand_a),
        .absolute    (absolute[0]),
        .sign        (a_sign),
        .exponent    (a_exponent),
        .zero        (a_zero),
        .infinite    (a_infinite),
        .nan         (a_nan)
    );

    fma_unpack u_unpack_b (
        .operand     (operand_b),
        .absolute    (absolute[1]),
        .sign        (b_sign),
        .exponent    (b_exponent),
        .zero        (b_zero),
        .infinite    (b_infinite),
        .nan         (b_nan)
    );

    fma_unpack u_unpack_c (
        .operand     (operand_c),
        .absolute    (absolute[2]),
        .sign        (c_sign),
        .exponent    (c_exponent),
        .zero        (c_zero),
        .infinite    (c_infinite),
        .nan         (c_nan)
    );

    assign product_sign = a_sign ^ b_sign ^ negate_product;
    assign addend_sign = c_sign ^ negate_addend;

    fma_special u_special (
        .a_zero       (a_zero),
        .a_infinite   (a_infinite),
        .a_nan        (a_nan),
        .b_zero       (b_zero),
        .b_infinite   (b_infinite),
        .b_nan        (b_nan),
        .c_zero       (c_zero),
        .c_infinite   (c_infinite),
        .c_nan        (c_nan),
        .product_sign (product_sign),
        .addend_sign  (addend_sign),
        .kind         (special_kind),
        .sign         (special_sign)
    );

    // FMOV passes operand a without flush. Its bits 23:0 enter as the addend
    // significand at shift 0, added to a product that stays below bit 48, and
    // bits 31:24 ride in the exponent. Normalization is then held at a zero
    // count, so both fields reach E5 unchanged.
    assign product_zero = a_zero | b_zero | move;
    assign addend_significand = move ? operand_a[23:0] : {~c_zero, operand_c[22:0] & {23{~c_zero}}};

    fma_exponent u_exponent (
        .exponent_a   (a_exponent),
        .exponent_b   (b_exponent),
        .exponent_c   (c_exponent),
        .product_zero (product_zero),
        .addend_zero  (c_zero),
        .shift        (shift),
        .exponent     (exponent)
    );

    // The tree always sees the hidden one, which keeps zero detection off the
    // Booth select path. A zero or flushed operand, and FMOV, put the addend at
    // shift 0 instead, where a product below 2^48 cannot reach its round bit.
    fma_multiplier u_multiplier (
        .multiplicand ({1'b1, operand_a[22:0]}),
        .multiplier   ({1'b1, operand_b[22:0]}),
        .partial      (partial)
    );

    always_ff @(posedge stage_clock[0]) begin
        partial_e1 <= partial;
        addend_e1 <= addend_significand;
        shift_e1 <= shift;
        exponent_e1 <= move ? {2'b00, operand_a[31:24]} : exponent;
        sign_e1 <= product_sign;
        subtract_e1 <= (product_sign ^ addend_sign) & ~move;
        control_e1.move <= move;
        control_e1.saturate <= saturate;
        control_e1.special_sign <= special_sign;
        control_e1.special_kind <= special_kind;
    end

    // ========================================================================
    // E2  Addend alignment, last tree level, 3:2 merge
    // ========================================================================

    logic [47:0] product_sum;
    logic [47:0] product_carry;
    logic [74:0] addend_aligned;
    logic        addend_sticky;
    logic [48:0] merged_sum;
    logic [48:0] merged_carry;

    logic [74:0] sum_e2;
    logic [48:0] carry_e2;
    logic        sticky_e2;
    logic [9:0]  exponent_e2;
    logic        sign_e2;
    logic        subtract_e2;
    control_t    control_e2;

    // With both hidden bits set this pair never carries out of bit 47, so it
    // sums to the product exactly.
    fma_csa42 #(.WIDTH(48)) u_product (
        .w     (partial_e1[0]),
        .x     (partial_e1[1]),
        .y     (partial_e1[2]),
        .z     (partial_e1[3]),
        .sum   (product_sum),
        .carry (product_carry)
    );

    fma_align u_align (
        .significand (addend_e1),
        .shift       (shift_e1),
        .subtract    (subtract_e1),
        .addend      (addend_aligned),
        .sticky      (addend_sticky)
    );

    // Only the product columns and the carry into bit 48 need counters.
    // Above them the addend passes straight on.
    fma_csa32 #(.WIDTH(49)) u_merge (
        .x     ({1'b0, product_sum}),
        .y     ({1'b0, product_carry}),
        .z     (addend_aligned[48:0]),
        .sum   (merged_sum),
        .carry (merged_carry)
    );

    always_ff @(posedge stage_clock[1]) begin
        sum_e2 <= {addend_aligned[74:49], merged_sum};
        carry_e2 <= merged_carry;
        sticky_e2 <= addend_sticky;
        exponent_e2 <= exponent_e1;
        sign_e2 <= sign_e1;
        subtract_e2 <= subtract_e1;
        control_e2 <= control_e1;
    end

    // ========================================================================
    // E3  Wide addition and magnitude
    // ========================================================================

    logic [73:0] magnitude;
    logic        negative;

    logic [73:0] magnitude_e3;
    logic        sticky_e3;
    logic [9:0]  exponent_e3;
    logic        sign_e3;
    control_t    control_e3;

    fma_add u_add (
        .sum       (sum_e2),
        .carry     ({26'd0, carry_e2}),
        .subtract  (subtract_e2),
        .sticky    (sticky_e2),
        .magnitude (magnitude),
        .negative  (negative)
    );

    always_ff @(posedge stage_clock[2]) begin
        magnitude_e3 <= magnitude;
        sticky_e3 <= sticky_e2;
        exponent_e3 <= exponent_e2;
        sign_e3 <= sign_e2 ^ negative;
        control_e3 <= control_e2;
    end

    // ========================================================================
    // E4  Leading-zero count and normalization
    // ========================================================================

    logic [23:0] significand;
    logic        round;
    logic        sticky;
    logic [9:0]  exponent_normalized;

    logic [23:0] significand_e4;
    logic        round_e4;
    logic        sticky_e4;
    logic [9:0]  exponent_e4;
    logic        sign_e4;
    control_t    control_e4;

    fma_normalize u_normalize (
        .magnitude   (magnitude_e3),
        .sticky_in   (sticky_e3),
        .exponent_in (exponent_e3),
        .move        (control_e3.move),
        .significand (significand),
        .round       (round),
        .sticky      (sticky),
        .exponent    (exponent_normalized)
    );

    always_ff @(posedge stage_clock[3]) begin
        significand_e4 <= significand;
        round_e4 <= round;
        sticky_e4 <= sticky;
        exponent_e4 <= exponent_normalized;
        sign_e4 <= sign_e3;
        control_e4 <= control_e3;
    end

    // ========================================================================
    // E5  Rounding and result register
    // ========================================================================

    logic [31:0] rounded_result;

    fma_round u_round (
        .significand  (significand_e4),
        .round        (round_e4),
        .sticky       (sticky_e4),
        .exponent     (exponent_e4),
        .sign         (sign_e4),
        .special_kind (control_e4.special_kind),
        .special_sign (control_e4.special_sign),
        .saturate     (control_e4.saturate),
        .move         (control_e4.move),
        .result       (rounded_result)
    );

    always_ff @(posedge stage_clock[4]) begin
        result <= rounded_result;
    end

endmodule
