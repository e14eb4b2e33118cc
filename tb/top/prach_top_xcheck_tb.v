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
        if (txc_edges > 1000) passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL RGMII TXC not running, %0d edges", txc_edges);
        end
        $display("%0d samples of %0d output bits, %0d with X or Z", samples, 48, bad);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "four-state check failed");
        $finish;
    end

endmodule
