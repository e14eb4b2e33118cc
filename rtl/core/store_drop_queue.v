// ===========================================================================
// store_drop_queue.v : drop event queue with show-ahead output
// ===========================================================================
module store_drop_queue #(
    parameter WIDTH     = 57,
    parameter DEPTH_LOG = 6
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 push,
    input  wire [WIDTH-1:0]     push_data,
    output reg  [DEPTH_LOG:0]   count,
    output reg                  out_valid,
    input  wire                 out_ready,
    output reg  [WIDTH-1:0]     out_data
);

    reg [WIDTH-1:0]     mem [0:(1 << DEPTH_LOG)-1];
    reg [WIDTH-1:0]     read_word;
    reg [DEPTH_LOG:0]   write_ptr;
    reg [DEPTH_LOG:0]   read_ptr;
    reg                 fetching;

    reg                 write_en;
    reg [WIDTH-1:0]     write_data;

    wire pop   = out_valid & out_ready;
    wire fetch = ~out_valid & ~fetching & (read_ptr != write_ptr);

    // the memory write is registered, and count already includes it
    always @(posedge clk) begin
        write_data <= push_data;
        if (write_en)
            mem[write_ptr[DEPTH_LOG-1:0]] <= write_data;
    end

    always @(posedge clk)
        read_word <= mem[read_ptr[DEPTH_LOG-1:0]];

    // count covers the output register, so it is the true occupancy
    always @(posedge clk or posedge rst)
        if (rst) begin
            count     <= 0;
            write_en  <= 1'b0;
            write_ptr <= 0;
            read_ptr  <= 0;
            fetching  <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            count    <= count + push - pop;
            write_en <= push;
            if (write_en)
                write_ptr <= write_ptr + 1'b1;
            if (fetch)
                read_ptr <= read_ptr + 1'b1;
            fetching <= fetch;
            if (fetching)
                out_valid <= 1'b1;
            else if (pop)
                out_valid <= 1'b0;
        end

    always @(posedge clk)
        if (fetching)
            out_data <= read_word;

endmodule
