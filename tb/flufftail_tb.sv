// ============================================================================
// flufftail_tb.sv    Self-checking testbench of the lane block
// ============================================================================

`timescale 1ns/1ps

module flufftail_tb;

    localparam int    DEPTH      = 8192;
    localparam int    CONTROL    = 128;
    localparam int    STATUS     = 129;
    localparam int    CYCLES     = 130;
    localparam int    FMA_COUNT  = 131;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real    clk_period = 1.176;
    real    reg_half = 5.0;
    logic   clk = 1'b0;
    logic   clk_reg = 1'b0;
    logic   rst_n = 1'b0;
    logic   rst_reg_n = 1'b0;
    longint cycle = 0;
    string  test_name = "";
    int     seed = 1;

    initial begin
        real period;
        if ($value$plusargs("period_ns=%f", period))
            clk_period = period;
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        int phase;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        phase = $urandom % 1000;
        #(phase * 0.01);
        forever begin
            #(reg_half);
            clk_reg = ~clk_reg;
        end
    end

    // The block takes transfers from the fourth clk edge and the third clk_reg
    // edge after release. Outputs must be low from a few edges into a reset.
    logic core_live;
    logic core_next_live;
    logic core_quiet;
    int   core_release_edges;
    logic reg_live;
    logic reg_next_live;
    logic reg_quiet;
    int   reg_release_edges;
    int   core_resets = 0;

    reset_window u_core_window (
        .clk           (clk),
        .reset_n       (rst_n),
        .first_edge    (4),
        .settle_edges  (4),
        .live          (core_live),
        .next_live     (core_next_live),
        .quiet         (core_quiet),
        .release_edges (core_release_edges)
    );

    reset_window u_reg_window (
        .clk           (clk_reg),
        .reset_n       (rst_reg_n),
        .first_edge    (3),
        .settle_edges  (2),
        .live          (reg_live),
        .next_live     (reg_next_live),
        .quiet         (reg_quiet),
        .release_edges (reg_release_edges)
    );

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(negedge rst_n)
        core_resets++;

    function automatic real clk_reg_period();
        return 2.0 * reg_half;
    endfunction

    // Minimum reset lengths of the specification
    function automatic real core_reset_length();
        return 8.0 * clk_period;
    endfunction

    function automatic real reg_reset_length();
        return 2.0 * clk_reg_period() + 4.0 * clk_period;
    endfunction

    // ========================================================================
    // Block and its neighbours
    // ========================================================================

    logic         sched_valid;
    logic [91:0]  sched_op;
    logic         sched_ready;
    logic         ld_valid;
    logic [127:0] ld_data;
    logic [3:0]   ld_warp;
    logic [5:0]   ld_reg;
    logic [3:0]   ld_mask;
    logic         ld_credit;
    logic         st_valid;
    logic [127:0] st_data;
    logic         st_credit;
    logic         reg_req;
    logic         reg_we;
    logic [7:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [19:0]  scan_in = '0;
    logic [19:0]  scan_out;
    int           pairs_taken;

    flufftail dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .sched_valid (sched_valid),
        .sched_op    (sched_op),
        .sched_ready (sched_ready),
        .ld_valid    (ld_valid),
        .ld_data     (ld_data),
        .ld_warp     (ld_warp),
        .ld_reg      (ld_reg),
        .ld_mask     (ld_mask),
        .ld_credit   (ld_credit),
        .st_valid    (st_valid),
        .st_data     (st_data),
        .st_credit   (st_credit),
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    scheduler_driver u_scheduler (
        .clk         (clk),
        .rst_n       (rst_n),
        .live        (core_live),
        .next_live   (core_next_live),
        .cycle       (cycle),
        .sched_ready (sched_ready),
        .sched_valid (sched_valid),
        .sched_op    (sched_op),
        .taken       (pairs_taken)
    );

    load_store_unit u_lsu (
        .clk         (clk),
        .rst_n       (rst_n),
        .live        (core_live),
        .next_live   (core_next_live),
        .cycle       (cycle),
        .pairs_taken (pairs_taken),
        .ld_valid    (ld_valid),
        .ld_data     (ld_data),
        .ld_warp     (ld_warp),
        .ld_reg      (ld_reg),
        .ld_mask     (ld_mask),
        .ld_credit   (ld_credit),
        .st_valid    (st_valid),
        .st_credit   (st_credit)
    );

    store_checker u_stores (
        .clk         (clk),
        .rst_n       (rst_n),
        .live        (core_live),
        .cycle       (cycle),
        .st_valid    (st_valid),
        .st_data     (st_data)
    );

    register_requester u_requester (
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .live        (reg_live),
        .next_live   (reg_next_live),
        .core_cycle  (cycle),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata)
    );

    // ========================================================================
    // Verdict
    // ========================================================================

    int errors = 0;
    bit verbose = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 40)
            $display("ERROR %0t ns, clk cycle %0d: %s", $realtime, cycle, text);
    endfunction

    task automatic finish_run();
        $display("run %s: %0d cycles, %0d pairs taken in the last program, %0d register accesses",
                 test_name, cycle, pairs_taken, u_requester.accesses);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $finish;
    endtask

    // Named cases, all of a run or the one that +only=NAME picks
    string case_name = "";
    string only_case = "";
    int    case_errors = 0;

    function automatic bit case_begin(string name);
        if (only_case != "" && only_case != name)
            return 0;
        case_name = name;
        case_errors = errors;
        $display("CASE %s start at %0t ns, cycle %0d", name, $realtime, cycle);
        return 1;
    endfunction

    function automatic void case_end();
        int found;
        found = errors - case_errors;
        if (found == 0)
            $display("CASE %s PASS", case_name);
        else
            $display("CASE %s FAIL with %0d errors", case_name, found);
    endfunction

    // Overall watchdog
    real watchdog_ns = 1000000.0;

    initial begin
        real limit;
        if ($value$plusargs("watchdog_ns=%f", limit))
            watchdog_ns = limit;
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_run();
    end

    // ========================================================================
    // Output checks in every cycle
    // ========================================================================

    bit core_checked = 0;
    bit reg_checked = 0;
    longint last_ready_high = 0;
    longint last_not_live = 0;

    always @(posedge clk) begin
        if (core_quiet)
            core_checked = 1;
        if (core_checked) begin
            if ($isunknown({sched_ready, ld_credit, st_valid}))
                fail($sformatf("unknown control output: sched_ready %b ld_credit %b st_valid %b",
                               sched_ready, ld_credit, st_valid));
            if (st_valid === 1'b1 && $isunknown(st_data))
                fail("unknown st_data with st_valid");
        end
        if (core_quiet && (sched_ready !== 1'b0 || ld_credit !== 1'b0 || st_valid !== 1'b0))
            fail($sformatf("output high in core reset: sched_ready %b ld_credit %b st_valid %b",
                           sched_ready, ld_credit, st_valid));
        if (!core_live)
            last_not_live = cycle;
        else if (sched_ready === 1'b1)
            last_ready_high = cycle;
    end

    always @(posedge clk_reg) begin
        if (reg_quiet)
            reg_checked = 1;
        if (reg_checked) begin
            if ($isunknown(reg_ack))
                fail("unknown reg_ack");
            if (reg_ack === 1'b1 && $isunknown(reg_rdata))
                fail("unknown reg_rdata with reg_ack");
        end
        if (reg_quiet && reg_ack !== 1'b0)
            fail("reg_ack high in register port reset");
    end

    // ========================================================================
    // Register port accesses
    // ========================================================================

    logic [31:0] uniform_shadow [128];
    bit          uniform_known [128];
    bit          uniform_used [128];
    bit          count_enable = 0;
    bit          illegal_expected = 0;
    bit          port_locked = 0;

    initial
        for (int u = 0; u < 128; u++) begin
            uniform_shadow[u] = '0;
            uniform_known[u] = 0;
            uniform_used[u] = 0;
        end

    task automatic port_access(input bit write, input int address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit done);
        while (port_locked)
            @(posedge clk_reg);
        port_locked = 1;
        u_requester.access(write, address[7:0], wdata, rdata, done);
        port_locked = 0;
        if (u_requester.timed_out)
            finish_run();
        if (write && address < 128) begin
            if (done) begin
                uniform_shadow[address] = wdata;
                uniform_known[address] = 1;
            end else if (uniform_shadow[address] !== wdata) begin
                uniform_known[address] = 0;
            end
        end
    endtask

    // Register-port reset can end a write: it is made again, which is harmless
    task automatic port_write(int address, logic [31:0] data);
        logic [31:0] ignored;
        bit done;
        do
            port_access(1, address, data, ignored, done);
        while (!done);
        if (address == CONTROL)
            count_enable = data[0];
        if (address == STATUS && data[0])
            illegal_expected = 0;
    endtask

    task automatic port_read(int address, output logic [31:0] data);
        bit done;
        do
            port_access(0, address, '0, data, done);
        while (!done);
    endtask

    task automatic port_check(int address, logic [31:0] expected, string what);
        logic [31:0] data;
        port_read(address, data);
        if (data !== expected)
            fail($sformatf("register %0d (%s) reads %08h, expected %08h", address, what, data, expected));
    endtask

    // Counters against the core cycles around the enabling write and the read
    longint enable_request = 0;
    longint enable_ack = 0;

    task automatic enable_counters();
        port_write(CONTROL, 32'h3);
        enable_request = u_requester.request_cycle;
        enable_ack = u_requester.ack_cycle;
    endtask

    task automatic check_cycle_counter();
        logic [31:0] data;
        longint low;
        longint high;
        port_read(CYCLES, data);
        low = u_requester.request_cycle - enable_ack - 4;
        high = u_requester.ack_cycle - enable_request + 4;
        if (longint'(data) < low || longint'(data) > high)
            fail($sformatf("cycle counter %0d outside %0d to %0d", data, low, high));
    endtask

    task automatic check_idle_registers(int fma_expected);
        port_check(FMA_COUNT, fma_expected, "lane-FMA counter");
        check_cycle_counter();
        port_check(CONTROL, {31'b0, count_enable}, "control");
        port_check(STATUS, {31'b0, illegal_expected}, "status of an idle block");
        if (illegal_expected) begin
            port_write(STATUS, 32'h1);
            port_check(STATUS, 32'h0, "status after clearing illegal");
        end
    endtask

    // Background traffic: reads and writes of uniform registers and reads
    // of the others. A write to a register that the program reads repeats its value.
    bit traffic_on = 0;
    bit traffic_running = 0;
    int traffic_accesses = 0;

    task automatic port_traffic();
        logic [31:0] data;
        logic [31:0] previous_cycles;
        bit done;
        int resets_before;
        traffic_running = 1;
        previous_cycles = '0;
        while (traffic_on) begin
            int choice;
            int u;
            choice = $urandom % 100;
            u = $urandom % 128;
            resets_before = core_resets;
            if (choice < 40) begin
                port_access(0, u, '0, data, done);
                if (done && uniform_known[u] && data !== uniform_shadow[u])
                    fail($sformatf("uniform %0d reads %08h under traffic, expected %08h", u, data,
                                   uniform_shadow[u]));
            end else if (choice < 65) begin
                data = uniform_used[u] && uniform_known[u] ? uniform_shadow[u] : $urandom;
                if (!uniform_used[u] || uniform_known[u])
                    port_access(1, u, data, data, done);
            end else if (choice < 78) begin
                port_access(0, STATUS, '0, data, done);
                if (done && resets_before == core_resets && last_ready_high < u_requester.request_cycle
                        && last_not_live < u_requester.request_cycle && data[1] !== 1'b1)
                    fail($sformatf("status busy is 0 with the queue full (%08h)", data));
            end else if (choice < 86) begin
                port_access(0, CONTROL, '0, data, done);
                if (done && resets_before == core_resets && data !== {31'b0, count_enable})
                    fail($sformatf("control reads %08h under traffic", data));
            end else if (choice < 93) begin
                port_access(0, 132 + $urandom % 124, '0, data, done);
                if (done && data !== '0)
                    fail($sformatf("unused address reads %08h", data));
            end else begin
                port_access(0, CYCLES, '0, data, done);
                if (done && resets_before == core_resets && count_enable && data < previous_cycles)
                    fail($sformatf("cycle counter went back from %0d to %0d", previous_cycles, data));
                if (done)
                    previous_cycles = data;
            end
            traffic_accesses++;
        end
        traffic_running = 0;
    endtask

    task automatic traffic_start();
        traffic_on = 1;
        fork
            port_traffic();
        join_none
    endtask

    task automatic traffic_stop();
        traffic_on = 0;
        while (traffic_running)
            @(posedge clk_reg);
    endtask

    // ========================================================================
    // Programs
    // ========================================================================

    string       program_name = "";

    // Programs under the resets and under register-port traffic, which a
    // plusarg can replace to narrow down a failure
    string       case_folder = "tests/cases/";
    string       reset_case = "loads";
    string       inflight_case = "workload";
    string       uniform_case = "workload";
    logic [31:0] program_counts [4];
    logic [31:0] program_uniform [128];
    int          pair_fmas [DEPTH];
    int          first_store_pair = 0;
    bit          program_illegal = 0;

    function automatic bit readable(string path);
        int file;
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", path));
            return 0;
        end
        $fclose(file);
        return 1;
    endfunction

    // Reads a case into the scheduler, the load-store unit and the store checker.
    // A case split by a reset gives part 1, its pairs before the split, or part 2,
    // the rest.
    function automatic bit prepare(string name, int part = 0);
        string base;
        int pairs;
        int loads;
        int stores;
        int fmas;
        logic [31:0] split [1];
        int stores_before;
        int fmas_before;
        int late_loads;
        base = {case_folder, name};
        program_name = name;
        foreach (program_counts[i])
            program_counts[i] = '1;
        for (int i = 0; i < DEPTH; i++) begin
            u_scheduler.pairs[i] = '1;
            u_lsu.returns[i] = '1;
            u_stores.expected[i] = '1;
        end
        if (!(readable({base, ".count.hex"}) && readable({base, ".prog.hex"}) &&
              readable({base, ".load.hex"}) && readable({base, ".store.hex"}) &&
              readable({base, ".uniform.hex"})))
            return 0;
        $readmemh({base, ".count.hex"}, program_counts);
        $readmemh({base, ".prog.hex"}, u_scheduler.pairs);
        $readmemh({base, ".load.hex"}, u_lsu.returns);
        $readmemh({base, ".store.hex"}, u_stores.expected);
        $readmemh({base, ".uniform.hex"}, program_uniform);
        split[0] = '0;
        if (part != 0) begin
            if (!readable({base, ".split.hex"}))
                return 0;
            $readmemh({base, ".split.hex"}, split);
        end
        if ($isunknown(program_counts[3]) || program_counts[3] === '1 || program_counts[0] >= DEPTH
                || program_counts[1] >= DEPTH || program_counts[2] >= DEPTH) begin
            fail($sformatf("%s.count.hex does not hold four numbers below %0d", base, DEPTH));
            return 0;
        end

        // LDW tags, uniforms read, lane-FMAs, STW and illegal opcodes
        loads = 0;
        stores = 0;
        fmas = 0;
        stores_before = 0;
        fmas_before = 0;
        late_loads = 0;
        program_illegal = 0;
        first_store_pair = -1;
        foreach (uniform_used[u])
            uniform_used[u] = 0;
        for (int i = 0; i < program_counts[0]; i++) begin
            pair_fmas[i] = 0;
            for (int slot = 0; slot < 2; slot++) begin
                logic [45:0] operation;
                logic [2:0] opcode;
                operation = u_scheduler.pairs[i][46 * slot +: 46];
                opcode = operation[45:43];
                if ((opcode == 3'd1 || opcode == 3'd2) && operation[5])
                    uniform_used[{operation[4], operation[20:15]}] = 1;
                if (opcode >= 3'd1 && opcode <= 3'd3)
                    pair_fmas[i] += $countones(operation[3:0]);
                if (opcode == 3'd5 && i >= split[0])
                    late_loads++;
                if (opcode == 3'd5 && loads < DEPTH) begin
                    u_lsu.load_pair[loads] = i;
                    u_lsu.load_warp[loads] = operation[36:33];
                    u_lsu.load_register[loads] = operation[32:27];
                    loads++;
                end
                if (opcode == 3'd6) begin
                    if (stores == 0)
                        first_store_pair = i;
                    if (i < split[0])
                        stores_before++;
                    stores++;
                end
                if (opcode == 3'd7)
                    program_illegal = 1;
            end
            fmas += pair_fmas[i];
            if (i < split[0])
                fmas_before += pair_fmas[i];
        end

        pairs = program_counts[0];
        if (pairs == 0 || u_scheduler.pairs[pairs - 1] === '1 || u_scheduler.pairs[pairs] !== '1)
            fail($sformatf("%s.prog.hex does not hold %0d pairs", base, pairs));
        if (loads != program_counts[1] || (loads > 0 && u_lsu.returns[loads - 1] === '1)
                || u_lsu.returns[loads] !== '1)
            fail($sformatf("%s holds %0d LDW, its count file %0d, with returns to match", base, loads,
                           program_counts[1]));
        if (stores != program_counts[2] || u_stores.expected[stores] !== '1)
            fail($sformatf("%s holds %0d STW, its count file %0d, with stores to match", base, stores,
                           program_counts[2]));
        if (fmas != program_counts[3])
            fail($sformatf("%s holds %0d lane-FMAs, its count file %0d", base, fmas, program_counts[3]));

        // Every load of a split case is written before its reset
        if (part != 0 && (split[0] == 0 || split[0] >= pairs || late_loads > 0)) begin
            fail($sformatf("%s.split.hex: split at pair %0d of %0d, with %0d LDW after it", base, split[0], pairs,
                           late_loads));
            return 0;
        end
        if (part == 1) begin
            pairs = split[0];
            stores = stores_before;
            fmas = fmas_before;
        end
        if (part == 2) begin
            for (int i = 0; i < DEPTH; i++) begin
                u_scheduler.pairs[i] = i + split[0] < DEPTH ? u_scheduler.pairs[i + split[0]] : '1;
                u_stores.expected[i] = i + stores_before < DEPTH ? u_stores.expected[i + stores_before] : '1;
            end
            pairs -= split[0];
            loads = 0;
            stores -= stores_before;
            fmas -= fmas_before;
        end
        program_counts = '{pairs, loads, stores, fmas};
        u_scheduler.load(pairs);
        u_lsu.load(loads);
        u_stores.load(stores);

        // Order of the stores after the split, which the case generator keeps
        if (part == 2)
            u_stores.labels = '{"STW of the first pair", "result of the first pair", "result of the reuse hit"};
        return 1;
    endfunction

    task automatic preload_uniforms();
        for (int u = 0; u < 128; u++)
            if (uniform_used[u] && !(uniform_known[u] && uniform_shadow[u] === program_uniform[u]))
                port_write(u, program_uniform[u]);
    endtask

    // Load returns: pairs ahead of the LDW at most, delay range in cycles and
    // the chance of a gap in percent
    task automatic returns(string timing);
        case (timing)
            "prompt": u_lsu.set_loads(0, 0, 2, 0);
            "early":  u_lsu.set_loads(100000, 0, 0, 0);
            "late":   u_lsu.set_loads(0, 12, 40, 0);
            default:  u_lsu.set_loads(6, 0, 30, 30);
        endcase
    endtask

    // Starts on a falling edge, so that the first pair is offered at the next edge
    task automatic launch(int offer_percent);
        @(negedge clk);
        u_lsu.start();
        u_stores.start();
        u_scheduler.start(offer_percent);
    endtask

    // Waits until every pair is taken, every store seen and every load written
    task automatic settle();
        longint progress_cycle;
        int seen;
        int last_seen;
        progress_cycle = cycle;
        last_seen = -1;
        forever begin
            @(posedge clk);
            seen = pairs_taken + u_stores.received + u_lsu.credits_back + u_lsu.returns_sent;
            if (seen != last_seen) begin
                last_seen = seen;
                progress_cycle = cycle;
            end
            if (u_scheduler.done() && u_stores.complete() && u_lsu.settled())
                break;
            if (cycle - progress_cycle > 5000) begin
                fail($sformatf("%s hangs: %0d of %0d pairs taken, %0d of %0d stores, %0d of %0d loads sent, %0d credits back",
                               program_name, pairs_taken, program_counts[0], u_stores.received,
                               program_counts[2], u_lsu.next_load, program_counts[1], u_lsu.credits_back));
                finish_run();
            end
        end
        repeat (40)
            @(posedge clk);
        if (program_illegal)
            illegal_expected = 1;
    endtask

    // One program from its vector files, with its checks. A case that acts
    // while the program runs calls the two halves itself.
    task automatic begin_program(string name, output bit ready, input int offer_percent = 100,
                                 input bit traffic = 0, input int part = 0);
        ready = prepare(name, part);
        if (!ready)
            return;
        preload_uniforms();
        enable_counters();
        if (traffic)
            traffic_start();
        launch(offer_percent);
    endtask

    task automatic end_program();
        settle();
        traffic_stop();
        check_idle_registers(program_counts[3]);
    endtask

    task automatic run_program(string name, int offer_percent = 100, bit traffic = 0, int part = 0);
        bit ready;
        begin_program(name, ready, offer_percent, traffic, part);
        if (ready)
            end_program();
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Both resets from time zero, each for its minimum length
    task automatic power_up();
        u_scheduler.garbage = 1;
        u_lsu.garbage = 1;
        fork
            core_reset_pulse();
            reg_reset_pulse();
        join
        wait_live();
        count_enable = 0;
        illegal_expected = 0;
        check_reset_values();
    endtask

    task automatic wait_live();
        while (!core_live)
            @(posedge clk);
        while (!reg_live)
            @(posedge clk_reg);
    endtask

    task automatic check_reset_values();
        port_check(CONTROL, 32'h0, "control after reset");
        port_check(STATUS, 32'h0, "status after reset");
        port_check(CYCLES, 32'h0, "cycle counter after reset");
        port_check(FMA_COUNT, 32'h0, "lane-FMA counter after reset");
    endtask

    // Resets are asserted away from a clk edge and held for their minimum length.
    // The scheduler and the load-store unit drive noise while the block is in reset.
    function automatic real off_edge();
        int percent;
        percent = 15 + $urandom % 50;
        return (percent < 40 ? percent : percent + 20) * 0.01 * clk_period;
    endfunction

    // A reset edge at the time of a clock edge would make the outcome depend on
    // the simulator's order of events, so it is moved 0.1 ns away
    realtime clk_edge_time = 0.0;
    realtime reg_edge_time = 0.0;

    always @(clk)
        clk_edge_time = $realtime;

    always @(clk_reg)
        reg_edge_time = $realtime;

    function automatic bit near_edge(realtime last, real half_period);
        realtime since;
        since = $realtime - last;
        while (since >= half_period)
            since -= half_period;
        return since < 0.05 || half_period - since < 0.05;
    endfunction

    task automatic clear_of_edges();
        while (near_edge(clk_edge_time, clk_period / 2.0) || near_edge(reg_edge_time, reg_half))
            #0.1;
    endtask

    task automatic core_reset_pulse();
        clear_of_edges();
        rst_n = 1'b0;
        u_stores.armed = 0;
        #(core_reset_length());
        clear_of_edges();
        rst_n = 1'b1;
        count_enable = 0;
        illegal_expected = 0;
    endtask

    task automatic reg_reset_pulse();
        clear_of_edges();
        rst_reg_n = 1'b0;
        #(reg_reset_length());
        clear_of_edges();
        rst_reg_n = 1'b1;
    endtask

    // Edge k after release of rst_n, as a falling edge before it
    task automatic to_release_edge(int k);
        while (!(rst_n && core_release_edges == k - 1))
            @(negedge clk);
    endtask

    // ========================================================================
    // Figures
    // ========================================================================

    // Rate over whole warps (period pairs) of arithmetic pairs taken once every
    // load is written and the queue has filled, printed as a figure if named
    task automatic measure_rate(string figure, longint loads_done, longint full_cycle, int period,
                                int warp_cycles);
        int first;
        int last;
        int warps;
        int fmas;
        longint cycles;
        real rate;
        first = -1;
        last = -1;
        for (int i = 0; i < program_counts[0]; i++)
            if (pair_fmas[i] > 0) begin
                if (first < 0 && u_scheduler.taken_cycle[i] > full_cycle && full_cycle >= loads_done && full_cycle > 0)
                    first = i;
                last = i;
            end
        warps = first < 0 ? 0 : (last - first) / period;
        if (warps < 2) begin
            fail($sformatf("%s: no window of two warps once loads were done (cycle %0d) and the queue full (cycle %0d)",
                           program_name, loads_done, full_cycle));
            if (figure != "")
                $display("FIGURE %s 0", figure);
            return;
        end
        last = first + period * warps;
        fmas = 0;
        for (int i = first + 1; i <= last; i++)
            fmas += pair_fmas[i];
        cycles = u_scheduler.taken_cycle[last] - u_scheduler.taken_cycle[first];
        rate = real'(fmas) / real'(cycles);
        $display("window: pairs %0d to %0d, %0d lane-FMAs in %0d cycles", first, last, fmas, cycles);
        if (warp_cycles > 0 && cycles != warp_cycles * warps)
            fail($sformatf("%s: %0d cycles for %0d warps, expected %0d a warp", program_name, cycles, warps,
                           warp_cycles));
        if (figure == "")
            return;
        $display("FIGURE %s %0.3f", figure, rate);
        $display("FIGURE %s_start_ns %0.1f", figure, (u_scheduler.taken_cycle[first] + 0.5) * clk_period);
        $display("FIGURE %s_end_ns %0.1f", figure, (u_scheduler.taken_cycle[last] + 0.5) * clk_period);
    endtask

    // Pairs and cycles of each warp in the model's issue-rate estimate
    task automatic model_timing(string name, output int period, output int warp_cycles);
        logic [31:0] timing [2];
        timing = '{32, 0};
        if (readable({case_folder, name, ".cycles.hex"}))
            $readmemh({case_folder, name, ".cycles.hex"}, timing);
        period = timing[0];
        warp_cycles = timing[1];
    endtask

    // Runs a program with loads as early as the credits allow and notes when
    // the last load was written and when the queue first filled after that
    task automatic run_measured(string name, string figure, int period, int warp_cycles);
        bit ready;
        longint loads_done;
        longint full_cycle;
        returns("early");
        u_lsu.set_stores(1, 3);
        begin_program(name, ready);
        if (!ready)
            return;
        loads_done = 0;
        full_cycle = 0;
        fork
            settle();
            while (!u_scheduler.done()) begin
                @(posedge clk);
                if (loads_done == 0 && u_lsu.settled())
                    loads_done = cycle;
                if (loads_done != 0 && full_cycle == 0 && sched_valid && !sched_ready)
                    full_cycle = cycle;
            end
        join
        end_program();
        measure_rate(figure, loads_done, full_cycle, period, warp_cycles);
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // Sustained workload for the throughput figure and full-load power
    task automatic test_workload();
        power_up();
        // 36 cycles a warp with two reuse entries, as the specification derives
        run_measured("workload", "fma_per_cycle", 32, 36);
    endtask

    // One busy pipe per lane for partial-load power, at the model's issue rate
    task automatic test_onepipe();
        int period;
        int warp_cycles;
        power_up();
        model_timing("onepipe", period, warp_cycles);
        run_measured("onepipe", "onepipe_fma_per_cycle", period, warp_cycles);
    endtask

    // Long stretch with no traffic for idle power, then the block must still work
    task automatic test_idle();
        int latency;
        power_up();
        returns("prompt");
        run_program("directed_idle_a");
        $display("FIGURE idle_start_ns %0.1f", $realtime);
        repeat (3000) begin
            @(posedge clk);
            if (st_valid !== 1'b0 || ld_credit !== 1'b0 || sched_ready !== 1'b1)
                fail("activity at the ports of an idle block");
        end
        $display("FIGURE idle_end_ns %0.1f", $realtime);

        // A store of a loaded register, alone in an idle block, leaves 8 edges after acceptance
        if (case_begin("store_latency")) begin
            run_program("directed_idle_b");
            latency = int'(u_stores.first_store_cycle - u_scheduler.taken_cycle[first_store_pair]);
            if (latency != 8)
                fail($sformatf("first store %0d edges after its STW was taken, expected 8", latency));
            case_end();
        end

        returns("random");
        run_program("directed_r4");
    endtask

    // FMA special values and rounding
    task automatic test_arith();
        power_up();
        returns("prompt");
        u_lsu.set_stores(1, 4);
        run_program("arith");
    endtask

    // A case of one program
    task automatic program_case(string name, string vectors);
        if (case_begin(name)) begin
            run_program(vectors);
            case_end();
        end
    endtask

    // Hazards, bank conflicts and the design review's cases
    task automatic test_hazards();
        power_up();
        if (case_begin("hazards")) begin
            returns("random");
            u_lsu.set_stores(1, 6);
            run_program("hazards", 90);
            case_end();
        end

        if (case_begin("r2_same_word_read")) begin
            returns("prompt");
            run_program("directed_r2");
            returns("late");
            run_program("directed_r2_load");
            returns("random");
            run_program("directed_r2_load");
            case_end();
        end

        if (case_begin("r3_ldw_in_slot1")) begin
            returns("early");
            run_program("directed_r3");
            returns("late");
            run_program("directed_r3");
            case_end();
        end

        if (case_begin("r4_load_after_fma")) begin
            returns("early");
            run_program("directed_r4");
            returns("late");
            run_program("directed_r4");
            returns("prompt");
            run_program("directed_r4");
            case_end();
        end

        program_case("r5_uniform_reuse_alias", "directed_r5");

        // The register port at a third of its period, so that its accesses
        // meet many of the pairs' uniform reads
        if (case_begin("r6_port_under_uniform_traffic")) begin
            @(posedge clk_reg);
            reg_half = 1.65;
            repeat (3)
                run_program("directed_r6", 100, 1);
            @(posedge clk_reg);
            reg_half = 5.0;
            case_end();
        end

        program_case("extra1_partial_mask_bypass", "directed_extra1");
        program_case("extra2_own_destination_reuse", "directed_extra2");

        // Reuse hits in every operand slot, seen in the issue rate
        if (case_begin("reuse_order")) begin
            int period;
            int warp_cycles;
            model_timing("directed_reuse_order", period, warp_cycles);
            run_measured("directed_reuse_order", "", period, warp_cycles);
            case_end();
        end

        // Random arithmetic blocks against the model's issue schedule
        if (case_begin("collection_timing")) begin
            int period;
            int warp_cycles;
            model_timing("directed_collection", period, warp_cycles);
            run_measured("directed_collection", "", period, warp_cycles);
            case_end();
        end

        if (case_begin("bank_conflicts")) begin
            returns("random");
            run_program("directed_conflicts", 80);
            case_end();
        end

        if (case_begin("scoreboard_every_register")) begin
            returns("prompt");
            run_program("directed_scoreboard");
            case_end();
        end
    endtask

    // The loads program with one load timing and store credit delays
    task automatic loads_case(string name, string timing, int shortest, int longest, int offer_percent);
        if (case_begin(name)) begin
            returns(timing);
            u_lsu.set_stores(shortest, longest);
            run_program("loads", offer_percent);
            case_end();
        end
    endtask

    // Loads and stores under credit back-pressure
    task automatic test_loads();
        bit ready;
        power_up();

        loads_case("loads_random", "random", 0, 40, 85);
        loads_case("loads_early_slow_stores", "early", 20, 60, 100);
        loads_case("loads_late", "late", 0, 2, 100);

        // Returns into an idle block, before the LDW is offered
        if (case_begin("r7_return_into_idle_block")) begin
            returns("early");
            begin_program("directed_r7", ready);
            if (ready) begin
                u_scheduler.hold = 1;
                repeat (60)
                    @(posedge clk);
                if (u_lsu.next_load == 0)
                    fail("no load returned ahead of its LDW");
                u_scheduler.hold = 0;
                end_program();
            end
            case_end();
        end

        // A return that arrives while its LDW waits behind credit-starved stores
        if (case_begin("r7_return_behind_starved_store")) begin
            u_lsu.set_stores(1, 2);
            u_lsu.hold_credits = 1;
            begin_program("directed_r7_store", ready);
            if (ready) begin
                repeat (150)
                    @(posedge clk);
                u_lsu.hold_credits = 0;
                end_program();
            end
            u_lsu.hold_credits = 0;
            case_end();
        end

        // Late loads behind a run of pipe writes to their banks
        if (case_begin("r14_late_load_bound")) begin
            u_lsu.set_loads(0, 10, 10, 0);
            u_lsu.start_bound();
            run_program("directed_r14");
            u_lsu.bound_active = 0;

            // The younger late load's bank has no pipe write, so it is written
            // three edges after its arrival while the older one waits
            u_lsu.set_loads(0, 12, 12, 0);
            begin_program("directed_r14_free", ready);
            if (ready) begin
                int credits;
                longint arrival;
                while (u_lsu.next_load < u_lsu.load_count)
                    @(posedge clk);
                arrival = u_lsu.last_return_edge;
                credits = u_lsu.credits_back;
                while (u_lsu.credits_back == credits)
                    @(posedge clk);
                if (u_lsu.last_credit_edge - arrival > 5)
                    fail($sformatf("first ld_credit %0d edges after a late load to a free bank, expected 5 at most",
                                   u_lsu.last_credit_edge - arrival));
                end_program();
            end
            case_end();
        end
    endtask

    // Register port across clock ratios and under uniform traffic
    task automatic test_regport();
        logic [31:0] data;
        real periods [5] = '{10.0, 3.3, 1.1, 0.85, 27.0};
        power_up();

        // Every register after reset, then every uniform written and read back
        if (case_begin("register_map")) begin
            for (int u = 0; u < 128; u++)
                port_write(u, $urandom);
            for (int u = 0; u < 128; u++)
                port_check(u, uniform_shadow[u], "uniform");
            for (int a = 132; a < 256; a += 13) begin
                port_write(a, $urandom);
                port_check(a, 32'h0, "unused address");
            end
            port_write(CYCLES, 32'hFFFF_FFFF);
            port_write(FMA_COUNT, 32'hFFFF_FFFF);
            port_check(CYCLES, 32'h0, "cycle counter written while stopped");
            port_check(FMA_COUNT, 32'h0, "lane-FMA counter written");
            port_write(STATUS, 32'hFFFF_FFFF);
            port_check(STATUS, 32'h0, "status after a write of ones");
            case_end();
        end

        // Counters run, stop and clear
        if (case_begin("counters")) begin
            enable_counters();
            repeat (200)
                @(posedge clk);
            check_cycle_counter();
            port_write(CONTROL, 32'h0);
            port_read(CYCLES, data);
            repeat (50)
                @(posedge clk);
            port_check(CYCLES, data, "cycle counter while stopped");
            port_write(CONTROL, 32'h2);
            port_check(CONTROL, 32'h0, "control after clearing");
            port_check(CYCLES, 32'h0, "cycle counter after clearing");
            port_check(FMA_COUNT, 32'h0, "lane-FMA counter after clearing");
            case_end();
        end

        // Full uniform traffic from the workload with the port busy throughout
        if (case_begin("r6_port_under_workload")) begin
            returns("prompt");
            run_program(uniform_case, 100, 1);
            case_end();
        end

        // Other clock ratios, changed between accesses
        for (int p = 1; p < 5; p++) begin
            if (case_begin($sformatf("clk_reg_%0.2f_ns", periods[p]))) begin
                @(posedge clk_reg);
                #(($urandom % 100) * 0.01 * periods[p]);
                reg_half = periods[p] / 2.0;
                for (int i = 0; i < 12; i++) begin
                    int u;
                    u = $urandom % 128;
                    port_write(u, $urandom);
                    port_check(u, uniform_shadow[u], "uniform");
                end
                if (p == 2)
                    run_program("directed_r6", 100, 1);
                enable_counters();
                repeat (100)
                    @(posedge clk);
                check_cycle_counter();
                port_check(STATUS, {31'b0, illegal_expected}, "status");
                case_end();
            end
        end

        reg_half = periods[0] / 2.0;
        for (int u = 0; u < 128; u++)
            port_check(u, uniform_shadow[u], "uniform at the end");
    endtask

    // Resets alone and together, mid-traffic, across register-port transfers
    // and around stores
    task automatic test_resets();
        string sweep_cases [6] = '{"extra3_core_reset_during_read", "core_reset_during_write",
                                   "port_reset_during_read", "port_reset_during_write",
                                   "both_resets_during_read", "both_resets_during_write"};
        bit ready;
        power_up();

        // Sticky state for the first core reset to clear, then resets with
        // credits owed and resets with loads and arithmetic in flight
        if (case_begin("core_reset_mid_traffic")) begin
            returns("prompt");
            begin_program("directed_illegal", ready);
            if (ready)
                settle();
            reset_mid_traffic(1, 0, 1, reset_case);
            reset_mid_traffic(1, 0, 0, reset_case);
            reset_mid_traffic(1, 0, 0, reset_case);
            case_end();
        end

        if (case_begin("port_reset_mid_traffic")) begin
            repeat (2)
                reset_mid_traffic(0, 1, 0, reset_case);
            case_end();
        end

        if (case_begin("both_resets_mid_traffic")) begin
            reset_mid_traffic(1, 1, 1, reset_case);
            reset_mid_traffic(1, 1, 0, reset_case);
            case_end();
        end

        // rst_n, rst_reg_n and both across a register-port read and a write
        foreach (sweep_cases[kind])
            if (case_begin(sweep_cases[kind])) begin
                sweep_resets(kind < 2 || kind > 3, kind > 1, kind % 2);
                case_end();
            end

        if (case_begin("core_reset_during_stores")) begin
            sweep_core_reset_stores();
            case_end();
        end

        // Each reset alone and both together, each followed by a pair, a load
        // return and a register-port request at the first edge that takes them
        if (case_begin("after_resets")) begin
            reset_mid_traffic(1, 0, 1, "directed_after_reset");
            reset_mid_traffic(0, 1, 0, "directed_after_reset");
            reset_mid_traffic(1, 1, 1, "directed_after_reset");
            case_end();
        end
    endtask

    // First transfers after each release, as the edge that took them
    int  first_pair_edge = 0;
    int  first_return_edge = 0;
    int  first_request_edge = 0;

    always @(negedge rst_n) begin
        first_pair_edge = 0;
        first_return_edge = 0;
    end

    always @(negedge rst_reg_n)
        first_request_edge = 0;

    always @(posedge clk) begin
        if (rst_n && first_pair_edge == 0 && sched_valid === 1'b1 && sched_ready === 1'b1)
            first_pair_edge = core_release_edges + 1;
        if (rst_n && first_return_edge == 0 && ld_valid === 1'b1 && u_lsu.returning)
            first_return_edge = core_release_edges + 1;
    end

    always @(posedge clk_reg)
        if (rst_reg_n && first_request_edge == 0 && reg_req === 1'b1)
            first_request_edge = reg_release_edges + 1;

    task automatic check_first_edge(string what, int edge_seen, int expected);
        if (edge_seen != expected)
            fail($sformatf("first %s after release at edge %0d, expected %0d", what, edge_seen, expected));
    endtask

    function automatic string reset_names(bit core, bit port);
        if (core && port)
            return "rst_n and rst_reg_n";
        return core ? "rst_n" : "rst_reg_n";
    endfunction

    // The cycle and phase of a reset are drawn from the seed, so that a failure
    // is repeated by its seed
    function automatic void report_reset(int errors_before, string what);
        if (errors != errors_before)
            $display("failed with %s (seed %0d)", what, seed);
    endfunction

    // A program cut by a core reset is run again from its start: nothing from
    // before the reset may issue or be stored afterwards. After a register-port
    // reset alone the program goes on.
    //
    // With owed set, store credits are held back for 100 cycles before the
    // reset, so that the block owes some and no store is in flight. Otherwise
    // the reset meets the loads and arithmetic of a program whose stores come
    // last. Stores in flight are core_reset_during_stores. The restart can be
    // part 2 of a split case.
    task automatic reset_mid_traffic(bit core, bit port, bit owed, string restart, int restart_part = 0);
        bit ready;
        int cycles_before;
        int errors_before;
        longint reset_cycle;
        errors_before = errors;
        returns("random");
        u_lsu.set_stores(2, 30);
        begin_program(core && !owed ? inflight_case : reset_case, ready, 95, 1);
        if (!ready)
            return;
        cycles_before = 20 + $urandom % 400;
        repeat (cycles_before)
            @(posedge clk);

        if (owed) begin
            u_lsu.hold_credits = 1;
            repeat (100)
                @(posedge clk);
        end

        // Both resets start together and each lasts its minimum length
        @(posedge clk);
        #(off_edge());
        reset_cycle = cycle;
        fork
            if (core)
                core_reset_pulse();
            if (port)
                reg_reset_pulse();
            if (core)
                begin
                    // The restart program, offered at the fourth edge with its load returns early
                    while (rst_n)
                        @(negedge clk);
                    void'(prepare(restart, restart_part));
                    returns("early");
                    u_lsu.hold_credits = owed;
                    to_release_edge(3);
                    u_lsu.start();
                    u_stores.start();
                    u_scheduler.start(100);
                end
        join

        // Register-port traffic goes on, so its next request comes at the third edge
        if (port) begin
            while (reg_release_edges < 4)
                @(posedge clk_reg);
            check_first_edge("register-port request", first_request_edge, 3);
        end

        if (core) begin
            while (core_release_edges < 6)
                @(posedge clk);
            check_first_edge("pair", first_pair_edge, 4);
            if (u_lsu.load_count > 0)
                check_first_edge("load return", first_return_edge, 4);

            // Store credits held back: the block may send only its four stores
            if (owed)
                fork
                    begin
                        while (u_lsu.stores_seen < 4 && !u_scheduler.done())
                            @(posedge clk);
                        repeat (60)
                            @(posedge clk);
                        u_lsu.hold_credits = 0;
                    end
                join_none
        end

        settle();
        traffic_stop();
        u_lsu.hold_credits = 0;
        if (core) begin
            // Counters stopped and cleared, status cleared
            port_check(CONTROL, 32'h0, "control after core reset");
            port_check(FMA_COUNT, 32'h0, "lane-FMA counter after core reset");
            port_check(CYCLES, 32'h0, "cycle counter after core reset");
            port_check(STATUS, {31'b0, program_illegal}, "status after core reset");
            if (program_illegal) begin
                port_write(STATUS, 32'h1);
                illegal_expected = 0;
            end
        end else begin
            check_idle_registers(program_counts[3]);
        end
        report_reset(errors_before, $sformatf("%s asserted at clk cycle %0d of a %s program", reset_names(core, port),
                                              reset_cycle, core && !owed ? inflight_case : reset_case));
    endtask

    // Resets at each clk cycle of a register-port access, and at each third of
    // the cycle for rst_n alone, away from both clk edges. An access that
    // rst_reg_n cut short is made again from the first edge that takes it.
    task automatic sweep_resets(bit core, bit port, bit write);
        real thirds [3] = '{0.2, 0.4, 0.75};
        int address;
        logic [31:0] value;
        logic [31:0] data;
        bit done;
        real start_ns;
        int steps;
        address = write ? 9 : 7;
        u_requester.response_edges = write ? 0 : 2;
        port_write(address, 32'h3F80_0000);
        start_ns = $realtime;
        port_read(address, data);
        steps = 3 * (int'(($realtime - start_ns) / clk_period) + 4);
        for (int d = 0; d < steps; d += port ? 3 : 1) begin
            int errors_before;
            errors_before = errors;
            value = {$urandom} | 32'h1;
            u_requester.drop_on_edge = (d / 3) % 2;
            fork
                port_access(write, address, value, data, done);
                begin
                    wait (reg_req === 1'b1);
                    repeat (d / 3)
                        @(posedge clk);
                    @(posedge clk);
                    #(thirds[port ? $urandom % 3 : d % 3] * clk_period);
                    fork
                        if (core)
                            core_reset_pulse();
                        if (port)
                            reg_reset_pulse();
                    join
                end
            join
            if (!done) begin
                if (write)
                    port_write(address, value);
                else
                    port_read(address, data);
                check_first_edge("register-port request", first_request_edge, 3);
            end
            if (!write && data !== uniform_shadow[address])
                fail($sformatf("read across a reset at step %0d returned %08h, expected %08h", d, data,
                               uniform_shadow[address]));
            wait_live();
            if (write)
                port_check(address, value, "uniform written across a reset");
            port_check(CONTROL, {31'b0, count_enable}, "control across a reset");
            report_reset(errors_before, $sformatf("%s asserted in third %0d of clk cycle %0d after reg_req rose",
                                                  reset_names(core, port), d % 3, d / 3));
        end
        u_requester.response_edges = -1;
        u_requester.drop_on_edge = 0;
    endtask

    // Core reset at each clk cycle from an STW's acceptance to its store. The
    // store may be lost, but st_data must keep the last store's data.
    task automatic sweep_core_reset_stores();
        bit ready;
        for (int d = 0; d < 14; d++) begin
            int errors_before;
            errors_before = errors;
            returns("prompt");
            begin_program("directed_reset_stores", ready);
            if (!ready)
                return;
            while (pairs_taken <= first_store_pair)
                @(posedge clk);
            repeat (d)
                @(posedge clk);
            #(off_edge());
            core_reset_pulse();
            wait_live();
            run_program("directed_reset_stores");
            report_reset(errors_before, $sformatf("rst_n asserted %0d clk cycles after the first STW was taken", d));
        end
    endtask

    // Core reset of an idle block with nothing pending, then part 2 of a split
    // case from the given release edge, with no load return to open the lanes
    task automatic first_pair_after_idle_reset(bit port, string name, int first_edge);
        int errors_before;
        errors_before = errors;
        returns("prompt");
        run_program(name, 100, 0, 1);

        @(posedge clk);
        #(off_edge());
        fork
            core_reset_pulse();
            if (port)
                reg_reset_pulse();
            begin
                while (rst_n)
                    @(negedge clk);
                void'(prepare(name, 2));
                to_release_edge(first_edge - 1);
                u_lsu.start();
                u_stores.start();
                u_scheduler.start(100);
            end
        join

        while (core_release_edges <= first_edge)
            @(posedge clk);
        check_first_edge("pair", first_pair_edge, first_edge);
        settle();
        wait_live();
        port_check(FMA_COUNT, 32'h0, "lane-FMA counter after core reset");
        port_check(STATUS, 32'h0, "status after core reset");
        report_reset(errors_before, $sformatf("%s of an idle block, first pair at release edge %0d of %s",
                                              reset_names(1, port), first_edge, name));
    endtask

    // First pairs after core resets compute on operands loaded before them,
    // store, and mark an operand that the next pair reads from its reuse entry
    task automatic test_first_pair();
        power_up();

        if (case_begin("idle_core_reset_slot0")) begin
            first_pair_after_idle_reset(0, "directed_first_pair_slot0", 23);
            case_end();
        end

        if (case_begin("idle_core_reset_slot1")) begin
            first_pair_after_idle_reset(0, "directed_first_pair_slot1", 4 + $urandom % 40);
            case_end();
        end

        if (case_begin("core_reset_mid_traffic")) begin
            returns("prompt");
            run_program("directed_first_pair_traffic", 100, 0, 1);
            reset_mid_traffic(1, 0, 0, "directed_first_pair_traffic", 2);
            case_end();
        end

        if (case_begin("both_resets")) begin
            first_pair_after_idle_reset(1, "directed_first_pair_both", 4 + $urandom % 40);
            reset_mid_traffic(1, 1, 0, "directed_first_pair_both", 2);
            case_end();
        end
    endtask

    // One case named by +case=NAME, with loads as +returns=TIMING says
    task automatic test_case();
        string name;
        string timing;
        if (!$value$plusargs("case=%s", name))
            name = "directed_r4";
        if (!$value$plusargs("returns=%s", timing))
            timing = "prompt";
        power_up();
        returns(timing);
        run_program(name);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        $timeformat(-9, 1, "", 0);
        verbose = $test$plusargs("verbose");
        void'($value$plusargs("cases=%s", case_folder));
        void'($value$plusargs("only=%s", only_case));
        void'($value$plusargs("reset_case=%s", reset_case));
        void'($value$plusargs("uniform_case=%s", uniform_case));
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("run %s, seed %0d, clk %0.3f ns, clk_reg %0.3f ns", test_name, seed, clk_period,
                 clk_reg_period());
        case (test_name)
            "workload":   test_workload();
            "idle":       test_idle();
            "onepipe":    test_onepipe();
            "arith":      test_arith();
            "hazards":    test_hazards();
            "loads":      test_loads();
            "regport":    test_regport();
            "resets":     test_resets();
            "first_pair": test_first_pair();
            "case":       test_case();
            default:      fail($sformatf("no run named %s", test_name));
        endcase
        finish_run();
    end

endmodule
