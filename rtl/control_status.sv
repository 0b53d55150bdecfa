// ============================================================================
// control_status.sv    Control, status and event counter registers
// ============================================================================

module control_status (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_mode,
    input  logic        write,
    input  logic [1:0]  address,
    input  logic [1:0]  write_data,
    output logic [31:0] read_data,
    input  logic        illegal_seen,
    input  logic [3:0]  fma_retired,
    input  logic        busy
);

    localparam logic [1:0] CONTROL   = 2'd0;
    localparam logic [1:0] STATUS    = 2'd1;
    localparam logic [1:0] CYCLES    = 2'd2;
    localparam logic [1:0] FMA_COUNT = 2'd3;

    // ========================================================================
    // Control and status
    // ========================================================================

    logic control_write;
    logic status_write;
    logic flag_clock;
    logic count_enable;
    logic illegal;

    assign control_write = write & (address == CONTROL);
    assign status_write = write & (address == STATUS);

    clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (write | illegal_seen | reset),
        .test_enable (test_mode),
        .gated_clk   (flag_clock)
    );

    // An illegal opcode issued at the edge of a clearing write keeps the bit set
    always_ff @(posedge flag_clock) begin
        if (reset) begin
            count_enable <= 1'b0;
            illegal <= 1'b0;
        end else begin
            if (control_write) begin
                count_enable <= write_data[0];
            end
            illegal <= illegal_seen | (illegal & ~(status_write & write_data[0]));
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    logic        clear;
    logic        cycle_clock;
    logic        fma_clock;
    logic [31:0] cycles;
    logic [31:0] fma_count;

    assign clear = control_write & write_data[1];

    clock_gate u_cycle_gate (
        .clk         (clk),
        .enable      (count_enable | clear | reset),
        .test_enable (test_mode),
        .gated_clk   (cycle_clock)
    );

    clock_gate u_fma_gate (
        .clk         (clk),
        .enable      ((count_enable & (fma_retired != 4'd0)) | clear | reset),
        .test_enable (test_mode),
        .gated_clk   (fma_clock)
    );

    always_ff @(posedge cycle_clock) begin
        if (reset | clear) begin
            cycles <= 32'd0;
        end else begin
            cycles <= cycles + 32'd1;
        end
    end

    always_ff @(posedge fma_clock) begin
        if (reset | clear) begin
            fma_count <= 32'd0;
        end else begin
            fma_count <= fma_count + {28'd0, fma_retired};
        end
    end

    // ========================================================================
    // Read
    // ========================================================================

    always_comb begin
        case (address)
            CONTROL:   read_data = {31'd0, count_enable};
            STATUS:    read_data = {30'd0, busy, illegal};
            CYCLES:    read_data = cycles;
            FMA_COUNT: read_data = fma_count;
        endcase
    end

endmodule
