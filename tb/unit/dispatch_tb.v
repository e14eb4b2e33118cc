// ===========================================================================
// dispatch_tb.v : dispatcher with slices, reducer and search stubs
// ===========================================================================
`timescale 1ns/1ps
`include "prach_defs.vh"

module dispatch_tb;

    parameter E    = 7;
    parameter REAL = 0;

    localparam OCCASIONS = 48;
    localparam ROOTS_MAX = OCCASIONS * 8;
    localparam NEVER     = 1000000000;

    reg clk = 1'b0;
    always #4 clk = ~clk;
    reg rst = 1'b1;

    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // -----------------------------------------------------------------------
    // Dispatcher
    // -----------------------------------------------------------------------
    reg              occ_valid  = 1'b0;
    reg              occ_buffer = 1'b0;
    reg  [7:0]       occ_tag    = 8'd0;
    reg  [15:0]      occ_seq    = 16'd0;
    reg  [203:0]     occ_cfg    = 204'd0;
    reg  [15:0]      occ_time   = 16'd0;
    reg              occ_replay = 1'b0;
    wire             occ_take;
    wire             occ_release;
    wire             occ_release_buffer;
    wire [E-1:0]     slice_start;
    wire [E-1:0]     slice_buffer;
    wire [E*8-1:0]   slice_inverse;
    wire [E-1:0]     slice_bank;
    wire [E*5-1:0]   slice_jobs;
    wire [E-1:0]     slice_ready;
    wire [2*E-1:0]   slice_done;
    wire             red_start;
    wire             red_bank;
    wire [E-1:0]     red_active;
    wire [2:0]       red_root;
    wire [7:0]       red_tag;
    wire             red_busy;
    wire [1:0]       ps_start;
    wire [2:0]       ps_root;
    wire [203:0]     ps_cfg;
    reg  [1:0]       ps_busy    = 2'b00;
    wire             occ_begin;
    wire [7:0]       begin_tag;
    wire [15:0]      begin_seq;
    wire [203:0]     begin_cfg;
    wire [15:0]      begin_time;
    wire             begin_replay;

    dispatcher #(.E(E)) dut (
        .clk (clk), .rst (rst),
        .occ_valid (occ_valid), .occ_buffer (occ_buffer), .occ_tag (occ_tag), .occ_seq (occ_seq),
        .occ_cfg (occ_cfg), .occ_time (occ_time), .occ_replay (occ_replay), .occ_take (occ_take),
        .occ_release (occ_release), .occ_release_buffer (occ_release_buffer),
        .slice_start (slice_start), .slice_buffer (slice_buffer), .slice_inverse (slice_inverse),
        .slice_bank (slice_bank), .slice_jobs (slice_jobs), .slice_ready (slice_ready),
        .slice_done (slice_done),
        .red_start (red_start), .red_bank (red_bank), .red_active (red_active), .red_root (red_root),
        .red_tag (red_tag), .red_busy (red_busy),
        .ps_start (ps_start), .ps_root (ps_root), .ps_cfg (ps_cfg), .ps_busy (ps_busy),
        .occ_begin (occ_begin), .begin_tag (begin_tag), .begin_seq (begin_seq),
        .begin_cfg (begin_cfg), .begin_time (begin_time), .begin_replay (begin_replay)
    );

    // -----------------------------------------------------------------------
    // Slices and reducer
    // -----------------------------------------------------------------------
    wire             acc_rd_bank;
    wire [7:0]       acc_rd_addr;
    wire [E*48-1:0]  acc_rd_data;
    wire             profile_valid;
    wire [7:0]       profile_index;
    wire [47:0]      profile_data;
    wire             profile_last;
    reg  [7:0]       job_cycles = 8'd6;

    // Every stub slice shows a start in its first, second or third cycle,
    // the same lag on all slices and a new one for every root.
    reg  [1:0]       stub_lag = 2'd0;

    always @(posedge clk)
        if (slice_start != 0)
            stub_lag <= $urandom % 3;

    reg  [31:0]      store [0:8191];
    integer          word;

    initial
        for (word = 0; word < 8192; word = word + 1)
            store[word] = $random;

    genvar g;
    generate
        for (g = 0; g < E; g = g + 1) begin : slices
            if (REAL) begin : full
                wire [11:0] rd_addr;
                wire        rd_buf;
                reg  [31:0] store_word;
                reg  [31:0] rd_data;

                always @(posedge clk) begin
                    store_word <= store[{rd_buf, rd_addr}];
                    rd_data    <= store_word;
                end

                engine_slice unit (
                    .clk (clk), .rst (rst),
                    .start (slice_start[g]), .buffer (slice_buffer[g]), .inverse (slice_inverse[g*8 +: 8]),
                    .bank (slice_bank[g]), .jobs (slice_jobs[g*5 +: 5]),
                    .ready (slice_ready[g]), .done (slice_done[2*g +: 2]),
                    .rd_addr (rd_addr), .rd_buf (rd_buf), .rd_data (rd_data),
                    .acc_rd_bank (acc_rd_bank), .acc_rd_addr (acc_rd_addr),
                    .acc_rd_data (acc_rd_data[g*48 +: 48])
                );
            end else begin : stub
                dispatch_slice_stub #(.SEED(g + 1)) unit (
                    .clk (clk), .rst (rst),
                    .start (slice_start[g]), .bank (slice_bank[g]), .jobs (slice_jobs[g*5 +: 5]),
                    .job_cycles (job_cycles), .lag (stub_lag),
                    .ready (slice_ready[g]), .done (slice_done[2*g +: 2])
                );
                assign acc_rd_data[g*48 +: 48] = 48'd0;
            end
        end
    endgenerate

    // product handshakes at each engine input
    wire [E-1:0] product_valid_bits;
    wire [E-1:0] product_ready_bits;
    wire [E-1:0] product_last_bits;

    generate
        for (g = 0; g < E; g = g + 1) begin : probes
            if (REAL) begin : full
                assign product_valid_bits[g] = slices[g].full.unit.product_valid;
                assign product_ready_bits[g] = slices[g].full.unit.product_ready;
                assign product_last_bits[g]  = slices[g].full.unit.product_last;
            end else begin : stub
                assign product_valid_bits[g] = 1'b0;
                assign product_ready_bits[g] = 1'b0;
                assign product_last_bits[g]  = 1'b0;
            end
        end
    endgenerate

    reducer #(.E(E)) reduce (
        .clk (clk), .rst (rst),
        .red_start (red_start), .red_bank (red_bank), .red_active (red_active), .red_busy (red_busy),
        .acc_rd_bank (acc_rd_bank), .acc_rd_addr (acc_rd_addr), .acc_rd_data (acc_rd_data),
        .out_valid (profile_valid), .out_index (profile_index), .out_data (profile_data),
        .out_last (profile_last)
    );

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    `include "slice_check.vh"

    function integer max2;
        input integer a;
        input integer b;
        max2 = (a > b) ? a : b;
    endfunction

    // -----------------------------------------------------------------------
    // Occasion list
    // -----------------------------------------------------------------------
    reg  [203:0] list_cfg    [0:OCCASIONS-1];
    integer      list_roots  [0:OCCASIONS-1];
    integer      list_search [0:OCCASIONS-1];
    integer      list_quiet  [0:OCCASIONS-1];
    integer      list_speed  [0:OCCASIONS-1];
    integer      occasions = 0;

    // search: 0 short, 1 long, 2 exactly 3,000 cycles
    task add_occasion;
        input integer streams;
        input integer reps;
        input integer roots;
        input integer search;
        input integer quiet;
        reg [203:0] c;
        integer k;
        begin
            c = 204'd0;
            c[`CFG_S]      = streams;
            c[`CFG_R]      = reps;
            c[`CFG_FORMAT] = 4'd6;
            c[`CFG_SCS]    = occasions % 2;
            c[`CFG_NCS]    = 8'd13;
            c[`CFG_NROOTS] = roots;
            for (k = 0; k < 8; k = k + 1) begin
                c[`CFG_ROOT_BASE + 8 * k +: 8] = 1 + occasions + k;
                c[`CFG_INV_BASE + 8 * k +: 8]  = 8'h40 + 8 * occasions + k;
            end
            list_cfg[occasions]    = c;
            list_roots[occasions]  = (roots > 8) ? 8 : roots;
            list_search[occasions] = search;
            list_quiet[occasions]  = quiet;
            list_speed[occasions]  = 6;
            occasions = occasions + 1;
        end
    endtask

    function integer vectors_of;
        input integer n;
        vectors_of = list_cfg[n][`CFG_S] * list_cfg[n][`CFG_R];
    endfunction

    function integer jobs_of;
        input integer n;
        input integer e;
        integer k;
        begin
            jobs_of = 0;
            for (k = 0; k < vectors_of(n); k = k + 1)
                if (k % E == e)
                    jobs_of = jobs_of + 1;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Records
    // -----------------------------------------------------------------------
    integer occ_take_at    [0:OCCASIONS-1];
    integer occ_release_at [0:OCCASIONS-1];
    integer occ_free_at    [0:OCCASIONS-1];
    integer occ_valid_at   [0:OCCASIONS-1];

    integer root_occ       [0:ROOTS_MAX-1];
    integer root_ord       [0:ROOTS_MAX-1];
    integer root_start     [0:ROOTS_MAX-1];
    integer root_complete  [0:ROOTS_MAX-1];
    integer root_reduce    [0:ROOTS_MAX-1];
    integer root_red_free  [0:ROOTS_MAX-1];
    integer root_ps_free   [0:ROOTS_MAX-1];
    integer root_ready     [0:ROOTS_MAX-1];

    integer taken         = 0;
    integer released      = 0;
    integer roots_started = 0;
    integer roots_reduced = 0;
    integer profile_ends  = 0;
    integer progress      = 0;
    integer next_occ      = 0;
    integer next_ord      = 0;
    integer root_occasion = 0;
    integer searching     [0:1];
    integer bank_root     [0:1];

    // waits and directed figures
    integer wait_for_unit  = 0;
    integer wait_for_bank  = 0;
    integer offers_checked = 0;
    integer changes_checked = 0;
    integer zero_roots_on_slices = 0;

    // per-slice product ends, for the offer rule
    integer last_product [0:E-1];
    integer first_offer  [0:E-1];
    integer products_in  [0:E-1];
    integer started_jobs [0:E-1];
    integer offer_slice  = -1;
    integer offer_from   = 0;
    integer offer_gap    = 0;

    // configuration slots held in a cycle by the occasions taken before n
    function integer slots_held;
        input integer when;
        input integer n;
        integer k;
        begin
            slots_held = 0;
            for (k = 0; k < n; k = k + 1)
                if (occ_take_at[k] <= when && occ_free_at[k] > when)
                    slots_held = slots_held + 1;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Occasion source, one store buffer per occasion parity
    // -----------------------------------------------------------------------
    reg [1:0] buffer_held = 2'b00;
    integer   random_gaps = 1;

    function quiet;
        input integer dummy;
        quiet = released == taken && roots_reduced == roots_started && !red_busy && ps_busy == 2'b00 &&
                searching[0] < 0 && searching[1] < 0;
    endfunction

    always @(posedge clk)
        if (!rst) begin
            if (occ_take)
                occ_valid <= 1'b0;
            else if (!occ_valid && next_occ < occasions && !buffer_held[next_occ % 2] &&
                     (!list_quiet[next_occ] || quiet(0)) && (!random_gaps || $urandom % 4 != 0)) begin
                occ_valid  <= 1'b1;
                occ_buffer <= next_occ % 2;
                occ_tag    <= next_occ;
                occ_seq    <= 16'd1000 + next_occ;
                occ_cfg    <= list_cfg[next_occ];
                occ_time   <= 16'd7 * next_occ;
                occ_replay <= (next_occ % 3 == 1);
            end
        end

    // -----------------------------------------------------------------------
    // Search stubs
    // -----------------------------------------------------------------------
    integer ps_left [0:1];

    always @(posedge clk) begin : search_stub
        integer u;
        if (!rst)
            for (u = 0; u < 2; u = u + 1) begin
                if (ps_left[u] > 0) begin
                    ps_left[u] = ps_left[u] - 1;
                    if (ps_left[u] == 0)
                        ps_busy[u] <= 1'b0;
                end
                if (ps_start[u]) begin
                    case (list_search[red_tag])
                        0:       ps_left[u] = 200 + $urandom % 400;
                        1:       ps_left[u] = 2500 + $urandom % 3000;
                        default: ps_left[u] = 3000;
                    endcase
                    ps_busy[u] <= 1'b1;
                end
            end
    end

    // -----------------------------------------------------------------------
    // Monitor, sampled before each clock edge
    // -----------------------------------------------------------------------
    integer ready_since = 0;
    reg     ready_found = 1'b1;
    integer red_watch   = -1;
    integer ps_watch    [0:1];
    integer pending     [0:1];

    // every slice registers the inverse, so it is held from the cycle before a start
    reg [E*8-1:0] inverse_before = {E{8'd0}};

    always @(posedge clk) begin
        if (!rst && slice_start != 0)
            check(slice_inverse === inverse_before, "inverse not held from the cycle before start");
        inverse_before <= slice_inverse;
    end

    always @(posedge clk) begin : monitor
        integer e, k, n, u, b, c, expected, held, vectors;
        reg all_done;

        if (!rst) begin
            if (occ_take || occ_release || slice_start != 0 || red_start)
                progress = cycle;

            // conditions of this cycle
            if (!ready_found && (&slice_ready) && cycle > root_start[roots_started - 1] + 2) begin
                ready_since = cycle;
                ready_found = 1'b1;
                if (roots_started > 0)
                    root_ready[roots_started - 1] = cycle;
            end
            if (red_watch >= 0 && !red_busy) begin
                root_red_free[red_watch] = cycle;
                red_watch = -1;
            end
            for (u = 0; u < 2; u = u + 1)
                if (ps_watch[u] >= 0 && !ps_busy[u]) begin
                    root_ps_free[ps_watch[u]] = cycle;
                    searching[u] = -1;
                    ps_watch[u] = -1;
                end
            for (b = 0; b < 2; b = b + 1)
                if (pending[b] >= 0 && cycle > root_start[pending[b]] + 2) begin
                    all_done = 1'b1;
                    for (e = 0; e < E; e = e + 1)
                        all_done = all_done & slice_done[2 * e + b];
                    if (all_done) begin
                        root_complete[pending[b]] = cycle;
                        pending[b] = -1;
                    end
                end

            // the reducer reads a bank only while it is done on every slice
            if (red_busy)
                for (e = 0; e < E; e = e + 1)
                    check(slice_done[2 * e + acc_rd_bank] === 1'b1, "reducer reads a bank that is not done");

            // products on the slices
            if (REAL)
                for (e = 0; e < E; e = e + 1)
                    product_step(e);

            // ---- take
            if (occ_take) begin
                n = taken;
                check(occ_valid && occ_tag == n, "take only of the occasion offered");
                check(occ_begin && begin_tag == n && begin_seq == 1000 + n && begin_replay == (n % 3 == 1),
                      "begin carries tag, number and replay flag");
                check(begin_cfg == list_cfg[n] && begin_time == 7 * n, "begin carries copy and time");

                check(slots_held(cycle - 1, n) < 2, "occasion taken while both slots are held");

                // taken in the first cycle the sequencer is idle, the occasion offered and a slot free
                c = max2(n > 0 ? occ_release_at[n - 1] : 0, occ_valid_at[n] + 1);
                held = 0;
                expected = NEVER;
                for (k = 0; k < n; k = k + 1)
                    if (occ_free_at[k] > c) begin
                        held = held + 1;
                        if (occ_free_at[k] < expected)
                            expected = occ_free_at[k];
                    end
                if (held >= 2)
                    c = expected;
                check(cycle == c + 1, "take not in the cycle after the last condition");

                occ_take_at[n] = cycle;
                buffer_held[occ_buffer] = 1'b1;
                taken = taken + 1;
                next_occ = next_occ + 1;
            end

            // ---- release
            if (occ_release) begin
                n = released;
                check(released < taken, "release after take");
                check(occ_release_buffer == n % 2, "releases in take order");
                if (list_roots[n] == 0) begin
                    check(cycle == occ_take_at[n] + vectors_of(n) / E + 1, "0-root release not one cycle after its split");
                    occ_free_at[n] = cycle;
                end else begin
                    check(roots_started > 0 && root_occ[roots_started - 1] == n &&
                          root_ord[roots_started - 1] == list_roots[n] - 1, "release after the last root");
                    check(ready_found && cycle == ready_since + 2, "release not two cycles after every slice is ready");
                end
                occ_release_at[n] = cycle;
                buffer_held[occ_release_buffer] = 1'b0;
                released = released + 1;
            end

            // ---- root start
            if (slice_start != 0) begin
                k = roots_started;
                check(slice_start == {E{1'b1}}, "every slice started together");
                for (e = 0; e < E; e = e + 1)
                    check(slice_ready[e] && slice_done[2 * e + slice_bank[e]], "start while a slice is not ready or its bank not done");
                for (e = 1; e < E; e = e + 1)
                    check(slice_bank[e] == slice_bank[0] && slice_buffer[e] == slice_buffer[0] &&
                          slice_inverse[e*8 +: 8] == slice_inverse[7:0], "slice copies of bank, buffer and inverse differ");

                while (next_ord >= list_roots[root_occasion]) begin
                    next_ord = 0;
                    root_occasion = root_occasion + 1;
                end
                n = root_occasion;
                root_occ[k]      = n;
                root_ord[k]      = next_ord;
                root_start[k]    = cycle;
                root_complete[k] = NEVER;
                root_reduce[k]   = NEVER;
                root_red_free[k] = NEVER;
                root_ps_free[k]  = NEVER;
                root_ready[k]    = NEVER;
                check(n < taken, "root of a taken occasion");
                check(list_roots[n] != 0, "start of an occasion with 0 roots");
                check(slice_bank[0] == k % 2, "bank alternates on every root");
                check(k < 2 || root_red_free[k - 2] < cycle, "start in a bank that is not free");
                check(slice_buffer[0] == n % 2, "slice buffer of the occasion");
                check(slice_inverse[7:0] == list_cfg[n][`CFG_INV_BASE + 8 * next_ord +: 8], "inverse of the root ordinal");
                for (e = 0; e < E; e = e + 1) begin
                    check(slice_jobs[e * 5 +: 5] == jobs_of(n, e), "jobs per slice");
                    started_jobs[e] = slice_jobs[e * 5 +: 5];
                end

                // started in the second cycle after the last condition
                expected = 0;
                if (next_ord == 0)
                    expected = occ_take_at[n] + vectors_of(n) / E + 2;
                if (k > 0)
                    expected = max2(expected, ready_since + 2);
                if (k > 1)
                    expected = max2(expected, root_red_free[k - 2] + 2);
                check(cycle == expected, "start not in the second cycle after the last condition");
                if (k > 1 && root_red_free[k - 2] > ready_since && next_ord != 0)
                    wait_for_bank = wait_for_bank + 1;

                // offer rule on the slice that was ready last
                if (REAL && k > 0)
                    offer_expect(k, n);

                if (k > 0 && root_occ[k - 1] != n)
                    for (e = 0; e < E; e = e + 1)
                        if (jobs_of(n, e) == 0)
                            zero_roots_on_slices = zero_roots_on_slices + 1;

                pending[slice_bank[0]] = k;
                bank_root[slice_bank[0]] = k;
                ready_found = 1'b0;
                roots_started = roots_started + 1;
                next_ord = next_ord + 1;
            end

            // ---- reducer and search start
            check(ps_start == 2'b00 || red_start, "search starts with the reducer");
            if (red_start) begin
                k = roots_reduced;
                u = k % 2;
                n = root_occ[k];
                check(k < roots_started && root_complete[k] < cycle, "reducer before the root is complete");
                check(red_bank == k % 2 && ps_start == (2'b01 << u), "roots reduced in start order, unit of the bank");
                check(red_root == root_ord[k] && ps_root == root_ord[k], "root ordinal to reducer and search");
                check(red_tag == n, "tag of the root's own occasion");
                check(ps_cfg == list_cfg[n], "search gets the occasion copy");
                vectors = vectors_of(n);
                for (e = 0; e < E; e = e + 1)
                    check(red_active[e] == (e < vectors), "active slices hold a vector");

                expected = root_complete[k] + 3;
                if (k > 0)
                    expected = max2(expected, root_red_free[k - 1] + 2);
                if (k > 1)
                    expected = max2(expected, root_ps_free[k - 2] + 2);
                check(cycle == expected, "reducer start not 2 cycles after idle or 3 after done");
                if (k > 1 && root_ps_free[k - 2] > max2(root_complete[k], root_red_free[k - 1]))
                    wait_for_unit = wait_for_unit + 1;

                root_reduce[k] = cycle;
                if (root_ord[k] == list_roots[n] - 1)
                    occ_free_at[n] = cycle + 1;
                red_watch = k;
                ps_watch[u] = k;
                searching[u] = k;
                roots_reduced = roots_reduced + 1;
            end

            if (profile_valid && profile_last)
                profile_ends = profile_ends + 1;
        end
    end

    // -----------------------------------------------------------------------
    // Offer rule, real slices only
    // -----------------------------------------------------------------------
    task product_step;
        input integer e;
        begin
            if (product_valid_bits[e] && first_offer[e] == NEVER && roots_started > 0 &&
                    cycle > root_start[roots_started - 1]) begin
                first_offer[e] = cycle;
                if (e == offer_slice) begin
                    if (offer_gap > 0) begin
                        check(cycle - offer_from == offer_gap, "first product of the next root late or early");
                        offers_checked = offers_checked + 1;
                    end
                    offer_slice = -1;
                end
            end
            if (product_valid_bits[e] && product_ready_bits[e] && product_last_bits[e]) begin
                products_in[e] = products_in[e] + 1;
                if (products_in[e] == started_jobs[e])
                    last_product[e] = cycle;
            end
        end
    endtask

    // called at the start of root k of occasion n
    task offer_expect;
        input integer k;
        input integer n;
        integer e;
        integer latest;
        begin
            latest = -1;
            for (e = 0; e < E; e = e + 1)
                if (jobs_of(root_occ[k - 1], e) > 0 && (latest < 0 || last_product[e] > last_product[latest]))
                    latest = e;
            offer_slice = latest;
            offer_from  = last_product[latest];
            offer_gap   = 0;
            if (jobs_of(n, latest) == 0)
                offer_slice = -1;
            else if (root_occ[k - 1] == n && (k < 2 || root_red_free[k - 2] <= ready_since))
                offer_gap = 12;
            else if (root_occ[k - 1] != n && occ_valid_at[n] < occ_release_at[n - 1] &&
                     slots_held(occ_release_at[n - 1], n) < 2 &&
                     (k < 2 || root_red_free[k - 2] <= occ_release_at[n - 1] + vectors_of(n) / E + 1)) begin
                offer_gap = 15 + vectors_of(n) / E;
                changes_checked = changes_checked + 1;
            end
            for (e = 0; e < E; e = e + 1) begin
                first_offer[e] = NEVER;
                products_in[e] = 0;
            end
        end
    endtask


    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer total_roots;
    integer i;
    integer o5_ready;
    integer o5_free;

    initial begin
        searching[0] = -1;
        searching[1] = -1;
        ps_left[0]   = 0;
        ps_left[1]   = 0;
        ps_watch[0]  = -1;
        ps_watch[1]  = -1;
        pending[0]   = -1;
        pending[1]   = -1;
        bank_root[0] = -1;
        bank_root[1] = -1;
        for (i = 0; i < OCCASIONS; i = i + 1) begin
            occ_free_at[i]    = NEVER;
            occ_release_at[i] = NEVER;
            occ_take_at[i]    = NEVER;
            occ_valid_at[i]   = NEVER;
        end
        for (i = 0; i < E; i = i + 1) begin
            last_product[i] = 0;
            first_offer[i]  = NEVER;
            products_in[i]  = 0;
        end

        if (REAL) begin
            // 8 x 1 on 4 roots with 3,000-cycle searches: root 2 waits for bank 0
            add_occasion(8, 1, 4, 2, 1);
            // three occasions with no roots, then full size, back to back
            add_occasion(3, 1, 0, 0, 1);
            add_occasion(16, 12, 0, 0, 0);
            add_occasion(1, 1, 0, 0, 0);
            add_occasion(16, 12, 8, 0, 0);
            add_occasion(8, 6, 3, 0, 0);
            // fewer vectors than slices while the previous root drains, then a 0-root occasion
            add_occasion(2, 2, 3, 0, 0);
            add_occasion(1, 1, 1, 0, 0);
            add_occasion(4, 1, 0, 0, 0);
            add_occasion(4, 2, 8, 1, 0);
            add_occasion(7, 1, 2, 0, 0);
            random_gaps = 0;
        end else begin
            add_occasion(4, 2, 8, 0, 0);
            add_occasion(2, 2, 3, 0, 0);
            add_occasion(16, 12, 2, 0, 0);
            add_occasion(1, 1, 1, 0, 0);
            add_occasion(3, 1, 0, 0, 0);
            add_occasion(5, 4, 12, 0, 0);
            add_occasion(7, 1, 5, 0, 0);
            add_occasion(1, 1, 1, 0, 0);
            add_occasion(1, 1, 1, 0, 0);
            add_occasion(2, 2, 1, 0, 0);
            // three occasions with no roots while both slots could be held, then full size
            add_occasion(3, 1, 0, 0, 1);
            add_occasion(16, 12, 0, 0, 0);
            add_occasion(1, 1, 0, 0, 0);
            add_occasion(16, 12, 8, 0, 0);
            for (i = occasions; i < OCCASIONS; i = i + 1)
                add_occasion(1 + $urandom % 16, 1 + $urandom % 12, $urandom % 9, (i >= 20 && i < 28), 0);
            for (i = 28; i < 34; i = i + 1)
                list_speed[i] = 1;
        end

        total_roots = 0;
        for (i = 0; i < occasions; i = i + 1)
            total_roots = total_roots + list_roots[i];

        repeat (5) @(posedge clk);
        rst = 1'b0;

        // a stall of 60,000 cycles or a run past 2,000,000 ends the test
        while ((released < occasions || roots_reduced < total_roots || red_busy || ps_busy != 0) &&
               cycle - progress < 60000 && cycle < 2000000) begin
            @(posedge clk);
            if (next_occ < occasions)
                job_cycles = list_speed[next_occ];
        end
        check(cycle - progress < 60000, "no take, release, start or reduction for 60,000 cycles");
        check(cycle < 2000000, "run longer than 2,000,000 cycles");
        repeat (10) @(posedge clk);

        check(taken == occasions && released == occasions, "every occasion taken and released");
        check(roots_started == total_roots && roots_reduced == total_roots, "every root on slices and reducer");
        check(profile_ends == total_roots, "one reduced profile per root");

        if (REAL) begin
            // root 2 of the 8 x 1 occasion waits for bank 0, not for the lanes
            o5_ready = root_ready[1] - root_start[0];
            o5_free  = root_red_free[0] - root_start[0];
            $display("8 x 1 on 4 roots: every slice ready for root 2 at cycle %0d, bank 0 free at %0d, root 2 started at %0d",
                     o5_ready, o5_free, root_start[2] - root_start[0]);
            check(o5_free > o5_ready && root_start[2] == root_red_free[0] + 2, "root 2 not started on the bank");
            check(root_occ[4] == 4 && occ_release_at[4] != NEVER, "full-size occasion after three 0-root occasions");
            check(offers_checked >= 10 && changes_checked >= 1, "offer rules checked too rarely");
            check(zero_roots_on_slices > 0, "no slice without a job at a change of occasion");
            $display("offer rule checked on %0d roots, %0d of them at a change of occasion", offers_checked, changes_checked);
        end else begin
            check(wait_for_unit > 0, "reducer never waited for a busy search unit");
            check(wait_for_bank > 0, "slices never waited for a bank under reduction");
            $display("waits: %0d roots for a search unit, %0d roots for a bank", wait_for_unit, wait_for_bank);
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "dispatch_tb failed");
        $finish;
    end

    always @(posedge clk)
        if (!rst && occ_valid && occ_valid_at[occ_tag] == NEVER)
            occ_valid_at[occ_tag] = cycle;

endmodule

// ===========================================================================
// Stub slice: ready and per-bank done with the timing of Section 7.5
// ===========================================================================
module dispatch_slice_stub #(
    parameter SEED = 1
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       start,
    input  wire       bank,
    input  wire [4:0] jobs,
    input  wire [7:0] job_cycles,
    input  wire [1:0] lag,
    output reg        ready,
    output reg  [1:0] done
);

    integer now;
    integer ready_due;
    integer done_due [0:1];
    integer last_due;
    integer fall_due;
    reg     fall_bank;
    integer seed = SEED;

    always @(posedge clk or posedge rst)
        if (rst) begin
            ready       <= 1'b1;
            done        <= 2'b11;
            now         = 0;
            ready_due   = -1;
            done_due[0] = -1;
            done_due[1] = -1;
            last_due    = 0;
            fall_due    = -1;
        end else begin
            now = now + 1;
            if (now == fall_due) begin
                ready           <= 1'b0;
                done[fall_bank] <= 1'b0;
            end
            if (now == ready_due)
                ready <= 1'b1;
            if (now == done_due[0])
                done[0] <= 1'b1;
            if (now == done_due[1])
                done[1] <= 1'b1;
            if (start && jobs != 5'd0) begin
                // a lagging slice shows the start only from its third cycle
                if (lag == 2'd0) begin
                    ready      <= 1'b0;
                    done[bank] <= 1'b0;
                end
                fall_due        = now + lag;
                fall_bank       = bank;
                ready_due       = now + 2 + jobs * job_cycles + $unsigned($random(seed)) % 5;
                done_due[bank]  = ready_due + 1 + $unsigned($random(seed)) % 60;
                if (done_due[bank] <= last_due)
                    done_due[bank] = last_due + 1;
                last_due = done_due[bank];
            end
        end

endmodule
