// ---------------------------------------------------------------------------
// corr_zc_tb.v : zc_gen phases and conjugates for every root
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module corr_zc_tb;

    parameter VECTORS = "build/slice/vectors";

    localparam ROOTS = 138;
    localparam WORDS = ROOTS * 140;

    // -----------------------------------------------------------------------
    // Clock and reset
    // -----------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4 clk = ~clk;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg         load    = 1'b0;
    reg  [7:0]  inverse = 8'd0;
    reg         advance = 1'b0;
    reg         restart = 1'b0;
    wire [15:0] conj_re;
    wire [15:0] conj_im;

    zc_gen dut (
        .clk     (clk),
        .rst     (rst),
        .load    (load),
        .inverse (inverse),
        .advance (advance),
        .restart (restart),
        .conj_re (conj_re),
        .conj_im (conj_im)
    );

    // -----------------------------------------------------------------------
    // Scoreboard
    // -----------------------------------------------------------------------
    reg [39:0] expect_words [0:WORDS-1];

    integer passed = 0;
    integer failed = 0;
    integer seed   = 1;

    reg [39:0] pending_1;
    reg [39:0] pending_2;
    reg [39:0] pending_3;
    reg        check_1 = 1'b0;
    reg        check_2 = 1'b0;
    reg        check_3 = 1'b0;

    // the conjugate of an advance is out two edges after it
    always @(posedge clk) begin
        if (check_3) begin
            if ({conj_re, conj_im} === pending_3[31:0]) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 10)
                    $display("ERROR conjugate %h, expected %h", {conj_re, conj_im}, pending_3[31:0]);
            end
        end
        check_2   <= check_1;
        pending_2 <= pending_1;
        check_3   <= check_2;
        pending_3 <= pending_2;
    end

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    integer root;
    integer pass;
    integer k;
    reg [39:0] word;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        $readmemh({VECTORS, "/zc_expect.hex"}, expect_words);

        repeat (4) @(posedge clk);
        @(negedge clk) rst = 1'b0;

        for (root = 0; root < ROOTS; root = root + 1) begin
            @(negedge clk);
            load    = 1'b1;
            inverse = expect_words[root * 140][7:0];
            @(negedge clk);
            load    = 1'b0;

            // two passes check the restart to k = 0
            for (pass = 0; pass < 2; pass = pass + 1) begin
                k = 0;
                while (k < 139) begin
                    word    = expect_words[root * 140 + 1 + k];
                    advance = ($unsigned($random(seed)) % 4 != 0);
                    restart = (k == 138);
                    if (advance) begin
                        if (dut.phase === word[39:32]) begin
                            passed = passed + 1;
                        end else begin
                            failed = failed + 1;
                            if (failed <= 10)
                                $display("ERROR root %0d k %0d phase %0d, expected %0d",
                                         root + 1, k, dut.phase, word[39:32]);
                        end
                        k = k + 1;
                    end
                    check_1   = advance;
                    pending_1 = word;
                    @(negedge clk);
                end
                advance = 1'b0;
                restart = 1'b0;
                check_1 = 1'b0;
            end
        end

        repeat (4) @(negedge clk);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "corr_zc_tb failed");
        $finish;
    end

endmodule
