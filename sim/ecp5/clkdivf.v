// ---------------------------------------------------------------------------
// clkdivf.v : CLKDIVF edge clock divider simulation model
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output wire CDIVX
);

    initial begin
        if (DIV != "2.0") begin
            $display("ERROR: CLKDIVF model supports DIV \"2.0\" only");
            $finish;
        end
    end

    // The divided clock rises with every second edge clock rise. An ALIGNWD
    // rise holds the next low phase for one extra edge clock cycle, which
    // moves the word boundary of the gearing by two bits.
    reg divided = 1'b0;
    reg align_previous = 1'b0;
    reg pending = 1'b0;

    wire request = pending | (ALIGNWD & ~align_previous);

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            divided        <= 1'b0;
            align_previous <= 1'b0;
            pending        <= 1'b0;
        end else begin
            align_previous <= ALIGNWD;
            if (request && !divided)
                pending <= 1'b0;
            else begin
                pending <= request;
                divided <= ~divided;
            end
        end
    end

    assign CDIVX = divided;

endmodule
