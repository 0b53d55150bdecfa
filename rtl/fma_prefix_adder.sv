// ============================================================================
// fma_prefix_adder.sv    Kogge-Stone adder with sum and sum plus one
// ============================================================================

module fma_prefix_adder #(
    parameter int WIDTH = 75
) (
    input  logic [WIDTH-1:0] x,
    input  logic [WIDTH-1:0] y,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] sum_plus_one
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0]             half_sum;
    logic [LEVELS:0][WIDTH-1:0]   group_generate;
    logic [LEVELS:0][WIDTH-1:0]   group_propagate;
    logic [WIDTH-1:0]             carry;
    logic [WIDTH-1:0]             carry_plus_one;

    assign half_sum = x ^ y;
    assign group_generate[0] = x & y;
    assign group_propagate[0] = half_sum;

    // prefix tree
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
            if (i >= (1 << level)) begin : g_merge
                assign group_generate[level+1][i] = group_generate[level][i]
                                                  | (group_propagate[level][i] & group_generate[level][i-(1<<level)]);
                assign group_propagate[level+1][i] = group_propagate[level][i]
                                                   & group_propagate[level][i-(1<<level)];
            end else begin : g_pass
                assign group_generate[level+1][i] = group_generate[level][i];
                assign group_propagate[level+1][i] = group_propagate[level][i];
            end
        end
    end

    // carry-in 0 and carry-in 1
    assign carry = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
    assign carry_plus_one = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};

    assign sum = half_sum ^ carry;
    assign sum_plus_one = half_sum ^ carry_plus_one;

endmodule
