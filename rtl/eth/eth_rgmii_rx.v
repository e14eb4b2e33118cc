// ---------------------------------------------------------------------------
// eth_rgmii_rx.v : RGMII receive pins to byte stream
// ---------------------------------------------------------------------------
module eth_rgmii_rx (
    input  wire       rgmii_rxc,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,

    input  wire       rst,
    output reg        rx_dv,
    output reg        rx_er,
    output reg  [7:0] rx_data,
    output reg        link_up
);

    // -----------------------------------------------------------------------
    // DDR input registers
    // -----------------------------------------------------------------------
    wire [3:0] rise_data;
    wire [3:0] fall_data;
    wire       rise_ctl;
    wire       fall_ctl;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_pin
            IDDRX1F u_iddr (
                .D    (rgmii_rxd[i]),
                .SCLK (rgmii_rxc),
                .RST  (1'b0),
                .Q0   (rise_data[i]),
                .Q1   (fall_data[i])
            );
        end
    endgenerate

    IDDRX1F u_iddr_ctl (
        .D    (rgmii_rx_ctl),
        .SCLK (rgmii_rxc),
        .RST  (1'b0),
        .Q0   (rise_ctl),
        .Q1   (fall_ctl)
    );

    // -----------------------------------------------------------------------
    // Byte and in-band status
    // -----------------------------------------------------------------------
    always @(posedge rgmii_rxc or posedge rst) begin
        if (rst) begin
            rx_dv   <= 1'b0;
            rx_er   <= 1'b0;
            rx_data <= 8'd0;
            link_up <= 1'b0;
        end else begin
            rx_dv   <= rise_ctl;
            rx_er   <= rise_ctl ^ fall_ctl;
            rx_data <= {fall_data, rise_data};

            // RX_CTL low on both edges: RXD carries link status, speed and duplex
            if (!rise_ctl && !fall_ctl)
                link_up <= rise_data[0];
        end
    end

endmodule
