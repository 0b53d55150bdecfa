// ============================================================================
// issue_stage.sv    Pair issue, operand collection and lane controls
// ============================================================================

module issue_stage
    import flufftail_pkg::*;
(
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       test_mode,
    input  logic                       queue_valid,
    input  logic [91:0]                queue_pair,
    output logic                       queue_ready,
    input  logic                       ld_valid,
    input  logic [3:0]                 ld_warp,
    input  logic [5:0]                 ld_reg,
    output logic                       ld_credit,
    input  logic                       st_credit,
    output logic                       st_valid,
    output logic                       uniform_read_enable,
    output logic [5:0]                 uniform_read_address,
    output logic                       uniform_write_enable,
    output logic [5:0]                 uniform_write_address,
    output logic [63:0]                uniform_write_data,
    output logic [1:0]                 uniform_write_half,
    input  logic                       regport_request,
    input  logic                       regport_write,
    input  logic [6:0]                 regport_index,
    input  logic [31:0]                regport_wdata,
    output logic                       regport_grant,
    output logic                       illegal_seen,
    output logic [3:0]                 fma_retired,
    output logic                       busy,
    output logic                       lane_enable,
    output logic [3:0]                 read_enable,
    output logic [27:0]                read_address,
    output logic [5:0]                 operand_load,
    output logic [29:0]                operand_source,
    output logic [6*REUSE_ENTRIES-1:0] reuse_load,
    output logic [1:0]                 launch,
    output logic [15:0]                launch_control,
    output logic [3:0]                 write_enable,
    output logic [27:0]                write_address,
    output logic [23:0]                write_source,
    output logic [1:0]                 load_entry,
    output logic [3:0][7:0]            write_half
);

    localparam int ENTRIES = REUSE_ENTRIES;
    localparam int INDEX = (ENTRIES > 2) ? 2 : 1;

    // Operand source codes
    localparam logic [4:0] SOURCE_UNIFORM = 5'd8;
    localparam logic [4:0] SOURCE_RESULT = 5'd10;
    localparam logic [4:0] SOURCE_COPY = 5'd12;
    localparam logic [4:0] SOURCE_ONE = 5'd14;
    localparam logic [4:0] SOURCE_ZERO = 5'd15;
    localparam logic [4:0] SOURCE_REUSE = 5'd16;

    // Operand j is operand j % 3 (a, b, c) of slot j / 3. The six operands
    // give 15 pairs, numbered in row order of the upper triangle.
    function automatic int pair_number(input int i, input int j);
        pair_number = (i < j) ? i * (11 - i) / 2 + j - i - 1 : j * (11 - j) / 2 + i - j - 1;
    endfunction

    // ========================================================================
    // Queue pair decode
    // ========================================================================

    logic [1:0]           queue_real;
    logic [1:0]           queue_pipe;
    logic [1:0]           queue_load;
    logic [1:0]           queue_store;
    logic [1:0]           queue_illegal;
    logic [1:0]           queue_has_destination;
    logic [1:0]           queue_launch;
    logic [1:0][2:0]      queue_bank_use;
    logic [1:0]           queue_uniform_use;
    logic [1:0]           queue_constant_one;
    logic [1:0]           queue_constant_zero;
    logic [1:0][2:0]      queue_reuse_mark;
    logic [1:0][3:0]      queue_warp;
    logic [1:0][5:0]      queue_destination;
    logic [1:0][2:0][5:0] queue_source;
    logic [1:0][5:0]      queue_uniform_word;
    logic [1:0]           queue_uniform_half;
    logic [1:0][3:0]      queue_lane_mask;
    logic [1:0]           queue_full_mask;
    logic [1:0][3:0]      queue_lane_count;
    logic [1:0][7:0]      queue_launch_control;

    for (genvar s = 0; s < 2; s++) begin : g_decode
        issue_decode u_decode (
            .operation       (queue_pair[46*s +: 46]),
            .real_op         (queue_real[s]),
            .pipe            (queue_pipe[s]),
            .load            (queue_load[s]),
            .store           (queue_store[s]),
            .illegal         (queue_illegal[s]),
            .has_destination (queue_has_destination[s]),
            .launch          (queue_launch[s]),
            .bank_use        (queue_bank_use[s]),
            .uniform_use     (queue_uniform_use[s]),
            .constant_one    (queue_constant_one[s]),
            .constant_zero   (queue_constant_zero[s]),
            .reuse_mark      (queue_reuse_mark[s]),
            .warp            (queue_warp[s]),
            .destination     (queue_destination[s]),
            .source          (queue_source[s]),
            .uniform_word    (queue_uniform_word[s]),
            .uniform_half    (queue_uniform_half[s]),
            .lane_mask       (queue_lane_mask[s]),
            .full_mask       (queue_full_mask[s]),
            .lane_count      (queue_lane_count[s]),
            .launch_control  (queue_launch_control[s])
        );
    end

    // ========================================================================
    // Pair checks made before the head register
    // ========================================================================

    logic            queue_same_warp;
    logic            queue_reads_first;
    logic            queue_rewrites_first;
    logic            queue_overwrites_source;
    logic            queue_word_conflict;
    logic            queue_split;
    logic [14:0]     queue_same_word;
    logic            queue_uniform_same;
    logic [5:0]      queue_written_first;
    logic [5:0]      queue_written_second;
    logic [5:0][3:0] queue_operand_warp;
    logic [5:0][5:0] queue_operand_register;
    logic [5:0]      queue_operand_use;

    assign queue_same_warp = queue_warp[0] == queue_warp[1];

    for (genvar j = 0; j < 6; j++) begin : g_queue_operand
        assign queue_operand_warp[j] = queue_warp[j / 3];
        assign queue_operand_register[j] = queue_source[j / 3][j % 3];
        assign queue_operand_use[j] = queue_bank_use[j / 3][j % 3];

        // Operands whose register the pair writes are never entered into reuse
        assign queue_written_first[j] = queue_has_destination[0]
                                      & (queue_operand_warp[j] == queue_warp[0])
                                      & (queue_operand_register[j] == queue_destination[0]);
        assign queue_written_second[j] = queue_has_destination[1]
                                       & (queue_operand_warp[j] == queue_warp[1])
                                       & (queue_operand_register[j] == queue_destination[1]);

        // Operands in one bank word, compared on warp and register bits 5:1
        for (genvar i = 0; i < j; i++) begin : g_older
            assign queue_same_word[pair_number(i, j)] = (queue_operand_warp[i] == queue_operand_warp[j])
                                                      & (queue_operand_register[i][5:1] == queue_operand_register[j][5:1]);
        end
    end

    assign queue_reads_first = queue_has_destination[0] & queue_same_warp
                             & |(queue_operand_use[5:3] & queue_written_first[5:3]);
    assign queue_overwrites_source = queue_has_destination[1] & queue_same_warp
                                   & |(queue_operand_use[2:0] & queue_written_second[2:0]);

    assign queue_rewrites_first = &queue_has_destination & queue_same_warp
                                & (queue_destination[0] == queue_destination[1]);

    // Both destinations are written at T+8, so two words of one bank cannot pair
    assign queue_word_conflict = &queue_has_destination
                               & (queue_destination[0][2:1] == queue_destination[1][2:1])
                               & ~(queue_same_warp & (queue_destination[0][5:3] == queue_destination[1][5:3]));

    assign queue_split = queue_reads_first | queue_rewrites_first | queue_overwrites_source
                       | queue_word_conflict | (&queue_store);

    assign queue_uniform_same = queue_uniform_word[0] == queue_uniform_word[1];

    // ========================================================================
    // Head register
    // ========================================================================

    logic                 head_valid;
    logic [1:0]           head_real;
    logic [1:0]           head_pipe;
    logic [1:0]           head_load;
    logic [1:0]           head_store;
    logic [1:0]           head_illegal;
    logic [1:0]           head_has_destination;
    logic [1:0]           head_launch;
    logic [1:0][2:0]      head_bank_use;
    logic [1:0]           head_uniform_use;
    logic [1:0]           head_constant_one;
    logic [1:0]           head_constant_zero;
    logic [1:0][2:0]      head_reuse_mark;
    logic [1:0]           head_full_mask;
    logic [1:0][3:0]      head_lane_count;
    logic                 head_split;
    logic [14:0]          head_same_word;
    logic                 head_uniform_same;
    logic [5:0]           head_written_first;
    logic [5:0]           head_written_second;

    logic [1:0][3:0]      head_warp;
    logic [1:0][15:0]     head_warp_select;
    logic [1:0][5:0]      head_destination;
    logic [1:0][2:0][5:0] head_source;
    logic [1:0][5:0]      head_uniform_word;
    logic [1:0]           head_uniform_half;
    logic [1:0][3:0]      head_lane_mask;
    logic [1:0][7:0]      head_launch_control;

    logic                 issue_pair;
    logic                 issue_first_only;
    logic                 head_load_enable;
    logic                 head_control_enable;
    logic                 head_control_clock;

    assign queue_ready = ~reset & (~head_valid | issue_pair);
    assign head_load_enable = queue_valid & queue_ready;
    assign head_control_enable = reset | head_load_enable | issue_pair | issue_first_only;

    clock_gate u_head_control_gate (
        .clk         (clk),
        .enable      (head_control_enable),
        .test_enable (test_mode),
        .gated_clk   (head_control_clock)
    );

    // After a split slot 1 stays alone and slot 0 becomes a NOP
    always_ff @(posedge head_control_clock) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= head_load_enable | (head_valid & ~issue_pair);
        end

        if (head_load_enable) begin
            head_real <= queue_real;
            head_pipe <= queue_pipe;
            head_load <= queue_load;
            head_store <= queue_store;
            head_illegal <= queue_illegal;
            head_has_destination <= queue_has_destination;
            head_launch <= queue_launch;
            head_bank_use <= queue_bank_use;
            head_uniform_use <= queue_uniform_use;
            head_constant_one <= queue_constant_one;
            head_constant_zero <= queue_constant_zero;
            head_reuse_mark <= queue_reuse_mark;
            head_full_mask <= queue_full_mask;
            head_lane_count <= queue_lane_count;
            head_split <= queue_split;
            head_same_word <= queue_same_word;
            head_uniform_same <= queue_uniform_same;
            head_written_first <= queue_written_first;
            head_written_second <= queue_written_second;
        end else if (issue_first_only) begin
            head_real[0] <= 1'b0;
            head_pipe[0] <= 1'b0;
            head_load[0] <= 1'b0;
            head_store[0] <= 1'b0;
            head_illegal[0] <= 1'b0;
            head_has_destination[0] <= 1'b0;
            head_launch[0] <= 1'b0;
            head_bank_use[0] <= '0;
            head_uniform_use[0] <= 1'b0;
            head_constant_one[0] <= 1'b0;
            head_constant_zero[0] <= 1'b0;
            head_reuse_mark[0] <= '0;
            head_lane_count[0] <= '0;
            head_split <= 1'b0;
            head_written_first <= '0;
        end
    end

    // Operation fields, gated per slot
    for (genvar s = 0; s < 2; s++) begin : g_head_slot
        logic            data_clock;
        logic [3:0]      warp;
        logic [15:0]     warp_select;
        logic [5:0]      destination;
        logic [2:0][5:0] source;
        logic [5:0]      uniform_word;
        logic            uniform_half;
        logic [3:0]      lane_mask;
        logic [7:0]      control;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (head_load_enable & queue_real[s]),
            .test_enable (test_mode),
            .gated_clk   (data_clock)
        );

        always_ff @(posedge data_clock) begin
            warp <= queue_warp[s];
            warp_select <= 16'b1 << queue_warp[s];
            destination <= queue_destination[s];
            source <= queue_source[s];
            uniform_word <= queue_uniform_word[s];
            uniform_half <= queue_uniform_half[s];
            lane_mask <= queue_lane_mask[s];
            control <= queue_launch_control[s];
        end

        assign head_warp[s] = warp;
        assign head_warp_select[s] = warp_select;
        assign head_destination[s] = destination;
        assign head_source[s] = source;
        assign head_uniform_word[s] = uniform_word;
        assign head_uniform_half[s] = uniform_half;
        assign head_lane_mask[s] = lane_mask;
        assign head_launch_control[s] = control;
    end

    // Operand fields of the head pair
    logic [5:0][3:0] operand_warp;
    logic [5:0][5:0] operand_register;
    logic [5:0][1:0] operand_bank;
    logic [5:0][6:0] operand_word;
    logic [5:0]      operand_bank_use;
    logic [5:0][5:0] head_same_matrix;

    for (genvar j = 0; j < 6; j++) begin : g_operand
        assign operand_warp[j] = head_warp[j / 3];
        assign operand_register[j] = head_source[j / 3][j % 3];
        assign operand_bank[j] = operand_register[j][2:1];
        assign operand_word[j] = {operand_warp[j], operand_register[j][5:3]};
        assign operand_bank_use[j] = head_bank_use[j / 3][j % 3];

        for (genvar i = 0; i < 6; i++) begin : g_pair
            if (i == j) begin : g_self
                assign head_same_matrix[j][i] = 1'b1;
            end else begin : g_other
                assign head_same_matrix[j][i] = head_same_word[pair_number(i, j)];
            end
        end
    end

    // Issue register fields used ahead of it
    logic             issue_valid;
    logic             issue_last;
    logic             issue_first;
    logic [1:0]       issue_launch;
    logic [1:0]       issue_pipe;
    logic [1:0]       issue_load;
    logic             issue_store;
    logic             issue_illegal;
    logic [3:0]       issue_lane_count;
    logic [1:0]       issue_full_mask;
    logic [1:0][3:0]  issue_warp;
    logic [1:0][5:0]  issue_destination;
    logic [1:0][3:0]  issue_lane_mask;
    logic [1:0][7:0]  issue_launch_control;
    logic [5:0][4:0]  issue_source;
    logic             pair_clock;

    // ========================================================================
    // Scoreboard
    // ========================================================================

    logic [1:0][63:0] pending_row;
    logic [1:0]       set_valid;
    logic [1:0]       full_age4;
    logic [1:0][3:0]  warp_age4;
    logic [1:0][5:0]  register_age4;
    logic [1:0]       pipe_age5;
    logic [1:0]       load_age5;
    logic [1:0]       full_age5;
    logic [1:0][3:0]  warp_age5;
    logic [1:0][5:0]  register_age5;
    logic [1:0][3:0]  lane_mask_age5;
    logic [1:0]       pipe_age6;
    logic [1:0]       full_age6;
    logic [1:0][3:0]  warp_age6;
    logic [1:0][5:0]  register_age6;
    logic [3:0][1:0]  release_half;
    logic [3:0][3:0]  release_warp;
    logic [3:0][2:0]  release_row;
    logic [1:0]       enter;

    // Destinations are set one edge after they enter the issue register, to
    // keep the issue decision off the scoreboard's inputs. The head pair
    // compares with the issue register's destinations meanwhile.
    assign set_valid = {2{issue_valid & issue_first}} & (issue_pipe | issue_load);

    issue_scoreboard u_scoreboard (
        .clk              (clk),
        .reset            (reset),
        .test_mode        (test_mode),
        .set_valid        (set_valid),
        .set_warp         (issue_warp),
        .set_register     (issue_destination),
        .full_valid       (full_age4),
        .full_warp        (warp_age4),
        .full_register    (register_age4),
        .partial_valid    (pipe_age6 & ~full_age6),
        .partial_warp     (warp_age6),
        .partial_register (register_age6),
        .load_half        (release_half),
        .load_warp        (release_warp),
        .load_row         (release_row),
        .row_select       (head_warp_select),
        .row              (pending_row)
    );

    // ========================================================================
    // Issue decision
    // ========================================================================

    logic       issue_free;
    logic [1:0] slot_blocked;
    logic       pair_ok;
    logic [2:0] store_credit;
    logic [3:0] load_waiting;

    // Registers of the head pair written by the pair in the issue register
    // count as pending too
    for (genvar s = 0; s < 2; s++) begin : g_block
        logic [1:0] same_warp;
        logic [2:0] source_pending;
        logic       destination_pending;

        for (genvar p = 0; p < 2; p++) begin : g_entered
            assign same_warp[p] = issue_valid & (issue_pipe[p] | issue_load[p]) & (issue_warp[p] == head_warp[s]);
        end

        for (genvar k = 0; k < 3; k++) begin : g_source
            assign source_pending[k] = pending_row[s][head_source[s][k]]
                                     | (same_warp[0] & (issue_destination[0] == head_source[s][k]))
                                     | (same_warp[1] & (issue_destination[1] == head_source[s][k]));
        end

        assign destination_pending = pending_row[s][head_destination[s]]
                                   | (same_warp[0] & (issue_destination[0] == head_destination[s]))
                                   | (same_warp[1] & (issue_destination[1] == head_destination[s]));

        assign slot_blocked[s] = |(head_bank_use[s] & source_pending)
                               | (head_has_destination[s] & destination_pending)
                               | (head_store[s] & (store_credit == 3'd0))
                               | (head_has_destination[s] & load_waiting[head_destination[s][2:1]]);
    end

    assign issue_free = ~issue_valid | issue_last;
    assign pair_ok = ~slot_blocked[0] & ~slot_blocked[1] & ~head_split;
    assign issue_pair = head_valid & issue_free & pair_ok;
    assign issue_first_only = head_valid & issue_free & ~slot_blocked[0] & ~pair_ok & head_real[0];
    assign enter = {issue_pair, issue_pair | issue_first_only};

    // ========================================================================
    // Operand sources of the head pair
    // ========================================================================

    logic [5:0]            reuse_hit;
    logic [5:0][INDEX-1:0] reuse_hit_entry;
    logic [5:0]            reuse_allocate;
    logic [5:0][INDEX-1:0] reuse_allocate_entry;
    logic [5:0]            bypass;
    logic [5:0]            constant;
    logic [5:0]            immediate;
    logic [5:0]            wanted;
    logic [5:0][4:0]       source_code;

    issue_reuse_tags #(
        .ENTRIES (ENTRIES)
    ) u_reuse_tags (
        .clk                  (clk),
        .reset                (reset),
        .test_mode            (test_mode),
        .lookup_valid         (operand_bank_use),
        .lookup_warp          (operand_warp),
        .lookup_register      (operand_register),
        .mark                 ({head_reuse_mark[1], head_reuse_mark[0]} & ~head_written_first & ~head_written_second),
        .hit                  (reuse_hit),
        .hit_entry            (reuse_hit_entry),
        .allocate             (reuse_allocate),
        .allocate_entry       (reuse_allocate_entry),
        .candidate            (head_valid),
        .enter                (enter),
        .destination_valid    (head_has_destination),
        .destination_warp     (head_warp),
        .destination_register (head_destination)
    );

    // Order: constant, uniform, reuse hit, bypass from R or W, bank read.
    // Only full-mask pipe results are bypassed, so that masked-off lanes
    // keep their old value.
    for (genvar j = 0; j < 6; j++) begin : g_source
        localparam int S = j / 3;
        localparam int K = j % 3;

        logic [1:0] from_result;
        logic [1:0] from_copy;
        logic       one;
        logic       zero;
        logic       uniform;

        for (genvar p = 0; p < 2; p++) begin : g_pipe
            assign from_result[p] = pipe_age5[p] & full_age5[p]
                                  & (warp_age5[p] == operand_warp[j])
                                  & (register_age5[p] == operand_register[j]);
            assign from_copy[p] = pipe_age6[p] & full_age6[p]
                                & (warp_age6[p] == operand_warp[j])
                                & (register_age6[p] == operand_register[j]);
        end

        assign one = (K == 1) & head_constant_one[S];
        assign zero = (K == 2) & head_constant_zero[S];
        assign uniform = (K == 1) & head_uniform_use[S];

        assign constant[j] = one | zero;
        assign bypass[j] = operand_bank_use[j] & ~reuse_hit[j] & (|from_result | |from_copy);
        assign wanted[j] = operand_bank_use[j] & ~reuse_hit[j] & ~bypass[j];
        assign immediate[j] = constant[j] | (operand_bank_use[j] & ~wanted[j]);

        // An operand that is not read gets a constant, so that its lane
        // select stays still while the banks and results change.
        assign source_code[j] = one                  ? SOURCE_ONE
                              : zero                 ? SOURCE_ZERO
                              : uniform              ? SOURCE_UNIFORM + 5'(head_uniform_half[S])
                              : ~operand_bank_use[j] ? SOURCE_ZERO
                              : reuse_hit[j]         ? SOURCE_REUSE + 5'(reuse_hit_entry[j])
                              : |from_result         ? SOURCE_RESULT + 5'(from_result[1])
                              : |from_copy           ? SOURCE_COPY + 5'(from_copy[1])
                              : {2'b00, operand_bank[j], operand_register[j][0]};
    end

    // ========================================================================
    // Collection: first cycle of the head pair, and later cycles
    // ========================================================================

    logic                 grant_next;
    logic [5:0]           issue_remaining;
    logic [1:0]           issue_uniform_remaining;
    logic [5:0][1:0]      issue_bank;
    logic [5:0][6:0]      issue_word;
    logic [14:0]          issue_same_word;
    logic [1:0][5:0]      issue_uniform_word;
    logic                 issue_uniform_same;

    logic [3:0]           next_read_enable;
    logic [3:0][6:0]      next_read_address;
    logic [5:0]           next_captured;
    logic [5:0]           next_remaining;
    logic                 next_uniform_read;
    logic [5:0]           next_uniform_address;
    logic [1:0]           next_uniform_captured;
    logic [1:0]           next_uniform_remaining;

    logic [3:0]           pair_read_enable;
    logic [3:0][6:0]      pair_read_address;
    logic [5:0]           pair_captured;
    logic [5:0]           pair_remaining;
    logic                 pair_uniform_read;
    logic [5:0]           pair_uniform_address;
    logic [1:0]           pair_uniform_captured;
    logic [1:0]           pair_uniform_remaining;

    logic [3:0]           first_bank;
    logic [3:0]           first_read_enable;
    logic [5:0]           first_captured;
    logic [5:0]           first_remaining;
    logic                 first_uniform_read;
    logic [1:0]           first_uniform_captured;
    logic [1:0]           first_uniform_remaining;

    logic [5:0][5:0]      issue_same_matrix;

    for (genvar j = 0; j < 6; j++) begin : g_issue_pair
        for (genvar i = 0; i < 6; i++) begin : g_pair
            if (i == j) begin : g_self
                assign issue_same_matrix[j][i] = 1'b1;
            end else begin : g_other
                assign issue_same_matrix[j][i] = issue_same_word[pair_number(i, j)];
            end
        end
    end

    // The register port takes the uniform read port in the next cycle
    assign grant_next = ~reset & regport_request & ~regport_grant;

    // Later cycles of the pair in the issue register, and the first cycle of
    // the head pair
    issue_collector u_collect_next (
        .wanted            (issue_remaining),
        .bank              (issue_bank),
        .word              (issue_word),
        .same_word         (issue_same_matrix),
        .write_enable      (write_enable),
        .write_address     (write_address),
        .uniform_wanted    (issue_uniform_remaining),
        .uniform_word      (issue_uniform_word),
        .uniform_same      (issue_uniform_same),
        .uniform_blocked   (grant_next),
        .read_enable       (next_read_enable),
        .read_address      (next_read_address),
        .captured          (next_captured),
        .remaining         (next_remaining),
        .uniform_read      (next_uniform_read),
        .uniform_address   (next_uniform_address),
        .uniform_captured  (next_uniform_captured),
        .uniform_remaining (next_uniform_remaining)
    );

    issue_collector u_collect_pair (
        .wanted            (wanted),
        .bank              (operand_bank),
        .word              (operand_word),
        .same_word         (head_same_matrix),
        .write_enable      (write_enable),
        .write_address     (write_address),
        .uniform_wanted    (head_uniform_use),
        .uniform_word      (head_uniform_word),
        .uniform_same      (head_uniform_same),
        .uniform_blocked   (grant_next),
        .read_enable       (pair_read_enable),
        .read_address      (pair_read_address),
        .captured          (pair_captured),
        .remaining         (pair_remaining),
        .uniform_read      (pair_uniform_read),
        .uniform_address   (pair_uniform_address),
        .uniform_captured  (pair_uniform_captured),
        .uniform_remaining (pair_uniform_remaining)
    );

    // Slot 0 alone reads what the pair reads in the banks that slot 0 wants,
    // because the older operands pick their words first.
    always_comb begin
        first_bank = '0;
        for (int j = 0; j < 3; j++) begin
            first_bank[operand_bank[j]] = first_bank[operand_bank[j]] | wanted[j];
        end
    end

    assign first_read_enable = pair_read_enable & first_bank;
    assign first_captured = pair_captured & 6'b000111;
    assign first_remaining = wanted & 6'b000111 & ~pair_captured;
    assign first_uniform_read = pair_uniform_captured[0];
    assign first_uniform_captured = {1'b0, pair_uniform_captured[0]};
    assign first_uniform_remaining = {1'b0, head_uniform_use[0] & ~pair_uniform_captured[0]};

    // ========================================================================
    // Issue register, per collection cycle
    // ========================================================================

    logic [5:0]                 issue_allocate;
    logic [5:0][INDEX-1:0]      issue_allocate_entry;
    logic [5:0]                 allocate_next;
    logic [5:0][INDEX-1:0]      allocate_entry_next;

    logic                       continuing;
    logic                       valid_next;
    logic [5:0]                 captured_next;
    logic [1:0]                 uniform_captured_next;
    logic [3:0]                 read_enable_next;
    logic [3:0][6:0]            read_address_next;
    logic [5:0]                 operand_load_next;
    logic [5:0]                 remaining_next;
    logic [1:0]                 uniform_remaining_next;
    logic                       uniform_pair_read_next;
    logic [5:0]                 uniform_pair_address_next;
    logic [6*ENTRIES-1:0]       reuse_load_next;
    logic                       cycle_enable;
    logic                       cycle_clock;

    assign continuing = issue_valid & ~issue_last;
    assign valid_next = continuing | issue_pair | issue_first_only;

    always_comb begin
        if (continuing) begin
            read_enable_next = next_read_enable;
            remaining_next = next_remaining;
            uniform_remaining_next = next_uniform_remaining;
            uniform_pair_read_next = next_uniform_read;
            captured_next = next_captured;
            uniform_captured_next = next_uniform_captured;
        end else if (issue_pair) begin
            read_enable_next = pair_read_enable;
            remaining_next = pair_remaining;
            uniform_remaining_next = pair_uniform_remaining;
            uniform_pair_read_next = pair_uniform_read;
            captured_next = pair_captured | immediate;
            uniform_captured_next = pair_uniform_captured;
        end else if (issue_first_only) begin
            read_enable_next = first_read_enable;
            remaining_next = first_remaining;
            uniform_remaining_next = first_uniform_remaining;
            uniform_pair_read_next = first_uniform_read;
            captured_next = first_captured | (immediate & 6'b000111);
            uniform_captured_next = first_uniform_captured;
        end else begin
            read_enable_next = '0;
            remaining_next = '0;
            uniform_remaining_next = '0;
            uniform_pair_read_next = 1'b0;
            captured_next = '0;
            uniform_captured_next = '0;
        end

        // Addresses matter only with their enables
        read_address_next = continuing ? next_read_address : pair_read_address;
        uniform_pair_address_next = continuing ? next_uniform_address : pair_uniform_address;

        operand_load_next = captured_next;
        operand_load_next[1] = captured_next[1] | uniform_captured_next[0];
        operand_load_next[4] = captured_next[4] | uniform_captured_next[1];

        allocate_next = issue_allocate;
        allocate_entry_next = issue_allocate_entry;
        if (!continuing) begin
            allocate_next = issue_pair ? reuse_allocate : reuse_allocate & 6'b000111;
            allocate_entry_next = reuse_allocate_entry;
        end
    end

    // A reuse entry loads with its operand register
    always_comb begin
        reuse_load_next = '0;
        for (int j = 0; j < 6; j++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                reuse_load_next[j * ENTRIES + e] = operand_load_next[j] & allocate_next[j]
                                                 & (allocate_entry_next[j] == INDEX'(e));
            end
        end
    end

    assign cycle_enable = reset | head_valid | issue_valid;

    clock_gate u_cycle_gate (
        .clk         (clk),
        .enable      (cycle_enable),
        .test_enable (test_mode),
        .gated_clk   (cycle_clock)
    );

    always_ff @(posedge cycle_clock) begin
        if (reset) begin
            issue_valid <= 1'b0;
            issue_last <= 1'b0;
            issue_first <= 1'b0;
            issue_remaining <= '0;
            issue_uniform_remaining <= '0;
            read_enable <= '0;
            operand_load <= '0;
            reuse_load <= '0;
        end else begin
            issue_valid <= valid_next;
            issue_last <= valid_next & ~|remaining_next & ~|uniform_remaining_next;
            issue_first <= valid_next & ~continuing;
            issue_remaining <= remaining_next;
            issue_uniform_remaining <= uniform_remaining_next;
            read_enable <= read_enable_next;
            operand_load <= operand_load_next;
            reuse_load <= reuse_load_next;
        end
        read_address <= read_address_next;
    end

    // ========================================================================
    // Issue register, per pair
    // ========================================================================

    logic [1:0] slot_mask;

    assign slot_mask = {issue_pair, 1'b1};

    clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (enter[0]),
        .test_enable (test_mode),
        .gated_clk   (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
        issue_launch <= head_launch & slot_mask;
        issue_pipe <= head_pipe & slot_mask;
        issue_load <= head_load & slot_mask;
        issue_store <= |(head_store & slot_mask);
        issue_illegal <= |(head_illegal & slot_mask);
        issue_lane_count <= head_lane_count[0] + (issue_pair ? head_lane_count[1] : 4'd0);
        issue_allocate <= allocate_next;
        issue_allocate_entry <= allocate_entry_next;
        issue_same_word <= head_same_word;
        issue_uniform_same <= head_uniform_same;
    end

    // Slot fields, gated per slot. They load once more when an empty slot
    // follows an operation, so that its source codes go constant.
    for (genvar s = 0; s < 2; s++) begin : g_issue_slot
        logic            slot_clock;
        logic            occupied;
        logic            full_mask;
        logic [3:0]      warp;
        logic [5:0]      destination;
        logic [3:0]      lane_mask;
        logic [7:0]      control;
        logic [5:0]      uniform_word;
        logic [2:0][1:0] bank;
        logic [2:0][6:0] word;
        logic [2:0][4:0] source;

        // The flag runs on the free clock, to keep reset off the gate enable,
        // which the issue decision reaches late in the cycle.
        always_ff @(posedge clk) begin
            if (reset) begin
                occupied <= 1'b0;
            end else if (enter[s]) begin
                occupied <= head_real[s];
            end
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (enter[s] & (head_real[s] | occupied)),
            .test_enable (test_mode),
            .gated_clk   (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            full_mask <= head_full_mask[s];
            warp <= head_warp[s];
            destination <= head_destination[s];
            lane_mask <= head_lane_mask[s];
            control <= head_launch_control[s];
            uniform_word <= head_uniform_word[s];
            bank <= operand_bank[3 * s +: 3];
            word <= operand_word[3 * s +: 3];
            source <= source_code[3 * s +: 3];
        end

        assign issue_full_mask[s] = full_mask;
        assign issue_warp[s] = warp;
        assign issue_destination[s] = destination;
        assign issue_lane_mask[s] = lane_mask;
        assign issue_launch_control[s] = control;
        assign issue_uniform_word[s] = uniform_word;
        assign issue_bank[3 * s +: 3] = bank;
        assign issue_word[3 * s +: 3] = word;
        assign issue_source[3 * s +: 3] = source;
    end

    assign operand_source = issue_source;

    // ========================================================================
    // Launch register, T+1
    // ========================================================================

    logic issue_leaving;
    logic launch_clock;
    logic launch_control_clock;

    assign issue_leaving = issue_valid & issue_last;

    clock_gate u_launch_gate (
        .clk         (clk),
        .enable      (reset | issue_leaving | |launch | illegal_seen),
        .test_enable (test_mode),
        .gated_clk   (launch_clock)
    );

    always_ff @(posedge launch_clock) begin
        if (reset) begin
            launch <= '0;
            illegal_seen <= 1'b0;
        end else begin
            launch <= issue_leaving ? issue_launch : 2'b00;
            illegal_seen <= issue_leaving & issue_illegal;
        end
    end

    // Controls of a slot that does not launch read as zero, and they clear
    // in the cycle after a launch.
    clock_gate u_launch_control_gate (
        .clk         (clk),
        .enable      ((issue_leaving & |issue_launch) | |launch),
        .test_enable (test_mode),
        .gated_clk   (launch_control_clock)
    );

    always_ff @(posedge launch_control_clock) begin
        launch_control[7:0] <= {8{issue_leaving & issue_launch[0]}} & issue_launch_control[0];
        launch_control[15:8] <= {8{issue_leaving & issue_launch[1]}} & issue_launch_control[1];
    end

    // ========================================================================
    // In-flight destinations
    // ========================================================================

    logic       store_age2;
    logic [3:0] lane_count_age7;
    logic       inflight_active;

    issue_inflight u_inflight (
        .clk             (clk),
        .reset           (reset),
        .test_mode       (test_mode),
        .issue           (issue_leaving),
        .pipe            (issue_pipe),
        .load            (issue_load),
        .store           (issue_store),
        .warp            (issue_warp),
        .destination     (issue_destination),
        .full_mask       (issue_full_mask),
        .lane_mask       (issue_lane_mask),
        .lane_count      (issue_lane_count),
        .store_age2      (store_age2),
        .full_age4       (full_age4),
        .warp_age4       (warp_age4),
        .register_age4   (register_age4),
        .pipe_age5       (pipe_age5),
        .load_age5       (load_age5),
        .full_age5       (full_age5),
        .warp_age5       (warp_age5),
        .register_age5   (register_age5),
        .lane_mask_age5  (lane_mask_age5),
        .pipe_age6       (pipe_age6),
        .full_age6       (full_age6),
        .warp_age6       (warp_age6),
        .register_age6   (register_age6),
        .lane_count_age7 (lane_count_age7),
        .active          (inflight_active)
    );

    // ========================================================================
    // Loads and bank writes
    // ========================================================================

    logic [3:0]           pipe_busy;
    logic [3:0][1:0]      load_write;
    logic [3:0][1:0][1:0] load_write_entry;
    logic [3:0][6:0]      load_write_word;
    logic                 load_candidate;
    logic                 load_active;

    issue_load_control u_load_control (
        .clk              (clk),
        .reset            (reset),
        .test_mode        (test_mode),
        .ld_valid         (ld_valid),
        .ld_warp          (ld_warp),
        .ld_reg           (ld_reg),
        .load_entry       (load_entry),
        .ld_credit        (ld_credit),
        .ldw_age5         (load_age5),
        .pipe_busy        (pipe_busy),
        .write            (load_write),
        .write_entry      (load_write_entry),
        .write_word       (load_write_word),
        .release_half     (release_half),
        .release_warp     (release_warp),
        .release_row      (release_row),
        .waiting          (load_waiting),
        .candidate        (load_candidate),
        .active           (load_active)
    );

    issue_write_control u_write_control (
        .clk            (clk),
        .reset          (reset),
        .test_mode      (test_mode),
        .pipe           (pipe_age5),
        .warp           (warp_age5),
        .destination    (register_age5),
        .lane_mask      (lane_mask_age5),
        .pipe_busy      (pipe_busy),
        .load_write     (load_write),
        .load_entry     (load_write_entry),
        .load_word      (load_write_word),
        .load_candidate (load_candidate),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_source   (write_source),
        .write_half     (write_half)
    );

    // ========================================================================
    // Store credits
    // ========================================================================

    logic store_enter;

    assign store_enter = |(enter & head_store);

    always_ff @(posedge clk) begin
        if (reset) begin
            store_credit <= 3'd4;
        end else begin
            store_credit <= store_credit + 3'(st_credit) - 3'(store_enter);
        end
    end

    // ========================================================================
    // Uniform port and register-port access
    // ========================================================================

    logic        uniform_clock;
    logic        uniform_data_clock;
    logic [31:0] uniform_write_word;

    clock_gate u_uniform_gate (
        .clk         (clk),
        .enable      (reset | head_valid | issue_valid | regport_request | regport_grant),
        .test_enable (test_mode),
        .gated_clk   (uniform_clock)
    );

    // A granted read or write replaces the pair's uniform read in its cycle
    always_ff @(posedge uniform_clock) begin
        if (reset) begin
            regport_grant <= 1'b0;
            uniform_read_enable <= 1'b0;
            uniform_write_enable <= 1'b0;
        end else begin
            regport_grant <= grant_next;
            uniform_read_enable <= (grant_next & ~regport_write) | uniform_pair_read_next;
            uniform_write_enable <= grant_next & regport_write;
        end
        uniform_read_address <= grant_next ? regport_index[6:1] : uniform_pair_address_next;
        uniform_write_address <= regport_index[6:1];
        uniform_write_half <= {regport_index[0], ~regport_index[0]};
    end

    clock_gate u_uniform_data_gate (
        .clk         (clk),
        .enable      (grant_next & regport_write),
        .test_enable (test_mode),
        .gated_clk   (uniform_data_clock)
    );

    always_ff @(posedge uniform_data_clock) begin
        uniform_write_word <= regport_wdata;
    end

    assign uniform_write_data = {uniform_write_word, uniform_write_word};

    // ========================================================================
    // Status and lane enable
    // ========================================================================

    logic status_clock;

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      (reset | inflight_active | st_valid | |fma_retired),
        .test_enable (test_mode),
        .gated_clk   (status_clock)
    );

    always_ff @(posedge status_clock) begin
        if (reset) begin
            st_valid <= 1'b0;
            fma_retired <= '0;
        end else begin
            st_valid <= store_age2;
            fma_retired <= lane_count_age7;
        end
    end

    // The lane enable is held during reset and for one cycle after it, so that
    // each lane's reset register, which runs on the gated block clock, takes
    // the release. keep stops synthesis from merging reset_delayed with the
    // top's lane reset copies, which equal it.
    logic reset_delayed;

    (* keep *)
    always_ff @(posedge clk) begin
        reset_delayed <= reset;
    end

    always_ff @(posedge clk) begin
        lane_enable <= reset | reset_delayed | head_valid | issue_valid | inflight_active | load_active;
        busy <= ~reset & (queue_valid | head_valid | issue_valid | inflight_active | load_active);
    end

endmodule
