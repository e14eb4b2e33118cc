// ---------------------------------------------------------------------------
// eth_rgmii_tx.v : byte stream to RGMII transmit pins
// ---------------------------------------------------------------------------
module eth_rgmii_tx (
    input  wire       clk,
    input  wire       clk90,
    input  wire       rst,
    input  wire       tx_en,
    input  wire       tx_er,
    input  wire [7:0] tx_data,

    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl
);

    reg       en_q;
    reg       er_q;
    reg [7:0] data_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            en_q   <= 1'b0;
            er_q   <= 1'b0;
            data_q <= 8'd0;
        end else begin
            en_q   <= tx_en;
            er_q   <= tx_er;
            data_q <= tx_data;
        end
    end

    // -----------------------------------------------------------------------
    // DDR output registers
    // -----------------------------------------------------------------------
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_pin
            ODDRX1F u_oddr (
                .SCLK (clk),
                .RST  (1'b0),
                .D0   (data_q[i]),
                .D1   (data_q[i+4]),
                .Q    (rgmii_txd[i])
            );
        end
    endgenerate

    ODDRX1F u_oddr_ctl (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (en_q),
        .D1   (en_q ^ er_q),
        .Q    (rgmii_tx_ctl)
    );

    // TXC is launched from the 90 degree clock so its edges sit in the middle
    // of the data eye at the PHY, which then needs no internal TX delay.
    ODDRX1F u_oddr_clk (
        .SCLK (clk90),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

endmodule
