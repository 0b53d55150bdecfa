// ============================================================================
// fma_booth.sv    Radix-4 Booth recoder and partial products
// ============================================================================

module fma_booth (
    input  logic [23:0]       multiplicand,
    input  logic [23:0]       multiplier,
    output logic [12:0][47:0] rows
);

    logic [26:0]       padded;
    logic [12:0]       one;
    logic [12:0]       two;
    logic [12:0]       negative;
    logic [12:0][24:0] magnitude;
    logic [12:0][24:0] digit_row;

    assign padded = {2'b00, multiplier, 1'b0};

    // digit recoding and selection
    for (genvar i = 0; i < 13; i++) begin : g_digit
        assign one[i] = padded[2*i] ^ padded[2*i+1];
        assign two[i] = (padded[2*i+2] & ~padded[2*i+1] & ~padded[2*i])
                      | (~padded[2*i+2] & padded[2*i+1] & padded[2*i]);
        assign negative[i] = padded[2*i+2];

        assign magnitude[i] = one[i] ? {1'b0, multiplicand} : (two[i] ? {multiplicand, 1'b0} : 25'd0);

        assign digit_row[i] = magnitude[i] ^ {25{negative[i]}};
    end

    // Sign extension uses the constant-one method. Row 0 carries {~s, s, s},
    // rows 1 to 10 carry {1, ~s}, and each negate bit sits in the next row.
    // The rows sum to the product plus 2^48. The top digit is never negative.
    assign rows[0] = {20'd0, ~negative[0], negative[0], negative[0], digit_row[0]};

    for (genvar i = 1; i < 11; i++) begin : g_row
        assign rows[i] = ({21'd0, 1'b1, ~negative[i], digit_row[i]} << (2*i))
                       | (48'(negative[i-1]) << (2*i-2));
    end

    assign rows[11] = ({22'd0, ~negative[11], digit_row[11]} << 22)
                    | (48'(negative[10]) << 20);
    assign rows[12] = ({24'd0, digit_row[12][23:0]} << 24)
                    | (48'(negative[11]) << 22);

endmodule
