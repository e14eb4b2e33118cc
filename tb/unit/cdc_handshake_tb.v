// ---------------------------------------------------------------------------
// cdc_handshake_tb.v : cdc_handshake testbench with unrelated clocks
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module cdc_handshake_tb;

    parameter SEED = 3;

    localparam [23:0] INIT = 24'h5A0F3C;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------
    real src_half = 10.0;
    real dst_half = 4.0;
    reg  src_run  = 1'b1;
    reg  src_clk  = 1'b0;
    reg  dst_clk  = 1'b0;
    reg  src_rst  = 1'b1;
    reg  dst_rst  = 1'b1;

    always begin
        #(src_half);
        if (src_run) src_clk = ~src_clk;
    end

    always #(dst_half) dst_clk = ~dst_clk;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg         src_valid = 1'b0;
    reg  [23:0] src_data  = 24'd1;
    wire        src_ready;
    wire        dst_valid;
    wire [23:0] dst_data;

    cdc_handshake #(.WIDTH(24), .INIT_VALUE(INIT)) dut (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_valid (src_valid),
        .src_ready (src_ready),
        .src_data  (src_data),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_valid (dst_valid),
        .dst_data  (dst_data)
    );

    // -----------------------------------------------------------------------
    // Scoreboard
    // -----------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;
    integer seed = SEED;
    integer load = 100;
    integer sent = 0;
    integer received = 0;
    integer guard_errors = 0;
    integer stable_errors = 0;
    reg [23:0] pending [0:3];
    integer head = 0;
    integer tail = 0;
    reg [23:0] expected_data = INIT;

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

    always @(posedge src_rst or posedge dst_rst) begin
        head = tail;
        expected_data = INIT;
    end

    // Source
    always @(posedge src_clk) begin
        if ((src_rst | dst_rst) & src_ready)
            guard_errors = guard_errors + 1;
        if (src_valid & src_ready) begin
            pending[tail % 4] = src_data;
            tail = tail + 1;
            sent = sent + 1;
            src_data <= src_data * 24'd1103 + 24'd12345;
        end
        src_valid <= (($random(seed) & 32'h7fffffff) % 100) < load;
    end

    // Destination
    always @(posedge dst_clk) begin
        if ((src_rst | dst_rst) & dst_valid)
            guard_errors = guard_errors + 1;
        if (dst_valid) begin
            received = received + 1;
            if (head == tail) begin
                failed = failed + 1;
                $display("FAIL phantom transfer %h at %0t", dst_data, $time);
            end else begin
                check(dst_data === pending[head % 4], "transferred value");
                expected_data = pending[head % 4];
                head = head + 1;
            end
        end else if (dst_data !== expected_data) begin
            stable_errors = stable_errors + 1;
            $display("FAIL destination value %h expected %h at %0t", dst_data, expected_data, $time);
        end
    end

    // -----------------------------------------------------------------------
    // Restart latency
    // -----------------------------------------------------------------------
    // Bound from the later release to the first accepted source value
    real    release_time = 0.0;
    real    restart_delay = -1.0;
    reg     restart_seen = 1'b1;
    integer received_mark = 0;

    always @(posedge src_clk or posedge src_rst or posedge dst_rst) begin
        if (src_rst | dst_rst) begin
            restart_seen  = 1'b0;
            received_mark = received;
        end else if (!restart_seen & src_valid & src_ready) begin
            restart_seen  = 1'b1;
            restart_delay = $realtime - release_time;
        end
    end

    always @(negedge src_rst or negedge dst_rst)
        release_time = $realtime;

    task check_restart;
        integer timeout;
        begin
            timeout = 0;
            while (!restart_seen && timeout < 100) begin
                @(posedge src_clk);
                timeout = timeout + 1;
            end
            check(restart_seen && restart_delay <= 8.0 * (src_half + dst_half),
                  "source accepted soon after reset");
            timeout = 0;
            while (received == received_mark && timeout < 100) begin
                @(posedge dst_clk);
                timeout = timeout + 1;
            end
            check(received > received_mark, "first value after reset delivered");
        end
    endtask

    task pulse_src_reset;
        input integer cycles;
        begin
            #(($random(seed) & 32'hff) * 0.071);
            src_rst = 1'b1;
            load = 100;
            repeat (cycles) @(posedge src_clk);
            #0.3 src_rst = 1'b0;
        end
    endtask

    task pulse_dst_reset;
        input integer cycles;
        begin
            #(($random(seed) & 32'hff) * 0.029);
            dst_rst = 1'b1;
            load = 100;
            repeat (cycles) @(posedge dst_clk);
            #0.3 dst_rst = 1'b0;
        end
    endtask

    task run_traffic;
        input integer count;
        input integer source_load;
        integer start;
        begin
            load = source_load;
            start = received;
            while (received < start + count)
                @(posedge dst_clk);
        end
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer n;

    initial begin
        repeat (4) @(posedge dst_clk);
        @(posedge dst_clk) #0.3 dst_rst = 1'b0;
        @(posedge src_clk) #0.3 src_rst = 1'b0;
        check_restart;

        run_traffic(300, 100);
        run_traffic(300, 20);
        src_half = 2.3;
        dst_half = 7.9;
        run_traffic(300, 100);
        run_traffic(300, 35);

        for (n = 0; n < 12; n = n + 1) begin
            run_traffic(17 + n, 100);
            pulse_src_reset(1 + n % 4);
            check_restart;
        end

        src_half = 6.1;
        dst_half = 3.3;
        for (n = 0; n < 12; n = n + 1) begin
            run_traffic(19 + n, 100);
            pulse_dst_reset(1 + n % 5);
            check_restart;
        end

        // source clock stopped with a transfer in flight
        run_traffic(50, 100);
        @(posedge src_clk) #0.5 src_run = 1'b0;
        repeat (40) @(posedge dst_clk);
        #3.1 src_rst = 1'b1;
        repeat (3) @(posedge dst_clk);
        check(dst_data === INIT, "destination cleared by source reset without clock");
        n = received;
        repeat (40) @(posedge dst_clk);
        check(received == n, "no transfer without source clock");
        src_run = 1'b1;
        repeat (3) @(posedge src_clk);
        #0.3 src_rst = 1'b0;
        check_restart;
        run_traffic(100, 60);

        load = 0;
        repeat (40) @(posedge src_clk);
        check(head == tail, "nothing left in flight");
        check(guard_errors == 0, "no transfer during reset");
        check(stable_errors == 0, "destination value stable between transfers");
        check(received > 1500, "traffic volume");
        $display("%0d sent, %0d received", sent, received);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "cdc_handshake_tb failed");
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "cdc_handshake_tb timeout");
    end

endmodule
