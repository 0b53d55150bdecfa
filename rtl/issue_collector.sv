// ============================================================================
// issue_collector.sv    Bank and uniform reads of one collection cycle
// ============================================================================

module issue_collector (
    // operands s0a s0b s0c s1a s1b s1c still wanted from the banks
    input  logic [5:0]           wanted,
    input  logic [5:0][1:0]      bank,
    input  logic [5:0][6:0]      word,
    input  logic [5:0][5:0]      same_word,
    // bank writes at the sampling edge
    input  logic [3:0]           write_enable,
    input  logic [3:0][6:0]      write_address,
    // operand b of each slot from the uniform file
    input  logic [1:0]           uniform_wanted,
    input  logic [1:0][5:0]      uniform_word,
    input  logic                 uniform_same,
    input  logic                 uniform_blocked,
    // reads of this cycle
    output logic [3:0]           read_enable,
    output logic [3:0][6:0]      read_address,
    output logic [5:0]           captured,
    output logic [5:0]           remaining,
    output logic                 uniform_read,
    output logic [5:0]           uniform_address,
    output logic [1:0]           uniform_captured,
    output logic [1:0]           uniform_remaining
);

    logic [5:0] first;
    logic [5:0] read;

    // ========================================================================
    // Banks: the oldest wanted operand picks the word
    // ========================================================================

    for (genvar j = 0; j < 6; j++) begin : g_operand
        logic       older_wanted;
        logic       blocked;
        logic       with_read;
        logic [1:0] own_bank;

        assign own_bank = bank[j];

        always_comb begin
            older_wanted = 1'b0;
            for (int i = 0; i < j; i++) begin
                older_wanted = older_wanted | (wanted[i] & (bank[i] == own_bank));
            end
        end

        assign first[j] = wanted[j] & ~older_wanted;
        assign blocked = write_enable[own_bank] & (write_address[own_bank] == word[j]);
        assign read[j] = first[j] & ~blocked;

        // Every wanted operand of a word read now is captured with it
        assign with_read = |(read & same_word[j]);
        assign captured[j] = wanted[j] & with_read;
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic            enable;
        logic [6:0]      address;

        always_comb begin
            enable = 1'b0;
            address = '0;
            for (int j = 0; j < 6; j++) begin
                if (first[j] && bank[j] == 2'(b)) begin
                    enable = read[j];
                    address = word[j];
                end
            end
        end

        assign read_enable[b] = enable;
        assign read_address[b] = address;
    end

    assign remaining = wanted & ~captured;

    // ========================================================================
    // Uniform file
    // ========================================================================

    assign uniform_read = |uniform_wanted & ~uniform_blocked;
    assign uniform_address = uniform_wanted[0] ? uniform_word[0] : uniform_word[1];
    assign uniform_captured[0] = uniform_read & uniform_wanted[0];
    assign uniform_captured[1] = uniform_read & uniform_wanted[1] & (~uniform_wanted[0] | uniform_same);
    assign uniform_remaining = uniform_wanted & ~uniform_captured;

endmodule
