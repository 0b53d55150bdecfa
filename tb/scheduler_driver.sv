// ============================================================================
// scheduler_driver.sv    Warp scheduler side of the pair link
// ============================================================================

`timescale 1ns/1ps

module scheduler_driver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        live,
    input  logic        next_live,
    input  longint      cycle,
    input  logic        sched_ready,
    output logic        sched_valid,
    output logic [91:0] sched_op,
    output int          taken
);

    localparam int DEPTH = 8192;

    logic [91:0] pairs [DEPTH];
    longint      taken_cycle [DEPTH];
    int          pair_count = 0;
    int          next_pair = 0;

    // Controls from the sequencer, changed between clock edges
    bit          running = 0;
    bit          hold = 0;
    bit          garbage = 0;
    int          offer_percent = 100;

    // ------------------------------------------------------------------------
    // Program, read into pairs by the testbench
    // ------------------------------------------------------------------------

    function automatic void load(int count);
        running = 0;
        pair_count = count;
    endfunction

    function automatic void start(int percent);
        next_pair = 0;
        taken = 0;
        offer_percent = percent;
        hold = 0;
        running = 1;
    endfunction

    function automatic bit done();
        return next_pair >= pair_count;
    endfunction

    // ------------------------------------------------------------------------
    // Link
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        logic [91:0] noise;
        noise = {$urandom, $urandom, $urandom};

        if (live && sched_valid && sched_ready) begin
            if (running && next_pair < pair_count && sched_op === pairs[next_pair]) begin
                taken_cycle[next_pair] = cycle;
                if (flufftail_tb.verbose)
                    $display("%0t cycle %0d: pair %0d taken %023h", $realtime, cycle, next_pair, sched_op);
                next_pair++;
            end else begin
                flufftail_tb.fail("a pair was taken that the scheduler did not offer");
            end
        end

        if (!rst_n)
            running = 0;

        if (running && next_live && !hold && next_pair < pair_count
                && ($urandom % 100) < offer_percent) begin
            sched_valid <= 1'b1;
            sched_op    <= pairs[next_pair];
        end else if (garbage && !next_live) begin
            sched_valid <= 1'b1;
            sched_op    <= noise;
        end else begin
            sched_valid <= 1'b0;
            sched_op    <= noise;
        end

        taken <= next_pair;
    end

endmodule
