// ============================================================================
// reset_window.sv    Reset and release edges of one clock domain
// ============================================================================

`timescale 1ns/1ps

// Edges are counted before the current one. Transfers are taken from
// first_edge after release, and outputs are judged low from settle_edges
// into the reset until then.
module reset_window (
    input  logic clk,
    input  logic reset_n,
    input  int   first_edge,
    input  int   settle_edges,
    output logic live,
    output logic next_live,
    output logic quiet,
    output int   release_edges
);

    int reset_edges = 0;

    initial
        release_edges = 0;

    always @(posedge clk) begin
        if (!reset_n) begin
            reset_edges   <= release_edges != 0 ? 1 : reset_edges + 1;
            release_edges <= 0;
        end else if (release_edges < 1000000) begin
            release_edges <= release_edges + 1;
        end
    end

    assign live      = reset_n && release_edges >= first_edge - 1;
    assign next_live = reset_n && release_edges >= first_edge - 2;
    assign quiet     = reset_edges >= settle_edges &&
                       (!reset_n ? release_edges == 0 : release_edges < first_edge - 1);

endmodule
