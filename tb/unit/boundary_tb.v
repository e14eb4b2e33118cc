// ---------------------------------------------------------------------------
// boundary_tb.v : engine period across a late root boundary
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module boundary_tb;

    parameter JOBS  = 1;
    parameter FIRST = 12;
    parameter LAST  = 80;
    parameter LIMIT = 66;

    localparam PERIOD  = 208;
    localparam TIMEOUT = 40000;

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
    // Store group with its two-cycle read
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
    reg         start  = 1'b0;
    reg         bank   = 1'b0;
    reg  [4:0]  jobs   = 5'd0;
    wire        ready;
    wire [1:0]  done;
    wire [47:0] acc_rd_data;

    engine_slice dut (
        .clk         (clk),
        .rst         (rst),
        .start       (start),
        .buffer      (1'b0),
        .inverse     (8'd1),
        .bank        (bank),
        .jobs        (jobs),
        .ready       (ready),
        .done        (done),
        .rd_addr     (rd_addr),
        .rd_buf      (rd_buf),
        .rd_data     (rd_data),
        .acc_rd_bank (1'b0),
        .acc_rd_addr (8'd0),
        .acc_rd_data (acc_rd_data)
    );

    // -----------------------------------------------------------------------
    // Products and job outputs
    // -----------------------------------------------------------------------
    // The gap runs from the last product of the first root taken by the
    // engine to the first product of the second root offered to it.
    integer products     = 0;
    integer last_product = -1;
    integer first_offer  = -1;
    integer samples      = 0;
    integer job_starts   = 0;
    integer job_start [0:63];

    always @(posedge clk) begin
        if (!rst) begin
            if (dut.product_valid && products >= JOBS && first_offer < 0)
                first_offer = cycle;
            if (dut.product_valid && dut.product_ready && dut.product_last) begin
                products = products + 1;
                if (products == JOBS)
                    last_product = cycle;
            end
            if (dut.sample_valid) begin
                if (samples % 192 == 0 && job_starts < 64) begin
                    job_start[job_starts] = cycle;
                    job_starts = job_starts + 1;
                end
                samples = samples + 1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // One pair of roots
    // -----------------------------------------------------------------------
    // The first root starts on an idle slice in bank 0 and the second in
    // bank 1, delay cycles after ready rises.
    integer passed = 0;
    integer failed = 0;
    integer began;
    integer i;
    integer spacing;
    integer steady;
    integer gap;

    task check;
        input ok;
        input [8*72-1:0] text;
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s", text);
            end
        end
    endtask

    task pair;
        input  integer delay;
        output integer boundary;
        output integer offer_gap;
        begin
            rst = 1'b1;
            repeat (4) @(negedge clk);
            rst = 1'b0;
            products     = 0;
            last_product = -1;
            first_offer  = -1;
            samples      = 0;
            job_starts   = 0;
            @(negedge clk);

            jobs  = JOBS;
            bank  = 1'b0;
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;

            began = cycle;
            while (!ready && cycle - began < TIMEOUT)
                @(negedge clk);
            repeat (delay) @(negedge clk);
            bank  = 1'b1;
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;

            while (done != 2'b11 && cycle - began < TIMEOUT)
                @(negedge clk);
            check(done == 2'b11 && job_starts == 2 * JOBS, "pair of roots did not complete");

            // every job of a root leaves one period after the one before
            steady = 1;
            for (i = 1; i < job_starts; i = i + 1)
                if (i != JOBS && job_start[i] - job_start[i - 1] != PERIOD)
                    steady = 0;
            check(steady, "job outputs within a root not one period apart");

            boundary  = job_start[JOBS] - job_start[JOBS - 1];
            offer_gap = first_offer - last_product;
        end
    endtask

    // -----------------------------------------------------------------------
    // Sweep
    // -----------------------------------------------------------------------
    // The gap of each delay is recorded, and the largest gap that keeps the
    // period must equal LIMIT. A late start costs exactly one period.
    integer delay;
    integer kept;
    integer broken;
    integer largest = -1;
    integer lowest_broken = -1;
    integer runs = 0;

    initial begin
        for (i = 0; i < 8192; i = i + 1)
            store[i] = {i[7:0], 8'h5A, i[15:8], 8'hC3};

        pair(0, spacing, gap);
        $display("J = %0d: a start in the cycle after ready gives a gap of %0d cycles", JOBS, gap);
        delay = FIRST - gap;
        check(delay >= 0, "first gap lies below the gap of a start at ready");

        kept   = 0;
        broken = 0;
        while (delay >= 0 && gap <= LAST && runs < 1000) begin
            pair(delay, spacing, gap);
            runs = runs + 1;
            if (gap >= FIRST && gap <= LAST) begin
                if (spacing == PERIOD) begin
                    kept = kept + 1;
                    if (gap > largest)
                        largest = gap;
                    check(lowest_broken < 0, "period kept at a gap above one that lost it");
                end else begin
                    broken = broken + 1;
                    check(spacing == 2 * PERIOD, "late start cost other than one period");
                    if (lowest_broken < 0)
                        lowest_broken = gap;
                end
            end
            delay = delay + 1;
        end

        $display("J = %0d: gaps %0d to %0d, %0d kept the period, %0d lost one, largest kept %0d",
                 JOBS, FIRST, LAST, kept, broken, largest);
        check(kept > 0 && broken > 0, "sweep does not span both sides of the limit");
        check(largest == LIMIT && lowest_broken == LIMIT + 1, "largest gap that keeps the period differs from LIMIT");
        if (largest != LIMIT)
            $display("J = %0d: measured %0d, expected %0d", JOBS, largest, LIMIT);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
