// ============================================================================
// fakeregfile_32x46.sv    Simulation model of the 32x46 queue macro
// ============================================================================

module fakeregfile_32x46 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [4:0]  raddr_in,
    output logic [45:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [4:0]  waddr_in,
    input  logic [45:0] wdata_in,
    input  logic [45:0] wmask_in
);

    logic [45:0] memory [32];
    logic        collision;

    // Masked write
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // A read of the word written at the same edge is undefined in the macro.
    // The model returns the inverted stored word so that any use of it shows.
    // Both gated clocks rise together, so the write pins still hold this edge's
    // write when the read is sampled.
    assign collision = wen_in && (waddr_in == raddr_in);

    // Registered read, held between reads
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= collision ? ~memory[raddr_in] : memory[raddr_in];
        end
    end

endmodule
