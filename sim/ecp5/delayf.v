// ---------------------------------------------------------------------------
// delayf.v : DELAYF input delay line simulation model
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);

    // -----------------------------------------------------------------------
    // Tap settings
    // -----------------------------------------------------------------------
    localparam TAP_PS = 25;
    localparam TAPS   = 128;

    integer tap = DEL_VALUE;

    // LOADN low returns to DEL_VALUE. A MOVE rise steps one tap, down when
    // DIRECTION is high and up when it is low, and stops at either end.
    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            tap = DEL_VALUE;
        else if (DIRECTION) begin
            if (tap > 0)
                tap = tap - 1;
        end else begin
            if (tap < TAPS - 1)
                tap = tap + 1;
        end
    end

    assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAPS - 1);

    // -----------------------------------------------------------------------
    // Transport delay
    // -----------------------------------------------------------------------
    initial Z = 1'b0;

    always @(A)
        Z <= #(tap * TAP_PS) A;

endmodule
