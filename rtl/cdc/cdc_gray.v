// ---------------------------------------------------------------------------
// cdc_gray.v : counter crossing as Gray code
// ---------------------------------------------------------------------------
module cdc_gray #(
    parameter WIDTH  = 32,
    parameter STAGES = 2
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire [WIDTH-1:0] src_count,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] dst_count
);

    // src_count must step by at most one per src_clk cycle.
    reg  [WIDTH-1:0] src_gray;
    wire [WIDTH-1:0] dst_gray;

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            src_gray <= {WIDTH{1'b0}};
        else
            src_gray <= src_count ^ (src_count >> 1);
    end

    // The source clearing its counter is a multi-bit step, so the
    // destination flops are cleared together with it.
    wire dst_side_rst;

    cdc_reset_sync u_dst_reset (.clk(dst_clk), .rst_in(src_rst | dst_rst), .rst_out(dst_side_rst));

    cdc_sync #(.WIDTH(WIDTH), .STAGES(STAGES)) u_gray (
        .clk (dst_clk),
        .rst (dst_side_rst),
        .d   (src_gray),
        .q   (dst_gray)
    );

    // Gray to binary
    reg [WIDTH-1:0] binary;
    integer i;

    always @(*) begin
        binary[WIDTH-1] = dst_gray[WIDTH-1];
        for (i = WIDTH - 2; i >= 0; i = i - 1)
            binary[i] = binary[i+1] ^ dst_gray[i];
    end

    always @(posedge dst_clk or posedge dst_side_rst) begin
        if (dst_side_rst)
            dst_count <= {WIDTH{1'b0}};
        else
            dst_count <= binary;
    end

endmodule
