// ---------------------------------------------------------------------------
// idft_butterfly.v : pipelined radix-3 and radix-4 butterfly
// ---------------------------------------------------------------------------
module idft_butterfly (
    input  wire         clk,
    input  wire         radix3,
    input  wire [143:0] operands,
    output reg  [143:0] results
);

    // Lane q sits at q*36 with the real part in the upper half. Signed
    // operands widen into the sums on purpose, and the low bits that the
    // rounding shifts drop are left unused.
    /* verilator lint_off WIDTHEXPAND */
    /* verilator lint_off UNUSEDSIGNAL */

    // =======================================================================
    // Stage 1: rounding offset on a0, second operand select
    // =======================================================================
    // Every output rounds with one offset carried by a0: a0 + 2 gives the
    // radix-4 rnd(x, 2), and a0 + 1 gives both 2 (a0 + s) + 2 and u + 2 of
    // the radix-3 butterfly. Radix 3 takes a1 + a2 and a1 - a2 on the
    // adders that radix 4 uses for a1 + a3 and a1 - a3.
    wire signed [17:0] a0_re = operands[35:18];
    wire signed [17:0] a0_im = operands[17:0];

    reg signed [18:0] c0_re, c0_im;
    reg signed [17:0] c1_re, c1_im, c2_re, c2_im, c3_re, c3_im;
    reg [4:0]         radix3_line;

    always @(posedge clk) begin
        c0_re <= a0_re + (radix3 ? 19'sd1 : 19'sd2);
        c0_im <= a0_im + (radix3 ? 19'sd1 : 19'sd2);
        c1_re <= operands[71:54];
        c1_im <= operands[53:36];
        c2_re <= operands[107:90];
        c2_im <= operands[89:72];
        c3_re <= radix3 ? operands[107:90] : operands[143:126];
        c3_im <= radix3 ? operands[89:72]  : operands[125:108];
        radix3_line <= {radix3_line[3:0], radix3};
    end

    // =======================================================================
    // Stage 2: first adds
    // =======================================================================
    // Radix 4: t0 = a0 + a2, t1 = a0 - a2, t2 = a1 + a3, t3 = a1 - a3.
    // Radix 3: t2 = s, t3 = d and t0, t1 unused.
    reg signed [19:0] t0_re, t0_im, t1_re, t1_im;
    reg signed [18:0] t2_re, t2_im, t3_re, t3_im;
    reg signed [18:0] e0_re, e0_im;

    always @(posedge clk) begin
        t0_re <= c0_re + c2_re;
        t0_im <= c0_im + c2_im;
        t1_re <= c0_re - c2_re;
        t1_im <= c0_im - c2_im;
        t2_re <= c1_re + c3_re;
        t2_im <= c1_im + c3_im;
        t3_re <= c1_re - c3_re;
        t3_im <= c1_im - c3_im;
        e0_re <= c0_re;
        e0_im <= c0_im;
    end

    // =======================================================================
    // Stage 3: radix-4 outputs, radix-3 sums, multiples of d
    // =======================================================================
    wire signed [20:0] r4_0_re = t0_re + t2_re;
    wire signed [20:0] r4_0_im = t0_im + t2_im;
    wire signed [20:0] r4_1_re = t1_re - t3_im;
    wire signed [20:0] r4_1_im = t1_im + t3_re;
    wire signed [20:0] r4_2_re = t0_re - t2_re;
    wire signed [20:0] r4_2_im = t0_im - t2_im;
    wire signed [20:0] r4_3_re = t1_re + t3_im;
    wire signed [20:0] r4_3_im = t1_im - t3_re;

    wire signed [19:0] sum0_re = e0_re + t2_re;
    wire signed [19:0] sum0_im = e0_im + t2_im;

    wire signed [20:0] e0_twice_re = $signed({e0_re, 1'b0});
    wire signed [20:0] e0_twice_im = $signed({e0_im, 1'b0});
    wire signed [23:0] d_re = t3_re;
    wire signed [23:0] d_im = t3_im;

    reg signed [17:0] f0_re, f0_im, f1_re, f1_im, f2_re, f2_im, f3_re, f3_im;
    reg signed [17:0] g0_re, g0_im;
    reg signed [20:0] u_re, u_im;
    reg signed [23:0] d3_re, d3_im, d7_re, d7_im, d9_re, d9_im;

    always @(posedge clk) begin
        f0_re <= r4_0_re[19:2];
        f0_im <= r4_0_im[19:2];
        f1_re <= r4_1_re[19:2];
        f1_im <= r4_1_im[19:2];
        f2_re <= r4_2_re[19:2];
        f2_im <= r4_2_im[19:2];
        f3_re <= r4_3_re[19:2];
        f3_im <= r4_3_im[19:2];
        g0_re <= sum0_re[18:1];
        g0_im <= sum0_im[18:1];
        u_re  <= e0_twice_re - t2_re;
        u_im  <= e0_twice_im - t2_im;
        d3_re <= (d_re <<< 1) + d_re;
        d3_im <= (d_im <<< 1) + d_im;
        d7_re <= (d_re <<< 3) - d_re;
        d7_im <= (d_im <<< 3) - d_im;
        d9_re <= (d_re <<< 3) + d_re;
        d9_im <= (d_im <<< 3) + d_im;
    end

    // =======================================================================
    // Stages 4 and 5: d K3 + 2^15 = 64 (128 d7 - d9) - (4 d3 - 2^15)
    // =======================================================================
    // K3 is built from shifts because the twiddles take all twelve
    // MULT18X18D blocks.
    wire signed [29:0] d7_wide_re = d7_re;
    wire signed [29:0] d7_wide_im = d7_im;
    wire signed [25:0] d3_wide_re = d3_re;
    wire signed [25:0] d3_wide_im = d3_im;

    reg signed [29:0] k_high_re, k_high_im;
    reg signed [25:0] k_low_re, k_low_im;
    reg signed [36:0] k3_re, k3_im;
    reg signed [20:0] u2_re, u2_im, u3_re, u3_im;
    reg [143:0]       r4_line1, r4_line2;
    reg [35:0]        r3_line1, r3_line2;

    wire signed [36:0] k_high_wide_re = k_high_re;
    wire signed [36:0] k_high_wide_im = k_high_im;

    always @(posedge clk) begin
        k_high_re <= (d7_wide_re <<< 7) - d9_re;
        k_high_im <= (d7_wide_im <<< 7) - d9_im;
        k_low_re  <= (d3_wide_re <<< 2) - 26'sd32768;
        k_low_im  <= (d3_wide_im <<< 2) - 26'sd32768;
        k3_re     <= (k_high_wide_re <<< 6) - k_low_re;
        k3_im     <= (k_high_wide_im <<< 6) - k_low_im;
        u2_re     <= u_re;
        u2_im     <= u_im;
        u3_re     <= u2_re;
        u3_im     <= u2_im;
        r4_line1  <= {f3_re, f3_im, f2_re, f2_im, f1_re, f1_im, f0_re, f0_im};
        r4_line2  <= r4_line1;
        r3_line1  <= {g0_re, g0_im};
        r3_line2  <= r3_line1;
    end

    // =======================================================================
    // Stage 6: radix-3 outputs and lane select
    // =======================================================================
    wire signed [18:0] v_re = k3_re[34:16];
    wire signed [18:0] v_im = k3_im[34:16];
    wire signed [21:0] v2_re = $signed({v_re, 1'b0});
    wire signed [21:0] v2_im = $signed({v_im, 1'b0});

    wire signed [21:0] r3_1_re = u3_re - v2_im;
    wire signed [21:0] r3_1_im = u3_im + v2_re;
    wire signed [21:0] r3_2_re = u3_re + v2_im;
    wire signed [21:0] r3_2_im = u3_im - v2_re;

    always @(posedge clk)
        if (radix3_line[4])
            results <= {36'd0, r3_2_re[19:2], r3_2_im[19:2], r3_1_re[19:2], r3_1_im[19:2], r3_line2};
        else
            results <= r4_line2;

    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_on WIDTHEXPAND */

endmodule
