// ---------------------------------------------------------------------------
// prach_top_tb.sv : device-level testbench driven by a case plan
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module prach_top_tb #(
    parameter GRADE          = 8,
    parameter SRAM_READ_EDGE = 1,
    parameter SRAM_CORNER    = 0
);

    // =======================================================================
    // Sizes
    // =======================================================================
    localparam MAX_RUNS     = 65536;
    localparam MAX_BYTES    = 1 << 20;
    localparam MAX_FRAMES   = 1024;
    localparam MAX_PROFILES = 1 << 16;
    localparam MAX_RX       = 4096;
    localparam MAX_WORDS    = 1 << 18;

    localparam [9:0] COMMA_MINUS = 10'h17C;
    localparam [9:0] COMMA_PLUS  = 10'h283;

    // =======================================================================
    // Device under test
    // =======================================================================
    reg         osc_50m      = 1'b0;
    reg         link_clk_p   = 1'b0;
    reg  [7:0]  link_data_p  = 8'd0;
    reg         rgmii_rxc    = 1'b0;
    reg  [3:0]  rgmii_rxd    = 4'b1101;
    reg         rgmii_rx_ctl = 1'b0;
    wire        rgmii_txc;
    wire [3:0]  rgmii_txd;
    wire        rgmii_tx_ctl;
    wire        mdc;
    wire        mdio;
    wire        phy_rst_n;
    wire        sram_clk;
    wire [19:0] sram_addr;
    wire [35:0] sram_dq;
    wire        sram_ce_n;
    wire        sram_we_n;
    wire        sram_oe_n;
    wire        sram_adv_n;
    wire [3:0]  sram_bw_n;
    wire        sram_zz;
    wire        flash_cs_n;
    wire        flash_mosi;
    wire        flash_miso;
    wire [3:0]  led;

    // Board pull-ups on MDIO and the flash data output
    assign (weak1, weak0) mdio       = 1'b1;
    assign (weak1, weak0) flash_miso = 1'b1;

    // the netlist is synthesized for one grade and keeps no parameter
    prach_top #(
`ifndef NETLIST
        .GRADE        (GRADE)
`endif
    ) dut (
        .osc_50m      (osc_50m),
        .link_clk_p   (link_clk_p),
        .link_data_p  (link_data_p),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .mdc          (mdc),
        .mdio         (mdio),
        .phy_rst_n    (phy_rst_n),
        .sram_clk     (sram_clk),
        .sram_addr    (sram_addr),
        .sram_dq      (sram_dq),
        .sram_ce_n    (sram_ce_n),
        .sram_we_n    (sram_we_n),
        .sram_oe_n    (sram_oe_n),
        .sram_adv_n   (sram_adv_n),
        .sram_bw_n    (sram_bw_n),
        .sram_zz      (sram_zz),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_miso),
        .led          (led)
    );

    // =======================================================================
    // Board
    // =======================================================================
    reg phy_link_up   = 1'b1;
    reg phy_reset_off = 1'b0;

    // SRAM board timing of the interface timing budget, in ps: typical
    // corner 0, corner 1 with the latest inputs against the earliest clock
    // and the latest read data, corner 2 with the earliest inputs against
    // the latest clock and the earliest change of read data.
    localparam integer SRAM_CLOCK  = SRAM_CORNER == 1 ? 2958 : SRAM_CORNER == 2 ? 3336 : 3147;
    localparam integer SRAM_INPUT  = SRAM_CORNER == 1 ? 3911 : SRAM_CORNER == 2 ? 2937 : 3424;
    localparam integer SRAM_VALID  = SRAM_CORNER == 1 ? 5448 : SRAM_CORNER == 2 ? 5070 : 4870;
    localparam integer SRAM_CHANGE = SRAM_CORNER == 2 ? 2243 : 2821;

    sram_nobl #(
        .READ_EDGE     (SRAM_READ_EDGE),
        .CLOCK_DELAY   (SRAM_CLOCK),
        .INPUT_HOLD    (SRAM_INPUT),
        .SETUP         (1500),
        .HOLD          (500),
        .OUTPUT_DELAY  (SRAM_VALID),
        .OUTPUT_HOLD   (SRAM_CHANGE),
        .CAPTURE_SETUP (317),
        .CAPTURE_HOLD  (258)
    ) sram (
        .clk   (sram_clk),
        .addr  (sram_addr),
        .dq    (sram_dq),
        .ce_n  (sram_ce_n),
        .we_n  (sram_we_n),
        .oe_n  (sram_oe_n),
        .adv_n (sram_adv_n),
        .bw_n  (sram_bw_n),
        .zz    (sram_zz)
    );

    // phy_reset_off stands in for the 10 ms PHY reset in cases that need
    // the PHY registers sooner
    mdio_phy phy (
        .mdc     (mdc),
        .mdio    (mdio),
        .rst_n   (phy_rst_n | phy_reset_off),
        .link_up (phy_link_up)
    );

    // The flash clock has no pin of its own and is taken from USRMCLK
    spi_flash flash (
        .cs_n (flash_cs_n),
        .sck  (dut.flash_clock.MCLK),
        .mosi (flash_mosi),
        .miso (flash_miso)
    );

    // =======================================================================
    // Results
    // =======================================================================
    string  case_name = "unnamed";
    integer checks_passed = 0;
    integer checks_failed = 0;

    task automatic pass_check;
        checks_passed = checks_passed + 1;
    endtask

    task automatic fail_check(input string text);
        checks_failed = checks_failed + 1;
        $display("FAIL %0s at %0t ns: %0s", case_name, $time / 1000, text);
    endtask

    // =======================================================================
    // Clocks
    // =======================================================================
    reg rxc_stopped = 1'b0;

    always #10000 osc_50m = ~osc_50m;
    always #4000  if (!rxc_stopped) rgmii_rxc = ~rgmii_rxc;

    // Device clocks must run once the PLLs have had time to lock
    integer core_edges = 0;
    integer txc_edges  = 0;

`ifdef NETLIST
    always @(posedge rgmii_txc) core_edges = core_edges + 1;
`else
    always @(posedge dut.core_clk) core_edges = core_edges + 1;
`endif
    always @(posedge rgmii_txc) txc_edges = txc_edges + 1;

    initial begin
        #20000000;
        if (core_edges < 1000 || txc_edges < 1000)
            fail_check($sformatf("clocks not running, %0d core and %0d TXC edges in 20 us",
                                 core_edges, txc_edges));
    end

`ifdef TRACE
    initial begin
        $dumpfile("build/toptb/trace.vcd");
        $dumpvars(1, dut);
