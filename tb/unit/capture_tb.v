// ---------------------------------------------------------------------------
// capture_tb.v : capture path testbench from core messages to SRAM
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
`include "prach_defs.vh"

module capture_tb;

    parameter SEED      = 1;
    parameter READ_EDGE = 2;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    reg core_clk = 1'b0;
    reg sram_clk_in = 1'b0;
    reg tx_clk = 1'b0;
    reg ctrl_clk = 1'b0;

    always #4    core_clk    = ~core_clk;
    always #5    sram_clk_in = ~sram_clk_in;
    always #4.05 tx_clk      = ~tx_clk;
    always #10   ctrl_clk    = ~ctrl_clk;

    // Every reset rises 1 ns into the run, so the asynchronous resets see
    // an edge before the first clock edge.
    reg  core_reset_in = 1'b0;
    reg  sram_reset_in = 1'b0;
    reg  eth_reset_in  = 1'b0;
    reg  ctrl_rst      = 1'b0;

    initial begin
        #1;
        core_reset_in = 1'b1;
        sram_reset_in = 1'b1;
        eth_reset_in  = 1'b1;
        ctrl_rst      = 1'b1;
    end
    wire core_rst;
    wire sram_rst;
    wire tx_rst;

    cdc_reset_sync core_sync (.clk(core_clk),    .rst_in(core_reset_in), .rst_out(core_rst));
    cdc_reset_sync sram_sync (.clk(sram_clk_in), .rst_in(sram_reset_in), .rst_out(sram_rst));
    cdc_reset_sync tx_sync   (.clk(tx_clk),      .rst_in(eth_reset_in),  .rst_out(tx_rst));

    // =======================================================================
    // Design
    // =======================================================================
    reg         cap_valid = 1'b0;
    reg  [55:0] cap_data = 56'd0;
    wire        cap_ready;
    wire        cap_hold;
    wire        rp_valid;
    reg         rp_ready = 1'b1;
    wire [39:0] rp_data;
    wire        replay_offer;
    reg         replay_start = 1'b0;
    reg         red_start = 1'b0;
    reg  [7:0]  red_tag = 8'd0;
    reg  [2:0]  red_root = 3'd0;
    reg         profile_valid = 1'b0;
    reg  [7:0]  profile_index = 8'd0;
    reg  [47:0] profile_data = 48'd0;
    reg         msg_valid = 1'b0;
    reg  [55:0] msg_data = 56'd0;
    wire        msg_ready;
    wire        status_valid;
    wire [7:0]  status_tag;
    wire        status_recorded;
    wire        fill_lost;
    wire [7:0]  fill_lost_tag;
    wire        lost_valid;
    wire [7:0]  lost_tag;
    wire [9:0]  queue_room;

    wire        message_valid;
    wire        message_ready;
    wire [55:0] message_data;
    wire [9:0]  message_free;
    wire        reply_valid;
    wire        reply_ready;
    wire [43:0] reply_data;

    capture_core core (
        .clk             (core_clk),
        .rst             (core_rst),
        .sram_reset      (sram_rst),
        .cap_valid       (cap_valid),
        .cap_ready       (cap_ready),
        .cap_data        (cap_data),
        .cap_hold        (cap_hold),
        .fill_lost       (fill_lost),
        .fill_lost_tag   (fill_lost_tag),
        .rp_valid        (rp_valid),
        .rp_ready        (rp_ready),
        .rp_data         (rp_data),
        .replay_offer    (replay_offer),
        .replay_start    (replay_start),
        .red_start       (red_start),
        .red_tag         (red_tag),
        .red_root        (red_root),
        .profile_valid   (profile_valid),
        .profile_index   (profile_index),
        .profile_data    (profile_data),
        .msg_valid       (msg_valid),
        .msg_ready       (msg_ready),
        .msg_data        (msg_data),
        .status_valid    (status_valid),
        .status_tag      (status_tag),
        .status_recorded (status_recorded),
        .lost_valid      (lost_valid),
        .lost_tag        (lost_tag),
        .queue_room      (queue_room),
        .fifo_valid      (message_valid),
        .fifo_ready      (message_ready),
        .fifo_data       (message_data),
        .fifo_free       (message_free),
        .reply_valid     (reply_valid),
        .reply_ready     (reply_ready),
        .reply_data      (reply_data)
    );

    wire        ro_valid;
    wire        ro_ready;
    wire [35:0] ro_data;
    wire [9:0]  ro_count;
    reg         command_valid = 1'b0;
    wire        command_ready;
    reg  [38:0] command_data = 39'd0;
    reg         record_enable = 1'b0;
    wire [23:0] capture_status;
    wire [31:0] slots_kept;

    wire        sram_clk;
    wire [19:0] sram_addr;
    wire [35:0] sram_dq;
    wire        sram_ce_n;
    wire        sram_we_n;
    wire        sram_oe_n;
    wire        sram_adv_n;
    wire [3:0]  sram_bw_n;
    wire        sram_zz;

    capture_unit #(
        .READ_EDGE (READ_EDGE)
    ) unit (
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .message_valid  (message_valid),
        .message_ready  (message_ready),
        .message_data   (message_data),
        .message_free   (message_free),
        .reply_valid    (reply_valid),
        .reply_ready    (reply_ready),
        .reply_data     (reply_data),
        .sram_clk_in    (sram_clk_in),
        .sram_rst       (sram_rst),
        .tx_clk         (tx_clk),
        .tx_rst         (tx_rst),
        .readout_valid  (ro_valid),
        .readout_ready  (ro_ready),
        .readout_data   (ro_data),
        .readout_count  (ro_count),
        .ctrl_clk       (ctrl_clk),
        .ctrl_rst       (ctrl_rst),
        .command_valid  (command_valid),
        .command_ready  (command_ready),
        .command_data   (command_data),
        .record_enable  (record_enable),
        .capture_status (capture_status),
        .slots_kept     (slots_kept),
        .sram_clk       (sram_clk),
        .sram_addr      (sram_addr),
        .sram_dq        (sram_dq),
        .sram_ce_n      (sram_ce_n),
        .sram_we_n      (sram_we_n),
        .sram_oe_n      (sram_oe_n),
        .sram_adv_n     (sram_adv_n),
        .sram_bw_n      (sram_bw_n),
        .sram_zz        (sram_zz)
    );

    wire        out_valid;
    wire        out_ready;
    wire        out_last;
    wire [7:0]  out_data;

    eth_readout readout (
        .clk        (tx_clk),
        .rst        (tx_rst),
        .word_valid (ro_valid),
        .word_ready (ro_ready),
        .word_data  (ro_data),
        .word_count (ro_count),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_last   (out_last),
        .out_data   (out_data)
    );

    // -----------------------------------------------------------------------
    // SRAM models
    // -----------------------------------------------------------------------
    // SHARED_MODEL answers the reads from sim/sram/sram_nobl.v, and the
    // private model then only checks the bus against its own copy.
`ifdef SHARED_MODEL
    localparam RESPOND = 0;
`else
    localparam RESPOND = 1;
`endif

    // The SRAM clock leaves inverted and reaches the SRAM 3.1 ns late, and
    // read data reach the device pins 4.9 ns after the SRAM's edge, the
    // typical board of the interface timing budget.
    wire sram_clk_board;

    assign #3.147 sram_clk_board = sram_clk;

    capture_tb_sram #(
        .READ_EDGE    (READ_EDGE),
        .RESPOND      (RESPOND),
        .OUTPUT_DELAY (4.870)
    ) model (
        .clk   (sram_clk_board),
        .addr  (sram_addr),
        .dq    (sram_dq),
        .ce_n  (sram_ce_n),
        .we_n  (sram_we_n),
        .oe_n  (sram_oe_n),
        .adv_n (sram_adv_n),
        .bw_n  (sram_bw_n),
        .zz    (sram_zz)
    );

