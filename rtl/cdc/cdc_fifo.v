// ---------------------------------------------------------------------------
// cdc_fifo.v : asynchronous FIFO with Gray pointers
// ---------------------------------------------------------------------------
module cdc_fifo #(
    parameter WIDTH     = 40,
    parameter ADDR_BITS = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam DEPTH = 1 << ADDR_BITS;
    localparam PTR   = ADDR_BITS + 1;

    reg [PTR-1:0] wr_bin;
    reg [PTR-1:0] wr_gray;
    reg [PTR-1:0] rd_bin;
    reg [PTR-1:0] rd_gray;

    // Each pointer keeps its successor in a register, so the next address is
    // a mux on the handshake rather than an adder behind it. The successor
    // and the Gray code are also formed ahead of the handshake, which only
    // selects them.
    reg [PTR-1:0] wr_bin_inc;
    reg [PTR-1:0] rd_bin_inc;

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------
    // A reset of either side clears the pointers of both sides. Assertion is
    // asynchronous, so a side whose clock has stopped is still flushed.
    wire flush = wr_rst | rd_rst;
    wire wr_side_rst;
    wire rd_side_rst;

    cdc_reset_sync u_wr_reset (.clk(wr_clk), .rst_in(flush), .rst_out(wr_side_rst));
    cdc_reset_sync u_rd_reset (.clk(rd_clk), .rst_in(flush), .rst_out(rd_side_rst));

    // The write side waits until it has seen the read side leave reset. The
    // read side needs no such wait, because the write pointer cannot leave 0
    // before then and the FIFO shows empty.
    wire rd_alive;

    cdc_sync u_rd_alive (.clk(wr_clk), .rst(wr_side_rst), .d(~rd_side_rst), .q(rd_alive));

    // -----------------------------------------------------------------------
    // Write side
    // -----------------------------------------------------------------------
    wire [PTR-1:0] rd_gray_sync;

    cdc_sync #(.WIDTH(PTR)) u_rd_gray (
        .clk (wr_clk),
        .rst (wr_side_rst),
        .d   (rd_gray),
        .q   (rd_gray_sync)
    );

    wire full = (wr_gray == {~rd_gray_sync[PTR-1:PTR-2], rd_gray_sync[PTR-3:0]});
    wire wr_fire = wr_valid & wr_ready;
    wire [PTR-1:0] wr_bin_next = wr_fire ? wr_bin_inc : wr_bin;

    assign wr_ready = rd_alive & ~full;

    always @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst) begin
            wr_bin     <= {PTR{1'b0}};
            wr_bin_inc <= {{(PTR-1){1'b0}}, 1'b1};
            wr_gray    <= {PTR{1'b0}};
        end else begin
            wr_bin     <= wr_bin_next;
            wr_bin_inc <= wr_fire ? wr_bin_inc + 1'b1 : wr_bin_inc;
            wr_gray    <= wr_fire ? wr_bin_inc ^ (wr_bin_inc >> 1) : wr_gray;
        end
    end

    // -----------------------------------------------------------------------
    // Storage
    // -----------------------------------------------------------------------
    reg [WIDTH-1:0] mem [0:DEPTH-1];
    reg [WIDTH-1:0] rd_data_q;

    always @(posedge wr_clk) begin
        if (wr_fire)
            mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end

    // -----------------------------------------------------------------------
    // Read side
    // -----------------------------------------------------------------------
    wire [PTR-1:0] wr_gray_sync;

    cdc_sync #(.WIDTH(PTR)) u_wr_gray (
        .clk (rd_clk),
        .rst (rd_side_rst),
        .d   (wr_gray),
        .q   (wr_gray_sync)
    );

    wire empty = (rd_gray == wr_gray_sync);
    wire rd_fire = rd_valid & rd_ready;
    wire [PTR-1:0] rd_bin_next = rd_fire ? rd_bin_inc : rd_bin;

    assign rd_valid = ~empty;
    assign rd_data  = rd_data_q;

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst) begin
            rd_bin     <= {PTR{1'b0}};
            rd_bin_inc <= {{(PTR-1){1'b0}}, 1'b1};
            rd_gray    <= {PTR{1'b0}};
        end else begin
            rd_bin     <= rd_bin_next;
            rd_bin_inc <= rd_fire ? rd_bin_inc + 1'b1 : rd_bin_inc;
            rd_gray    <= rd_fire ? rd_bin_inc ^ (rd_bin_inc >> 1) : rd_gray;
        end
    end

    // The output register reloads every cycle from the next read address. A
    // word becomes visible only after its pointer has passed two flops here,
    // so the memory write is at least one read cycle old when it is loaded.
    always @(posedge rd_clk)
        rd_data_q <= mem[rd_bin_next[ADDR_BITS-1:0]];

endmodule