`ifndef NETLIST
        $dumpvars(1, dut.core.store);
        $dumpvars(1, dut.link);
`endif
    end
`endif

    // =======================================================================
    // Expected data
    // =======================================================================
    reg  [7:0]  request_bytes [0:MAX_BYTES-1];
    reg  [7:0]  reply_bytes   [0:MAX_BYTES-1];
    reg  [7:0]  reply_mask    [0:MAX_BYTES-1];
    reg  [7:0]  report_bytes  [0:MAX_BYTES-1];
    reg  [7:0]  report_mask   [0:MAX_BYTES-1];
    reg  [47:0] profiles      [0:MAX_PROFILES-1];

    integer request_offset [0:MAX_FRAMES-1];
    real    request_time   [0:MAX_FRAMES-1];
    integer request_length [0:MAX_FRAMES-1];
    integer reply_offset   [0:MAX_FRAMES-1];
    integer reply_length   [0:MAX_FRAMES-1];
    integer report_offset  [0:MAX_FRAMES-1];
    integer report_length  [0:MAX_FRAMES-1];

    integer replies_expected  = 0;
    integer reports_expected  = 0;
    integer profiles_expected = 0;

    // Readout i covers words readout_base[i] onwards of the word files, and
    // its frames may split it anywhere below 256 words a frame
    reg  [35:0]  readout_words [0:MAX_WORDS-1];
    reg  [35:0]  readout_mask  [0:MAX_WORDS-1];
    reg  [111:0] readout_mac   [0:MAX_FRAMES-1];
    integer      readout_slot   [0:MAX_FRAMES-1];
    integer      readout_offset [0:MAX_FRAMES-1];
    integer      readout_count  [0:MAX_FRAMES-1];
    integer      readout_base   [0:MAX_FRAMES-1];
    integer      readouts_expected = 0;

    // Reply fields checked against a range instead of a value, at one grade
    // or at any (0)
    integer      range_reply  [0:MAX_FRAMES-1];
    integer      range_grade  [0:MAX_FRAMES-1];
    integer      range_offset [0:MAX_FRAMES-1];
    reg  [31:0]  range_low    [0:MAX_FRAMES-1];
    reg  [31:0]  range_high   [0:MAX_FRAMES-1];
    integer      ranges = 0;

    // =======================================================================
    // Link transmitter
    // =======================================================================
    // Every lane plays its own run-length character file. Between files a
    // lane sends K28.5 and starts the next file at negative disparity.
    reg  [27:0] runs [0:8*MAX_RUNS-1];

    integer     run_count  [0:7];
    integer     run_index  [0:7];
    integer     run_left   [0:7];
    reg  [9:0]  run_code   [0:7];
    reg  [7:0]  lane_pending = 8'd0;
    reg  [7:0]  lane_playing = 8'd0;
    reg  [7:0]  disparity    = 8'd0;
    reg  [9:0]  lane_shift   [0:7];
    integer     bit_position = 0;
    integer     chars_played = 0;
    real        last_char_end = 0.0;

    real        bit_ps         = 1.0e6 / 480.0;
    real        edge_time      = 0.0;
    real        stop_until     = 0.0;
    real        link_return    = -1.0;
    integer     link_ppm       = 0;
    integer     marker_errors  = 0;

    function automatic integer ones(input [9:0] code);
        integer b;
        ones = 0;
        for (b = 0; b < 10; b = b + 1)
            ones = ones + code[b];
    endfunction

    task automatic next_code(input integer lane, output [9:0] code);
        reg [27:0] line;
        if (lane_pending[lane] && !disparity[lane]) begin
            lane_pending[lane] = 1'b0;
            lane_playing[lane] = 1'b1;
            run_index[lane]    = 0;
            run_left[lane]     = 0;
        end
        if (lane_playing[lane] && run_left[lane] == 0) begin
            if (run_index[lane] >= run_count[lane])
                lane_playing[lane] = 1'b0;
            else begin
                line = runs[lane * MAX_RUNS + run_index[lane]];
                run_index[lane] = run_index[lane] + 1;
                if (line[27:26] != 2'd0 || line[25:10] == 16'd0) begin
                    marker_errors = marker_errors + 1;
                    lane_playing[lane] = 1'b0;
                end else begin
                    run_left[lane] = line[25:10];
                    run_code[lane] = line[9:0];
                end
            end
        end
        if (lane_playing[lane]) begin
            code = run_code[lane];
            if (code != COMMA_MINUS && code != COMMA_PLUS)
                last_char_end = $realtime + 10.0 * bit_ps;
            run_left[lane] = run_left[lane] - 1;
            if (code == COMMA_MINUS || code == COMMA_PLUS)
                run_code[lane] = code ^ 10'h3FF;
            if (lane == 0)
                chars_played = chars_played + 1;
        end else
            code = disparity[lane] ? COMMA_PLUS : COMMA_MINUS;
        if (ones(code) > 5)
            disparity[lane] = 1'b1;
        else if (ones(code) < 5)
            disparity[lane] = 1'b0;
    endtask

    // Data changes on bit boundaries and the forwarded clock edge sits in
    // the middle of each bit. Edge times are kept as reals so that a
    // frequency offset in ppm does not round away.
    initial begin : link_transmitter
        integer lane;
        reg [9:0] code;
        forever begin
            edge_time = edge_time + bit_ps * (1.0 - link_ppm * 1.0e-6) / 2.0;
            #(edge_time - $realtime);
            if ($realtime >= stop_until) begin
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    if (bit_position == 0) begin
                        next_code(lane, code);
                        lane_shift[lane] = code;
                    end
                    link_data_p[lane] = lane_shift[lane][bit_position];
                end
                bit_position = (bit_position == 9) ? 0 : bit_position + 1;
            end
            edge_time = edge_time + bit_ps * (1.0 - link_ppm * 1.0e-6) / 2.0;
            #(edge_time - $realtime);
            if ($realtime >= stop_until)
                link_clk_p = ~link_clk_p;
        end
    end

    task automatic load_segment(input string folder, input integer segment);
        integer lane;
        integer count;
        integer handle;
        integer status;
        reg [27:0] line;
        string  name;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            name = $sformatf("%0s/seg%0d_lane%0d.hex", folder, segment, lane);
            handle = $fopen(name, "r");
            count = 0;
            if (handle == 0)
                fail_check({"missing lane file ", name});
            else begin
                while (!$feof(handle) && count < MAX_RUNS) begin
                    status = $fscanf(handle, "%h\n", line);
                    if (status == 1) begin
                        runs[lane * MAX_RUNS + count] = line;
                        count = count + 1;
                    end else
                        status = $fgetc(handle);
                end
                $fclose(handle);
            end
            run_count[lane] = count;
        end
        chars_played = 0;
        lane_pending = 8'hFF;
    endtask

    // =======================================================================
    // CRC-32
    // =======================================================================
    function automatic [31:0] crc_byte(input [31:0] state, input [7:0] data);
        integer b;
        crc_byte = state;
        for (b = 0; b < 8; b = b + 1)
            crc_byte = (crc_byte[0] ^ data[b]) ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
    endfunction

    // =======================================================================
    // PHY receive side, requests into the device
    // =======================================================================
    // Data is centred between RXC edges, as from a PHY with its own RX
    // delay. The PHY reports link up, 1000 Mb/s, full duplex in band.
    reg [3:0] idle_status = 4'b1101;

    task automatic send_request(input integer index);
        integer i;
        reg [7:0] value;
        for (i = 0; i < request_length[index]; i = i + 1) begin
            value = request_bytes[request_offset[index] + i];
            @(negedge rgmii_rxc);
            #2000;
            rgmii_rxd    = value[3:0];
            rgmii_rx_ctl = 1'b1;
            @(posedge rgmii_rxc);
            #2000;
            rgmii_rxd    = value[7:4];
        end
        @(negedge rgmii_rxc);
        #2000;
        rgmii_rxd    = idle_status;
        rgmii_rx_ctl = 1'b0;
        repeat (12) @(posedge rgmii_rxc);
    endtask

    // =======================================================================
    // Latency probes
    // =======================================================================
    // Completion and release of each occasion in the store, and the start
    // of each frame on the pins, for the full-size run
    localparam MAX_MARKS = 256;

    real    occasion_done  [0:MAX_MARKS-1];
    real    occasion_taken [0:MAX_MARKS-1];
    real    occasion_freed [0:MAX_MARKS-1];
    real    report_time    [0:MAX_MARKS-1];
    real    report_end     [0:MAX_MARKS-1];
    real    occasion_chars [0:MAX_MARKS-1];
    integer completions   = 0;
    integer takes         = 0;
    integer releases      = 0;
    integer report_times  = 0;
    integer latency_marks = 0;

`ifndef NETLIST
    always @(posedge dut.core.occ_valid)
        if (completions < MAX_MARKS) begin
            occasion_done[completions] = $realtime;
            occasion_chars[completions] = last_char_end;
            completions = completions + 1;
        end

    // root starts on slice 0, to split processing time into roots
    real    root_start [0:MAX_MARKS-1];
    integer root_starts = 0;

    always @(posedge dut.core_clk)
        if (dut.core.slice_start[0] && root_starts < MAX_MARKS) begin
            root_start[root_starts] = $realtime;
            root_starts = root_starts + 1;
        end

    // product ends of the first jobs on slice 0, for the job period
    integer job_inputs = 0;

    always @(posedge dut.core_clk)
        if (dut.core.slice[0].engine_slice.engine.in_valid &&
            dut.core.slice[0].engine_slice.engine.in_ready &&
            dut.core.slice[0].engine_slice.engine.in_last) begin
            job_inputs = job_inputs + 1;
            if (latency_marks && job_inputs <= 40)
                $display("slice 0 job %0d products end at %0.3f us", job_inputs, $realtime / 1.0e6);
        end

    // the last root of an occasion is complete when its bank is done on every slice
    integer take_edge     [0:MAX_MARKS-1];
    integer take_tag      [0:MAX_MARKS-1];
    integer complete_edge [0:255];
    real    complete_time [0:255];
    integer bank;

    always @(posedge dut.core_clk) begin
        for (bank = 0; bank < 2; bank = bank + 1)
            if (dut.core.dispatch.root_complete[bank]) begin
                complete_edge[dut.core.dispatch.bank_tag[bank]] = core_edges;
                complete_time[dut.core.dispatch.bank_tag[bank]] = $realtime;
            end
        if (dut.core.occ_take && takes < MAX_MARKS) begin
            occasion_taken[takes] = $realtime;
            take_edge[takes] = core_edges;
            take_tag[takes] = dut.core.dispatch.begin_tag;
            takes = takes + 1;
        end
        if (dut.core.occ_release && releases < MAX_MARKS) begin
            occasion_freed[releases] = $realtime;
            releases = releases + 1;
        end
    end

    // a complete report record in the MAC's ring
    real    ready_time [0:MAX_MARKS-1];
    integer ready_marks = 0;
    reg     ready_seen  = 1'b0;

    always @(posedge dut.eth_tx_clk) begin
        if (dut.eth.u_mac_tx.report_valid && !ready_seen && ready_marks < MAX_MARKS) begin
            ready_time[ready_marks] = $realtime;
            ready_marks = ready_marks + 1;
        end
        ready_seen = dut.eth.u_mac_tx.report_valid;
    end

    // search of every root, from its start edge to the acceptance of its
    // last record, as in the search testbench
    integer search_begun   [0:1];
    integer search_root    [0:1];
    integer search_records [0:1];
    integer search_marks = 0;
    integer unit;

    always @(posedge dut.core_clk)
        for (unit = 0; unit < 2; unit = unit + 1) begin
            if (dut.core.ps_start[unit] && !dut.core.ps_busy[unit]) begin
                search_begun[unit]   = core_edges;
                search_root[unit]    = dut.core.ps_root;
                search_records[unit] = 0;
            end
            if (dut.core.res_valid[unit] && dut.core.res_ready[unit]) begin
                if (!dut.core.res_last[unit])
                    search_records[unit] = search_records[unit] + 1;
                else if (latency_marks) begin
                    $display("search %0d: root %0d on unit %0d, %0d windows, %0d entries, %0d cycles",
                             search_marks, search_root[unit], unit,
                             unit ? dut.core.search[1].peak_search.windows
                                  : dut.core.search[0].peak_search.windows,
                             search_records[unit], core_edges - search_begun[unit]);
                    search_marks = search_marks + 1;
                end
            end
        end
