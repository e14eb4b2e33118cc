// ---------------------------------------------------------------------------
// cdc_reset_sync.v : asynchronous assert, synchronous release reset
// ---------------------------------------------------------------------------
module cdc_reset_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    (* async_reg = "true" *) reg [STAGES-1:0] rst_meta_chain;

    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            rst_meta_chain <= {STAGES{1'b1}};
        else
            rst_meta_chain <= {rst_meta_chain[STAGES-2:0], 1'b0};
    end

    assign rst_out = rst_meta_chain[STAGES-1];

endmodule
