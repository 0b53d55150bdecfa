// ============================================================================
// fma_unpack.sv    Operand unpack, flush and absolute value
// ============================================================================

module fma_unpack (
    input  logic [31:0] operand,
    input  logic        absolute,
    output logic        sign,
    output logic [7:0]  exponent,
    output logic        zero,
    output logic        infinite,
    output logic        nan
);

    logic exponent_max;
    logic fraction_nonzero;

    assign exponent = operand[30:23];
    assign exponent_max = &exponent;
    assign fraction_nonzero = |operand[22:0];

    // subnormals flush to a zero of the same sign
    assign zero = ~|exponent;
    assign infinite = exponent_max & ~fraction_nonzero;
    assign nan = exponent_max & fraction_nonzero;

    assign sign = operand[31] & ~absolute;

endmodule
