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

    reg        loaded;
    reg        running;
    reg        coarse;
    reg        fine;
    reg [47:0] mantissa;
    reg [7:0]  exponent;

    assign busy   = start | loaded | running;
    assign result = {exponent, mantissa[23:0]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            loaded  <= 1'b0;
            running <= 1'b0;
        end else begin
            loaded <= start;
            if (loaded)
                running <= 1'b1;
            else if (running && !fine)
                running <= 1'b0;
        end
    end

    // The value is registered before it is tested, because it comes from a
    // wide select in the search. Then steps of four while at least four
    // remain, and single steps, so a 48-bit value takes at most eight. Both
    // tests are made one shift ahead to keep them off the enables.
    always @(posedge clk) begin
        if (start) begin
            mantissa <= value;
            exponent <= 8'd0;
        end else if (loaded) begin
            coarse   <= mantissa[47:27] != 21'd0;
            fine     <= mantissa[47:24] != 24'd0;
        end else if (running && coarse) begin
            mantissa <= {4'd0, mantissa[47:4]};
            exponent <= exponent + 8'd4;
            coarse   <= mantissa[47:31] != 17'd0;
            fine     <= mantissa[47:28] != 20'd0;
        end else if (running && fine) begin
            mantissa <= {1'b0, mantissa[47:1]};
            exponent <= exponent + 8'd1;
            fine     <= mantissa[47:25] != 23'd0;
        end
    end

endmodule
