// ---------------------------------------------------------------------------
// netlist_cells.v : cells of the netlist missing from the ECP5 library
// ---------------------------------------------------------------------------
// Tristate left by synthesis for the MDIO pin, which has no I/O buffer cell
module \$_TBUF_ (
    input  wire A,
    input  wire E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule
