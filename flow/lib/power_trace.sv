// ============================================================================
// power_trace.sv    Testbench wrapper that dumps one power window
// ============================================================================

`timescale 1ns/1ps

module power_trace;

    flufftail_tb bench ();

    // The run stops at the end of the window, so that the dump spans exactly
    // the measured interval.
    string dump_file;
    real   window_start;
    real   window_end;

    initial begin
        if ($value$plusargs("power_vcd=%s", dump_file)
            && $value$plusargs("power_start_ns=%f", window_start)
            && $value$plusargs("power_end_ns=%f", window_end)) begin
            $dumpfile(dump_file);
            #(window_start);
            $dumpvars(0, bench.dut);
            #(window_end - window_start);
            $display("POWER WINDOW %0.1f %0.1f", window_start, window_end);
            $finish;
        end
    end

endmodule
