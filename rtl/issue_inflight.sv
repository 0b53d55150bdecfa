// ============================================================================
// issue_inflight.sv    Destinations of issued pairs by age
// ============================================================================

module issue_inflight (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 test_mode,
    // pair in its last collection cycle T
    input  logic                 issue,
    input  logic [1:0]           pipe,
    input  logic [1:0]           load,
    input  logic                 store,
    input  logic [1:0][3:0]      warp,
    input  logic [1:0][5:0]      destination,
    input  logic [1:0]           full_mask,
    input  logic [1:0][3:0]      lane_mask,
    input  logic [3:0]           lane_count,
    // age 2: store data leaves at T+3
    output logic                 store_age2,
    // age 4: full-mask results released for consumers at T+6
    output logic [1:0]           full_age4,
    output logic [1:0][3:0]      warp_age4,
    output logic [1:0][5:0]      register_age4,
    // age 5: write controls for T+8 and bypass from R
    output logic [1:0]           pipe_age5,
    output logic [1:0]           load_age5,
    output logic [1:0]           full_age5,
    output logic [1:0][3:0]      warp_age5,
    output logic [1:0][5:0]      register_age5,
    output logic [1:0][3:0]      lane_mask_age5,
    // age 6: bypass from W and partial-mask results released for T+8
    output logic [1:0]           pipe_age6,
    output logic [1:0]           full_age6,
    output logic [1:0][3:0]      warp_age6,
    output logic [1:0][5:0]      register_age6,
    // age 7: lane-FMAs written at T+8
    output logic [3:0]           lane_count_age7,
    output logic                 active
);

    typedef struct packed {
        logic [3:0] count;
        logic       store;
        logic [1:0] load;
        logic [1:0] pipe;
        logic       active;
    } control_t;

    // Index 0 is the issue register at T, index a the pair issued at now-a.
    // Control fields past their last use are left to synthesis to remove,
    // and destination fields are kept only up to their last use.
    /* verilator lint_off UNUSEDSIGNAL */
    control_t [7:0]       stage_control;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [6:0][1:0]      stage_full;
    logic [6:0][1:0][3:0] stage_warp;
    logic [6:0][1:0][5:0] stage_register;
    logic [5:0][1:0][3:0] stage_lane_mask;

    assign stage_control[0] = issue ? {lane_count, store, load, pipe, |pipe | |load | store} : '0;
    assign stage_full[0] = full_mask;
    assign stage_warp[0] = warp;
    assign stage_register[0] = destination;
    assign stage_lane_mask[0] = lane_mask;

    // ========================================================================
    // Ages 1 to 7
    // ========================================================================

    for (genvar a = 1; a < 8; a++) begin : g_age
        logic     control_clock;
        control_t control;

        clock_gate u_control_gate (
            .clk         (clk),
            .enable      (reset | stage_control[a-1].active | stage_control[a].active),
            .test_enable (test_mode),
            .gated_clk   (control_clock)
        );

        always_ff @(posedge control_clock) begin
            if (reset) begin
                control <= '0;
            end else begin
                control <= stage_control[a-1];
            end
        end

        assign stage_control[a] = control;

        // Destination fields, gated per slot
        if (a <= 6) begin : g_destination
            for (genvar s = 0; s < 2; s++) begin : g_slot
                logic       data_clock;
                logic       age_full;
                logic [3:0] age_warp;
                logic [5:0] age_register;

                clock_gate u_data_gate (
                    .clk         (clk),
                    .enable      (stage_control[a-1].pipe[s]),
                    .test_enable (test_mode),
                    .gated_clk   (data_clock)
                );

                always_ff @(posedge data_clock) begin
                    age_full <= stage_full[a-1][s];
                    age_warp <= stage_warp[a-1][s];
                    age_register <= stage_register[a-1][s];
                end

                assign stage_full[a][s] = age_full;
                assign stage_warp[a][s] = age_warp;
                assign stage_register[a][s] = age_register;

                if (a <= 5) begin : g_mask
                    logic [3:0] age_lane_mask;

                    always_ff @(posedge data_clock) begin
                        age_lane_mask <= stage_lane_mask[a-1][s];
                    end

                    assign stage_lane_mask[a][s] = age_lane_mask;
                end
            end
        end
    end

    // ========================================================================
    // Taps
    // ========================================================================

    assign store_age2 = stage_control[2].store;

    assign full_age4 = stage_control[4].pipe & stage_full[4];
    assign warp_age4 = stage_warp[4];
    assign register_age4 = stage_register[4];

    assign pipe_age5 = stage_control[5].pipe;
    assign load_age5 = stage_control[5].load;
    assign full_age5 = stage_full[5];
    assign warp_age5 = stage_warp[5];
    assign register_age5 = stage_register[5];
    assign lane_mask_age5 = stage_lane_mask[5];

    assign pipe_age6 = stage_control[6].pipe;
    assign full_age6 = stage_full[6];
    assign warp_age6 = stage_warp[6];
    assign register_age6 = stage_register[6];

    assign lane_count_age7 = stage_control[7].count;

    assign active = stage_control[1].active | stage_control[2].active | stage_control[3].active
                  | stage_control[4].active | stage_control[5].active | stage_control[6].active
                  | stage_control[7].active;

endmodule
