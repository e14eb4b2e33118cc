// ---------------------------------------------------------------------------
// io_buffers.v : IB, OB, OBZ and BB pad buffer models
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module IB (
    input  wire I,
    output wire O
);
    assign O = I;
endmodule

module OB (
    input  wire I,
    output wire O
);
    assign O = I;
endmodule

module OBZ (
    input  wire I,
    input  wire T,
    output wire O
);
    assign O = T ? 1'bz : I;
endmodule

module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule
