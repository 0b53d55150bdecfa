// ============================================================================
// fma_special.sv    Special operand and result classification
// ============================================================================

module fma_special (
    input  logic       a_zero,
    input  logic       a_infinite,
    input  logic       a_nan,
    input  logic       b_zero,
    input  logic       b_infinite,
    input  logic       b_nan,
    input  logic       c_zero,
    input  logic       c_infinite,
    input  logic       c_nan,
    input  logic       product_sign,
    input  logic       addend_sign,
    output logic [1:0] kind,
    output logic       sign
);

    localparam logic [1:0] KIND_NONE     = 2'd0;
    localparam logic [1:0] KIND_ZERO     = 2'd1;
    localparam logic [1:0] KIND_INFINITY = 2'd2;
    localparam logic [1:0] KIND_NAN      = 2'd3;

    logic product_zero;
    logic product_infinite;
    logic invalid;

    assign product_zero = a_zero | b_zero;
    assign product_infinite = a_infinite | b_infinite;

    // NaN sources
    assign invalid = a_nan
                   | b_nan
                   | c_nan
                   | (a_infinite & b_zero)
                   | (b_infinite & a_zero)
                   | (product_infinite & c_infinite & (product_sign ^ addend_sign));

    // result class, highest priority first
    always_comb begin
        if (invalid) begin
            kind = KIND_NAN;
            sign = 1'b0;
        end else if (product_infinite) begin
            kind = KIND_INFINITY;
            sign = product_sign;
        end else if (c_infinite) begin
            kind = KIND_INFINITY;
            sign = addend_sign;
        end else if (product_zero & c_zero) begin
            kind = KIND_ZERO;
            sign = product_sign & addend_sign;
        end else begin
            kind = KIND_NONE;
            sign = 1'b0;
        end
    end

endmodule
