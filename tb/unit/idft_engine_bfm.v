// ---------------------------------------------------------------------------
// idft_engine_bfm.v : behavioural IDFT engine for unit testbenches
// ---------------------------------------------------------------------------
module idft_engine (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    output reg         in_ready,
    input  wire [17:0] in_re,
    input  wire [17:0] in_im,
    input  wire        in_last,

    output reg         out_valid,
    output reg  [7:0]  out_index,
    output reg  [17:0] out_re,
    output reg  [17:0] out_im,
    output reg         out_last
);

    localparam NZC   = 139;
    localparam NFFT  = 192;
    localparam K3    = 56756;
    localparam SLOTS = 2;

    // -----------------------------------------------------------------------
    // Timing knobs
    // -----------------------------------------------------------------------
    // Products are taken into one input buffer. A job moves on to the
    // transform no earlier than job_cycles after the previous one, and its
    // samples leave from latency cycles after that, in position order.
    integer job_cycles   = 208;
    integer latency      = 236;
    integer in_stall     = 0;
    integer out_stall    = 0;
    integer seed         = 1;

    initial begin
        if ($value$plusargs("bfm_job_cycles=%d", job_cycles)) ;
        if ($value$plusargs("bfm_latency=%d", latency)) ;
        if ($value$plusargs("bfm_in_stall=%d", in_stall)) ;
        if ($value$plusargs("bfm_out_stall=%d", out_stall)) ;
        if ($value$plusargs("bfm_seed=%d", seed)) ;
    end

    // -----------------------------------------------------------------------
    // Fixed-point transform
    // -----------------------------------------------------------------------
    reg signed [63:0] work_re [0:NFFT-1];
    reg signed [63:0] work_im [0:NFFT-1];
    reg signed [63:0] next_re [0:NFFT-1];
    reg signed [63:0] next_im [0:NFFT-1];
    reg signed [63:0] a_re [0:3];
    reg signed [63:0] a_im [0:3];
    reg signed [63:0] o_re [0:3];
    reg signed [63:0] o_im [0:3];

    function signed [63:0] rnd;
        input signed [63:0] value;
        input integer       shift;
        begin
            rnd = (value + (64'sd1 <<< (shift - 1))) >>> shift;
        end
    endfunction

    function integer round_real;
        input real value;
        begin
            if (value >= 0.0)
                round_real = $rtoi(value + 0.5);
            else
                round_real = -$rtoi(-value + 0.5);
        end
    endfunction

    function integer digit_reverse;
        input integer position;
        begin
            digit_reverse = position / 64 + 3 * ((position / 16) % 4)
                          + 12 * ((position / 4) % 4) + 48 * (position % 4);
        end
    endfunction

    task butterfly3;
        reg signed [63:0] s_re, s_im, d_re, d_im, u_re, u_im, v_re, v_im;
        begin
            s_re = a_re[1] + a_re[2];
            s_im = a_im[1] + a_im[2];
            d_re = a_re[1] - a_re[2];
            d_im = a_im[1] - a_im[2];
            u_re = 2 * a_re[0] - s_re;
            u_im = 2 * a_im[0] - s_im;
            v_re = rnd(d_re * K3, 16);
            v_im = rnd(d_im * K3, 16);
            o_re[0] = rnd(2 * (a_re[0] + s_re), 2);
            o_im[0] = rnd(2 * (a_im[0] + s_im), 2);
            o_re[1] = rnd(u_re - 2 * v_im, 2);
            o_im[1] = rnd(u_im + 2 * v_re, 2);
            o_re[2] = rnd(u_re + 2 * v_im, 2);
            o_im[2] = rnd(u_im - 2 * v_re, 2);
        end
    endtask

    task butterfly4;
        begin
            o_re[0] = rnd(a_re[0] + a_re[1] + a_re[2] + a_re[3], 2);
            o_im[0] = rnd(a_im[0] + a_im[1] + a_im[2] + a_im[3], 2);
            o_re[1] = rnd(a_re[0] - a_im[1] - a_re[2] + a_im[3], 2);
            o_im[1] = rnd(a_im[0] + a_re[1] - a_im[2] - a_re[3], 2);
            o_re[2] = rnd(a_re[0] - a_re[1] + a_re[2] - a_re[3], 2);
            o_im[2] = rnd(a_im[0] - a_im[1] + a_im[2] - a_im[3], 2);
            o_re[3] = rnd(a_re[0] + a_im[1] - a_re[2] - a_im[3], 2);
            o_im[3] = rnd(a_im[0] - a_re[1] - a_im[2] + a_re[3], 2);
        end
    endtask

    task transform;
        integer stage, radix, span, stride, base, j, q, position;
        reg signed [63:0] w_re, w_im, x_re, x_im;
        real angle;
        begin
            for (stage = 0; stage < 4; stage = stage + 1) begin
                radix  = (stage == 0) ? 3 : 4;
                span   = (stage == 0) ? 192 : (stage == 1) ? 64 : (stage == 2) ? 16 : 4;
                stride = span / radix;
                for (base = 0; base < NFFT; base = base + span) begin
                    for (j = 0; j < stride; j = j + 1) begin
                        for (q = 0; q < radix; q = q + 1) begin
                            a_re[q] = work_re[base + j + stride * q];
                            a_im[q] = work_im[base + j + stride * q];
                        end
                        if (radix == 3)
                            butterfly3;
                        else
                            butterfly4;
                        for (q = 0; q < radix; q = q + 1) begin
                            position = base + j + stride * q;
                            if (q != 0 && j != 0) begin
                                angle = 2.0 * 3.14159265358979323846 * (q * j) / span;
                                w_re  = round_real(65536.0 * $cos(angle));
                                w_im  = round_real(65536.0 * $sin(angle));
                                x_re  = o_re[q];
                                x_im  = o_im[q];
                                next_re[position] = rnd(x_re * w_re - x_im * w_im, 16);
                                next_im[position] = rnd(x_re * w_im + x_im * w_re, 16);
                            end else begin
                                next_re[position] = o_re[q];
                                next_im[position] = o_im[q];
                            end
                        end
                    end
                end
                for (position = 0; position < NFFT; position = position + 1) begin
                    work_re[position] = next_re[position];
                    work_im[position] = next_im[position];
                end
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Job bookkeeping
    // -----------------------------------------------------------------------
    reg signed [17:0] held_re [0:NZC-1];
    reg signed [17:0] held_im [0:NZC-1];
    reg signed [17:0] ring_re [0:SLOTS*NFFT-1];
    reg signed [17:0] ring_im [0:SLOTS*NFFT-1];
    integer ring_ready [0:SLOTS-1];

    integer cycle;
    integer taken;
    integer held;
    integer last_transform;
    integer ring_head;
    integer ring_count;
    integer emit;
    integer slot;
    integer position;

    reg        waiting;
    reg [36:0] waiting_product;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_ready       <= 1'b0;
            out_valid      <= 1'b0;
            out_last       <= 1'b0;
            out_index      <= 8'd0;
            out_re         <= 18'd0;
            out_im         <= 18'd0;
            cycle          = 0;
            taken          = 0;
            held           = 0;
            last_transform = -100000;
            ring_head      = 0;
            ring_count     = 0;
            emit           = 0;
            waiting        = 1'b0;
        end else begin
            cycle = cycle + 1;

            // a product refused once must be offered again unchanged
            if (waiting && (!in_valid || {in_last, in_re, in_im} !== waiting_product))
                $fatal(1, "idft_engine model: product withdrawn under back-pressure");
            waiting         = in_valid && !in_ready;
            waiting_product = {in_last, in_re, in_im};

            // product intake
            if (in_valid && in_ready) begin
                held_re[taken] = in_re;
                held_im[taken] = in_im;
                taken = taken + 1;
                if (in_last != (taken == NZC)) begin
                    $display("ERROR %m: in_last %0d on product %0d", in_last, taken);
                    $fatal(1, "idft_engine model: job framing");
                end
                if (in_last) begin
                    held  = 1;
                    taken = 0;
                end
            end

            // transform start
            if (held && ring_count < SLOTS && cycle - last_transform >= job_cycles) begin
                for (position = 0; position < NFFT; position = position + 1) begin
                    work_re[position] = (position < NZC) ? held_re[position] : 0;
                    work_im[position] = (position < NZC) ? held_im[position] : 0;
                end
                transform;
                slot = (ring_head + ring_count) % SLOTS;
                for (position = 0; position < NFFT; position = position + 1) begin
                    if (work_re[position] >= 131072 || work_re[position] < -131072 ||
                        work_im[position] >= 131072 || work_im[position] < -131072)
                        $fatal(1, "idft_engine model: sample beyond 18 bits");
                    ring_re[slot * NFFT + position] = work_re[position];
                    ring_im[slot * NFFT + position] = work_im[position];
                end
                ring_ready[slot] = cycle + latency;
                ring_count       = ring_count + 1;
                last_transform   = cycle;
                held             = 0;
            end

            in_ready <= !held && ($unsigned($random(seed)) % 100 >= in_stall);

            // sample output
            out_valid <= 1'b0;
            out_last  <= 1'b0;
            if (ring_count > 0 && cycle >= ring_ready[ring_head] &&
                $unsigned($random(seed)) % 100 >= out_stall) begin
                out_valid <= 1'b1;
                out_index <= digit_reverse(emit);
                out_re    <= ring_re[ring_head * NFFT + emit];
                out_im    <= ring_im[ring_head * NFFT + emit];
                out_last  <= (emit == NFFT - 1);
                emit = emit + 1;
                if (emit == NFFT) begin
                    emit       = 0;
                    ring_head  = (ring_head + 1) % SLOTS;
                    ring_count = ring_count - 1;
                end
            end
        end
    end

endmodule
