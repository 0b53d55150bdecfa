// ============================================================================
// register_port.sv    Register port handshake across clk_reg and clk
// ============================================================================

module register_port (
    // clk_reg side
    input  logic        clk_reg,
    input  logic        reg_reset,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Core side
    input  logic        clk,
    input  logic        reset,
    input  logic        test_mode,
    output logic        regport_request,
    output logic        regport_write,
    output logic [6:0]  regport_index,
    output logic [31:0] regport_wdata,
    input  logic        regport_grant,
    input  logic [63:0] uniform_data,
    output logic        control_write,
    output logic [1:0]  control_address,
    output logic [1:0]  control_wdata,
    input  logic [31:0] control_rdata
);

    // ========================================================================
    // clk_reg side: request capture
    // ========================================================================

    logic        request_held;
    logic        port_clock;
    logic        port_write;
    logic [7:0]  port_address;
    logic [31:0] port_wdata;

    always_ff @(posedge clk_reg) begin
        if (reg_reset) begin
            request_held <= 1'b0;
        end else begin
            request_held <= reg_req;
        end
    end

    // The request is copied when request_held rises and held for at least one
    // clk_reg period after it falls, longer than the core's synchronizer
    // delay. A requester reset mid-access never shows the core a changing
    // address.
    clock_gate u_port_gate (
        .clk         (clk_reg),
        .enable      (reg_req & ~request_held),
        .test_enable (test_mode),
        .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
        port_write <= reg_we;
        port_address <= reg_addr;
        port_wdata <= reg_wdata;
    end

    // ========================================================================
    // clk_reg side: acknowledge and read data
    // ========================================================================

    logic        acknowledge;
    logic        acknowledge_seen;
    logic        rdata_load;
    logic        rdata_clock;
    logic [31:0] read_data;

    synchronizer u_acknowledge_sync (
        .clk      (clk_reg),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    always_ff @(posedge clk_reg) begin
        if (reg_reset) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= acknowledge_seen;
        end
    end

    // read_data is stable while the core acknowledge is high
    assign rdata_load = acknowledge_seen & ~reg_ack & ~reg_reset & ~port_write;

    clock_gate u_rdata_gate (
        .clk         (clk_reg),
        .enable      (rdata_load),
        .test_enable (test_mode),
        .gated_clk   (rdata_clock)
    );

    always_ff @(posedge rdata_clock) begin
        reg_rdata <= read_data;
    end

    // ========================================================================
    // Core side: request synchronizer and access capture
    // ========================================================================

    logic        request_seen;
    logic        start;
    logic        active;
    logic        access_clock;
    logic        access_write;
    logic [7:0]  access_address;
    logic [31:0] access_wdata;

    synchronizer u_request_sync (
        .clk      (clk),
        .data_in  (request_held),
        .data_out (request_seen)
    );

    assign start = request_seen & ~acknowledge & ~active;

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_mode),
        .gated_clk   (access_clock)
    );

    always_ff @(posedge access_clock) begin
        access_write <= port_write;
        access_address <= port_address;
        access_wdata <= port_wdata;
    end

    // ========================================================================
    // Core side: access sequence
    // ========================================================================

    // Addresses 0 to 127 are uniform registers, 128 to 131 control_status
    logic control_access;
    logic control_hit;
    logic pending;
    logic fetching;
    logic finish;
    logic withdrawn;

    assign control_access = active & access_address[7];
    assign control_hit = access_address[6:2] == 5'd0;
    assign finish = control_access | (pending & regport_grant & access_write) | fetching;

    // A core reset keeps an acknowledge already given until the request falls.
    // Cleared at once, it would reach the requester as a short pulse, and the
    // access made again after reset would raise a second acknowledge that the
    // requester takes for its next request's.
    //
    // A request withdrawn by a clk_reg reset still has its access finished,
    // but it is not acknowledged. A late uniform grant would otherwise raise
    // an acknowledge that the next request takes for its own.
    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            pending <= 1'b0;
            fetching <= 1'b0;
            withdrawn <= 1'b0;
            acknowledge <= acknowledge & request_seen;
        end else begin
            active <= start | (active & ~finish);
            pending <= (start & ~port_address[7]) | (pending & ~regport_grant);
            fetching <= pending & regport_grant & ~access_write;
            withdrawn <= active & ~finish & (withdrawn | ~request_seen);
            acknowledge <= (finish & request_seen & ~withdrawn) | (acknowledge & request_seen);
        end
    end

    assign regport_request = pending;
    assign regport_write = access_write;
    assign regport_index = access_address[6:0];
    assign regport_wdata = access_wdata;

    assign control_write = control_access & control_hit & access_write;
    assign control_address = access_address[1:0];
    assign control_wdata = access_wdata[1:0];

    // ========================================================================
    // Core side: read data
    // ========================================================================

    // The uniform word is on the macro output one cycle after the grant
    logic        read_load;
    logic        read_clock;
    logic [31:0] uniform_half;

    assign read_load = (control_access & ~access_write) | fetching;
    assign uniform_half = access_address[0] ? uniform_data[63:32] : uniform_data[31:0];

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (test_mode),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        if (fetching) begin
            read_data <= uniform_half;
        end else begin
            read_data <= control_hit ? control_rdata : 32'd0;
        end
    end

endmodule
