// ---------------------------------------------------------------------------
// cdc_sync.v : multi-flop level synchronizer
// ---------------------------------------------------------------------------
module cdc_sync #(
    parameter             WIDTH       = 1,
    parameter             STAGES      = 2,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // Only sync_meta_q samples the asynchronous input. Crossing checks find
    // the first stage of every synchronizer by the sync_meta_ prefix.
    (* async_reg = "true" *) reg [WIDTH-1:0]            sync_meta_q;
    (* async_reg = "true" *) reg [WIDTH*(STAGES-1)-1:0] sync_stage;

    wire [WIDTH*(STAGES-1)-1:0] sync_next;

    generate
        if (STAGES > 2) begin : g_long
            assign sync_next = {sync_stage[WIDTH*(STAGES-2)-1:0], sync_meta_q};
        end else begin : g_short
            assign sync_next = sync_meta_q;
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sync_meta_q <= RESET_VALUE;
            sync_stage  <= {(STAGES-1){RESET_VALUE}};
        end else begin
            sync_meta_q <= d;
            sync_stage  <= sync_next;
        end
    end

    assign q = sync_stage[WIDTH*(STAGES-1)-1 -: WIDTH];

endmodule
