// ---------------------------------------------------------------------------
// clock_ticks.v : techmap of clocked flops to global-clock flops
// ---------------------------------------------------------------------------
// A clock input is high in exactly the global steps that end with its edge.

(* techmap_celltype = "$dff" *)
module tick_dff #(
    parameter             WIDTH        = 1,
    parameter [0:0]       CLK_POLARITY = 1'b1
) (
    input  wire             CLK,
    input  wire [WIDTH-1:0] D,
    output wire [WIDTH-1:0] Q
);

    wire _TECHMAP_FAIL_ = !CLK_POLARITY;

    \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(CLK ? D : Q), .Q(Q));

endmodule

(* techmap_celltype = "$adff" *)
module tick_adff #(
    parameter             WIDTH         = 1,
    parameter [0:0]       CLK_POLARITY  = 1'b1,
    parameter [0:0]       ARST_POLARITY = 1'b1,
    parameter [WIDTH-1:0] ARST_VALUE    = {WIDTH{1'b0}}
) (
    input  wire             CLK,
    input  wire             ARST,
    input  wire [WIDTH-1:0] D,
    output wire [WIDTH-1:0] Q
);

    wire _TECHMAP_FAIL_ = !CLK_POLARITY;

    // The reset clears the output at once and the stored value with it
    wire             reset = ARST == ARST_POLARITY;
    wire [WIDTH-1:0] stored;

    \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(reset ? ARST_VALUE : CLK ? D : stored), .Q(stored));

    assign Q = reset ? ARST_VALUE : stored;

endmodule
