// ---------------------------------------------------------------------------
// clock_gen.v : board PLLs for core, Ethernet and SRAM
// ---------------------------------------------------------------------------
module clock_gen #(
    parameter CORE_MHZ = 125
) (
    input  wire osc_50m,
    output wire core_clk,
    output wire core_locked,
    output wire eth_tx_clk,
    output wire eth_txc_clk,
    output wire sram_clk,
    output wire io_locked
);

    // -----------------------------------------------------------------------
    // Core PLL
    // -----------------------------------------------------------------------
    // 125 MHz from a 625 MHz VCO, 100 MHz from 600 MHz
    localparam CORE_CLKI_DIV  = (CORE_MHZ == 125) ? 2 : 1;
    localparam CORE_CLKFB_DIV = (CORE_MHZ == 125) ? 5 : 2;
    localparam CORE_CLKOP_DIV = (CORE_MHZ == 125) ? 5 : 6;

    (* FREQUENCY_PIN_CLKI = "50" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (CORE_CLKI_DIV),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (CORE_CLKOP_DIV),
        .CLKOP_CPHASE     (2),
        .CLKOP_FPHASE     (0),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKFB_DIV        (CORE_CLKFB_DIV)
    ) core_pll (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (osc_50m),
        .CLKOP        (core_clk),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .CLKFB        (core_clk),
        .CLKINTFB     (),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .INTLOCK      (),
        .REFCLK       (),
        .LOCK         (core_locked)
    );

    // -----------------------------------------------------------------------
    // Ethernet and SRAM PLL
    // -----------------------------------------------------------------------
    // 500 MHz VCO: 100 MHz SRAM on CLKOP, 125 MHz on CLKOS and on CLKOS2
    // one VCO period (90 degrees) later for the forwarded RGMII TXC
    (* FREQUENCY_PIN_CLKI = "50" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (5),
        .CLKOP_CPHASE     (2),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (4),
        .CLKOS_CPHASE     (2),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (4),
        .CLKOS2_CPHASE    (3),
        .CLKOS2_FPHASE    (0),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKFB_DIV        (2)
    ) io_pll (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (osc_50m),
        .CLKOP        (sram_clk),
        .CLKOS        (eth_tx_clk),
        .CLKOS2       (eth_txc_clk),
        .CLKOS3       (),
        .CLKFB        (sram_clk),
        .CLKINTFB     (),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .INTLOCK      (),
        .REFCLK       (),
        .LOCK         (io_locked)
    );

endmodule
