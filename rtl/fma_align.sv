// ============================================================================
// fma_align.sv    Addend alignment shifter
// ============================================================================

module fma_align (
    input  logic [23:0] significand,
    input  logic [6:0]  shift,
    input  logic        subtract,
    output logic [74:0] addend,
    output logic        sticky
);

    logic [7:0][73:0] level;
    logic [23:0]      lost;

    // right shift, from the top of the field
    assign level[0] = {significand, 50'd0};

    for (genvar k = 0; k < 7; k++) begin : g_level
        assign level[k+1] = shift[k] ? (level[k] >> (1 << k)) : level[k];
    end

    // bits shifted past field bit 0
    for (genvar k = 0; k < 24; k++) begin : g_lost
        assign lost[k] = significand[k] & (shift > 7'(k + 50));
    end

    assign sticky = |lost;

    // Effective subtraction adds the inverted addend without the +1, which
    // the adder stage supplies. Bit 74 is the sign of the sum.
    assign addend = {subtract, level[7] ^ {74{subtract}}};

endmodule
