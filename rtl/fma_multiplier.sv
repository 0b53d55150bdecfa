// ============================================================================
// fma_multiplier.sv    Booth partial products reduced to four rows
// ============================================================================

module fma_multiplier (
    input  logic [23:0]      multiplicand,
    input  logic [23:0]      multiplier,
    output logic [3:0][47:0] partial
);

    logic [12:0][47:0] rows;
    logic [2:0][47:0]  level1_sum;
    logic [2:0][47:0]  level1_carry;

    fma_booth u_booth (
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .rows         (rows)
    );

    // 13 rows to 7
    for (genvar i = 0; i < 3; i++) begin : g_level1
        fma_csa42 #(.WIDTH(48)) u_csa (
            .w     (rows[4*i]),
            .x     (rows[4*i+1]),
            .y     (rows[4*i+2]),
            .z     (rows[4*i+3]),
            .sum   (level1_sum[i]),
            .carry (level1_carry[i])
        );
    end

    // 7 rows to 4
    fma_csa42 #(.WIDTH(48)) u_level2_csa42 (
        .w     (level1_sum[0]),
        .x     (level1_carry[0]),
        .y     (level1_sum[1]),
        .z     (level1_carry[1]),
        .sum   (partial[0]),
        .carry (partial[1])
    );

    fma_csa32 #(.WIDTH(48)) u_level2_csa32 (
        .x     (level1_sum[2]),
        .y     (level1_carry[2]),
        .z     (rows[12]),
        .sum   (partial[2]),
        .carry (partial[3])
    );

endmodule
