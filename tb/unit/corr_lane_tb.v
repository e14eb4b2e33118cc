// ---------------------------------------------------------------------------
// corr_lane_tb.v : corr_lane products against the model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module corr_lane_tb;

    parameter VECTORS = "build/slice/vectors";

    localparam MAX_CASES    = 16;
    localparam MAX_PRODUCTS = 16 * 28 * 139;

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
    reg         job_start    = 1'b0;
    reg         buffer       = 1'b0;
    reg  [4:0]  job_count    = 5'd0;
    reg  [7:0]  root_inverse = 8'd0;
    wire        done;
    wire        out_valid;
    reg         out_ready    = 1'b0;
    wire [17:0] out_re;
    wire [17:0] out_im;
    wire        out_last;

    corr_lane dut (
        .clk          (clk),
        .rst          (rst),
        .job_start    (job_start),
        .buffer       (buffer),
        .job_count    (job_count),
        .root_inverse (root_inverse),
        .done         (done),
        .rd_addr      (rd_addr),
        .rd_buf       (rd_buf),
        .rd_data      (rd_data),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_re       (out_re),
        .out_im       (out_im),
        .out_last     (out_last)
    );

    // -----------------------------------------------------------------------
    // Back-pressure
    // -----------------------------------------------------------------------
    integer stall = 30;
    integer seed  = 1;

    always @(posedge clk)
        out_ready <= ($unsigned($random(seed)) % 100 >= stall);

    // -----------------------------------------------------------------------
    // Scoreboard
    // -----------------------------------------------------------------------
    reg [15:0] cases  [0:MAX_CASES];
    reg [39:0] expect_words [0:MAX_PRODUCTS-1];

    integer passed   = 0;
    integer failed   = 0;
    integer next     = 0;
    integer received = 0;

    task check;
        input        condition;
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

    always @(posedge clk) begin
        if (!rst && out_valid && out_ready) begin
            if (received >= next) begin
                check(1'b0, "product beyond the jobs started");
            end else begin
                check({out_last, out_re, out_im} === expect_words[received][36:0],
                      "product differs from the model");
                if ({out_last, out_re, out_im} !== expect_words[received][36:0] && failed <= 10)
                    $display("      product %0d: %h, expected %h", received,
                             {out_last, out_re, out_im}, expect_words[received][36:0]);
            end
            received = received + 1;
        end
    end

    // -----------------------------------------------------------------------
    // Steps
    // -----------------------------------------------------------------------
    integer offset [0:MAX_CASES+1];
    integer begun;

    // the caller is at a negative edge
    task launch;
        input integer run;
        begin
            job_start    = 1'b1;
            buffer       = cases[run][5];
            job_count    = cases[run][4:0];
            root_inverse = cases[run][13:6];
            begun        = cycle;
            received     = offset[run];
            next         = offset[run + 1];
            @(negedge clk);
            job_start = 1'b0;
            check(done === (job_count == 5'd0), "done wrong after start");
        end
    endtask

    task finish;
        input integer run;
        integer timeout;
        begin
            timeout = 0;
            while (done !== 1'b1 && timeout < 400000) begin
                @(negedge clk);
                timeout = timeout + 1;
            end
            check(done === 1'b1, "done never rose");
            check(received == next, "products missing at done");
            $display("run %0d: %0d jobs in %0d cycles at %0d%% stall",
                     run, cases[run][4:0], cycle - begun, stall);

            // nothing more may follow done
            repeat (20) @(negedge clk);
            check(received == next && done === 1'b1, "products after done");
        end
    endtask

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    integer run;
    integer count;
    integer longest;

    initial begin
        if ($value$plusargs("stall=%d", stall)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        $readmemh({VECTORS, "/store.hex"}, store);
        $readmemh({VECTORS, "/lane_cases.hex"}, cases);
        count     = cases[0];
        longest   = 1;
        offset[1] = 0;
        for (run = 1; run <= count; run = run + 1) begin
            offset[run + 1] = offset[run] + cases[run][4:0] * 139;
            if (cases[run][4:0] > cases[longest][4:0])
                longest = run;
        end
        $readmemh({VECTORS, "/lane_expect.hex"}, expect_words, 0, offset[count + 1] - 1);

        repeat (4) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        @(negedge clk);
        check(done === 1'b1, "done low after reset");

        for (run = 1; run <= count; run = run + 1) begin
            @(negedge clk);
            launch(run);
            finish(run);
        end

        // reset in mid-run, then a start in the first cycle after it
        @(negedge clk);
        launch(longest);
        repeat (700) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        check(done === 1'b1 && out_valid === 1'b0, "lane busy during reset");
        rst = 1'b0;
        launch(1);
        finish(1);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "corr_lane_tb failed");
        $finish;
    end

endmodule
