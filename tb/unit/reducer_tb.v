// ---------------------------------------------------------------------------
// reducer_tb.v : reducer sums with inactive slices
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module reducer_tb;

    parameter E = 7;

    localparam RUNS   = 12;
    localparam LEVELS = (E <= 1) ? 0 : (E <= 2) ? 1 : (E <= 4) ? 2 :
                        (E <= 8) ? 3 : (E <= 16) ? 4 : 5;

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
    // Accumulator port models
    // -----------------------------------------------------------------------
    reg  [47:0]     partial [0:E*384-1];
    wire            acc_rd_bank;
    wire [7:0]      acc_rd_addr;
    reg  [E*48-1:0] acc_word;
    reg  [E*48-1:0] acc_rd_data;

    integer slice;

    always @(posedge clk) begin
        for (slice = 0; slice < E; slice = slice + 1)
            acc_word[slice*48 +: 48] <= partial[slice*384 + acc_rd_bank*192 + acc_rd_addr];
        acc_rd_data <= acc_word;
    end

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg          red_start  = 1'b0;
    reg          red_bank   = 1'b0;
    reg  [E-1:0] red_active = {E{1'b0}};
    wire         red_busy;
    wire         out_valid;
    wire [7:0]   out_index;
    wire [47:0]  out_data;
    wire         out_last;

    reducer #(
        .E (E)
    ) dut (
        .clk         (clk),
        .rst         (rst),
        .red_start   (red_start),
        .red_bank    (red_bank),
        .red_active  (red_active),
        .red_busy    (red_busy),
        .acc_rd_bank (acc_rd_bank),
        .acc_rd_addr (acc_rd_addr),
        .acc_rd_data (acc_rd_data),
        .out_valid   (out_valid),
        .out_index   (out_index),
        .out_data    (out_data),
        .out_last    (out_last)
    );

    // -----------------------------------------------------------------------
    // Scoreboard
    // -----------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;

    task check;
        input            condition;
        input [8*48-1:0] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 10)
                    $display("ERROR at cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    function [47:0] expected_sum;
        input         bank;
        input [E-1:0] active;
        input integer n;
        integer s;
        begin
            expected_sum = 48'd0;
            for (s = 0; s < E; s = s + 1)
                if (active[s])
                    expected_sum = expected_sum + partial[s*384 + bank*192 + n];
        end
    endfunction

    // -----------------------------------------------------------------------
    // Stream check
    // -----------------------------------------------------------------------
    reg          run_bank;
    reg  [E-1:0] run_active;
    integer      samples = 0;
    integer      wrong   = 0;
    integer      first_cycle;

    always @(posedge clk) begin
        if (!rst && out_valid) begin
            if (samples == 0)
                first_cycle = cycle;
            if (out_index != samples || cycle - first_cycle != samples ||
                out_data !== expected_sum(run_bank, run_active, samples) ||
                out_last !== (samples == 191)) begin
                wrong = wrong + 1;
                if (wrong <= 4)
                    $display("      sample %0d: index %0d data %0d last %b, expected %0d",
                             samples, out_index, out_data, out_last,
                             expected_sum(run_bank, run_active, samples));
            end
            samples = samples + 1;
        end
    end

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    integer seed = 1;
    integer run;
    integer word;
    integer began;
    integer busy_low;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;

        // partials up to 2^45, so an 8-slice sum reaches bit 47 and stays exact
        for (word = 0; word < E * 384; word = word + 1)
            partial[word] = {$random(seed), $random(seed)} & 48'h1FFF_FFFF_FFFF;
        for (word = 0; word < 192; word = word + 1)
            partial[(E - 1) * 384 + word] = 48'h1FFF_FFFF_FFFF;

        repeat (4) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        @(negedge clk);
        check(red_busy === 1'b0 && out_valid === 1'b0, "busy or valid after reset");

        for (run = 0; run <= RUNS; run = run + 1) begin
            case (run)
                0:       run_active = {E{1'b1}};
                1:       run_active = {{(E-1){1'b0}}, 1'b1};
                2:       run_active = {1'b1, {(E-1){1'b0}}};
                3:       run_active = {E{1'b0}};
                4:       run_active = {(E+1)/2{2'b01}};
                5:       run_active = {(E+1)/2{2'b10}};
                default: run_active = $random(seed);
            endcase
            run_bank = run % 2;

            @(negedge clk);
            if (run == RUNS) begin
                // reset in mid-stream, then a start in the first cycle after it
                red_start  = 1'b1;
                red_bank   = run_bank;
                red_active = run_active;
                @(negedge clk);
                red_start  = 1'b0;
                repeat (60) @(negedge clk);
                rst = 1'b1;
                repeat (3) @(negedge clk);
                check(red_busy === 1'b0 && out_valid === 1'b0, "busy or valid during reset");
                rst = 1'b0;
            end

            samples    = 0;
            wrong      = 0;
            red_start  = 1'b1;
            red_bank   = run_bank;
            red_active = run_active;
            began      = cycle;
            @(negedge clk);
            red_start  = 1'b0;
            red_active = ~run_active;
            check(red_busy === 1'b1, "busy low after start");

            busy_low = 0;
            while (red_busy === 1'b1 && cycle - began < 400) begin
                if (out_valid === 1'b1 && out_last === 1'b1)
                    busy_low = 1;
                @(negedge clk);
            end
            check(busy_low == 1 && red_busy === 1'b0, "busy does not cover the stream");
            check(samples == 192 && wrong == 0, "summed profile wrong");
            check(first_cycle - began == 5 + LEVELS, "first sample late or early");
            $display("run %0d: bank %0d active %b, %0d samples, last at %0d cycles",
                     run, run_bank, run_active, samples, cycle - began - 1);

            repeat (run % 3) @(negedge clk);
            check(samples == 192, "samples after busy fell");
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "reducer_tb failed");
        $finish;
    end

endmodule
