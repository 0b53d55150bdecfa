// ============================================================================
// load_buffer.sv    Lane slice of the load return buffer
// ============================================================================

module load_buffer (
    input  logic             clk,
    input  logic             test_mode,
    input  logic [1:0]       load_entry,
    input  logic             ld_valid,
    input  logic [31:0]      ld_data,
    input  logic             ld_mask,
    output logic [3:0][31:0] entry_data,
    output logic [3:0]       entry_mask
);

    // Entries
    // load_entry comes straight from a top register and names the entry for a
    // return at the coming edge, so it reaches the gate enables unregistered.
    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic        entry_clock;
        logic [31:0] data_q;
        logic        mask_q;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (ld_valid & (load_entry == 2'(e))),
            .test_enable (test_mode),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            data_q <= ld_data;
            mask_q <= ld_mask;
        end

        assign entry_data[e] = data_q;
        assign entry_mask[e] = mask_q;
    end

endmodule
