// ---------------------------------------------------------------------------
// oddrx1f.v : ODDRX1F 2:1 output register simulation model
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);

    reg second = 1'b0;

    initial Q = 1'b0;

    // D0 leaves while SCLK is high and D1 while it is low
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q      <= 1'b0;
            second <= 1'b0;
        end else begin
            Q      <= D0;
            second <= D1;
        end
    end

    always @(negedge SCLK) begin
        if (!RST)
            Q <= second;
    end

endmodule
