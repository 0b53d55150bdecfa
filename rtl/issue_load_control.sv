// ============================================================================
// issue_load_control.sv    Load buffer tags, return matching and write slots
// ============================================================================

module issue_load_control (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 test_mode,
    // load return link
    input  logic                 ld_valid,
    input  logic [3:0]           ld_warp,
    input  logic [5:0]           ld_reg,
    output logic [1:0]           load_entry,
    output logic                 ld_credit,
    // LDW operations at age 5 and banks that a pipe writes at T+8
    input  logic [1:0]           ldw_age5,
    input  logic [3:0]           pipe_busy,
    // load writes at edge X, decided at X-3
    output logic [3:0][1:0]      write,
    output logic [3:0][1:0][1:0] write_entry,
    output logic [3:0][6:0]      write_word,
    // scoreboard release of the loads written at X, from X-2
    output logic [3:0][1:0]      release_half,
    output logic [3:0][3:0]      release_warp,
    output logic [3:0][2:0]      release_row,
    // late loads waiting per bank
    output logic [3:0]           waiting,
    output logic                 candidate,
    output logic                 active
);

    // Entry states: early waits for its LDW to reach age 5, late waits for
    // a bank edge without a pipe write, and scheduled waits for its write.
    logic [3:0]           entry_valid;
    logic [3:0]           entry_early;
    logic [3:0]           entry_late;
    logic [3:0][3:0]      entry_warp;
    logic [3:0][1:0]      entry_bank;
    logic [3:0][2:0]      entry_row;
    logic [3:0]           entry_half;
    logic [3:0][1:0]      early_rank;
    logic [3:0][3:0]      older;
    logic [3:0][3:0]      older_next;
    logic [3:0]           scheduled_x2;
    logic [3:0]           scheduled_x1;
    logic [10:0]          owed;
    logic [2:0]           credit_owed;

    logic [3:0]           arrival;
    logic [1:0]           matched;
    logic [1:0][1:0]      match_entry;
    logic [1:0]           unmatched_count;
    logic [10:0]          owed_total;
    logic                 arrival_late;
    logic [3:0]           own_busy;
    logic [3:0]           own_scheduled;
    logic [3:0]           late_scheduled;
    logic [3:0]           scheduled;
    logic [3:0]           free_now;
    logic [3:0]           free_after;
    logic [2:0]           credit_total;

    // Returns come in LDW order. An LDW that reached age 5 without its return
    // is owed one, and the next return is then late.
    assign unmatched_count = {1'b0, ldw_age5[0] & ~matched[0]} + {1'b0, ldw_age5[1] & ~matched[1]};
    assign owed_total = owed + {9'd0, unmatched_count};
    assign arrival_late = owed_total != 11'd0;

    // ========================================================================
    // Entries
    // ========================================================================

    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic       state_clock;
        logic       tag_clock;
        logic       valid;
        logic       early;
        logic       late;
        logic [3:0] warp;
        logic [5:0] tag_register;
        logic [1:0] bank;
        logic [3:0] older_column;
        logic [1:0] rank;
        logic       oldest_late;

        assign arrival[e] = ld_valid & ~reset & (load_entry == 2'(e));

        clock_gate u_state_gate (
            .clk         (clk),
            .enable      (reset | arrival[e] | scheduled[e] | scheduled_x1[e]),
            .test_enable (test_mode),
            .gated_clk   (state_clock)
        );

        always_ff @(posedge state_clock) begin
            if (reset) begin
                valid <= 1'b0;
                early <= 1'b0;
                late <= 1'b0;
            end else if (arrival[e]) begin
                valid <= 1'b1;
                early <= ~arrival_late;
                late <= arrival_late;
            end else begin
                valid <= valid & ~scheduled_x1[e];
                early <= early & ~scheduled[e];
                late <= late & ~scheduled[e];
            end
        end

        clock_gate u_tag_gate (
            .clk         (clk),
            .enable      (arrival[e]),
            .test_enable (test_mode),
            .gated_clk   (tag_clock)
        );

        always_ff @(posedge tag_clock) begin
            warp <= ld_warp;
            tag_register <= ld_reg;
        end

        assign entry_valid[e] = valid;
        assign entry_early[e] = early;
        assign entry_late[e] = late;
        assign entry_warp[e] = warp;
        assign bank = tag_register[2:1];
        assign entry_bank[e] = bank;
        assign entry_row[e] = tag_register[5:3];
        assign entry_half[e] = tag_register[0];

        // Age order: older[i][e] is set when entry i arrived before entry e
        for (genvar i = 0; i < 4; i++) begin : g_order
            assign older_column[i] = older[i][e];
            if (i == e) begin : g_self
                assign older_next[i][e] = 1'b0;
            end else begin : g_other
                assign older_next[i][e] = arrival[e] ? entry_valid[i] & ~scheduled_x1[i]
                                        : arrival[i] ? 1'b0
                                        : older[i][e];
            end
        end

        always_comb begin
            rank = '0;
            oldest_late = late & ~pipe_busy[bank] & ~own_busy[bank];
            for (int i = 0; i < 4; i++) begin
                rank = rank + {1'b0, entry_early[i] & older_column[i]};
                if (entry_late[i] && older_column[i] && entry_bank[i] == bank) begin
                    oldest_late = 1'b0;
                end
            end
        end

        assign early_rank[e] = rank;

        // Late loads take banks without a write, the oldest first
        assign late_scheduled[e] = oldest_late;
    end

    logic order_clock;

    clock_gate u_order_gate (
        .clk         (clk),
        .enable      (reset | |arrival),
        .test_enable (test_mode),
        .gated_clk   (order_clock)
    );

    always_ff @(posedge order_clock) begin
        if (reset) begin
            older <= '0;
        end else begin
            older <= older_next;
        end
    end

    // ========================================================================
    // Own write slot T+8 of an LDW at age 5
    // ========================================================================

    // Slot 0's LDW takes the oldest early entry and slot 1's the next one
    always_comb begin
        matched = '0;
        match_entry = '0;
        for (int e = 0; e < 4; e++) begin
            if (entry_early[e] && early_rank[e] == 2'd0) begin
                matched[0] = ldw_age5[0];
                match_entry[0] = 2'(e);
            end
        end
        for (int e = 0; e < 4; e++) begin
            if (entry_early[e] && early_rank[e] == {1'b0, ldw_age5[0]}) begin
                matched[1] = ldw_age5[1];
                match_entry[1] = 2'(e);
            end
        end
    end

    always_comb begin
        own_scheduled = '0;
        own_busy = '0;
        if (matched[0]) begin
            own_scheduled[match_entry[0]] = 1'b1;
            own_busy[entry_bank[match_entry[0]]] = 1'b1;
        end
        if (matched[1]) begin
            own_scheduled[match_entry[1]] = 1'b1;
            own_busy[entry_bank[match_entry[1]]] = 1'b1;
        end
    end

    assign scheduled = own_scheduled | late_scheduled;

    // ========================================================================
    // Load writes at X, and scoreboard release at X-1
    // ========================================================================

    // The two LDWs of one pair can fill both halves of one word
    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [1:0]      half_write;
        logic [1:0][1:0] half_entry;
        logic [6:0]      word;
        logic [1:0]      half_release;
        logic [3:0]      release_warp_bank;
        logic [2:0]      release_row_bank;
        logic            late_here;

        always_comb begin
            half_write = '0;
            half_entry = '0;
            word = '0;
            half_release = '0;
            release_warp_bank = '0;
            release_row_bank = '0;
            late_here = 1'b0;
            for (int e = 0; e < 4; e++) begin
                if (entry_bank[e] == 2'(b)) begin
                    if (scheduled[e]) begin
                        half_write[entry_half[e]] = 1'b1;
                        half_entry[entry_half[e]] = 2'(e);
                        word = {entry_warp[e], entry_row[e]};
                    end
                    if (scheduled_x2[e]) begin
                        half_release[entry_half[e]] = 1'b1;
                        release_warp_bank = entry_warp[e];
                        release_row_bank = entry_row[e];
                    end
                    late_here = late_here | entry_late[e];
                end
            end
        end

        assign write[b] = half_write;
        assign write_entry[b] = half_entry;
        assign write_word[b] = word;
        assign release_half[b] = half_release;
        assign release_warp[b] = release_warp_bank;
        assign release_row[b] = release_row_bank;
        assign waiting[b] = late_here;
    end

    // ========================================================================
    // Write schedule, return count and credits
    // ========================================================================

    logic schedule_clock;

    clock_gate u_schedule_gate (
        .clk         (clk),
        .enable      (reset | |scheduled | |scheduled_x2 | |scheduled_x1),
        .test_enable (test_mode),
        .gated_clk   (schedule_clock)
    );

    always_ff @(posedge schedule_clock) begin
        if (reset) begin
            scheduled_x2 <= '0;
            scheduled_x1 <= '0;
        end else begin
            scheduled_x2 <= scheduled;
            scheduled_x1 <= scheduled_x2;
        end
    end

    logic owed_clock;

    clock_gate u_owed_gate (
        .clk         (clk),
        .enable      (reset | |ldw_age5 | |arrival),
        .test_enable (test_mode),
        .gated_clk   (owed_clock)
    );

    always_ff @(posedge owed_clock) begin
        if (reset) begin
            owed <= '0;
        end else begin
            owed <= owed_total - {10'd0, |arrival & arrival_late};
        end
    end

    // Several entries can be written at one edge, and ld_credit returns them
    // one per cycle.
    assign credit_total = credit_owed + 3'(scheduled_x1[0]) + 3'(scheduled_x1[1]) + 3'(scheduled_x1[2]) + 3'(scheduled_x1[3]);

    always_ff @(posedge clk) begin
        if (reset) begin
            credit_owed <= '0;
            ld_credit <= 1'b0;
        end else begin
            credit_owed <= credit_total - 3'(credit_total != 3'd0);
            ld_credit <= credit_total != 3'd0;
        end
    end

    // Next entry: the return at this edge takes load_entry, so the next one
    // needs another entry already at the following edge.
    assign free_now = ~entry_valid | scheduled_x1;
    assign free_after = free_now & ~(4'b0001 << load_entry);

    function automatic logic [1:0] first_free(input logic [3:0] free);
        first_free = 2'd0;
        for (int e = 3; e >= 0; e--) begin
            if (free[e]) begin
                first_free = 2'(e);
            end
        end
    endfunction

    always_ff @(posedge clk) begin
        if (reset) begin
            load_entry <= '0;
        end else if (ld_valid) begin
            load_entry <= first_free(free_after);
        end else begin
            load_entry <= first_free(free_now);
        end
    end

    // A load write can be decided in this cycle
    assign candidate = |ldw_age5 | |entry_late;

    assign active = |entry_valid;

endmodule
