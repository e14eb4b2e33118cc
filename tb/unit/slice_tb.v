// ---------------------------------------------------------------------------
// slice_tb.v : engine_slice profiles and cycle rules, overlapped roots
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module slice_tb;

    parameter VECTORS = "build/slice/vectors";

    localparam MAX_CASES = 16;
    localparam MAX_ROOTS = 64;
    localparam IDLE      = 16'hFFFF;
    localparam NEVER     = 1000000000;
    localparam LONG_AGO  = -1000000;

    // slice latency, specification Sections 2.3 and 7.5.3
    localparam DONE_DELAY   = 6;
    localparam IDLE_LATENCY = 574;

    // -----------------------------------------------------------------------
    // Clock and reset
    // -----------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4 clk = ~clk;

    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // -----------------------------------------------------------------------
    // Store group model
    // -----------------------------------------------------------------------
    reg  [31:0] store [0:8191];
    wire [11:0] rd_addr;
    wire        rd_buf;
    reg  [31:0] store_word;
    reg  [31:0] rd_data;

    always @(posedge clk) begin
        store_word <= store[{rd_buf, rd_addr}];
        rd_data    <= store_word;
    end

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg         start       = 1'b0;
    reg         buffer      = 1'b0;
    reg  [7:0]  inverse     = 8'd0;
    reg         bank        = 1'b0;
    reg  [4:0]  jobs        = 5'd0;
    wire        ready;
    wire [1:0]  done;
    reg         acc_rd_bank = 1'b0;
    reg  [7:0]  acc_rd_addr = 8'd0;
    wire [47:0] acc_rd_data;

    engine_slice dut (
        .clk         (clk),
        .rst         (rst),
        .start       (start),
        .buffer      (buffer),
        .inverse     (inverse),
        .bank        (bank),
        .jobs        (jobs),
        .ready       (ready),
        .done        (done),
        .rd_addr     (rd_addr),
        .rd_buf      (rd_buf),
        .rd_data     (rd_data),
        .acc_rd_bank (acc_rd_bank),
        .acc_rd_addr (acc_rd_addr),
        .acc_rd_data (acc_rd_data)
    );

    // -----------------------------------------------------------------------
    // Scoreboard
    // -----------------------------------------------------------------------
    reg [31:0] cases [0:MAX_CASES];
    reg [47:0] expect_words [0:MAX_CASES*192-1];

    integer real_engine = 0;

    `include "slice_check.vh"

    // -----------------------------------------------------------------------
    // Root records
    // -----------------------------------------------------------------------
    integer root_run          [0:MAX_ROOTS-1];
    integer root_bank         [0:MAX_ROOTS-1];
    integer root_jobs         [0:MAX_ROOTS-1];
    integer root_start        [0:MAX_ROOTS-1];
    integer root_idle         [0:MAX_ROOTS-1];
    integer root_chain        [0:MAX_ROOTS-1];
    integer root_ready        [0:MAX_ROOTS-1];
    integer root_done         [0:MAX_ROOTS-1];
    integer root_last_job     [0:MAX_ROOTS-1];

    integer roots         = 0;
    integer product_root  = -1;
    integer products_in   = 0;
    integer offer_root    = -1;
    integer sample_root   = 0;
    integer samples_in    = 0;
    integer last_job_out  = LONG_AGO;
    integer held          = 0;
    reg     lane_busy     = 1'b0;
    reg     after_reset   = 1'b0;
    reg     start_chain   = 1'b0;
    integer start_run     = 0;

    integer bank_owner    [0:1];
    integer bank_busy     [0:1];
    integer bank_due      [0:1];
    integer bank_unread   [0:1];
    integer last_write    [0:255];

    // expected writes, in engine output order
    integer fifo_bank  [0:1023];
    integer fifo_index [0:1023];
    integer fifo_head  = 0;
    integer fifo_tail  = 0;

    // bank reads asked for, oldest first
    integer read_bank_of [0:15];
    integer read_run_of  [0:15];
    integer read_head    = 0;
    integer read_tail    = 0;
    reg     reading      = 1'b0;

    integer ready_rise = 0;
    reg     ready_seen = 1'b1;

    integer i;

    task forget_roots;
        begin
            product_root = -1;
            offer_root   = -1;
            sample_root  = roots;
            samples_in   = 0;
            held         = 0;
            lane_busy    = 1'b0;
            last_job_out = LONG_AGO;
            fifo_head    = fifo_tail;
            read_head    = read_tail;
            for (i = 0; i < 256; i = i + 1)
                last_write[i] = LONG_AGO;
            for (i = 0; i < 2; i = i + 1) begin
                bank_owner[i]  = -1;
                bank_busy[i]   = 0;
                bank_due[i]    = NEVER;
                bank_unread[i] = 0;
            end
        end
    endtask

    task ask_read;
        input integer which_bank;
        input integer run;
        begin
            read_bank_of[read_tail % 16] = which_bank;
            read_run_of[read_tail % 16]  = run;
            read_tail = read_tail + 1;
        end
    endtask

    // -----------------------------------------------------------------------
    // Cycle rules, sampled before each clock edge
    // -----------------------------------------------------------------------
    always @(posedge clk) begin : rules
        integer b;
        integer id;
        integer job;

        if (rst) begin
            check(ready === 1'b1 && done === 2'b11, "ready or done low during reset");
            check(!dut.accumulator.write_valid, "bank write during a reset or after it before the next start");
        end else begin

            // ready, low from the cycle after a start until the last product is in
            check(ready === !lane_busy, "ready differs from the product count");
            if (ready && !ready_seen)
                ready_rise = cycle;
            ready_seen = ready;

            // done of each bank, low until DONE_DELAY cycles after the last sample
            for (b = 0; b < 2; b = b + 1) begin
                if (bank_busy[b] && cycle >= bank_due[b]) begin
                    check(cycle == bank_due[b] && done[b] === 1'b1, "done late or early after the last sample");
                    id = bank_owner[b];
                    root_done[id] = cycle;
                    bank_busy[b]  = 0;
                    held          = held - 1;
                    ask_read(b, root_run[id]);
                    if (real_engine && root_idle[id])
                        check(cycle - root_start[id] == 208 * root_jobs[id] + IDLE_LATENCY,
                              "done of a root started on an idle slice not at 208 J + 574");
                end else begin
                    check(done[b] === !bank_busy[b], "done differs from the samples written");
                end
            end

            // first product offered in cycle 9
            if (offer_root >= 0 && dut.product_valid) begin
                check(cycle - root_start[offer_root] == 9, "first product not offered in cycle 9");
                offer_root = -1;
            end

            // products entering the engine
            if (dut.product_valid && dut.product_ready && dut.product_last) begin
                check(product_root >= 0 && lane_busy, "product outside a root");
                products_in = products_in + 1;
                if (product_root >= 0 && products_in == root_jobs[product_root]) begin
                    lane_busy = 1'b0;
                    root_ready[product_root] = cycle + 1;
                end
            end

            // samples leaving the engine
            if (dut.sample_valid) begin
                check(sample_root < roots, "engine sample while no root expects one");
                if (sample_root < roots) begin
                    id = sample_root;
                    if (samples_in % 192 == 0) begin
                        job = samples_in / 192;
                        if (real_engine && last_job_out != LONG_AGO) begin
                            if (job > 0 || root_chain[id])
                                check(cycle - last_job_out == 208, "job output starts not 208 cycles apart");
                            else
                                check(cycle - last_job_out >= 208, "next root's first sample under 208 cycles after the last job");
                        end
                        last_job_out = cycle;
                    end
                    fifo_bank[fifo_tail % 1024]  = root_bank[id];
                    fifo_index[fifo_tail % 1024] = dut.sample_index;
                    fifo_tail = fifo_tail + 1;
                    samples_in = samples_in + 1;
                    if (samples_in == 192 * root_jobs[id]) begin
                        bank_due[root_bank[id]] = cycle + DONE_DELAY;
                        sample_root = sample_root + 1;
                        samples_in  = 0;
                    end
                end
            end

            // bank writes
            if (dut.accumulator.write_valid) begin
                check(!after_reset, "bank write during a reset or after it before the next start");
                check(fifo_head < fifo_tail, "bank write without an engine sample");
                if (fifo_head < fifo_tail) begin
                    check(dut.accumulator.write_bank == fifo_bank[fifo_head % 1024] &&
                          dut.accumulator.write_index == fifo_index[fifo_head % 1024],
                          "write into another bank or address than its sample's");
                    fifo_head = fifo_head + 1;
                end
                check(done[dut.accumulator.write_bank] === 1'b0, "write into a bank that is done");
                check(cycle - last_write[dut.accumulator.write_index] >= 192,
                      "address written twice within 192 cycles");
                last_write[dut.accumulator.write_index] = cycle;
            end

            // starts
            if (start) begin
                after_reset = 1'b0;
                if (jobs != 5'd0) begin
                    id = roots;
                    roots = roots + 1;
                    root_run[id]      = start_run;
                    root_bank[id]     = bank;
                    root_jobs[id]     = jobs;
                    root_start[id]    = cycle;
                    root_idle[id]     = (held == 0);
                    root_chain[id]    = start_chain;
                    root_done[id]     = -1;
                    root_ready[id]    = -1;
                    held = held + 1;
                    product_root = id;
                    products_in  = 0;
                    offer_root   = id;
                    lane_busy    = 1'b1;
                    bank_owner[bank] = id;
                    bank_busy[bank]  = 1;
                    bank_due[bank]   = NEVER;
                end else begin
                    ask_read(bank, start_run);
                end
                bank_unread[bank] = 1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Bank reader, standing in for the reducer
    // -----------------------------------------------------------------------
    initial begin : reader
        integer n;
        integer which;
        integer run;
        reg [47:0] expected;
        forever begin
            @(negedge clk);
            if (!rst && read_head < read_tail) begin
                which = read_bank_of[read_head % 16];
                run   = read_run_of[read_head % 16];
                read_head   = read_head + 1;
                reading     = 1'b1;
                acc_rd_bank = which;

                // data of the address set in one cycle is seen two cycles later
                for (n = 0; n < 193 && !rst; n = n + 1) begin
                    acc_rd_addr = (n < 192) ? n : 0;
                    @(negedge clk);
                    if (n >= 1 && !rst) begin
                        expected = expect_words[(run - 1) * 192 + n - 1];
                        check(acc_rd_data === expected, "partial profile differs from the model");
                        if (acc_rd_data !== expected && failed <= 12)
                            $display("      run %0d sample %0d: %0d, expected %0d",
                                     run, n - 1, acc_rd_data, expected);
                    end
                end
                reading = 1'b0;
                if (!rst)
                    bank_unread[which] = 0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Steps
    // -----------------------------------------------------------------------
    // the caller is at a negative edge
    task launch;
        input integer run;
        input         chain;
        begin
            // the slice registers the inverse, so it goes out a cycle ahead
            if (inverse !== cases[run][14:7]) begin
                inverse = cases[run][14:7];
                @(negedge clk);
            end
            start_run   = run;
            start_chain = chain;
            start       = 1'b1;
            buffer      = cases[run][6];
            bank        = cases[run][5];
            jobs        = cases[run][4:0];
            @(negedge clk);
            start       = 1'b0;
            start_chain = 1'b0;
        end
    endtask

    function free_for;
        input integer run;
        begin
            if (cases[run][31:16] == IDLE)
                free_for = ready && done == 2'b11 && bank_unread[0] == 0 && bank_unread[1] == 0 &&
                           read_head == read_tail;
            else
                free_for = ready && done[cases[run][5]] && bank_unread[cases[run][5]] == 0;
        end
    endfunction

    task wait_quiet;
        integer began;
        begin
            began = cycle;
            while (!(ready && done == 2'b11 && bank_unread[0] == 0 && bank_unread[1] == 0 &&
                     read_head == read_tail && !reading) && cycle - began < 40000)
                @(negedge clk);
            check(cycle - began < 40000, "slice never became idle");
        end
    endtask

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    integer count;
    integer run;
    integer longest;
    integer other;
    integer began;
    integer ready_at;
    integer delay;

    initial begin
        if ($test$plusargs("real_engine"))
            real_engine = 1;
        forget_roots;

        $readmemh({VECTORS, "/store.hex"}, store);
        $readmemh({VECTORS, "/slice_cases.hex"}, cases);
        count = cases[0];
        $readmemh({VECTORS, "/slice_expect.hex"}, expect_words, 0, count * 192 - 1);

        repeat (4) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        @(negedge clk);

        // each root starts once its bank is free, the given number of cycles after the last condition
        longest = 1;
        for (run = 1; run <= count; run = run + 1) begin
            if (cases[run][4:0] > cases[longest][4:0])
                longest = run;
            inverse = cases[run][14:7];
            began = cycle;
            while (!free_for(run) && cycle - began < 40000)
                @(negedge clk);
            check(cycle - began < 40000, "slice never free for the next root");
            ready_at = cycle;
            delay = (cases[run][31:16] == IDLE) ? 2 : cases[run][31:16];
            repeat (delay) @(negedge clk);
            launch(run, delay == 2 && ready_rise == ready_at);
        end
        wait_quiet;

        for (i = 0; i < roots; i = i + 1)
            $display("run %0d: bank %0d, %0d jobs, %0s, ready %0d and done %0d cycles after start",
                     root_run[i], root_bank[i], root_jobs[i],
                     root_idle[i] ? "idle slice" : root_chain[i] ? "2 cycles after ready" : "later start",
                     root_ready[i] - root_start[i], root_done[i] - root_start[i]);

        // reset while two roots are held, no write until the next start
        other = 0;
        for (run = count; run >= 1; run = run - 1)
            if (cases[run][5] != cases[longest][5] && cases[run][4:0] != 5'd0)
                other = run;
        launch(longest, 1'b0);
        while (!ready) @(negedge clk);
        @(negedge clk);
        launch(other, 1'b0);
        repeat (300) @(negedge clk);
        check(held == 2, "reset case does not hold two roots");
        rst = 1'b1;
        forget_roots;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        after_reset = 1'b1;
        repeat (800) @(negedge clk);
        launch(1, 1'b0);
        wait_quiet;

        // reset in mid-run, then a start in the first cycle after it
        launch(longest, 1'b0);
        repeat (1500) @(negedge clk);
        rst = 1'b1;
        forget_roots;
        inverse = cases[1][14:7];
        repeat (3) @(negedge clk);
        rst = 1'b0;
        launch(1, 1'b0);
        wait_quiet;

        check(dut.accumulator.violations == 0, "accumulator self-check fired");
        check(dut.inverse_violations == 0, "inverse changed in the cycle of start");
        if (!real_engine)
            $display("note: the rules on 208 J + 574 and on job output spacing hold for the real engine only and were not checked");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "slice_tb failed");
        $finish;
    end

endmodule
