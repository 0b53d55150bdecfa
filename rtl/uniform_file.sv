// ============================================================================
// uniform_file.sv    Uniform register macro with gated port clocks
// ============================================================================

module uniform_file (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [1:0]  write_half,
    input  logic [63:0] write_data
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
    fakeregfile_64x64 u_macro (
        .rclk      (read_clock),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clock),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({{32{write_half[1]}}, {32{write_half[0]}}})
    );

endmodule
