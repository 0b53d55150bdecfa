// ============================================================================
// issue_write_control.sv    Bank write controls, registered at X-2
// ============================================================================

module issue_write_control (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 test_mode,
    // pipe results of the pair issued at X-8, at age 5
    input  logic [1:0]           pipe,
    input  logic [1:0][3:0]      warp,
    input  logic [1:0][5:0]      destination,
    input  logic [1:0][3:0]      lane_mask,
    output logic [3:0]           pipe_busy,
    // load writes at X
    input  logic [3:0][1:0]      load_write,
    input  logic [3:0][1:0][1:0] load_entry,
    input  logic [3:0][6:0]      load_word,
    input  logic                 load_candidate,
    // lane controls
    output logic [3:0]           write_enable,
    output logic [27:0]          write_address,
    output logic [23:0]          write_source,
    output logic [3:0][7:0]      write_half
);

    logic [1:0]           pipe_write;
    logic [1:0][1:0]      pipe_bank;
    logic [1:0]           pipe_half;
    logic [1:0][6:0]      pipe_word;
    logic [3:0]           enable_next;
    logic [3:0][6:0]      address_next;
    logic [3:0][1:0][2:0] source_next;
    logic [3:0][7:0]      half_next;
    logic                 write_clock;

    // ========================================================================
    // Pipe writes and load writes merged per bank
    // ========================================================================

    for (genvar s = 0; s < 2; s++) begin : g_pipe
        assign pipe_write[s] = pipe[s] & |lane_mask[s];
        assign pipe_bank[s] = destination[s][2:1];
        assign pipe_half[s] = destination[s][0];
        assign pipe_word[s] = {warp[s], destination[s][5:3]};
    end

    // A pipe result owns its bank's edge even with an empty lane mask, so
    // that a late load never shares the edge with another word.
    for (genvar b = 0; b < 4; b++) begin : g_busy
        assign pipe_busy[b] = (pipe[0] & (pipe_bank[0] == 2'(b))) | (pipe[1] & (pipe_bank[1] == 2'(b)));
    end

    // Two halves of one word merge into one masked write. The write-port
    // rule and the load schedule leave at most one word per bank. A load
    // half is qualified in the lane by the entry's mask bit.
    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [1:0] pipe_here;

        assign pipe_here[0] = pipe_write[0] & (pipe_bank[0] == 2'(b));
        assign pipe_here[1] = pipe_write[1] & (pipe_bank[1] == 2'(b));

        assign enable_next[b] = ~reset & (|pipe_here | |load_write[b]);
        assign address_next[b] = ({7{pipe_here[0]}} & pipe_word[0])
                               | ({7{pipe_here[1]}} & pipe_word[1])
                               | ({7{|load_write[b]}} & load_word[b]);

        for (genvar h = 0; h < 2; h++) begin : g_half
            logic [1:0] pipe_half_here;

            assign pipe_half_here[0] = pipe_here[0] & (pipe_half[0] == 1'(h));
            assign pipe_half_here[1] = pipe_here[1] & (pipe_half[1] == 1'(h));

            // A half that no pipe writes selects a load entry, which changes
            // only when a load returns. The lane keeps a bank's sources until
            // its next write, so a half left on a result would follow the pipe.
            assign source_next[b][h] = ({3{pipe_half_here[1]}} & 3'd1)
                                     | ({3{~|pipe_half_here}} & {1'b1, {2{load_write[b][h]}} & load_entry[b][h]});

            for (genvar lane = 0; lane < 4; lane++) begin : g_lane
                assign half_next[lane][2 * b + h] = (pipe_half_here[0] & lane_mask[0][lane])
                                                  | (pipe_half_here[1] & lane_mask[1][lane])
                                                  | load_write[b][h];
            end
        end
    end

    // ========================================================================
    // Registers
    // ========================================================================

    // Enabled from registered state, because the load schedule settles late
    clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | |pipe | load_candidate | |write_enable),
        .test_enable (test_mode),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
        write_enable <= enable_next;
        write_address <= address_next;
        write_source <= source_next;
        write_half <= half_next;
    end

endmodule
