// ============================================================================
// fma_exponent.sv    Exponent difference and addend shift amount
// ============================================================================

module fma_exponent (
    input  logic [7:0] exponent_a,
    input  logic [7:0] exponent_b,
    input  logic [7:0] exponent_c,
    input  logic       product_zero,
    input  logic       addend_zero,
    output logic [6:0] shift,
    output logic [9:0] exponent
);

    // The product sits at field bits 47:0 and the addend enters at bits 73:50.
    // The exponent output is the biased exponent of field bit 73.
    logic [9:0] product_exponent;
    logic [9:0] distance;
    logic       addend_above;
    logic       addend_below;

    assign product_exponent = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd100;
    assign distance = product_exponent - {2'b00, exponent_c};

    // clamp to the field
    assign addend_above = distance[9];
    assign addend_below = ~distance[9] & (distance[8:0] > 9'd74);

    assign shift = (product_zero | addend_above) ? 7'd0 : (addend_below ? 7'd74 : distance[6:0]);

    // An addend above the field, or beside a zero product, keeps its own
    // exponent. The product then stays below the addend's round bit.
    assign exponent = (product_zero | (addend_above & ~addend_zero)) ? {2'b00, exponent_c} : product_exponent;

endmodule
