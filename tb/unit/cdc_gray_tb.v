// ---------------------------------------------------------------------------
// cdc_gray_tb.v : cdc_gray testbench with unrelated clocks
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module cdc_gray_tb;

    parameter SEED = 5;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------
    real src_half = 4.0;
    real dst_half = 10.0;
    reg  src_clk  = 1'b0;
    reg  dst_clk  = 1'b0;
    reg  src_rst  = 1'b1;
    reg  dst_rst  = 1'b1;

    always #(src_half) src_clk = ~src_clk;
    always #(dst_half) dst_clk = ~dst_clk;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg  [7:0] src_count = 8'd0;
    wire [7:0] dst_count;
    integer    seed = SEED;
    integer    load = 100;

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            src_count <= 8'd0;
        else if ((($random(seed) & 32'h7fffffff) % 100) < load)
            src_count <= src_count + 8'd1;
    end

    cdc_gray #(.WIDTH(8)) dut (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_count (src_count),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_count (dst_count)
    );

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;
    integer order_errors = 0;
    integer lag_errors = 0;
    integer samples = 0;
    reg [7:0] dst_previous = 8'd0;
    reg [7:0] step;
    reg [7:0] lag;
    integer   lag_limit;

    task check;
        input       condition;
        input [8*64-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", label, $time);
            end
        end
    endtask

    integer since_release = 0;

    always @(posedge src_rst or posedge dst_rst) begin
        dst_previous = 8'd0;
        since_release = 0;
    end

    // The count may only move forward, and once the destination has left
    // reset it never trails the source by more than the increments of three
    // destination and two source cycles.
    always @(posedge dst_clk) begin
        #0.1;
        if (!(src_rst | dst_rst))
            since_release = since_release + 1;
        if (since_release > 6) begin
            step = dst_count - dst_previous;
            lag = src_count - dst_count;
            lag_limit = (6.0 * dst_half + 4.0 * src_half) / (2.0 * src_half) + 2;
            if (step > 8'd127) begin
                order_errors = order_errors + 1;
                $display("FAIL count moved back from %0d to %0d at %0t", dst_previous, dst_count, $time);
            end
            if (lag > lag_limit) begin
                lag_errors = lag_errors + 1;
                $display("FAIL count %0d trails source %0d at %0t", dst_count, src_count, $time);
            end
            samples = samples + 1;
        end else if ((src_rst | dst_rst) && dst_count !== 8'd0) begin
            failed = failed + 1;
            $display("FAIL count %0d during reset at %0t", dst_count, $time);
        end
        dst_previous = dst_count;
    end

    // Register sampled by the destination changes one bit at a time
    function integer ones;
        input [7:0] value;
        integer k;
        begin
            ones = 0;
            for (k = 0; k < 8; k = k + 1)
                ones = ones + value[k];
        end
    endfunction

    reg [7:0] gray_previous = 8'd0;
    integer   gray_errors = 0;

    always @(posedge src_clk) begin
        #0.1;
        if (!src_rst && ones(dut.src_gray ^ gray_previous) > 1)
            gray_errors = gray_errors + 1;
        gray_previous = dut.src_gray;
    end

    task settle_check;
        begin
            load = 0;
            repeat (6) @(posedge dst_clk);
            #0.2;
            check(dst_count === src_count, "count settles to source value");
            load = 100;
        end
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer n;

    initial begin
        repeat (3) @(posedge src_clk);
        #0.3 src_rst = 1'b0;
        @(posedge dst_clk) #0.3 dst_rst = 1'b0;

        repeat (2000) @(posedge dst_clk);
        settle_check;
        load = 40;
        repeat (2000) @(posedge dst_clk);
        settle_check;

        src_half = 7.7;
        dst_half = 3.1;
        repeat (3000) @(posedge dst_clk);
        settle_check;

        for (n = 0; n < 10; n = n + 1) begin
            repeat (97 + n * 13) @(posedge dst_clk);
            #(($random(seed) & 32'hff) * 0.05) src_rst = 1'b1;
            repeat (1 + n % 3) @(posedge src_clk);
            #0.3 src_rst = 1'b0;
            repeat (50) @(posedge dst_clk);
            settle_check;
        end

        src_half = 3.3;
        dst_half = 5.9;
        for (n = 0; n < 10; n = n + 1) begin
            repeat (89 + n * 11) @(posedge dst_clk);
            #(($random(seed) & 32'hff) * 0.05) dst_rst = 1'b1;
            repeat (1 + n % 3) @(posedge dst_clk);
            #0.3 dst_rst = 1'b0;
            repeat (50) @(posedge dst_clk);
            settle_check;
        end

        check(gray_errors == 0, "crossing register steps one bit");
        check(order_errors == 0, "count never moves back");
        check(lag_errors == 0, "count trails within bound");
        check(samples > 10000, "sample volume");
        $display("%0d samples", samples);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "cdc_gray_tb failed");
        $finish;
    end

endmodule
