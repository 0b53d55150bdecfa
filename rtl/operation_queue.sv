// ============================================================================
// operation_queue.sv    Pair queue between scheduler link and issue stage
// ============================================================================

module operation_queue (
    input  logic        clk,
    input  logic        reset,
    input  logic        ready_reset,
    input  logic        test_mode,
    input  logic        sched_valid,
    input  logic [91:0] sched_op,
    output logic        sched_ready,
    output logic        queue_valid,
    output logic [91:0] queue_pair,
    input  logic        queue_ready,
    output logic        busy
);

    // ========================================================================
    // Link register
    // ========================================================================

    logic        accept;
    logic        link_clock;
    logic        link_second_clock;
    logic        link_valid;
    logic [48:0] link_first;
    logic [42:0] link_second;
    logic [91:0] link_op;

    assign accept = sched_valid & sched_ready;

    clock_gate u_link_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_mode),
        .gated_clk   (link_clock)
    );

    // Slot 1 fields below its opcode load only with an operation in slot 1.
    // Those of a NOP are never used, so they may keep an older pair's.
    clock_gate u_link_second_gate (
        .clk         (clk),
        .enable      (accept & |sched_op[91:89]),
        .test_enable (test_mode),
        .gated_clk   (link_second_clock)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            link_valid <= 1'b0;
        end else begin
            link_valid <= accept;
        end
    end

    always_ff @(posedge link_clock) begin
        link_first <= {sched_op[91:89], sched_op[45:0]};
    end

    always_ff @(posedge link_second_clock) begin
        link_second <= sched_op[88:46];
    end

    assign link_op = {link_first[48:46], link_second, link_first[45:0]};

    // ========================================================================
    // Pointers and occupancy
    // ========================================================================

    logic       read;
    logic       pointer_clock;
    logic [4:0] write_pointer;
    logic [4:0] read_pointer;
    logic [5:0] stored;
    logic [5:0] stored_next;
    logic [5:0] committed;
    logic       macro_valid;
    logic       spare_valid;

    // A read is made whenever the two output positions can absorb it without
    // knowing queue_ready, which arrives late.
    assign read = (stored != 6'd0) & ~(macro_valid & spare_valid);

    assign stored_next = stored + {5'd0, link_valid} - {5'd0, read};

    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (link_valid | read | reset),
        .test_enable (test_mode),
        .gated_clk   (pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
        if (reset) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            stored <= 6'd0;
        end else begin
            write_pointer <= write_pointer + {4'd0, link_valid};
            read_pointer <= read_pointer + {4'd0, read};
            stored <= stored_next;
        end
    end

    // Ready only while the link register and the macro can hold one more pair,
    // so that a pair taken while ready is high always finds an entry.
    assign committed = stored_next + {5'd0, accept};

    // ready_reset is released one edge ahead of reset, so that the first pair
    // can be taken at the first edge at which the link register is out of reset.
    always_ff @(posedge clk) begin
        if (ready_reset) begin
            sched_ready <= 1'b0;
        end else begin
            sched_ready <= committed < 6'd32;
        end
    end

    // ========================================================================
    // Queue macros, slot 0 and slot 1
    // ========================================================================

    logic [91:0] macro_pair;

    queue_ram u_slot0 (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (read),
        .read_address  (read_pointer),
        .read_data     (macro_pair[45:0]),
        .write_enable  (link_valid),
        .write_address (write_pointer),
        .write_data    (link_op[45:0])
    );

    queue_ram u_slot1 (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (read),
        .read_address  (read_pointer),
        .read_data     (macro_pair[91:46]),
        .write_enable  (link_valid),
        .write_address (write_pointer),
        .write_data    (link_op[91:46])
    );

    // ========================================================================
    // Output positions
    // ========================================================================

    // The macro output holds the newer pair and the spare register the older
    // one. A read moves an unconsumed macro output into the spare register.
    // The spare register loads without regard to queue_ready, to keep that
    // signal off the gate enable, and its valid bit drops if the pair was taken.
    logic        pop;
    logic        spare_load;
    logic        spare_clock;
    logic        spare_second_clock;
    logic [48:0] spare_first;
    logic [42:0] spare_second;
    logic [91:0] spare_pair;

    assign pop = queue_ready & queue_valid;
    assign spare_load = read & macro_valid & ~spare_valid;

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (test_mode),
        .gated_clk   (spare_clock)
    );

    clock_gate u_spare_second_gate (
        .clk         (clk),
        .enable      (spare_load & |macro_pair[91:89]),
        .test_enable (test_mode),
        .gated_clk   (spare_second_clock)
    );

    always_ff @(posedge spare_clock) begin
        spare_first <= {macro_pair[91:89], macro_pair[45:0]};
    end

    always_ff @(posedge spare_second_clock) begin
        spare_second <= macro_pair[88:46];
    end

    assign spare_pair = {spare_first[48:46], spare_second, spare_first[45:0]};

    always_ff @(posedge clk) begin
        if (reset) begin
            macro_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            macro_valid <= read | (macro_valid & ~(pop & ~spare_valid));
            spare_valid <= (spare_valid | spare_load) & ~pop;
        end
    end

    assign queue_valid = macro_valid | spare_valid;
    assign queue_pair = spare_valid ? spare_pair : macro_pair;

    assign busy = link_valid | (stored != 6'd0) | queue_valid;

endmodule
