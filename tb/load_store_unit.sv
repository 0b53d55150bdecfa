// ============================================================================
// load_store_unit.sv    Load returns and store credits for the testbench
// ============================================================================

`timescale 1ns/1ps

module load_store_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         live,
    input  logic         next_live,
    input  longint       cycle,
    input  int           pairs_taken,
    output logic         ld_valid,
    output logic [127:0] ld_data,
    output logic [3:0]   ld_warp,
    output logic [5:0]   ld_reg,
    output logic [3:0]   ld_mask,
    input  logic         ld_credit,
    input  logic         st_valid,
    output logic         st_credit
);

    localparam int DEPTH   = 8192;
    localparam int CREDITS = 4;

    // Returns in LDW order
    logic [131:0] returns [DEPTH];
    int           load_pair [DEPTH];
    logic [3:0]   load_warp [DEPTH];
    logic [5:0]   load_register [DEPTH];
    int           load_count = 0;
    int           next_load = 0;
    bit           running = 0;
    longint       pair_taken_cycle [DEPTH];
    int           pairs_seen = 0;

    // Load return timing: a return may go up to lead pairs ahead of its LDW,
    // then waits delay cycles, counted from its LDW's acceptance once taken
    int           lead_max = 0;
    int           delay_min = 0;
    int           delay_max = 2;
    int           gap_percent = 0;
    int           head_lead = 0;
    int           head_delay = 0;
    int           head_wait = 0;
    bit           head_drawn = 0;

    // Store credits: each store earns one after a delay
    int           store_delay_min = 1;
    int           store_delay_max = 3;
    bit           hold_credits = 0;
    longint       credit_due [$];

    bit           garbage = 0;

    // A return of the program, not noise, is on the link
    bit           returning = 0;

    int           load_credits = CREDITS;
    int           returns_sent = 0;
    longint       last_return_edge = 0;
    longint       last_credit_edge = 0;
    int           credits_back = 0;
    int           stores_seen = 0;
    int           stores_owed = 0;

    // Write bound of late loads
    bit           bound_active = 0;
    int           bound_loads = 0;
    int           bound_credits = 0;
    longint       bound_deadline [16];
    logic [1:0]   bound_bank [16];

    // ------------------------------------------------------------------------
    // Program, with returns and LDW tags filled in by the testbench
    // ------------------------------------------------------------------------

    function automatic void load(int count);
        load_count = count;
        next_load = 0;
        running = 0;
    endfunction

    function automatic void start();
        next_load = 0;
        pairs_seen = 0;
        head_drawn = 0;
        running = 1;
    endfunction

    function automatic void set_loads(int lead, int shortest, int longest, int gaps);
        lead_max = lead;
        delay_min = shortest;
        delay_max = longest;
        gap_percent = gaps;
    endfunction

    function automatic void set_stores(int shortest, int longest);
        store_delay_min = shortest;
        store_delay_max = longest;
    endfunction

    function automatic bit settled();
        return next_load >= load_count && load_credits == CREDITS && !ld_valid;
    endfunction

    function automatic void start_bound();
        bound_active = 1;
        bound_loads = 0;
        bound_credits = 0;
    endfunction

    function automatic int draw(int low, int high);
        return high > low ? low + int'($urandom % (high - low + 1)) : low;
    endfunction

    // ------------------------------------------------------------------------
    // Links
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        logic [127:0] noise;
        bit send;
        noise = {$urandom, $urandom, $urandom, $urandom};

        // Transfers at this edge
        if (live) begin
            while (pairs_seen < pairs_taken && pairs_seen < DEPTH) begin
                pair_taken_cycle[pairs_seen] = cycle - 1;
                pairs_seen++;
            end

            if (flufftail_tb.verbose && ld_valid)
                $display("%0t cycle %0d: load return w%0d r%0d mask %h data %032h", $realtime, cycle,
                         ld_warp, ld_reg, ld_mask, ld_data);
            if (flufftail_tb.verbose && (ld_credit || st_credit))
                $display("%0t cycle %0d: ld_credit %b st_credit %b", $realtime, cycle, ld_credit, st_credit);
            if (st_valid === 1'b1) begin
                stores_seen++;
                stores_owed++;
                if (stores_owed > CREDITS)
                    flufftail_tb.fail($sformatf("store %0d delivered with no store credit left", stores_seen));
                credit_due.push_back(cycle + draw(store_delay_min, store_delay_max));
            end
            if (st_credit)
                stores_owed--;

            if (ld_valid && bound_active && bound_loads < 16) begin
                int earlier;
                earlier = 0;
                for (int i = 0; i < bound_loads; i++)
                    if (bound_bank[i] == ld_reg[2:1])
                        earlier++;
                // ld_credit follows the bank write by up to two edges
                bound_bank[bound_loads] = ld_reg[2:1];
                bound_deadline[bound_loads] = cycle + 11 + earlier + 2;
                bound_loads++;
            end

            if (ld_credit === 1'b1) begin
                load_credits++;
                credits_back++;
                last_credit_edge = cycle;
                if (bound_active)
                    bound_credits++;
                if (load_credits > CREDITS)
                    flufftail_tb.fail("ld_credit pulse with no load return held by the block");
            end

            if (bound_active) begin
                int due;
                due = 0;
                for (int i = 0; i < bound_loads; i++)
                    if (bound_deadline[i] < cycle)
                        due++;
                if (bound_credits < due) begin
                    flufftail_tb.fail($sformatf("late load %0d not written within its bound", bound_credits));
                    bound_active = 0;
                end
            end
        end

        if (!rst_n) begin
            // The load-store unit shares rst_n: its program ends and nothing is owed
            running = 0;
            load_credits = CREDITS;
            stores_owed = 0;
            credit_due.delete();
            head_drawn = 0;
        end

        // Next load return
        send = 0;
        if (running && next_live && next_load < load_count && load_credits > 0) begin
            if (!head_drawn) begin
                head_lead = lead_max > 0 ? draw(0, lead_max) : 0;
                head_delay = draw(delay_min, delay_max);
                head_wait = 0;
                head_drawn = 1;
            end
            if (load_pair[next_load] < pairs_seen)
                send = cycle - pair_taken_cycle[load_pair[next_load]] >= head_delay;
            else if (pairs_seen + head_lead > load_pair[next_load])
                send = head_wait++ >= head_delay;
            if (send && gap_percent > 0 && ($urandom % 100) < gap_percent)
                send = 0;
        end

        returning <= send;
        if (send) begin
            ld_valid <= 1'b1;
            ld_mask  <= returns[next_load][131:128];
            ld_data  <= returns[next_load][127:0];
            ld_warp  <= load_warp[next_load];
            ld_reg   <= load_register[next_load];
            load_credits--;
            returns_sent++;
            last_return_edge = cycle + 1;
            next_load++;
            head_drawn = 0;
        end else begin
            ld_valid <= garbage && !next_live;
            ld_mask  <= noise[3:0];
            ld_data  <= {noise[63:0], noise[127:64]};
            ld_warp  <= noise[7:4];
            ld_reg   <= noise[13:8];
        end

        // Next store credit
        if (next_live && !hold_credits && credit_due.size() > 0 && credit_due[0] <= cycle) begin
            void'(credit_due.pop_front());
            st_credit <= 1'b1;
        end else begin
            st_credit <= garbage && !next_live && noise[20];
        end
    end

endmodule