`endif

    // =======================================================================
    // PHY transmit side, frames out of the device
    // =======================================================================
    reg  [7:0]  rx_frame [0:MAX_RX-1];
    integer     rx_length    = 0;
    integer     rx_gap       = 1000;
    reg         rx_error     = 1'b0;
    reg  [3:0]  rise_nibble  = 4'd0;
    reg         rise_ctl     = 1'b0;
    reg         tx_active    = 1'b0;
    integer     replies_seen = 0;
    integer     reports_seen = 0;
    integer     frames_seen  = 0;
    real        frame_time   = 0.0;

    always @(posedge rgmii_txc) begin
        rise_nibble <= rgmii_txd;
        rise_ctl    <= rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        if (rise_ctl) begin
            if (!tx_active) begin
                if (frames_seen > 0 && rx_gap < 12)
                    fail_check($sformatf("interframe gap of %0d byte times", rx_gap));
                rx_length  = 0;
                rx_error   = 1'b0;
                frame_time = $realtime;
            end
            tx_active = 1'b1;
            if (rx_length < MAX_RX)
                rx_frame[rx_length] = {rgmii_txd, rise_nibble};
            rx_length = rx_length + 1;
            if (rise_ctl ^ rgmii_tx_ctl)
                rx_error = 1'b1;
        end else begin
            if (tx_active) begin
                tx_active = 1'b0;
                frames_seen = frames_seen + 1;
                rx_gap = 0;
                frame_received();
            end
            rx_gap = rx_gap + 1;
        end
    end

    task automatic frame_received;
        integer i;
        reg [31:0] crc;
        reg [7:0]  kind;
        integer    good;
        good = 1;
        if (rx_error) begin
            fail_check("TX_ER asserted in a frame");
            good = 0;
        end
        for (i = 0; i < 8; i = i + 1)
            if (rx_frame[i] != ((i == 7) ? 8'hD5 : 8'h55))
                good = 0;
        if (!good) begin
            fail_check("bad preamble or SFD");
            return;
        end
        if (rx_length < 72) begin
            fail_check($sformatf("frame of %0d bytes after the SFD", rx_length - 8));
            return;
        end
        crc = 32'hFFFFFFFF;
        for (i = 8; i < rx_length - 4; i = i + 1)
            crc = crc_byte(crc, rx_frame[i]);
        crc = ~crc;
        if (crc != {rx_frame[rx_length-1], rx_frame[rx_length-2], rx_frame[rx_length-3],
                    rx_frame[rx_length-4]}) begin
            fail_check("bad FCS");
            return;
        end
        kind = rx_frame[22];
        if (kind == 8'h11)
            check_reply();
        else if (kind == 8'h01 || kind == 8'h02)
            check_report();
        else if (kind == 8'h03)
            check_readout();
        else
            fail_check($sformatf("frame with message type %02x", kind));
    endtask

    // =======================================================================
    // Readout frames
    // =======================================================================
    integer readouts_seen = 0;
    integer readout_next  = 0;

    // every readout frame on the pins, for the latency runs
    real    readout_frame_start [0:MAX_FRAMES-1];
    real    readout_frame_end   [0:MAX_FRAMES-1];
    integer readout_frame_words [0:MAX_FRAMES-1];
    integer readout_frame_of    [0:MAX_FRAMES-1];
    integer readout_frames = 0;

    function automatic real readout_start_of(input integer index);
        integer i;
        readout_start_of = -1.0;
        for (i = readout_frames - 1; i >= 0; i = i - 1)
            if (readout_frame_of[i] == index)
                readout_start_of = readout_frame_start[i];
    endfunction

    function automatic integer frame_field(input integer offset, input integer bytes);
        integer i;
        frame_field = 0;
        for (i = 0; i < bytes; i = i + 1)
            frame_field = (frame_field << 8) | rx_frame[offset + i];
    endfunction

    task automatic check_readout;
        integer    index;
        integer    offset;
        integer    count;
        integer    end_word;
        integer    payload;
        integer    i;
        integer    b;
        integer    word_index;
        integer    bad_words;
        reg [39:0] word;
        reg [35:0] expected;
        index = readouts_seen;
        if (index >= readouts_expected) begin
            fail_check($sformatf("unexpected readout frame, slot %0d offset %0d count %0d",
                                 rx_frame[24], frame_field(26, 4), frame_field(30, 2)));
            return;
        end
        if (readout_next == 0)
            readout_next = readout_offset[index];
        if (readout_frames < MAX_FRAMES) begin
            readout_frame_start[readout_frames] = frame_time;
            readout_frame_end[readout_frames]   = $realtime;
            readout_frame_words[readout_frames] = frame_field(30, 2);
            readout_frame_of[readout_frames]    = index;
            readout_frames = readout_frames + 1;
        end
        offset   = frame_field(26, 4);
        count    = frame_field(30, 2);
        end_word = readout_offset[index] + readout_count[index];
        payload  = 12 + 5 * count;
        if ({rx_frame[8], rx_frame[9], rx_frame[10], rx_frame[11], rx_frame[12], rx_frame[13],
             rx_frame[14], rx_frame[15], rx_frame[16], rx_frame[17], rx_frame[18], rx_frame[19],
             rx_frame[20], rx_frame[21]} != readout_mac[index]) begin
            fail_check($sformatf("readout %0d: MAC header differs", index));
            return;
        end
        if (rx_frame[23] != 8'h01 || rx_frame[24] != readout_slot[index] ||
            frame_field(32, 2) != 0 || offset != readout_next || count < 1 || count > 256 ||
            offset + count > end_word || rx_frame[25] != (offset + count == end_word) ||
            rx_length != 8 + 14 + (payload < 46 ? 46 : payload) + 4) begin
            fail_check($sformatf("readout %0d: frame of version %02x slot %0d last %0d offset %0d count %0d, %0d bytes, expected slot %0d offset %0d of %0d words",
                                 index, rx_frame[23], rx_frame[24], rx_frame[25], offset, count,
                                 rx_length, readout_slot[index], readout_next,
                                 end_word - readout_next));
            readouts_seen = readouts_seen + 1;
            readout_next  = 0;
            return;
        end
        bad_words = 0;
        for (i = 0; i < count; i = i + 1) begin
            for (b = 0; b < 5; b = b + 1)
                word = (word << 8) | rx_frame[34 + 5 * i + b];
            word_index = readout_base[index] + offset - readout_offset[index] + i;
            expected = readout_words[word_index];
            if (word[39:36] != 4'd0 || ((word[35:0] ^ expected) & readout_mask[word_index]) != 0) begin
                if (bad_words < 4)
                    $display("FAIL %0s: readout %0d word %0d: %09x expected %09x mask %09x",
                             case_name, index, offset + i, word, expected,
                             readout_mask[word_index]);
                bad_words = bad_words + 1;
            end
        end
        if (bad_words != 0)
            fail_check($sformatf("readout %0d: %0d wrong words in the frame at offset %0d",
                                 index, bad_words, offset));
        else
            pass_check();
        readout_next = offset + count;
        if (readout_next == end_word) begin
            $display("readout %0d of slot %0d, %0d words, ends at %0t ns", index,
                     readout_slot[index], readout_count[index], $time / 1000);
            readouts_seen = readouts_seen + 1;
            readout_next  = 0;
        end
    endtask

    task automatic check_reply;
        integer i;
        integer first;
        integer index;
        index = replies_seen;
        replies_seen = replies_seen + 1;
        if (index >= replies_expected) begin
            fail_check($sformatf("unexpected reply %0d", index));
            return;
        end
        first = -1;
        if (rx_length != reply_length[index])
            first = rx_length < reply_length[index] ? rx_length : reply_length[index];
        for (i = 0; i < rx_length && i < reply_length[index]; i = i + 1)
            if (first < 0 && ((rx_frame[i] ^ reply_bytes[reply_offset[index] + i])
                              & reply_mask[reply_offset[index] + i]) != 8'd0)
                first = i;
        for (i = 0; i < ranges; i = i + 1)
            if (first < 0 && range_reply[i] == index &&
                (range_grade[i] == 0 || range_grade[i] == GRADE) &&
                (frame_field(range_offset[i], 4) < range_low[i] ||
                 frame_field(range_offset[i], 4) > range_high[i])) begin
                first = -2;
                $display("FAIL %0s: reply %0d field at byte %0d reads %0d, range %0d to %0d",
                         case_name, index, range_offset[i], frame_field(range_offset[i], 4),
                         range_low[i], range_high[i]);
            end
        if (first == -2)
            fail_check($sformatf("reply %0d has a field out of range", index));
        else if (first < 0) begin
            pass_check();
            $display("reply %0d at %0t ns", index, $time / 1000);
        end else begin
            fail_check($sformatf("reply %0d differs at byte %0d (%0d bytes, %0d expected), got %02x expected %02x",
                                 index, first, rx_length, reply_length[index], rx_frame[first],
                                 reply_bytes[reply_offset[index] + first]));
            // every value that differs, so a counter read shows what it counted
            for (i = 30; i + 8 <= rx_length - 4 && i + 8 <= reply_length[index] - 4; i = i + 8)
                if (((frame_field(i + 4, 4) ^ reply_word(reply_offset[index] + i + 4, 0))
                     & reply_word(reply_offset[index] + i + 4, 1)) != 0)
                    $display("FAIL %0s: reply %0d address %04x reads %08x, expected %08x", case_name,
                             index, frame_field(i + 2, 2), frame_field(i + 4, 4),
                             reply_word(reply_offset[index] + i + 4, 0));
        end
    endtask

    // four bytes of the expected replies (mask 0) or of their masks (mask 1)
    function automatic [31:0] reply_word(input integer offset, input integer mask);
        integer i;
        reply_word = 0;
        for (i = 0; i < 4; i = i + 1)
            reply_word = (reply_word << 8) | (mask ? reply_mask[offset + i] : reply_bytes[offset + i]);
    endfunction

    task automatic check_report;
        integer i;
        integer first;
        integer index;
        index = reports_seen;
        reports_seen = reports_seen + 1;
        if (report_times < MAX_MARKS) begin
            report_time[report_times] = frame_time;
            report_end[report_times]  = $realtime;
            report_times = report_times + 1;
        end
        if (index >= reports_expected) begin
            fail_check($sformatf("unexpected report %0d, type %02x sequence %0d reason %0d",
                                 index, rx_frame[22], {rx_frame[24], rx_frame[25]}, rx_frame[29]));
            return;
        end
        first = -1;
        if (rx_length != report_length[index])
            first = rx_length < report_length[index] ? rx_length : report_length[index];
        for (i = 0; i < rx_length && i < report_length[index]; i = i + 1)
            if (first < 0 && ((rx_frame[i] ^ report_bytes[report_offset[index] + i])
                              & report_mask[report_offset[index] + i]) != 8'd0)
                first = i;
        if (first < 0) begin
            pass_check();
            $display("report %0d at %0t ns: type %02x sequence %0d reason %0d entries %0d",
                     index, $time / 1000, rx_frame[22], {rx_frame[24], rx_frame[25]}, rx_frame[29],
                     rx_frame[35]);
        end else
            fail_check($sformatf("report %0d differs at byte %0d (%0d bytes, %0d expected), got type %02x sequence %0d reason %0d, byte %02x expected %02x",
                                 index, first, rx_length, report_length[index], rx_frame[22],
                                 {rx_frame[24], rx_frame[25]}, rx_frame[29], rx_frame[first],
                                 report_bytes[report_offset[index] + first]));
    endtask

    // =======================================================================
    // Slice self-checks
    // =======================================================================
    integer slice_violations [0:7];

`ifndef NETLIST
    genvar slice_index;
    generate
        for (slice_index = 0; slice_index < 8; slice_index = slice_index + 1) begin : slice_checks
            if (slice_index < (GRADE == 7 ? 8 : 7)) begin : present
                always @(dut.core.slice[slice_index].engine_slice.inverse_violations)
                    slice_violations[slice_index] = dut.core.slice[slice_index].engine_slice.inverse_violations;
            end
        end
    endgenerate
