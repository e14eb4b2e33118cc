// ---------------------------------------------------------------------------
// usrmclk.v : USRMCLK configuration clock pin model
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module USRMCLK (
    input wire USRMCLKI,
    input wire USRMCLKTS
);

    // The pin has no port on the design, so testbenches probe MCLK here
    wire MCLK = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
