// ---------------------------------------------------------------------------
// ctrl_soft_reset.v : self-clearing soft reset pulses
// ---------------------------------------------------------------------------
module ctrl_soft_reset #(
    parameter CYCLES = 16
) (
    input  wire       clk,
    input  wire       rst,
    input  wire [4:0] start,
    output reg  [4:0] soft_reset,
    output wire       busy
);

    reg [4:0] remaining;

    assign busy = (soft_reset != 5'd0);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            soft_reset <= 5'd0;
            remaining  <= 5'd0;
        end else if (start != 5'd0) begin
            soft_reset <= start;
            remaining  <= CYCLES - 1;
        end else if (remaining != 5'd0) begin
            remaining <= remaining - 1'b1;
        end else begin
            soft_reset <= 5'd0;
        end
    end

endmodule