`endif

    initial
        for (int i = 0; i < 8; i++)
            slice_violations[i] = 0;

    // =======================================================================
    // Summed profiles
    // =======================================================================
    integer profiles_seen  = 0;
    integer profile_errors = 0;
    real    last_profile_time = 0.0;

`ifndef NETLIST
    always @(posedge dut.core_clk) begin
        if (dut.core.profile_valid) begin
            if (profiles_seen >= profiles_expected)
                profile_errors = profile_errors + 1;
            else if (dut.core.profile_index != profiles_seen % 192 ||
                     dut.core.profile_data != profiles[profiles_seen]) begin
                if (profile_errors < 8)
                    $display("FAIL %0s: profile sample %0d (root %0d n %0d): index %0d data %012x expected %012x",
                             case_name, profiles_seen, profiles_seen / 192, profiles_seen % 192,
                             dut.core.profile_index, dut.core.profile_data, profiles[profiles_seen]);
                profile_errors = profile_errors + 1;
            end
            profiles_seen = profiles_seen + 1;
            last_profile_time = $realtime;
        end
    end
`endif

    // =======================================================================
    // Plan interpreter
    // =======================================================================
    // One hex value a line, other characters skipped
    task automatic open_values(input string name, output integer handle);
        handle = $fopen(name, "r");
        if (handle == 0)
            fail_check({"missing file ", name});
    endtask

    // a task, because Icarus takes no output argument of a function
    task automatic next_value(input integer handle, output integer found, output reg [47:0] value);
        integer status;
        found = 0;
        while (handle != 0 && !found && !$feof(handle)) begin
            status = $fscanf(handle, "%h\n", value);
            if (status == 1)
                found = 1;
            else
                status = $fgetc(handle);
        end
    endtask

    // The target array is chosen by number, because Icarus takes no array
    // passed by reference
    localparam TO_REQUESTS      = 0;
    localparam TO_REPLIES       = 1;
    localparam TO_REPLY_MASK    = 2;
    localparam TO_REPORTS       = 3;
    localparam TO_REPORT_MASK   = 4;
    localparam TO_READOUT       = 5;
    localparam TO_READOUT_MASK  = 6;

    task automatic load_bytes(input string name, input integer target);
        integer    handle;
        integer    count;
        integer    found;
        reg [47:0] value;
        open_values(name, handle);
        next_value(handle, found, value);
        for (count = 0; found && count < MAX_BYTES; count = count + 1) begin
            case (target)
                TO_REQUESTS:    request_bytes[count] = value[7:0];
                TO_REPLIES:     reply_bytes[count]   = value[7:0];
                TO_REPLY_MASK:  reply_mask[count]    = value[7:0];
                TO_REPORTS:     report_bytes[count]  = value[7:0];
                TO_REPORT_MASK: report_mask[count]   = value[7:0];
            endcase
            next_value(handle, found, value);
        end
        if (handle != 0)
            $fclose(handle);
    endtask

    task automatic load_words(input string name, input integer target);
        integer    handle;
        integer    count;
        integer    found;
        reg [47:0] value;
        open_values(name, handle);
        next_value(handle, found, value);
        for (count = 0; found && count < MAX_WORDS; count = count + 1) begin
            if (target == TO_READOUT)
                readout_words[count] = value[35:0];
            else
                readout_mask[count] = value[35:0];
            next_value(handle, found, value);
        end
        if (handle != 0)
            $fclose(handle);
    endtask

    task automatic load_profiles(input string name);
        integer    handle;
        integer    found;
        reg [47:0] value;
        open_values(name, handle);
        next_value(handle, found, value);
        for (profiles_expected = 0; found && profiles_expected < MAX_PROFILES;
             profiles_expected = profiles_expected + 1) begin
            profiles[profiles_expected] = value;
            next_value(handle, found, value);
        end
        if (handle != 0)
            $fclose(handle);
    endtask

    // The PLL outputs are held at the device's clock nets, since the board
    // can stop only the oscillator, the link clock and RXC.
    task automatic stop_clock_named(input string name, input stop);
        $display("clock %0s %0s at %0t ns", name, stop ? "stopped" : "started", $time / 1000);
        // an if chain, because Icarus cannot branch a case on a string
        if (name == "link") begin
            stop_until = stop ? 1.0e30 : $realtime;
            if (!stop)
                link_return = $realtime;
        end else if (name == "eth_rx") begin
            rxc_stopped = stop;
`ifndef NETLIST
        end else if (name == "core") begin
            if (stop) force dut.core_clk = 1'b0; else release dut.core_clk;
        end else if (name == "eth_tx") begin
            if (stop) force dut.eth_tx_clk = 1'b0; else release dut.eth_tx_clk;
        end else if (name == "sram") begin
            if (stop) force dut.sram_domain_clk = 1'b0; else release dut.sram_domain_clk;
