// ---------------------------------------------------------------------------
// eth_ctrl_tb_cases.vh : test sequence of eth_ctrl_tb
// ---------------------------------------------------------------------------
    reg  [203:0] expect_cfg;
    reg  [15:0]  expect_xroot = 16'h2800;
    reg  [7:0]   roots [0:7];
    reg  [7:0]   saved [0:255];
    integer      saved_length;
    integer      i;
    integer      j;
    integer      before;
    integer      reports_seen;
    reg          good;
    reg  [15:0]  last_seq;
    real         reply_end;
    reg          stream_run;
    reg  [15:0]  stream_seq;

    task build_expect_cfg;
        input [4:0]  s;
        input [3:0]  r;
        input [3:0]  format;
        input        scs;
        input [1:0]  mu;
        input [7:0]  ncs;
        input [3:0]  nroots;
        input [15:0] c1;
        input [15:0] c2;
        integer      n;
        begin
            expect_cfg = {124'd0, 64'd0};
            expect_cfg[4:0]   = s;
            expect_cfg[8:5]   = r;
            expect_cfg[12:9]  = format;
            expect_cfg[13]    = scs;
            expect_cfg[15:14] = mu;
            expect_cfg[23:16] = ncs;
            expect_cfg[27:24] = nroots;
            expect_cfg[43:28] = c1;
            expect_cfg[59:44] = c2;
            expect_cfg[203:188] = expect_xroot;
            for (n = 0; n < 8; n = n + 1) begin
                expect_cfg[60 + 8 * n +: 8]  = roots[n];
                expect_cfg[124 + 8 * n +: 8] = inverse_mod139(roots[n]);
            end
        end
    endtask

    // background record stream for the eth reset case
    always begin
        wait (stream_run === 1'b1);
        core_send(stream_seq, 300, time_us + 16'd500);
        if (!record_aborted)
            stream_seq = stream_seq + 1'b1;
        #3000;
    end

    initial begin
        stream_run = 1'b0;
        stream_seq = 16'h1000;
        roots[0] = 1;   roots[1] = 138; roots[2] = 2; roots[3] = 137;
        roots[4] = 3;   roots[5] = 136; roots[6] = 4; roots[7] = 135;

        // ===================================================================
        // Power-up, erased flash sector and tb CRC
        // ===================================================================
        check(crc_final(crc_step(crc_step(crc_step(crc_step(crc_step(crc_step(crc_step(crc_step(
              crc_step(32'hFFFFFFFF, "1"), "2"), "3"), "4"), "5"), "6"), "7"), "8"), "9")) == 32'hCBF43926,
              "testbench CRC-32 check value");
        #200;
        por = 1'b0;
        #2000;
        check(mdio_oe == 1'b0 && flash_cs_n == 1'b0 && eth_ctrl_rst == 1'b1,
              "flash read runs, MAC side held, MDIO idle");
        check(phy_rst_n == 1'b0, "PHY reset held after power-up");
        check(!cfg_valid, "no committed set in the core before the power-up commit");
        wait (eth_ctrl_rst === 1'b0);
        #5000;
        build_expect_cfg(16, 12, 6, 0, 0, 13, 8, 16'h0200, 16'h01C0);
        check(cfg_valid && cfg == expect_cfg, "default committed set reaches the core");
        check(phy_rst_n == 1'b1, "PHY reset released after its hold time");
        check(!link_lost && !core_link_lost, "link clock present from its heartbeat");

        // ===================================================================
        // Reads of the reset values
        // ===================================================================
        request_begin(16'd1, 8'd15);
        request_op(0, 16'h0000, 0);
        request_op(0, 16'h0004, 0);
        request_op(0, 16'h0010, 0);
        request_op(0, 16'h0014, 0);
        request_op(0, 16'h0018, 0);
        request_op(0, 16'h001C, 0);
        request_op(0, 16'h0020, 0);
        request_op(0, 16'h003C, 0);
        request_op(0, 16'h0040, 0);
        request_op(0, 16'h0044, 0);
        request_op(0, 16'h0048, 0);
        request_op(0, 16'h004C, 0);
        request_op(0, 16'h000C, 0);
        request_op(0, 16'h0200, 0);
        request_op(0, 16'h0008, 0);
        transact(16'd1, 8'd0);
        executed = executed + 1;
        check(reply_word(0) == 32'h50524143 && reply_word(1) == 32'h00010000, "ID and VERSION");
        check(reply_word(2) == 32'h00060C10 && reply_word(3) == 32'h2800080D, "CFG_FORMAT and CFG_SEARCH reset");
        check(reply_word(4) == 32'h200 && reply_word(5) == 32'h1C0, "CFG_C1 and CFG_C2 reset");
        check(reply_word(6) == 32'd1 && reply_word(7) == 32'd135, "CFG_ROOT0 and CFG_ROOT7 reset");
        check(reply_word(8) == 32'hFFFF && reply_word(9) == 32'hFFFFFFFF &&
              reply_word(10) == 32'h0200 && reply_word(11) == 32'h1, "MAC address reset values");
        check(reply_word(12) == {17'd0, 1'b0, 1'b1, 4'b1011, 1'b1, 8'hA5}, "STATUS fields");
        check(u_ctrl.flash_status == 16'hFF05, "erased flash sector leaves the reset values");
        check(reply_word(13) == 32'd0 && reply_word(14) == 32'd0, "unused and write-only reads return 0");
        check(got_length[current] == 128, "reply length 8 + 8n");

        request_begin(16'd2, 8'd1);
        request_op(0, 16'h0000, 0);
        transact(16'd2, 8'd0);
        executed = executed + 1;
        check(got_length[current] == 46, "short reply padded to 60 bytes before the FCS");

        // ===================================================================
        // Writes, in-order execution and ignored writes
        // ===================================================================
        request_begin(16'd3, 8'd9);
        request_op(1, 16'h0020, 32'h0000_0005);
        request_op(0, 16'h0020, 0);
        request_op(1, 16'h0010, 32'hF5F4_F2E8);
        request_op(0, 16'h0010, 0);
        request_op(1, 16'h0000, 32'h0);
        request_op(0, 16'h0000, 0);
        request_op(1, 16'h0300, 32'h1234_5678);
        request_op(0, 16'h0300, 0);
        request_op(0, 16'h0018, 0);
        transact(16'd3, 8'd0);
        executed = executed + 1;
        check(reply_word(0) == 32'd5 && reply_word(1) == 32'd5, "write returns its value and a later read sees it");
        check(reply_word(3) == 32'h0504_0208, "CFG_FORMAT keeps its fields only");
        check(reply_word(5) == 32'h50524143 && reply_word(7) == 32'd0 && reply_word(8) == 32'h200,
              "writes to ID and unused addresses ignored");
        roots[0] = 5;

        // ===================================================================
        // Commit
        // ===================================================================
        request_begin(16'd4, 8'd6);
        request_op(1, 16'h0024, 32'd7);
        request_op(1, 16'h0014, 32'h0000_050A);
        request_op(1, 16'h0018, 32'h0000_0123);
        request_op(1, 16'h001C, 32'h0000_0456);
        request_op(1, 16'h0008, 32'h0000_0001);
        request_op(0, 16'h000C, 0);
        transact(16'd4, 8'd0);
        executed = executed + 1;
        roots[1] = 7;
        expect_xroot = 16'd0;
        check((reply_word(5) & 32'h4000) != 0, "commit pending right after the commit");
        #10000;
        request_begin(16'd5, 8'd1);
        request_op(0, 16'h000C, 0);
        transact(16'd5, 8'd0);
        executed = executed + 1;
        check((reply_word(0) & 32'h4000) == 0, "commit pending clears once the core has the set");
        build_expect_cfg(8, 2, 4, 1, 1, 10, 5, 16'h0123, 16'h0456);
        check(cfg_valid && cfg == expect_cfg, "committed set with root inverses in the core");

        before = cfg_changes;
        request_begin(16'd6, 8'd5);
        request_op(1, 16'h0028, 32'd11);
        request_op(1, 16'h0008, 32'd1);
        request_op(1, 16'h0028, 32'd13);
        request_op(1, 16'h0008, 32'd1);
        request_op(0, 16'h000C, 0);
        transact(16'd6, 8'd0);
        executed = executed + 1;
        #10000;
        roots[2] = 11;
        build_expect_cfg(8, 2, 4, 1, 1, 10, 5, 16'h0123, 16'h0456);
        check(cfg_changes == before + 2 && cfg_log[before] == expect_cfg, "first of two commits applied first");
        roots[2] = 13;
        build_expect_cfg(8, 2, 4, 1, 1, 10, 5, 16'h0123, 16'h0456);
        check(cfg_log[before + 1] == expect_cfg && cfg == expect_cfg, "second commit applied with its own values");

        // ===================================================================
        // Retry rule
        // ===================================================================
        request_begin(16'd7, 8'd2);
        request_op(1, 16'h0018, 32'h0111);
        request_op(0, 16'h0018, 0);
        transact(16'd7, 8'd0);
        executed = executed + 1;
        saved_length = got_length[current];
        for (i = 0; i < saved_length; i = i + 1)
            saved[i] = byte_of(i);

        request_begin(16'd7, 8'd2);
        request_op(1, 16'h0018, 32'h0222);
        request_op(0, 16'h0018, 0);
        phy_send_frame;
        next_frame(40);
        good = frame_ok && got_length[current] == saved_length;
        for (i = 0; i < saved_length; i = i + 1)
            good = good && byte_of(i) == saved[i];
        check(good, "retry answered with the cached reply");

        request_begin(16'd8, 8'd2);
        request_op(0, 16'h0018, 0);
        request_op(0, 16'h0124, 0);
        transact(16'd8, 8'd0);
        check(reply_word(0) == 32'h0111, "retry not executed again");
        check(reply_word(1) == executed, "CNT_REQUESTS counts executed requests only");
        executed = executed + 1;

        // ===================================================================
        // Malformed requests
        // ===================================================================
        request_begin(16'd9, 8'd0);
        transact(16'd9, 8'd1);

        request_begin(16'd10, 8'd17);
        for (i = 0; i < 17; i = i + 1)
            request_op(0, 16'h0000, 0);
        transact(16'd10, 8'd1);

        request_begin(16'd11, 8'd2);
        request_op(1, 16'h0018, 32'h0999);
        request_op(2, 16'h0018, 32'h0888);
        transact(16'd11, 8'd1);

        request_begin(16'd12, 8'd1);
        request[1] = 8'h02;
        request_op(1, 16'h0018, 32'h0777);
        transact(16'd12, 8'd1);

        request_begin(16'd13, 8'd6);
        request_op(1, 16'h0018, 32'h0666);
        request_op(1, 16'h0018, 32'h0555);
        transact(16'd13, 8'd1);

        request_begin(16'd14, 8'd2);
        request_op(0, 16'h0018, 0);
        request_op(0, 16'h0124, 0);
        transact(16'd14, 8'd0);
        check(reply_word(0) == 32'h0111, "malformed requests execute nothing");
        check(reply_word(1) == executed, "malformed requests are not counted");
        executed = executed + 1;

        // ===================================================================
        // Receive filter
        // ===================================================================
        request_begin(16'd20, 8'd1);
        request_op(1, 16'h0018, 32'h0020);
        frame_bad_fcs = 1'b1;
        phy_send_frame;
        expect_silence(20, "frame with a bad FCS dropped");

        request_begin(16'd21, 8'd1);
        request_op(1, 16'h0018, 32'h0021);
        frame_dst = 48'h0200_0000_0002;
        phy_send_frame;
        expect_silence(20, "frame for another MAC dropped");

        request_begin(16'd22, 8'd1);
        request_op(1, 16'h0018, 32'h0022);
        frame_type = 16'h88B6;
        phy_send_frame;
        expect_silence(20, "frame with another EtherType dropped");

        request_begin(16'd23, 8'd1);
        request_op(1, 16'h0018, 32'h0023);
        frame_error_at = 30;
        phy_send_frame;
        expect_silence(20, "frame with RX_ER dropped");

        request_begin(16'd24, 8'd1);
        request_op(1, 16'h0018, 32'h0024);
        request[0] = 8'h11;
        phy_send_frame;
        expect_silence(20, "frame of another message type dropped");

        request_begin(16'd25, 8'd1);
        request_op(0, 16'h0018, 0);
        frame_dst = 48'hFFFF_FFFF_FFFF;
        transact(16'd25, 8'd0);
        executed = executed + 1;
        check(reply_word(0) == 32'h0111, "broadcast request accepted, dropped frames not executed");

        // ===================================================================
        // Two-frame receive buffer
        // ===================================================================
        request_begin(16'd26, 8'd16);
        for (i = 0; i < 16; i = i + 1)
            request_op(0, 16'h0000, 0);
        phy_send_frame;
        wait (u_ctrl.u_request.state != 4'd0);
        for (j = 27; j < 30; j = j + 1) begin
            request_begin(j, 8'd1);
            request_op(0, 16'h0004, 0);
            phy_send_frame;
        end
        good = 1'b1;
        for (j = 26; j < 29; j = j + 1) begin
            next_frame(40);
            good = good && frame_ok && {byte_of(2), byte_of(3)} == j;
        end
        check(good, "two requests wait while one executes");
        expect_silence(20, "third waiting request dropped");
        executed = executed + 3;

        // ===================================================================
        // Reports
        // ===================================================================
        core_send(16'h0100, 60, time_us + 16'd500);
        next_frame(40);
        check_report(16'h0100, 16'd0);

        core_send(16'h0101, 20, time_us + 16'd1000);
        next_frame(40);
        check_report(16'h0101, 16'd0);

        core_send(16'h0102, 1072, time_us + 16'd500);
        next_frame(40);
        check_report(16'h0102, 16'd0);

        // report that becomes ready during a frame goes ahead of a waiting reply
        fork
            core_send(16'h0103, 1000, time_us + 16'd500);
            begin
                wait (seen_length > 0);
                request_begin(16'd30, 8'd1);
                request_op(0, 16'h0000, 0);
                phy_send_frame;
                core_send(16'h0104, 100, time_us + 16'd500);
            end
        join
        executed = executed + 1;
        next_frame(40);
        check_report(16'h0103, 16'd0);
        next_frame(40);
        check_report(16'h0104, 16'd0);
        next_frame(40);
        check(frame_ok && byte_of(0) == 8'h11 && {byte_of(2), byte_of(3)} == 16'd30,
              "reply sent after the reports that were ready");

        // ===================================================================
        // Deadline and link-down discard
        // ===================================================================
        core_send(16'h0200, 80, time_us - 16'd5);
        expect_silence(20, "late report discarded");
        core_send(16'h0201, 80, time_us + 16'd500);
        next_frame(40);
        check_report(16'h0201, 16'd1);

        phy_link = 1'b0;
        #2000;
        core_send(16'h0202, 80, time_us + 16'd500);
        expect_silence(20, "report discarded while the PHY link is down");
        request_begin(16'd31, 8'd2);
        request_op(0, 16'h000C, 0);
        request_op(0, 16'h0110, 0);
        transact(16'd31, 8'd0);
        executed = executed + 1;
        check((reply_word(0) & 32'h2000) == 0, "STATUS shows the Ethernet link down");
        check(reply_word(1) == 32'd2, "CNT_DISCARDED counts both discards");
        phy_link = 1'b1;
        #2000;
        core_send(16'h0203, 80, time_us + 16'd500);
        next_frame(40);
        check_report(16'h0203, 16'd2);

        // polled PHY state forced at the ctrl output, the poll is in ctrl_tb
        force u_ctrl.mdio_link_up = 1'b0;
        #2000;
        core_send(16'h0204, 80, time_us + 16'd500);
        expect_silence(20, "report discarded while the polled link is down");
        request_begin(16'd33, 8'd2);
        request_op(0, 16'h000C, 0);
        request_op(0, 16'h0110, 0);
        transact(16'd33, 8'd0);
        executed = executed + 1;
        check((reply_word(0) & 32'h2000) == 0, "STATUS bit 13 down with the polled link");
        check(reply_word(1) == 32'd3, "CNT_DISCARDED counts the discard");
        release u_ctrl.mdio_link_up;
        #2000;
        core_send(16'h0205, 80, time_us + 16'd500);
        next_frame(40);
        check_report(16'h0205, 16'd3);

        // ===================================================================
        // Clock monitor and time base
        // ===================================================================
        before = core_time_us;
        #10000;
        check(core_time_us - before >= 9 && core_time_us - before <= 11, "time base counts microseconds in the core");

        heartbeat_run = 1'b0;
        #600;
        check(!link_lost, "no loss for a heartbeat gap under 1 us");
        heartbeat_run = 1'b1;
        #2000;
        heartbeat_run = 1'b0;
        #1150;
        check(link_lost && core_link_lost, "link clock lost after 1 us without a heartbeat");
        count_link = 1'b1;
        #1000;
        heartbeat_run = 1'b1;
        #3000;
        check(link_lost, "link clock not present before 64 heartbeat changes");
        #3000;
        check(!link_lost && !core_link_lost, "link clock present again after 64 changes");
        count_link = 1'b0;
        count_core = 1'b1;
        #1000;
        count_core = 1'b0;
        #1000;
        request_begin(16'd32, 8'd7);
        request_op(0, 16'h000C, 0);
        request_op(0, 16'h0120, 0);
        request_op(0, 16'h0118, 0);
        request_op(0, 16'h011C, 0);
        request_op(0, 16'h0100, 0);
        request_op(0, 16'h0114, 0);
        request_op(0, 16'h0104, 0);
        transact(16'd32, 8'd0);
        executed = executed + 1;
        check((reply_word(0) & 32'h0100) != 0, "STATUS shows the link clock present");
        check(reply_word(1) == 32'd1, "CNT_LINK_LOSSES counts one loss");
        check(reply_word(2) == cnt_link && reply_word(3) == cnt_link + 7, "link domain counters");
        check(reply_word(4) == cnt_core && reply_word(5) == cnt_core + 4 &&
              reply_word(6) == cnt_core + 1 && cnt_core > 100, "core domain counters");

        // ===================================================================
        // Link and sram soft resets
        // ===================================================================
        request_begin(16'd40, 8'd1);
        request_op(1, 16'h0008, 32'h0000_0900);
        transact(16'd40, 8'd0);
        executed = executed + 1;
        reply_end = got_time[current];
        #2000;
        check(pulse_count[0] == 1 && pulse_count[3] == 1 && pulse_count[1] == 0, "link and sram soft resets pulse");
        check(pulse_width[0] == 16 && pulse_width[3] == 16, "soft reset lasts 16 ctrl cycles");
        check(pulse_start[0] > reply_end, "reply sent before the soft reset");

        // ===================================================================
        // ctrl soft reset
        // ===================================================================
        request_begin(16'd41, 8'd2);
        request_op(1, 16'h0018, 32'h0333);
        request_op(1, 16'h0008, 32'h0000_1000);
        transact(16'd41, 8'd0);
        reply_end = got_time[current];
        request_begin(16'd42, 8'd3);
        request_op(0, 16'h0018, 0);
        request_op(0, 16'h0124, 0);
        request_op(0, 16'h0028, 0);
        fork
            phy_send_frame;
            begin
                wait (u_ctrl.regs_rst === 1'b1);
                wait (u_ctrl.regs_rst === 1'b0);
            end
        join
        request_begin(16'd43, 8'd1);
        request_op(0, 16'h0018, 0);
        phy_send_frame;
        next_frame(120);
        check(pulse_count[4] == 1 && pulse_start[4] > reply_end, "ctrl soft reset after its reply");
        check(frame_ok && {byte_of(2), byte_of(3)} == 16'd42 && reply_word(0) == 32'h200 &&
              reply_word(1) == 32'd0 && reply_word(2) == 32'd2, "ctrl soft reset restores registers and counters");
        next_frame(120);
        check(frame_ok && {byte_of(2), byte_of(3)} == 16'd43 && reply_word(0) == 32'h200,
              "request right after the ctrl reset executes");
        build_expect_cfg(8, 2, 4, 1, 1, 10, 5, 16'h0123, 16'h0456);
        check(cfg == expect_cfg, "ctrl soft reset keeps the committed set");
        executed = 2;

        request_begin(16'd44, 8'd1);
        request_op(1, 16'h0008, 32'h0000_1000);
        transact(16'd44, 8'd0);
        saved_length = got_length[current];
        for (i = 0; i < saved_length; i = i + 1)
            saved[i] = byte_of(i);
        #2000;
        request_begin(16'd44, 8'd1);
        request_op(1, 16'h0008, 32'h0000_1000);
        phy_send_frame;
        next_frame(120);
        good = frame_ok;
        for (i = 0; i < saved_length; i = i + 1)
            good = good && byte_of(i) == saved[i];
        check(good, "retry after a ctrl soft reset answered from the cache");
        #2000;
        check(pulse_count[4] == 2, "retried reset request not executed again");

        // ===================================================================
        // eth soft reset in mid-traffic
        // ===================================================================
        allow_cut  = 1'b1;
        stream_run = 1'b1;
        #5000;
        request_begin(16'd50, 8'd1);
        request_op(1, 16'h0008, 32'h0000_0400);
        phy_send_frame;
        wait (soft_reset[2] === 1'b1);
        wait (u_eth.rx_rst === 1'b1);
        wait (u_eth.rx_rst === 1'b0);
        request_begin(16'd51, 8'd1);
        request_op(0, 16'h0000, 0);
        phy_send_frame;
        #60000;
        stream_run = 1'b0;
        wait (report_valid === 1'b0);
        #30000;
        allow_cut = 1'b0;

        reports_seen = 0;
        last_seq = 0;
        good = 1'b1;
        j = 0;
        while (got_read < got_count) begin
            next_frame(1);
            if (byte_of(0) == 8'h01) begin
                check_report({byte_of(2), byte_of(3)}, {byte_of(4), byte_of(5)});
                good = good && ({byte_of(2), byte_of(3)} > last_seq);
                last_seq = {byte_of(2), byte_of(3)};
                reports_seen = reports_seen + 1;
            end else if ({byte_of(2), byte_of(3)} == 16'd50) begin
                j = j | 1;
                check(pulse_count[2] == 0 || got_time[current] < pulse_start[2], "eth reset reply sent first");
            end else if ({byte_of(2), byte_of(3)} == 16'd51) begin
                j = j | 2;
                check(reply_word(0) == 32'h50524143, "request right after the eth reset executes");
            end
        end
        check(j == 3, "replies before and after the eth reset");
        check(good && reports_seen > 10 && last_seq >= stream_seq - 2, "reports in order across the eth reset");
        check(cut_frames <= 1, "at most one frame cut by the eth reset");
        executed = executed + 2;

        // ===================================================================
        // Core reset alone in the middle of a record
        // ===================================================================
        fork
            core_send(16'h0300, 500, time_us + 16'd500);
            begin
                #1000;
                force_core = 1'b1;
                #100;
                force_core = 1'b0;
            end
        join
        check(record_aborted, "record cut by the core reset");
        check(!cfg_valid || core_rst, "committed set invalid while the core restarts");
        @(negedge core_rst);
        #0.5;
        core_send(16'h0301, 90, time_us + 16'd500);
        next_frame(40);
        check_report(16'h0301, 16'd0);
        expect_silence(20, "cut record never sent");
        build_expect_cfg(8, 2, 4, 1, 1, 10, 5, 16'h0123, 16'h0456);
        check(cfg_valid && cfg == expect_cfg, "committed set delivered again after the core reset");

        // ===================================================================
        // eth reset while a request is on the wire
        // ===================================================================
        request_begin(16'd60, 8'd1);
        request_op(0, 16'h0000, 0);
        fork
            phy_send_frame;
            begin
                #300;
                force_eth = 1'b1;
                #100;
                force_eth = 1'b0;
            end
        join
        expect_silence(20, "request cut by the eth reset dropped");
        request_begin(16'd61, 8'd1);
        request_op(0, 16'h0110, 0);
        transact(16'd61, 8'd0);
        check(reply_word(0) == 32'd0, "eth reset clears CNT_DISCARDED");

        #5000;
        check(got_count == got_read, "no unexpected frames");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

