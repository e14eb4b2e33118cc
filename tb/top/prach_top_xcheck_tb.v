// ---------------------------------------------------------------------------
// prach_top_xcheck_tb.v : four-state check of the device outputs
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module prach_top_xcheck_tb;

    localparam CHECK_FROM_NS = 20000;
    localparam CHECK_TO_NS   = 120000;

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
    wire [3:0]  led;

    pullup (mdio);

    prach_top dut (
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
        .flash_miso   (1'b1),
        .led          (led)
    );

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    always #10000 osc_50m = ~osc_50m;
    always #4000  rgmii_rxc = ~rgmii_rxc;

    // K28.5 on every lane, alternating disparity, clock centred in the bit
    reg [19:0] idle_pair = {10'h283, 10'h17C};
    integer    bit_index = 0;

    always begin
        #1042 link_data_p = {8{idle_pair[bit_index]}};
        bit_index = (bit_index == 19) ? 0 : bit_index + 1;
        #1041 link_clk_p = ~link_clk_p;
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    // sram_dq is the only pin left out, it floats by design while the SRAM
    // port is idle.
    wire [47:0] control_pins = {rgmii_txc, rgmii_txd, rgmii_tx_ctl, mdc, mdio, phy_rst_n,
                                sram_clk, sram_addr, sram_ce_n, sram_we_n, sram_oe_n,
                                sram_adv_n, sram_bw_n, sram_zz, flash_cs_n, flash_mosi, led};

    integer samples = 0;
    integer bad     = 0;
    integer passed  = 0;
    integer failed  = 0;
    integer txc_edges = 0;

    // -----------------------------------------------------------------------
    // Core reset copies
    // -----------------------------------------------------------------------
    // Every copy must follow the core reset at once, without a clock edge,
    // and leave it on the same core edge as the others, and no core control
    // signal may be unknown from the second core edge after the release. The
    // core PLL lock is dropped once during the run for a second reset.
    localparam RELOCK_NS   = 70000;
    localparam COPIES      = 18;

    wire [COPIES-1:0] core_copies = {dut.core.store_rst, dut.core.dispatch_rst, dut.core.reduce_rst,
                                     dut.core.build_rst, dut.core.capture_rst,
                                     dut.core.search[0].unit_rst, dut.core.search[1].unit_rst,
                                     dut.core.slice[0].unit_rst, dut.core.slice[1].unit_rst,
                                     dut.core.slice[2].unit_rst, dut.core.slice[3].unit_rst,
                                     dut.core.slice[4].unit_rst, dut.core.slice[5].unit_rst,
                                     dut.core.slice[6].unit_rst, dut.link_core_rst,
                                     dut.capture_core_rst, dut.eth_core_rst, dut.ctrl_core_rst};

    wire [50:0] core_control = {dut.core.occ_valid, dut.core.occ_take, dut.core.occ_release,
                                dut.core.slice_start, dut.core.slice_ready, dut.core.slice_done,
                                dut.core.red_start, dut.core.red_busy, dut.core.ps_start,
                                dut.core.ps_busy, dut.core.begin_pulse, dut.core.drop_valid,
                                dut.core.cap_valid, dut.core.rp_ready, dut.core.msg_valid,
                                dut.core.status_valid, dut.core.res_valid, dut.core.profile_valid,
                                dut.core.tx_valid, dut.core.lw_ready, dut.core.capture_message_valid,
                                dut.core.capture_reply_ready, dut.core.trigger_armed};

    reg  [COPIES-1:0] copies_before = {COPIES{1'b1}};
    integer releases      = 0;
    integer since_release = 0;
    integer copy_faults   = 0;
    integer control_bad   = 0;
    integer assert_faults = 0;

    // The checks start once every copy has been seen in reset.
    reg copies_seen = 1'b0;

    always @(negedge dut.core_clk) begin
        if (core_copies === {COPIES{1'b1}})
            copies_seen = 1'b1;
        if (copies_seen) begin
            if (core_copies !== {COPIES{1'b0}} && core_copies !== {COPIES{1'b1}}) begin
                if (copy_faults < 10)
                    $display("FAIL reset copies differ at %0t ns: %b", $time / 1000, core_copies);
                copy_faults = copy_faults + 1;
            end
            if (copies_before === {COPIES{1'b1}} && core_copies === {COPIES{1'b0}}) begin
                releases      = releases + 1;
                since_release = 0;
            end
            if (core_copies === {COPIES{1'b0}}) begin
                since_release = since_release + 1;
                if (since_release >= 2 && ^core_control === 1'bx) begin
                    if (control_bad < 10)
                        $display("FAIL X on core control at %0t ns: %b", $time / 1000, core_control);
                    control_bad = control_bad + 1;
                end
            end
        end
        copies_before = core_copies;
    end

    initial begin
        #(RELOCK_NS * 1000);
        @(negedge dut.core_clk);
        #1000;
        force dut.core_locked = 1'b0;
        #1;
        if (core_copies !== {COPIES{1'b1}}) begin
            $display("FAIL reset copies not asserted at once at %0t ns: %b", $time / 1000, core_copies);
            assert_faults = assert_faults + 1;
        end
        #200000;
        release dut.core_locked;
    end

    always @(posedge rgmii_txc) txc_edges = txc_edges + 1;

    initial begin
        #(CHECK_FROM_NS * 1000);
        while ($time < CHECK_TO_NS * 1000) begin
            samples = samples + 1;
            if (^control_pins === 1'bx) begin
                if (bad < 10)
                    $display("FAIL X or Z on outputs at %0t ns: %b", $time / 1000, control_pins);
                bad = bad + 1;
            end
            #3000;
        end
        if (bad == 0) passed = passed + 1; else failed = failed + 1;
        if (copies_seen && copy_faults == 0 && assert_faults == 0 && releases == 2) passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL core reset copies, %0d releases seen, %0d differing and %0d late assertions",
                     releases, copy_faults, assert_faults);
        end
        if (control_bad == 0) passed = passed + 1; else failed = failed + 1;
        if (txc_edges > 1000) passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL RGMII TXC not running, %0d edges", txc_edges);
        end
        $display("%0d samples of %0d output bits, %0d with X or Z", samples, 48, bad);
        $display("%0d core reset releases of %0d copies, %0d samples of %0d core control bits with X",
                 releases, COPIES, control_bad, $bits(core_control));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "four-state check failed");
        $finish;
    end

endmodule
