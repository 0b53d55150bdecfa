// ============================================================================
// fma_csa32.sv    Row of 3:2 counters
// ============================================================================

module fma_csa32 #(
    parameter int WIDTH = 48
) (
    input  logic [WIDTH-1:0] x,
    input  logic [WIDTH-1:0] y,
    input  logic [WIDTH-1:0] z,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    logic [WIDTH-1:0] majority;

    assign sum = x ^ y ^ z;
    assign majority = (x & y) | (x & z) | (y & z);
    assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
