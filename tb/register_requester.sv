// ============================================================================
// register_requester.sv    Four-phase requester of the register port
// ============================================================================

`timescale 1ns/1ps

module register_requester (
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        live,
    input  logic        next_live,
    input  longint      core_cycle,
    output logic        reg_req,
    output logic        reg_we,
    output logic [7:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata
);

    // Edges after the one that samples reg_ack high before reg_req falls
    int          response_edges = -1;   // -1 draws 0 to 2 for each access
    bit          drop_on_edge = 0;      // in reset, drop reg_req at the next edge, not at once
    int          timeout_edges = 400;

    // Transfer state seen by the monitor
    bit          requesting = 0;
    int          acks_this_request = 0;
    longint      request_cycle = 0;
    longint      ack_cycle = 0;
    int          accesses = 0;
    bit          timed_out = 0;

    logic        ack_before = 1'b0;
    logic [31:0] rdata_before = '0;
    bit          rdata_defined = 0;
    bit          read_pending = 0;

    initial begin
        reg_req   = 1'b0;
        reg_we    = 1'b0;
        reg_addr  = '0;
        reg_wdata = '0;
    end

    // The requester shares rst_reg_n: reg_req drops at once, or as a register
    // cleared at the first edge in reset
    always @(negedge rst_reg_n) begin
        if (drop_on_edge) begin
            @(posedge clk_reg);
            @(negedge clk_reg);
        end
        reg_req = 1'b0;
    end

    // ------------------------------------------------------------------------
    // One access
    // ------------------------------------------------------------------------

    // Signals are sampled at rising edges and driven at the falling edge after,
    // which the block sees as a register loaded at the rising edge. done is 0
    // when rst_reg_n ended the access.
    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit done);
        int response;
        bit kept;
        done = 0;
        rdata = '0;

        do
            @(posedge clk_reg);
        while (!(next_live && reg_ack === 1'b0));

        @(negedge clk_reg);
        if (!rst_reg_n) begin
            abandon();
            return;
        end
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = wdata;
        requesting = 1;
        acks_this_request = 0;
        read_pending = !write;
        request_cycle = core_cycle;

        await_ack(1'b1, $sformatf("no acknowledge for %s of address %0d", write ? "write" : "read", address),
                  kept);
        if (!kept)
            return;
        rdata = reg_rdata;
        ack_cycle = core_cycle;
        if (flufftail_tb.verbose)
            $display("%0t: register %s address %0d data %08h", $realtime, write ? "write" : "read", address,
                     write ? wdata : rdata);

        response = response_edges >= 0 ? response_edges : int'($urandom % 3);
        repeat (response)
            @(posedge clk_reg);
        @(negedge clk_reg);
        if (!rst_reg_n) begin
            abandon();
            return;
        end
        reg_req   = 1'b0;
        reg_we    = $urandom;
        reg_addr  = $urandom;
        reg_wdata = $urandom;

        await_ack(1'b0, $sformatf("reg_ack stays high after the access of address %0d", address), kept);
        if (!kept)
            return;
        requesting = 0;
        accesses++;
        done = 1;
    endtask

    // Waits for reg_ack at the given level; an access ended by rst_reg_n or
    // the time-out is abandoned
    task automatic await_ack(input logic level, input string complaint, output bit kept);
        int edges;
        kept = 0;
        edges = 0;
        do begin
            @(posedge clk_reg);
            if (!rst_reg_n) begin
                abandon();
                return;
            end
            if (++edges > timeout_edges) begin
                flufftail_tb.fail(complaint);
                timed_out = 1;
                abandon();
                return;
            end
        end while (reg_ack !== level);
        kept = 1;
    endtask

    task automatic abandon();
        if (reg_req) begin
            @(negedge clk_reg);
            reg_req = 1'b0;
        end
        requesting = 0;
        read_pending = 0;
    endtask

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    always @(posedge clk_reg) begin
        if (live) begin
            if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
                acks_this_request++;
                if (!requesting)
                    flufftail_tb.fail("reg_ack rose with no request");
                else if (!reg_req || acks_this_request > 1)
                    flufftail_tb.fail("second acknowledge for one request");
                if (read_pending) begin
                    rdata_before = reg_rdata;
                    rdata_defined = 1;
                    read_pending = 0;
                end
            end
            if (reg_ack === 1'b0 && ack_before === 1'b1 && reg_req)
                flufftail_tb.fail("reg_ack fell while reg_req was high");
            if (rdata_defined && reg_rdata !== rdata_before)
                flufftail_tb.fail($sformatf("reg_rdata changed to %08h outside a read acknowledge", reg_rdata));
            ack_before = reg_ack;
        end else begin
            rdata_defined = 0;
            ack_before = 1'b0;
        end
    end

endmodule
