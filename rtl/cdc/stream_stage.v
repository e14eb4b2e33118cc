// ---------------------------------------------------------------------------
// stream_stage.v : registered valid-ready stage with skid entry
// ---------------------------------------------------------------------------
module stream_stage #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    // Every output comes from a register, and in_ready too, so neither side
    // sees the other's logic in the same cycle. A word that arrives while
    // the output is held waits in the skid entry.
    reg             main_valid;
    reg             skid_valid;
    reg [WIDTH-1:0] main_data;
    reg [WIDTH-1:0] skid_data;

    wire main_free = !main_valid || out_ready;
    wire in_fire   = in_valid && in_ready;

    assign in_ready  = !skid_valid && !rst;
    assign out_valid = main_valid;
    assign out_data  = main_data;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (main_free) begin
            main_valid <= skid_valid || in_fire;
            skid_valid <= 1'b0;
        end else if (in_fire) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (main_free)
            main_data <= skid_valid ? skid_data : in_data;
        if (in_fire && !main_free)
            skid_data <= in_data;
    end

endmodule
