// ============================================================================
// fma_lzc.sv    Leading-zero counter
// ============================================================================

module fma_lzc #(
    parameter int WIDTH = 128
) (
    input  logic [WIDTH-1:0]         value,
    output logic [$clog2(WIDTH)-1:0] count,
    output logic                     empty
);

    // WIDTH must be a power of two
    if (WIDTH == 2) begin : g_leaf
        assign empty = ~|value;
        assign count = ~value[1];
    end else begin : g_node
        logic [$clog2(WIDTH)-2:0] upper_count;
        logic [$clog2(WIDTH)-2:0] lower_count;
        logic                     upper_empty;
        logic                     lower_empty;

        fma_lzc #(.WIDTH(WIDTH/2)) u_upper (
            .value (value[WIDTH-1:WIDTH/2]),
            .count (upper_count),
            .empty (upper_empty)
        );

        fma_lzc #(.WIDTH(WIDTH/2)) u_lower (
            .value (value[WIDTH/2-1:0]),
            .count (lower_count),
            .empty (lower_empty)
        );

        assign empty = upper_empty & lower_empty;
        assign count = upper_empty ? {1'b1, lower_count} : {1'b0, upper_count};
    end

endmodule
