// ---------------------------------------------------------------------------
// prach_top.v : PRACH detector device top level
// ---------------------------------------------------------------------------
`include "prach_defs.vh"

module prach_top #(
    parameter GRADE = 8
) (
    input  wire         osc_50m,

    input  wire         link_clk_p,
    input  wire [7:0]   link_data_p,

    input  wire         rgmii_rxc,
    input  wire [3:0]   rgmii_rxd,
    input  wire         rgmii_rx_ctl,
    output wire         rgmii_txc,
    output wire [3:0]   rgmii_txd,
    output wire         rgmii_tx_ctl,
    output wire         mdc,
    inout  wire         mdio,
    output wire         phy_rst_n,

    output wire         sram_clk,
    output wire [19:0]  sram_addr,
    inout  wire [35:0]  sram_dq,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_oe_n,
    output wire         sram_adv_n,
    output wire [3:0]   sram_bw_n,
    output wire         sram_zz,

    output wire         flash_cs_n,
    output wire         flash_mosi,
    input  wire         flash_miso,

    output wire [3:0]   led
);

    localparam ENGINES  = (GRADE == 7) ? 8 : 7;
    localparam CORE_MHZ = (GRADE == 7) ? 100 : 125;

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------
    wire core_clk;
    wire core_locked;
    wire eth_tx_clk;
    wire eth_txc_clk;
    wire sram_domain_clk;
    wire io_locked;

    clock_gen #(
        .CORE_MHZ (CORE_MHZ)
    ) clocks (
        .osc_50m      (osc_50m),
        .core_clk     (core_clk),
        .core_locked  (core_locked),
        .eth_tx_clk   (eth_tx_clk),
        .eth_txc_clk  (eth_txc_clk),
        .sram_clk     (sram_domain_clk),
        .io_locked    (io_locked)
    );

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------
    // The ctrl domain starts from the configuration's register init, so a
    // short counter gives its power-on reset.
    reg [3:0] power_on_count = 4'd0;
    wire      ctrl_rst = ~&power_on_count;

    always @(posedge osc_50m)
        if (ctrl_rst)
            power_on_count <= power_on_count + 4'd1;

    wire [4:0] soft_reset;
    wire       link_lost;
    wire               core_rst;
    wire [ENGINES-1:0] slice_rst;
    wire               sram_rst;

    // Each engine slice gets its own copy of the last core reset stage, so
    // no single net crosses the die to every slice.
    cdc_reset_sync #(
        .COPIES  (ENGINES + 1)
    ) core_reset (
        .clk     (core_clk),
        .rst_in  (~core_locked | soft_reset[1]),
        .rst_out ({slice_rst, core_rst})
    );

    // The core sides of the link, capture, report and ctrl crossings take
    // registered copies too, one stage behind core_rst like the copies
    // inside the core.
    wire link_core_rst;
    wire capture_core_rst;
    wire eth_core_rst;
    wire ctrl_core_rst;

    cdc_reset_stage link_core_reset    (.clk(core_clk), .rst_in(core_rst), .rst_d(core_rst),
                                        .rst_meta_chain(link_core_rst));
    cdc_reset_stage capture_core_reset (.clk(core_clk), .rst_in(core_rst), .rst_d(core_rst),
                                        .rst_meta_chain(capture_core_rst));
    cdc_reset_stage eth_core_reset     (.clk(core_clk), .rst_in(core_rst), .rst_d(core_rst),
                                        .rst_meta_chain(eth_core_rst));
    cdc_reset_stage ctrl_core_reset    (.clk(core_clk), .rst_in(core_rst), .rst_d(core_rst),
                                        .rst_meta_chain(ctrl_core_rst));

    cdc_reset_sync sram_reset (
        .clk     (sram_domain_clk),
        .rst_in  (~io_locked | soft_reset[3]),
        .rst_out (sram_rst)
    );

    // -----------------------------------------------------------------------
    // Link
    // -----------------------------------------------------------------------
    wire                  link_sclk;
    wire                  link_rst;
    wire                  link_heartbeat;
    wire [7:0]            lane_aligned;
    wire [31:0]           cnt_code_errors;
    wire [31:0]           cnt_align_losses;
    wire                  fifo_lw_valid;
    wire                  fifo_lw_ready;
    wire [`LW_WIDTH-1:0]  fifo_lw_data;
    wire                  lw_valid;
    wire                  lw_ready;
    wire [`LW_WIDTH-1:0]  lw_data;

    link_rx link (
        .link_clk         (link_clk_p),
        .link_data        (link_data_p),
        .rst              (link_lost | soft_reset[0]),
        .link_sclk        (link_sclk),
        .link_rst         (link_rst),
        .heartbeat        (link_heartbeat),
        .lane_aligned     (lane_aligned),
        .cnt_code_errors  (cnt_code_errors),
        .cnt_align_losses (cnt_align_losses),
        .core_clk         (core_clk),
        .core_rst         (link_core_rst),
        .lw_valid         (fifo_lw_valid),
        .lw_ready         (fifo_lw_ready),
        .lw_data          (fifo_lw_data)
    );

    // The link FIFO's block RAM gives its read data 4.1 ns after the clock,
    // and the store decodes it through seven levels, so the words reach the
    // store through a register stage.
    stream_stage #(
        .WIDTH     (`LW_WIDTH)
    ) link_stage (
        .clk       (core_clk),
        .rst       (link_core_rst),
        .in_valid  (fifo_lw_valid),
        .in_ready  (fifo_lw_ready),
        .in_data   (fifo_lw_data),
        .out_valid (lw_valid),
        .out_ready (lw_ready),
        .out_data  (lw_data)
    );

    // -----------------------------------------------------------------------
    // Core
    // -----------------------------------------------------------------------
    wire [`CFG_WIDTH-1:0] cfg;
    wire [15:0]           core_time_us;
    wire                  core_link_lost;
    wire                  report_valid;
    wire                  report_ready;
    wire [8:0]            report_data;
    wire [31:0]           cnt_late;
    wire [31:0]           cnt_crc;
    wire [31:0]           cnt_overrun;
    wire [31:0]           cnt_header;
    wire [31:0]           cnt_occasions;
    wire [31:0]           cnt_drops;
    wire                  capture_message_valid;
    wire                  capture_message_ready;
    wire [55:0]           capture_message_data;
    wire [9:0]            capture_message_free;
    wire                  capture_reply_valid;
    wire                  capture_reply_ready;
    wire [43:0]           capture_reply_data;

    wire [2:0]  capture_mode;
    wire        capture_enable;
    wire        capture_continuous;
    wire [15:0] capture_arg;
    wire        capture_arm;
    wire        capture_armed;

    prach_core #(
        .ENGINES (ENGINES)
    ) core (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .slice_rst             (slice_rst),
        .lw_valid              (lw_valid),
        .lw_ready              (lw_ready),
        .lw_data               (lw_data),
        .link_lost             (core_link_lost),
        .cfg                   (cfg),
        .time_us               (core_time_us),
        .tx_valid              (report_valid),
        .tx_ready              (report_ready),
        .tx_data               (report_data),
        .cnt_late              (cnt_late),
        .cnt_crc               (cnt_crc),
        .cnt_overrun           (cnt_overrun),
        .cnt_header            (cnt_header),
        .cnt_occasions         (cnt_occasions),
        .cnt_drops             (cnt_drops),
        .profile_valid         (),
        .profile_index         (),
        .profile_data          (),
        .sram_reset            (sram_rst),
        .capture_message_valid (capture_message_valid),
        .capture_message_ready (capture_message_ready),
        .capture_message_data  (capture_message_data),
        .capture_message_free  (capture_message_free),
        .capture_mode          (capture_mode),
        .capture_enable        (capture_enable),
        .capture_continuous    (capture_continuous),
        .capture_arg           (capture_arg),
        .capture_arm           (capture_arm),
        .trigger_armed         (capture_armed),
        .capture_reply_valid   (capture_reply_valid),
        .capture_reply_ready   (capture_reply_ready),
        .capture_reply_data    (capture_reply_data)
    );

    // -----------------------------------------------------------------------
    // Ethernet
    // -----------------------------------------------------------------------
    wire        readout_valid;
    wire        readout_ready;
    wire [35:0] readout_data;
    wire [9:0]  readout_count;
    wire        request_valid;
    wire        request_ready;
    wire        request_first;
    wire        request_last;
    wire [7:0]  request_data;
    wire        reply_valid;
    wire        reply_ready;
    wire        reply_first;
    wire        reply_last;
    wire        reply_ack;
    wire [7:0]  reply_data;
    wire        reply_sent_toggle;
    wire [47:0] host_mac;
    wire [47:0] board_mac;
    wire [15:0] time_us;
    wire        eth_link_up;
    wire        mdio_link_up;
    wire [31:0] cnt_discarded;
    wire        eth_ctrl_rst;

    eth_top eth (
        .rgmii_rxc          (rgmii_rxc),
        .rgmii_rxd          (rgmii_rxd),
        .rgmii_rx_ctl       (rgmii_rx_ctl),
        .rgmii_txc          (rgmii_txc),
        .rgmii_txd          (rgmii_txd),
        .rgmii_tx_ctl       (rgmii_tx_ctl),
        .tx_clk             (eth_tx_clk),
        .tx_clk90           (eth_txc_clk),
        .eth_reset          (~io_locked | soft_reset[2]),
        .core_clk           (core_clk),
        .core_rst           (eth_core_rst),
        .report_valid       (report_valid),
        .report_ready       (report_ready),
        .report_data        (report_data),
        .readout_valid      (readout_valid),
        .readout_ready      (readout_ready),
        .readout_data       (readout_data),
        .readout_count      (readout_count),
        .ctrl_clk           (osc_50m),
        .ctrl_rst           (eth_ctrl_rst),
        .request_valid      (request_valid),
        .request_ready      (request_ready),
        .request_first      (request_first),
        .request_last       (request_last),
        .request_data       (request_data),
        .reply_valid        (reply_valid),
        .reply_ready        (reply_ready),
        .reply_first        (reply_first),
        .reply_last         (reply_last),
        .reply_ack          (reply_ack),
        .reply_data         (reply_data),
        .reply_sent_toggle  (reply_sent_toggle),
        .host_mac           (host_mac),
        .board_mac          (board_mac),
        .time_us            (time_us),
        .link_up            (eth_link_up),
        .mdio_link_up       (mdio_link_up),
        .cnt_discarded      (cnt_discarded)
    );

    // -----------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------
    wire        mdio_out;
    wire        mdio_oe;
    wire        flash_sck;
    wire        capture_command_valid;
    wire [2:0]  capture_command;
    wire [4:0]  capture_command_slot;
    wire [14:0] capture_command_offset;
    wire [15:0] capture_command_count;
    wire [23:0] capture_status;
    wire [31:0] slots_kept;

    ctrl_top ctrl (
        .clk                (osc_50m),
        .rst                (ctrl_rst),
        .request_valid      (request_valid),
        .request_ready      (request_ready),
        .request_first      (request_first),
        .request_last       (request_last),
        .request_data       (request_data),
        .reply_valid        (reply_valid),
        .reply_ready        (reply_ready),
        .reply_first        (reply_first),
        .reply_last         (reply_last),
        .reply_ack          (reply_ack),
        .reply_data         (reply_data),
        .reply_sent_toggle  (reply_sent_toggle),
        .host_mac           (host_mac),
        .board_mac          (board_mac),
        .time_us            (time_us),
        .eth_link_up        (eth_link_up),
        .mdio_link_up       (mdio_link_up),
        .cnt_discarded      (cnt_discarded),
        .eth_ctrl_rst       (eth_ctrl_rst),
        .soft_reset         (soft_reset),
        .link_clk           (link_sclk),
        .link_rst           (link_rst),
        .link_heartbeat     (link_heartbeat),
        .lane_aligned       (lane_aligned),
        .cnt_code_errors    (cnt_code_errors),
        .cnt_align_losses   (cnt_align_losses),
        .link_lost          (link_lost),
        .pll_locked         ({~link_lost, io_locked, io_locked, core_locked}),
        .core_clk           (core_clk),
        .core_rst           (ctrl_core_rst),
        .cfg                (cfg),
        .cfg_valid          (),
        .core_time_us       (core_time_us),
        .core_link_lost     (core_link_lost),
        .cnt_occasions      (cnt_occasions),
        .cnt_drops          (cnt_drops),
        .cnt_late_frames    (cnt_late),
        .cnt_crc_errors     (cnt_crc),
        .cnt_overruns       (cnt_overrun),
        .capture_mode       (capture_mode),
        .capture_enable     (capture_enable),
        .capture_continuous (capture_continuous),
        .capture_arg        (capture_arg),
        .capture_arm        (capture_arm),
        .capture_armed      (capture_armed),
        .sram_clk           (sram_domain_clk),
        .sram_rst           (sram_rst),
        .cmd_valid          (capture_command_valid),
        .cmd                (capture_command),
        .cmd_slot           (capture_command_slot),
        .cmd_offset         (capture_command_offset),
        .cmd_count          (capture_command_count),
        .sram_status        ({8'd0, capture_status}),
        .slots_kept         (slots_kept),
        .eth_tx_clk         (eth_tx_clk),
        .eth_rx_clk         (rgmii_rxc),
        .mdc                (mdc),
        .mdio_out           (mdio_out),
        .mdio_oe            (mdio_oe),
        .mdio_in            (mdio),
        .phy_rst_n          (phy_rst_n),
        .flash_cs_n         (flash_cs_n),
        .flash_sck          (flash_sck),
        .flash_mosi         (flash_mosi),
        .flash_miso         (flash_miso)
    );

    assign mdio = mdio_oe ? mdio_out : 1'bz;

    // The flash clock is driven at all times. Tied to flash_cs_n, the pin
    // floated whenever the flash was deselected, and its level at the select
    // edge, which sets the SPI mode of the flash, was undefined.
    USRMCLK flash_clock (
        .USRMCLKI  (flash_sck),
        .USRMCLKTS (1'b0)
    );

    // -----------------------------------------------------------------------
    // SRAM capture
    // -----------------------------------------------------------------------
    // ctrl_top delivers the commands and takes the status in the sram
    // domain, so the unit's own command side runs on the sram clock too.
    // The recording enable is a level from the core domain and passes the
    // unit's two-flop synchronizer.
    wire capture_command_ready;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_capture = &{1'b0, capture_command_ready};
    /* verilator lint_on UNUSEDSIGNAL */

    // The store takes a replay word only in a cycle without a link word, so
    // the reply FIFO's read enable would hang on the store's decision.
    wire        fifo_reply_valid;
    wire        fifo_reply_ready;
    wire [43:0] fifo_reply_data;

    stream_stage #(
        .WIDTH     (44)
    ) reply_stage (
        .clk       (core_clk),
        .rst       (capture_core_rst),
        .in_valid  (fifo_reply_valid),
        .in_ready  (fifo_reply_ready),
        .in_data   (fifo_reply_data),
        .out_valid (capture_reply_valid),
        .out_ready (capture_reply_ready),
        .out_data  (capture_reply_data)
    );

    capture_unit capture (
        .core_clk       (core_clk),
        .core_rst       (capture_core_rst),
        .message_valid  (capture_message_valid),
        .message_ready  (capture_message_ready),
        .message_data   (capture_message_data),
        .message_free   (capture_message_free),
        .reply_valid    (fifo_reply_valid),
        .reply_ready    (fifo_reply_ready),
        .reply_data     (fifo_reply_data),
        .sram_clk_in    (sram_domain_clk),
        .sram_rst       (sram_rst),
        .tx_clk         (eth_tx_clk),
        .tx_rst         (~io_locked | soft_reset[2]),
        .readout_valid  (readout_valid),
        .readout_ready  (readout_ready),
        .readout_data   (readout_data),
        .readout_count  (readout_count),
        .ctrl_clk       (sram_domain_clk),
        .ctrl_rst       (sram_rst),
        .command_valid  (capture_command_valid),
        .command_ready  (capture_command_ready),
        .command_data   ({capture_command_count, capture_command_offset,
                          capture_command_slot, capture_command}),
        .record_enable  (capture_enable),
        .capture_status (capture_status),
        .slots_kept     (slots_kept),
        .sram_clk       (sram_clk),
        .sram_addr      (sram_addr),
        .sram_dq        (sram_dq),
        .sram_ce_n      (sram_ce_n),
        .sram_we_n      (sram_we_n),
        .sram_oe_n      (sram_oe_n),
        .sram_adv_n     (sram_adv_n),
        .sram_bw_n      (sram_bw_n),
        .sram_zz        (sram_zz)
    );

    // -----------------------------------------------------------------------
    // Status LEDs
    // -----------------------------------------------------------------------
    assign led = {core_locked & io_locked, ~link_lost, eth_link_up, &lane_aligned};

endmodule
