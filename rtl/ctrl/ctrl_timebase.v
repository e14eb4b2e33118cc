// ---------------------------------------------------------------------------
// ctrl_timebase.v : free-running microsecond counter
// ---------------------------------------------------------------------------
module ctrl_timebase #(
    parameter CYCLES_PER_US = 50
) (
    input  wire        clk,
    input  wire        rst,
    output reg  [15:0] time_us
);

    reg [6:0] prescale;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            prescale <= 7'd0;
            time_us  <= 16'd0;
        end else if (prescale == CYCLES_PER_US - 1) begin
            prescale <= 7'd0;
            time_us  <= time_us + 1'b1;
        end else begin
            prescale <= prescale + 1'b1;
        end
    end

endmodule
