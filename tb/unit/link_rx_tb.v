// ---------------------------------------------------------------------------
// link_rx_tb.v : link_rx testbench on serial lanes through the primitives
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module link_rx_tb;

    parameter CASES = "tests/cases/link";
    parameter BIT   = 2083;
    parameter EDGE  = 600;
    parameter SEED  = 5;
    parameter MODE  = 0;

    // -----------------------------------------------------------------------
    // Transmitter time base
    // -----------------------------------------------------------------------
    // Every bit period toggles tick. The forwarded clock toggles on it and
    // each lane changes its data SKEW later, with a random value for EDGE.
    reg   tx_run   = 1'b1;
    reg   link_clk = 1'b0;
    reg   tick     = 1'b0;

    always begin
        #(BIT);
        if (tx_run) begin
            link_clk = ~link_clk;
            tick     = ~tick;
        end
    end

    // -----------------------------------------------------------------------
    // Core side
    // -----------------------------------------------------------------------
    reg  core_clk = 1'b0;
    reg  core_rst = 1'b1;
    reg  rst      = 1'b1;

    always #4000 core_clk = ~core_clk;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    wire [7:0]  link_data;
    wire        link_sclk;
    wire        link_rst;
    wire        heartbeat;
    wire [7:0]  lane_aligned;
    wire [31:0] cnt_code_errors;
    wire [31:0] cnt_align_losses;
    wire        lw_valid;
    reg         lw_ready = 1'b0;
    wire [39:0] lw_data;

    link_rx #(.OBSERVE_CHARS(16)) dut (
        .link_clk         (link_clk),
        .link_data        (link_data),
        .rst              (rst),
        .link_sclk        (link_sclk),
        .link_rst         (link_rst),
        .heartbeat        (heartbeat),
        .lane_aligned     (lane_aligned),
        .cnt_code_errors  (cnt_code_errors),
        .cnt_align_losses (cnt_align_losses),
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .lw_valid         (lw_valid),
        .lw_ready         (lw_ready),
        .lw_data          (lw_data)
    );

    wire [7:0] finished;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_tx
            localparam [7:0] DIGIT = 8'd48 + lane;

            link_rx_tb_lane #(
                .LANE (lane),
                .SKEW (1300 + 70 * lane),
                .EDGE (EDGE),
                .SEED (SEED * 16 + lane),
                .LOOP (MODE),
                .FILE ({CASES, "/link_chars", DIGIT, ".hex"})
            ) u_tx (
                .tick     (tick),
                .aligned  (lane_aligned[lane]),
                .data     (link_data[lane]),
                .finished (finished[lane])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Word check, in order per lane
    // -----------------------------------------------------------------------
    reg  [39:0] expected [0:65535];
    reg  [31:0] counts [0:3];
    integer     lane_start [0:8];
    integer     lane_next  [0:7];
    integer     expected_count;
    integer     received = 0;
    integer     passed = 0;
    integer     failed = 0;
    integer     seed = SEED;
    integer     word_lane;
    integer     n;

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

    // After a reset in mid-traffic a lane is found again by the HDR0 and
    // HDR1 pair of its next whole frame. Any other word before it is the
    // tail of a flushed frame and counts as an orphan.
    reg         force_ready = 1'b0;
    reg  [7:0]  resync = 8'd0;
    reg  [7:0]  have_header = 8'd0;
    reg  [39:0] header [0:7];
    integer     resyncs = 0;
    integer     orphans = 0;
    integer     lane_words [0:7];
    integer     search;
    reg         found;

    always @(posedge core_clk) begin
        if (lw_valid && lw_ready) begin
            word_lane = lw_data[36:34];
            lane_words[word_lane] = lane_words[word_lane] + 1;
            if (resync[word_lane]) begin
                if (lw_data[39:37] == 3'd0) begin
                    header[word_lane] = lw_data;
                    have_header[word_lane] = 1'b1;
                end else if (lw_data[39:37] == 3'd1 && have_header[word_lane]) begin
                    found = 1'b0;
                    for (search = lane_start[word_lane]; search < lane_start[word_lane + 1] - 1; search = search + 1)
                        if (!found && expected[search] == header[word_lane] && expected[search + 1] == lw_data) begin
                            found = 1'b1;
                            lane_next[word_lane] = search + 2;
                        end
                    check(found, "frame after a reset is a sent frame");
                    resync[word_lane] = 1'b0;
                    resyncs = resyncs + 1;
                end else if (lw_data[39:37] != 3'd5) begin
                    orphans = orphans + 1;
                    have_header[word_lane] = 1'b0;
                end
            end else if (lane_next[word_lane] >= lane_start[word_lane + 1]) begin
                failed = failed + 1;
                $display("FAIL extra word %010h at %0t", lw_data, $time);
            end else if (lw_data !== expected[lane_next[word_lane]]) begin
                failed = failed + 1;
                $display("FAIL lane %0d word %0d is %010h, expected %010h at %0t", word_lane,
                         lane_next[word_lane] - lane_start[word_lane], lw_data,
                         expected[lane_next[word_lane]], $time);
                lane_next[word_lane] = lane_next[word_lane] + 1;
            end else begin
                passed = passed + 1;
                lane_next[word_lane] = lane_next[word_lane] + 1;
            end
            // a looping source starts its list again
            if (MODE != 0 && lane_next[word_lane] == lane_start[word_lane + 1])
                lane_next[word_lane] = lane_start[word_lane];
            received = received + 1;
        end
        if ((core_rst || link_rst) && lw_valid) begin
            failed = failed + 1;
            $display("FAIL link word offered during a reset at %0t", $time);
        end
        lw_ready <= force_ready | ((($random(seed) & 32'h7fffffff) % 100) < 85);
    end

    // -----------------------------------------------------------------------
    // Training result, checked as each lane aligns
    // -----------------------------------------------------------------------
    reg [7:0] aligned_previous = 8'd0;
    integer   center;
    integer   alignments = 0;

    always @(posedge link_sclk) begin
        for (n = 0; n < 8; n = n + 1) begin
            if (lane_aligned[n] && !aligned_previous[n]) begin
                alignments = alignments + 1;
                center = (3 * BIT / 2 - (1300 + 70 * n) - EDGE / 2) / 25;
                if (tap_of(n) < center - 5 || tap_of(n) > center + 5)
                    $display("lane %0d aligned at tap %0d, eye center %0d", n, tap_of(n), center);
                check(tap_of(n) >= center - 5 && tap_of(n) <= center + 5, "tap near the eye center");
                check(tap_of(n) == model_tap(n), "lane tap count matches DELAYF");
            end
        end
        aligned_previous = lane_aligned;
    end

    function integer tap_of;
        input integer index;
        begin
            case (index)
                0: tap_of = dut.g_lane[0].u_lane.delay_tap;
                1: tap_of = dut.g_lane[1].u_lane.delay_tap;
                2: tap_of = dut.g_lane[2].u_lane.delay_tap;
                3: tap_of = dut.g_lane[3].u_lane.delay_tap;
                4: tap_of = dut.g_lane[4].u_lane.delay_tap;
                5: tap_of = dut.g_lane[5].u_lane.delay_tap;
                6: tap_of = dut.g_lane[6].u_lane.delay_tap;
                default: tap_of = dut.g_lane[7].u_lane.delay_tap;
            endcase
        end
    endfunction

    function integer model_tap;
        input integer index;
        begin
            case (index)
                0: model_tap = dut.g_lane[0].u_delay.tap;
                1: model_tap = dut.g_lane[1].u_delay.tap;
                2: model_tap = dut.g_lane[2].u_delay.tap;
                3: model_tap = dut.g_lane[3].u_delay.tap;
                4: model_tap = dut.g_lane[4].u_delay.tap;
                5: model_tap = dut.g_lane[5].u_delay.tap;
                6: model_tap = dut.g_lane[6].u_delay.tap;
                default: model_tap = dut.g_lane[7].u_delay.tap;
            endcase
        end
    endfunction

    // -----------------------------------------------------------------------
    // Heartbeat
    // -----------------------------------------------------------------------
    integer beats = 0;

    always @(heartbeat)
        beats = beats + 1;

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer beats_before;
    integer timeout;

    initial begin
        $readmemh({CASES, "/link_words.hex"}, expected);
        $readmemh({CASES, "/link_counts.hex"}, counts);
        expected_count = counts[3];
        for (n = 0; n <= 8; n = n + 1)
            lane_start[n] = expected_count;
        for (n = expected_count - 1; n >= 0; n = n - 1)
            lane_start[expected[n][36:34]] = n;
        for (n = 7; n >= 0; n = n - 1)
            if (lane_start[n] > lane_start[n + 1])
                lane_start[n] = lane_start[n + 1];
        for (n = 0; n < 8; n = n + 1)
            lane_next[n] = lane_start[n];
        $display("%0d expected words", expected_count);

        for (n = 0; n < 8; n = n + 1)
            lane_words[n] = 0;
        #50000;
        rst = 1'b0;
        #20000;
        core_rst = 1'b0;

        if (MODE != 0)
            reset_sequence;

        // run the whole stimulus
        wait (finished == 8'hFF);
        timeout = 0;
        while (received < expected_count && timeout < 2000) begin
            @(posedge core_clk);
            timeout = timeout + 1;
        end
        repeat (200) @(posedge core_clk);

        for (n = 0; n < 8; n = n + 1)
            check(lane_next[n] == lane_start[n + 1], "every expected word of the lane received");
        check(received == expected_count, "word count");
        check(cnt_code_errors >= counts[0] && cnt_code_errors <= counts[0] + counts[1], "code error counter");
        check(cnt_align_losses == counts[2], "alignment loss counter");
        check(alignments == 8 + counts[2], "alignment count");
        check(lane_aligned == 8'hFF, "all lanes aligned");
        $display("%0d words, %0d code errors, %0d alignment losses", received, cnt_code_errors,
                 cnt_align_losses);

        // link clock lost, then the domain is held in reset
        beats_before = beats;
        @(posedge link_clk) #100 tx_run = 1'b0;
        #1000000;
        check(beats - beats_before < 3, "heartbeat stops with the clock");
        rst = 1'b1;
        #100000;
        check(!lw_valid, "link FIFO empty after link reset without clock");
        check(lane_aligned == 8'h00 && cnt_code_errors == 0 && cnt_align_losses == 0,
              "link state cleared by reset without clock");

        // clock returns while the domain is still in reset
        beats_before = beats;
        tx_run = 1'b1;
        #1000000;
        check(beats - beats_before > 10, "heartbeat runs during link reset");
        check(!lw_valid, "no words during link reset");
        rst = 1'b0;
        timeout = 0;
        while (lane_aligned != 8'hFF && timeout < 400000) begin
            @(posedge core_clk);
            timeout = timeout + 1;
        end
        check(lane_aligned == 8'hFF, "lanes retrain after the clock returns");
        check(received == expected_count, "no words from idles");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "link_rx_tb failed");
        $finish;
    end

    // -----------------------------------------------------------------------
    // Resets in mid-traffic
    // -----------------------------------------------------------------------
    task wait_words;
        input integer count;
        integer       lane_index;
        integer       target [0:7];
        integer       waited;
        begin
            for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1)
                target[lane_index] = lane_words[lane_index] + count;
            waited = 0;
            for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1)
                while (lane_words[lane_index] < target[lane_index] && waited < 2000000) begin
                    @(posedge core_clk);
                    waited = waited + 1;
                end
            check(waited < 2000000, "traffic on every lane");
        end
    endtask

    task reset_sequence;
        begin
            wait (lane_aligned == 8'hFF);
            wait_words(60);

            // core reset alone, asserted at an arbitrary time
            #(1234 + ($random(seed) & 32'hfff));
            core_rst = 1'b1;
            resync = 8'hFF;
            have_header = 8'h00;
            #1000000;
            force_ready = 1'b1;
            @(posedge core_clk) #100 core_rst = 1'b0;
            repeat (20) @(posedge core_clk);
            force_ready = 1'b0;
            wait_words(300);
            check(resync == 8'h00, "every lane found again after the core reset");

            // link reset alone
            #(777 + ($random(seed) & 32'hfff));
            rst = 1'b1;
            resync = 8'hFF;
            have_header = 8'h00;
            #1000000;
            check(lane_aligned == 8'h00, "lanes down during the link reset");
            rst = 1'b0;
            wait_words(300);
            check(resync == 8'h00, "every lane found again after the link reset");
            check(cnt_align_losses < 8 && lane_aligned != 8'h00, "lanes back after the link reset");
            check(orphans == 0, "no tail of a flushed frame reaches the core");

            $display("%0d words, %0d resynchronizations, %0d orphan words", received, resyncs, orphans);
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "link_rx_tb failed");
            $finish;
        end
    endtask

    initial begin
        #40_000_000_000;
        $display("FAIL timeout, %0d words received", received);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "link_rx_tb timeout");
    end

endmodule

// ---------------------------------------------------------------------------
// Serial lane source
// ---------------------------------------------------------------------------
module link_rx_tb_lane #(
    parameter LOOP = 0,
    parameter LANE = 0,
    parameter SKEW = 1300,
    parameter EDGE = 600,
    parameter SEED = 1,
    parameter FILE = "link_chars0.hex"
) (
    input  wire tick,
    input  wire aligned,
    output reg  data,
    output reg  finished
);

    reg  [27:0] lines [0:65535];
    integer     line_count;
    integer     line_index = 0;
    integer     run_left = 0;
    reg  [9:0]  run_code;
    integer     wait_pairs = -1;
    reg  [9:0]  wait_code;
    integer     drop_bits = 0;
    reg  [19:0] pending;
    integer     pending_bits = 0;
    integer     seed = SEED;
    integer     b;

    initial begin
        data     = 1'b0;
        finished = 1'b0;
        $readmemh(FILE, lines);
        line_count = 0;
        while (line_count < 65536 && lines[line_count] !== 28'bx)
            line_count = line_count + 1;
    end

    task put_code;
        input [9:0] code;
        begin
            for (b = 0; b < 10; b = b + 1) begin
                if (drop_bits > 0)
                    drop_bits = drop_bits - 1;
                else begin
                    pending[pending_bits] = code[b];
                    pending_bits = pending_bits + 1;
                end
            end
        end
    endtask

    task produce;
        begin
            if (wait_pairs >= 0) begin
                put_code(wait_code);
                wait_code = wait_code ^ 10'h3FF;
                if (aligned) begin
                    if (wait_pairs == 0)
                        wait_pairs = -1;
                    else
                        wait_pairs = wait_pairs - 1;
                end
                put_code(wait_code);
                wait_code = wait_code ^ 10'h3FF;
            end else if (run_left > 0) begin
                put_code(run_code);
                if (run_code == 10'h17C || run_code == 10'h283)
                    run_code = run_code ^ 10'h3FF;
                run_left = run_left - 1;
            end else if (line_index < line_count) begin
                case (lines[line_index][27:26])
                    2'd1: begin
                        wait_code  = lines[line_index][9:0];
                        wait_pairs = 50;
                    end
                    2'd2:
                        drop_bits = lines[line_index][3:0];
                    default: begin
                        run_code = lines[line_index][9:0];
                        run_left = lines[line_index][25:10];
                    end
                endcase
                line_index = line_index + 1;
            end else if (LOOP != 0) begin
                // start the file again at negative disparity
                finished = 1'b1;
                if (run_code == 10'h283)
                    put_code(run_code);
                line_index = 0;
            end else begin
                // idles after the file, from the disparity it left
                finished = 1'b1;
                run_code = (run_code == 10'h17C || run_code == 10'h283) ? run_code : 10'h17C;
                run_left = 2;
            end
        end
    endtask

    // Each bit changes SKEW after the tick and is uncertain for EDGE
    always @(tick) begin
        while (pending_bits == 0)
            produce;
        data <= #(SKEW) $random(seed);
        data <= #(SKEW + EDGE) pending[0];
        pending      = pending >> 1;
        pending_bits = pending_bits - 1;
    end

endmodule
