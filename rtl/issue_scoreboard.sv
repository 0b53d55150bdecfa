// ============================================================================
// issue_scoreboard.sv    Pending bits of 16 warps x 64 registers
// ============================================================================

module issue_scoreboard (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 test_mode,
    // destinations that entered the issue register at the last edge
    input  logic [1:0]           set_valid,
    input  logic [1:0][3:0]      set_warp,
    input  logic [1:0][5:0]      set_register,
    // pipe results released for a full lane mask
    input  logic [1:0]           full_valid,
    input  logic [1:0][3:0]      full_warp,
    input  logic [1:0][5:0]      full_register,
    // pipe results released for a partial lane mask, written at X
    input  logic [1:0]           partial_valid,
    input  logic [1:0][3:0]      partial_warp,
    input  logic [1:0][5:0]      partial_register,
    // load writes at X, one word per bank
    input  logic [3:0][1:0]      load_half,
    input  logic [3:0][3:0]      load_warp,
    input  logic [3:0][2:0]      load_row,
    // rows of the head pair's warps
    input  logic [1:0][15:0]     row_select,
    output logic [1:0][63:0]     row
);

    // Events are grouped by bank, and each group covers one word of one warp,
    // so that it is exactly a warp times a set of registers. Destinations of
    // one pair share a word of a bank (write-port rule). The partial-mask
    // results of the pair at age 6 and the loads written at the same edge
    // X share one too, because an LDW's own load lands in its pair's word and
    // a late load takes only a bank that the pair does not write.
    logic [3:0][15:0]  set_warp_hit;
    logic [3:0][15:0]  set_index_hit;
    logic [3:0][15:0]  full_warp_hit;
    logic [3:0][15:0]  full_index_hit;
    logic [3:0][15:0]  write_warp_hit;
    logic [3:0][15:0]  write_index_hit;
    logic [15:0][63:0] pending;
    logic [15:0][63:0] pending_next;
    logic [15:0]       row_enable;

    // Warp and register within the bank as one-hot vectors
    function automatic logic [15:0] warp_bit(input logic [3:0] warp);
        warp_bit = 16'b1 << warp;
    endfunction

    function automatic logic [15:0] index_bit(input logic [2:0] word, input logic half);
        index_bit = 16'b1 << {word, half};
    endfunction

    // ========================================================================
    // Event decode
    // ========================================================================

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [1:0]       set_here;
        logic [1:0]       full_here;
        logic [1:0]       partial_here;
        logic [1:0][15:0] load_index;

        for (genvar s = 0; s < 2; s++) begin : g_slot
            assign set_here[s] = set_valid[s] & ~reset & (set_register[s][2:1] == 2'(b));
            assign full_here[s] = full_valid[s] & (full_register[s][2:1] == 2'(b));
            assign partial_here[s] = partial_valid[s] & (partial_register[s][2:1] == 2'(b));
        end

        for (genvar h = 0; h < 2; h++) begin : g_half
            assign load_index[h] = {16{load_half[b][h]}} & index_bit(load_row[b], 1'(h));
        end

        assign set_warp_hit[b] = ({16{set_here[0]}} & warp_bit(set_warp[0]))
                               | ({16{set_here[1]}} & warp_bit(set_warp[1]));
        assign set_index_hit[b] = ({16{set_here[0]}} & index_bit(set_register[0][5:3], set_register[0][0]))
                                | ({16{set_here[1]}} & index_bit(set_register[1][5:3], set_register[1][0]));

        // Reset clears every bit through the full-mask group
        assign full_warp_hit[b] = {16{reset}}
                                | ({16{full_here[0]}} & warp_bit(full_warp[0]))
                                | ({16{full_here[1]}} & warp_bit(full_warp[1]));
        assign full_index_hit[b] = {16{reset}}
                                 | ({16{full_here[0]}} & index_bit(full_register[0][5:3], full_register[0][0]))
                                 | ({16{full_here[1]}} & index_bit(full_register[1][5:3], full_register[1][0]));

        assign write_warp_hit[b] = ({16{partial_here[0]}} & warp_bit(partial_warp[0]))
                                 | ({16{partial_here[1]}} & warp_bit(partial_warp[1]))
                                 | ({16{|load_half[b]}} & warp_bit(load_warp[b]));
        assign write_index_hit[b] = ({16{partial_here[0]}} & index_bit(partial_register[0][5:3], partial_register[0][0]))
                                  | ({16{partial_here[1]}} & index_bit(partial_register[1][5:3], partial_register[1][0]))
                                  | load_index[0]
                                  | load_index[1];
    end

    // ========================================================================
    // Rows, one clock gate per warp
    // ========================================================================

    for (genvar w = 0; w < 16; w++) begin : g_row
        logic        row_clock;
        logic [63:0] bits;

        assign row_enable[w] = set_warp_hit[0][w] | set_warp_hit[1][w] | set_warp_hit[2][w] | set_warp_hit[3][w]
                             | full_warp_hit[0][w] | full_warp_hit[1][w] | full_warp_hit[2][w] | full_warp_hit[3][w]
                             | write_warp_hit[0][w] | write_warp_hit[1][w] | write_warp_hit[2][w] | write_warp_hit[3][w];

        // Bit update
        for (genvar r = 0; r < 64; r++) begin : g_bit
            localparam int B = (r / 2) % 4;
            localparam int I = (r / 8) * 2 + r % 2;

            logic clear;
            logic set;

            assign clear = (full_warp_hit[B][w] & full_index_hit[B][I])
                         | (write_warp_hit[B][w] & write_index_hit[B][I]);
            assign set = set_warp_hit[B][w] & set_index_hit[B][I];
            assign pending_next[w][r] = set | (pending[w][r] & ~clear);
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (row_enable[w]),
            .test_enable (test_mode),
            .gated_clk   (row_clock)
        );

        always_ff @(posedge row_clock) begin
            bits <= pending_next[w];
        end

        assign pending[w] = bits;
    end

    // ========================================================================
    // Row read
    // ========================================================================

    for (genvar s = 0; s < 2; s++) begin : g_read
        logic [63:0] selected;

        always_comb begin
            selected = '0;
            for (int w = 0; w < 16; w++) begin
                selected = selected | ({64{row_select[s][w]}} & pending[w]);
            end
        end

        assign row[s] = selected;
    end

endmodule
