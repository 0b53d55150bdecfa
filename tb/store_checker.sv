// ============================================================================
// store_checker.sv    Store stream against the reference model
// ============================================================================

`timescale 1ns/1ps

module store_checker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         live,
    input  longint       cycle,
    input  logic         st_valid,
    input  logic [127:0] st_data
);

    localparam int DEPTH = 8192;

    logic [127:0] expected [DEPTH];
    int           store_count = 0;
    int           received = 0;
    bit           armed = 0;
    bit           stored = 0;
    logic [127:0] last_data;
    longint       first_store_cycle = 0;

    // What the first stores of a program hold, named in a failure
    string        labels [$];

    function automatic void load(int count);
        labels.delete();
        store_count = count;
        received = 0;
        armed = 0;
    endfunction

    // Stores of an earlier program or of a reset's grace cycles are not judged
    function automatic void start();
        received = 0;
        armed = 1;
    endfunction

    function automatic bit complete();
        return received >= store_count;
    endfunction

    // Store data holds between stores. A store already launched when a core
    // reset begins may still load it without st_valid, so after a core reset
    // it is judged again only from the next store. A change is reported once.
    always @(negedge rst_n)
        stored = 0;

    always @(posedge clk) begin
        if (live && st_valid === 1'b0 && stored && st_data !== last_data) begin
            flufftail_tb.fail($sformatf("st_data changed to %032h with no store, last store %032h", st_data, last_data));
            last_data = st_data;
        end
        if (live && st_valid === 1'b1) begin
            stored = 1;
            last_data = st_data;
        end
    end

    always @(posedge clk) begin
        if (flufftail_tb.verbose && live && st_valid)
            $display("%0t cycle %0d: store %032h", $realtime, cycle, st_data);
        if (live && st_valid !== 1'b0) begin
            if (st_valid !== 1'b1) begin
                flufftail_tb.fail("st_valid is unknown");
            end else if (!armed) begin
                flufftail_tb.fail($sformatf("store %032h with no STW", st_data));
            end else if (received >= store_count) begin
                flufftail_tb.fail($sformatf("store %032h beyond the program's %0d STW", st_data, store_count));
            end else begin
                if (received == 0)
                    first_store_cycle = cycle;
                if (st_data !== expected[received])
                    flufftail_tb.fail($sformatf("%s store %0d%s is %032h, expected %032h", flufftail_tb.program_name,
                                                received, received < labels.size() ? {" (", labels[received], ")"} : "",
                                                st_data, expected[received]));
                received++;
            end
        end
    end

endmodule