`ifdef SHARED_MODEL
    // The shared model samples its pins on the clock edge itself, so the
    // device outputs reach it 1 ns late here and the rest of the typical
    // board delay inside the model.
    wire [19:0] shared_addr;
    wire        shared_ce_n;
    wire        shared_we_n;
    wire        shared_oe_n;
    wire        shared_adv_n;
    wire [3:0]  shared_bw_n;
    wire        shared_zz;
    wire [35:0] shared_dq;

    assign #1 shared_addr  = sram_addr;
    assign #1 shared_ce_n  = sram_ce_n;
    assign #1 shared_we_n  = sram_we_n;
    assign #1 shared_oe_n  = sram_oe_n;
    assign #1 shared_adv_n = sram_adv_n;
    assign #1 shared_bw_n  = sram_bw_n;
    assign #1 shared_zz    = sram_zz;
    assign #1 shared_dq    = (sram_oe_n === 1'b1) ? sram_dq : 36'bz;
    assign    sram_dq      = (shared.driving && shared_oe_n === 1'b0) ? shared_dq : 36'bz;

    sram_nobl #(
        .READ_EDGE     (READ_EDGE),
        .CLOCK_DELAY   (3147),
        .INPUT_HOLD    (2424),
        .SETUP         (1500),
        .HOLD          (500),
        .OUTPUT_DELAY  (4870),
        .OUTPUT_HOLD   (2821),
        .CAPTURE_SETUP (317),
        .CAPTURE_HOLD  (258)
    ) shared (
        .clk   (sram_clk),
        .addr  (shared_addr),
        .dq    (shared_dq),
        .ce_n  (shared_ce_n),
        .we_n  (shared_we_n),
        .oe_n  (shared_oe_n),
        .adv_n (shared_adv_n),
        .bw_n  (shared_bw_n),
        .zz    (shared_zz)
    );

    integer shared_address;

    initial
        for (shared_address = 0; shared_address < (1 << 20); shared_address = shared_address + 1)
            shared.memory[shared_address] = model.power_up(shared_address[19:0]);
`endif

    // =======================================================================
    // Bookkeeping
    // =======================================================================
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

    function [31:0] mix;
        input [31:0] a;
        input [31:0] b;
        reg   [31:0] x;
        begin
            x   = a * 32'h9E3779B1 + b * 32'h85EBCA6B + 32'h27D4EB2F;
            x   = x ^ (x >> 15);
            x   = x * 32'h2C1B3C6D;
            mix = x ^ (x >> 12);
        end
    endfunction

    function [31:0] bin_value;
        input [31:0] seed;
        input [7:0]  j;
        input [7:0]  k;
        bin_value = mix(seed, {16'd0, j, k});
    endfunction

    function [47:0] profile_value;
        input [31:0] seed;
        input [2:0]  r;
        input [7:0]  n;
        reg   [31:0] high;
        reg   [31:0] low;
        begin
            high          = mix(seed + 1000, {21'd0, r, n});
            low           = mix(seed + 2000, {21'd0, r, n});
            profile_value = {high[15:0], low} >> (n % 8'd40);
        end
    endfunction

    function [31:0] report_value;
        input [31:0] seed;
        input [11:0] index;
        report_value = mix(seed + 3000, {20'd0, index});
    endfunction

    function [31:0] float_of;
        input [47:0] value;
        reg   [47:0] m;
        reg   [7:0]  e;
        begin
            m = value;
            e = 8'd0;
            while (m[47:24] != 24'd0) begin
                m = m >> 1;
                e = e + 8'd1;
            end
            float_of = {e, m[23:0]};
        end
    endfunction

    function [29:0] header_of;
        input [15:0] number;
        input [3:0]  format;
        input        spacing;
        input [4:0]  streams;
        input [3:0]  repetitions;
        header_of = {repetitions, streams, spacing, format, number};
    endfunction

    // =======================================================================
    // Core side stimulus
    // =======================================================================
    integer hold_seen  = 0;
    integer idle_share = 0;
    reg     peak_rate  = 1'b0;

    always @(posedge core_clk)
        if (cap_hold)
            hold_seen = hold_seen + 1;

    task store_send;
        input [55:0] word;
        begin
            cap_valid <= 1'b1;
            cap_data  <= word;
            @(posedge core_clk);
            while (!cap_ready)
                @(posedge core_clk);
            cap_valid <= 1'b0;
        end
    endtask

    // msg_gap 3 gives the builder's pace of one word in four cycles
    integer msg_gap = 0;

    task builder_send;
        input [55:0] word;
        begin
            new_use(word[51:44]);
            msg_valid <= 1'b1;
            msg_data  <= word;
            @(posedge core_clk);
            while (!msg_ready)
                @(posedge core_clk);
            msg_valid <= 1'b0;
            repeat (msg_gap) @(posedge core_clk);
        end
    endtask

    // -----------------------------------------------------------------------
    // Store model
    // -----------------------------------------------------------------------
    // The store drops a Bin while its registered copy of cap_hold is set,
    // and reports the filling occasion once through fill_lost. Up to 24
    // Bins already in its FIFO, output stage and pipeline still arrive
    // after cap_hold rises.
    reg        hold_copy      = 1'b0;
    integer    hold_backlog   = 24;
    integer    bins_dropped   = 0;
    reg  [7:0] filling_tag    = 8'd0;
    reg        fill_reported  = 1'b0;
    reg        fill_pulse     = 1'b0;
    reg  [7:0] fill_pulse_tag = 8'd0;

    // The pulse can also be laid on the cycle of a profile loss
    reg        meet_armed     = 1'b0;
    reg  [7:0] meet_tag       = 8'd0;
    integer    meetings       = 0;

    assign fill_lost     = fill_pulse || (meet_armed && core.profile_lost);
    assign fill_lost_tag = fill_pulse ? fill_pulse_tag : meet_tag;

    always @(posedge core_clk) begin
        hold_copy <= cap_hold;
        if (fill_pulse)
            fill_pulse <= 1'b0;
        if (meet_armed && core.profile_lost && !fill_pulse) begin
            meet_armed <= 1'b0;
            meetings   = meetings + 1;
        end
    end

    task lose_fill;
        input [7:0] tag;
        begin
            fill_pulse     <= 1'b1;
            fill_pulse_tag <= tag;
        end
    endtask

    task open_occasion;
        input [7:0]  tag;
        input [29:0] header;
        begin
            filling_tag   = tag;
            fill_reported = 1'b0;
            store_send({`CAP_OPEN, tag, 12'd0, 2'd0, header});
        end
    endtask

    // peak_rate sends three words in every four cycles, 94 Mword/s
    task send_bins;
        input [31:0] seed;
        input [8:0]  first;
        input [8:0]  vectors;
        integer      j;
        integer      k;
        begin
            for (j = first; j < vectors; j = j + 1)
                for (k = 0; k < 139; k = k + 1) begin
                    if ($unsigned($random) % 100 < idle_share)
                        repeat (1 + $unsigned($random) % 3)
                            @(posedge core_clk);
                    if (!hold_copy)
                        hold_backlog = 24;
                    if (hold_copy && hold_backlog == 0) begin
                        bins_dropped = bins_dropped + 1;
                        if (!fill_reported)
                            lose_fill(filling_tag);
                        fill_reported = 1'b1;
                        @(posedge core_clk);
                    end else begin
                        if (hold_copy)
                            hold_backlog = hold_backlog - 1;
                        store_send({`CAP_BIN, j[7:0], 4'd0, k[7:0], bin_value(seed, j[7:0], k[7:0])});
                    end
                    if (peak_rate && (j * 139 + k) % 3 == 2)
                        @(posedge core_clk);
                end
        end
    endtask

    // bins the store wrote into its spare buffer, bit 42 on the first of a run
    task send_spare;
        input [31:0] seed;
        input [8:0]  first;
        input [8:0]  vectors;
        input        start;
        integer      j;
        integer      k;
        begin
            for (j = first; j < vectors; j = j + 1)
                for (k = 0; k < 139; k = k + 1)
                    store_send({`CAP_BIN, j[7:0], 1'b1, start && j == first && k == 0, 2'd0, k[7:0],
                                bin_value(seed, j[7:0], k[7:0])});
        end
    endtask

    // spare run, Open and the remaining vectors, kept and read back
    task spare_occasion;
        input [7:0]  tag;
        input [29:0] header;
        input [31:0] seed;
        input [8:0]  spare_vectors;
        input [8:0]  vectors;
        input [4:0]  slot;
        reg          taken;
        begin
            send_spare(seed, 9'd0, spare_vectors, 1'b1);
            open_occasion(tag, header);
            send_bins(seed, spare_vectors, vectors);
            wait_status(tag, taken);
            check(taken, "open after a whole spare run is recorded");
            decide(tag, 1'b1, 1'b1, 4'd0);
            quiet;
            settle_status;
            check_slot(slot, header, seed, vectors, 4'd0, 12'd0, 1'b1, 4'd0);
        end
    endtask

    // Open with its bins, then the keep decision
    task keep_open;
        input [7:0]  tag;
        input [29:0] header;
        input [31:0] seed;
        input [8:0]  first;
        input [8:0]  vectors;
        reg          taken;
        begin
            open_occasion(tag, header);
            send_bins(seed, first, vectors);
            wait_status(tag, taken);
            check(taken, "open with free slots recorded");
            decide(tag, 1'b1, 1'b1, 4'd0);
        end
    endtask

    // -----------------------------------------------------------------------
    // Store FIFO under a long sram reset
    // -----------------------------------------------------------------------
    // The store's own FIFO of 32 messages is modelled here. An occasion
    // with a mismatched header sends a mixed Open every 80 cycles, and
    // spare Bins come in three cycles of four, dropped while the FIFO
    // holds 16 messages or more. An Open that finds the FIFO full is lost.
    localparam BURST_OPENS  = 40;
    localparam BURST_CYCLES = 3300;

    reg         burst_on        = 1'b0;
    reg  [55:0] burst_fifo [0:31];
    integer     burst_cycle     = 0;
    integer     burst_opens     = 0;
    integer     burst_bins      = 0;
    integer     burst_head      = 0;
    integer     burst_tail      = 0;
    integer     burst_overflows = 0;
    integer     burst_bins_lost = 0;

    always @(posedge core_clk) begin : burst_store
        reg [7:0] j;
        reg [7:0] k;

        if (burst_on) begin
            if (cap_valid && cap_ready)
                burst_head = burst_head + 1;

            if (burst_cycle % 80 == 20 && burst_opens < BURST_OPENS) begin
                if (burst_tail - burst_head >= 32) begin
                    burst_overflows = burst_overflows + 1;
                end else begin
                    burst_fifo[burst_tail % 32] = {`CAP_OPEN, 8'd150 + burst_opens[7:0], 1'b1, 11'd0, 2'd0,
                                                   header_of(16'd500 + burst_opens[15:0], 4'd6, 1'b1, 5'd2, 4'd1)};
                    burst_tail = burst_tail + 1;
                end
                burst_opens = burst_opens + 1;
            end else if (burst_cycle < BURST_CYCLES && burst_cycle % 4 != 3) begin
                j = 8'd200 + (burst_bins / 139) % 56;
                k = burst_bins % 139;
                if (burst_tail - burst_head >= 16) begin
                    burst_bins_lost = burst_bins_lost + 1;
                end else begin
                    burst_fifo[burst_tail % 32] = {`CAP_BIN, j, 1'b1, burst_bins == 0, 2'd0, k,
                                                   bin_value(32'd900, j, k)};
                    burst_tail = burst_tail + 1;
                end
                burst_bins = burst_bins + 1;
            end
            burst_cycle = burst_cycle + 1;

            cap_valid <= burst_tail != burst_head;
            cap_data  <= burst_fifo[burst_head % 32];
        end
    end

    // A root every 201 cycles, or every 208 with root_gap 14
    integer root_gap = 7;

    task send_profiles;
        input [7:0]  tag;
        input [31:0] seed;
        input [3:0]  roots;
        integer      r;
        integer      n;
        begin
            new_use(tag);
            for (r = 0; r < roots; r = r + 1) begin
                @(posedge core_clk);
                red_start <= 1'b1;
                red_tag   <= tag;
                red_root  <= r[2:0];
                @(posedge core_clk);
                red_start <= 1'b0;
                repeat (root_gap) @(posedge core_clk);
                for (n = 0; n < 192; n = n + 1) begin
                    profile_valid <= 1'b1;
                    profile_index <= n[7:0];
                    profile_data  <= profile_value(seed, r[2:0], n[7:0]);
                    @(posedge core_clk);
                end
                profile_valid <= 1'b0;
            end
        end
    endtask

    task send_report;
        input [7:0]  tag;
        input [31:0] seed;
        input [11:0] words;
        integer      w;
        for (w = 0; w < words; w = w + 1)
            builder_send({`CAP_REPORT, tag, w[11:0], report_value(seed, w[11:0])});
    endtask

    task decide;
        input [7:0] tag;
        input       keep;
        input       processed;
        input [3:0] reason;
        builder_send({`CAP_DECIDE, tag, 12'd0, 20'd0, reason, 6'd0, processed, keep});
    endtask

    // =======================================================================
    // Capture core rules
    // =======================================================================
    // A store message waits only for a free pending entry (an Open), the
    // core's own Flush or Replay go, an sram reset and its answers, or a
    // FIFO that is not ready. The thresholds on the free words are
    // compared a cycle late, and a queue word may wait in the write
    // register for the FIFO. Each Open gets one Status, in the order of
    // the Opens, and a core reset discards the Opens still unanswered.
    integer    store_waits    = 0;
    integer    store_breaches = 0;
    integer    queue_breaches = 0;
    integer    hold_errors    = 0;
    integer    pending_count  = 0;
    integer    pending_before = 0;
    integer    free_before    = 512;
    integer    free_taken     = 512;
    integer    fifo_low       = 512;
    integer    queue_low      = 512;
    reg        core_running   = 1'b0;
    reg  [7:0] open_order [0:1023];
    integer    opens_taken    = 0;
    integer    opens_answered = 0;
    integer    order_misses   = 0;

    always @(posedge core_clk) begin
        if (core_running && cap_valid && !cap_ready && message_ready && !core.answering &&
            !core.flush_owed && !core.go_owed &&
            !(cap_data[`CAP_TYPE] == `CAP_OPEN && (pending_count >= 7 || pending_before >= 7)))
            store_waits = store_waits + 1;
        if (core_running && cap_valid && cap_ready && free_before <= 16)
            store_breaches = store_breaches + 1;
        if (core_running && message_valid && message_ready && free_taken <= 128 &&
            (message_data[`CAP_TYPE] == `CAP_PROFILE || message_data[`CAP_TYPE] == `CAP_REPORT ||
             message_data[`CAP_TYPE] == `CAP_DECIDE))
            queue_breaches = queue_breaches + 1;
        if (core_running && cap_hold !== (free_before < 64))
            hold_errors = hold_errors + 1;
        if (message_free < fifo_low)
            fifo_low = message_free;
        if (queue_room < queue_low)
            queue_low = queue_room;

        pending_before = pending_count;
        if (core_rst) begin
            opens_taken    = 0;
            opens_answered = 0;
        end else begin
            if (status_valid) begin
                if (opens_answered < opens_taken && open_order[opens_answered % 1024] === status_tag)
                    opens_answered = opens_answered + 1;
                else begin
                    if (order_misses == 0)
                        $display("%t first Status out of order: tag %0d with %0d Opens unanswered", $time,
                                 status_tag, opens_taken - opens_answered);
                    order_misses = order_misses + 1;
                end
            end
            if (cap_valid && cap_ready && cap_data[`CAP_TYPE] == `CAP_OPEN) begin
                open_order[opens_taken % 1024] = cap_data[51:44];
                opens_taken = opens_taken + 1;
            end
        end
        pending_count = opens_taken - opens_answered;
        if (!message_valid || message_ready)
            free_taken = free_before;
        free_before  = message_free;
        core_running = !core_rst;
    end

    // -----------------------------------------------------------------------
    // Builder words
    // -----------------------------------------------------------------------
    // The builder's words pass a register stage with a registered ready, so
    // a builder word waits only in the cycle after the stage output was held
    // by a profile word or a full queue. Every word taken enters the queue
    // once and in order, never in the cycle it is taken, and never finds
    // the queue full.
    reg  [55:0] builder_word [0:1023];
    integer     builder_taken  = 0;
    integer     builder_queued = 0;
    integer     builder_errors = 0;
    integer     builder_waits  = 0;
    integer     full_meets     = 0;
    reg         stage_held     = 1'b0;

    always @(posedge core_clk) begin
        if (!core_rst && msg_valid && !msg_ready && !stage_held)
            builder_waits = builder_waits + 1;
        if (!core_rst && core.held_valid && !core.queue_ready)
            full_meets = full_meets + 1;
        stage_held = core.float_push || !core.queue_ready;

        if (core_rst) begin
            builder_taken  = 0;
            builder_queued = 0;
        end else begin
            if (core.queue.wr_valid && core.queue.wr_ready && core.queue.wr_data[`CAP_TYPE] != `CAP_PROFILE) begin
                if (builder_queued >= builder_taken || core.queue.wr_data !== builder_word[builder_queued % 1024])
                    builder_errors = builder_errors + 1;
                builder_queued = builder_queued + 1;
            end
            if (msg_valid && msg_ready) begin
                builder_word[builder_taken % 1024] = msg_data;
                builder_taken = builder_taken + 1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Profiles, lost tags and the order at the FIFO
    // -----------------------------------------------------------------------
    // The queue room of the three cycles after each profile word is kept,
    // since the drop is decided on registered counts a cycle or two on. A
    // tag's profiles that reach the FIFO must be its first ones in order,
    // the first one missing must have met fewer than 289 free queue words,
    // and none may reach it after meeting fewer all three cycles. A Decide
    // must follow every Bin, profile and Report word of its tag. The
    // counts of a tag start again at its next Open or first word after
    // its Decide, and resets void them.
    reg  [1535:0] room_short  [0:255];
    reg  [1535:0] room_always [0:255];
    integer       prof_sent    [0:255];
    integer       prof_written [0:255];
    integer       bins_taken   [0:255];
    integer       bins_written [0:255];
    integer       rep_taken    [0:255];
    integer       rep_written  [0:255];
    integer       lost_seen    [0:255];
    integer       fill_given   [0:255];
    reg  [255:0]  decided;
    reg  [255:0]  voided;
    integer       window_tag   [0:2];
    integer       window_index [0:2];
    integer       prefix_errors = 0;
    integer       room_errors   = 0;
    integer       lost_errors   = 0;
    integer       order_errors  = 0;
    integer       tags_dropped  = 0;
    integer       tag_scan;
    reg  [7:0]    port_fill_tag = 8'd0;
    reg  [7:0]    fifo_fill_tag = 8'd0;

    task close_tag;
        input [7:0] tag;
        integer     sent;
        integer     written;
        integer     k;
        begin
            sent    = prof_sent[tag];
            written = prof_written[tag];
            if (!voided[tag]) begin
                if (written > sent)
                    prefix_errors = prefix_errors + 1;
                for (k = 0; k < written && k < 1536; k = k + 1)
                    if (room_always[tag][k])
                        room_errors = room_errors + 1;
                if (written < sent && written < 1536 && !room_short[tag][written])
                    room_errors = room_errors + 1;
                if (lost_seen[tag] != (written < sent) + fill_given[tag])
                    lost_errors = lost_errors + 1;
                if (written < sent)
                    tags_dropped = tags_dropped + 1;
            end
            prof_sent[tag]    = 0;
            prof_written[tag] = 0;
            bins_taken[tag]   = 0;
            bins_written[tag] = 0;
            rep_taken[tag]    = 0;
            rep_written[tag]  = 0;
            lost_seen[tag]    = 0;
            fill_given[tag]   = 0;
            decided[tag]      = 1'b0;
            voided[tag]       = 1'b0;
        end
    endtask

    task new_use;
        input [7:0] tag;
        if (decided[tag])
            close_tag(tag);
    endtask

    task close_all;
        for (tag_scan = 0; tag_scan < 256; tag_scan = tag_scan + 1)
            close_tag(tag_scan);
    endtask

    initial begin
        voided = ~256'd0;
        close_all;
        for (tag_scan = 0; tag_scan < 3; tag_scan = tag_scan + 1)
            window_tag[tag_scan] = -1;
    end

    always @(posedge core_clk) begin : capture_order
        integer    n;
        integer    index;
        reg [55:0] word;
        reg [7:0]  tag;

        for (n = 0; n < 3; n = n + 1)
            if (window_tag[n] >= 0 && window_index[n] < 1536) begin
                if (queue_room < 10'd289)
                    room_short[window_tag[n]][window_index[n]] = 1'b1;
                else
                    room_always[window_tag[n]][window_index[n]] = 1'b0;
            end
        window_tag[2]   = window_tag[1];
        window_index[2] = window_index[1];
        window_tag[1]   = window_tag[0];
        window_index[1] = window_index[0];
        window_tag[0]   = -1;
        if (core_running && profile_valid) begin
            index = prof_sent[red_tag];
            if (index < 1536) begin
                room_short[red_tag][index]  = 1'b0;
                room_always[red_tag][index] = 1'b1;
            end
            window_tag[0]      = red_tag;
            window_index[0]    = index;
            prof_sent[red_tag] = index + 1;
        end

        if (core_running && cap_valid && cap_ready) begin
            tag = cap_data[51:44];
            if (cap_data[`CAP_TYPE] == `CAP_OPEN) begin
                close_tag(tag);
                port_fill_tag = tag;
            end else if (cap_data[`CAP_TYPE] == `CAP_BIN && !cap_data[43]) begin
                bins_taken[port_fill_tag] = bins_taken[port_fill_tag] + 1;
            end
        end
        if (core_running && msg_valid && msg_ready && msg_data[`CAP_TYPE] == `CAP_REPORT)
            rep_taken[msg_data[51:44]] = rep_taken[msg_data[51:44]] + 1;

        if (message_valid && message_ready) begin
            word = message_data;
            tag  = word[51:44];
            case (word[`CAP_TYPE])
                `CAP_OPEN:
                    fifo_fill_tag = tag;
                `CAP_BIN:
                    if (!word[43]) begin
                        bins_written[fifo_fill_tag] = bins_written[fifo_fill_tag] + 1;
                        if (decided[fifo_fill_tag])
                            order_errors = order_errors + 1;
                    end
                `CAP_PROFILE: begin
                    index = prof_written[tag];
                    if (word[43:40] != index / 192 || word[39:32] != index % 192)
                        prefix_errors = prefix_errors + 1;
                    prof_written[tag] = index + 1;
                    if (decided[tag])
                        order_errors = order_errors + 1;
                end
                `CAP_REPORT: begin
                    rep_written[tag] = rep_written[tag] + 1;
                    if (decided[tag])
                        order_errors = order_errors + 1;
                end
                `CAP_DECIDE: begin
                    if (!voided[tag] && (bins_written[tag] != bins_taken[tag] || rep_written[tag] != rep_taken[tag]))
                        order_errors = order_errors + 1;
                    decided[tag] = 1'b1;
                end
                default: ;
            endcase
        end

        if (core_running && lost_valid)
            lost_seen[lost_tag] = lost_seen[lost_tag] + 1;
        if (core_running && fill_lost)
            fill_given[fill_lost_tag] = fill_given[fill_lost_tag] + 1;
        if (core_rst || sram_rst)
            voided = ~256'd0;
    end

    // -----------------------------------------------------------------------
    // Statuses
    // -----------------------------------------------------------------------
    reg [255:0] status_seen = 256'd0;
    reg [255:0] status_rec  = 256'd0;
    integer     status_count = 0;

    // a Status counts only once its Open is taken
    always @(posedge core_clk) begin
        if (status_valid) begin
            status_seen[status_tag] = 1'b1;
            status_rec[status_tag]  = status_recorded;
            status_count            = status_count + 1;
        end
        if (cap_valid && cap_ready && cap_data[`CAP_TYPE] == `CAP_OPEN)
            status_seen[cap_data[51:44]] = 1'b0;
    end

    // Nothing the store or the builder offered during the long sram reset
    // may reach the sram side: Opens of tags 150 to 189, Bins of vectors
    // from 200, profiles of tag 190 and the words of tag 191.
    reg     stale_watch    = 1'b0;
    integer stale_arrivals = 0;

    always @(posedge sram_clk_in) begin : stale_words
        reg [55:0] word;

        word = unit.sram_message_data;
        if (stale_watch && unit.sram_message_valid && unit.sram_message_ready &&
            (word[`CAP_TYPE] == `CAP_BIN ? word[51:44] >= 8'd200 :
                                          word[51:44] >= 8'd150 && word[51:44] <= 8'd191))
            stale_arrivals = stale_arrivals + 1;
    end

    task wait_status;
        input  [7:0] tag;
        output       recorded;
        integer      limit;
        begin
            limit = 0;
            while (!status_seen[tag] && limit < 20000) begin
                @(posedge core_clk);
                limit = limit + 1;
            end
            recorded = status_rec[tag];
            check(status_seen[tag], "status arrives for an open");
            status_seen[tag] = 1'b0;
        end
    endtask

    // every message has reached the SRAM
    task quiet;
        integer empty;
        begin
            empty = 0;
            while (empty < 4) begin
                @(posedge core_clk);
                empty = (message_free == 10'd512 && queue_room == 10'd512 && !cap_valid && !msg_valid &&
                         !core.held_valid) ? empty + 1 : 0;
            end
            repeat (40) @(posedge sram_clk_in);
        end
    endtask

    // =======================================================================
    // Host side
    // =======================================================================
    task host_command;
        input [2:0]  code;
        input [4:0]  slot;
        input [14:0] offset;
        input [15:0] count;
        input [2:0]  expected;
        reg   [7:0]  count_before;
        integer      limit;
        begin
            repeat (100) @(posedge ctrl_clk);
            count_before = capture_status[23:16];
            while (!command_ready)
                @(posedge ctrl_clk);
            command_valid <= 1'b1;
            command_data  <= {count, offset, slot, code};
            @(posedge ctrl_clk);
            command_valid <= 1'b0;
            limit = 0;
            while (capture_status[23:16] == count_before && limit < 400) begin
                @(posedge ctrl_clk);
                limit = limit + 1;
            end
            if (expected == 3'd0) begin
                check(capture_status[23:16] == count_before, "invalid command completes nothing");
            end else begin
                check(capture_status[23:16] == count_before + 8'd1, "command count advances by one");
                check(capture_status[14:12] == expected, "command result");
                if (capture_status[14:12] != expected)
                    $display("      command %0d slot %0d: result %0d, expected %0d", code, slot,
                             capture_status[14:12], expected);
            end
        end
    endtask

    task settle_status;
        repeat (60) @(posedge ctrl_clk);
    endtask

    // =======================================================================
    // Slot contents
    // =======================================================================
    task check_slot;
        input [4:0]  slot;
        input [29:0] header;
        input [31:0] seed;
        input [8:0]  vectors;
        input [3:0]  roots;
        input [11:0] report_words;
        input        processed;
        input [3:0]  reason;
        integer      j;
        integer      k;
        integer      errors;
        reg   [19:0] base;
        begin
            base   = {slot, 15'd0};
            errors = 0;
            for (j = 0; j < vectors; j = j + 1)
                for (k = 0; k < 139; k = k + 1)
                    if (model.mem[base + 1 + 139 * j + k] !== {4'd0, bin_value(seed, j[7:0], k[7:0])})
                        errors = errors + 1;
            check(errors == 0, "bins in the slot equal the bins sent");
            errors = 0;
            for (j = 0; j < roots; j = j + 1)
                for (k = 0; k < 192; k = k + 1)
                    if (model.mem[base + `SLOT_PROFILES + 192 * j + k] !==
                        {4'd0, float_of(profile_value(seed, j[2:0], k[7:0]))})
                        errors = errors + 1;
            check(errors == 0, "profiles in the slot equal the reducer floats");
            errors = 0;
            for (j = 0; j < report_words; j = j + 1)
                if (model.mem[base + `SLOT_REPORT + j] !== {4'd0, report_value(seed, j[11:0])})
                    errors = errors + 1;
            check(errors == 0, "report words in the slot");
            check(model.mem[base] === {reason, ~processed, processed, header}, "slot header word");
        end
    endtask

    // slot words kept aside, to show that a slot is not written
    reg  [35:0] slot_copy [0:32767];

    task copy_slot;
        input [4:0] slot;
        integer     n;
        for (n = 0; n < 32768; n = n + 1)
            slot_copy[n] = model.mem[{slot, n[14:0]}];
    endtask

    task check_unchanged;
        input [4:0]      slot;
        input [8*80-1:0] message;
        integer          n;
        integer          changes;
        begin
            changes = 0;
            for (n = 0; n < 32768; n = n + 1)
                if (model.mem[{slot, n[14:0]}] !== slot_copy[n])
                    changes = changes + 1;
            check(changes == 0, message);
            if (changes != 0)
                $display("      slot %0d: %0d words changed", slot, changes);
        end
    endtask

    // -----------------------------------------------------------------------
    // Word right behind an Open in the sram pipeline
    // -----------------------------------------------------------------------
    // A word enters the pipeline on every edge that advances it, so the
    // message taken on the next such edge after the Open of watched_open
    // (or none) is the one right behind it.
    reg     open_ahead   = 1'b0;
    integer watched_open = -1;
    integer behind_type  = -1;
    integer behind_tag   = -1;

    always @(posedge sram_clk_in)
        if (unit.sram_message_ready === 1'b1) begin
            if (open_ahead) begin
                behind_type = unit.sram_message_valid ? unit.sram_message_data[`CAP_TYPE] : -1;
                behind_tag  = unit.sram_message_valid ? unit.sram_message_data[51:44] : -1;
            end
            open_ahead = unit.sram_message_valid && unit.sram_message_data[`CAP_TYPE] == `CAP_OPEN &&
                         unit.sram_message_data[51:44] == watched_open;
        end

    // The Open of next_tag is sent within a root of profiles of tag, which
    // queue up in the FIFO since it drains slower than they come.
    task open_among_profiles;
        input [7:0]  tag;
        input [31:0] seed;
        input [7:0]  next_tag;
        input [29:0] next_header;
        reg          taken;
        begin
            watched_open = next_tag;
            behind_type  = -1;
            behind_tag   = -1;
            fork
                send_profiles(tag, seed, 4'd2);
                begin
                    @(posedge core_clk);
                    while (!(profile_valid && profile_index == 8'd96))
                        @(posedge core_clk);
                    open_occasion(next_tag, next_header);
                end
            join
            wait_status(next_tag, taken);
            check(taken, "open among the profiles of a recording tag is recorded");
            check(behind_type == `CAP_PROFILE && behind_tag == tag, "profile of the recording tag right behind the Open");
            watched_open = -1;
        end
    endtask

    // =======================================================================
    // Readout frames through the transmit MAC
    // =======================================================================
    localparam [47:0] HOST_MAC  = 48'h0200000000AA;
    localparam [47:0] BOARD_MAC = 48'h020000000001;

    wire        tx_en;
    wire        tx_er;
    wire [7:0]  tx_data;
    wire [31:0] unused_discarded;
    wire        unused_ack_toggle;
    wire        unused_report_ready;
    wire        unused_reply_ready;

    eth_mac_tx mac (
        .clk              (tx_clk),
        .rst              (tx_rst),
        .host_mac         (HOST_MAC),
        .board_mac        (BOARD_MAC),
        .mac_valid        (1'b1),
        .time_us          (16'd0),
        .link_up          (1'b1),
        .report_valid     (1'b0),
        .report_ready     (unused_report_ready),
        .report_last      (1'b0),
        .report_data      (8'd0),
        .reply_valid      (1'b0),
        .reply_ready      (unused_reply_ready),
        .reply_last       (1'b0),
        .reply_ack        (1'b0),
        .reply_data       (8'd0),
        .readout_valid    (out_valid),
        .readout_ready    (out_ready),
        .readout_last     (out_last),
        .readout_data     (out_data),
        .tx_en            (tx_en),
        .tx_er            (tx_er),
        .tx_data          (tx_data),
        .cnt_discarded    (unused_discarded),
        .reply_ack_toggle (unused_ack_toggle)
    );

    reg  [7:0]  wire_byte [0:2047];
    reg  [7:0]  frame [0:2047];
    integer     wire_length   = 0;
    integer     frame_length  = 0;
    integer     frames_good   = 0;
    integer     frames_bad    = 0;
    integer     words_checked = 0;
    reg  [4:0]  expect_slot;
    reg  [14:0] expect_offset;
    reg  [15:0] expect_left = 16'd0;

    function [31:0] crc_step;
        input [31:0] crc;
        input [7:0]  data;
        integer      b;
        begin
            crc_step = crc;
            for (b = 0; b < 8; b = b + 1)
                crc_step = (crc_step >> 1) ^ ((crc_step[0] ^ data[b]) ? 32'hEDB88320 : 32'd0);
        end
    endfunction

    // Ethernet framing: preamble, addresses, EtherType, payload, FCS
    task check_wire;
        integer    n;
        reg [31:0] crc;
        reg        good;
        begin
            good = wire_length >= 72;
            for (n = 0; n < 7 && good; n = n + 1)
                good = wire_byte[n] == 8'h55;
            good = good && wire_byte[7] == 8'hD5;
            crc  = 32'hFFFFFFFF;
            for (n = 8; n < wire_length - 4 && good; n = n + 1)
                crc = crc_step(crc, wire_byte[n]);
            crc = ~crc;
            good = good && {wire_byte[wire_length - 1], wire_byte[wire_length - 2], wire_byte[wire_length - 3],
                            wire_byte[wire_length - 4]} == crc;
            good = good && {wire_byte[8], wire_byte[9], wire_byte[10], wire_byte[11], wire_byte[12],
                            wire_byte[13]} == HOST_MAC;
            good = good && {wire_byte[14], wire_byte[15], wire_byte[16], wire_byte[17], wire_byte[18],
                            wire_byte[19]} == BOARD_MAC;
            good = good && {wire_byte[20], wire_byte[21]} == 16'h88B5;
            if (good) begin
                frame_length = wire_length - 26;
                for (n = 0; n < frame_length; n = n + 1)
                    frame[n] = wire_byte[22 + n];
                check_frame;
            end else begin
                frames_bad = frames_bad + 1;
                $display("%t readout frame with bad framing, %0d bytes on the wire", $time, wire_length);
            end
        end
    endtask

    // Readout payload, padded to 46 bytes by the MAC
    task check_frame;
        reg     [4:0]  slot;
        reg     [14:0] offset;
        integer        words;
        integer        want;
        integer        length;
        integer        w;
        reg            good;
        reg     [35:0] word;
        begin
            slot   = frame[2][4:0];
            offset = {frame[6][6:0], frame[7]};
            words  = {frame[8], frame[9]};
            want   = (expect_left > 16'd256) ? 256 : expect_left;
            length = (12 + 5 * words < 46) ? 46 : 12 + 5 * words;
            good   = frame[0] == 8'h03 && frame[1] == 8'h01 && frame[3] == {7'd0, expect_left == want} &&
                     slot == expect_slot && offset == expect_offset && words == want &&
                     frame_length == length && frame[4] == 8'd0 && frame[5] == 8'd0 &&
                     frame[10] == 8'd0 && frame[11] == 8'd0;
            for (w = 0; w < words && 12 + 5 * w + 4 < frame_length; w = w + 1) begin
                word = {frame[12 + 5 * w][3:0], frame[13 + 5 * w], frame[14 + 5 * w],
                        frame[15 + 5 * w], frame[16 + 5 * w]};
                if (frame[12 + 5 * w][7:4] != 4'd0 || word !== model.mem[{slot, offset + w[14:0]}])
                    good = 1'b0;
                words_checked = words_checked + 1;
            end
            if (good) begin
                frames_good   = frames_good + 1;
                expect_offset = expect_offset + words[14:0];
                expect_left   = expect_left - words[15:0];
            end else begin
                frames_bad = frames_bad + 1;
                $display("%t readout frame wrong: slot %0d offset %0d count %0d length %0d", $time,
                         slot, offset, words, frame_length);
            end
        end
    endtask

    always @(posedge tx_clk) begin
        if (tx_en) begin
            if (wire_length < 2048)
                wire_byte[wire_length] = tx_data;
            wire_length = wire_length + 1;
        end else if (wire_length != 0) begin
            check_wire;
            wire_length = 0;
        end
    end

    // Words counted for eth_tx must already be at the FIFO head
    integer count_ahead = 0;

    always @(posedge tx_clk)
        if (!tx_rst && ro_count != 10'd0 && !ro_valid)
            count_ahead = count_ahead + 1;

    task readout_expect;
        input [4:0]  slot;
        input [14:0] offset;
        input [15:0] count;
        begin
            expect_slot   = slot;
            expect_offset = offset;
            expect_left   = count;
        end
    endtask

    task wait_readout;
        integer limit;
        begin
            limit = 0;
            while ((expect_left != 16'd0 || capture_status[9]) && limit < 200000) begin
                @(posedge ctrl_clk);
                limit = limit + 1;
            end
            check(expect_left == 16'd0, "every readout word arrives in order");
        end
    endtask

    // =======================================================================
    // Replay words, as the store takes them
    // =======================================================================
    reg  [39:0] replay_word [0:8191];
    integer     replay_words = 0;
    reg         replay_random = 1'b0;
    integer     replay_limit  = 32'h7FFFFFFF;

    // rp_ready is registered, so the word limit is applied here. A hold set
    // by the sequence once the count is reached lets two more words through.
    always @(posedge core_clk) begin
        if (rp_valid && rp_ready) begin
            if (replay_words < 8192)
                replay_word[replay_words] = rp_data;
            replay_words = replay_words + 1;
        end
        rp_ready <= (replay_words >= replay_limit) ? 1'b0 : replay_random ? $random : 1'b1;
    end

    // An Offer must not reach the store while a replay word waits for it
    reg         offer_seen   = 1'b0;
    integer     offer_behind = 0;

    always @(posedge core_clk) begin
        if (replay_offer && !offer_seen && rp_valid)
            offer_behind = offer_behind + 1;
        offer_seen <= replay_offer;
    end

    task wait_offer;
        integer limit;
        begin
            limit = 0;
            while (!replay_offer && limit < 20000) begin
                @(posedge core_clk);
                limit = limit + 1;
            end
            check(replay_offer, "offer reaches the store");
        end
    endtask

    // Starts the offered replay and waits for this many words in all
    task run_replay;
        input integer words;
        integer       limit;
        begin
            replay_start <= 1'b1;
            @(posedge core_clk);
            replay_start <= 1'b0;
            limit = 0;
            while (replay_words < words && limit < 200000) begin
                @(posedge core_clk);
                limit = limit + 1;
            end
        end
    endtask

    task check_replay;
        input [29:0] header;
        input [31:0] seed;
        integer      p;
        integer      s;
        integer      k;
        integer      at;
        integer      errors;
        reg   [4:0]  streams;
        reg   [3:0]  repetitions;
        reg   [39:0] want;
        begin
            streams     = header[25:21];
            repetitions = header[29:26];
            errors      = 0;
            at          = 0;
            for (p = 0; p < repetitions; p = p + 1)
                for (s = 0; s < streams; s = s + 1) begin
                    want = {3'd0, 3'd0, 2'd0, header[15:0], header[19:16], 3'd0, header[20], 3'd0, streams};
                    if (replay_word[at] !== want) errors = errors + 1;
                    at   = at + 1;
                    want = {3'd1, 3'd0, 2'd0, 4'd0, repetitions, 4'd0, p[3:0], 3'd0, s[4:0], 8'd0};
                    if (replay_word[at] !== want) errors = errors + 1;
                    at = at + 1;
                    for (k = 0; k < 139; k = k + 1) begin
                        want = {3'd2, 3'd0, 2'd0, bin_value(seed, p * streams + s, k[7:0])};
                        if (replay_word[at] !== want) errors = errors + 1;
                        at = at + 1;
                    end
                    if (replay_word[at] !== {3'd3, 37'd0}) errors = errors + 1;
                    at = at + 1;
                end
            check(replay_words == at, "replay gives HDR0, HDR1, 139 BIN and END_OK per vector");
            check(errors == 0, "replay words equal the recorded bins and slot header");
            if (errors != 0 || replay_words != at)
                $display("      replay: %0d words, %0d expected, %0d wrong", replay_words, at, errors);
        end
    endtask

    // =======================================================================
    // Float reference against search_float
    // =======================================================================
    reg         float_start = 1'b0;
    reg  [47:0] float_value = 48'd0;
    wire        float_busy;
    wire [31:0] float_result;

    search_float reference (
        .clk    (core_clk),
        .rst    (core_rst),
        .start  (float_start),
        .value  (float_value),
        .busy   (float_busy),
        .result (float_result)
    );

    task float_agrees;
        input [47:0] value;
        begin
            @(posedge core_clk);
            float_start <= 1'b1;
            float_value <= value;
            @(posedge core_clk);
            float_start <= 1'b0;
            @(posedge core_clk);
            while (float_busy)
                @(posedge core_clk);
            check(float_result == float_of(value), "testbench float equals search_float");
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    reg         recorded;
    reg  [29:0] header_a;
    reg  [29:0] header_b;
    reg  [29:0] header_c;
    reg  [29:0] header_d;
    reg  [29:0] header_g;
    integer     i;
    integer     writes_before;
    integer     kept_count;
    integer     free_slots;
    integer     waits_before;
    integer     full_before;
    integer     misses_before;
    integer     errors;
    integer     early_cycles;
    reg         taken_in_reset;
    reg         taken_first;
    reg         builder_done;
    reg         report_sent;

    initial begin
        $display("capture_tb: seed %0d, read edge %0d, %0s model", SEED, READ_EDGE,
                 RESPOND ? "private" : "shared");
        i = SEED;
        i = $random(i);

        repeat (5) @(posedge ctrl_clk);
        ctrl_rst      <= 1'b0;
        core_reset_in <= 1'b0;
        sram_reset_in <= 1'b0;
        eth_reset_in  <= 1'b0;
        repeat (40) @(posedge ctrl_clk);

        // -------------------------------------------------------------------
        // Reset state
        // -------------------------------------------------------------------
        check(capture_status[5:0] == 6'd32 && slots_kept == 32'd0, "all 32 slots free after reset");
        check(capture_status[14:12] == 3'd0 && capture_status[23:16] == 8'd0, "no command completed");

        float_agrees(48'd0);
        float_agrees(48'hFFFFFF);
        float_agrees(48'h1000000);
        float_agrees(48'hFFFFFFFFFFFF);
        for (i = 0; i < 12; i = i + 1)
            float_agrees({$random, $random} >> ($unsigned($random) % 48));

        // -------------------------------------------------------------------
        // Open of a slot whose old tag is that of the words behind it
        // -------------------------------------------------------------------
        // Every slot's tag is 0 after the reset. Tag 1 takes slot 1 while
        // the profiles of tag 0 pass its Open, and they must reach slot 0
        // only.
        record_enable = 1'b1;
        settle_status;
        header_a = header_of(16'd90, 4'd6, 1'b1, 5'd2, 4'd1);
        header_b = header_of(16'd91, 4'd6, 1'b1, 5'd2, 4'd1);
        copy_slot(5'd1);
        open_occasion(8'd0, header_a);
        send_bins(32'd3, 9'd0, 9'd2);
        wait_status(8'd0, recorded);
        check(recorded, "first open after the reset recorded");
        open_among_profiles(8'd0, 32'd3, 8'd1, header_b);
        send_report(8'd0, 32'd3, 12'd14);
        decide(8'd0, 1'b1, 1'b1, 4'd0);
        quiet;
        settle_status;
        check(slots_kept == 32'h1 && capture_status[5:0] == 6'd30, "Decide of tag 0 keeps slot 0, slot 1 records");
        check_slot(5'd0, header_a, 32'd3, 9'd2, 4'd2, 12'd14, 1'b1, 4'd0);
        check_unchanged(5'd1, "slot of tag 1 untouched by the words of tag 0");

        // Tag 1 is freed from slot 1 and comes round again in slot 0, once
        // released by tag 0. Tag 2 then takes slot 1 among its profiles.
        header_c = header_of(16'd92, 4'd6, 1'b1, 5'd2, 4'd1);
        decide(8'd1, 1'b0, 1'b1, 4'd0);
        quiet;
        host_command(`CAPTURE_RELEASE, 5'd0, 15'd0, 16'd0, 3'd1);
        open_occasion(8'd1, header_c);
        send_bins(32'd4, 9'd0, 9'd2);
        wait_status(8'd1, recorded);
        check(recorded, "tag 1 recorded again");
        settle_status;
        copy_slot(5'd1);
        open_among_profiles(8'd1, 32'd4, 8'd2, header_of(16'd93, 4'd6, 1'b1, 5'd2, 4'd1));
        send_report(8'd1, 32'd4, 12'd14);
        decide(8'd1, 1'b1, 1'b1, 4'd0);
        quiet;
        settle_status;
        check(slots_kept == 32'h1 && capture_status[5:0] == 6'd30, "Decide of tag 1 keeps slot 0, slot 1 records");
        check_slot(5'd0, header_c, 32'd4, 9'd2, 4'd2, 12'd14, 1'b1, 4'd0);
        check_unchanged(5'd1, "freed slot taken by tag 2 untouched by the words of tag 1");

        // Tag 2 is kept in slot 1 and comes round again in slot 0, once
        // released by tag 1. Slot 1 is released with tag 2 in it, and tag 3
        // takes it among the profiles of tag 2.
        header_d = header_of(16'd94, 4'd6, 1'b1, 5'd2, 4'd1);
        decide(8'd2, 1'b1, 1'b1, 4'd0);
        quiet;
        host_command(`CAPTURE_RELEASE, 5'd0, 15'd0, 16'd0, 3'd1);
        open_occasion(8'd2, header_d);
        send_bins(32'd5, 9'd0, 9'd2);
        wait_status(8'd2, recorded);
        check(recorded, "tag 2 recorded again");
        host_command(`CAPTURE_RELEASE, 5'd1, 15'd0, 16'd0, 3'd1);
        settle_status;
        copy_slot(5'd1);
        open_among_profiles(8'd2, 32'd5, 8'd3, header_of(16'd95, 4'd6, 1'b1, 5'd2, 4'd1));
        send_report(8'd2, 32'd5, 12'd14);
        decide(8'd2, 1'b1, 1'b1, 4'd0);
        quiet;
        settle_status;
        check(slots_kept == 32'h1 && capture_status[5:0] == 6'd30, "Decide of tag 2 keeps slot 0, slot 1 records");
        check_slot(5'd0, header_d, 32'd5, 9'd2, 4'd2, 12'd14, 1'b1, 4'd0);
        check_unchanged(5'd1, "released slot taken by tag 3 untouched by the words of tag 2");

        // an sram reset returns the table to its reset state
        @(posedge sram_clk_in);
        sram_reset_in <= 1'b1;
        repeat (16) @(posedge ctrl_clk);
        sram_reset_in <= 1'b0;
        record_enable = 1'b0;
        repeat (40) @(posedge core_clk);
        settle_status;
        check(slots_kept == 32'd0 && capture_status[5:0] == 6'd32 && capture_status[23:12] == 12'd0,
              "every slot free after the sram reset");

        // -------------------------------------------------------------------
        // Recording disabled
        // -------------------------------------------------------------------
        writes_before = model.writes;
        open_occasion(8'd0, header_of(16'd100, 4'd6, 1'b1, 5'd2, 4'd1));
        send_bins(32'd7, 9'd0, 9'd2);
        wait_status(8'd0, recorded);
        check(!recorded, "open with recording disabled is not recorded");
        quiet;
        check(model.writes == writes_before, "bins of an unrecorded occasion are not written");

        // -------------------------------------------------------------------
        // Occasion kept and processed
        // -------------------------------------------------------------------
        record_enable = 1'b1;
        settle_status;
        header_a = header_of(16'd101, 4'd6, 1'b1, 5'd2, 4'd2);
        open_occasion(8'd1, header_a);
        send_bins(32'd11, 9'd0, 9'd4);
        wait_status(8'd1, recorded);
        check(recorded, "open with two free slots is recorded");
        send_profiles(8'd1, 32'd11, 4'd2);
        send_report(8'd1, 32'd11, 12'd20);
        decide(8'd1, 1'b1, 1'b1, 4'd0);
        quiet;
        settle_status;
        check(slots_kept == 32'h1 && capture_status[5:0] == 6'd31, "kept occasion holds slot 0");
        check_slot(5'd0, header_a, 32'd11, 9'd4, 4'd2, 12'd20, 1'b1, 4'd0);

        // -------------------------------------------------------------------
        // Occasion freed, then a dropped occasion kept
        // -------------------------------------------------------------------
        open_occasion(8'd2, header_of(16'd102, 4'd6, 1'b1, 5'd1, 4'd1));
        send_bins(32'd12, 9'd0, 9'd1);
        wait_status(8'd2, recorded);
        check(recorded, "second occasion recorded");
        send_report(8'd2, 32'd12, 12'd8);
        decide(8'd2, 1'b0, 1'b1, 4'd0);
        quiet;
        settle_status;
        check(slots_kept == 32'h1 && capture_status[5:0] == 6'd31, "freed occasion returns its slot");
        check(model.mem[{5'd1, 15'd0}] === {4'd0, 2'b01, header_of(16'd102, 4'd6, 1'b1, 5'd1, 4'd1)},
              "header written when the slot is freed");

        header_c = header_of(16'd103, 4'd2, 1'b0, 5'd3, 4'd1);
        open_occasion(8'd3, header_c);
        send_bins(32'd13, 9'd0, 9'd2);
        wait_status(8'd3, recorded);
        decide(8'd3, 1'b1, 1'b0, 4'd6);
        quiet;
        settle_status;
        check(slots_kept == 32'h3, "dropped occasion kept in slot 1");
        check(model.mem[{5'd1, 15'd0}] === {4'd6, 2'b10, header_c}, "drop reason in header bits 35:32");

        // -------------------------------------------------------------------
        // Two occasions recording at once, stray tags
        // -------------------------------------------------------------------
        header_d = header_of(16'd104, 4'd6, 1'b1, 5'd2, 4'd1);
        open_occasion(8'd4, header_d);
        send_bins(32'd14, 9'd0, 9'd2);
        wait_status(8'd4, recorded);
        open_occasion(8'd5, header_of(16'd105, 4'd6, 1'b1, 5'd2, 4'd1));
        send_bins(32'd15, 9'd0, 9'd2);
        wait_status(8'd5, recorded);
        check(recorded, "next occasion records while the previous one is processed");
        send_profiles(8'd4, 32'd14, 4'd1);
        send_report(8'd4, 32'd14, 12'd10);
        decide(8'd4, 1'b1, 1'b1, 4'd0);
        quiet;
        writes_before = model.writes;
        send_report(8'd99, 32'd1, 12'd4);
        decide(8'd99, 1'b1, 1'b1, 4'd0);
        quiet;
        check(model.writes == writes_before, "report words and decide of an unrecorded tag ignored");
        decide(8'd5, 1'b0, 1'b1, 4'd0);
        quiet;
        settle_status;
        check(slots_kept == 32'h7, "slot 2 kept, slot 3 freed");
        check_slot(5'd2, header_d, 32'd14, 9'd2, 4'd1, 12'd10, 1'b1, 4'd0);

        // -------------------------------------------------------------------
        // Core reset while recording: flush frees the recording slot
        // -------------------------------------------------------------------
        open_occasion(8'd6, header_of(16'd106, 4'd6, 1'b1, 5'd2, 4'd1));
        send_bins(32'd16, 9'd0, 9'd1);
        wait_status(8'd6, recorded);
        settle_status;
        check(capture_status[5:0] == 6'd28, "recording slot counted as not free");
        // The status of tag 7 is formed as the reset starts, so it can only
        // leave after the reply FIFO is out of reset, count_before the flush done.
        open_occasion(8'd7, header_of(16'd107, 4'd6, 1'b1, 5'd2, 4'd1));
        @(posedge sram_clk_in);
        while (!unit.sram.open_now)
            @(posedge sram_clk_in);
        core_reset_in <= 1'b1;
        status_seen = 256'd0;
        repeat (20) @(posedge core_clk);
        core_reset_in <= 1'b0;
        repeat (20) @(posedge core_clk);
        open_occasion(8'd0, header_of(16'd200, 4'd6, 1'b1, 5'd1, 4'd1));
        wait_status(8'd0, recorded);
        check(recorded, "first open after a core reset is recorded");
        check(!status_seen[7], "status of an open count_before the core reset is discarded");
        settle_status;
        check(slots_kept == 32'h7 && capture_status[5:0] == 6'd28, "flush frees slots 3 and 4, keeps 0 to 2");
        decide(8'd0, 1'b0, 1'b0, 4'd1);
        quiet;

        // -------------------------------------------------------------------
        // Refusals
        // -------------------------------------------------------------------
        host_command(`CAPTURE_READOUT, 5'd5, 15'd0, 16'd10, 3'd2);
        host_command(`CAPTURE_RELEASE, 5'd5, 15'd0, 16'd0, 3'd2);
        host_command(`CAPTURE_REPLAY, 5'd5, 15'd0, 16'd0, 3'd2);
        host_command(`CAPTURE_READOUT, 5'd0, 15'd32700, 16'd69, 3'd4);
        readout_expect(5'd0, 15'd32700, 16'd68);
        host_command(`CAPTURE_READOUT, 5'd0, 15'd32700, 16'd68, 3'd1);
        wait_readout;
        readout_expect(5'd0, 15'd1000, 16'd512);
        host_command(`CAPTURE_READOUT, 5'd0, 15'd1000, 16'd512, 3'd1);
        wait_readout;
        host_command(`CAPTURE_READOUT, 5'd0, 15'd5, 16'd0, 3'd4);
        host_command(`CAPTURE_REPLAY, 5'd1, 15'd0, 16'd0, 3'd4);
        host_command(`CAPTURE_ARM, 5'd0, 15'd0, 16'd0, 3'd1);
        host_command(3'd0, 5'd0, 15'd0, 16'd0, 3'd0);
        host_command(3'd6, 5'd0, 15'd0, 16'd0, 3'd0);

        // -------------------------------------------------------------------
        // Readout during recording, back-to-back reads and writes
        // -------------------------------------------------------------------
        readout_expect(5'd0, 15'd0, 16'd6000);
        host_command(`CAPTURE_READOUT, 5'd0, 15'd0, 16'd6000, 3'd1);
        host_command(`CAPTURE_READOUT, 5'd2, 15'd0, 16'd10, 3'd3);
        host_command(`CAPTURE_RELEASE, 5'd0, 15'd0, 16'd0, 3'd3);
        host_command(`CAPTURE_REPLAY, 5'd0, 15'd0, 16'd0, 3'd1);
        host_command(`CAPTURE_REPLAY, 5'd2, 15'd0, 16'd0, 3'd3);
        host_command(`CAPTURE_RELEASE, 5'd2, 15'd0, 16'd0, 3'd1);
        settle_status;
        check(capture_status[9] && capture_status[10], "readout busy and replay offered");
        header_g = header_of(16'd300, 4'd6, 1'b1, 5'd16, 4'd2);
        hold_seen = 0;
        bins_dropped = 0;
        open_occasion(8'd1, header_g);
        idle_share = 40;
        send_bins(32'd30, 9'd0, 9'd20);
        idle_share = 0;
        peak_rate = 1'b1;
        fork
            send_bins(32'd30, 9'd20, 9'd32);
            begin
                send_report(8'd97, 32'd2, 12'd140);
                send_report(8'd98, 32'd3, 12'd140);
            end
        join
        peak_rate = 1'b0;
        wait_status(8'd1, recorded);
        check(recorded, "occasion recorded during a readout");
        check(hold_seen == 0 && bins_dropped == 0, "no hold and no Bin dropped at the link peak during a readout");
        send_profiles(8'd1, 32'd30, 4'd8);
        send_report(8'd1, 32'd30, 12'd140);
        decide(8'd1, 1'b1, 1'b1, 4'd0);
        quiet;
        wait_readout;
        check(frames_bad == 0 && frames_good >= 27, "readout frames complete and in order");
        check_slot(5'd2, header_g, 32'd30, 9'd32, 4'd8, 12'd140, 1'b1, 4'd0);

        if (READ_EDGE == 2) begin
            check(model.write_to_read > 0, "reads follow writes on adjacent edges");
            check(model.read_to_write == 0, "no write on the edge after a read");
        end else begin
            check(model.write_to_read > 0 && model.read_to_write > 0, "reads and writes on adjacent edges");
        end
        check(model.errors == 0, "no bus conflict or protocol error at the SRAM");
        check(model.partial_writes == 0 && model.undriven == 0, "every write has all four byte enables");

        // One Bin a cycle outruns the SRAM, so cap_hold rises, the store
        // drops Bins and reports its filling occasion lost once
        hold_seen    = 0;
        bins_dropped = 0;
        free_slots   = capture_status[5:0];
        open_occasion(8'd140, header_of(16'd310, 4'd6, 1'b1, 5'd16, 4'd2));
        send_bins(32'd31, 9'd0, 9'd32);
        wait_status(8'd140, recorded);
        check(recorded, "occasion recorded ahead of the overload");
        decide(8'd140, 1'b0, 1'b1, 4'd0);
        quiet;
        settle_status;
        check(hold_seen > 0 && bins_dropped > 0, "cap_hold rises and Bins are dropped above the drain rate");
        check(lost_seen[140] == 1 && fill_given[140] == 1, "one lost pulse for the occasion that lost Bins");
        check(capture_status[5:0] == free_slots, "slot of the lost occasion freed");

        // -------------------------------------------------------------------
        // Replay
        // -------------------------------------------------------------------
        check(replay_offer, "offer reaches the store");
        store_send({`CAP_REPLAY_GO, 8'd0, 12'd0, 31'd0, ~core.replay_offer_number});
        repeat (200) @(posedge core_clk);
        check(replay_words == 0, "replay go with another number is ignored");
        replay_random = 1'b1;
        @(posedge core_clk);
        run_replay(4 * 142);
        repeat (2000) @(posedge core_clk);
        check_replay(header_a, 32'd11);
        settle_status;
        check(!capture_status[10], "replay flag clears after the last word");
        host_command(`CAPTURE_RELEASE, 5'd0, 15'd0, 16'd0, 3'd1);
        settle_status;
        check(slots_kept == 32'h6, "slot 0 released");

        // an Offer behind the last words of a replay waits for the store
        replay_random = 1'b0;
        replay_words  = 0;
        replay_limit  = 32 * 142 - 2;
        host_command(`CAPTURE_REPLAY, 5'd2, 15'd0, 16'd0, 3'd1);
        wait_offer;
        run_replay(32 * 142 - 2);
        settle_status;
        check(!capture_status[10], "replay of slot 2 sent while the store holds its last words");
        host_command(`CAPTURE_REPLAY, 5'd2, 15'd0, 16'd0, 3'd1);
        repeat (400) @(posedge core_clk);
        check(replay_words == 32 * 142 - 2, "store holds the last two words of the replay");
        check(!replay_offer && rp_valid, "offer waits behind the replay words");
        replay_limit = 32'h7FFFFFFF;
        wait_offer;
        check(replay_words == 32 * 142, "every word of the first replay taken before the offer");
        replay_words = 0;
        run_replay(32 * 142);
        repeat (2000) @(posedge core_clk);
        check_replay(header_g, 32'd30);
        settle_status;
        check(!capture_status[10], "replay flag clears after the second replay");

        // -------------------------------------------------------------------
        // At least two free slots to record
        // -------------------------------------------------------------------
        kept_count = 2;
        for (i = 2; kept_count < 30; i = i + 1) begin
            open_occasion(i[7:0], header_of(i[15:0], 4'd6, 1'b1, 5'd1, 4'd1));
            wait_status(i[7:0], recorded);
            decide(i[7:0], 1'b1, 1'b1, 4'd0);
            kept_count = kept_count + 1;
        end
        quiet;
        settle_status;
        check(capture_status[5:0] == 6'd2, "two slots left free");
        open_occasion(8'd100, header_of(16'd1, 4'd6, 1'b1, 5'd1, 4'd1));
        wait_status(8'd100, recorded);
        check(recorded, "two free slots are enough to record");
        decide(8'd100, 1'b1, 1'b1, 4'd0);
        open_occasion(8'd101, header_of(16'd2, 4'd6, 1'b1, 5'd1, 4'd1));
        wait_status(8'd101, recorded);
        check(!recorded, "one free slot is not enough to record");
        quiet;
        settle_status;
        check(capture_status[5:0] == 6'd1 && slots_kept == 32'h7FFFFFFF, "31 slots kept");

        // one free slot takes a spare run, and the Open still finds too few
        writes_before = model.writes;
        send_spare(32'd70, 9'd0, 9'd1, 1'b1);
        open_occasion(8'd120, header_of(16'd20, 4'd6, 1'b1, 5'd2, 4'd1));
        send_bins(32'd70, 9'd1, 9'd2);
        wait_status(8'd120, recorded);
        quiet;
        check(!recorded && model.writes == writes_before + 139, "spare run in the last free slot, open not recorded");

        // -------------------------------------------------------------------
        // sram reset in mid-capture
        // -------------------------------------------------------------------
        host_command(`CAPTURE_RELEASE, 5'd5, 15'd0, 16'd0, 3'd1);
        host_command(`CAPTURE_RELEASE, 5'd6, 15'd0, 16'd0, 3'd1);
        open_occasion(8'd102, header_of(16'd3, 4'd6, 1'b1, 5'd4, 4'd1));
        wait_status(8'd102, recorded);
        check(recorded, "occasion recorded count_before the sram reset");
        fork
            send_bins(32'd40, 9'd0, 9'd4);
            begin
                repeat (300) @(posedge core_clk);
                @(posedge sram_clk_in);
                sram_reset_in <= 1'b1;
                repeat (16) @(posedge ctrl_clk);
                sram_reset_in <= 1'b0;
            end
        join
        open_occasion(8'd103, header_of(16'd4, 4'd6, 1'b1, 5'd1, 4'd1));
        @(posedge sram_clk_in);
        sram_reset_in <= 1'b1;
        repeat (16) @(posedge ctrl_clk);
        sram_reset_in <= 1'b0;
        wait_status(8'd103, recorded);
        check(!recorded, "open lost in an sram reset is answered as not recorded");
        // An Open offered during the reset is taken and answered here. The
        // next one is raised on the edge that clears the core's copy of the
        // reset, and must be taken in the first cycle that takes store
        // messages again.
        misses_before = order_misses;
        header_a      = header_of(16'd6, 4'd6, 1'b1, 5'd1, 4'd1);
        @(posedge sram_clk_in);
        sram_reset_in <= 1'b1;
        fork
            begin
                @(posedge core_clk);
                while (!core.sram_reset_seen)
                    @(posedge core_clk);
                repeat (4) @(posedge core_clk);
                cap_valid <= 1'b1;
                cap_data  <= {`CAP_OPEN, 8'd104, 12'd0, 2'd0, header_of(16'd5, 4'd6, 1'b1, 5'd1, 4'd1)};
                @(posedge core_clk);
                while (!cap_ready)
                    @(posedge core_clk);
                taken_in_reset = core.sram_reset_seen;
                cap_valid <= 1'b0;
            end
            begin
                repeat (16) @(posedge ctrl_clk);
                sram_reset_in <= 1'b0;
                @(posedge core_clk);
                while (cap_valid || core.sram_reset_seen && core.sram_reset_sync.sync_meta_q)
                    @(posedge core_clk);
                cap_valid    <= 1'b1;
                cap_data     <= {`CAP_OPEN, 8'd105, 12'd0, 2'd0, header_a};
                early_cycles = 0;
                @(posedge core_clk);
                while (!cap_ready) begin
                    if (message_ready && !core.answering)
                        early_cycles = early_cycles + 1;
                    @(posedge core_clk);
                end
                taken_first = message_ready && !core.answering && !core.sram_reset_seen && early_cycles == 0;
                cap_valid <= 1'b0;
            end
        join
        check(taken_in_reset, "open offered during the reset is taken during the reset");
        wait_status(8'd104, recorded);
        check(!recorded && order_misses == misses_before,
              "open offered during the reset is answered not recorded, in tag order");
        check(taken_first, "open waiting as the reset ends taken in the first cycle that takes store words");
        filling_tag   = 8'd105;
        fill_reported = 1'b0;
        wait_status(8'd105, recorded);
        check(recorded, "open taken in the first cycle after an sram reset is recorded");
        settle_status;
        check(slots_kept == 32'd0 && capture_status[5:0] == 6'd31, "sram reset frees every slot");
        check(capture_status[23:12] == 12'd0, "command count and result cleared by the sram reset");
        host_command(`CAPTURE_READOUT, 5'd3, 15'd0, 16'd4, 3'd2);
        send_bins(32'd41, 9'd0, 9'd1);
        decide(8'd105, 1'b1, 1'b1, 4'd0);
        quiet;
        settle_status;
        check(slots_kept == 32'h1, "capture works after the sram reset");
        check_slot(5'd0, header_a, 32'd41, 9'd1, 4'd0, 12'd0, 1'b1, 4'd0);

        // -------------------------------------------------------------------
        // Spare bins recorded by the next Open
        // -------------------------------------------------------------------
        spare_occasion(8'd110, header_of(16'd10, 4'd6, 1'b1, 5'd3, 4'd1), 32'd50, 9'd1, 9'd3, 5'd1);

        // the pending slot stays chosen when a lower slot frees
        header_b = header_of(16'd11, 4'd6, 1'b1, 5'd3, 4'd1);
        send_spare(32'd51, 9'd0, 9'd2, 1'b1);
        quiet;
        host_command(`CAPTURE_RELEASE, 5'd1, 15'd0, 16'd0, 3'd1);
        open_occasion(8'd111, header_b);
        send_bins(32'd51, 9'd2, 9'd3);
        wait_status(8'd111, recorded);
        decide(8'd111, 1'b1, 1'b1, 4'd0);
        quiet;
        settle_status;
        check(recorded && slots_kept == 32'h5, "open records into the pending slot, not the lowest free");
        check_slot(5'd2, header_b, 32'd51, 9'd3, 4'd0, 12'd0, 1'b1, 4'd0);

        // an abandoned run is overwritten by the occasion that opens
        header_c = header_of(16'd12, 4'd6, 1'b1, 5'd5, 4'd1);
        send_spare(32'd60, 9'd0, 9'd4, 1'b1);
        send_spare(32'd61, 9'd0, 9'd4, 1'b0);
        open_occasion(8'd112, header_c);
        send_bins(32'd61, 9'd4, 9'd5);
        wait_status(8'd112, recorded);
        decide(8'd112, 1'b1, 1'b1, 4'd0);
        quiet;
        settle_status;
        check(recorded && slots_kept == 32'h7, "open after an abandoned run is recorded in slot 1");
        check_slot(5'd1, header_c, 32'd61, 9'd5, 4'd0, 12'd0, 1'b1, 4'd0);

        // -------------------------------------------------------------------
        // eth reset during a readout
        // -------------------------------------------------------------------
        readout_expect(5'd0, 15'd0, 16'd3000);
        host_command(`CAPTURE_READOUT, 5'd0, 15'd0, 16'd3000, 3'd1);
        repeat (3000) @(posedge tx_clk);
        eth_reset_in <= 1'b1;
        repeat (16) @(posedge ctrl_clk);
        eth_reset_in <= 1'b0;
        settle_status;
        check(!capture_status[9], "eth reset ends the readout");
        frames_bad = 0;
        readout_expect(5'd0, 15'd100, 16'd700);
        host_command(`CAPTURE_READOUT, 5'd0, 15'd100, 16'd700, 3'd1);
        wait_readout;
        check(frames_bad == 0, "readout after an eth reset starts with a whole frame");

        // -------------------------------------------------------------------
        // Spare runs cut by an sram or a core reset
        // -------------------------------------------------------------------
        send_spare(32'd71, 9'd0, 9'd1, 1'b1);
        quiet;
        @(posedge sram_clk_in);
        sram_reset_in <= 1'b1;
        repeat (16) @(posedge ctrl_clk);
        sram_reset_in <= 1'b0;
        repeat (40) @(posedge core_clk);
        send_spare(32'd71, 9'd1, 9'd2, 1'b0);
        open_occasion(8'd113, header_of(16'd13, 4'd6, 1'b1, 5'd2, 4'd1));
        wait_status(8'd113, recorded);
        check(!recorded, "open after a spare run cut by an sram reset is not recorded");
        spare_occasion(8'd114, header_of(16'd14, 4'd6, 1'b1, 5'd2, 4'd1), 32'd72, 9'd1, 9'd2, 5'd0);

        send_spare(32'd80, 9'd0, 9'd1, 1'b1);
        quiet;
        core_reset_in <= 1'b1;
        repeat (20) @(posedge core_clk);
        core_reset_in <= 1'b0;
        repeat (20) @(posedge core_clk);
        spare_occasion(8'd0, header_of(16'd15, 4'd6, 1'b1, 5'd2, 4'd1), 32'd81, 9'd1, 9'd2, 5'd1);
        check(slots_kept == 32'h3, "spare run after a core reset recorded in slot 1");

        // -------------------------------------------------------------------
        // Open flagged mixed inside a spare run
        // -------------------------------------------------------------------
        header_c = header_of(16'd18, 4'd6, 1'b1, 5'd3, 4'd1);
        send_spare(32'd91, 9'd0, 9'd1, 1'b1);
        store_send({`CAP_OPEN, 8'd1, 1'b1, 11'd0, 2'd0, header_of(16'd19, 4'd6, 1'b1, 5'd3, 4'd1)});
        send_bins(32'd92, 9'd0, 9'd3);
        wait_status(8'd1, recorded);
        check(!recorded, "open flagged mixed is not recorded");
        send_spare(32'd91, 9'd1, 9'd2, 1'b0);
        keep_open(8'd2, header_c, 32'd91, 9'd2, 9'd3);
        quiet;
        settle_status;
        check(slots_kept == 32'h7, "spare run kept in slot 2");
        check_slot(5'd2, header_c, 32'd91, 9'd3, 4'd0, 12'd0, 1'b1, 4'd0);

        // -------------------------------------------------------------------
        // Spare run right behind a recorded Open
        // -------------------------------------------------------------------
        // The first spare Bin reaches the slot table in the cycle after the
        // Open, and must take the next free slot rather than the one just
        // recorded.
        header_a = header_of(16'd16, 4'd6, 1'b1, 5'd2, 4'd1);
        header_b = header_of(16'd17, 4'd6, 1'b1, 5'd2, 4'd1);
        open_occasion(8'd3, header_a);
        send_spare(32'd90, 9'd0, 9'd1, 1'b1);
        send_bins(32'd89, 9'd0, 9'd2);
        wait_status(8'd3, recorded);
        check(recorded, "occasion recorded ahead of a spare run");
        decide(8'd3, 1'b1, 1'b1, 4'd0);
        keep_open(8'd4, header_b, 32'd90, 9'd1, 9'd2);
        quiet;
        settle_status;
        check(slots_kept == 32'h1F, "spare run behind an Open takes slot 4");
        check_slot(5'd3, header_a, 32'd89, 9'd2, 4'd0, 12'd0, 1'b1, 4'd0);
        check_slot(5'd4, header_b, 32'd90, 9'd2, 4'd0, 12'd0, 1'b1, 4'd0);

        // -------------------------------------------------------------------
        // Profile bursts beside Bins at the link peak
        // -------------------------------------------------------------------
        // A small occasion gives a root every 208 cycles while the next
        // occasion's Bins arrive at 94 Mword/s. The queue fills and drops
        // the rest of the profiles, and the store's fill_lost pulse is laid
        // on the cycle of the profile loss.
        header_a   = header_of(16'd400, 4'd6, 1'b1, 5'd2, 4'd1);
        header_b   = header_of(16'd401, 4'd6, 1'b1, 5'd16, 4'd2);
        hold_seen  = 0;
        free_slots = capture_status[5:0];
        open_occasion(8'd130, header_a);
        send_bins(32'd200, 9'd0, 9'd2);
        wait_status(8'd130, recorded);
        check(recorded, "small occasion recorded");
        open_occasion(8'd131, header_b);
        wait_status(8'd131, recorded);
        check(recorded, "next occasion recorded");
        bins_dropped = 0;
        waits_before = store_waits;
        meet_tag     = 8'd131;
        meet_armed   = 1'b1;
        peak_rate    = 1'b1;
        root_gap     = 14;
        fork
            send_bins(32'd201, 9'd0, 9'd32);
            begin
                send_profiles(8'd130, 32'd200, 4'd8);
                send_report(8'd130, 32'd200, 12'd20);
                decide(8'd130, 1'b0, 1'b1, 4'd0);
            end
        join
        peak_rate = 1'b0;
        check(hold_seen == 0 && bins_dropped == 0 && store_waits == waits_before,
              "no hold, no Bin dropped and no store wait beside the profile bursts");
        check(meetings == 1 && lost_seen[130] == 1 && lost_seen[131] == 1,
              "profile loss and a fill_lost pulse in one cycle give one lost pulse each");
        quiet;
        check(prof_written[130] >= 192 && prof_written[130] < 8 * 192, "profiles of the small occasion dropped");

        // the next roots beside a report of another tag at the builder's pace
        msg_gap = 3;
        fork
            send_profiles(8'd131, 32'd201, 4'd8);
            begin
                repeat (400) @(posedge core_clk);
                send_report(8'd134, 32'd202, 12'd20);
                decide(8'd134, 1'b0, 1'b1, 4'd0);
            end
        join
        msg_gap = 0;
        send_report(8'd131, 32'd201, 12'd140);
        decide(8'd131, 1'b0, 1'b1, 4'd0);
        quiet;
        settle_status;
        root_gap = 7;
        check(prof_written[131] == 8 * 192, "profiles of an empty queue all reach the FIFO");
        check(lost_seen[131] == 1, "no lost pulse for profiles that found room");
        check(capture_status[5:0] == free_slots, "slots of both lost occasions freed");

        // a fill_lost pulse on its own
        lose_fill(8'd132);
        repeat (10) @(posedge core_clk);
        check(lost_seen[132] == 1, "fill_lost pulse reported as one lost pulse with its tag");

        // -------------------------------------------------------------------
        // Largest report beside profile bursts at the link peak
        // -------------------------------------------------------------------
        // Two small occasions give a root every 208 cycles while the next
        // occasion's Bins arrive at 94 Mword/s. The report of 128 entries
        // is chosen as the first root of the second one starts, when the
        // queue passes the room test, and meets that root's profiles in the
        // queue. The FIFO then falls to its queue reserve, after which the
        // queue drains at only 6 Mword/s.
        header_a     = header_of(16'd410, 4'd6, 1'b1, 5'd2, 4'd1);
        header_b     = header_of(16'd413, 4'd6, 1'b1, 5'd16, 4'd2);
        hold_seen    = 0;
        bins_dropped = 0;
        open_occasion(8'd135, header_a);
        send_bins(32'd210, 9'd0, 9'd2);
        wait_status(8'd135, recorded);
        check(recorded, "occasion of the largest report recorded");
        send_profiles(8'd135, 32'd210, 4'd1);
        open_occasion(8'd136, header_of(16'd411, 4'd6, 1'b1, 5'd2, 4'd1));
        wait_status(8'd136, recorded);
        open_occasion(8'd137, header_of(16'd412, 4'd6, 1'b1, 5'd2, 4'd1));
        wait_status(8'd137, recorded);
        open_occasion(8'd138, header_b);
        wait_status(8'd138, recorded);
        quiet;
        waits_before = builder_waits;
        full_before  = full_meets;
        report_sent  = 1'b0;
        peak_rate    = 1'b1;
        root_gap     = 14;
        msg_gap      = 3;
        fork
            send_bins(32'd213, 9'd0, 9'd32);
            begin
                send_profiles(8'd136, 32'd211, 4'd8);
                send_profiles(8'd137, 32'd212, 4'd8);
            end
            begin
                @(posedge core_clk);
                while (!(red_start && red_tag == 8'd137 && red_root == 3'd0))
                    @(posedge core_clk);
                fifo_low = 512;
                if (queue_room >= 10'd12 + 10'd256 + 10'd1 + 10'd4) begin
                    report_sent = 1'b1;
                    send_report(8'd135, 32'd210, 12'd268);
                    decide(8'd135, 1'b1, 1'b1, 4'd0);
                end else begin
                    decide(8'd135, 1'b0, 1'b1, 4'd0);
                end
            end
        join
        peak_rate = 1'b0;
        msg_gap   = 0;
        root_gap  = 7;
        check(report_sent, "largest report passes the room test as a root starts");
        check(fifo_low <= 128, "FIFO falls to its queue reserve during the largest report");
        check(builder_waits == waits_before && full_meets == full_before,
              "largest report never waits for the queue beside profile bursts");
        check(hold_seen == 0 && bins_dropped == 0, "no hold and no Bin dropped beside the largest report");
        check(lost_seen[135] == 0 && lost_seen[136] == 1 && lost_seen[137] == 1,
              "profiles of both small occasions lost, none of the report's");
        for (i = 136; i < 139; i = i + 1)
            decide(i[7:0], 1'b0, 1'b1, 4'd0);
        quiet;
        settle_status;
        check(prof_written[136] >= 192 && prof_written[136] < 8 * 192 && prof_written[137] < 8 * 192,
              "profiles of both small occasions dropped");
        check(slots_kept == 32'h3F && capture_status[5:0] == 6'd26, "largest report kept in slot 5");
        check_slot(5'd5, header_a, 32'd210, 9'd2, 4'd1, 12'd268, 1'b1, 4'd0);

        // -------------------------------------------------------------------
        // Long sram reset under store and builder traffic
        // -------------------------------------------------------------------
        // Forty Opens, spare Bins, four roots of profiles and a report all
        // arrive while the sram side is held in reset for 3,500 core
        // cycles. The tags so far are closed first, because the reset voids
        // their counts.
        close_all;
        writes_before = model.writes;
        misses_before = order_misses;
        waits_before  = builder_waits;
        full_before   = full_meets;
        stale_watch   = 1'b1;
        @(posedge sram_clk_in);
        sram_reset_in <= 1'b1;
        @(posedge core_clk);
        while (!core.sram_reset_seen)
            @(posedge core_clk);
        queue_low    = 512;
        builder_done = 1'b0;
        burst_on     = 1'b1;
        root_gap     = 14;
        fork
            send_profiles(8'd190, 32'd901, 4'd4);
            begin
                repeat (300) @(posedge core_clk);
                send_report(8'd191, 32'd902, 12'd300);
                decide(8'd191, 1'b1, 1'b1, 4'd0);
                builder_done = 1'b1;
            end
            begin
                @(posedge core_clk);
                while (burst_opens < BURST_OPENS || burst_cycle < BURST_CYCLES || burst_tail != burst_head)
                    @(posedge core_clk);
            end
            begin
                repeat (BURST_CYCLES + 200) @(posedge core_clk);
                taken_in_reset = core.sram_reset_seen && builder_done && burst_opens == BURST_OPENS &&
                                 burst_tail == burst_head;
                sram_reset_in <= 1'b0;
            end
        join
        burst_on = 1'b0;
        root_gap = 7;
        check(taken_in_reset, "every message of the long reset taken during the reset");
        @(posedge core_clk);
        while (core.sram_reset_seen)
            @(posedge core_clk);
        quiet;
        settle_status;
        check(burst_opens == BURST_OPENS && burst_overflows == 0 && burst_bins_lost == 0,
              "cap_ready lets every store message through a long sram reset");
        errors = 0;
        for (i = 150; i < 150 + BURST_OPENS; i = i + 1)
            if (!status_seen[i] || status_rec[i])
                errors = errors + 1;
        check(errors == 0, "every Open of the long reset answered not recorded");
        check(order_misses == misses_before, "Opens of the long reset answered one Status each, in order");
        check(builder_waits == waits_before && full_meets == full_before && queue_low >= 289 && lost_seen[190] == 0,
              "builder words and profiles taken during a long sram reset, queue never fills");
        check(stale_arrivals == 0 && model.writes == writes_before,
              "no message of the long reset reaches the sram side");

        check(store_waits == 0, "store words wait only for a pending entry, own words, an sram reset or the FIFO");
        check(store_breaches == 0, "store messages taken only above 16 free words");
        check(queue_breaches == 0, "queue words taken only above 128 free words");
        check(hold_errors == 0, "cap_hold set exactly below 64 free words");
        check(builder_waits == 0, "builder words wait only after a profile word or a full queue held the stage");
        check(full_meets == 0, "builder words never find the queue full");
        check(builder_errors == 0 && builder_queued == builder_taken,
              "every builder word taken enters the queue once, in order");
        check(order_misses == 0, "one Status for each Open, in the order of the Opens");
        close_all;
        check(prefix_errors == 0, "profiles of a tag reach the FIFO in order until the first dropped");
        check(room_errors == 0, "profiles dropped only below 289 free queue words, and then always");
        check(lost_errors == 0, "one lost pulse for each profile loss and each fill_lost pulse");
        check(order_errors == 0, "Decide after every Bin, profile and Report word of its tag");
        check(tags_dropped == 3, "profiles dropped for the three small occasions only");
        check(model.errors == 0, "no protocol error at the SRAM in the whole run");
        check(count_ahead == 0, "readout count never ahead of the FIFO head");
        check(offer_behind == 0, "no offer while a replay word waits for the store");
`ifdef SHARED_MODEL
        check(shared.errors == 0 && shared.writes == model.writes, "shared SRAM model agrees, no error");
`endif
        $display("%0d writes, %0d reads, %0d write-to-read and %0d read-to-write turns, %0d frames",
                 model.writes, model.reads, model.write_to_read, model.read_to_write, frames_good);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #6_000_000;
        $display("capture_tb: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