`endif
        end else begin
            fail_check({"clock ", name, " cannot be stopped"});
        end
    endtask

    integer aborted = 0;

    task automatic timed_out(input string what);
        fail_check({"time-out waiting for ", what});
        aborted = 1;
    endtask

    initial begin : plan_interpreter
        string  plan_name;
        string  folder;
        // a packed command word, because Icarus cannot branch a case on a string
        reg [8*24-1:0] command;
        string  text;
        integer plan;
        integer status;
        integer a;
        integer b;
        integer c;
        integer i;
        real    deadline;
        real    start_time;
        real    to_ready;
        real    to_readout;
        real    send_at;
        integer e;
        integer f;
        integer g;
        integer lead;
        integer k;

        if (!$value$plusargs("plan=%s", plan_name)) begin
            $display("FAIL no +plan given");
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        plan = $fopen(plan_name, "r");
        if (plan == 0) begin
            $display("FAIL plan %0s cannot be opened", plan_name);
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        if (!$value$plusargs("case=%s", case_name))
            case_name = plan_name;
        start_time = $realtime;

        while (!aborted && $fscanf(plan, "%s", command) == 1) begin
            case (command)
                "folder": status = $fscanf(plan, "%s", folder);
                "requests": begin
                    status = $fscanf(plan, "%s", text);
                    load_bytes(text, TO_REQUESTS);
                end
                "replies": begin
                    status = $fscanf(plan, "%s", text);
                    load_bytes(text, TO_REPLIES);
                    status = $fscanf(plan, "%s", text);
                    load_bytes(text, TO_REPLY_MASK);
                end
                "reports": begin
                    status = $fscanf(plan, "%s", text);
                    load_bytes(text, TO_REPORTS);
                    status = $fscanf(plan, "%s", text);
                    load_bytes(text, TO_REPORT_MASK);
                end
                // the netlist keeps no profile stream to probe
                "profiles": begin
                    status = $fscanf(plan, "%s", text);
`ifndef NETLIST
                    load_profiles(text);
