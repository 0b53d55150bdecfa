// ============================================================================
// fma_csa42.sv    Row of 4:2 compressors
// ============================================================================

module fma_csa42 #(
    parameter int WIDTH = 48
) (
    input  logic [WIDTH-1:0] w,
    input  logic [WIDTH-1:0] x,
    input  logic [WIDTH-1:0] y,
    input  logic [WIDTH-1:0] z,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    logic [WIDTH-1:0] lateral;
    logic [WIDTH-1:0] lateral_in;
    logic [WIDTH-1:0] parity;
    logic [WIDTH-1:0] upper;

    // column carry, passed to the next column only
    assign lateral = (w & x) | (w & y) | (x & y);
    assign lateral_in = {lateral[WIDTH-2:0], 1'b0};

    assign parity = w ^ x ^ y ^ z;
    assign sum = parity ^ lateral_in;
    assign upper = (parity & lateral_in) | (~parity & z);
    assign carry = {upper[WIDTH-2:0], 1'b0};

endmodule
