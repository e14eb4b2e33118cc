// ===========================================================================
// store_group_ram.v : one store group, both buffers
// ===========================================================================
module store_group_ram (
    input  wire        clk,
    input  wire        wr_en,
    input  wire [12:0] wr_addr,
    input  wire [31:0] wr_data,
    input  wire [12:0] rd_addr,
    output reg  [31:0] rd_data
);

    reg [31:0] mem [0:8191];
    reg [31:0] rd_word;

    always @(posedge clk)
        if (wr_en)
            mem[wr_addr] <= wr_data;

    always @(posedge clk) begin
        rd_word <= mem[rd_addr];
        rd_data <= rd_word;
    end

endmodule