`endif
                end
                "request_frame": begin
                    status = $fscanf(plan, "%d %d %d", a, b, c);
                    request_offset[a] = b;
                    request_length[a] = c;
                end
                "reply_frame": begin
                    status = $fscanf(plan, "%d %d %d", a, b, c);
                    reply_offset[a] = b;
                    reply_length[a] = c;
                    replies_expected = a + 1;
                end
                "report_frame": begin
                    status = $fscanf(plan, "%d %d %d", a, b, c);
                    report_offset[a] = b;
                    report_length[a] = c;
                    reports_expected = a + 1;
                end
                "latency": latency_marks = 1;
                "ppm": begin
                    status = $fscanf(plan, "%d", a);
                    link_ppm = a;
                end
                "wait_us": begin
                    status = $fscanf(plan, "%d", a);
                    #(a * 1000000.0);
                end
                "wait_aligned": begin
                    status = $fscanf(plan, "%d", a);
                    deadline = $realtime + a * 1000000.0;
                    while (led[0] !== 1'b1 && $realtime < deadline)
                        #100000;
                    if (led[0] !== 1'b1)
                        timed_out("lane alignment");
                    else if (link_return >= 0.0) begin
                        $display("aligned at %0t ns, %0.1f us after the link clock returned",
                                 $time / 1000, ($realtime - link_return) / 1.0e6);
                        link_return = -1.0;
                    end else
                        $display("aligned at %0t ns", $time / 1000);
                end
                "request": begin
                    status = $fscanf(plan, "%d", a);
                    request_time[a] = $realtime;
                    send_request(a);
                end
`ifndef NETLIST
                // Request a once root start b has passed, timed so that its
                // readout frame starts the lead before the report is ready.
                // Root start c, report e and readout f with its request g
                // of an earlier occasion give the two delays.
                "request_before_report": begin
                    status = $fscanf(plan, "%d %d %d %d %d %d %d", a, b, c, e, f, g, lead);
                    deadline = $realtime + 2000.0 * 1000000.0;
                    while (root_starts <= b && $realtime < deadline)
                        #10000;
                    if (root_starts <= b || ready_marks <= e || readout_start_of(f) < 0.0) begin
                        timed_out("the reference marks of a timed request");
                    end else begin
                        to_ready   = ready_time[e] - root_start[c];
                        to_readout = readout_start_of(f) - request_time[g];
                        send_at    = root_start[b] + to_ready - to_readout - lead * 1000.0;
                        $display("request %0d: root start to report ready %0.3f us, request to readout frame %0.3f us, lead %0d ns",
                                 a, to_ready / 1.0e6, to_readout / 1.0e6, lead);
                        if (send_at < $realtime)
                            fail_check($sformatf("request %0d is %0.3f us late for its report",
                                                 a, ($realtime - send_at) / 1.0e6));
                        else
                            #(send_at - $realtime);
                        request_time[a] = $realtime;
                        send_request(a);
                    end
                end
