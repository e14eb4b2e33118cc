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
    reg [PTR-1:0] fetch_bin;
    reg [PTR-1:0] fetch_gray;
    reg [PTR-1:0] rd_gray;

    // Each pointer keeps its successor in a register, so the next address is
    // a mux on the handshake rather than an adder behind it. The successor
    // and the Gray code are also formed ahead of the handshake, which only
    // selects them.
    reg [PTR-1:0] wr_bin_inc;
    reg [PTR-1:0] fetch_bin_inc;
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

    // The full flag is registered from both candidate pointers against the
    // read pointer already seen. It takes a read into account one cycle
    // late, so it can only understate the room.
    wire [PTR-1:0] rd_gray_wrapped = {~rd_gray_sync[PTR-1:PTR-2], rd_gray_sync[PTR-3:0]};
    wire [PTR-1:0] wr_gray_inc     = wr_bin_inc ^ (wr_bin_inc >> 1);
    wire           full_now        = wr_gray == rd_gray_wrapped;
    wire           full_after      = wr_gray_inc == rd_gray_wrapped;
    reg            full;

    wire wr_fire = wr_valid & wr_ready;

    assign wr_ready = rd_alive & ~full;

    always @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst) begin
            wr_bin     <= {PTR{1'b0}};
            wr_bin_inc <= {{(PTR-1){1'b0}}, 1'b1};
            wr_gray    <= {PTR{1'b0}};
            full       <= 1'b0;
        end else begin
            wr_bin     <= wr_fire ? wr_bin_inc : wr_bin;
            wr_bin_inc <= wr_fire ? wr_bin_inc + 1'b1 : wr_bin_inc;
            wr_gray    <= wr_fire ? wr_gray_inc : wr_gray;
            full       <= wr_fire ? full_after : full_now;
        end
    end

    // -----------------------------------------------------------------------
    // Storage
    // -----------------------------------------------------------------------
    reg [WIDTH-1:0] mem [0:DEPTH-1];

    always @(posedge wr_clk) begin
        if (wr_fire)
            mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end

    // -----------------------------------------------------------------------
    // Read side fetch
    // -----------------------------------------------------------------------
    // Words are fetched ahead of the consumer into an output queue, so
    // rd_ready only moves fabric registers. A fetch is allowed while fewer
    // than four words are held between the fetch and the output, counted
    // without the read of this cycle, which keeps rd_ready out of the read
    // address. The write side is given the count of words taken at the
    // output rather than fetched, so the FIFO still holds exactly DEPTH
    // words and a fetched word keeps its memory entry until it is taken.
    wire [PTR-1:0] wr_gray_sync;

    cdc_sync #(.WIDTH(PTR)) u_wr_gray (
        .clk (rd_clk),
        .rst (rd_side_rst),
        .d   (wr_gray),
        .q   (wr_gray_sync)
    );

    reg [2:0] held;

    wire empty = fetch_gray == wr_gray_sync;
    wire fetch = ~empty & ~held[2];

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst) begin
            fetch_bin     <= {PTR{1'b0}};
            fetch_bin_inc <= {{(PTR-1){1'b0}}, 1'b1};
            fetch_gray    <= {PTR{1'b0}};
        end else begin
            fetch_bin     <= fetch ? fetch_bin_inc : fetch_bin;
            fetch_bin_inc <= fetch ? fetch_bin_inc + 1'b1 : fetch_bin_inc;
            fetch_gray    <= fetch ? fetch_bin_inc ^ (fetch_bin_inc >> 1) : fetch_gray;
        end
    end

    // The memory is read every cycle at the registered fetch address, and
    // the word passes one more register before any logic, which is the
    // fabric register a block RAM output needs. A word is fetched only
    // after its pointer has passed two flops here, so its write is at least
    // one read cycle old when rd_data_q loads it.
    reg [WIDTH-1:0] rd_data_q;
    reg [WIDTH-1:0] fetched_data;
    reg             read_valid;
    reg             fetched_valid;

    always @(posedge rd_clk) begin
        rd_data_q    <= mem[fetch_bin[ADDR_BITS-1:0]];
        fetched_data <= rd_data_q;
    end

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst) begin
            read_valid    <= 1'b0;
            fetched_valid <= 1'b0;
        end else begin
            read_valid    <= fetch;
            fetched_valid <= read_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Output queue
    // -----------------------------------------------------------------------
    // The head register drives rd_data, and up to three more words wait in
    // the spare entries, which are kept in flip-flops rather than
    // distributed RAM to leave the RAM slices to the memories. The output
    // is empty only when the spares are.
    reg             head_valid;
    reg [WIDTH-1:0] head_data;
    (* ram_style = "logic" *)
    reg [WIDTH-1:0] spare [0:2];
    reg [1:0]       spare_read;
    reg [1:0]       spare_write;
    reg [1:0]       spare_count;

    wire rd_fire     = head_valid & rd_ready;
    wire head_free   = ~head_valid | rd_ready;
    wire spare_empty = spare_count == 2'd0;
    wire spare_pop   = head_free & ~spare_empty;
    wire spare_push  = fetched_valid & ~(head_free & spare_empty);

    assign rd_valid = head_valid;
    assign rd_data  = head_data;

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst) begin
            rd_bin_inc  <= {{(PTR-1){1'b0}}, 1'b1};
            rd_gray     <= {PTR{1'b0}};
            held        <= 3'd0;
            head_valid  <= 1'b0;
            spare_read  <= 2'd0;
            spare_write <= 2'd0;
            spare_count <= 2'd0;
        end else begin
            rd_bin_inc <= rd_fire ? rd_bin_inc + 1'b1 : rd_bin_inc;
            rd_gray    <= rd_fire ? rd_bin_inc ^ (rd_bin_inc >> 1) : rd_gray;
            held       <= held + fetch - rd_fire;
            if (head_free)
                head_valid <= ~spare_empty | fetched_valid;
            if (spare_pop)
                spare_read <= spare_read == 2'd2 ? 2'd0 : spare_read + 2'd1;
            if (spare_push)
                spare_write <= spare_write == 2'd2 ? 2'd0 : spare_write + 2'd1;
            spare_count <= spare_count + spare_push - spare_pop;
        end
    end

    always @(posedge rd_clk) begin
        if (head_free)
            head_data <= spare_empty ? fetched_data : spare[spare_read];
        if (spare_push)
            spare[spare_write] <= fetched_data;
    end

endmodule
