// ============================================================================
// reset_sync.sv    Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset
);

    logic first_stage_n;

    // The kit flop has only QN. The first stage is cleared (QN low) in reset
    // and loads 1 through QN afterwards, the second is preset (QN high) in
    // reset and inverts the first, so its QN is the active-high reset.
    DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK    (clk),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (reset_n),
        .QN     (first_stage_n)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK    (clk),
        .D      (first_stage_n),
        .RESETN (reset_n),
        .SETN   (1'b1),
        .QN     (reset)
    );

endmodule
