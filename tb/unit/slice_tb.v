// ---------------------------------------------------------------------------
// slice_tb.v : engine_slice partial profiles against the model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module slice_tb;

    parameter VECTORS = "build/slice/vectors";

    localparam MAX_CASES = 16;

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
    wire        done;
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
    reg [15:0] cases [0:MAX_CASES];
    reg [47:0] expect_words [0:MAX_CASES*192-1];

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

    // -----------------------------------------------------------------------
    // Steps
    // -----------------------------------------------------------------------
    // the caller is at a negative edge
    task launch;
        input integer run;
        begin
            start   = 1'b1;
            inverse = cases[run][14:7];
            buffer  = cases[run][6];
            bank    = cases[run][5];
            jobs    = cases[run][4:0];
            @(negedge clk);
            start = 1'b0;
            check(done === (jobs == 5'd0), "done wrong after start");
        end
    endtask

    task wait_done;
        input integer run;
        integer began;
        begin
            began = cycle;
            while (done !== 1'b1 && cycle - began < 40000)
                @(negedge clk);
            check(done === 1'b1, "done never rose");
            $display("run %0d: %0d jobs done in %0d cycles", run, cases[run][4:0], cycle - began);
        end
    endtask

    // The bank is read while the next run accumulates into the other one.
    task read_bank;
        input integer run;
        integer n;
        reg [47:0] expected;
        begin
            @(negedge clk);
            acc_rd_bank = cases[run][5];

            // data of the address set in one cycle is seen two cycles later
            for (n = 0; n < 193; n = n + 1) begin
                acc_rd_addr = n;
                @(negedge clk);
                if (n >= 1) begin
                    expected = expect_words[(run - 1) * 192 + n - 1];
                    check(acc_rd_data === expected, "partial profile differs from the model");
                    if (acc_rd_data !== expected && failed <= 10)
                        $display("      run %0d sample %0d: %0d, expected %0d",
                                 run, n - 1, acc_rd_data, expected);
                end
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    integer count;
    integer run;
    integer longest;

    initial begin
        $readmemh({VECTORS, "/store.hex"}, store);
        $readmemh({VECTORS, "/slice_cases.hex"}, cases);
        count = cases[0];
        $readmemh({VECTORS, "/slice_expect.hex"}, expect_words, 0, count * 192 - 1);

        repeat (4) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        @(negedge clk);
        check(done === 1'b1, "done low after reset");

        @(negedge clk);
        launch(1);
        wait_done(1);
        longest = 1;
        for (run = 2; run <= count; run = run + 1) begin
            if (cases[run][4:0] > cases[longest][4:0])
                longest = run;
            if (cases[run][5] != cases[run - 1][5]) begin
                fork
                    begin
                        @(negedge clk);
                        launch(run);
                    end
                    read_bank(run - 1);
                join
            end else begin
                read_bank(run - 1);
                @(negedge clk);
                launch(run);
            end
            wait_done(run);
        end
        read_bank(count);

        // reset in mid-run, then a start in the first cycle after it
        @(negedge clk);
        launch(longest);
        repeat (1500) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        check(done === 1'b1, "done low during reset");
        rst = 1'b0;
        launch(1);
        wait_done(1);
        read_bank(1);

        check(dut.accumulator.violations == 0, "accumulator address check fired");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "slice_tb failed");
        $finish;
    end

endmodule
