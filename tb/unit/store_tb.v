// ===========================================================================
// store_tb.v : occasion_store unit testbench
// ===========================================================================
`timescale 1ns/1ps
`include "prach_defs.vh"

module store_tb;

    parameter E    = 7;
    parameter SEED = 1;

    localparam QD      = 16384;
    localparam TICK    = 125;
    localparam FMT_B4  = 4'd6;

    // -----------------------------------------------------------------------
    // Clock, reset and DUT
    // -----------------------------------------------------------------------
    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg              rst = 1'b1;
    reg              lw_valid = 1'b0;
    reg  [39:0]      lw_data = 40'd0;
    wire             lw_ready;
    reg              link_lost = 1'b0;
    reg  [203:0]     cfg = 204'd0;
    reg  [15:0]      time_us = 16'd0;
    reg  [E*12-1:0]  rd_addr = 0;
    reg  [E-1:0]     rd_buf = 0;
    wire [E*32-1:0]  rd_data;
    wire             occ_valid;
    wire             occ_buffer;
    wire [7:0]       occ_tag;
    wire [15:0]      occ_seq;
    wire [203:0]     occ_cfg;
    wire [15:0]      occ_time;
    reg              occ_take = 1'b0;
    reg              occ_release = 1'b0;
    reg              occ_release_buffer = 1'b0;
    wire             drop_valid;
    reg              drop_ready = 1'b1;
    wire [7:0]       drop_tag;
    wire [15:0]      drop_seq;
    wire [7:0]       drop_reason;
    wire [15:0]      drop_time;
    wire [13:0]      drop_hdr;
    wire             occ_replay;
    wire             drop_replay;
    wire             cap_valid;
    reg              cap_ready = 1'b1;
    wire [55:0]      cap_data;
    reg              cap_hold = 1'b0;
    wire             fill_lost;
    wire [7:0]       fill_lost_tag;
    reg              rp_valid = 1'b0;
    wire             rp_ready;
    reg  [39:0]      rp_data = 40'd0;
    reg              replay_offer = 1'b0;
    wire             replay_start;
    wire [31:0]      cnt_late;
    wire [31:0]      cnt_crc;
    wire [31:0]      cnt_overrun;
    wire [31:0]      cnt_header;

    occasion_store #(.E(E)) dut (
        .clk (clk), .rst (rst),
        .lw_valid (lw_valid), .lw_ready (lw_ready), .lw_data (lw_data),
        .link_lost (link_lost), .cfg (cfg), .time_us (time_us),
        .rd_addr (rd_addr), .rd_buf (rd_buf), .rd_data (rd_data),
        .occ_valid (occ_valid), .occ_buffer (occ_buffer), .occ_tag (occ_tag), .occ_replay (occ_replay),
        .occ_seq (occ_seq), .occ_cfg (occ_cfg), .occ_time (occ_time),
        .occ_take (occ_take), .occ_release (occ_release), .occ_release_buffer (occ_release_buffer),
        .drop_valid (drop_valid), .drop_ready (drop_ready), .drop_tag (drop_tag), .drop_replay (drop_replay),
        .drop_seq (drop_seq), .drop_reason (drop_reason), .drop_time (drop_time), .drop_hdr (drop_hdr),
        .cap_valid (cap_valid), .cap_ready (cap_ready), .cap_data (cap_data), .cap_hold (cap_hold),
        .fill_lost (fill_lost), .fill_lost_tag (fill_lost_tag),
        .rp_valid (rp_valid), .rp_ready (rp_ready), .rp_data (rp_data),
        .replay_offer (replay_offer), .replay_start (replay_start),
        .cnt_late (cnt_late), .cnt_crc (cnt_crc), .cnt_overrun (cnt_overrun), .cnt_header (cnt_header)
    );

    // -----------------------------------------------------------------------
    // Result bookkeeping
    // -----------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;

    task check;
        input       condition;
        input [8*72-1:0] message;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL  %0s  (t=%0t)", message, $time);
            end
        end
    endtask

    integer     n_drop;
    integer     n_hand;
    integer     outcome_count [0:255];
    reg  [7:0]  d_tag    [0:255];
    reg  [15:0] d_seq    [0:255];
    reg  [7:0]  d_reason [0:255];
    reg  [15:0] d_time   [0:255];
    reg  [13:0] d_hdr    [0:255];
    reg         d_replay [0:255];
    reg  [7:0]  h_tag    [0:255];
    reg  [15:0] h_seq    [0:255];
    reg  [203:0] h_cfg   [0:255];
    reg         h_replay [0:255];
    integer     h_errors [0:255];
    integer     order_errors;
    integer     i;

    // -----------------------------------------------------------------------
    // Time base, 1 us per TICK cycles, with jumps
    // -----------------------------------------------------------------------
    integer tick = 0;
    integer jump = 0;

    always @(posedge clk) begin
        tick = tick + 1;
        if (tick == TICK) begin
            tick = 0;
            time_us <= time_us + 1 + jump;
        end else
            time_us <= time_us + jump;
        jump = 0;
    end

    task advance_us;
        input integer us;
        begin
            @(negedge clk);
            jump = us;
            repeat (20) @(posedge clk);
        end
    endtask

    // -----------------------------------------------------------------------
    // Lane queues and word driver
    // -----------------------------------------------------------------------
    reg  [39:0] lane_mem [0:8*QD-1];
    integer     lane_head [0:7];
    integer     lane_tail [0:7];
    reg  [39:0] rp_mem [0:QD-1];
    integer     rp_head = 0;
    integer     rp_tail = 0;
    integer     gap_pct = 10;
    integer     lockstep = 0;
    integer     current_lane = 0;
    reg         flush = 1'b0;

    always @(posedge clk) begin : driver
        integer n, start, pick;
        if (flush) begin
            for (n = 0; n < 8; n = n + 1)
                lane_head[n] = lane_tail[n];
            lw_valid <= 1'b0;
        end else begin
            if (lw_valid && lw_ready)
                lane_head[current_lane] = lane_head[current_lane] + 1;
            if (!lw_valid || lw_ready) begin
                pick = -1;
                if (lockstep || ($urandom % 100) >= gap_pct) begin
                    start = lockstep ? current_lane + 1 : $urandom % 8;
                    for (n = 0; n < 8; n = n + 1)
                        if (pick < 0 && lane_head[(start + n) % 8] != lane_tail[(start + n) % 8])
                            pick = (start + n) % 8;
                end
                if (pick >= 0) begin
                    lw_valid     <= 1'b1;
                    lw_data      <= lane_mem[pick * QD + lane_head[pick] % QD];
                    current_lane = pick;
                end else
                    lw_valid <= 1'b0;
            end
        end
    end

    function [31:0] bin_value;
        input [15:0] seq;
        input [7:0]  p;
        input [7:0]  s;
        input [7:0]  k;
        bin_value = {k, p[3:0], s[3:0], seq};
    endfunction

    task put;
        input integer lane;
        input [2:0]   kind;
        input [31:0]  data;
        begin
            lane_mem[lane * QD + lane_tail[lane] % QD] = {kind, lane[2:0], 2'b00, data};
            lane_tail[lane] = lane_tail[lane] + 1;
        end
    endtask

    // ending: 0 END_OK, 1 END_BAD, 2 LOSS after 50 bins, 3 no end word
    task frame;
        input integer lane;
        input [15:0]  seq;
        input [3:0]   format;
        input         scs;
        input [7:0]   streams;
        input [7:0]   reps;
        input [7:0]   p;
        input [7:0]   s;
        input integer ending;
        input [31:0]  flip;
        integer k;
        begin
            put(lane, `LW_HDR0, {seq, format, 3'b000, scs, streams});
            put(lane, `LW_HDR1, {reps, p, s, 8'd0});
            for (k = 0; k < ((ending == 2) ? 50 : 139); k = k + 1)
                put(lane, `LW_BIN, bin_value(seq, p, s, k[7:0]) ^ flip);
            case (ending)
                0: put(lane, `LW_END_OK, 32'd0);
                1: put(lane, `LW_END_BAD, 32'd0);
                2: put(lane, `LW_LOSS, 32'd0);
                default: ;
            endcase
        end
    endtask

    // current configuration
    reg [4:0] cfg_s;
    reg [3:0] cfg_r;
    reg [3:0] cfg_format;
    reg       cfg_scs;

    task set_cfg;
        input [4:0] s;
        input [3:0] r;
        input [3:0] format;
        input       scs;
        input [7:0] root_seed;
        integer n;
        begin
            cfg_s = s; cfg_r = r; cfg_format = format; cfg_scs = scs;
            cfg = 204'd0;
            cfg[`CFG_S]      = s;
            cfg[`CFG_R]      = r;
            cfg[`CFG_FORMAT] = format;
            cfg[`CFG_SCS]    = scs;
            cfg[`CFG_NCS]    = 8'd13;
            cfg[`CFG_NROOTS] = 4'd8;
            for (n = 0; n < 8; n = n + 1) begin
                cfg[`CFG_ROOT_BASE + 8 * n +: 8] = root_seed + n;
                cfg[`CFG_INV_BASE + 8 * n +: 8]  = root_seed ^ n;
            end
        end
    endtask

    // bins first to last - 1 of a frame in the current configuration, the
    // headers before bin 0 and END_OK after bin 138
    task frame_part;
        input integer lane;
        input [15:0]  seq;
        input [7:0]   p;
        input [7:0]   s;
        input integer first;
        input integer last;
        integer k;
        begin
            if (first == 0) begin
                put(lane, `LW_HDR0, {seq, cfg_format, 3'b000, cfg_scs, 3'd0, cfg_s});
                put(lane, `LW_HDR1, {4'd0, cfg_r, p, s, 8'd0});
            end
            for (k = first; k < last; k = k + 1)
                put(lane, `LW_BIN, bin_value(seq, p, s, k[7:0]));
            if (last == 139)
                put(lane, `LW_END_OK, 32'd0);
        end
    endtask

    // bins first to last - 1 of a frame with its own S and R, the headers
    // before bin 0 and END_OK, or END_BAD when bad is set, after bin 138
    task frame_span;
        input integer lane;
        input [15:0]  seq;
        input [4:0]   streams;
        input [3:0]   reps;
        input [7:0]   p;
        input [7:0]   s;
        input integer first;
        input integer last;
        input         bad;
        integer k;
        begin
            if (first == 0) begin
                put(lane, `LW_HDR0, {seq, cfg_format, 3'b000, cfg_scs, 3'd0, streams});
                put(lane, `LW_HDR1, {4'd0, reps, p, s, 8'd0});
            end
            for (k = first; k < last; k = k + 1)
                put(lane, `LW_BIN, bin_value(seq, p, s, k[7:0]));
            if (last == 139)
                put(lane, bad ? `LW_END_BAD : `LW_END_OK, 32'd0);
        end
    endtask

    // Y = 31 begins vector 0 in the spare, then X = 30 opens there on vector 1
    task x_opens_across_y;
        begin
            frame_part(0, 16'd31, 8'd0, 8'd0, 0, 70);
            wait_drained;
            frame_part(1, 16'd30, 8'd0, 8'd1, 0, 139);
            wait_drained;
        end
    endtask

    // whole occasion in the current configuration; skip and bad select one vector
    task occasion;
        input [15:0]  seq;
        input integer skip;
        input integer bad;
        input integer reverse;
        integer p, s, pp;
        begin
            for (pp = 0; pp < cfg_r; pp = pp + 1)
                for (s = 0; s < cfg_s; s = s + 1) begin
                    p = reverse ? (cfg_r - 1 - pp) : pp;
                    if (p * cfg_s + s != skip)
                        frame(s % 8, seq, cfg_format, cfg_scs, cfg_s, cfg_r, p, s,
                              (p * cfg_s + s == bad) ? 1 : 0, 32'd0);
                end
        end
    endtask

    function lanes_empty;
        input dummy;
        integer n;
        begin
            lanes_empty = 1'b1;
            for (n = 0; n < 8; n = n + 1)
                if (lane_head[n] != lane_tail[n])
                    lanes_empty = 1'b0;
        end
    endfunction

    task wait_drained;
        begin
            while (!lanes_empty(0) || lw_valid || rp_head != rp_tail || rp_valid)
                @(posedge clk);
            repeat (20) @(posedge clk);
        end
    endtask

    // -----------------------------------------------------------------------
    // Drop event monitor
    // -----------------------------------------------------------------------
    integer drop_mode = 0;      // 0 always ready, 1 random, 2 held off

    always @(posedge clk) begin
        if (!rst && drop_valid && drop_ready) begin
            d_tag[n_drop]    = drop_tag;
            d_seq[n_drop]    = drop_seq;
            d_reason[n_drop] = drop_reason;
            d_time[n_drop]   = drop_time;
            d_hdr[n_drop]    = drop_hdr;
            d_replay[n_drop] = drop_replay;
            if (n_drop > 0 && drop_tag <= d_tag[n_drop - 1])
                order_errors = order_errors + 1;
            outcome_count[drop_tag] = outcome_count[drop_tag] + 1;
            n_drop = n_drop + 1;
        end
        drop_ready <= (drop_mode == 0) ? 1'b1 : (drop_mode == 1) ? $urandom % 2 : 1'b0;
    end

    // -----------------------------------------------------------------------
    // Processing model: take, read every bin back, release
    // -----------------------------------------------------------------------
    integer auto_release = 1;
    integer release_request = 0;
    integer proc_busy = 0;
    integer take_enable = 1;

    initial begin : processing
        integer j, k, g, slot, p, s, vectors, errors;
        reg [203:0] copy;
        reg [15:0]  seq;
        reg         buffer;
        forever begin
            @(posedge clk);
            if (!rst && occ_valid && take_enable) begin
                proc_busy = 1;
                copy   = occ_cfg;
                seq    = occ_seq;
                buffer = occ_buffer;
                h_tag[n_hand] = occ_tag;
                h_seq[n_hand] = occ_seq;
                h_cfg[n_hand] = occ_cfg;
                h_replay[n_hand] = occ_replay;
                outcome_count[occ_tag] = outcome_count[occ_tag] + 1;
                occ_take <= 1'b1;
                @(posedge clk);
                occ_take <= 1'b0;

                errors  = 0;
                vectors = copy[`CFG_S] * copy[`CFG_R];
                for (j = 0; j < vectors; j = j + 1) begin
                    g    = j % E;
                    slot = j / E;
                    p    = j / copy[`CFG_S];
                    s    = j % copy[`CFG_S];
                    for (k = 0; k < 142; k = k + 1) begin
                        @(posedge clk);
                        if (k >= 3 && rd_data[g * 32 +: 32] !== bin_value(seq, p, s, k - 3))
                            errors = errors + 1;
                        if (k < 139) begin
                            rd_buf[g]                <= buffer;
                            rd_addr[g * 12 +: 12]    <= slot * 139 + k;
                        end
                    end
                end
                h_errors[n_hand] = errors;
                n_hand = n_hand + 1;

                while (!auto_release && !release_request)
                    @(posedge clk);
                release_request = 0;
                repeat (5) @(posedge clk);
                occ_release        <= 1'b1;
                occ_release_buffer <= buffer;
                @(posedge clk);
                occ_release <= 1'b0;
                proc_busy = 0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Capture message monitor
    // -----------------------------------------------------------------------
    localparam CAP_WORDS = 65536;

    integer     cap_mode = 0;       // 0 always ready, 1 random, 2 held off
    integer     hold_mode = 0;      // 1 drives cap_hold at random, 2 holds it high
    integer     n_cap;
    reg  [55:0] cap_log [0:CAP_WORDS-1];
    integer     fifo_errors;

    always @(posedge clk) begin
        if (!rst && cap_valid && cap_ready) begin
            cap_log[n_cap % CAP_WORDS] = cap_data;
            n_cap = n_cap + 1;
        end
        cap_ready <= (cap_mode == 0) ? 1'b1 : (cap_mode == 1) ? $urandom % 2 : 1'b0;
        cap_hold  <= (hold_mode == 2) || (hold_mode == 1 && ($urandom % 8) < 3);
        if (!rst && dut.cap_count > 32)
            fifo_errors = fifo_errors + 1;
    end

    // -----------------------------------------------------------------------
    // Link words never wait for capture
    // -----------------------------------------------------------------------
    // A link word is refused only in the two cycles after link loss or a
    // reset, and when it decides a frame right after another deciding word.
    integer     link_errors;
    reg  [2:0]  link_quiet = 3'b111;
    reg         took_deciding = 1'b0;

    function deciding;
        input [2:0] kind;
        deciding = kind == `LW_HDR1 || kind == `LW_END_OK || kind == `LW_END_BAD || kind == `LW_LOSS;
    endfunction

    always @(posedge clk) begin
        link_quiet = {link_quiet[1:0], rst | link_lost};
        if (link_quiet == 3'b000 && lw_valid && lw_ready !== !(took_deciding && deciding(lw_data[`LW_TYPE])))
            link_errors = link_errors + 1;
        took_deciding = (lw_valid && lw_ready && deciding(lw_data[`LW_TYPE])) ||
                        (rp_valid && rp_ready && deciding(rp_data[`LW_TYPE]));
    end

    // -----------------------------------------------------------------------
    // Messages the store owes, sent or dropped
    // -----------------------------------------------------------------------
    // Every Open and Bin decided in stage 5 is logged with the hold state
    // the store sees, which is cap_hold and the FIFO count of the cycle
    // before, and every Open with whether it takes a buffer. scan_drops
    // then matches the log against the messages. The Flush leaves in the
    // cycle that the reset ends, so it is checked by scan_capture instead.
    localparam DUE_OPEN  = 2'd1;
    localparam DUE_BIN   = 2'd2;

    integer     n_due;
    reg  [43:0] due_log [0:CAP_WORDS-1];
    reg         hold_before  = 1'b0;
    reg         count_before = 1'b0;
    integer     n_fill_lost;
    integer     fill_lost_count [0:255];

    always @(posedge clk) begin
        if (!rst) begin
            if (dut.s4_open)
                due_log[n_due % CAP_WORDS] = {DUE_OPEN, dut.s4_healthy, 41'd0};
            else if (dut.bin_capture)
                due_log[n_due % CAP_WORDS] = {DUE_BIN, dut.bin_spare,
                                              hold_before || count_before || dut.cap_count >= 16,
                                              dut.s4_bin_index, dut.s4_data};
            if (dut.s4_open || dut.bin_capture)
                n_due = n_due + 1;
            if (fill_lost) begin
                fill_lost_count[fill_lost_tag] = fill_lost_count[fill_lost_tag] + 1;
                n_fill_lost = n_fill_lost + 1;
            end
        end
        hold_before  = cap_hold;
        count_before = dut.cap_count >= 16;
    end

    integer      drop_errors;
    integer      align_errors;
    integer      mixed_errors;
    integer      lost_errors;
    integer      n_spare_dropped;
    integer      n_fill_dropped;
    integer      fill_dropped [0:255];
    reg  [7:0]   open_tag     [0:255];

    // A Bin missing from the messages was dropped, and must have been
    // allowed to. Every Open must be there, a dropped spare Bin flags every
    // Open mixed up to one that takes a buffer, and each Open that lost a
    // Bin of its own occasion gives one fill_lost pulse with its tag.
    task scan_drops;
        integer    m, n, tag, opens, spare_owed;
        reg [43:0] due;
        reg [55:0] w;
        begin
            drop_errors     = (n_due > CAP_WORDS) ? 1 : 0;
            align_errors    = 0;
            mixed_errors    = 0;
            lost_errors     = 0;
            n_spare_dropped = 0;
            n_fill_dropped  = 0;
            opens           = 0;
            spare_owed      = 0;
            m               = 0;
            for (n = 0; n < n_due && n < CAP_WORDS; n = n + 1) begin
                due = due_log[n];
                while (m < n_cap && m < CAP_WORDS && cap_log[m][55:52] == 4'd5)
                    m = m + 1;
                w = (m < n_cap && m < CAP_WORDS) ? cap_log[m] : {4'hF, 52'd0};
                if (due[43:42] == DUE_BIN) begin
                    if (w[55:52] == 4'd1 && w[43] == due[41] && w[39:0] == due[39:0]) begin
                        m = m + 1;
                    end else begin
                        if (!due[40])
                            drop_errors = drop_errors + 1;
                        if (due[41]) begin
                            n_spare_dropped = n_spare_dropped + 1;
                            spare_owed      = 1;
                        end else begin
                            n_fill_dropped = n_fill_dropped + 1;
                            if (opens == 0)
                                align_errors = align_errors + 1;
                            else
                                fill_dropped[opens - 1] = fill_dropped[opens - 1] + 1;
                        end
                    end
                end else if (w[55:52] != 4'd0) begin
                    align_errors = align_errors + 1;
                end else begin
                    if (spare_owed && !w[43])
                        mixed_errors = mixed_errors + 1;
                    if (due[41])
                        spare_owed = 0;
                    open_tag[opens]     = w[51:44];
                    fill_dropped[opens] = 0;
                    opens = opens + 1;
                    m = m + 1;
                end
            end
            while (m < n_cap && m < CAP_WORDS && cap_log[m][55:52] == 4'd5)
                m = m + 1;
            if (m != n_cap)
                align_errors = align_errors + 1;

            n = 0;
            for (m = 0; m < opens; m = m + 1) begin
                tag = open_tag[m];
                if (fill_lost_count[tag] != (fill_dropped[m] != 0))
                    lost_errors = lost_errors + 1;
                n = n + fill_lost_count[tag];
            end
            if (n != n_fill_lost)
                lost_errors = lost_errors + 1;
        end
    endtask

    // per Open: tag, slot header, vectors with all 139 Bins and with some
    integer      n_open;
    integer      n_flush;
    integer      cap_errors;
    reg          flush_first;
    reg  [7:0]   o_tag     [0:255];
    reg  [31:0]  o_header  [0:255];
    reg          o_mixed   [0:255];
    integer      o_full    [0:255];
    integer      o_partial [0:255];
    reg  [138:0] bin_seen  [0:191];
    reg  [138:0] fill_seen [0:191];

    // spare Bins wait for the Open of their occasion
    integer      n_pending;
    integer      n_spare;
    integer      n_spare_used;
    integer      n_carried;
    reg  [55:0]  pending_bin [0:CAP_WORDS-1];
    reg  [15:0]  last_number [0:191];
    integer      last_k      [0:191];

    // -----------------------------------------------------------------------
    // Slot model of the capture unit
    // -----------------------------------------------------------------------
    // Spare Bins go to the pending slot, which the next Open records into,
    // and the other Bins to the slot of the last recorded Open. A new
    // pending slot starts with unknown words. When the next Open arrives,
    // the slot of an occasion that was handed over and lost none of its
    // Bins must hold every bin of its S R vectors at its own offset.
    localparam SLOT_BINS = 192 * 139;

    reg  [32:0]  pending_slot   [0:SLOT_BINS-1];
    reg  [32:0]  recording_slot [0:SLOT_BINS-1];
    reg          pending_valid;
    reg          pending_lost;
    integer      recording;
    integer      slots_checked;
    integer      slot_errors;

    task clear_pending;
        integer n;
        for (n = 0; n < SLOT_BINS; n = n + 1)
            pending_slot[n] = 33'd0;
    endtask

    task finish_slot;
        integer n, j, k, p, s, streams, vectors, complete;
        begin
            complete = 0;
            if (recording >= 0 && fill_lost_count[o_tag[recording]] == 0)
                for (n = 0; n < n_hand; n = n + 1)
                    if (!h_replay[n] && h_tag[n] == o_tag[recording])
                        complete = 1;
            if (complete) begin
                slots_checked = slots_checked + 1;
                streams = o_header[recording][25:21];
                vectors = streams * o_header[recording][29:26];
                for (j = 0; j < vectors; j = j + 1) begin
                    p = j / streams;
                    s = j % streams;
                    for (k = 0; k < 139; k = k + 1)
                        if (recording_slot[j * 139 + k] !==
                            {1'b1, bin_value(o_header[recording][15:0], p, s, k)})
                            slot_errors = slot_errors + 1;
                end
            end
            recording = -1;
        end
    endtask

    task tally;
        input integer index;
        integer j;
        begin
            o_full[index]    = 0;
            o_partial[index] = 0;
            for (j = 0; j < 192; j = j + 1)
                if (&bin_seen[j])
                    o_full[index] = o_full[index] + 1;
                else if (|bin_seen[j])
                    o_partial[index] = o_partial[index] + 1;
        end
    endtask

    // Spare Bins of the occasion that opens next join its vectors at the
    // Open, a spare Bin may be written again, and the first spare Bin after
    // an Open or Flush carries bit 42.
    task scan_capture;
        integer m, n, j, k, p, s, streams, current;
        reg [55:0] w;
        reg        spare_run;
        begin
            n_open       = 0;
            n_flush      = 0;
            n_pending    = 0;
            n_spare      = 0;
            n_spare_used = 0;
            n_carried    = 0;
            spare_run    = 1'b0;
            cap_errors   = (n_cap > CAP_WORDS) ? 1 : 0;
            current      = -1;
            flush_first  = n_cap > 0 && cap_log[0][55:52] == 4'd5;
            for (j = 0; j < 192; j = j + 1) begin
                bin_seen[j]    = 139'd0;
                fill_seen[j]   = 139'd0;
                last_number[j] = 16'd0;
                last_k[j]      = -2;
            end
            pending_valid = 1'b0;
            pending_lost  = 1'b0;
            recording     = -1;
            slots_checked = 0;
            slot_errors   = 0;
            clear_pending;
            for (m = 0; m < n_cap && m < CAP_WORDS; m = m + 1) begin
                w = cap_log[m];
                case (w[55:52])
                    4'd5: begin
                        n_flush   = n_flush + 1;
                        n_pending = 0;
                        spare_run = 1'b0;
                        finish_slot;
                        pending_valid = 1'b0;
                        pending_lost  = 1'b0;
                    end
                    4'd0: begin
                        if (current >= 0)
                            tally(current);
                        finish_slot;
                        o_mixed[n_open] = w[43];
                        if (!pending_lost && !w[43]) begin
                            recording = n_open;
                            for (n = 0; n < SLOT_BINS; n = n + 1)
                                recording_slot[n] = pending_valid ? pending_slot[n] : 33'd0;
                        end
                        if (!w[43]) begin
                            if (pending_valid)
                                clear_pending;
                            pending_valid = 1'b0;
                            pending_lost  = 1'b0;
                        end
                        current = n_open;
                        o_tag[n_open]    = w[51:44];
                        o_header[n_open] = w[31:0];
                        n_open = n_open + 1;
                        if (w[42:32] != 11'd0)
                            cap_errors = cap_errors + 1;
                        for (j = 0; j < 192; j = j + 1) begin
                            bin_seen[j]  = 139'd0;
                            fill_seen[j] = 139'd0;
                        end
                        streams = w[25:21];
                        for (n = 0; n < (w[43] ? 0 : n_pending); n = n + 1) begin
                            j = pending_bin[n][51:44];
                            k = pending_bin[n][39:32];
                            p = pending_bin[n][23:20];
                            s = pending_bin[n][19:16];
                            if (pending_bin[n][15:0] == w[15:0]) begin
                                if (j != p * streams + s)
                                    cap_errors = cap_errors + 1;
                                bin_seen[j][k] = 1'b1;
                                n_spare_used = n_spare_used + 1;
                            end
                        end
                        if (!w[43]) begin
                            n_pending = 0;
                            spare_run = 1'b0;
                        end
                    end
                    4'd1: begin
                        j       = w[51:44];
                        k       = w[39:32];
                        p       = w[23:20];
                        s       = w[19:16];
                        streams = (current >= 0) ? o_header[current][25:21] : 0;
                        if (w[43]) begin
                            n_spare = n_spare + 1;
                            if (w[42] == spare_run || w[41:40] != 2'd0 || w[31:24] != k || j > 191 || k > 138)
                                cap_errors = cap_errors + 1;
                            else begin
                                pending_bin[n_pending] = w;
                                n_pending = n_pending + 1;
                            end
                            spare_run = 1'b1;
                            if (w[42]) begin
                                if (pending_valid)
                                    clear_pending;
                                pending_valid = 1'b1;
                                pending_lost  = 1'b0;
                            end else if (!pending_valid)
                                pending_lost = 1'b1;
                            if (pending_valid && j < 192 && k < 139)
                                pending_slot[j * 139 + k] = {1'b1, w[31:0]};
                        end else if (current >= 0 && w[43:40] == 4'd0 && w[15:0] != o_header[current][15:0] &&
                                     w[31:24] == k && j < 192 && last_number[j] == w[15:0] && last_k[j] == k - 1)
                            // rest of a frame that began before the Open, in the buffer now filling
                            n_carried = n_carried + 1;
                        else if (current < 0 || w[43:40] != 4'd0 || w[15:0] != o_header[current][15:0] ||
                                 w[31:24] != k || j != p * streams + s || j > 191 || k > 138 ||
                                 fill_seen[j][k])
                            cap_errors = cap_errors + 1;
                        else begin
                            bin_seen[j][k]  = 1'b1;
                            fill_seen[j][k] = 1'b1;
                        end
                        if (!w[43] && recording >= 0 && j < 192 && k < 139)
                            recording_slot[j * 139 + k] = {1'b1, w[31:0]};
                        if (j < 192) begin
                            last_number[j] = w[15:0];
                            last_k[j]      = k;
                        end
                    end
                    default:
                        cap_errors = cap_errors + 1;
                endcase
            end
            if (current >= 0)
                tally(current);
            finish_slot;
        end
    endtask

    // -----------------------------------------------------------------------
    // Replay source: offer, start and frames on the replay port
    // -----------------------------------------------------------------------
    integer     rp_gap_pct = 10;
    integer     rp_words = 0;
    integer     n_start = 0;
    integer     stream_last = -1;
    integer     after_last = 0;
    integer     read_errors;
    reg         stream_open = 1'b0;

    always @(posedge clk) begin : replay_driver
        if (rst)
            rp_valid <= 1'b0;
        else begin
            if (rp_valid && rp_ready) begin
                rp_head  = rp_head + 1;
                rp_words = rp_words + 1;
            end
            if (!rp_valid || rp_ready) begin
                if (rp_head != rp_tail && ($urandom % 100) >= rp_gap_pct) begin
                    rp_valid <= 1'b1;
                    rp_data  <= rp_mem[rp_head % QD];
                end else
                    rp_valid <= 1'b0;
            end
        end
    end

    // the offer falls once accepted, and the port is read only inside a replay
    always @(posedge clk)
        if (!rst) begin
            if (replay_start) begin
                replay_offer <= 1'b0;
                n_start      = n_start + 1;
                stream_open  = 1'b1;
                after_last   = 0;
            end
            if (stream_open && stream_last >= 0 && rp_head > stream_last) begin
                after_last = after_last + 1;
                if (after_last > 3)
                    stream_open = 1'b0;
            end
            if (rp_ready && !stream_open)
                read_errors = read_errors + 1;
        end

    task put_replay;
        input [2:0]  kind;
        input [31:0] data;
        begin
            rp_mem[rp_tail % QD] = {kind, 3'd0, 2'b00, data};
            rp_tail = rp_tail + 1;
        end
    endtask

    // vectors first to last of a slot in the current configuration
    task replay_frames;
        input [15:0]  seq;
        input integer first;
        input integer last;
        integer j, p, s, k;
        begin
            for (j = first; j <= last; j = j + 1) begin
                p = j / cfg_s;
                s = j % cfg_s;
                put_replay(`LW_HDR0, {seq, cfg_format, 3'b000, cfg_scs, 3'd0, cfg_s});
                put_replay(`LW_HDR1, {4'd0, cfg_r, p[7:0], s[7:0], 8'd0});
                for (k = 0; k < 139; k = k + 1)
                    put_replay(`LW_BIN, bin_value(seq, p[7:0], s[7:0], k[7:0]));
                put_replay(`LW_END_OK, 32'd0);
            end
            if (last == cfg_s * cfg_r - 1)
                stream_last = rp_tail - 1;
        end
    endtask

    task offer_replay_async;
        begin
            @(negedge clk);
            replay_offer = 1'b1;
        end
    endtask

    task offer_replay;
        integer before;
        begin
            before = n_start;
            @(negedge clk);
            replay_offer = 1'b1;
            while (n_start == before)
                @(posedge clk);
        end
    endtask

    // -----------------------------------------------------------------------
    // Assertions on store internals
    // -----------------------------------------------------------------------
    // The spare buffer is never a buffer in use, and no group write reaches a
    // buffer between its take and its release.
    integer spare_errors;
    integer write_errors;
    reg     taken0 = 1'b0;
    reg     taken1 = 1'b0;

    always @(posedge clk)
        if (rst) begin
            taken0 = 1'b0;
            taken1 = 1'b0;
        end else begin
            if (dut.spare_ok && !dut.buffer_free[dut.spare_now])
                spare_errors = spare_errors + 1;
            if (occ_release)
                if (occ_release_buffer) taken1 = 1'b0; else taken0 = 1'b0;
            if (occ_take)
                if (occ_buffer) taken1 = 1'b1; else taken0 = 1'b1;
        end

    localparam BUFFER_WORDS = 512 * ((139 * ((192 + E - 1) / E) + 511) / 512);

    genvar gw;
    generate
        for (gw = 0; gw < E; gw = gw + 1) begin : write_watch
            always @(posedge clk)
                if (!rst && dut.group[gw].store_group.write_en &&
                    ((dut.group[gw].store_group.write_word >= BUFFER_WORDS) ?
                     (taken1 | (occ_take & occ_buffer)) : (taken0 | (occ_take & ~occ_buffer))))
                    write_errors = write_errors + 1;
        end
    endgenerate

    // An offered occasion keeps every field until it is taken, because the
    // dispatcher reads them in the cycles after occ_valid.
    integer      offer_errors;
    reg          offered = 1'b0;
    reg  [253:0] offer_fields;

    wire [253:0] occ_fields = {occ_buffer, occ_tag, occ_replay, occ_seq, occ_cfg, occ_time};

    always @(posedge clk)
        if (rst)
            offered = 1'b0;
        else begin
            if (offered && (!occ_valid || occ_fields !== offer_fields))
                offer_errors = offer_errors + 1;
            offered      = occ_valid && !occ_take;
            offer_fields = occ_fields;
        end

    task wait_idle;
        begin
            wait_drained;
            while (proc_busy || occ_valid || (drop_valid && drop_mode != 2))
                @(posedge clk);
            repeat (20) @(posedge clk);
        end
    endtask

    // -----------------------------------------------------------------------
    // Scenario helpers
    // -----------------------------------------------------------------------
    task start_case;
        input [8*40-1:0] name;
        integer n;
        begin
            $display("case  %0s", name);
            rst = 1'b1;
            link_lost = 1'b0;
            drop_mode = 0;
            auto_release = 1;
            release_request = 0;
            gap_pct = 10;
            lockstep = 0;
            flush = 1'b1;
            repeat (3) @(posedge clk);
            flush = 1'b0;
            for (n = 0; n < 8; n = n + 1) begin
                lane_head[n] = 0;
                lane_tail[n] = 0;
            end
            for (n = 0; n < 256; n = n + 1)
                outcome_count[n] = 0;
            n_drop = 0;
            n_hand = 0;
            order_errors = 0;
            cap_mode = 0;
            hold_mode = 0;
            n_cap = 0;
            n_due = 0;
            n_fill_lost = 0;
            for (n = 0; n < 256; n = n + 1)
                fill_lost_count[n] = 0;
            link_errors = 0;
            fifo_errors = 0;
            take_enable = 1;
            replay_offer = 1'b0;
            rp_head = 0;
            rp_tail = 0;
            rp_gap_pct = 10;
            rp_words = 0;
            n_start = 0;
            stream_last = -1;
            stream_open = 1'b0;
            read_errors = 0;
            spare_errors = 0;
            write_errors = 0;
            offer_errors = 0;
            repeat (5) @(posedge clk);
            rst = 1'b0;
            repeat (5) @(posedge clk);
        end
    endtask

    // link loss 300 cycles into a filling occasion, lanes flushed
    task cut_link;
        begin
            while (!dut.fill_valid)
                @(posedge clk);
            repeat (300) @(posedge clk);
            link_lost <= 1'b1;
            flush = 1'b1;
            repeat (40) @(posedge clk);
            flush = 1'b0;
            link_lost <= 1'b0;
            repeat (10) @(posedge clk);
        end
    endtask

    task expect_hand;
        input integer index;
        input [15:0]  seq;
        input [7:0]   tag;
        begin
            check(n_hand > index && h_seq[index] == seq && h_tag[index] == tag, "hand-over number and tag");
            check(n_hand > index && h_errors[index] == 0, "bins read back through the group ports");
        end
    endtask

    task expect_drop;
        input integer index;
        input [15:0]  seq;
        input [7:0]   tag;
        input [7:0]   reason;
        begin
            check(n_drop > index && d_seq[index] == seq && d_tag[index] == tag && d_reason[index] == reason,
                  "drop event number, tag and reason");
        end
    endtask

    task expect_totals;
        input integer hands;
        input integer drops;
        integer n, bad;
        begin
            check(n_hand == hands, "number of hand-overs");
            check(n_drop == drops, "number of drop events");
            bad = 0;
            for (n = 0; n < 256; n = n + 1)
                if ((n < hands + drops) ? (outcome_count[n] != 1) : (outcome_count[n] != 0))
                    bad = bad + 1;
            check(bad == 0, "exactly one outcome per tag");
            check(order_errors == 0, "drop events in tag order");
            check(spare_errors == 0, "spare buffer never a buffer in use");
            check(write_errors == 0, "no group write into a taken buffer");
            check(offer_errors == 0, "offered occasion unchanged until taken");
            check(read_errors == 0, "replay port read only inside a replay");
            check(fifo_errors == 0, "capture FIFO within its depth");
            check(link_errors == 0, "link words held only for link loss and the deciding-word rule");
        end
    endtask

    // Once Bins are dropped, vectors in part count only for an Open that is
    // not mixed and whose occasion lost none of its Bins
    task expect_capture;
        input integer opens;
        input integer cuts;
        integer n, partial;
        begin
            scan_drops;
            scan_capture;
            partial = 0;
            for (n = 0; n < n_open; n = n + 1)
                if (n_spare_dropped + n_fill_dropped == 0 || (!o_mixed[n] && fill_lost_count[o_tag[n]] == 0))
                    partial = partial + o_partial[n];
            check(flush_first && n_flush == 1, "Flush first after the reset");
            check(n_open == opens, "number of Open messages");
            check(cap_errors == 0, "every Bin matches its vector, bin and open occasion");
            check(cuts || partial == 0, "Bins only of whole frames");
            check(slot_errors == 0, "every bin of a complete occasion in its slot at its offset");
            check(drop_errors == 0, "Bin dropped only on the hold copy or 16 messages in the FIFO");
            check(align_errors == 0, "Opens never dropped, messages in order");
            check(mixed_errors == 0, "Opens after a dropped spare Bin flagged mixed until one takes a buffer");
            check(lost_errors == 0, "one fill_lost pulse for each occasion that lost a Bin");
        end
    endtask

    // full: vectors with all 139 Bins, -1 when timing decides it
    task expect_open;
        input integer index;
        input [7:0]   tag;
        input [15:0]  seq;
        input integer full;
        begin
            check(n_open > index && o_tag[index] == tag &&
                  o_header[index] == {2'b00, cfg_r, cfg_s, cfg_scs, cfg_format, seq}, "Open tag and slot header");
            if (full >= 0)
                check(n_open > index && o_full[index] == full, "one Bin per bin word of the occasion");
        end
    endtask

    // two occasions at the link rate, the second in reverse order
    task two_occasions;
        input [15:0] seq;
        begin
            gap_pct = 0;
            occasion(seq, -1, -1, 0);
            wait_idle;
            occasion(seq + 16'd1, -1, -1, 1);
            wait_idle;
            expect_hand(0, seq, 8'd0);
            expect_hand(1, seq + 16'd1, 8'd1);
            expect_totals(2, 0);
            expect_counters(0, 0, 0, 0);
            expect_capture(2, 0);
            expect_open(0, 8'd0, seq, -1);
            expect_open(1, 8'd1, seq + 16'd1, -1);
        end
    endtask

    // Z = 41 begins vector 0 in the spare with its first 30 Bins dropped
    task z_begins_dropped;
        begin
            hold_mode = 2;
            frame_part(0, 16'd41, 8'd0, 8'd0, 0, 30);
            wait_drained;
            hold_mode = 0;
            repeat (5) @(posedge clk);
            frame_part(0, 16'd41, 8'd0, 8'd0, 30, 70);
            wait_drained;
        end
    endtask

    // Z ends its first frame after X = 40 was dropped with reason 4. The
    // mark of the dropped spare Bins must outlast the Open of X, because
    // the pending slot lacks the first 30 bins of Z.
    task z_opens_after_mismatch;
        begin
            frame_part(0, 16'd41, 8'd0, 8'd0, 70, 139);
            wait_drained;
            occasion(16'd41, 0, -1, 0);
            wait_idle;
            expect_drop(0, 16'd40, 8'd0, `DROP_HEADER);
            expect_hand(0, 16'd41, 8'd1);
            expect_totals(1, 1);
            expect_counters(0, 0, 0, 1);
            expect_capture(2, 0);
            expect_open(1, 8'd1, 16'd41, 7);
            check(n_spare_dropped == 30 && n_fill_dropped == 0 && n_fill_lost == 0,
                  "first 30 Bins of Z dropped as spare");
            check(n_open == 2 && o_mixed[0] && o_mixed[1], "Opens of X and Z flagged mixed");
        end
    endtask

    task expect_counters;
        input integer late;
        input integer crc;
        input integer overrun;
        input integer header;
        begin
            check(cnt_late == late,       "late frame counter");
            check(cnt_crc == crc,         "CRC error counter");
            check(cnt_overrun == overrun, "overrun counter");
            check(cnt_header == header,   "header mismatch counter");
        end
    endtask

    // -----------------------------------------------------------------------
    // Scenarios
    // -----------------------------------------------------------------------
    reg [15:0]  open_time;
    reg [203:0] old_cfg;
    integer     n;

    initial begin
        // complete occasions back to back
        start_case("back to back");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd10);
        occasion(16'd10, -1, -1, 0);
        wait_drained;
        occasion(16'd11, -1, -1, 0);
        wait_drained;
        occasion(16'd12, -1, -1, 0);
        wait_idle;
        expect_hand(0, 16'd10, 8'd0);
        expect_hand(1, 16'd11, 8'd1);
        expect_hand(2, 16'd12, 8'd2);
        check(h_cfg[2] == cfg, "configuration copy handed over");
        expect_totals(3, 0);
        expect_counters(0, 0, 0, 0);

        // single-vector and full-size occasions
        start_case("one vector and 16 x 12");
        set_cfg(5'd1, 4'd1, 4'd0, 1'b1, 8'd20);
        occasion(16'd5, -1, -1, 0);
        wait_idle;
        set_cfg(5'd16, 4'd12, FMT_B4, 1'b1, 8'd30);
        gap_pct = 0;
        occasion(16'd6, -1, -1, 0);
        wait_idle;
        expect_hand(0, 16'd5, 8'd0);
        expect_hand(1, 16'd6, 8'd1);
        expect_totals(2, 0);
        expect_counters(0, 0, 0, 0);

        // frames of one lane in reverse repetition order, lanes interleaved
        start_case("out-of-order lanes");
        set_cfg(5'd12, 4'd4, FMT_B4, 1'b1, 8'd40);
        gap_pct = 40;
        occasion(16'd15, -1, -1, 1);
        wait_idle;
        expect_hand(0, 16'd15, 8'd0);
        expect_totals(1, 0);

        // last frame fails its CRC, then silence
        start_case("bad CRC on the last frame");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd50);
        occasion(16'd20, 7, -1, 0);
        wait_drained;
        frame(3, 16'd20, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd1, 8'd3, 1, 32'd0);
        wait_idle;
        advance_us(3000);
        repeat (50) @(posedge clk);
        expect_drop(0, 16'd20, 8'd0, `DROP_CRC);
        check(n_drop == 1, "no second drop after silence");
        check(d_hdr[0] == {FMT_B4, 1'b1, 5'd4, 4'd2}, "drop header from the occasion copy");
        occasion(16'd21, -1, -1, 0);
        wait_idle;
        expect_hand(0, 16'd21, 8'd1);
        expect_totals(1, 1);
        expect_counters(0, 1, 0, 0);

        // an end word on a lane with no open frame is ignored
        start_case("end without a frame");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd52);
        occasion(16'd30, 7, -1, 0);
        wait_drained;
        put(3, `LW_END_BAD, 32'd0);
        put(3, `LW_END_OK, 32'd0);
        wait_drained;
        check(n_drop == 0, "stray end words drop nothing");
        frame(3, 16'd30, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd1, 8'd3, 0, 32'd0);
        wait_idle;
        expect_hand(0, 16'd30, 8'd0);
        expect_totals(1, 0);
        expect_counters(0, 0, 0, 0);

        // a newer occasion arrives before completion
        start_case("newer occasion");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd60);
        occasion(16'd30, 5, -1, 0);
        wait_drained;
        occasion(16'd31, -1, -1, 0);
        wait_idle;
        expect_drop(0, 16'd30, 8'd0, `DROP_NEWER);
        expect_hand(0, 16'd31, 8'd1);
        expect_totals(1, 1);
        expect_counters(0, 0, 0, 0);

        // timeout one slot after the open, at both spacings
        start_case("timeout");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd70);
        occasion(16'd40, 5, -1, 0);
        wait_drained;
        open_time = dut.bank_time[dut.fill_bank];
        advance_us(497 - (time_us - open_time));
        check(n_drop == 0, "no timeout before 500 us");
        for (n = 0; n < 6 && n_drop == 0; n = n + 1)
            advance_us(1);
        expect_drop(0, 16'd40, 8'd0, `DROP_TIMEOUT);
        check(n_drop == 1 && d_time[0] - open_time >= 500 && d_time[0] - open_time <= 501, "timeout at 500 us");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b0, 8'd70);
        occasion(16'd41, 5, -1, 0);
        wait_drained;
        open_time = dut.bank_time[dut.fill_bank];
        advance_us(997 - (time_us - open_time));
        check(n_drop == 1, "no timeout before 1000 us");
        for (n = 0; n < 6 && n_drop == 1; n = n + 1)
            advance_us(1);
        expect_drop(1, 16'd41, 8'd1, `DROP_TIMEOUT);
        check(n_drop == 2 && d_time[1] - open_time >= 1000 && d_time[1] - open_time <= 1001, "timeout at 1000 us");
        expect_totals(0, 2);

        // late frames after a completion and after a drop
        start_case("late frames");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd80);
        occasion(16'd50, -1, -1, 0);
        wait_idle;
        frame(0, 16'd50, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd0, 0, 32'd0);
        wait_idle;
        occasion(16'd51, 1, -1, 0);
        wait_drained;
        advance_us(600);
        repeat (20) @(posedge clk);
        frame(1, 16'd51, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd1, 0, 32'd0);
        frame(2, 16'd49, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd2, 0, 32'd0);
        wait_idle;
        occasion(16'd52, -1, -1, 0);
        wait_idle;
        expect_hand(0, 16'd50, 8'd0);
        expect_drop(0, 16'd51, 8'd1, `DROP_TIMEOUT);
        expect_hand(1, 16'd52, 8'd2);
        expect_totals(2, 1);
        expect_counters(3, 0, 0, 0);

        // link loss mid-occasion, restart numbering from 0
        start_case("link loss and restart");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd90);
        occasion(16'd60, -1, -1, 0);
        wait_idle;
        occasion(16'd61, -1, -1, 0);
        cut_link;
        occasion(16'd0, -1, -1, 0);
        wait_drained;
        occasion(16'd1, -1, -1, 0);
        wait_idle;
        expect_hand(0, 16'd60, 8'd0);
        expect_drop(0, 16'd61, 8'd1, `DROP_LINK);
        expect_hand(1, 16'd0, 8'd2);
        expect_hand(2, 16'd1, 8'd3);
        expect_totals(3, 1);
        expect_counters(0, 0, 0, 0);

        // restart at the number of the occasion cut by link loss
        start_case("ce1_restart");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd92);
        occasion(16'd0, -1, -1, 0);
        cut_link;
        occasion(16'd0, -1, -1, 0);
        wait_idle;
        expect_drop(0, 16'd0, 8'd0, `DROP_LINK);
        expect_hand(0, 16'd0, 8'd1);
        expect_totals(1, 1);
        expect_counters(0, 0, 0, 0);

        // the same after a completed occasion, then the flag is clear again
        occasion(16'd1, -1, -1, 0);
        wait_idle;
        link_lost <= 1'b1;
        repeat (40) @(posedge clk);
        link_lost <= 1'b0;
        repeat (10) @(posedge clk);
        occasion(16'd1, -1, -1, 0);
        wait_idle;
        frame(0, 16'd1, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd0, 0, 32'd0);
        wait_idle;
        expect_hand(1, 16'd1, 8'd2);
        expect_hand(2, 16'd1, 8'd3);
        expect_totals(3, 1);
        expect_counters(1, 0, 0, 0);

        // older number without link loss stays late
        start_case("older number is late");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd95);
        occasion(16'd65, -1, -1, 0);
        wait_idle;
        occasion(16'd3, -1, -1, 0);
        wait_idle;
        expect_hand(0, 16'd65, 8'd0);
        expect_totals(1, 0);
        expect_counters(8, 0, 0, 0);

        // lane alignment loss: cut frame of the occasion, and an idle lane
        start_case("lane loss");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd100);
        frame(7, 16'd109, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd0, 2, 32'd0);
        occasion(16'd110, -1, -1, 0);
        put(7, `LW_LOSS, 32'd0);
        wait_idle;
        occasion(16'd111, 2, -1, 0);
        frame(2, 16'd111, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd2, 2, 32'd0);
        wait_idle;
        expect_hand(0, 16'd110, 8'd0);
        expect_drop(0, 16'd111, 8'd1, `DROP_LINK);
        expect_totals(1, 1);

        // both buffers held
        start_case("overrun");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd110);
        auto_release = 0;
        occasion(16'd70, -1, -1, 0);
        wait_drained;
        occasion(16'd71, -1, -1, 0);
        wait_drained;
        occasion(16'd72, -1, -1, 0);
        wait_drained;
        check(n_drop == 1 && d_seq[0] == 16'd72 && d_reason[0] == `DROP_OVERRUN, "overrun while both buffers held");
        release_request = 1;
        while (n_hand < 2 || !proc_busy)
            @(posedge clk);
        release_request = 1;
        while (proc_busy)
            @(posedge clk);
        auto_release = 1;
        occasion(16'd73, -1, -1, 0);
        wait_idle;
        expect_hand(0, 16'd70, 8'd0);
        expect_hand(1, 16'd71, 8'd1);
        expect_drop(0, 16'd72, 8'd2, `DROP_OVERRUN);
        expect_hand(2, 16'd73, 8'd3);
        expect_totals(3, 1);
        expect_counters(7, 0, 1, 0);
        expect_capture(3, 0);
        expect_open(0, 8'd0, 16'd70, -1);
        expect_open(1, 8'd1, 16'd71, -1);
        expect_open(2, 8'd3, 16'd73, -1);

        // header disagrees with the copy
        start_case("header mismatch");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd120);
        for (n = 0; n < 8; n = n + 1)
            if (n != 3)
                frame(n % 4, 16'd80, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
        wait_drained;
        frame(3, 16'd80, FMT_B4, 1'b1, 8'd4, 8'd4, 8'd0, 8'd3, 0, 32'd0);
        wait_idle;
        for (n = 0; n < 8; n = n + 1)
            frame(n % 4, 16'd81, 4'd5, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
        wait_idle;
        frame(0, 16'd82, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd0, 0, 32'd0);
        wait_drained;
        frame(2, 16'd82, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd1, 0, 32'd0);
        wait_idle;
        occasion(16'd83, -1, -1, 0);
        wait_idle;
        expect_drop(0, 16'd80, 8'd0, `DROP_HEADER);
        expect_drop(1, 16'd81, 8'd1, `DROP_HEADER);
        expect_drop(2, 16'd82, 8'd2, `DROP_HEADER);
        expect_hand(0, 16'd83, 8'd3);
        expect_totals(1, 3);
        expect_counters(7, 0, 0, 3);
        expect_capture(4, 0);
        expect_open(1, 8'd1, 16'd81, 0);
        expect_open(3, 8'd3, 16'd83, -1);

        // duplicate vector keeps the first copy
        start_case("duplicate vector");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd130);
        frame(2, 16'd90, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd2, 0, 32'd0);
        frame(2, 16'd90, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd2, 0, 32'h00FF_FF00);
        for (n = 0; n < 8; n = n + 1)
            if (n != 2)
                frame(n % 4, 16'd90, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
        wait_idle;
        expect_hand(0, 16'd90, 8'd0);
        expect_totals(1, 0);
        expect_counters(0, 0, 0, 0);
        expect_capture(1, 0);
        expect_open(0, 8'd0, 16'd90, -1);

        // repeated vector right behind the first, in buffer 1 while buffer 0 is held
        start_case("duplicate right behind");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd135);
        auto_release = 0;
        occasion(16'd89, -1, -1, 0);
        wait_drained;
        lockstep = 1;
        frame(2, 16'd91, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd2, 0, 32'd0);
        frame(2, 16'd91, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd2, 0, 32'h00FF_FF00);
        wait_drained;
        lockstep = 0;
        for (n = 0; n < 8; n = n + 1)
            if (n != 2)
                frame(n % 4, 16'd91, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
        wait_drained;
        auto_release = 1;
        release_request = 1;
        wait_idle;
        expect_hand(0, 16'd89, 8'd0);
        expect_hand(1, 16'd91, 8'd1);
        expect_totals(2, 0);

        // commit while filling: the occasion keeps its copy
        start_case("commit while filling");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd140);
        old_cfg = cfg;
        occasion(16'd95, -1, -1, 0);
        while (!dut.fill_valid)
            @(posedge clk);
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd150);
        wait_idle;
        occasion(16'd96, -1, -1, 0);
        wait_idle;
        check(n_hand == 2 && h_cfg[0] == old_cfg && h_cfg[1] == cfg, "copy taken at the open");
        expect_totals(2, 0);

        // mixed outcomes leave in tag order
        start_case("tag order");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd160);
        drop_mode = 1;
        occasion(16'd100, 6, -1, 0);
        wait_drained;
        occasion(16'd101, -1, -1, 0);
        wait_drained;
        occasion(16'd102, 0, -1, 0);
        wait_drained;
        advance_us(600);
        occasion(16'd103, -1, 4, 0);
        wait_drained;
        occasion(16'd104, -1, -1, 0);
        wait_idle;
        expect_drop(0, 16'd100, 8'd0, `DROP_NEWER);
        expect_hand(0, 16'd101, 8'd1);
        expect_drop(1, 16'd102, 8'd2, `DROP_TIMEOUT);
        expect_drop(2, 16'd103, 8'd3, `DROP_CRC);
        expect_hand(1, 16'd104, 8'd4);
        expect_totals(2, 3);

        // frame ends in consecutive cycles: open, complete, then a late frame
        start_case("adjacent frame ends");
        set_cfg(5'd2, 4'd1, FMT_B4, 1'b1, 8'd180);
        lockstep = 1;
        frame(0, 16'd140, FMT_B4, 1'b1, 8'd2, 8'd1, 8'd0, 8'd0, 0, 32'd0);
        frame(1, 16'd140, FMT_B4, 1'b1, 8'd2, 8'd1, 8'd0, 8'd1, 0, 32'd0);
        frame(2, 16'd140, FMT_B4, 1'b1, 8'd2, 8'd1, 8'd0, 8'd2, 0, 32'd0);
        wait_idle;
        expect_hand(0, 16'd140, 8'd0);
        expect_totals(1, 0);
        expect_counters(1, 0, 0, 0);

        // drop queue full: no tag for the discarded occasions
        start_case("drop queue full");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd170);
        drop_mode = 2;
        for (n = 0; n < 70; n = n + 1)
            frame(0, 16'd200 + n, 4'd1, 1'b1, 8'd4, 8'd2, 8'd0, 8'd0, 0, 32'd0);
        wait_drained;
        check(n_drop == 0 && dut.queue_count == 64, "queue holds 64 events");
        drop_mode = 0;
        wait_idle;
        occasion(16'd300, -1, -1, 0);
        wait_idle;
        for (n = 0; n < 64; n = n + 1)
            check(d_tag[n] == n && d_seq[n] == 200 + n && d_reason[n] == `DROP_HEADER, "queued drop event");
        expect_hand(0, 16'd300, 8'd64);
        expect_totals(1, 64);
        expect_counters(0, 0, 6, 64);

        // opens on adjacent cycles with a drop still on its way into the queue
        start_case("drop queue edge");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd175);
        drop_mode = 2;
        for (n = 0; n < 62; n = n + 1)
            frame(0, 16'd200 + n, 4'd1, 1'b1, 8'd4, 8'd2, 8'd0, 8'd0, 0, 32'd0);
        wait_drained;
        lockstep = 1;
        frame(1, 16'd300, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd1, 0, 32'd0);
        frame(2, 16'd301, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd2, 0, 32'd0);
        frame(3, 16'd302, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd3, 0, 32'd0);
        wait_drained;
        lockstep = 0;
        advance_us(600);
        repeat (20) @(posedge clk);
        check(n_drop == 0 && dut.queue_count == 64, "queue holds 64 events");
        drop_mode = 0;
        while (n_drop < 64)
            @(posedge clk);
        wait_idle;
        expect_drop(62, 16'd300, 8'd62, `DROP_NEWER);
        expect_drop(63, 16'd301, 8'd63, `DROP_TIMEOUT);
        expect_totals(0, 64);
        expect_counters(0, 0, 1, 62);

        // frames one at a time: the opener reaches capture as spare Bins
        start_case("capture messages");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd190);
        for (n = 0; n < 8; n = n + 1) begin
            frame(n % 4, 16'd400, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
            wait_drained;
        end
        wait_idle;
        expect_hand(0, 16'd400, 8'd0);
        expect_totals(1, 0);
        expect_capture(1, 0);
        expect_open(0, 8'd0, 16'd400, 8);

        // full size with random capture back-pressure and hold-off
        start_case("capture back-pressure");
        set_cfg(5'd16, 4'd12, FMT_B4, 1'b1, 8'd195);
        cap_mode = 1;
        hold_mode = 1;
        two_occasions(16'd410);
        check(n_spare_dropped > 0 && n_fill_dropped > 0, "spare and filling Bins dropped");

        // 16 streams at the link rate with capture always ready
        start_case("capture at the link rate");
        set_cfg(5'd16, 4'd2, FMT_B4, 1'b1, 8'd196);
        two_occasions(16'd415);
        check(n_spare_dropped + n_fill_dropped == 0 && n_fill_lost == 0, "no Bin dropped while capture keeps up");
        check(o_full[0] == 32 && o_full[1] == 32, "vectors begun before the open reach capture");
        check(slots_checked == 2, "both slots checked");

        // capture stalled: every link word taken, the occasion handed over
        start_case("capture stalled");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd197);
        cap_mode = 2;
        for (n = 0; n < 8; n = n + 1)
            frame(n % 4, 16'd420, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
        repeat (6000) @(posedge clk);
        check(lanes_empty(0) && n_hand == 1 && n_cap <= 1, "link words taken and occasion handed over while capture is stalled");
        cap_mode = 0;
        wait_idle;
        expect_hand(0, 16'd420, 8'd0);
        expect_totals(1, 0);
        expect_counters(0, 0, 0, 0);
        expect_capture(1, 0);
        expect_open(0, 8'd0, 16'd420, -1);
        check(n_open == 1 && o_mixed[0], "Open after the dropped spare Bins flagged mixed");
        check(n_fill_lost == 1 && fill_lost_count[0] == 1, "one fill_lost pulse with the tag of the stalled occasion");

        // cap_hold high over a whole occasion, over the spare part of the next
        // one and over the filling part of a later one, frames one at a time
        start_case("capture held");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd196);
        hold_mode = 2;
        for (n = 0; n < 8; n = n + 1) begin
            frame(n % 4, 16'd600, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
            wait_drained;
        end

        frame_part(0, 16'd601, 8'd0, 8'd0, 0, 70);
        wait_drained;
        hold_mode = 0;
        repeat (5) @(posedge clk);
        frame_part(0, 16'd601, 8'd0, 8'd0, 70, 139);
        wait_drained;
        for (n = 1; n < 8; n = n + 1) begin
            frame(n % 4, 16'd601, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
            wait_drained;
        end

        for (n = 0; n < 8; n = n + 1) begin
            frame(n % 4, 16'd602, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
            wait_drained;
        end

        frame(0, 16'd603, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd0, 0, 32'd0);
        wait_drained;
        hold_mode = 2;
        repeat (5) @(posedge clk);
        for (n = 1; n < 8; n = n + 1) begin
            frame(n % 4, 16'd603, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
            wait_drained;
        end
        hold_mode = 0;
        repeat (5) @(posedge clk);

        for (n = 0; n < 8; n = n + 1) begin
            frame(n % 4, 16'd604, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
            wait_drained;
        end
        wait_idle;
        for (n = 0; n < 5; n = n + 1)
            expect_hand(n, 16'd600 + n, n);
        expect_totals(5, 0);
        expect_counters(0, 0, 0, 0);
        expect_capture(5, 0);
        for (n = 0; n < 5; n = n + 1)
            expect_open(n, n, 16'd600 + n, -1);
        check(n_open == 5 && o_mixed[0] && o_mixed[1] && !o_mixed[2] && !o_mixed[3] && !o_mixed[4],
              "only the Opens after dropped spare Bins flagged mixed");
        check(n_fill_lost == 2 && fill_lost_count[0] == 1 && fill_lost_count[3] == 1,
              "one fill_lost pulse for each occasion that lost filling Bins");
        check(o_full[2] == 8 && o_full[4] == 8, "every Bin of the occasions that lost none");
        check(slots_checked == 2, "slots of the occasions that lost no Bin checked");

        // spare Bins: a newer occasion with a bad first copy, then an abandoned run
        start_case("spare Bins before the open");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd199);
        occasion(16'd440, 7, -1, 0);
        wait_drained;
        frame(0, 16'd441, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd0, 1, 32'd0);
        wait_drained;
        occasion(16'd441, -1, -1, 1);
        wait_idle;
        frame(1, 16'd442, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd1, 1, 32'd0);
        wait_drained;
        occasion(16'd443, -1, -1, 0);
        wait_idle;
        expect_drop(0, 16'd440, 8'd0, `DROP_NEWER);
        expect_hand(0, 16'd441, 8'd1);
        expect_hand(1, 16'd443, 8'd2);
        expect_totals(2, 1);
        expect_counters(0, 2, 0, 0);
        expect_capture(3, 0);
        expect_open(0, 8'd0, 16'd440, 7);
        expect_open(1, 8'd1, 16'd441, 8);
        expect_open(2, 8'd2, 16'd443, 8);
        check(n_spare - n_spare_used == 139 && n_spare_used >= 4 * 139, "spare Bins of the bad copy and the abandoned run");

        // a good vector received twice, then a bad copy of it (rule 10)
        start_case("repeated and bad copies");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd198);
        frame(0, 16'd430, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd0, 0, 32'd0);
        wait_drained;
        frame(1, 16'd430, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd1, 0, 32'd0);
        wait_drained;
        frame(1, 16'd430, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd1, 0, 32'd0);
        wait_drained;
        frame(1, 16'd430, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd1, 1, 32'h0000_0100);
        wait_idle;
        expect_drop(0, 16'd430, 8'd0, `DROP_CRC);
        expect_totals(0, 1);
        expect_counters(0, 1, 0, 0);
        expect_capture(1, 0);
        expect_open(0, 8'd0, 16'd430, 2);

        // replay with nothing else running; the port is not read before it
        start_case("replay");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd200);
        occasion(16'd500, -1, -1, 0);
        wait_idle;
        replay_frames(16'd900, 0, 7);
        repeat (2000) @(posedge clk);
        check(rp_words == 0 && n_start == 0, "replay words wait for the offer");
        offer_replay;
        check(!dut.fill_valid || dut.fill_replay, "replay starts with no occasion filling");
        wait_idle;
        occasion(16'd501, -1, -1, 0);
        wait_idle;
        expect_hand(0, 16'd500, 8'd0);
        expect_hand(1, 16'd900, 8'd1);
        expect_hand(2, 16'd501, 8'd2);
        check(!h_replay[0] && h_replay[1] && !h_replay[2], "replay bit with each hand-over");
        expect_totals(3, 0);
        expect_counters(0, 0, 0, 0);
        expect_capture(2, 0);
        expect_open(0, 8'd0, 16'd500, -1);
        expect_open(1, 8'd2, 16'd501, -1);

        // the offer waits for a boundary: a filling occasion, then both buffers held
        start_case("replay waits for a boundary");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd205);
        occasion(16'd510, 5, -1, 0);
        wait_drained;
        offer_replay_async;
        repeat (3000) @(posedge clk);
        check(n_start == 0, "no replay start while an occasion fills");
        frame(1, 16'd510, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd1, 8'd1, 0, 32'd0);
        while (n_start == 0)
            @(posedge clk);
        check(n_hand == 1 || occ_valid, "replay starts after the occasion closed");
        replay_frames(16'd910, 0, 7);
        wait_idle;
        auto_release = 0;
        occasion(16'd511, -1, -1, 0);
        wait_drained;
        occasion(16'd512, -1, -1, 0);
        wait_drained;
        offer_replay_async;
        repeat (3000) @(posedge clk);
        check(n_start == 1, "no replay start while both buffers are held");
        release_request = 1;
        while (n_start == 1)
            @(posedge clk);
        auto_release = 1;
        release_request = 1;
        replay_frames(16'd911, 0, 7);
        wait_idle;
        expect_hand(0, 16'd510, 8'd0);
        expect_hand(1, 16'd910, 8'd1);
        expect_hand(2, 16'd511, 8'd2);
        expect_hand(3, 16'd512, 8'd3);
        expect_hand(4, 16'd911, 8'd4);
        expect_totals(5, 0);

        // live frames while a replay fills: a reason-7 drop and late frames (rule 6)
        start_case("live occasion during a replay");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd210);
        occasion(16'd520, -1, -1, 0);
        wait_idle;
        offer_replay;
        replay_frames(16'd920, 0, 3);
        occasion(16'd521, -1, -1, 0);
        frame(2, 16'd519, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd2, 1, 32'd0);
        wait_drained;
        check(n_drop == 1 && n_hand == 1 && dut.fill_replay, "live occasion dropped at once beside the replay");
        replay_frames(16'd920, 4, 7);
        wait_idle;
        occasion(16'd521, 3, -1, 0);
        wait_idle;
        occasion(16'd522, -1, -1, 0);
        wait_idle;
        expect_hand(0, 16'd520, 8'd0);
        expect_drop(0, 16'd521, 8'd1, `DROP_REPLAY);
        check(n_drop > 0 && !d_replay[0] && d_hdr[0] == {FMT_B4, 1'b1, 5'd4, 4'd2}, "reason-7 drop of a live occasion");
        expect_hand(1, 16'd920, 8'd2);
        expect_hand(2, 16'd522, 8'd3);
        check(h_replay[1] && !h_replay[2], "replay bit with each hand-over");
        expect_totals(3, 1);
        expect_counters(14, 1, 0, 0);
        expect_capture(2, 0);
        expect_open(0, 8'd0, 16'd520, -1);
        expect_open(1, 8'd3, 16'd522, -1);

        // link loss while a replay fills: the replay completes, the flag stays (rule 5)
        start_case("replay across link loss");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd215);
        occasion(16'd530, -1, -1, 0);
        wait_idle;
        link_lost <= 1'b1;
        repeat (40) @(posedge clk);
        link_lost <= 1'b0;
        repeat (10) @(posedge clk);
        offer_replay;
        replay_frames(16'd930, 0, 3);
        repeat (200) @(posedge clk);
        link_lost <= 1'b1;
        repeat (400) @(posedge clk);
        link_lost <= 1'b0;
        replay_frames(16'd930, 4, 7);
        wait_idle;
        occasion(16'd10, -1, -1, 0);
        wait_idle;
        expect_hand(0, 16'd530, 8'd0);
        expect_hand(1, 16'd930, 8'd1);
        expect_hand(2, 16'd10, 8'd2);
        check(h_replay[1], "replay bit with the hand-over");
        expect_totals(3, 0);
        expect_counters(0, 0, 0, 0);

        // replay timeouts: part of a stream, then no stream at all (rules 5 and 7)
        start_case("replay timeout");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd220);
        offer_replay;
        replay_frames(16'd940, 0, 2);
        wait_drained;
        advance_us(600);
        repeat (50) @(posedge clk);
        expect_drop(0, 16'd940, 8'd0, `DROP_TIMEOUT);
        replay_frames(16'd940, 3, 7);
        wait_drained;
        check(n_drop == 1 && n_hand == 0 && rp_words == 8 * 142, "rest of a timed-out stream read and discarded");
        offer_replay;
        stream_last = -1;
        repeat (200) @(posedge clk);
        advance_us(600);
        repeat (50) @(posedge clk);
        expect_drop(1, 16'd0, 8'd1, `DROP_TIMEOUT);
        offer_replay;
        replay_frames(16'd941, 0, 7);
        wait_idle;
        expect_hand(0, 16'd941, 8'd2);
        check(n_drop == 2 && d_replay[0] && d_replay[1], "replay bit with each drop event");
        expect_totals(1, 2);
        expect_counters(0, 0, 0, 0);
        expect_capture(0, 0);

        // two complete buffers: the older tag is handed over first (rule 11)
        start_case("older tag first");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd225);
        take_enable = 0;
        occasion(16'd540, -1, -1, 0);
        wait_drained;
        offer_replay;
        replay_frames(16'd950, 0, 7);
        wait_drained;
        check(dut.ready_count == 2, "both buffers complete");
        take_enable = 1;
        wait_idle;
        expect_hand(0, 16'd540, 8'd0);
        expect_hand(1, 16'd950, 8'd1);
        check(!h_replay[0] && h_replay[1], "replay bit follows its buffer");
        expect_totals(2, 0);

        // a front end restarts below the lost number with lane 3 behind the others
        start_case("restart below the lost number");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd230);
        occasion(16'd60, -1, -1, 0);
        wait_idle;
        occasion(16'd61, -1, -1, 0);
        cut_link;
        lockstep = 1;
        current_lane = 7;
        for (n = 0; n < 100; n = n + 1)
            put(3, `LW_BIN, 32'd0);
        for (n = 0; n < 16; n = n + 1)
            frame(n % 4, (n < 8) ? 16'd0 : 16'd1, FMT_B4, 1'b1, 8'd4, 8'd2, (n / 4) % 2, n % 4, 0, 32'd0);
        wait_drained;
        lockstep = 0;
        wait_idle;
        expect_hand(0, 16'd60, 8'd0);
        expect_drop(0, 16'd61, 8'd1, `DROP_LINK);
        expect_hand(1, 16'd0, 8'd2);
        expect_hand(2, 16'd1, 8'd3);
        expect_totals(3, 1);
        expect_counters(0, 0, 0, 0);

        // a frame of a newer occasion decides its buffer right after an open
        start_case("spare buffer after an open");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd235);
        lockstep = 1;
        current_lane = 7;
        frame(0, 16'd20, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd0, 0, 32'd0);
        for (n = 0; n < 140; n = n + 1)
            put(1, `LW_BIN, 32'd0);
        frame(1, 16'd21, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd1, 0, 32'd0);
        for (n = 0; n < 141; n = n + 1)
            put(2, `LW_BIN, 32'd0);
        frame(2, 16'd21, FMT_B4, 1'b1, 8'd4, 8'd2, 8'd0, 8'd2, 0, 32'd0);
        wait_drained;
        lockstep = 0;
        for (n = 0; n < 8; n = n + 1)
            if (n != 1 && n != 2)
                frame(n % 4, 16'd21, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
        wait_idle;
        expect_drop(0, 16'd20, 8'd0, `DROP_NEWER);
        expect_hand(0, 16'd21, 8'd1);
        expect_totals(1, 1);
        expect_counters(0, 0, 0, 0);

        // Y begins a frame in the spare, X opens there, then the frame opens Y
        start_case("frame across another open");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd245);
        x_opens_across_y;
        frame_part(0, 16'd31, 8'd0, 8'd0, 70, 139);
        wait_drained;
        occasion(16'd31, 0, -1, 0);
        wait_idle;
        expect_drop(0, 16'd30, 8'd0, `DROP_NEWER);
        expect_hand(0, 16'd31, 8'd1);
        expect_totals(1, 1);
        expect_counters(0, 0, 0, 0);
        expect_capture(2, 0);
        expect_open(0, 8'd0, 16'd30, 1);
        expect_open(1, 8'd1, 16'd31, 7);
        check(n_carried == 69, "rest of the frame of Y sent with the slot of X");
        check(n_open == 2 && !o_mixed[0] && o_mixed[1], "Open of Y flagged mixed");

        // as above, and a frame of Z begun in the other buffer opens Z after Y
        start_case("spare run across a replacing open");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd246);
        x_opens_across_y;
        frame_part(2, 16'd32, 8'd0, 8'd2, 0, 70);
        wait_drained;
        frame_part(0, 16'd31, 8'd0, 8'd0, 70, 139);
        wait_drained;
        frame_part(2, 16'd32, 8'd0, 8'd2, 70, 139);
        wait_drained;
        occasion(16'd32, 2, -1, 0);
        wait_idle;
        expect_drop(0, 16'd30, 8'd0, `DROP_NEWER);
        expect_drop(1, 16'd31, 8'd1, `DROP_NEWER);
        expect_hand(0, 16'd32, 8'd2);
        expect_totals(1, 2);
        expect_counters(0, 0, 0, 0);
        expect_capture(3, 0);
        expect_open(2, 8'd2, 16'd32, -1);
        check(slots_checked == 1, "slot of Z checked");
        check(n_open == 3 && !o_mixed[0] && o_mixed[1] && !o_mixed[2], "Open of Y flagged mixed, Z recorded");

        // X disagrees with a commit made during its frame and takes no buffer
        start_case("spare run across a mismatched open");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd247);
        frame_part(0, 16'd41, 8'd0, 8'd0, 0, 70);
        wait_drained;
        frame_part(1, 16'd40, 8'd0, 8'd1, 0, 100);
        wait_drained;
        set_cfg(5'd4, 4'd1, FMT_B4, 1'b1, 8'd247);
        frame_part(1, 16'd40, 8'd0, 8'd1, 100, 139);
        wait_drained;
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd247);
        frame_part(0, 16'd41, 8'd0, 8'd0, 70, 139);
        wait_drained;
        occasion(16'd41, 0, -1, 0);
        wait_idle;
        expect_drop(0, 16'd40, 8'd0, `DROP_HEADER);
        expect_hand(0, 16'd41, 8'd1);
        expect_totals(1, 1);
        expect_counters(0, 0, 0, 1);
        expect_capture(2, 0);
        expect_open(1, 8'd1, 16'd41, 8);
        check(slots_checked == 1, "slot of Z checked");
        check(n_open == 2 && o_mixed[0] && !o_mixed[1], "Open of X flagged mixed, Z recorded");

        // Z loses its first Bins to the hold, then X opens with the wrong R
        start_case("held spare run across a mismatched open");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd248);
        z_begins_dropped;
        frame(1, 16'd40, FMT_B4, 1'b1, 8'd4, 8'd1, 8'd0, 8'd1, 0, 32'd0);
        wait_drained;
        z_opens_after_mismatch;

        // as above, with R committed as 1 within the frame of X and as 2 again before Z ends
        start_case("held spare run, mismatch after a commit");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd249);
        z_begins_dropped;
        frame_part(1, 16'd40, 8'd0, 8'd1, 0, 100);
        wait_drained;
        set_cfg(5'd4, 4'd1, FMT_B4, 1'b1, 8'd249);
        frame_part(1, 16'd40, 8'd0, 8'd1, 100, 139);
        wait_drained;
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd249);
        z_opens_after_mismatch;

        // late frames one and two cycles behind a close, a replacing open and a flagged open
        start_case("late frames beside a decision");
        set_cfg(5'd4, 4'd1, FMT_B4, 1'b1, 8'd240);
        for (n = 0; n < 3; n = n + 1)
            frame(n, 16'd40, FMT_B4, 1'b1, 8'd4, 8'd1, 8'd0, n, 0, 32'd0);
        wait_drained;
        lockstep = 1;
        current_lane = 7;
        put(0, `LW_BIN, 32'd0);
        put(1, `LW_BIN, 32'd0);
        frame(0, 16'd40, FMT_B4, 1'b1, 8'd4, 8'd1, 8'd0, 8'd0, 0, 32'd0);
        frame(1, 16'd40, FMT_B4, 1'b1, 8'd4, 8'd1, 8'd0, 8'd1, 0, 32'd0);
        frame(3, 16'd40, FMT_B4, 1'b1, 8'd4, 8'd1, 8'd0, 8'd3, 0, 32'd0);
        wait_idle;
        check(cnt_late == 2 && n_hand == 1, "frames right behind a completion are late");
        set_cfg(5'd2, 4'd1, FMT_B4, 1'b1, 8'd241);
        frame(0, 16'd50, FMT_B4, 1'b1, 8'd2, 8'd1, 8'd0, 8'd0, 0, 32'd0);
        wait_drained;
        current_lane = 7;
        frame(0, 16'd51, FMT_B4, 1'b1, 8'd2, 8'd1, 8'd0, 8'd0, 0, 32'd0);
        frame(1, 16'd50, FMT_B4, 1'b1, 8'd2, 8'd1, 8'd0, 8'd1, 0, 32'd0);
        wait_drained;
        frame(1, 16'd51, FMT_B4, 1'b1, 8'd2, 8'd1, 8'd0, 8'd1, 0, 32'd0);
        wait_idle;
        check(cnt_late == 3 && n_drop == 1 && n_hand == 2, "frame right behind a replacing open is late");
        link_lost <= 1'b1;
        repeat (40) @(posedge clk);
        link_lost <= 1'b0;
        repeat (10) @(posedge clk);
        current_lane = 7;
        frame(0, 16'd5, FMT_B4, 1'b1, 8'd2, 8'd1, 8'd0, 8'd0, 0, 32'd0);
        frame(1, 16'd4, FMT_B4, 1'b1, 8'd2, 8'd1, 8'd0, 8'd1, 0, 32'd0);
        frame(2, 16'd3, FMT_B4, 1'b1, 8'd2, 8'd1, 8'd0, 8'd0, 0, 32'd0);
        wait_drained;
        lockstep = 0;
        frame(1, 16'd5, FMT_B4, 1'b1, 8'd2, 8'd1, 8'd0, 8'd1, 0, 32'd0);
        wait_idle;
        expect_hand(0, 16'd40, 8'd0);
        expect_drop(0, 16'd50, 8'd1, `DROP_NEWER);
        expect_hand(1, 16'd51, 8'd2);
        expect_hand(2, 16'd5, 8'd3);
        expect_totals(3, 1);
        expect_counters(5, 0, 0, 0);

        // R committed as 2 within the opening frame, whose header has R = 2
        start_case("commit in the opening frame");
        set_cfg(5'd4, 4'd1, FMT_B4, 1'b1, 8'd250);
        frame_span(0, 16'd700, 5'd4, 4'd2, 8'd0, 8'd0, 0, 70, 0);
        wait_drained;
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd251);
        frame_span(0, 16'd700, 5'd4, 4'd2, 8'd0, 8'd0, 70, 139, 0);
        wait_drained;
        for (n = 1; n < 8; n = n + 1)
            frame(n % 4, 16'd700, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
        wait_idle;
        expect_hand(0, 16'd700, 8'd0);
        check(n_hand > 0 && h_cfg[0] == cfg, "copy of the set committed within the opening frame");
        expect_totals(1, 0);
        expect_counters(0, 0, 0, 0);
        expect_capture(1, 0);
        expect_open(0, 8'd0, 16'd700, 8);
        check(slots_checked == 1, "slot of the occasion checked");

        // R committed as 1 within the opening frame, whose header has R = 2
        start_case("commit in the opening frame, old set");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd252);
        frame_span(0, 16'd710, 5'd4, 4'd2, 8'd0, 8'd0, 0, 70, 0);
        wait_drained;
        set_cfg(5'd4, 4'd1, FMT_B4, 1'b1, 8'd253);
        frame_span(0, 16'd710, 5'd4, 4'd2, 8'd0, 8'd0, 70, 139, 0);
        wait_drained;
        occasion(16'd711, -1, -1, 0);
        wait_idle;
        expect_drop(0, 16'd710, 8'd0, `DROP_HEADER);
        check(n_drop > 0 && d_hdr[0] == {FMT_B4, 1'b1, 5'd4, 4'd1}, "drop header from the set committed at the open");
        expect_hand(0, 16'd711, 8'd1);
        expect_totals(1, 1);
        expect_counters(0, 0, 0, 1);
        expect_capture(2, 0);
        expect_open(1, 8'd1, 16'd711, 4);
        check(n_open == 2 && o_mixed[0] && !o_mixed[1], "Open of the mismatched occasion flagged mixed");
        check(slots_checked == 1, "slot of the next occasion checked");

        // as above with the first frames of the occasion on four lanes
        start_case("commit in four opening frames");
        set_cfg(5'd4, 4'd1, FMT_B4, 1'b1, 8'd254);
        for (n = 0; n < 4; n = n + 1)
            frame_span(n, 16'd720, 5'd4, 4'd2, 8'd0, n, 0, 70, 0);
        wait_drained;
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd255);
        for (n = 0; n < 4; n = n + 1)
            frame_span(n, 16'd720, 5'd4, 4'd2, 8'd0, n, 70, 139, 0);
        wait_drained;
        for (n = 4; n < 8; n = n + 1)
            frame(n % 4, 16'd720, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
        wait_idle;
        expect_hand(0, 16'd720, 8'd0);
        check(n_hand > 0 && h_cfg[0] == cfg, "copy of the set committed within the opening frames");
        expect_totals(1, 0);
        expect_counters(0, 0, 0, 0);
        expect_capture(1, 0);
        expect_open(0, 8'd0, 16'd720, 8);
        check(slots_checked == 1, "slot of the occasion checked");

        // The first END drops the occasion for its header, and the other
        // three frames end after it closed, so they are late.
        start_case("commit in four opening frames, old set");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd1);
        for (n = 0; n < 4; n = n + 1)
            frame_span(n, 16'd730, 5'd4, 4'd2, 8'd0, n, 0, 70, 0);
        wait_drained;
        set_cfg(5'd4, 4'd1, FMT_B4, 1'b1, 8'd2);
        for (n = 0; n < 4; n = n + 1)
            frame_span(n, 16'd730, 5'd4, 4'd2, 8'd0, n, 70, 139, 0);
        wait_drained;
        occasion(16'd731, -1, -1, 0);
        wait_idle;
        expect_drop(0, 16'd730, 8'd0, `DROP_HEADER);
        expect_hand(0, 16'd731, 8'd1);
        expect_totals(1, 1);
        expect_counters(3, 0, 0, 1);
        expect_capture(2, 1);
        expect_open(1, 8'd1, 16'd731, 4);
        check(n_open == 2 && o_mixed[0] && !o_mixed[1], "Open of the mismatched occasion flagged mixed");
        check(slots_checked == 1, "slot of the next occasion checked");

        // Vector 4 is p = 1, s = 0 at S = 4 on lane 0, and p = 1, s = 1 at
        // S = 3 on lane 1. The frame at S = 3 ends bad and must not write
        // over the first 70 bins of the agreeing frame.
        start_case("one writer, agreeing frame first");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd3);
        frame_span(0, 16'd740, 5'd4, 4'd2, 8'd1, 8'd0, 0, 70, 0);
        wait_drained;
        frame_span(1, 16'd741, 5'd3, 4'd2, 8'd1, 8'd1, 0, 139, 1);
        wait_drained;
        frame_span(0, 16'd740, 5'd4, 4'd2, 8'd1, 8'd0, 70, 139, 0);
        wait_drained;
        for (n = 0; n < 8; n = n + 1)
            if (n != 4)
                frame(n % 4, 16'd740, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
        wait_idle;
        expect_hand(0, 16'd740, 8'd0);
        expect_totals(1, 0);
        expect_counters(0, 1, 0, 0);
        expect_capture(1, 0);
        expect_open(0, 8'd0, 16'd740, 8);
        check(slots_checked == 1, "slot of the occasion checked");

        // the frame at S = 3 begins first, and the agreeing frame takes vector 4
        start_case("one writer, other frame first");
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd4);
        frame_span(1, 16'd751, 5'd3, 4'd2, 8'd1, 8'd1, 0, 30, 0);
        wait_drained;
        frame_span(0, 16'd750, 5'd4, 4'd2, 8'd1, 8'd0, 0, 100, 0);
        wait_drained;
        frame_span(1, 16'd751, 5'd3, 4'd2, 8'd1, 8'd1, 30, 139, 1);
        wait_drained;
        frame_span(0, 16'd750, 5'd4, 4'd2, 8'd1, 8'd0, 100, 139, 0);
        wait_drained;
        for (n = 0; n < 8; n = n + 1)
            if (n != 4)
                frame(n % 4, 16'd750, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
        wait_idle;
        expect_hand(0, 16'd750, 8'd0);
        expect_totals(1, 0);
        expect_counters(0, 1, 0, 0);
        expect_capture(1, 0);
        expect_open(0, 8'd0, 16'd750, 8);
        check(slots_checked == 1, "slot of the occasion checked");

        // as above, with the frame at S = 3 begun under a set of S = 3
        start_case("one writer across a commit");
        set_cfg(5'd3, 4'd2, FMT_B4, 1'b1, 8'd6);
        frame_span(1, 16'd761, 5'd3, 4'd2, 8'd1, 8'd1, 0, 30, 0);
        wait_drained;
        set_cfg(5'd4, 4'd2, FMT_B4, 1'b1, 8'd7);
        frame_span(0, 16'd760, 5'd4, 4'd2, 8'd1, 8'd0, 0, 100, 0);
        wait_drained;
        frame_span(1, 16'd761, 5'd3, 4'd2, 8'd1, 8'd1, 30, 139, 1);
        wait_drained;
        frame_span(0, 16'd760, 5'd4, 4'd2, 8'd1, 8'd0, 100, 139, 0);
        wait_drained;
        for (n = 0; n < 8; n = n + 1)
            if (n != 4)
                frame(n % 4, 16'd760, FMT_B4, 1'b1, 8'd4, 8'd2, n / 4, n % 4, 0, 32'd0);
        wait_idle;
        expect_hand(0, 16'd760, 8'd0);
        expect_totals(1, 0);
        expect_counters(0, 1, 0, 0);
        expect_capture(1, 0);
        expect_open(0, 8'd0, 16'd760, 8);
        check(slots_checked == 1, "slot of the occasion checked");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "store_tb failed");
        $finish;
    end

    // watchdog
    initial begin
        #20_000_000;
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "store_tb timed out");
    end

endmodule
