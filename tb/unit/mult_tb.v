// ---------------------------------------------------------------------------
// mult_tb.v : idft_mult against a delayed reference product
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module mult_tb;

    parameter RANDOM_CYCLES = 20000;
    parameter SEED          = 11;

    reg clk = 1'b0;

    always #4 clk = ~clk;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg  signed [17:0] a = 18'sd0;
    reg  signed [17:0] b = 18'sd0;
    wire signed [35:0] p;

    idft_mult dut (
        .clk (clk),
        .a   (a),
        .b   (b),
        .p   (p)
    );

    // -----------------------------------------------------------------------
    // Reference, two cycles behind the operands
    // -----------------------------------------------------------------------
    reg signed [35:0] expected [0:1];
    reg        [1:0]  filled = 2'b00;

    always @(posedge clk) begin
        expected[0] <= a * b;
        expected[1] <= expected[0];
        filled      <= {filled[0], 1'b1};
    end

    integer cycle  = 0;
    integer passed = 0;
    integer failed = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (filled[1]) begin
            if (p !== expected[1]) begin
                failed = failed + 1;
                if (failed <= 10)
                    $display("FAIL cycle %0d: product %0d, expected %0d", cycle, p, expected[1]);
            end else
                passed = passed + 1;
        end
    end

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    // Every pair of the corner operands, each held for one cycle only, so a
    // wrong latency shows at once, then random operands.
    reg signed [17:0] corner [0:4];
    integer seed;
    integer i;
    integer j;

    initial begin
        corner[0] = -18'sd131072;
        corner[1] = 18'sd131071;
        corner[2] = 18'sd0;
        corner[3] = -18'sd1;
        corner[4] = 18'sd1;
        seed      = SEED;

        @(negedge clk);
        for (i = 0; i < 5; i = i + 1) begin
            for (j = 0; j < 5; j = j + 1) begin
                a = corner[i];
                b = corner[j];
                @(negedge clk);
            end
        end

        for (i = 0; i < RANDOM_CYCLES; i = i + 1) begin
            a = $random(seed);
            b = $random(seed);
            @(negedge clk);
        end

        repeat (3) @(negedge clk);
        if (passed < RANDOM_CYCLES + 25)
            failed = failed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