`endif
                // request frame a taken as a frame from the device, to check the checks
                "inject": begin
                    status = $fscanf(plan, "%d", a);
                    rx_length = request_length[a];
                    for (i = 0; i < rx_length && i < MAX_RX; i = i + 1)
                        rx_frame[i] = request_bytes[request_offset[a] + i];
                    rx_error = 1'b0;
                    frame_received();
                end
                "wait_replies": begin
                    status = $fscanf(plan, "%d %d", a, b);
                    deadline = $realtime + b * 1000000.0;
                    while (replies_seen < a && $realtime < deadline)
                        #100000;
                    if (replies_seen < a)
                        timed_out($sformatf("reply %0d", a - 1));
                end
                "expect_reports": begin
                    status = $fscanf(plan, "%d", a);
                    if (reports_seen != a)
                        fail_check($sformatf("%0d reports at this point, %0d expected",
                                             reports_seen, a));
                    else
                        pass_check();
                end
                "wait_reports": begin
                    status = $fscanf(plan, "%d %d", a, b);
                    deadline = $realtime + b * 1000000.0;
                    while (reports_seen < a && $realtime < deadline)
                        #100000;
                    if (reports_seen < a)
                        timed_out($sformatf("report %0d", a - 1));
                end
                "segment": begin
                    status = $fscanf(plan, "%d", a);
                    load_segment(folder, a);
                    $display("segment %0d starts at %0t ns", a, $time / 1000);
                end
                // in-band status: link up at 1000 Mb/s full duplex, or link down
                "phy_link": begin
                    status = $fscanf(plan, "%d", a);
                    idle_status = a ? 4'b1101 : 4'b0000;
                    if (!rgmii_rx_ctl)
                        rgmii_rxd = idle_status;
                end
`ifndef NETLIST
                "wait_profiles": begin
                    status = $fscanf(plan, "%d %d", a, b);
                    deadline = $realtime + b * 1000000.0;
                    while (profiles_seen < a && $realtime < deadline)
                        #100000;
                    if (profiles_seen < a)
                        timed_out($sformatf("profile sample %0d", a - 1));
                end
