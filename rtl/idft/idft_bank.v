// ---------------------------------------------------------------------------
// idft_bank.v : one 512 x 36 engine data bank
// ---------------------------------------------------------------------------
module idft_bank (
    input  wire        clk,
    input  wire [8:0]  rd_addr,
    output reg  [35:0] rd_data,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [35:0] wr_data
);

    (* no_rw_check *)
    reg [35:0] memory [0:511];

    always @(posedge clk) begin
        if (wr_en)
            memory[wr_addr] <= wr_data;
        rd_data <= memory[rd_addr];
    end

endmodule
