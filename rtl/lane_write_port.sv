// ============================================================================
// lane_write_port.sv    Bank write controls and write data select
// ============================================================================

module lane_write_port (
    input  logic             clk,
    input  logic             reset,
    input  logic             test_mode,
    input  logic [3:0]       write_enable,
    input  logic [27:0]      write_address,
    input  logic [7:0]       write_half,
    input  logic [23:0]      write_source,
    input  logic [1:0][31:0] result,
    input  logic [3:0][31:0] load_data,
    input  logic [3:0]       load_mask,
    output logic [3:0]       bank_write_enable,
    output logic [27:0]      bank_write_address,
    output logic [7:0]       bank_write_half,
    output logic [3:0][63:0] bank_write_data
);

    logic [3:0] write_enable_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_enable_q <= '0;
        end else begin
            write_enable_q <= write_enable;
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic       control_clock;
        logic [6:0] address_q;
        logic [1:0] half_q;
        logic [5:0] source_q;
        logic [1:0] half_enable;

        // Write controls of bank b
        clock_gate u_control_gate (
            .clk         (clk),
            .enable      (write_enable[b]),
            .test_enable (test_mode),
            .gated_clk   (control_clock)
        );

        always_ff @(posedge control_clock) begin
            address_q <= write_address[7*b +: 7];
            half_q <= write_half[2*b +: 2];
            source_q <= write_source[6*b +: 6];
        end

        // Half data and enables
        for (genvar h = 0; h < 2; h++) begin : g_half
            logic [2:0] source;

            assign source = source_q[3*h +: 3];

            // A load entry writes only where its lane mask bit is set
            always_comb begin
                if (source[2]) begin
                    bank_write_data[b][32*h +: 32] = load_data[source[1:0]];
                    half_enable[h] = half_q[h] & load_mask[source[1:0]];
                end else begin
                    bank_write_data[b][32*h +: 32] = result[source[0]];
                    half_enable[h] = half_q[h];
                end
            end
        end

        assign bank_write_address[7*b +: 7] = address_q;

        // A write whose halves are all masked off leaves the macro idle
        assign bank_write_half[2*b +: 2] = half_enable;
        assign bank_write_enable[b] = write_enable_q[b] & (|half_enable);
    end

endmodule
