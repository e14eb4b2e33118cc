// ---------------------------------------------------------------------------
// idft_cmul.v : rounded complex twiddle multiply
// ---------------------------------------------------------------------------
module idft_cmul (
    input  wire        clk,
    input  wire [35:0] x,
    input  wire [35:0] w,
    output reg  [35:0] y
);

    // Every multiplier gets its own operand registers, kept apart from their
    // twins, so that placement can put them next to the MULT18X18D. The
    // multiplier is the slowest element in the engine.
    reg signed [17:0] rr_x, rr_w, ii_x, ii_w, ri_x, ri_w, ir_x, ir_w;

    (* keep *) always @(posedge clk) rr_x <= x[35:18];
    (* keep *) always @(posedge clk) rr_w <= w[35:18];
    (* keep *) always @(posedge clk) ii_x <= x[17:0];
    (* keep *) always @(posedge clk) ii_w <= w[17:0];
    (* keep *) always @(posedge clk) ri_x <= x[35:18];
    (* keep *) always @(posedge clk) ri_w <= w[17:0];
    (* keep *) always @(posedge clk) ir_x <= x[17:0];
    (* keep *) always @(posedge clk) ir_w <= w[35:18];

    // Only the low 34 bits of each sum are used, so the products keep 34.
    // A second product register lets the first sit at the multiplier when
    // the two multipliers of a sum are placed apart.
    reg [33:0] product_rr, product_ii, product_ri, product_ir;
    reg [33:0] held_rr, held_ii, held_ri, held_ir;
    reg [33:0] sum_re, sum_im;

    always @(posedge clk) begin
        product_rr <= rr_x * rr_w;
        product_ii <= ii_x * ii_w;
        product_ri <= ri_x * ri_w;
        product_ir <= ir_x * ir_w;
        held_rr    <= product_rr;
        held_ii    <= product_ii;
        held_ri    <= product_ri;
        held_ir    <= product_ir;
        sum_re     <= held_rr - held_ii;
        sum_im     <= held_ri + held_ir;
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
