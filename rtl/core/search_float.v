// ---------------------------------------------------------------------------
// search_float.v : power and threshold to report float format
// ---------------------------------------------------------------------------
module search_float (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [47:0] value,

    output wire        busy,
    output wire [31:0] result
);

    reg        running;
    reg        wide;
    reg [47:0] mantissa;
    reg [7:0]  exponent;

    assign busy   = running | start;
    assign result = {exponent, mantissa[23:0]};

    always @(posedge clk or posedge rst) begin
        if (rst)
            running <= 1'b0;
        else if (start)
            running <= 1'b1;
        else if (running && !wide)
            running <= 1'b0;
    end

    // The width test is made one shift ahead to keep it off the enable.
    always @(posedge clk) begin
        if (start) begin
            mantissa <= value;
            exponent <= 8'd0;
            wide     <= value[47:24] != 24'd0;
        end else if (running && wide) begin
            mantissa <= {1'b0, mantissa[47:1]};
            exponent <= exponent + 8'd1;
            wide     <= mantissa[47:25] != 23'd0;
        end
    end

endmodule
