// ---------------------------------------------------------------------------
// cdc_reset_sync.v : asynchronous assert, synchronous release reset
// ---------------------------------------------------------------------------
module cdc_reset_sync #(
    parameter STAGES = 2,
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              rst_in,
    output wire [COPIES-1:0] rst_out
);

    generate
        if (COPIES == 1) begin : single
            (* async_reg = "true" *) reg [STAGES-1:0] rst_meta_chain;

            always @(posedge clk or posedge rst_in) begin
                if (rst_in)
                    rst_meta_chain <= {STAGES{1'b1}};
                else
                    rst_meta_chain <= rst_meta_chain << 1;
            end

            assign rst_out = rst_meta_chain[STAGES-1];

        end else begin : tree
            (* async_reg = "true" *) reg [STAGES-2:0] rst_meta_chain;

            always @(posedge clk or posedge rst_in) begin
                if (rst_in)
                    rst_meta_chain <= {(STAGES-1){1'b1}};
                else
                    rst_meta_chain <= rst_meta_chain << 1;
            end

            // Last stage, one flop per copy. Each sits in a module of its
            // own, so synthesis does not merge them and each is placed by
            // its own loads.
            genvar copy;
            for (copy = 0; copy < COPIES; copy = copy + 1) begin : last
                cdc_reset_stage stage (
                    .clk            (clk),
                    .rst_in         (rst_in),
                    .rst_d          (rst_meta_chain[STAGES-2]),
                    .rst_meta_chain (rst_out[copy])
                );
            end
        end
    endgenerate

endmodule

// Kept in the synchronizer's file, so every source list that has the
// synchronizer has the stage too. The core units also use it alone for
// their reset copies.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module cdc_reset_stage (
    input  wire clk,
    input  wire rst_in,
    input  wire rst_d,
    output reg  rst_meta_chain
);

    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            rst_meta_chain <= 1'b1;
        else
            rst_meta_chain <= rst_d;
    end

endmodule
/* verilator lint_on DECLFILENAME */
