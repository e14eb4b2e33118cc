// ---------------------------------------------------------------------------
// cdc_fifo_tb.v : cdc_fifo testbench with unrelated clocks
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module cdc_fifo_tb;

    parameter ADDR_BITS = 4;
    parameter SEED      = 1;

    localparam DEPTH = 1 << ADDR_BITS;
    localparam QSIZE = 1 << 16;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------
    real    wr_half = 4.1667;
    real    rd_half = 4.0;
    reg     wr_run  = 1'b1;
    reg     wr_clk  = 1'b0;
    reg     rd_clk  = 1'b0;
    reg     wr_rst  = 1'b1;
    reg     rd_rst  = 1'b1;

    always begin
        #(wr_half);
        if (wr_run) wr_clk = ~wr_clk;
    end

    always #(rd_half) rd_clk = ~rd_clk;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg         wr_valid = 1'b0;
    reg  [31:0] wr_data  = 32'd0;
    wire        wr_ready;
    wire        rd_valid;
    reg         rd_ready = 1'b0;
    wire [31:0] rd_data;

    cdc_fifo #(.WIDTH(32), .ADDR_BITS(ADDR_BITS)) dut (
        .wr_clk   (wr_clk),
        .wr_rst   (wr_rst),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_data  (wr_data),
        .rd_clk   (rd_clk),
        .rd_rst   (rd_rst),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data)
    );

    // -----------------------------------------------------------------------
    // Scoreboard
    // -----------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;
    reg [31:0] queue [0:QSIZE-1];
    integer head = 0;
    integer tail = 0;
    integer seed = SEED;
    integer wr_load = 100;
    integer rd_load = 100;
    integer written = 0;
    integer read_count = 0;
    integer guard_errors = 0;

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

    // Flush on the assertion edge of either reset
    always @(posedge wr_rst or posedge rd_rst)
        head = tail;

    // Writer
    always @(posedge wr_clk) begin
        if ((wr_rst | rd_rst) & wr_ready)
            guard_errors = guard_errors + 1;
        if (wr_valid & wr_ready) begin
            queue[tail % QSIZE] = wr_data;
            tail = tail + 1;
            written = written + 1;
            wr_data <= wr_data + 1;
        end
        wr_valid <= (($random(seed) & 32'h7fffffff) % 100) < wr_load;
    end

    // Reader
    always @(posedge rd_clk) begin
        if ((wr_rst | rd_rst) & rd_valid)
            guard_errors = guard_errors + 1;
        if (rd_valid & rd_ready) begin
            if (head == tail) begin
                failed = failed + 1;
                $display("FAIL phantom word %h at %0t", rd_data, $time);
            end else begin
                if (rd_data !== queue[head % QSIZE]) begin
                    failed = failed + 1;
                    $display("FAIL read %h expected %h at %0t", rd_data, queue[head % QSIZE], $time);
                end else
                    passed = passed + 1;
                head = head + 1;
            end
            read_count = read_count + 1;
        end
        rd_ready <= (($random(seed) & 32'h7fffffff) % 100) < rd_load;
    end

    // The fetch must not follow rd_ready within a cycle, so rd_ready is
    // flipped for a moment in mid-cycle and the fetch decision compared.
    integer ready_path_errors = 0;
    reg     fetch_before;
    reg     ready_saved;

    always @(negedge rd_clk) begin
        fetch_before = dut.fetch;
        ready_saved  = rd_ready;
        rd_ready     = ~ready_saved;
        #0.01;
        if (dut.fetch !== fetch_before)
            ready_path_errors = ready_path_errors + 1;
        rd_ready = ready_saved;
    end

    // Pointers sampled by the other side change one bit at a time
    function integer ones;
        input [31:0] value;
        integer k;
        begin
            ones = 0;
            for (k = 0; k < 32; k = k + 1)
                ones = ones + value[k];
        end
    endfunction

    reg [ADDR_BITS:0] wr_gray_previous = 0;
    reg [ADDR_BITS:0] rd_gray_previous = 0;
    integer           gray_errors = 0;

    always @(posedge wr_clk) begin
        #0.1;
        if (!dut.wr_side_rst && ones(dut.wr_gray ^ wr_gray_previous) > 1)
            gray_errors = gray_errors + 1;
        wr_gray_previous = dut.wr_gray;
    end

    always @(posedge rd_clk) begin
        #0.1;
        if (!dut.rd_side_rst && ones(dut.rd_gray ^ rd_gray_previous) > 1)
            gray_errors = gray_errors + 1;
        rd_gray_previous = dut.rd_gray;
    end

    // -----------------------------------------------------------------------
    // Reset tasks
    // -----------------------------------------------------------------------
    // Assert at an arbitrary time, release just after an own clock edge.
    task pulse_wr_reset;
        input integer cycles;
        begin
            #(($random(seed) & 32'hff) * 0.037);
            wr_rst = 1'b1;
            wr_load = 100;
            rd_load = 100;
            repeat (cycles) @(posedge wr_clk);
            #0.3 wr_rst = 1'b0;
        end
    endtask

    task pulse_rd_reset;
        input integer cycles;
        begin
            #(($random(seed) & 32'hff) * 0.037);
            rd_rst = 1'b1;
            wr_load = 100;
            rd_load = 100;
            repeat (cycles) @(posedge rd_clk);
            #0.3 rd_rst = 1'b0;
        end
    endtask

    // Both sides must accept within a few cycles once every reset is gone,
    // with the source holding valid from the first cycle after release.
    integer wr_since_release = 0;
    integer rd_since_release = 0;
    integer wr_restart_latency = -1;
    integer rd_restart_latency = -1;
    reg     wr_restart_seen = 1'b1;
    reg     rd_restart_seen = 1'b1;

    always @(posedge wr_clk or posedge wr_rst or posedge rd_rst) begin
        if (wr_rst | rd_rst) begin
            wr_since_release = 0;
            wr_restart_seen  = 1'b0;
        end else begin
            wr_since_release = wr_since_release + 1;
            if (!wr_restart_seen & wr_valid & wr_ready) begin
                wr_restart_seen    = 1'b1;
                wr_restart_latency = wr_since_release;
            end
        end
    end

    always @(posedge rd_clk or posedge wr_rst or posedge rd_rst) begin
        if (wr_rst | rd_rst) begin
            rd_since_release = 0;
            rd_restart_seen  = 1'b0;
        end else begin
            rd_since_release = rd_since_release + 1;
            if (!rd_restart_seen & rd_valid & rd_ready) begin
                rd_restart_seen    = 1'b1;
                rd_restart_latency = rd_since_release;
            end
        end
    end

    task check_restart;
        integer timeout;
        begin
            timeout = 0;
            while (!(wr_restart_seen & rd_restart_seen) && timeout < 100) begin
                @(posedge rd_clk);
                timeout = timeout + 1;
            end
            check(wr_restart_seen && wr_restart_latency <= 8, "write accepted soon after reset");
            check(rd_restart_seen && rd_restart_latency <= 16, "read soon after reset");
        end
    endtask

    task drain;
        integer timeout;
        begin
            wr_load = 0;
            rd_load = 100;
            timeout = 0;
            while (head != tail && timeout < 20000) begin
                @(posedge rd_clk);
                timeout = timeout + 1;
            end
            repeat (8) @(posedge rd_clk);
            check(head == tail, "drained without loss");
            check(!rd_valid, "empty after drain");
        end
    endtask

    task run_traffic;
        input integer words;
        input integer write_load;
        input integer read_load;
        integer start;
        begin
            wr_load = write_load;
            rd_load = read_load;
            start = read_count;
            while (read_count < start + words)
                @(posedge rd_clk);
        end
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer n;
    integer stall_tail;
    integer gaps;

    initial begin
        // reset release in the first cycle with a waiting writer
        wr_load = 100;
        rd_load = 100;
        repeat (5) @(posedge rd_clk);
        @(posedge rd_clk) #0.3 rd_rst = 1'b0;
        @(posedge wr_clk) #0.3 wr_rst = 1'b0;
        check_restart;

        // steady traffic at three clock ratios
        run_traffic(2000, 100, 100);
        run_traffic(2000, 70, 40);
        run_traffic(2000, 30, 90);
        wr_half = 1.9;
        rd_half = 4.7;
        run_traffic(2000, 100, 100);
        run_traffic(1000, 50, 50);
        wr_half = 5.3;
        rd_half = 2.1;
        run_traffic(2000, 100, 100);
        run_traffic(1000, 60, 80);
        wr_half = 4.1667;
        rd_half = 4.0;

        // full FIFO holds exactly DEPTH words
        rd_load = 0;
        wr_load = 100;
        repeat (DEPTH * 4 + 20) @(posedge wr_clk);
        check(tail - head == DEPTH, "full at depth");
        check(!wr_ready, "not ready when full");

        // a full FIFO is read at one word per cycle without a gap
        wr_load = 0;
        rd_load = 100;
        gaps    = 0;
        @(posedge rd_clk);
        for (n = 0; n < DEPTH; n = n + 1) begin
            @(posedge rd_clk);
            if (!(rd_valid && rd_ready))
                gaps = gaps + 1;
        end
        check(gaps == 0, "read at full rate");
        run_traffic(500, 100, 100);

        // write reset alone in mid-traffic
        for (n = 0; n < 6; n = n + 1) begin
            run_traffic(100 + n * 37, 90, 70);
            pulse_wr_reset(1 + n);
            check_restart;
        end

        // read reset alone in mid-traffic
        for (n = 0; n < 6; n = n + 1) begin
            run_traffic(100 + n * 41, 80, 90);
            pulse_rd_reset(1 + n);
            check_restart;
        end

        // both resets overlapping
        run_traffic(200, 100, 60);
        fork
            pulse_wr_reset(5);
            pulse_rd_reset(3);
        join
        check_restart;

        // write clock stopped mid-stream, then held in reset
        run_traffic(300, 100, 50);
        @(posedge wr_clk) #1 wr_run = 1'b0;
        stall_tail = tail;
        rd_load = 100;
        repeat (DEPTH * 2 + 10) @(posedge rd_clk);
        check(head == stall_tail, "stored words read while write clock stopped");
        check(!rd_valid, "empty while write clock stopped");
        #13.7 wr_rst = 1'b1;
        wr_load = 100;
        repeat (3) @(posedge rd_clk);
        check(!rd_valid, "empty after write reset without clock");
        repeat (200) @(posedge rd_clk);
        check(!rd_valid, "still empty without write clock");
        wr_run = 1'b1;
        repeat (4) @(posedge wr_clk);
        #0.3 wr_rst = 1'b0;
        check_restart;
        run_traffic(500, 100, 100);

        // write clock stopped with words stored, reset before draining
        rd_load = 0;
        repeat (DEPTH + 4) @(posedge wr_clk);
        #1 wr_run = 1'b0;
        #9.1 wr_rst = 1'b1;
        wr_load = 100;
        rd_load = 100;
        repeat (3) @(posedge rd_clk);
        check(!rd_valid, "stored words flushed by reset without clock");
        repeat (50) @(posedge rd_clk);
        wr_run = 1'b1;
        repeat (3) @(posedge wr_clk);
        #0.3 wr_rst = 1'b0;
        check_restart;
        run_traffic(500, 100, 100);

        drain;

        check(gray_errors == 0, "pointers step one bit");
        check(guard_errors == 0, "no transfer offered during reset");
        check(ready_path_errors == 0, "fetch independent of rd_ready");
        check(written > 10000, "traffic volume");
        $display("%0d words written, %0d read", written, read_count);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "cdc_fifo_tb failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "cdc_fifo_tb timeout");
    end

endmodule
