// ============================================================================
// scan_shift_tb.sv    Shift test of every scan chain in a netlist
// ============================================================================

`timescale 1ns/1ps

// The chains, the held ports and the netlist instance come from
// scan_chains.svh, which scripts/scan_shift.py writes from the chain order
// that stitching reported. Every flop inverts, so a chain's bit j is held
// inverted at even j.
module scan_shift_tb;

    logic shift_clock = 1'b0;

    `include "scan_chains.svh"

    localparam int EDGES = 2 * LONGEST;

    // 100 MHz shift clock
    always #5 shift_clock = ~shift_clock;

    logic [CHAINS-1:0]  stimulus;
    logic [LONGEST-1:0] model [CHAINS];
    logic [31:0]        lfsr [CHAINS];
    logic [LONGEST-1:0] inverted;
    int                 edges;
    int                 state_errors [CHAINS];
    int                 output_errors [CHAINS];
    int                 first_edge [CHAINS];
    int                 first_flop [CHAINS];

    // Stimulus to the scan inputs
    always @* begin
        scan_in = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain_in(chain)] = stimulus[chain];
        end
    end

    // Reference shift registers
    always @(posedge shift_clock) begin
        edges <= edges + 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            model[chain] <= {model[chain][LONGEST-2:0], stimulus[chain]};
            lfsr[chain]  <= {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        end
    end

    // A pseudo-random pattern fills the chain and is checked in place, then a
    // one walks through in zeros and flushes it
    function automatic logic pattern(int chain, int edge_count);
        if (edge_count < LONGEST) begin
            return lfsr[chain][0];
        end
        return edge_count == LONGEST;
    endfunction

    // Flop states and scan output against the reference, once the chain is full
    task automatic check(int chain);
        int                 length;
        logic [LONGEST-1:0] valid;
        logic               expected;

        length = chain_length(chain);
        valid = {LONGEST{1'b1}} >> (LONGEST - length);
        expected = model[chain][length-1] ^ length[0];
        if (((state[chain] ^ inverted) & valid) !== (model[chain] & valid)) begin
            if (state_errors[chain] == 0) begin
                first_edge[chain] = edges;
                for (int flop = length - 1; flop >= 0; flop--) begin
                    if ((state[chain][flop] ^ inverted[flop]) !== model[chain][flop]) begin
                        first_flop[chain] = flop;
                    end
                end
            end
            state_errors[chain]++;
        end
        if (scan_out[chain_out(chain)] !== expected) begin
            output_errors[chain]++;
        end
    endtask

    initial begin
        edges = 0;
        for (int flop = 0; flop < LONGEST; flop++) begin
            inverted[flop] = flop % 2 == 0;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            model[chain] = '0;
            lfsr[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
            state_errors[chain] = 0;
            output_errors[chain] = 0;
            first_edge[chain] = -1;
            first_flop[chain] = -1;
            stimulus[chain] = pattern(chain, 0);
        end

        repeat (EDGES) begin
            @(negedge shift_clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edges >= chain_length(chain)) begin
                    check(chain);
                end
                stimulus[chain] = pattern(chain, edges);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("CHAIN %0d length %0d checked %0d state_errors %0d output_errors %0d first_edge %0d first_flop %0d",
                     chain, chain_length(chain), EDGES - chain_length(chain) + 1, state_errors[chain],
                     output_errors[chain], first_edge[chain], first_flop[chain]);
        end
        $display("SHIFT DONE %0d edges", edges);
        $finish;
    end

endmodule
