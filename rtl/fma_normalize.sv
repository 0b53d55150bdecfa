// ============================================================================
// fma_normalize.sv    Leading-zero count and normalization shift
// ============================================================================

module fma_normalize (
    input  logic [73:0] magnitude,
    input  logic        sticky_in,
    input  logic [9:0]  exponent_in,
    input  logic        move,
    output logic [23:0] significand,
    output logic        round,
    output logic        sticky,
    output logic [9:0]  exponent
);

    logic [6:0]       count;
    logic [7:0][73:0] level;
    logic [48:0]      below;

    // FMOV keeps its payload in place. The forced leading one reaches the
    // counter only, so the count is zero and the shifter passes bits 73:50.
    fma_lzc #(.WIDTH(128)) u_lzc (
        .value ({magnitude[73] | move, magnitude[72:0], 54'd0}),
        .count (count),
        .empty ()
    );

    // Largest step first, because the counter settles its upper bits first.
    assign level[0] = magnitude;

    for (genvar k = 0; k < 7; k++) begin : g_level
        assign level[k+1] = count[6-k] ? (level[k] << (1 << (6-k))) : level[k];
    end

    assign significand = level[7][73:50];
    assign round = level[7][49];

    // bits that land below the round bit, taken beside the shifter
    for (genvar j = 0; j < 49; j++) begin : g_below
        assign below[j] = magnitude[j] & (count <= 7'(48 - j));
    end

    assign sticky = sticky_in | (|below);

    assign exponent = exponent_in - {3'd0, count};

endmodule
