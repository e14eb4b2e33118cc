// ---------------------------------------------------------------------------
// corr_lane.v : correlator lane, bins times ZC conjugate
// ---------------------------------------------------------------------------
module corr_lane #(
    parameter TABLE_FILE = "rtl/core/zc_table.hex"
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        job_start,
    input  wire        buffer,
    input  wire [4:0]  job_count,
    input  wire [7:0]  root_inverse,
    output wire        done,

    output reg  [11:0] rd_addr,
    output reg         rd_buf,
    input  wire [31:0] rd_data,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [17:0] out_re,
    output reg  [17:0] out_im,
    output reg         out_last
);

    localparam LAST_BIN = 8'd138;

    // -----------------------------------------------------------------------
    // Job sequencing
    // -----------------------------------------------------------------------
    reg        busy;
    reg  [4:0] jobs_left;
    reg  [7:0] bin;
    reg  [4:0] pending;

    wire       fetch    = busy && !pending[4] && !job_start;
    wire       bin_last = (bin == LAST_BIN);
    wire       pop      = out_valid && out_ready;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy      <= 1'b0;
            jobs_left <= 5'd0;
            bin       <= 8'd0;
            rd_addr   <= 12'd0;
            rd_buf    <= 1'b0;
        end else if (job_start) begin
            busy      <= (job_count != 5'd0);
            jobs_left <= job_count;
            bin       <= 8'd0;
            rd_addr   <= 12'd0;
            rd_buf    <= buffer;
        end else if (fetch) begin
            rd_addr <= rd_addr + 12'd1;
            if (bin_last) begin
                bin       <= 8'd0;
                jobs_left <= jobs_left - 5'd1;
                if (jobs_left == 5'd1)
                    busy <= 1'b0;
            end else begin
                bin <= bin + 8'd1;
            end
        end
    end

    // Fetched bins not yet taken by the engine. A bin is fetched only while
    // fewer than 16 are pending, so the queue below can never overflow and
    // the store read needs no stall.
    always @(posedge clk or posedge rst) begin
        if (rst)
            pending <= 5'd0;
        else
            pending <= pending + {4'd0, fetch} - {4'd0, pop};
    end

    assign done = !busy && (pending == 5'd0);

    // -----------------------------------------------------------------------
    // Conjugate generator
    // -----------------------------------------------------------------------
    wire [15:0] conj_re;
    wire [15:0] conj_im;

    zc_gen #(
        .TABLE_FILE (TABLE_FILE)
    ) zc (
        .clk     (clk),
        .rst     (rst),
        .load    (job_start),
        .inverse (root_inverse),
        .advance (fetch),
        .restart (bin_last),
        .conj_re (conj_re),
        .conj_im (conj_im)
    );

    // -----------------------------------------------------------------------
    // Read pipeline tags
    // -----------------------------------------------------------------------
    reg  [6:0] valid_pipe;
    reg  [6:0] last_pipe;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid_pipe <= 7'd0;
            last_pipe  <= 7'd0;
        end else begin
            valid_pipe <= {valid_pipe[5:0], fetch};
            last_pipe  <= {last_pipe[5:0], fetch && bin_last};
        end
    end

    // -----------------------------------------------------------------------
    // Complex multiply
    // -----------------------------------------------------------------------
    reg signed [15:0] bin_re;
    reg signed [15:0] bin_im;
    reg signed [15:0] coef_re;
    reg signed [15:0] coef_im;
    // Only the low 32 bits of a 16 x 16 product carry information
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] prod_rr;
    wire signed [35:0] prod_qq;
    wire signed [35:0] prod_rq;
    wire signed [35:0] prod_qr;
    /* verilator lint_on UNUSEDSIGNAL */
    // Bits 13:0 of the sums only carry into the rounding bit.
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [32:0] sum_re;
    reg signed [32:0] sum_im;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        [17:0] round_re;
    reg        [17:0] round_im;

    always @(posedge clk) begin
        bin_re  <= rd_data[31:16];
        bin_im  <= rd_data[15:0];
        coef_re <= conj_re;
        coef_im <= conj_im;
    end

    // The bin and conjugate registers sit by the store and table memories,
    // far from the MULT18X18D sites. The operand registers inside each
    // multiplier take their place next to it.
    wire signed [17:0] bin_re_wide  = {{2{bin_re[15]}}, bin_re};
    wire signed [17:0] bin_im_wide  = {{2{bin_im[15]}}, bin_im};
    wire signed [17:0] coef_re_wide = {{2{coef_re[15]}}, coef_re};
    wire signed [17:0] coef_im_wide = {{2{coef_im[15]}}, coef_im};

    idft_mult multiply_rr (.clk (clk), .a (bin_re_wide), .b (coef_re_wide), .p (prod_rr));
    idft_mult multiply_qq (.clk (clk), .a (bin_im_wide), .b (coef_im_wide), .p (prod_qq));
    idft_mult multiply_rq (.clk (clk), .a (bin_re_wide), .b (coef_im_wide), .p (prod_rq));
    idft_mult multiply_qr (.clk (clk), .a (bin_im_wide), .b (coef_re_wide), .p (prod_qr));

    always @(posedge clk) begin
        sum_re  <= {prod_rr[31], prod_rr[31:0]} - {prod_qq[31], prod_qq[31:0]};
        sum_im  <= {prod_rq[31], prod_rq[31:0]} + {prod_qr[31], prod_qr[31:0]};

        // rnd(x, 15) is bits 32:15 plus bit 14
        round_re <= sum_re[32:15] + {17'd0, sum_re[14]};
        round_im <= sum_im[32:15] + {17'd0, sum_im[14]};
    end

    // -----------------------------------------------------------------------
    // Output queue
    // -----------------------------------------------------------------------
    // Every product is written into the queue. A product that arrives at an
    // empty queue also goes straight to the output register, and both
    // pointers then step past it. This takes back the cycle that the
    // operand registers add.
    reg  [36:0] queue [0:15];
    reg  [4:0]  write_ptr;
    reg  [4:0]  read_ptr;

    wire        arriving    = valid_pipe[6];
    wire [36:0] product     = {last_pipe[6], round_re, round_im};
    wire        queue_empty = (write_ptr == read_ptr);
    wire        load_out    = (!queue_empty || arriving) && (!out_valid || out_ready);
    wire [36:0] queue_head  = queue_empty ? product : queue[read_ptr[3:0]];

    always @(posedge clk) begin
        if (arriving)
            queue[write_ptr[3:0]] <= product;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_ptr <= 5'd0;
            read_ptr  <= 5'd0;
            out_valid <= 1'b0;
            out_last  <= 1'b0;
            out_re    <= 18'd0;
            out_im    <= 18'd0;
        end else begin
            if (arriving)
                write_ptr <= write_ptr + 5'd1;

            if (load_out) begin
                read_ptr  <= read_ptr + 5'd1;
                out_valid <= 1'b1;
                out_last  <= queue_head[36];
                out_re    <= queue_head[35:18];
                out_im    <= queue_head[17:0];
            end else if (pop) begin
                out_valid <= 1'b0;
            end
        end
    end

endmodule
