// ============================================================================
// fakeregfile_128x64.sv    Simulation model of the 128x64 bank macro
// ============================================================================

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [128];
    logic        collision;

    // Masked write
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // The macro's read of a word written at the same edge is undefined. The
    // model returns the inverted stored word, so that any use of it shows.
    // The clocks rise together, so the write pins still hold this edge's write.
    assign collision = wen_in && (waddr_in == raddr_in);

    // Registered read
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= collision ? ~memory[raddr_in] : memory[raddr_in];
        end
    end

endmodule
