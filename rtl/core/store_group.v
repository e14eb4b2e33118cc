// ===========================================================================
// store_group.v : group write register and group memory
// ===========================================================================
module store_group #(
    parameter BUFFER_WORDS = 4096
) (
    input  wire        clk,

    input  wire        wr_select,
    input  wire        wr_buf,
    input  wire [11:0] wr_addr,
    input  wire [31:0] wr_data,

    input  wire        rd_buf,
    input  wire [11:0] rd_addr,
    output wire [31:0] rd_data
);

    localparam integer BUFFER_BLOCKS = BUFFER_WORDS / 512;
    localparam [3:0]   OFFSET        = BUFFER_BLOCKS[3:0];

    // -----------------------------------------------------------------------
    // Write register
    // -----------------------------------------------------------------------
    // The register loads only when its group is selected, so the copies in
    // the groups differ and synthesis cannot merge them into one far-away
    // register. The buffer offset is added here, where each output bit is one
    // LUT of the block bits and the buffer bit. The enable follows wr_select,
    // which the store clears in reset, so it takes no reset of its own and no
    // reset net reaches the groups. A write in flight when a reset asserts
    // still lands, in a buffer that the reset discards.
    reg         write_en;
    reg  [12:0] write_word;
    reg  [31:0] write_data;

    always @(posedge clk)
        write_en <= wr_select;

    always @(posedge clk)
        if (wr_select) begin
            write_word <= {{1'b0, wr_addr[11:9]} + (wr_buf ? OFFSET : 4'd0), wr_addr[8:0]};
            write_data <= wr_data;
        end

    // -----------------------------------------------------------------------
    // Memory
    // -----------------------------------------------------------------------
    store_group_ram #(
        .BUFFER_WORDS (BUFFER_WORDS)
    ) ram (
        .clk     (clk),
        .wr_en   (write_en),
        .wr_word (write_word),
        .wr_data (write_data),
        .rd_buf  (rd_buf),
        .rd_addr (rd_addr),
        .rd_data (rd_data)
    );

endmodule
