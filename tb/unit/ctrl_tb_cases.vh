// ---------------------------------------------------------------------------
// ctrl_tb_cases.vh : test sequence of ctrl_tb
// ---------------------------------------------------------------------------
    reg  [31:0]  value;
    reg  [203:0] expect_cfg;
    reg  [63:0]  expect_bits;
    integer      n;
    integer      before;
    integer      frames_before;
    integer      polls_before;
    integer      selects_before;
    integer      changes_before;
    real         kilohertz;
    real         spacing;

    // values that leave ctrl must not move while the flash is read
    integer      moved_during_read = 0;

    always @(host_mac or board_mac or mdio_link_up)
        if (dut.flash_busy && !rst && !eth_ctrl_rst)
            moved_during_read = moved_during_read + 1;

    always @(capture_mode or capture_enable or capture_continuous or capture_arg)
        if (dut.flash_busy && !rst && !core_rst && !eth_ctrl_rst)
            moved_during_read = moved_during_read + 1;

    // PHY reset released 2000 ctrl cycles after the power-on reset
    initial begin
        #39000;
        check(phy_rst_n === 1'b0, "PHY reset held for its hold time");
        #2000;
        check(phy_rst_n === 1'b1, "PHY reset released after its hold time");
    end

    task run_clocks;
        input [4:0] run;
        begin
            {sram_run, rx_run, tx_run, core_run, link_run} = run;
        end
    endtask

    task wait_polls;
        input integer count;
        integer waited;
        begin
            waited = 0;
            while (polls < count && waited < 10000) begin
                #1000;
                waited = waited + 1;
            end
        end
    endtask

    task wait_mdio_idle;
        begin
            #100;
            wait (dut.u_mdio.host_pending === 1'b0);
            #2000;
        end
    endtask

    // one request with a soft reset of ctrl, then the register reads
    task soft_reset_and_read;
        begin
            selects_before = flash.selects;
            changes_before = cfg_changes;
            write_register(16'h0008, 32'h0000_1000);
            new_request;
            add_op(1'b0, 16'h0080, 0);
            add_op(1'b0, 16'h0048, 0);
            add_op(1'b0, 16'h004C, 0);
            add_op(1'b0, 16'h0040, 0);
            add_op(1'b0, 16'h0044, 0);
            add_op(1'b0, 16'h0010, 0);
            add_op(1'b0, 16'h0014, 0);
            add_op(1'b0, 16'h0018, 0);
            add_op(1'b0, 16'h001C, 0);
            add_op(1'b0, 16'h0020, 0);
            add_op(1'b0, 16'h003C, 0);
            add_op(1'b0, 16'h0070, 0);
            add_op(1'b0, 16'h0050, 0);
            add_op(1'b0, 16'h0054, 0);
            execute;
            check(flash.selects == selects_before + 1 && flash.last_bytes == 88,
                  "ctrl soft reset reads the sector again");
            check(reply_time > flash.release_time, "request after the soft reset waits for the read");
        end
    endtask

    task check_default_registers;
        begin
            check(reply_word(1) == 32'h0200 && reply_word(2) == 32'h1 &&
                  reply_word(3) == 32'hFFFF && reply_word(4) == 32'hFFFFFFFF, "MAC registers keep their reset values");
            check(reply_word(5) == 32'h00060C10 && reply_word(6) == 32'h2800080D &&
                  reply_word(7) == 32'h200 && reply_word(8) == 32'h1C0 &&
                  reply_word(9) == 32'd1 && reply_word(10) == 32'd135, "configuration keeps its reset values");
            check(reply_word(11) == 32'h00010100 && reply_word(12) == 32'd0 && reply_word(13) == 32'd0,
                  "MDIO and capture settings keep their reset values");
        end
    endtask

    initial begin
        // ===================================================================
        // Power-up read of a valid sector
        // ===================================================================
        for (n = 0; n < 9; n = n + 1)
            crc_input[n] = "1" + n;
        check(crc32_bytes(9) == 32'hCBF43926, "testbench CRC-32 check value");

        image_board    = 48'h0212_3456_789A;
        image_host     = 48'h001B_21AA_BBCC;
        image_words[0] = 32'hF5F4_F2E8;
        image_words[1] = 32'h0123_050A;
        image_words[2] = 32'h0000_0123;
        image_words[3] = 32'h0000_0456;
        image_words[4] = 32'hABCD_EF05;
        image_words[5] = 32'd7;
        image_words[6] = 32'd11;
        image_words[7] = 32'd13;
        image_words[8] = 32'd17;
        image_words[9] = 32'd19;
        image_words[10] = 32'd23;
        image_words[11] = 32'd29;
        image_words[12] = 32'h0002_0105;
        image_words[13] = 32'h0000_0303;
        image_words[14] = 32'hFFFF_BEEF;
        build_sector;
        load_flash;
        phy.registers[1] = 16'h796D;
        phy.registers[2] = 16'h0141;
        phy.registers[3] = 16'h0DD1;

        #200;
        por = 1'b0;
        #5000;
        check(flash_cs_n === 1'b0 && eth_ctrl_rst === 1'b1 && !cfg_valid,
              "flash read runs, MAC side and core wait for it");

        new_request;
        add_op(1'b0, 16'h0080, 0);
        add_op(1'b0, 16'h0048, 0);
        add_op(1'b0, 16'h004C, 0);
        add_op(1'b0, 16'h0040, 0);
        add_op(1'b0, 16'h0044, 0);
        add_op(1'b0, 16'h0010, 0);
        add_op(1'b0, 16'h0014, 0);
        add_op(1'b0, 16'h0018, 0);
        add_op(1'b0, 16'h001C, 0);
        add_op(1'b0, 16'h0020, 0);
        add_op(1'b0, 16'h003C, 0);
        add_op(1'b0, 16'h0070, 0);
        add_op(1'b0, 16'h0050, 0);
        add_op(1'b0, 16'h0054, 0);
        add_op(1'b0, 16'h000C, 0);
        execute;
        check(reply_time > flash.release_time, "request sent during the read waits for it");
        check(flash.release_time < 62000.0, "sector read within 62 us of the reset");
        check(flash.selects == 1 && flash.last_command == 8'h03 && flash.last_address == 24'h3F0000 &&
              flash.last_bytes == 88, "one read command 0x03 of 88 bytes at 0x3F0000");
        check(flash.errors == 0, "flash selected in mode 0, whole bytes only");
        check(flash.period_min > 79.9 && flash.high_min > 39.9 && flash.low_min > 39.9,
              "flash clock at most 12.5 MHz, half periods of 40 ns");
        check(reply_word(0) == 32'h0000_0103, "FLASH_STATUS: finished, in use, outcome 0, version 1");
        check(reply_word(1) == 32'h0212 && reply_word(2) == 32'h3456_789A &&
              reply_word(3) == 32'h001B && reply_word(4) == 32'h21AA_BBCC, "MAC registers loaded");
        check(reply_word(5) == 32'h0504_0208 && reply_word(6) == 32'h0123_050A &&
              reply_word(7) == 32'h0123 && reply_word(8) == 32'h0456, "configuration registers loaded");
        check(reply_word(9) == 32'd5 && reply_word(10) == 32'd29, "root registers loaded");
        check(reply_word(11) == 32'h0002_0105 && reply_word(12) == 32'h0000_0303 &&
              reply_word(13) == 32'h0000_BEEF, "MDIO and capture registers loaded");
        check(eth_ctrl_rst === 1'b0 && host_mac == image_host && board_mac == image_board,
              "MAC addresses handed over after the read");

        #10000;
        expect_cfg = image_cfg(1'b0);
        check(cfg_valid && cfg == expect_cfg && cfg_changes == 1, "loaded values committed once, cross-root K included");
        check(cfg_time > flash.release_time, "no commit before the read has finished");
        check(capture_mode == 3'd3 && capture_enable && capture_continuous && capture_arg == 16'hBEEF && !capture_arm,
              "capture settings reach the core");

        // ===================================================================
        // Link polling
        // ===================================================================
        run_clocks(5'b00000);
        polls_before = polls;
        wait_polls(polls_before + 2);
        check(polls >= polls_before + 2, "polls run");
        spacing = poll_times[polls_before + 1] - poll_times[polls_before];
        check(spacing > 1999000.0 && spacing < 2001000.0, "polls 2 ms apart at an interval of 2");
        check(phy.last_phy == 5'd5 && phy.last_op == 2'b10 && phy.errors == 0, "poll reads register 1 of PHY 5");
        expect_bits = {18'd0, 32'hFFFFFFFF, 4'b0110, 5'd5, 5'd1};
        check(frame_driven == 46 && driven_frame[45:0] == expect_bits[45:0],
              "poll frame: 32-bit preamble, start, read, PHY and register bit for bit, then released");
        check(phy.high_min > 199.0 && phy.low_min > 199.0, "MDC at 2.5 MHz");
        check(contention == 0, "master never drives while the PHY does");

        write_register(16'h0070, 32'h0000_0105);
        read_register(16'h0070, value);
        check(value == 32'h0001_0105, "interval 0 reads as 1");
        polls_before = polls;
        wait_polls(polls_before + 3);
        spacing = poll_times[polls_before + 2] - poll_times[polls_before + 1];
        check(spacing > 999000.0 && spacing < 1001000.0, "polls 1 ms apart at an interval of 0");

        phy.registers[1] = 16'h7969;
        wait_polls(polls + 1);
        #1000;
        new_request;
        add_op(1'b0, 16'h0078, 0);
        add_op(1'b0, 16'h000C, 0);
        execute;
        check(reply_bits(0, 18, 1) == 0 && mdio_link_up === 1'b0, "polled link down after register 1 bit 2 clears");
        check(reply_bits(1, 13, 1) == 0, "STATUS bit 13 down with the in-band status up");

        phy.registers[1] = 16'h796D;
        wait_polls(polls + 1);
        #1000;
        read_register(16'h000C, value);
        check(value[13] == 1'b1 && mdio_link_up === 1'b1, "link up again after the next poll");

        phy.registers[1] = 16'h7969;
        wait_polls(polls + 1);
        #1000;
        write_register(16'h0070, 32'h0001_0005);
        #1000;
        polls_before = polls;
        new_request;
        add_op(1'b0, 16'h0078, 0);
        add_op(1'b0, 16'h000C, 0);
        execute;
        check(reply_bits(0, 18, 1) == 0, "polled state kept while polling is disabled");
        check(reply_bits(1, 13, 1) == 1 && mdio_link_up === 1'b1, "link follows the in-band status alone");
        #1500000;
        check(polls == polls_before, "no poll while polling is disabled");
        phy.registers[1] = 16'h796D;

        // ===================================================================
        // Host MDIO commands
        // ===================================================================
        frames_before = phy.frames;
        new_request;
        add_op(1'b1, 16'h0074, 32'h1004_01E1);
        add_op(1'b0, 16'h0078, 0);
        execute;
        check(reply_bits(1, 16, 1) == 1, "busy while the command waits");
        wait_mdio_idle;
        expect_bits = {32'hFFFFFFFF, 4'b0101, 5'd5, 5'd4, 2'b10, 16'h01E1};
        check(phy.frames == frames_before + 1 && phy.registers[4] == 16'h01E1 && phy.errors == 0,
              "write command reaches PHY register 4");
        check(frame_driven == 64 && driven_frame == expect_bits, "write frame bit for bit");
        read_register(16'h0078, value);
        check(value[16] == 1'b0 && value[31:24] == 8'd1, "busy clears and the command count advances");

        new_request;
        add_op(1'b1, 16'h0074, 32'h0002_0000);
        execute;
        wait_mdio_idle;
        expect_bits = {18'd0, 32'hFFFFFFFF, 4'b0110, 5'd5, 5'd2};
        check(frame_driven == 46 && driven_frame[45:0] == expect_bits[45:0], "read frame driven bit for bit");
        read_register(16'h0078, value);
        check(value[15:0] == 16'h0141 && value[31:24] == 8'd2 && value[17:16] == 2'b00,
              "read command returns the PHY register");

        frames_before = phy.frames;
        new_request;
        add_op(1'b1, 16'h0074, 32'h0003_0000);
        add_op(1'b1, 16'h0074, 32'h1009_5555);
        add_op(1'b0, 16'h0078, 0);
        execute;
        check(reply_bits(2, 16, 2) == 3, "second command refused while the first pends");
        wait_mdio_idle;
        #20000;
        read_register(16'h0078, value);
        check(phy.frames == frames_before + 1 && phy.last_reg == 5'd3 && phy.registers[9] == 16'h0,
              "refused command never reaches the PHY");
        check(value[15:0] == 16'h0DD1 && value[31:24] == 8'd3 && value[17] == 1'b1,
              "refused flag stays until the next accepted command");
        write_register(16'h0074, 32'h0002_0000);
        wait_mdio_idle;
        read_register(16'h0078, value);
        check(value[17] == 1'b0 && value[31:24] == 8'd4, "accepted command clears the refused flag");

        // command written during a poll starts after it
        write_register(16'h0070, 32'h0001_0105);
        wait (dut.u_mdio.active === 1'b1 && dut.u_mdio.frame_host === 1'b0);
        polls_before  = polls;
        frames_before = phy.frames;
        write_register(16'h0074, 32'h0003_0000);
        wait_mdio_idle;
        check(phy.frames == frames_before + 2 && polls == polls_before + 1 && phy.last_reg == 5'd3,
              "command during a poll runs after the poll frame");
        check(contention == 0 && phy.errors == 0, "no contention, no frame error");

        // ===================================================================
        // Clock monitor
        // ===================================================================
        // Each reading waits for one whole millisecond window after the
        // clocks changed.
        run_clocks(5'b11111);
        #2050000;
        new_request;
        add_op(1'b0, 16'h0094, 0);
        add_op(1'b0, 16'h0098, 0);
        add_op(1'b0, 16'h009C, 0);
        add_op(1'b0, 16'h00A0, 0);
        add_op(1'b0, 16'h00A4, 0);
        add_op(1'b0, 16'h0090, 0);
        execute;
        kilohertz = 1.0e6 / (2.0 * LINK_HALF);
        check(reply_word(0) > kilohertz - 2.0 && reply_word(0) < kilohertz + 2.0, "CLOCK_FREQ0, link_sclk");
        kilohertz = 1.0e6 / (2.0 * CORE_HALF);
        check(reply_word(1) > kilohertz - 2.0 && reply_word(1) < kilohertz + 2.0, "CLOCK_FREQ1, core");
        kilohertz = 1.0e6 / (2.0 * TX_HALF);
        check(reply_word(2) > kilohertz - 2.0 && reply_word(2) < kilohertz + 2.0, "CLOCK_FREQ2, eth_tx");
        kilohertz = 1.0e6 / (2.0 * RX_HALF);
        check(reply_word(3) > kilohertz - 2.0 && reply_word(3) < kilohertz + 2.0, "CLOCK_FREQ3, eth_rx");
        kilohertz = 1.0e6 / (2.0 * SRAM_HALF);
        check(reply_word(4) > kilohertz - 2.0 && reply_word(4) < kilohertz + 2.0, "CLOCK_FREQ4, sram");
        check(reply_word(5) == 32'h1F, "CLOCK_STATUS, every clock present");

        run_clocks(5'b01000);
        #2050000;
        new_request;
        add_op(1'b0, 16'h00A4, 0);
        add_op(1'b0, 16'h0090, 0);
        add_op(1'b0, 16'h00A0, 0);
        execute;
        check(reply_word(0) == 32'd0 && reply_word(1) == 32'h08, "stopped clocks read 0 kHz and absent");
        kilohertz = 1.0e6 / (2.0 * RX_HALF);
        check(reply_word(2) > kilohertz - 2.0 && reply_word(2) < kilohertz + 2.0, "running eth_rx clock unaffected");

        run_clocks(5'b10000);
        force_sram = 1'b1;
        #2050000;
        read_register(16'h00A4, value);
        check(value > 99998 && value < 100002, "sram clock counted while its domain is held in reset");
        force_sram = 1'b0;
        run_clocks(5'b10010);
        #2000;

        // ===================================================================
        // Capture settings, commands and status
        // ===================================================================
        new_request;
        add_op(1'b1, 16'h0050, 32'hFFFF_F104);
        add_op(1'b1, 16'h0054, 32'h0001_2345);
        add_op(1'b0, 16'h0050, 0);
        add_op(1'b0, 16'h0054, 0);
        execute;
        check(reply_word(2) == 32'h0000_0104 && reply_word(3) == 32'h0000_2345, "capture registers keep their fields");
        #1000;
        check(capture_mode == 3'd4 && capture_enable && !capture_continuous && capture_arg == 16'h2345,
              "capture settings follow a write within 1 us");

        before = commands;
        n      = arm_changes;
        write_register(16'h0058, 32'h0000_0001);
        #1000;
        check(arm_changes == n + 1 && capture_arm === 1'b1, "arm flips capture_arm once");
        check(commands == before + 1 && command_log[before][38:36] == 3'd1, "arm also goes to sram for its count");

        new_request;
        add_op(1'b1, 16'h005C, 32'h7FFF_1234);
        add_op(1'b1, 16'h0060, 32'hFFFF_8000);
        add_op(1'b0, 16'h005C, 0);
        add_op(1'b0, 16'h0060, 0);
        add_op(1'b1, 16'h0058, 32'h0000_0702);
        execute;
        #1000;
        check(reply_word(2) == 32'h1234 && reply_word(3) == 32'h8000, "readout registers keep their fields");
        check(commands == before + 2 && command_log[before + 1] == {3'd2, 5'd7, 15'h1234, 16'h8000},
              "readout command with slot, offset and count reaches sram once");

        write_register(16'h0058, 32'h0000_0300);
        write_register(16'h0058, 32'h0000_0405);
        #1000;
        check(commands == before + 2 && arm_changes == n + 1, "commands 0 and 5 ignored");

        new_request;
        add_op(1'b1, 16'h0058, 32'h0000_0304);
        add_op(1'b1, 16'h0058, 32'h0000_0403);
        execute;
        #1000;
        check(commands >= before + 3 && command_log[commands - 1][38:31] == {3'd3, 5'd4},
              "last of two quick commands delivered");

        sram_status   = 32'h00A5_F3FF;
        slots_kept    = 32'h8000_0001;
        capture_armed = 1'b0;
        #1000;
        new_request;
        add_op(1'b0, 16'h0064, 0);
        add_op(1'b0, 16'h0068, 0);
        execute;
        check(reply_word(0) == 32'h00A5_F2FF && reply_word(1) == 32'h8000_0001,
              "CAPTURE_STATUS and SLOTS_KEPT from sram, bit 8 from the core");
        capture_armed = 1'b1;
        sram_status   = 32'h0011_1000;
        #1000;
        read_register(16'h0064, value);
        check(value == 32'h0011_1100, "trigger armed bit from the core");

        force_sram = 1'b1;
        #1000;
        before = commands;
        new_request;
        add_op(1'b1, 16'h0058, 32'h0000_0502);
        add_op(1'b0, 16'h0064, 0);
        add_op(1'b0, 16'h0068, 0);
        execute;
        check(reply_word(1) == 32'h0000_0100 && reply_word(2) == 32'd0, "status reads 0 while sram is in reset");
        #2000;
        check(commands == before, "command waits while sram is in reset");
        force_sram = 1'b0;
        #2000;
        check(commands == before + 1 && command_log[before][38:31] == {3'd2, 5'd5},
              "command delivered once sram leaves reset");

        force_core = 1'b1;
        #200;
        force_core = 1'b0;
        @(negedge core_rst);
        n = arm_changes;
        #3000;
        check(capture_arm === 1'b0 && arm_changes == n, "no arm after a core reset");
        check(capture_mode == 3'd4 && capture_enable && capture_arg == 16'h2345,
              "capture settings delivered again after a core reset");
        write_register(16'h0058, 32'h0000_0001);
        #1000;
        check(capture_arm === 1'b1 && arm_changes == n + 1, "next arm after the core reset flips capture_arm");

        // ===================================================================
        // Cross-root ratio and commit
        // ===================================================================
        new_request;
        add_op(1'b1, 16'h0014, 32'hBEEF_080D);
        add_op(1'b0, 16'h0014, 0);
        add_op(1'b1, 16'h0008, 32'h0000_0001);
        execute;
        #10000;
        check(reply_word(1) == 32'hBEEF_080D, "CFG_SEARCH keeps bits 31:16");
        check(cfg[203:188] == 16'hBEEF && cfg[23:16] == 8'd13 && cfg[27:24] == 4'd8,
              "CFG_SEARCH bits 31:16 committed into bits 203:188");
        expect_cfg = cfg;

        // ===================================================================
        // Sector outcomes after a ctrl soft reset
        // ===================================================================
        run_clocks(5'b00010);
        erase_flash;
        soft_reset_and_read;
        check(reply_word(0) == 32'h0000_FF05, "erased sector: outcome 1, not in use");
        check_default_registers;
        check(cfg_changes == changes_before && cfg == expect_cfg, "no commit after a soft reset");
        check(host_mac == 48'hFFFF_FFFF_FFFF && board_mac == 48'h0200_0000_0001 && eth_ctrl_rst === 1'b0,
              "reset MAC values handed over, MAC side not reset");

        build_sector;
        sector[2] = 8'h51;
        seal_sector;
        load_flash;
        soft_reset_and_read;
        check(reply_word(0) == 32'h0000_0109, "wrong signature: outcome 2");
        check_default_registers;

        build_sector;
        sector[4] = 8'h02;
        seal_sector;
        load_flash;
        soft_reset_and_read;
        check(reply_word(0) == 32'h0000_0209, "wrong version: outcome 2, version shown");
        check_default_registers;

        build_sector;
        sector[30] = sector[30] ^ 8'h10;
        load_flash;
        soft_reset_and_read;
        check(reply_word(0) == 32'h0000_010D, "wrong CRC: outcome 3");
        check_default_registers;

        image_board    = 48'h0266_7788_99AA;
        image_words[1] = 32'h0040_0C07;
        image_words[12] = 32'h0003_0105;
        build_sector;
        load_flash;
        soft_reset_and_read;
        check(reply_word(0) == 32'h0000_0103 && reply_word(1) == 32'h0266 && reply_word(6) == 32'h0040_0C07,
              "valid sector loaded again after a soft reset");
        check(cfg_changes == changes_before && cfg == expect_cfg, "loaded again without a commit");
        #1000;
        check(board_mac == 48'h0266_7788_99AA, "new board MAC handed over after the read");
        check(moved_during_read == 0, "MAC, capture and link outputs held during every read");

        // ===================================================================
        // Power-up with an erased sector
        // ===================================================================
        erase_flash;
        selects_before = flash.selects;
        por = 1'b1;
        #1000;
        por = 1'b0;
        #5000;
        check(eth_ctrl_rst === 1'b1 && !cfg_valid && mdio_link_up === 1'b1,
              "power-on reset holds the MAC side, polled link reads up");
        read_register(16'h0080, value);
        check(value == 32'h0000_FF05 && flash.selects == selects_before + 1, "erased sector at power-up: outcome 1");
        #10000;
        image_words[0] = 32'h0006_0C10;
        image_words[1] = 32'h2800_080D;
        image_words[2] = 32'h200;
        image_words[3] = 32'h1C0;
        image_words[4] = 32'd1;
        image_words[5] = 32'd138;
        image_words[6] = 32'd2;
        image_words[7] = 32'd137;
        image_words[8] = 32'd3;
        image_words[9] = 32'd136;
        image_words[10] = 32'd4;
        image_words[11] = 32'd135;
        expect_cfg = image_cfg(1'b0);
        check(cfg_valid && cfg == expect_cfg && cfg_time > flash.release_time,
              "reset values committed after the read, K = 0x2800");
        check(host_mac == 48'hFFFF_FFFF_FFFF && board_mac == 48'h0200_0000_0001 && eth_ctrl_rst === 1'b0,
              "reset MAC values handed over after the read");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end
