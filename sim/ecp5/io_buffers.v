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

// Pad cell of the synthesized netlist. T is compared with 1 and never with
// z, because Verilator cannot build a comparison with z on a pad's enable.
// An unconnected T drives the pad, as in the Yosys model.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);
    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = (T === 1'b1) ? 1'bz : I;
            assign O = 1'b0;
        end else if (DIR == "BIDIR") begin : bidir_pad
            assign B = (T === 1'b1) ? 1'bz : I;
            assign O = B;
        end else begin : unknown_dir
            initial begin
                $display("TRELLIS_IO: DIR %0s is not modelled", DIR);
                $fatal(1);
            end
        end
    endgenerate
endmodule
