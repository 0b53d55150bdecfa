// ============================================================================
// fma_lane.sv    Lane partition with banks, operand collector and pipes
// ============================================================================

module fma_lane #(
    parameter int REUSE_ENTRIES = flufftail_pkg::REUSE_ENTRIES
) (
    input  logic                       clk,
    input  logic                       lane_reset,
    input  logic                       lane_enable,
    input  logic                       test_mode,
    input  logic                       scan_enable,
    input  logic [3:0]                 scan_in,
    output logic [3:0]                 scan_out,
    input  logic [3:0]                 read_enable,
    input  logic [27:0]                read_address,
    input  logic [5:0]                 operand_load,
    input  logic [29:0]                operand_source,
    input  logic [6*REUSE_ENTRIES-1:0] reuse_load,
    input  logic [63:0]                uniform_data,
    input  logic [1:0]                 launch,
    input  logic [15:0]                launch_control,
    input  logic [3:0]                 write_enable,
    input  logic [27:0]                write_address,
    input  logic [7:0]                 write_half,
    input  logic [23:0]                write_source,
    input  logic [1:0]                 load_entry,
    input  logic                       ld_valid,
    input  logic [31:0]                ld_data,
    input  logic                       ld_mask,
    output logic [31:0]                st_data
);

    // ========================================================================
    // Block clock and reset
    // ========================================================================

    logic block_clock;
    logic reset;

    clock_gate u_block_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (test_mode),
        .gated_clk   (block_clock)
    );

    always_ff @(posedge block_clock) begin
        reset <= lane_reset;
    end

    // Each pipe side, its five stage gates and the operand and reuse gates of
    // its three slots, has a gate of its own beside the block gate, open while
    // the lane is enabled and any gate on that side is, so that the tree down
    // to those gates stops while that pipe is idle
    logic [1:0] pipe_active;
    logic [1:0] slot_active;
    logic [1:0] side_clock;

    for (genvar p = 0; p < 2; p++) begin : g_side
        clock_gate u_side_gate (
            .clk         (clk),
            .enable      (lane_enable & (pipe_active[p] | slot_active[p])),
            .test_enable (test_mode),
            .gated_clk   (side_clock[p])
        );
    end

    // Scan chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0] scan_unused;
    assign scan_unused = {scan_enable, scan_in};
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = '0;

    // ========================================================================
    // Register banks
    // ========================================================================

    logic [3:0][63:0] bank_data;
    logic [3:0]       bank_write_enable;
    logic [27:0]      bank_write_address;
    logic [7:0]       bank_write_half;
    logic [3:0][63:0] bank_write_data;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        bank_ram u_bank (
            .clk           (block_clock),
            .test_mode     (test_mode),
            .read_enable   (read_enable[b]),
            .read_address  (read_address[7*b +: 7]),
            .read_data     (bank_data[b]),
            .write_enable  (bank_write_enable[b]),
            .write_address (bank_write_address[7*b +: 7]),
            .write_half    (bank_write_half[2*b +: 2]),
            .write_data    (bank_write_data[b])
        );
    end

    // ========================================================================
    // Operand collection
    // ========================================================================

    logic [5:0][31:0] operand;
    logic [1:0][31:0] result;
    logic [1:0][31:0] result_copy;

    operand_collector #(
        .REUSE_ENTRIES (REUSE_ENTRIES)
    ) u_collector (
        .clk            (block_clock),
        .side_clock     (side_clock),
        .reset          (reset),
        .test_mode      (test_mode),
        .operand_load   (operand_load),
        .operand_source (operand_source),
        .reuse_load     (reuse_load),
        .bank_data      (bank_data),
        .uniform_data   (uniform_data),
        .result         (result),
        .result_copy    (result_copy),
        .operand        (operand),
        .side_active    (slot_active)
    );

    // ========================================================================
    // Launch controls
    // ========================================================================

    logic [1:0]      launch_q;
    logic [1:0]      store_q;
    logic            control_clock;
    logic [1:0][6:0] control_q;

    always_ff @(posedge block_clock) begin
        if (reset) begin
            launch_q <= '0;
            store_q <= '0;
        end else begin
            launch_q <= launch;
            store_q <= {launch_control[15], launch_control[7]};
        end
    end

    clock_gate u_control_gate (
        .clk         (block_clock),
        .enable      (|launch),
        .test_enable (test_mode),
        .gated_clk   (control_clock)
    );

    always_ff @(posedge control_clock) begin
        control_q[0] <= launch_control[6:0];
        control_q[1] <= launch_control[14:8];
    end

    // ========================================================================
    // FMA pipes and write-stage copies
    // ========================================================================

    logic [1:0] result_valid;

    for (genvar p = 0; p < 2; p++) begin : g_pipe
        logic        copy_clock;
        logic [31:0] copy_q;

        fma_pipe u_pipe (
            .clk            (block_clock),
            .gate_clk       (side_clock[p]),
            .reset          (reset),
            .test_enable    (test_mode),
            .launch         (launch_q[p]),
            .operand_a      (operand[3*p]),
            .operand_b      (operand[3*p+1]),
            .operand_c      (operand[3*p+2]),
            .negate_product (control_q[p][1]),
            .negate_addend  (control_q[p][2]),
            .absolute       (control_q[p][5:3]),
            .saturate       (control_q[p][6]),
            .move           (control_q[p][0]),
            .result         (result[p]),
            .result_valid   (result_valid[p]),
            .active         (pipe_active[p])
        );

        clock_gate u_copy_gate (
            .clk         (block_clock),
            .enable      (result_valid[p]),
            .test_enable (test_mode),
            .gated_clk   (copy_clock)
        );

        always_ff @(posedge copy_clock) begin
            copy_q <= result[p];
        end

        assign result_copy[p] = copy_q;
    end

    // ========================================================================
    // Store register
    // ========================================================================

    logic store_clock;

    clock_gate u_store_gate (
        .clk         (block_clock),
        .enable      (|store_q),
        .test_enable (test_mode),
        .gated_clk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
        st_data <= store_q[1] ? operand[5] : operand[2];
    end

    // ========================================================================
    // Load buffer and bank writes
    // ========================================================================

    logic [3:0][31:0] load_data;
    logic [3:0]       load_mask;

    // Load entries run ahead of the block gate, because a return can arrive
    // while the lane is idle.
    load_buffer u_load_buffer (
        .clk        (clk),
        .test_mode  (test_mode),
        .load_entry (load_entry),
        .ld_valid   (ld_valid),
        .ld_data    (ld_data),
        .ld_mask    (ld_mask),
        .entry_data (load_data),
        .entry_mask (load_mask)
    );

    lane_write_port u_write_port (
        .clk                (block_clock),
        .reset              (reset),
        .test_mode          (test_mode),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .write_half         (write_half),
        .write_source       (write_source),
        .result             (result),
        .load_data          (load_data),
        .load_mask          (load_mask),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_write_half    (bank_write_half),
        .bank_write_data    (bank_write_data)
    );

endmodule
