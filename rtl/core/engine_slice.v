// ---------------------------------------------------------------------------
// engine_slice.v : correlator lane, IDFT engine and accumulator
// ---------------------------------------------------------------------------
module engine_slice #(
    parameter TABLE_FILE = "rtl/core/zc_table.hex"
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        buffer,
    input  wire [7:0]  inverse,
    input  wire        bank,
    input  wire [4:0]  jobs,
    output wire        ready,
    output wire [1:0]  done,

    output wire [11:0] rd_addr,
    output wire        rd_buf,
    input  wire [31:0] rd_data,

    input  wire        acc_rd_bank,
    input  wire [7:0]  acc_rd_addr,
    output wire [47:0] acc_rd_data
);

    // -----------------------------------------------------------------------
    // Root inverse
    // -----------------------------------------------------------------------
    // The inverse comes from one dispatcher register to every slice, and the
    // ZC generator does carry arithmetic on it in the cycle of start. It is
    // registered here, so it must be held from the cycle before start.
    reg [7:0] inverse_held;

    always @(posedge clk)
        inverse_held <= inverse;

`ifndef SYNTHESIS
    integer inverse_violations;

    initial inverse_violations = 0;

    always @(posedge clk)
        if (!rst && start && inverse !== inverse_held) begin
            inverse_violations <= inverse_violations + 1;
            $display("ERROR %m: inverse changed in the cycle of start");
        end
`endif

    // -----------------------------------------------------------------------
    // Correlator lane
    // -----------------------------------------------------------------------
    wire        product_valid;
    wire        product_ready;
    wire [17:0] product_re;
    wire [17:0] product_im;
    wire        product_last;

    corr_lane #(
        .TABLE_FILE (TABLE_FILE)
    ) lane (
        .clk          (clk),
        .rst          (rst),
        .job_start    (start),
        .buffer       (buffer),
        .job_count    (jobs),
        .root_inverse (inverse_held),
        .done         (ready),
        .rd_addr      (rd_addr),
        .rd_buf       (rd_buf),
        .rd_data      (rd_data),
        .out_valid    (product_valid),
        .out_ready    (product_ready),
        .out_re       (product_re),
        .out_im       (product_im),
        .out_last     (product_last)
    );

    // -----------------------------------------------------------------------
    // IDFT engine
    // -----------------------------------------------------------------------
    wire        sample_valid;
    wire [7:0]  sample_index;
    wire [17:0] sample_re;
    wire [17:0] sample_im;
    wire        sample_last;

    idft_engine engine (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (product_valid),
        .in_ready  (product_ready),
        .in_re     (product_re),
        .in_im     (product_im),
        .in_last   (product_last),
        .out_valid (sample_valid),
        .out_index (sample_index),
        .out_re    (sample_re),
        .out_im    (sample_im),
        .out_last  (sample_last)
    );

    // -----------------------------------------------------------------------
    // Profile accumulator
    // -----------------------------------------------------------------------
    profile_acc accumulator (
        .clk       (clk),
        .rst       (rst),
        .start     (start),
        .bank      (bank),
        .job_count (jobs),
        .done      (done),
        .in_valid  (sample_valid),
        .in_index  (sample_index),
        .in_re     (sample_re),
        .in_im     (sample_im),
        .in_last   (sample_last),
        .rd_bank   (acc_rd_bank),
        .rd_addr   (acc_rd_addr),
        .rd_data   (acc_rd_data)
    );

endmodule
