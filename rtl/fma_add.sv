// ============================================================================
// fma_add.sv    Wide addition with magnitude select
// ============================================================================

module fma_add (
    input  logic [74:0] sum,
    input  logic [74:0] carry,
    input  logic        subtract,
    input  logic        sticky,
    output logic [73:0] magnitude,
    output logic        negative
);

    logic [74:0] total;
    logic [74:0] total_plus_one;
    logic        increment;

    fma_prefix_adder #(.WIDTH(75)) u_adder (
        .x            (sum),
        .y            (carry),
        .sum          (total),
        .sum_plus_one (total_plus_one)
    );

    // With the inverted addend the plain sum is P - A - 1. A positive
    // difference takes the +1 result and a negative one is the inverse of the
    // plain sum. Sticky addend bits make the plain sum the truncated result.
    assign negative = total[74];
    assign increment = subtract & ~sticky & ~negative;

    assign magnitude = negative ? ~total[73:0] : (increment ? total_plus_one[73:0] : total[73:0]);

endmodule
