// ============================================================================
// issue_reuse_tags.sv    Reuse cache tags of the six operand slots
// ============================================================================

module issue_reuse_tags #(
    parameter int ENTRIES = 2,
    localparam int INDEX = (ENTRIES > 2) ? 2 : 1
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        test_mode,
    // operand slots s0a s0b s0c s1a s1b s1c of the head pair
    input  logic [5:0]                  lookup_valid,
    input  logic [5:0][3:0]             lookup_warp,
    input  logic [5:0][5:0]             lookup_register,
    input  logic [5:0]                  mark,
    output logic [5:0]                  hit,
    output logic [5:0][INDEX-1:0]       hit_entry,
    output logic [5:0]                  allocate,
    output logic [5:0][INDEX-1:0]       allocate_entry,
    // a pair waits in the head register, and the operations entering
    input  logic                        candidate,
    input  logic [1:0]                  enter,
    input  logic [1:0]                  destination_valid,
    input  logic [1:0][3:0]             destination_warp,
    input  logic [1:0][5:0]             destination_register
);

    logic [1:0][9:0] destination_tag;

    assign destination_tag[0] = {destination_warp[0], destination_register[0]};
    assign destination_tag[1] = {destination_warp[1], destination_register[1]};

    for (genvar j = 0; j < 6; j++) begin : g_slot
        localparam int S = j / 3;

        logic                          slot_clock;
        logic                          valid_clock;
        logic [ENTRIES-1:0]            valid;
        logic [ENTRIES-1:0][9:0]       tag;
        logic [ENTRIES-1:0][INDEX-1:0] rank;
        logic [ENTRIES-1:0]            valid_next;
        logic [ENTRIES-1:0][9:0]       tag_next;
        logic [ENTRIES-1:0][INDEX-1:0] rank_next;
        logic [ENTRIES-1:0]            match;
        logic [ENTRIES-1:0]            invalidated;
        logic [9:0]                    lookup_tag;
        logic [INDEX-1:0]              found_entry;
        logic [INDEX-1:0]              victim;
        logic [INDEX-1:0]              touch_entry;
        logic [INDEX-1:0]              touch_rank;
        logic                          touch;
        logic                          filling;

        assign lookup_tag = {lookup_warp[j], lookup_register[j]};

        // ====================================================================
        // Lookup
        // ====================================================================

        for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
            assign match[e] = lookup_valid[j] & valid[e] & (tag[e] == lookup_tag);

            // An entry of a register that the entering pair writes is dropped
            assign invalidated[e] = valid[e]
                                  & ((enter[0] & destination_valid[0] & (tag[e] == destination_tag[0]))
                                     | (enter[1] & destination_valid[1] & (tag[e] == destination_tag[1])));
        end

        always_comb begin
            found_entry = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                if (match[e]) begin
                    found_entry = INDEX'(e);
                end
            end
        end

        // Victim: the first invalid entry, else the least recently used one
        always_comb begin
            victim = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                if (rank[e] == INDEX'(ENTRIES - 1)) begin
                    victim = INDEX'(e);
                end
            end
            for (int e = ENTRIES - 1; e >= 0; e--) begin
                if (!valid[e]) begin
                    victim = INDEX'(e);
                end
            end
        end

        assign hit[j] = |match;
        assign hit_entry[j] = found_entry;
        assign allocate[j] = mark[j] & ~hit[j];
        assign allocate_entry[j] = victim;

        // ====================================================================
        // Update when the pair enters the issue register
        // ====================================================================

        assign touch = enter[S] & (hit[j] | allocate[j]);
        assign filling = touch & allocate[j];
        assign touch_entry = hit[j] ? found_entry : victim;
        assign touch_rank = rank[touch_entry];

        always_comb begin
            for (int e = 0; e < ENTRIES; e++) begin
                tag_next[e] = tag[e];
                valid_next[e] = valid[e] & ~invalidated[e];
                rank_next[e] = rank[e];

                if (filling && touch_entry == INDEX'(e)) begin
                    tag_next[e] = lookup_tag;
                    valid_next[e] = 1'b1;
                end

                // Use order, 0 is the most recent
                if (touch) begin
                    if (touch_entry == INDEX'(e)) begin
                        rank_next[e] = '0;
                    end else if (rank[e] < touch_rank) begin
                        rank_next[e] = rank[e] + 1'b1;
                    end
                end

                if (reset) begin
                    valid_next[e] = 1'b0;
                    rank_next[e] = INDEX'(e);
                end
            end
        end

        // Both gates are enabled from the head pair itself rather than the
        // issue decision, because the decision arrives late in the cycle.
        // Tags and ranks change only on a hit or an entry, while valid bits
        // also clear when the pair writes a cached register.
        clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | (candidate & (hit[j] | mark[j]))),
            .test_enable (test_mode),
            .gated_clk   (slot_clock)
        );

        clock_gate u_valid_gate (
            .clk         (clk),
            .enable      (reset | (candidate & (mark[j] | (|valid & |destination_valid)))),
            .test_enable (test_mode),
            .gated_clk   (valid_clock)
        );

        always_ff @(posedge slot_clock) begin
            tag <= tag_next;
            rank <= rank_next;
        end

        always_ff @(posedge valid_clock) begin
            valid <= valid_next;
        end
    end

endmodule
