// ============================================================================
// issue_decode.sv    Decode of one operation for the head register
// ============================================================================

module issue_decode (
    input  logic [45:0]     operation,
    output logic            real_op,
    output logic            pipe,
    output logic            load,
    output logic            store,
    output logic            illegal,
    output logic            has_destination,
    output logic            launch,
    output logic [2:0]      bank_use,
    output logic            uniform_use,
    output logic            constant_one,
    output logic            constant_zero,
    output logic [2:0]      reuse_mark,
    output logic [3:0]      warp,
    output logic [5:0]      destination,
    output logic [2:0][5:0] source,
    output logic [5:0]      uniform_word,
    output logic            uniform_half,
    output logic [3:0]      lane_mask,
    output logic            full_mask,
    output logic [3:0]      lane_count,
    output logic [7:0]      launch_control
);

    logic [2:0] opcode;
    logic       ffma;
    logic       fmul;
    logic       fadd;
    logic       fmov;
    logic       product;
    logic       addend;
    logic       arithmetic;
    logic [3:0] mask_count;

    // Opcode
    assign opcode = operation[45:43];
    assign ffma = opcode == 3'd1;
    assign fmul = opcode == 3'd2;
    assign fadd = opcode == 3'd3;
    assign fmov = opcode == 3'd4;
    assign load = opcode == 3'd5;
    assign store = opcode == 3'd6;
    assign illegal = opcode == 3'd7;

    assign real_op = opcode != 3'd0;
    assign arithmetic = ffma | fmul | fadd;
    assign pipe = arithmetic | fmov;
    assign has_destination = pipe | load;
    assign launch = pipe | store;

    // Operands read
    assign product = ffma | fmul;
    assign addend = ffma | fadd;

    assign bank_use[0] = pipe;
    assign bank_use[1] = product & ~operation[5];
    assign bank_use[2] = addend | store;
    assign uniform_use = product & operation[5];
    assign constant_one = fadd;
    assign constant_zero = fmul;

    // Marks on operands that are not read from a bank are ignored
    assign reuse_mark = operation[8:6] & bank_use;

    // Register fields
    assign warp = operation[36:33];
    assign destination = operation[32:27];
    assign source[0] = operation[26:21];
    assign source[1] = operation[20:15];
    assign source[2] = operation[14:9];
    assign uniform_word = {operation[4], operation[20:16]};
    assign uniform_half = operation[15];
    assign lane_mask = operation[3:0];
    assign full_mask = &operation[3:0];

    // Lane-FMAs retired
    assign mask_count = {3'd0, operation[0]} + {3'd0, operation[1]} + {3'd0, operation[2]} + {3'd0, operation[3]};
    assign lane_count = arithmetic ? mask_count : 4'd0;

    // Launch control {store, sat, abs c b a, neg_c, neg_p, move}
    assign launch_control[7] = store;
    assign launch_control[6] = arithmetic & operation[37];
    assign launch_control[5] = addend & operation[40];
    assign launch_control[4] = product & operation[39];
    assign launch_control[3] = arithmetic & operation[38];
    assign launch_control[2] = addend & operation[41];
    assign launch_control[1] = arithmetic & operation[42];
    assign launch_control[0] = fmov;

endmodule
