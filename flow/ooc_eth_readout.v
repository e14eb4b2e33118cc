// ---------------------------------------------------------------------------
// ooc_eth_readout.v : eth_top with its readout FIFO, for timing
// ---------------------------------------------------------------------------
module ooc_eth_readout (
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,

    input  wire        tx_clk,
    input  wire        tx_clk90,
    input  wire        eth_reset,

    input  wire        sram_clk,
    input  wire        sram_rst,
    input  wire        word_valid,
    output wire        word_ready,
    input  wire [35:0] word_data,
    output wire [9:0]  word_free,

    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        report_valid,
    output wire        report_ready,
    input  wire [8:0]  report_data,

    input  wire        ctrl_clk,
    input  wire        ctrl_rst,
    output wire        request_valid,
    input  wire        request_ready,
    output wire        request_first,
    output wire        request_last,
    output wire [7:0]  request_data,
    input  wire        reply_valid,
    output wire        reply_ready,
    input  wire        reply_first,
    input  wire        reply_last,
    input  wire        reply_ack,
    input  wire [7:0]  reply_data,
    output wire        reply_sent_toggle,
    input  wire [47:0] host_mac,
    input  wire [47:0] board_mac,
    input  wire [15:0] time_us,
    output wire        link_up,
    input  wire        mdio_link_up,
    output wire [31:0] cnt_discarded
);

    // tx reset as eth_top forms it, for the read side of the FIFO
    wire tx_rst;

    cdc_reset_sync u_tx_reset (.clk(tx_clk), .rst_in(eth_reset), .rst_out(tx_rst));

    wire        readout_valid;
    wire        readout_ready;
    wire [35:0] readout_data;
    wire [9:0]  readout_count;
    wire        unused_clearing;

    capture_fifo #(.WIDTH(36), .ADDR_BITS(9)) to_eth (
        .wr_clk      (sram_clk),
        .wr_rst      (sram_rst),
        .wr_valid    (word_valid),
        .wr_ready    (word_ready),
        .wr_data     (word_data),
        .wr_free     (word_free),
        .wr_clearing (unused_clearing),
        .rd_clk      (tx_clk),
        .rd_rst      (tx_rst),
        .rd_valid    (readout_valid),
        .rd_ready    (readout_ready),
        .rd_data     (readout_data),
        .rd_count    (readout_count)
    );

    eth_top u_eth (
        .rgmii_rxc         (rgmii_rxc),
        .rgmii_rxd         (rgmii_rxd),
        .rgmii_rx_ctl      (rgmii_rx_ctl),
        .rgmii_txc         (rgmii_txc),
        .rgmii_txd         (rgmii_txd),
        .rgmii_tx_ctl      (rgmii_tx_ctl),
        .tx_clk            (tx_clk),
        .tx_clk90          (tx_clk90),
        .eth_reset         (eth_reset),
        .core_clk          (core_clk),
        .core_rst          (core_rst),
        .report_valid      (report_valid),
        .report_ready      (report_ready),
        .report_data       (report_data),
        .readout_valid     (readout_valid),
        .readout_ready     (readout_ready),
        .readout_data      (readout_data),
        .readout_count     (readout_count),
        .ctrl_clk          (ctrl_clk),
        .ctrl_rst          (ctrl_rst),
        .request_valid     (request_valid),
        .request_ready     (request_ready),
        .request_first     (request_first),
        .request_last      (request_last),
        .request_data      (request_data),
        .reply_valid       (reply_valid),
        .reply_ready       (reply_ready),
        .reply_first       (reply_first),
        .reply_last        (reply_last),
        .reply_ack         (reply_ack),
        .reply_data        (reply_data),
        .reply_sent_toggle (reply_sent_toggle),
        .host_mac          (host_mac),
        .board_mac         (board_mac),
        .time_us           (time_us),
        .link_up           (link_up),
        .mdio_link_up      (mdio_link_up),
        .cnt_discarded     (cnt_discarded)
    );

endmodule
