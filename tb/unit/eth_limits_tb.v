// ---------------------------------------------------------------------------
// eth_limits_tb.v : readout room, readout start and report deadline limits
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module eth_limits_tb;

    localparam READ_LATENCY = 4;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    reg sram_clk = 1'b0;
    reg tx_clk   = 1'b0;

    always #5.0 sram_clk = ~sram_clk;
    always #4.0 tx_clk   = ~tx_clk;

    reg  por = 1'b0;
    wire sram_rst;
    wire tx_rst;

    initial begin
        #1;
        por = 1'b1;
        #200;
        por = 1'b0;
    end

    cdc_reset_sync sram_sync (.clk(sram_clk), .rst_in(por), .rst_out(sram_rst));
    cdc_reset_sync tx_sync   (.clk(tx_clk),   .rst_in(por), .rst_out(tx_rst));

    integer passed = 0;
    integer failed = 0;

    task check;
        input            condition;
        input [8*80-1:0] message;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL  %0s  (t=%0t)", message, $time);
            end
        end
    endtask

    // =======================================================================
    // Readout room (capture_readout into the readout FIFO)
    // =======================================================================
    reg         room_start  = 1'b0;
    reg  [15:0] room_count  = 16'd0;
    wire        room_busy;
    wire [4:0]  room_slot;
    wire        read_request;
    wire [19:0] read_address;
    wire        read_cancel;
    wire        room_valid;
    wire        room_ready;
    wire [35:0] room_data;
    wire [9:0]  room_free;

    reg  [READ_LATENCY-1:0] return_line = {READ_LATENCY{1'b0}};
    reg  [19:0]             return_address [0:READ_LATENCY-1];
    wire                    read_return = return_line[READ_LATENCY-1];
    integer                 stage;

    capture_readout room_unit (
        .clk          (sram_clk),
        .rst          (sram_rst),
        .start        (room_start),
        .start_slot   (5'd3),
        .start_offset (15'd0),
        .start_count  (room_count),
        .halt         (1'b0),
        .busy         (room_busy),
        .slot         (room_slot),
        .read_request (read_request),
        .read_address (read_address),
        .read_grant   (read_request),
        .read_return  (read_return),
        .read_data    ({16'h5A5A, return_address[READ_LATENCY-1]}),
        .read_cancel  (read_cancel),
        .fifo_valid   (room_valid),
        .fifo_ready   (room_ready),
        .fifo_data    (room_data),
        .fifo_free    (room_free)
    );

    // every request is granted at once and returns READ_LATENCY cycles later
    always @(posedge sram_clk) begin
        return_line       <= {return_line[READ_LATENCY-2:0], read_request};
        return_address[0] <= read_address;
        for (stage = 1; stage < READ_LATENCY; stage = stage + 1)
            return_address[stage] <= return_address[stage-1];
    end

    reg         room_drain = 1'b0;
    wire        room_out_valid;
    wire [35:0] room_out_data;
    wire [9:0]  room_out_count;

    capture_fifo #(.WIDTH(36), .ADDR_BITS(9)) room_fifo (
        .wr_clk      (sram_clk),
        .wr_rst      (sram_rst),
        .wr_valid    (room_valid),
        .wr_ready    (room_ready),
        .wr_data     (room_data),
        .wr_free     (room_free),
        .wr_clearing (),
        .rd_clk      (tx_clk),
        .rd_rst      (tx_rst),
        .rd_valid    (room_out_valid),
        .rd_ready    (room_drain),
        .rd_data     (room_out_data),
        .rd_count    (room_out_count)
    );

    // Descriptors are the words written without a read return. The sram
    // cycle of each word and of each descriptor is kept.
    integer sram_cycle      = 0;
    integer words_written   = 0;
    integer words_lost      = 0;
    integer descriptors     = 0;
    integer last_word_cycle = 0;
    integer open_gap        = 0;

    always @(posedge sram_clk) begin
        sram_cycle = sram_cycle + 1;
        if (room_valid && !room_ready)
            words_lost = words_lost + 1;
        if (room_valid && room_ready) begin
            words_written = words_written + 1;
            if (read_return)
                last_word_cycle = sram_cycle;
            else begin
                descriptors = descriptors + 1;
                open_gap    = sram_cycle - last_word_cycle;
            end
        end
    end

    task room_readout;
        input [15:0] count;
        begin
            @(posedge sram_clk);
            room_count <= count;
            room_start <= 1'b1;
            @(posedge sram_clk);
            room_start <= 1'b0;
        end
    endtask

    task room_wait_idle;
        integer limit;
        begin
            limit = 0;
            @(posedge sram_clk);
            while (room_busy && limit < 5000) begin
                @(posedge sram_clk);
                limit = limit + 1;
            end
        end
    endtask

    task room_empty;
        integer limit;
        begin
            limit = 0;
            @(posedge tx_clk);
            room_drain <= 1'b1;
            while ((room_out_valid || room_free != 10'd512) && limit < 5000) begin
                @(posedge tx_clk);
                limit = limit + 1;
            end
            room_drain <= 1'b0;
            check(room_free == 10'd512, "readout FIFO drained between cases");
        end
    endtask

    // One word drained on the tx side, seen by the writer a few cycles later
    task room_take_one;
        begin
            @(posedge tx_clk);
            room_drain <= 1'b1;
            @(posedge tx_clk);
            room_drain <= 1'b0;
        end
    endtask

    // The FIFO is filled to `fill` words by a readout of fill - 1 words.
    // With tail 0 the frame under test is one frame of 256 words. Otherwise
    // a readout of 256 + tail words gives a full frame and then the frame of
    // tail words under test, whose room test comes in the cycle after the
    // last word of the full frame is written, the write the registered test
    // misses. The tx side then takes one word at a time until the frame
    // opens, and `takes` is the number of words it must take.
    task room_case;
        input integer fill;
        input integer tail;
        input integer takes;
        integer       before;
        integer       target;
        integer       lost;
        integer       left;
        integer       taken;
        integer       limit;
        begin
            room_readout(fill - 1);
            room_wait_idle;
            check(room_free == 512 - fill, "readout FIFO filled for the room case");

            before = descriptors;
            lost   = words_lost;
            target = (tail == 0) ? before + 1 : before + 2;
            left   = 512 - fill - 257 - ((tail == 0) ? 0 : tail + 1) + takes;
            room_readout(16'd256 + tail);
            limit = 0;
            while ((descriptors < target || room_busy) && limit < 1000) begin
                @(posedge sram_clk);
                limit = limit + 1;
            end
            if (tail != 0 && takes == 0)
                check(open_gap == 1, "frame opens in the cycle after the last word of the frame before");

            taken = 0;
            while (descriptors < target && taken < 4) begin
                check(room_busy, "frame without room for itself and one word more waits");
                room_take_one;
                taken = taken + 1;
                limit = 0;
                while (descriptors < target && limit < 200) begin
                    @(posedge sram_clk);
                    limit = limit + 1;
                end
            end
            check(descriptors == target && taken == takes,
                  "frame opens once the FIFO has room for it and one word more");
            repeat (300) @(posedge sram_clk);
            check(!room_busy && room_free == left, "readout ends with the expected room left");
            check(words_lost == lost, "no readout word lost at the room limit");
            room_empty;
        end
    endtask

    // =======================================================================
    // Readout frame start (readout FIFO into eth_readout)
    // =======================================================================
    reg         word_put   = 1'b0;
    reg  [35:0] word_value = 36'd0;
    wire        word_put_ready;
    wire        start_valid;
    wire        start_ready;
    wire [35:0] start_data;
    wire [9:0]  start_count;

    capture_fifo #(.WIDTH(36), .ADDR_BITS(9)) start_fifo (
        .wr_clk      (sram_clk),
        .wr_rst      (sram_rst),
        .wr_valid    (word_put),
        .wr_ready    (word_put_ready),
        .wr_data     (word_value),
        .wr_free     (),
        .wr_clearing (),
        .rd_clk      (tx_clk),
        .rd_rst      (tx_rst),
        .rd_valid    (start_valid),
        .rd_ready    (start_ready),
        .rd_data     (start_data),
        .rd_count    (start_count)
    );

    wire        byte_valid;
    reg         byte_ready = 1'b0;
    wire        byte_last;
    wire [7:0]  byte_data;

    eth_readout start_unit (
        .clk        (tx_clk),
        .rst        (tx_rst),
        .word_valid (start_valid),
        .word_ready (start_ready),
        .word_data  (start_data),
        .word_count (start_count),
        .out_valid  (byte_valid),
        .out_ready  (byte_ready),
        .out_last   (byte_last),
        .out_data   (byte_data)
    );

    // The sink takes bytes as the MAC does, every cycle from 22 cycles after
    // out_valid rises (preamble and header) to out_last. A frame that
    // drops out_valid before out_last would put garbage on the wire.
    reg  [7:0]  frame_byte [0:1299];
    integer     frame_length = 0;
    integer     frames_seen  = 0;
    integer     frames_cut   = 0;
    integer     tx_cycle     = 0;
    integer     frame_begin  = 0;
    integer     frame_end    = 0;
    integer     sink_wait    = 0;
    reg         in_frame     = 1'b0;

    always @(posedge tx_clk) begin
        tx_cycle = tx_cycle + 1;
        if (!in_frame) begin
            if (byte_valid) begin
                in_frame     = 1'b1;
                frame_begin  = tx_cycle;
                frame_length = 0;
                sink_wait    = 21;
            end
        end else if (sink_wait > 0) begin
            sink_wait = sink_wait - 1;
            if (sink_wait == 0)
                byte_ready <= 1'b1;
        end else begin
            if (!byte_valid) begin
                frames_cut = frames_cut + 1;
                in_frame   = 1'b0;
                byte_ready <= 1'b0;
            end else begin
                if (frame_length < 1300)
                    frame_byte[frame_length] = byte_data;
                frame_length = frame_length + 1;
                if (byte_last) begin
                    in_frame    = 1'b0;
                    frames_seen = frames_seen + 1;
                    frame_end   = tx_cycle;
                    byte_ready <= 1'b0;
                end
            end
        end
    end

    function [35:0] test_word;
        input [8:0] frame;
        input [8:0] index;
        test_word = {4'hC, 7'd0, frame, 7'd0, index};
    endfunction

    task put_word;
        input [35:0] value;
        begin
            @(posedge sram_clk);
            word_put   <= 1'b1;
            word_value <= value;
            @(posedge sram_clk);
            while (!word_put_ready)
                @(posedge sram_clk);
            word_put <= 1'b0;
        end
    endtask

    // descriptor: slot in 4:0, last in 5, n - 1 in 14:6, offset in 29:15
    task put_frame;
        input [8:0]  frame;
        input [8:0]  words;
        input integer held_back;
        integer      w;
        begin
            put_word({6'd0, 6'd0, frame, words - 9'd1, 1'b1, 5'd7});
            for (w = 0; w < words - held_back; w = w + 1)
                put_word(test_word(frame, w[8:0]));
        end
    endtask

    task check_readout_frame;
        input [8:0] frame;
        input [8:0] words;
        integer     w;
        reg         good;
        reg  [35:0] word;
        begin
            good = frame_length == 12 + 5 * words && frame_byte[0] == 8'h03 && frame_byte[1] == 8'h01 &&
                   frame_byte[2] == 8'd7 && frame_byte[3] == 8'd1 && frame_byte[4] == 8'd0 &&
                   frame_byte[5] == 8'd0 && {frame_byte[6], frame_byte[7]} == {7'd0, frame} &&
                   {frame_byte[8], frame_byte[9]} == {7'd0, words} && frame_byte[10] == 8'd0 &&
                   frame_byte[11] == 8'd0;
            for (w = 0; w < words && 16 + 5 * w < frame_length; w = w + 1) begin
                word = {frame_byte[12 + 5 * w][3:0], frame_byte[13 + 5 * w], frame_byte[14 + 5 * w],
                        frame_byte[15 + 5 * w], frame_byte[16 + 5 * w]};
                if (frame_byte[12 + 5 * w][7:4] != 4'd0 || word != test_word(frame, w[8:0]))
                    good = 1'b0;
            end
            check(good, "readout frame bytes, header and every word");
        end
    endtask

    task wait_frames;
        input integer count;
        integer       limit;
        begin
            limit = 0;
            while (frames_seen < count && limit < 5000) begin
                @(posedge tx_clk);
                limit = limit + 1;
            end
            check(frames_seen == count, "readout frame ends");
        end
    endtask

    // A frame of n words is written with its last word held back. It must
    // not start while that word is missing and must start within 16 tx
    // cycles once the word is in the FIFO. The count crossing, the
    // registered test, the registered ready and the output stage take 10
    // to 12 of them.
    task start_case;
        input [8:0] frame;
        input [8:0] words;
        integer     seen;
        integer     written;
        integer     limit;
        begin
            seen = frames_seen;
            put_frame(frame, words, 1);
            repeat (300) @(posedge tx_clk);
            check(!in_frame && frames_seen == seen, "frame does not start while one word is missing");
            put_word(test_word(frame, words - 9'd1));
            written = tx_cycle;
            limit = 0;
            while (!in_frame && limit < 100) begin
                @(posedge tx_clk);
                limit = limit + 1;
            end
            check(in_frame && frame_begin - written <= 16, "frame starts once its last word is in");
            wait_frames(seen + 1);
            check_readout_frame(frame, words);
        end
    endtask

    // =======================================================================
    // Report deadline (eth_mac_tx)
    // =======================================================================
    reg  [15:0] time_us = 16'd0;
    reg  [7:0]  record [0:63];
    integer     record_length = 0;
    integer     record_index  = 0;
    wire        report_valid  = record_index < record_length;
    wire        report_ready;
    wire        report_last   = record_index == record_length - 1;
    wire [7:0]  report_data   = record[record_index];
    wire        tx_en;
    wire        tx_er;
    wire [7:0]  tx_data;
    wire [31:0] cnt_discarded;
    wire        unused_toggle;
    wire        unused_reply_ready;
    wire        unused_readout_ready;

    eth_mac_tx mac (
        .clk              (tx_clk),
        .rst              (tx_rst),
        .host_mac         (48'h0200000000AA),
        .board_mac        (48'h020000000001),
        .mac_valid        (1'b1),
        .time_us          (time_us),
        .link_up          (1'b1),
        .report_valid     (report_valid),
        .report_ready     (report_ready),
        .report_last      (report_last),
        .report_data      (report_data),
        .reply_valid      (1'b0),
        .reply_ready      (unused_reply_ready),
        .reply_last       (1'b0),
        .reply_ack        (1'b0),
        .reply_data       (8'd0),
        .readout_valid    (1'b0),
        .readout_ready    (unused_readout_ready),
        .readout_last     (1'b0),
        .readout_data     (8'd0),
        .tx_en            (tx_en),
        .tx_er            (tx_er),
        .tx_data          (tx_data),
        .cnt_discarded    (cnt_discarded),
        .reply_ack_toggle (unused_toggle)
    );

    always @(posedge tx_clk)
        if (report_valid && report_ready)
            record_index <= record_index + 1;

    integer wire_frames = 0;
    reg     sending     = 1'b0;

    always @(posedge tx_clk) begin
        if (tx_en && !sending)
            wire_frames = wire_frames + 1;
        sending = tx_en;
    end

    // One report of 20 payload bytes with the given deadline, decided with
    // time_us held at `now`.
    task deadline_case;
        input [15:0]     deadline;
        input [15:0]     now;
        input            expect_sent;
        input [8*80-1:0] message;
        integer          frames;
        integer          discarded;
        integer          b;
        integer          limit;
        begin
            frames    = wire_frames;
            discarded = cnt_discarded;
            @(posedge tx_clk);
            time_us   <= now;
            record[0] = deadline[15:8];
            record[1] = deadline[7:0];
            for (b = 2; b < 22; b = b + 1)
                record[b] = b[7:0];
            record_index  <= 0;
            record_length <= 22;
            limit = 0;
            @(posedge tx_clk);
            while (report_valid && limit < 500) begin
                @(posedge tx_clk);
                limit = limit + 1;
            end
            repeat (150) @(posedge tx_clk);
            if (expect_sent)
                check(wire_frames == frames + 1 && cnt_discarded == discarded, message);
            else
                check(wire_frames == frames && cnt_discarded == discarded + 1, message);
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    integer first_end;

    initial begin
        #300;
        wait (sram_rst === 1'b0 && tx_rst === 1'b0);
        repeat (20) @(posedge sram_clk);

        // readout room, after the FIFO counts settle
        room_case(254, 0, 0);
        room_case(255, 0, 1);
        room_case(244, 10, 0);
        room_case(245, 10, 2);

        // readout frame start
        start_case(9'd1, 9'd20);
        start_case(9'd2, 9'd1);
        start_case(9'd3, 9'd256);

        // two frames waiting, the second starts once the first has ended
        put_frame(9'd4, 9'd3, 0);
        put_frame(9'd5, 9'd2, 0);
        wait_frames(frames_seen + 1);
        check_readout_frame(9'd4, 9'd3);
        first_end = frame_end;
        wait_frames(frames_seen + 1);
        check_readout_frame(9'd5, 9'd2);
        check(frame_begin - first_end <= 4, "second frame starts within 4 cycles of the first one's end");
        check(frames_cut == 0, "no readout frame drops out_valid before its last byte");
        check(!start_valid, "readout FIFO empty after the start cases");

        // report deadline, the latest allowed start and one microsecond later
        deadline_case(16'h1234, 16'h1234, 1'b1, "report starting at its deadline is sent");
        deadline_case(16'h1234, 16'h1235, 1'b0, "report starting 1 us after its deadline is discarded");
        deadline_case(16'h1234, 16'h1233, 1'b1, "report starting 1 us before its deadline is sent");
        deadline_case(16'h12FF, 16'h12FF, 1'b1, "report at its deadline, low byte 0xFF, is sent");
        deadline_case(16'h12FF, 16'h1300, 1'b0, "report 1 us late across a low-byte borrow is discarded");
        deadline_case(16'h1300, 16'h12FF, 1'b1, "report 1 us early across a low-byte borrow is sent");
        deadline_case(16'hFFFF, 16'h0000, 1'b0, "report 1 us late across the time_us wrap is discarded");
        deadline_case(16'h0000, 16'hFFFF, 1'b1, "report 1 us early across the time_us wrap is sent");
        deadline_case(16'h1234, 16'h9233, 1'b0, "report 32767 us late is discarded");
        deadline_case(16'h1234, 16'h9234, 1'b1, "report 32768 us after its deadline counts as early");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("eth_limits_tb: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
