// ---------------------------------------------------------------------------
// iddrx1f.v : IDDRX1F 1:2 input register simulation model
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_bit = 1'b0;
    reg fall_bit = 1'b0;

    always @(posedge SCLK)
        rise_bit <= D;

    always @(negedge SCLK)
        fall_bit <= D;

    // Q0 holds the rising edge bit, which is the earlier of the pair
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_bit;
            Q1 <= fall_bit;
        end
    end

endmodule
