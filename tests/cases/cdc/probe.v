// ---------------------------------------------------------------------------
// probe.v : small design with one crossing of every library kind
// ---------------------------------------------------------------------------
module cdc_probe (
    input  wire        core_clk,
    input  wire        osc_50m,
    input  wire        reset_pin,

    output reg  [7:0]  core_word,
    output wire [7:0]  core_count,
    output wire [7:0]  ctrl_status,
    output wire        ctrl_flag
);

    // Resets
    wire core_rst;
    wire ctrl_rst;

    cdc_reset_sync u_core_reset (.clk(core_clk), .rst_in(reset_pin), .rst_out(core_rst));
    cdc_reset_sync u_ctrl_reset (.clk(osc_50m), .rst_in(reset_pin), .rst_out(ctrl_rst));

    // =======================================================================
    // ctrl side
    // =======================================================================
    // Stimulus from a free-running LFSR, so no input pin is sampled
    reg  [15:0] ctrl_lfsr;
    reg  [7:0]  writes;
    wire        write_valid = ctrl_lfsr[15];
    wire [7:0]  write_data  = ctrl_lfsr[7:0];
    wire        write_ready;

    always @(posedge osc_50m or posedge ctrl_rst) begin
        if (ctrl_rst)
            ctrl_lfsr <= 16'h0001;
        else
            ctrl_lfsr <= {ctrl_lfsr[14:0], ctrl_lfsr[15] ^ ctrl_lfsr[13] ^ ctrl_lfsr[12] ^ ctrl_lfsr[10]};
    end

    always @(posedge osc_50m or posedge ctrl_rst) begin
        if (ctrl_rst)
            writes <= 8'd0;
        else if (write_valid & write_ready)
            writes <= writes + 1'b1;
    end

    // =======================================================================
    // core side
    // =======================================================================
    // The read enable comes from a combinational multiply and compare, so
    // the core paths into the FIFO's read register are longer than the
    // crossing bound while the crossing itself is short.
    reg  [71:0] core_lfsr;
    wire [17:0] a_q     = core_lfsr[17:0];
    wire [17:0] b_q     = core_lfsr[35:18];
    wire [35:0] limit_q = core_lfsr[71:36];
    wire        flag_q  = core_lfsr[71];
    wire [35:0] product = a_q * b_q;
    wire        read_ready = product > limit_q;
    wire        read_valid;
    wire [7:0]  read_data;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            core_lfsr <= 72'h1;
        else
            core_lfsr <= {core_lfsr[70:0], core_lfsr[71] ^ core_lfsr[65] ^ core_lfsr[24] ^ core_lfsr[18]};
    end

    always @(posedge core_clk) begin
        if (read_valid & read_ready)
            core_word <= read_data;
    end

    // =======================================================================
    // Crossings
    // =======================================================================
    cdc_fifo #(.WIDTH(8), .ADDR_BITS(4)) u_words (
        .wr_clk   (osc_50m),
        .wr_rst   (ctrl_rst),
        .wr_valid (write_valid),
        .wr_ready (write_ready),
        .wr_data  (write_data),
        .rd_clk   (core_clk),
        .rd_rst   (core_rst),
        .rd_valid (read_valid),
        .rd_ready (read_ready),
        .rd_data  (read_data)
    );

    wire status_ready;
    wire status_valid;

    cdc_handshake #(.WIDTH(8)) u_status (
        .src_clk   (core_clk),
        .src_rst   (core_rst),
        .src_valid (1'b1),
        .src_ready (status_ready),
        .src_data  (core_word),
        .dst_clk   (osc_50m),
        .dst_rst   (ctrl_rst),
        .dst_valid (status_valid),
        .dst_data  (ctrl_status)
    );

    cdc_gray #(.WIDTH(8)) u_count (
        .src_clk   (osc_50m),
        .src_rst   (ctrl_rst),
        .src_count (writes),
        .dst_clk   (core_clk),
        .dst_rst   (core_rst),
        .dst_count (core_count)
    );

    cdc_sync u_flag (.clk(osc_50m), .rst(ctrl_rst), .d(flag_q), .q(ctrl_flag));

endmodule
