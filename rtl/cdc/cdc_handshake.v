// ---------------------------------------------------------------------------
// cdc_handshake.v : toggle handshake for a quasi-static value
// ---------------------------------------------------------------------------
module cdc_handshake #(
    parameter             WIDTH      = 32,
    parameter [WIDTH-1:0] INIT_VALUE = {WIDTH{1'b0}}
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    output wire             src_ready,
    input  wire [WIDTH-1:0] src_data,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data
);

    reg             request;
    reg             acknowledge;
    reg [WIDTH-1:0] src_hold;

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------
    // Both toggles return to 0 together on a reset of either side, so a
    // reset never leaves them unequal and never creates a phantom transfer.
    wire clear = src_rst | dst_rst;
    wire src_side_rst;
    wire dst_side_rst;

    cdc_reset_sync u_src_reset (.clk(src_clk), .rst_in(clear), .rst_out(src_side_rst));
    cdc_reset_sync u_dst_reset (.clk(dst_clk), .rst_in(clear), .rst_out(dst_side_rst));

    // The source waits until it has seen the destination leave reset. The
    // destination cannot see a request before then.
    wire dst_alive;

    cdc_sync u_dst_alive (.clk(src_clk), .rst(src_side_rst), .d(~dst_side_rst), .q(dst_alive));

    // -----------------------------------------------------------------------
    // Source side
    // -----------------------------------------------------------------------
    wire acknowledge_sync;

    cdc_sync u_acknowledge (.clk(src_clk), .rst(src_side_rst), .d(acknowledge), .q(acknowledge_sync));

    assign src_ready = dst_alive & (request == acknowledge_sync);

    always @(posedge src_clk or posedge src_side_rst) begin
        if (src_side_rst) begin
            request  <= 1'b0;
            src_hold <= INIT_VALUE;
        end else if (src_valid & src_ready) begin
            request  <= ~request;
            src_hold <= src_data;
        end
    end

    // -----------------------------------------------------------------------
    // Destination side
    // -----------------------------------------------------------------------
    wire request_sync;

    cdc_sync u_request (.clk(dst_clk), .rst(dst_side_rst), .d(request), .q(request_sync));

    // src_hold is stable from the request toggle until the acknowledge
    // returns, so it is sampled here without a synchronizer.
    always @(posedge dst_clk or posedge dst_side_rst) begin
        if (dst_side_rst) begin
            acknowledge <= 1'b0;
            dst_valid   <= 1'b0;
            dst_data    <= INIT_VALUE;
        end else begin
            dst_valid <= 1'b0;
            if (request_sync != acknowledge) begin
                acknowledge <= ~acknowledge;
                dst_valid   <= 1'b1;
                dst_data    <= src_hold;
            end
        end
    end

endmodule