`endif
                "wait_chars": begin
                    status = $fscanf(plan, "%d %d", a, b);
                    deadline = $realtime + b * 1000000.0;
                    while (chars_played < a && $realtime < deadline)
                        #10000;
                    if (chars_played < a)
                        timed_out("characters");
                end
                "expect_chars_below": begin
                    status = $fscanf(plan, "%d", a);
                    if (chars_played >= a)
                        fail_check($sformatf("lane 0 has sent %0d characters, %0d or more is too late",
                                             chars_played, a));
                    else
                        pass_check();
                end
                "wait_segment": begin
                    status = $fscanf(plan, "%d", a);
                    deadline = $realtime + a * 1000000.0;
                    while ((lane_pending | lane_playing) != 8'd0 && $realtime < deadline)
                        #100000;
                    if ((lane_pending | lane_playing) != 8'd0)
                        timed_out("end of segment");
                    if (marker_errors != 0)
                        fail_check("marker lines in a lane file are not supported");
                end
                "stop_clock": begin
                    status = $fscanf(plan, "%d", a);
                    stop_until = $realtime + a * 1000000.0;
                    $display("link clock stopped at %0t ns for %0d us", $time / 1000, a);
                    #(a * 1000000.0);
                    link_return = $realtime;
                end
                "clock_stop": begin
                    status = $fscanf(plan, "%s", text);
                    stop_clock_named(text, 1'b1);
                end
                "clock_start": begin
                    status = $fscanf(plan, "%s", text);
                    stop_clock_named(text, 1'b0);
                end

                // capture readout frames
                "readouts": begin
                    status = $fscanf(plan, "%s", text);
                    load_words(text, TO_READOUT);
                    status = $fscanf(plan, "%s", text);
                    load_words(text, TO_READOUT_MASK);
                end
                "readout_frame": begin
                    status = $fscanf(plan, "%d", a);
                    status = $fscanf(plan, "%d %d %d %d %h", readout_slot[a], readout_offset[a],
                                     readout_count[a], readout_base[a], readout_mac[a]);
                    readouts_expected = a + 1;
                end
                "wait_readouts": begin
                    status = $fscanf(plan, "%d %d", a, b);
                    deadline = $realtime + b * 1000000.0;
                    while (readouts_seen < a && $realtime < deadline)
                        #100000;
                    if (readouts_seen < a)
                        timed_out($sformatf("readout %0d", a - 1));
                end
                "reply_range": begin
                    status = $fscanf(plan, "%d %d %d %d %d", range_reply[ranges],
                                     range_offset[ranges], range_low[ranges], range_high[ranges],
                                     range_grade[ranges]);
                    ranges = ranges + 1;
                end

                // board models
                // after the flash model's own load at time 0
                "flash": begin
                    status = $fscanf(plan, "%s", text);
                    #1;
                    if (text == "none")
                        flash.load("");
                    else
                        flash.load(text);
                end
                "mdio_link": begin
                    status = $fscanf(plan, "%d", a);
                    phy_link_up = a[0];
                end
                "phy_reset_off": phy_reset_off = 1'b1;
                "wait_phy_reset": begin
                    status = $fscanf(plan, "%d", a);
                    deadline = $realtime + a * 1000000.0;
                    while (phy_rst_n !== 1'b1 && $realtime < deadline)
                        #100000;
                    if (phy_rst_n !== 1'b1)
                        timed_out("the end of the PHY reset");
                    else
                        $display("PHY reset ends at %0t ns", $time / 1000);
                end
`ifndef NETLIST
                "wait_soft_reset": begin
                    status = $fscanf(plan, "%d %d", a, b);
                    deadline = $realtime + b * 1000000.0;
                    while (dut.soft_reset[a] !== 1'b1 && $realtime < deadline)
                        @(posedge osc_50m);
                    while (dut.soft_reset[a] !== 1'b0 && $realtime < deadline)
                        @(posedge osc_50m);
                    if ($realtime >= deadline)
                        timed_out($sformatf("soft reset %0d", a));
                    else
                        $display("soft reset %0d ends at %0t ns", a, $time / 1000);
                end
`endif
                "finish": begin
                    status = $fscanf(plan, "%d", a);
                    deadline = $realtime + a * 1000000.0;
                    while ((replies_seen < replies_expected || reports_seen < reports_expected ||
                            profiles_seen < profiles_expected ||
                            readouts_seen < readouts_expected) && $realtime < deadline)
                        #100000;
                    #20000000;
                end
                default: begin
                    fail_check($sformatf("unknown plan command %0s", command));
                    aborted = 1;
                end
            endcase
        end
        $fclose(plan);

        // counts
        if (replies_seen != replies_expected)
            fail_check($sformatf("%0d replies, %0d expected", replies_seen, replies_expected));
        if (reports_seen != reports_expected)
            fail_check($sformatf("%0d reports, %0d expected", reports_seen, reports_expected));
        if (readouts_seen != readouts_expected || readout_next != 0)
            fail_check($sformatf("%0d readouts, %0d expected", readouts_seen, readouts_expected));
        if (sram.errors != 0)
            fail_check($sformatf("SRAM model flagged %0d contentions, %0d unknowns, %0d zz, %0d bursts, %0d windows",
                                 sram.contentions, sram.unknowns, sram.sleeps, sram.bursts, sram.windows));
        if (phy.frame_errors != 0)
            fail_check($sformatf("PHY model flagged %0d MDIO frame errors", phy.frame_errors));
        if (flash.errors != 0)
            fail_check($sformatf("flash model flagged %0d errors", flash.errors));
        for (i = 0; i < 8; i = i + 1)
            if (slice_violations[i] != 0)
                fail_check($sformatf("slice %0d changed its inverse in the cycle of start %0d times",
                                     i, slice_violations[i]));
`ifndef NETLIST
        if (profiles_seen != profiles_expected || profile_errors != 0)
            fail_check($sformatf("%0d profile samples, %0d expected, %0d wrong",
                                 profiles_seen, profiles_expected, profile_errors));
        else
            pass_check();
        if (latency_marks) begin
            for (i = 0; i < completions && i < takes && i < releases; i = i + 1)
                $display("occasion %0d: processing %0d cycles, %0.1f us, take to last root complete, buffer held %0.1f us",
                         i, complete_edge[take_tag[i]] - take_edge[i],
                         (complete_time[take_tag[i]] - occasion_taken[i]) / 1.0e6,
                         (occasion_freed[i] - occasion_done[i]) / 1.0e6);
            for (i = 1; i < root_starts; i = i + 1)
                $display("root %0d: started %0.2f us after the previous root", i,
                         (root_start[i] - root_start[i-1]) / 1.0e6);
            for (i = 0; i < completions && i < report_times; i = i + 1)
                $display("occasion %0d: last bin to report start %0.1f us",
                         i, (report_time[i] - occasion_done[i]) / 1.0e6);
            for (i = 0; i < completions && i < report_times; i = i + 1)
                $display("occasion %0d: last link character to report end %0.1f us",
                         i, (report_end[i] - occasion_chars[i]) / 1.0e6);
            for (i = 0; i < completions && i < report_times && i < ready_marks; i = i + 1) begin
                a = -1;
                for (k = 0; k < readout_frames; k = k + 1)
                    if (readout_frame_start[k] <= ready_time[i] && readout_frame_end[k] > ready_time[i])
                        a = k;
                if (a < 0)
                    $display("occasion %0d: report ready at %0.3f us, no readout frame on the wire, report starts %0.3f us later",
                             i, ready_time[i] / 1.0e6, (report_time[i] - ready_time[i]) / 1.0e6);
                else
                    $display("occasion %0d: report ready at %0.3f us, readout frame of %0d words on the wire from %0.3f us to %0.3f us, report starts %0.3f us after the frame ends",
                             i, ready_time[i] / 1.0e6, readout_frame_words[a],
                             readout_frame_start[a] / 1.0e6, readout_frame_end[a] / 1.0e6,
                             (report_time[i] - readout_frame_end[a]) / 1.0e6);
            end
        end
`endif
        $display("case %0s: %0s, %0d reports, %0d replies, %0d readouts, %0d profile samples, %0.1f us simulated",
                 case_name, checks_failed ? "FAIL" : "PASS", reports_seen, replies_seen,
                 readouts_seen, profiles_seen, ($realtime - start_time) / 1.0e6);
        $display("%0d passed, %0d failed", checks_passed, checks_failed);
        if (checks_failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
