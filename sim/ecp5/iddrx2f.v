// ---------------------------------------------------------------------------
// iddrx2f.v : IDDRX2F 1:4 input gearing simulation model
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);

    // -----------------------------------------------------------------------
    // Edge clock capture
    // -----------------------------------------------------------------------
    // The falling edge completes a bit pair, so the word handed to SCLK never
    // changes on the rising edge clock edge that SCLK is aligned with.
    reg       rise_bit = 1'b0;
    reg [3:0] history  = 4'd0;

    always @(posedge ECLK)
        rise_bit <= D;

    always @(negedge ECLK)
        history <= {D, rise_bit, history[3:2]};

    // -----------------------------------------------------------------------
    // Word on the divided clock
    // -----------------------------------------------------------------------
    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'd0;
        else
            {Q3, Q2, Q1, Q0} <= history;
    end

    // Word slipping is done in the fabric, so the model has no ALIGNWD path
    always @(posedge ALIGNWD) begin
        $display("ERROR: IDDRX2F model has no ALIGNWD support (%m)");
        $finish;
    end

endmodule
