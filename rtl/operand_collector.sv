// ============================================================================
// operand_collector.sv    Operand crossbar, operand registers and reuse entries
// ============================================================================

module operand_collector #(
    parameter int REUSE_ENTRIES = 2
) (
    input  logic                       clk,
    input  logic [1:0]                 side_clock,
    input  logic                       reset,
    input  logic                       test_mode,
    input  logic [5:0]                 operand_load,
    input  logic [29:0]                operand_source,
    input  logic [6*REUSE_ENTRIES-1:0] reuse_load,
    input  logic [3:0][63:0]           bank_data,
    input  logic [63:0]                uniform_data,
    input  logic [1:0][31:0]           result,
    input  logic [1:0][31:0]           result_copy,
    output logic [5:0][31:0]           operand,
    output logic [1:0]                 side_active
);

    localparam logic [31:0] ONE           = 32'h3F80_0000;
    localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

    // ========================================================================
    // Collection controls
    // ========================================================================

    logic [5:0]                 operand_load_q;
    logic [6*REUSE_ENTRIES-1:0] reuse_load_q;
    logic [29:0]                operand_source_q;
    logic                       source_enable;
    logic                       source_clock;
    logic [7:0][31:0]           bank_half;

    always_ff @(posedge clk) begin
        if (reset) begin
            operand_load_q <= '0;
            reuse_load_q <= '0;
        end else begin
            operand_load_q <= operand_load;
            reuse_load_q <= reuse_load;
        end
    end

    assign source_enable = (|operand_load) | (|reuse_load);

    clock_gate u_source_gate (
        .clk         (clk),
        .enable      (source_enable),
        .test_enable (test_mode),
        .gated_clk   (source_clock)
    );

    always_ff @(posedge source_clock) begin
        operand_source_q <= operand_source;
    end

    // Half 2b+h of the flat bank vector is bank b, half h
    assign bank_half = bank_data;

    // ========================================================================
    // Pipe sides
    // ========================================================================
    // The operand and reuse gates of pipe p's slots take that pipe side's
    // clock, which the lane gates with this activity

    for (genvar p = 0; p < 2; p++) begin : g_side
        assign side_active[p] = (|operand_load_q[3*p +: 3])
                              | (|reuse_load_q[3*p*REUSE_ENTRIES +: 3*REUSE_ENTRIES]);
    end

    // ========================================================================
    // Operand slots s0a s0b s0c s1a s1b s1c
    // ========================================================================

    for (genvar s = 0; s < 6; s++) begin : g_slot
        logic [4:0]                     source;
        logic [REUSE_ENTRIES-1:0][31:0] reuse_value;
        logic [31:0]                    reuse_selected;
        logic [31:0]                    selected;
        logic                           operand_clock;
        logic [31:0]                    operand_q;

        assign source = operand_source_q[5*s +: 5];

        // Reuse entry select
        always_comb begin
            reuse_selected = reuse_value[0];
            for (int e = 1; e < REUSE_ENTRIES; e++) begin
                if (source[1:0] == 2'(e)) begin
                    reuse_selected = reuse_value[e];
                end
            end
        end

        // Source select
        always_comb begin
            case (source)
                5'd8:    selected = uniform_data[31:0];
                5'd9:    selected = uniform_data[63:32];
                5'd10:   selected = result[0];
                5'd11:   selected = result[1];
                5'd12:   selected = result_copy[0];
                5'd13:   selected = result_copy[1];
                5'd14:   selected = ONE;
                5'd15:   selected = NEGATIVE_ZERO;
                default: selected = source[4] ? reuse_selected : bank_half[source[2:0]];
            endcase
        end

        // Operand register
        clock_gate u_operand_gate (
            .clk         (side_clock[s/3]),
            .enable      (operand_load_q[s]),
            .test_enable (test_mode),
            .gated_clk   (operand_clock)
        );

        always_ff @(posedge operand_clock) begin
            operand_q <= selected;
        end

        assign operand[s] = operand_q;

        // Reuse entries
        for (genvar e = 0; e < REUSE_ENTRIES; e++) begin : g_reuse
            logic        reuse_clock;
            logic [31:0] entry_q;

            clock_gate u_reuse_gate (
                .clk         (side_clock[s/3]),
                .enable      (reuse_load_q[s*REUSE_ENTRIES+e]),
                .test_enable (test_mode),
                .gated_clk   (reuse_clock)
            );

            always_ff @(posedge reuse_clock) begin
                entry_q <= selected;
            end

            assign reuse_value[e] = entry_q;
        end
    end

endmodule
