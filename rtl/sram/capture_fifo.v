// ---------------------------------------------------------------------------
// capture_fifo.v : crossing FIFO with word counts on both sides
// ---------------------------------------------------------------------------
module capture_fifo #(
    parameter WIDTH     = 36,
    parameter ADDR_BITS = 9
) (
    input  wire               wr_clk,
    input  wire               wr_rst,
    input  wire               wr_valid,
    output wire               wr_ready,
    input  wire [WIDTH-1:0]   wr_data,
    output wire [ADDR_BITS:0] wr_free,
    output wire               wr_clearing,

    input  wire               rd_clk,
    input  wire               rd_rst,
    output wire               rd_valid,
    input  wire               rd_ready,
    output wire [WIDTH-1:0]   rd_data,
    output wire [ADDR_BITS:0] rd_count
);

    localparam [ADDR_BITS:0] DEPTH = 1 << ADDR_BITS;

    cdc_fifo #(
        .WIDTH     (WIDTH),
        .ADDR_BITS (ADDR_BITS)
    ) fifo (
        .wr_clk   (wr_clk),
        .wr_rst   (wr_rst),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_data  (wr_data),
        .rd_clk   (rd_clk),
        .rd_rst   (rd_rst),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data)
    );

    // -----------------------------------------------------------------------
    // Word counts
    // -----------------------------------------------------------------------
    // The counts are cleared by the same reset as both sides of the FIFO.
    // Each side sees the other count a few cycles late, so wr_free and
    // rd_count never overstate the room or the words present.
    wire flush = wr_rst | rd_rst;
    wire wr_flush;
    wire rd_flush;

    cdc_reset_sync wr_reset (.clk(wr_clk), .rst_in(flush), .rst_out(wr_flush));
    cdc_reset_sync rd_reset (.clk(rd_clk), .rst_in(flush), .rst_out(rd_flush));

    reg  [ADDR_BITS:0] written;
    reg  [ADDR_BITS:0] taken;
    wire [ADDR_BITS:0] written_seen;
    wire [ADDR_BITS:0] taken_seen;

    always @(posedge wr_clk or posedge wr_flush) begin
        if (wr_flush)
            written <= {(ADDR_BITS + 1){1'b0}};
        else if (wr_valid && wr_ready)
            written <= written + 1'b1;
    end

    always @(posedge rd_clk or posedge rd_flush) begin
        if (rd_flush)
            taken <= {(ADDR_BITS + 1){1'b0}};
        else if (rd_valid && rd_ready)
            taken <= taken + 1'b1;
    end

    cdc_gray #(.WIDTH(ADDR_BITS + 1)) taken_to_writer (
        .src_clk   (rd_clk),
        .src_rst   (rd_flush),
        .src_count (taken),
        .dst_clk   (wr_clk),
        .dst_rst   (wr_flush),
        .dst_count (taken_seen)
    );

    cdc_gray #(.WIDTH(ADDR_BITS + 1)) written_to_reader (
        .src_clk   (wr_clk),
        .src_rst   (wr_flush),
        .src_count (written),
        .dst_clk   (rd_clk),
        .dst_rst   (rd_flush),
        .dst_count (written_seen)
    );

    // The read side counts a word two cycles after cdc_gray shows it, by
    // which time the FIFO has fetched it to its output queue, so rd_count
    // never counts a word that rd_valid could not yet show.
    reg [ADDR_BITS:0] written_delayed;
    reg [ADDR_BITS:0] written_counted;

    always @(posedge rd_clk or posedge rd_flush) begin
        if (rd_flush) begin
            written_delayed <= {(ADDR_BITS + 1){1'b0}};
            written_counted <= {(ADDR_BITS + 1){1'b0}};
        end else begin
            written_delayed <= written_seen;
            written_counted <= written_delayed;
        end
    end

    // The free count is registered with the write of its cycle taken in,
    // so only the read count it uses is a cycle older. Both candidates are
    // formed ahead of the write handshake, which only selects one.
    reg  [ADDR_BITS:0] free_count;
    wire [ADDR_BITS:0] used      = written - taken_seen;
    wire [ADDR_BITS:0] room_now  = DEPTH - used;
    wire [ADDR_BITS:0] room_less = DEPTH - 1'b1 - used;

    always @(posedge wr_clk or posedge wr_flush) begin
        if (wr_flush)
            free_count <= DEPTH;
        else
            free_count <= wr_valid && wr_ready ? room_less : room_now;
    end

    assign wr_free     = free_count;
    assign wr_clearing = wr_flush;
    assign rd_count    = written_counted - taken;

endmodule
