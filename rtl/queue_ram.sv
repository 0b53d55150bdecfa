// ============================================================================
// queue_ram.sv    Operation queue macro with gated port clocks
// ============================================================================

module queue_ram (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        read_enable,
    input  logic [4:0]  read_address,
    output logic [45:0] read_data,
    input  logic        write_enable,
    input  logic [4:0]  write_address,
    input  logic [45:0] write_data
);

    logic read_clock;
    logic write_clock;

    // Port clocks
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_mode),
        .gated_clk   (read_clock)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_mode),
        .gated_clk   (write_clock)
    );

    // Macro
    fakeregfile_32x46 u_macro (
        .rclk      (read_clock),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clock),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({46{1'b1}})
    );

endmodule
