// ---------------------------------------------------------------------------
// idft_cmul.v : rounded complex twiddle multiply
// ---------------------------------------------------------------------------
module idft_cmul (
    input  wire        clk,
    input  wire [35:0] x,
    input  wire [35:0] w,
    output reg  [35:0] y
);

    // Each multiplier holds its operands and product in the MULT18X18D
    // registers. Only the low 34 bits of each sum are used. A second product
    // register lets the first sit at the multiplier when the two
    // multipliers of a sum are placed apart.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] product_rr, product_ii, product_ri, product_ir;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [33:0] held_rr, held_ii, held_ri, held_ir;
    reg  [33:0] sum_re, sum_im;

    idft_mult multiply_rr (.clk (clk), .a (x[35:18]), .b (w[35:18]), .p (product_rr));
    idft_mult multiply_ii (.clk (clk), .a (x[17:0]),  .b (w[17:0]),  .p (product_ii));
    idft_mult multiply_ri (.clk (clk), .a (x[35:18]), .b (w[17:0]),  .p (product_ri));
    idft_mult multiply_ir (.clk (clk), .a (x[17:0]),  .b (w[35:18]), .p (product_ir));

    always @(posedge clk) begin
        held_rr <= product_rr[33:0];
        held_ii <= product_ii[33:0];
        held_ri <= product_ri[33:0];
        held_ir <= product_ir[33:0];
        sum_re  <= held_rr - held_ii;
        sum_im  <= held_ri + held_ir;
    end

    // rnd(s, 16) = floor(s / 2^16) + bit 15, which avoids a third adder input
    /* verilator lint_off UNUSEDSIGNAL */
    wire [33:0] sum_re_used = sum_re;
    wire [33:0] sum_im_used = sum_im;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        y[35:18] <= sum_re_used[33:16] + {17'd0, sum_re_used[15]};
        y[17:0]  <= sum_im_used[33:16] + {17'd0, sum_im_used[15]};
    end

endmodule
