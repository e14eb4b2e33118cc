// ---------------------------------------------------------------------------
// link_merge_tb.v : link_merge testbench at peak load and with stalls
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module link_merge_tb;

    parameter SEED = 21;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4.1667 clk = ~clk;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg  [7:0]   lane_valid = 8'd0;
    reg  [319:0] lane_word  = 320'd0;
    wire         out_valid;
    reg          out_ready  = 1'b1;
    wire [39:0]  out_data;
    wire [7:0]   lane_overflow;

    link_merge dut (
        .clk           (clk),
        .rst           (rst),
        .lane_valid    (lane_valid),
        .lane_word     (lane_word),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .lane_overflow (lane_overflow)
    );

    // -----------------------------------------------------------------------
    // Lane sources
    // -----------------------------------------------------------------------
    // Data holds the lane in 31:24, the frame in 23:12 and the word index
    // in 11:0. A lane sends one word every 10 cycles, as lane_rx does at
    // most, so eight lanes offer 0.8 words per cycle.
    integer seed = SEED;
    integer ready_load = 100;
    integer loss_rate = 0;
    reg     sending = 1'b0;

    integer frame_number [0:7];
    integer word_index   [0:7];
    integer frame_length [0:7];
    integer countdown    [0:7];
    integer sent_losses  [0:7];
    integer sent_words = 0;
    integer length_of    [0:8*4096-1];
    integer lane;

    always @(posedge clk) begin
        lane_valid <= 8'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (countdown[lane] > 0)
                countdown[lane] = countdown[lane] - 1;
            else if (sending || word_index[lane] != 0) begin
                countdown[lane] = 9;
                lane_valid[lane] <= 1'b1;
                sent_words = sent_words + 1;
                if (word_index[lane] != 0 && (($random(seed) & 32'h7fffffff) % 1000) < loss_rate) begin
                    lane_word[lane*40 +: 40] <= {3'd5, 37'd0};
                    sent_losses[lane] = sent_losses[lane] + 1;
                    word_index[lane] = 0;
                    frame_number[lane] = frame_number[lane] + 1;
                end else if (word_index[lane] == frame_length[lane] - 1) begin
                    lane_word[lane*40 +: 40] <= {(($random(seed) & 7) == 0) ? 3'd4 : 3'd3, 37'd0};
                    word_index[lane] = 0;
                    frame_number[lane] = frame_number[lane] + 1;
                end else begin
                    if (word_index[lane] == 0) begin
                        frame_length[lane] = 4 + (($random(seed) & 32'h7fffffff) % 141);
                        length_of[lane*4096 + frame_number[lane] % 4096] = frame_length[lane];
                    end
                    lane_word[lane*40 +: 40] <= {word_index[lane] == 0 ? 3'd0 : word_index[lane] == 1 ? 3'd1 : 3'd2,
                                                 5'd0, lane[7:0], frame_number[lane][11:0], word_index[lane][11:0]};
                    word_index[lane] = word_index[lane] + 1;
                end
            end
        end
    end

    always @(posedge clk)
        out_ready <= (($random(seed) & 32'h7fffffff) % 100) < ready_load;

    // -----------------------------------------------------------------------
    // Per-lane protocol and order check
    // -----------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;
    integer overflows = 0;
    integer received = 0;
    reg     open       [0:7];
    reg     intact     [0:7];
    integer open_frame [0:7];
    integer last_frame [0:7];
    integer last_index [0:7];
    integer got_losses [0:7];
    integer out_lane;
    integer word_frame;
    integer word_number;

    task fail;
        input [8*64-1:0] label;
        begin
            failed = failed + 1;
            $display("FAIL %0s lane %0d word %010h at %0t", label, out_lane, out_data, $time);
        end
    endtask

    always @(posedge clk) begin
        overflows = overflows + (lane_overflow != 8'd0);
        if (out_valid && out_ready) begin
            received    = received + 1;
            out_lane    = out_data[36:34];
            word_frame  = out_data[23:12];
            word_number = out_data[11:0];
            case (out_data[39:37])
                3'd0: begin
                    if (open[out_lane]) fail("HDR0 inside a frame");
                    else if (out_data[31:24] != out_lane || word_number != 0) fail("HDR0 data");
                    else if (last_frame[out_lane] >= 0 && word_frame <= last_frame[out_lane]) fail("frame order");
                    else passed = passed + 1;
                    open[out_lane]       = 1'b1;
                    intact[out_lane]     = 1'b1;
                    open_frame[out_lane] = word_frame;
                    last_frame[out_lane] = word_frame;
                    last_index[out_lane] = 0;
                end
                3'd1, 3'd2: begin
                    if (!open[out_lane]) fail("word outside a frame");
                    else if (word_frame != open_frame[out_lane] || word_number <= last_index[out_lane]) fail("word order");
                    else passed = passed + 1;
                    if (word_number != last_index[out_lane] + 1)
                        intact[out_lane] = 1'b0;
                    last_index[out_lane] = word_number;
                end
                3'd3: begin
                    if (!open[out_lane]) fail("END_OK outside a frame");
                    else if (!intact[out_lane] ||
                             last_index[out_lane] != length_of[out_lane*4096 + open_frame[out_lane]] - 2)
                        fail("END_OK on a damaged frame");
                    else passed = passed + 1;
                    open[out_lane] = 1'b0;
                end
                3'd4: begin
                    if (!open[out_lane]) fail("END_BAD outside a frame");
                    else passed = passed + 1;
                    open[out_lane] = 1'b0;
                end
                3'd5: begin
                    got_losses[out_lane] = got_losses[out_lane] + 1;
                    open[out_lane] = 1'b0;
                    passed = passed + 1;
                end
                default: fail("word type");
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer n;
    integer start_words;

    task run_phase;
        input integer cycles;
        begin
            sending = 1'b1;
            repeat (cycles) @(posedge clk);
            sending = 1'b0;
            repeat (400) @(posedge clk);
            ready_load = 100;
            repeat (400) @(posedge clk);
        end
    endtask

    initial begin
        for (n = 0; n < 8; n = n + 1) begin
            frame_number[n] = 0;
            word_index[n]   = 0;
            frame_length[n] = 4;
            countdown[n]    = n;
            sent_losses[n]  = 0;
            got_losses[n]   = 0;
            open[n]         = 1'b0;
            last_frame[n]   = -1;
            last_index[n]   = 0;
        end
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;

        // peak load without stalls loses nothing
        start_words = sent_words;
        ready_load = 100;
        run_phase(20000);
        if (overflows != 0 || received != sent_words) begin
            failed = failed + 1;
            $display("FAIL peak load: %0d sent, %0d received, %0d overflow cycles", sent_words, received, overflows);
        end else
            passed = passed + 1;
        $display("peak load: %0d words in %0d cycles, no overflow", received, 20000);

        // stalls force overflow, frames must still close
        ready_load = 45;
        loss_rate = 4;
        run_phase(30000);
        ready_load = 10;
        run_phase(10000);

        for (n = 0; n < 8; n = n + 1) begin
            if (open[n]) begin
                failed = failed + 1;
                $display("FAIL lane %0d left a frame open", n);
            end
            if (got_losses[n] != sent_losses[n]) begin
                failed = failed + 1;
                $display("FAIL lane %0d LOSS sent %0d, received %0d", n, sent_losses[n], got_losses[n]);
            end else
                passed = passed + 1;
        end
        if (overflows == 0) begin
            failed = failed + 1;
            $display("FAIL stall phases never overflowed");
        end
        $display("%0d words sent, %0d received, %0d overflow cycles", sent_words, received, overflows);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "link_merge_tb failed");
        $finish;
    end

endmodule
