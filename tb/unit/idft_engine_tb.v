// ---------------------------------------------------------------------------
// idft_engine_tb.v : idft_engine against model vectors
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module idft_engine_tb;

    parameter IN_FILE     = "tests/cases/idft/idft_in.hex";
    parameter OUT_FILE    = "tests/cases/idft/idft_out.hex";
    parameter CASES       = 48;
    parameter SEED        = 1;
    parameter BUDGET      = 224;
    parameter SHORT_JOB   = -1;

    localparam PRODUCTS   = 139;
    localparam SAMPLES    = 192;
    localparam PHASE_JOBS = CASES;
    localparam JOBS       = 4 * PHASE_JOBS;
    localparam RESET_JOB  = 3 * PHASE_JOBS + 6;

    // -----------------------------------------------------------------------
    // Clock and reset
    // -----------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #3 clk = ~clk;

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // -----------------------------------------------------------------------
    // Vectors
    // -----------------------------------------------------------------------
    reg [35:0] products [0:CASES*PRODUCTS-1];
    reg [35:0] expected [0:CASES*SAMPLES-1];

    integer passed = 0;
    integer failed = 0;
    integer i;

    initial begin
        $readmemh(IN_FILE, products);
        $readmemh(OUT_FILE, expected);
        for (i = 0; i < CASES * PRODUCTS; i = i + 1)
            if (^products[i] === 1'bx) begin
                $display("FAIL %s short or unreadable at word %0d", IN_FILE, i);
                failed = failed + 1;
                i = CASES * PRODUCTS;
            end
        for (i = 0; i < CASES * SAMPLES; i = i + 1)
            if (^expected[i] === 1'bx) begin
                $display("FAIL %s short or unreadable at word %0d", OUT_FILE, i);
                failed = failed + 1;
                i = CASES * SAMPLES;
            end
    end

    // Phase 0 is back to back in file order, phase 1 has random gaps and
    // idle spells, phase 2 is back to back in another order, and phase 3
    // has a reset in the middle of a job with others in flight.
    function integer case_of;
        input integer job;
        integer phase, offset;
        begin
            phase  = job / PHASE_JOBS;
            offset = job % PHASE_JOBS;
            case (phase)
                0:       case_of = offset;
                1:       case_of = (offset * 5 + 3) % CASES;
                2:       case_of = (offset * 7 + 1) % CASES;
                default: case_of = (offset * 11 + 5) % CASES;
            endcase
        end
    endfunction

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg         in_valid = 1'b0;
    reg  [17:0] in_re    = 18'd0;
    reg  [17:0] in_im    = 18'd0;
    reg         in_last  = 1'b0;
    wire        in_ready;
    wire        out_valid;
    wire [7:0]  out_index;
    wire [17:0] out_re;
    wire [17:0] out_im;
    wire        out_last;

    idft_engine dut (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_re     (in_re),
        .in_im     (in_im),
        .in_last   (in_last),
        .out_valid (out_valid),
        .out_index (out_index),
        .out_re    (out_re),
        .out_im    (out_im),
        .out_last  (out_last)
    );

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    integer send_job      = 0;
    integer send_position = 0;
    integer idle_left     = 0;
    integer random_state  = SEED;
    integer stall_cycles  = 0;
    integer close_cycle [0:JOBS-1];
    reg     offer;

    task present;
        input integer job;
        input integer position;
        reg [35:0] word;
        begin
            word     = products[case_of(job) * PRODUCTS + position];
            in_re    <= word[35:18];
            in_im    <= word[17:0];
            in_last  <= position == PRODUCTS - 1 || (job == SHORT_JOB && position == PRODUCTS - 2);
        end
    endtask

    always @(posedge clk)
        if (!rst) begin
            if (in_valid && in_ready) begin
                if (send_position == PRODUCTS - 1 || (send_job == SHORT_JOB && send_position == PRODUCTS - 2)) begin
                    close_cycle[send_job] = cycle;
                    send_position = 0;
                    send_job      = send_job + 1;
                    if (send_job / PHASE_JOBS == 1 && $random(random_state) % 8 == 0)
                        idle_left = 300 + ($random(random_state) & 1023);
                end else
                    send_position = send_position + 1;
            end
            if (in_valid && !in_ready && send_job / PHASE_JOBS != 1)
                stall_cycles = stall_cycles + 1;

            offer = send_job < JOBS && idle_left == 0;
            if (send_job / PHASE_JOBS == 1 && ($random(random_state) & 3) == 0)
                offer = 1'b0;
            if (idle_left != 0)
                idle_left = idle_left - 1;
            in_valid <= offer;
            if (offer)
                present(send_job, send_position);
        end

    // -----------------------------------------------------------------------
    // Output check
    // -----------------------------------------------------------------------
    integer   check_job     = 0;
    integer   check_count   = 0;
    integer   job_errors    = 0;
    integer   order_errors  = 0;
    integer   last_cycle [0:JOBS-1];
    reg [7:0] first_order [0:SAMPLES-1];
    reg       seen [0:SAMPLES-1];
    reg [35:0] want;

    always @(posedge clk)
        if (!rst && out_valid) begin
            if (check_job >= JOBS) begin
                $display("FAIL output after the last job at cycle %0d", cycle);
                failed = failed + 1;
            end else begin
                want = expected[case_of(check_job) * SAMPLES + out_index];
                if ({out_re, out_im} !== want) begin
                    if (job_errors < 4)
                        $display("  job %0d (case %0d) n %0d: got %0d %0d, want %0d %0d", check_job,
                                 case_of(check_job), out_index, $signed(out_re), $signed(out_im),
                                 $signed(want[35:18]), $signed(want[17:0]));
                    job_errors = job_errors + 1;
                end
                if (out_index >= SAMPLES || seen[out_index] === 1'b1) begin
                    $display("  job %0d: index %0d out of range or repeated", check_job, out_index);
                    job_errors = job_errors + 1;
                end else
                    seen[out_index] = 1'b1;
                if (check_job == 0)
                    first_order[check_count] = out_index;
                else if (first_order[check_count] !== out_index)
                    order_errors = order_errors + 1;
                if (out_last !== (check_count == SAMPLES - 1)) begin
                    $display("  job %0d: out_last wrong on sample %0d", check_job, check_count);
                    job_errors = job_errors + 1;
                end
                check_count = check_count + 1;
                if (check_count == SAMPLES) begin
                    if (job_errors == 0)
                        passed = passed + 1;
                    else begin
                        $display("FAIL job %0d (case %0d): %0d sample errors", check_job,
                                 case_of(check_job), job_errors);
                        failed = failed + 1;
                    end
                    last_cycle[check_job] = cycle;
                    for (i = 0; i < SAMPLES; i = i + 1)
                        seen[i] = 1'b0;
                    job_errors  = 0;
                    check_count = 0;
                    check_job   = check_job + 1;
                end
            end
        end

    // -----------------------------------------------------------------------
    // Reset in mid-traffic
    // -----------------------------------------------------------------------
    // The reset lands between clock edges while in_valid stays high, so the
    // first cycle after it also carries an offer. Jobs in flight are lost.
    integer reset_left = 0;
    integer lost_jobs  = 0;
    reg     reset_done = 1'b0;

    always @(negedge clk) begin
        if (!reset_done && send_job == RESET_JOB && send_position == 70) begin
            reset_done = 1'b1;
            rst        = 1'b1;
            reset_left = 4;
            lost_jobs  = send_job + 1 - check_job;
            send_job   = send_job + 1;
            send_position = 0;
            present(send_job, 0);
            check_job   = send_job;
            check_count = 0;
            job_errors  = 0;
            for (i = 0; i < SAMPLES; i = i + 1)
                seen[i] = 1'b0;
        end else if (reset_left != 0) begin
            reset_left = reset_left - 1;
            if (reset_left == 0)
                rst = 1'b0;
        end
    end

    always @(negedge clk)
        if (rst && reset_done && reset_left != 4 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
            $display("FAIL port active during reset at cycle %0d", cycle);
            failed = failed + 1;
        end

    // -----------------------------------------------------------------------
    // Control outputs known after reset
    // -----------------------------------------------------------------------
    always @(posedge clk)
        if (!rst && (^{in_ready, out_valid, out_last} === 1'bx)) begin
            $display("FAIL unknown control output at cycle %0d", cycle);
            failed = failed + 1;
            $finish;
        end

    // -----------------------------------------------------------------------
    // Sequence and summary
    // -----------------------------------------------------------------------
    integer steady_first, steady_last, latency, latency_min, latency_max;
    real    per_job;

    initial begin
        for (i = 0; i < SAMPLES; i = i + 1)
            seen[i] = 1'b0;
        repeat (5) @(posedge clk);
        rst <= 1'b0;

        while (check_job < JOBS && cycle < 300000)
            @(posedge clk);
        repeat (400) @(posedge clk);

        if (check_job < JOBS) begin
            $display("FAIL time-out with %0d of %0d jobs out", check_job, JOBS);
            failed = failed + 1;
        end else begin
            // Order is checked against the first job
            if (order_errors == 0)
                passed = passed + 1;
            else begin
                $display("FAIL output order differs from job 0 in %0d samples", order_errors);
                failed = failed + 1;
            end

            // Sustained rate over the back-to-back phases, first jobs left out
            steady_first = 4;
            steady_last  = PHASE_JOBS - 1;
            per_job = (last_cycle[steady_last] - last_cycle[steady_first]) * 1.0
                      / (steady_last - steady_first);
            $display("phase 0: %0.2f cycles per job, %0d input stall cycles", per_job, stall_cycles);
            if (per_job <= BUDGET)
                passed = passed + 1;
            else begin
                $display("FAIL phase 0 rate above %0d cycles per job", BUDGET);
                failed = failed + 1;
            end
            latency_min = 1 << 30;
            latency_max = 0;
            for (i = 0; i < 3 * PHASE_JOBS; i = i + 1) begin
                latency = last_cycle[i] - close_cycle[i];
                if (latency < latency_min) latency_min = latency;
                if (latency > latency_max) latency_max = latency;
            end
            $display("last product to last sample: %0d to %0d cycles", latency_min, latency_max);

            steady_first = 2 * PHASE_JOBS + 4;
            steady_last  = 3 * PHASE_JOBS - 1;
            per_job = (last_cycle[steady_last] - last_cycle[steady_first]) * 1.0
                      / (steady_last - steady_first);
            $display("phase 2: %0.2f cycles per job", per_job);
            $display("phase 3: reset dropped %0d jobs in flight", lost_jobs);
            if (per_job <= BUDGET)
                passed = passed + 1;
            else begin
                $display("FAIL phase 2 rate above %0d cycles per job", BUDGET);
                failed = failed + 1;
            end
        end

`ifndef NETLIST
        if (dut.check_errors == 0)
            passed = passed + 1;
        else begin
            $display("FAIL %0d engine checks fired", dut.check_errors);
            failed = failed + 1;
        end
`endif

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "idft_engine_tb failed");
        $finish;
    end

endmodule
