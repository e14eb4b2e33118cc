// ---------------------------------------------------------------------------
// prach_core.v : core-domain detection path
// ---------------------------------------------------------------------------
`include "prach_defs.vh"

module prach_core #(
    parameter ENGINES = 7
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire [ENGINES-1:0]     slice_rst,

    input  wire                   lw_valid,
    output wire                   lw_ready,
    input  wire [`LW_WIDTH-1:0]   lw_data,

    input  wire                   link_lost,
    input  wire [`CFG_WIDTH-1:0]  cfg,
    input  wire [15:0]            time_us,

    output wire                   tx_valid,
    input  wire                   tx_ready,
    output wire [8:0]             tx_data,

    output wire [31:0]            cnt_late,
    output wire [31:0]            cnt_crc,
    output wire [31:0]            cnt_overrun,
    output wire [31:0]            cnt_header,
    output wire [31:0]            cnt_occasions,
    output wire [31:0]            cnt_drops,

    output wire                   profile_valid,
    output wire [7:0]             profile_index,
    output wire [47:0]            profile_data,

    input  wire                   sram_reset,
    output wire                   capture_message_valid,
    input  wire                   capture_message_ready,
    output wire [55:0]            capture_message_data,
    input  wire [9:0]             capture_message_free,
    input  wire [2:0]             capture_mode,
    input  wire                   capture_enable,
    input  wire                   capture_continuous,
    input  wire [15:0]            capture_arg,
    input  wire                   capture_arm,
    output wire                   trigger_armed,

    input  wire                   capture_reply_valid,
    output wire                   capture_reply_ready,
    input  wire [43:0]            capture_reply_data
);

    // -----------------------------------------------------------------------
    // Reset copies
    // -----------------------------------------------------------------------
    // Each unit is cleared from a registered copy of rst named after it, so
    // that no reset net leaves its unit. The slice and search copies sit in
    // their generate blocks. All copies are one stage behind rst, so the
    // core leaves reset on one edge.
    wire store_rst;
    wire dispatch_rst;
    wire reduce_rst;
    wire build_rst;
    wire capture_rst;

    cdc_reset_stage store_reset    (.clk(clk), .rst_in(rst), .rst_d(rst), .rst_meta_chain(store_rst));
    cdc_reset_stage dispatch_reset (.clk(clk), .rst_in(rst), .rst_d(rst), .rst_meta_chain(dispatch_rst));
    cdc_reset_stage reduce_reset   (.clk(clk), .rst_in(rst), .rst_d(rst), .rst_meta_chain(reduce_rst));
    cdc_reset_stage build_reset    (.clk(clk), .rst_in(rst), .rst_d(rst), .rst_meta_chain(build_rst));
    cdc_reset_stage capture_reset  (.clk(clk), .rst_in(rst), .rst_d(rst), .rst_meta_chain(capture_rst));

    // -----------------------------------------------------------------------
    // Capture ports of the store, dispatcher and report builder
    // -----------------------------------------------------------------------
    wire                   cap_valid;
    wire                   cap_ready;
    wire [55:0]            cap_data;
    wire                   cap_hold;
    wire                   fill_lost;
    wire [7:0]             fill_lost_tag;
    wire                   lost_valid;
    wire [7:0]             lost_tag;
    wire [9:0]             queue_room;
    wire                   rp_valid;
    wire                   rp_ready;
    wire [39:0]            rp_data;
    wire                   replay_offer;
    wire                   replay_start;
    wire                   msg_valid;
    wire                   msg_ready;
    wire [55:0]            msg_data;
    wire                   status_valid;
    wire [7:0]             status_tag;
    wire                   status_recorded;

    wire                   occ_replay;
    wire                   drop_replay;

    // -----------------------------------------------------------------------
    // Occasion store
    // -----------------------------------------------------------------------
    wire [ENGINES*12-1:0]  store_rd_addr;
    wire [ENGINES-1:0]     store_rd_buf;
    wire [ENGINES*32-1:0]  store_rd_data;

    wire                   occ_valid;
    wire                   occ_buffer;
    wire [7:0]             occ_tag;
    wire [15:0]            occ_seq;
    wire [`CFG_WIDTH-1:0]  occ_cfg;
    wire [15:0]            occ_time;
    wire                   occ_take;
    wire                   occ_release;
    wire                   occ_release_buffer;

    wire                   drop_valid;
    wire                   drop_ready;
    wire [7:0]             drop_tag;
    wire [15:0]            drop_seq;
    wire [7:0]             drop_reason;
    wire [15:0]            drop_time;
    wire [13:0]            drop_hdr;

    occasion_store #(
        .E (ENGINES)
    ) store (
        .clk                (clk),
        .rst                (store_rst),
        .lw_valid           (lw_valid),
        .lw_ready           (lw_ready),
        .lw_data            (lw_data),
        .link_lost          (link_lost),
        .cfg                (cfg),
        .time_us            (time_us),
        .rd_addr            (store_rd_addr),
        .rd_buf             (store_rd_buf),
        .rd_data            (store_rd_data),
        .occ_valid          (occ_valid),
        .occ_buffer         (occ_buffer),
        .occ_tag            (occ_tag),
        .occ_seq            (occ_seq),
        .occ_cfg            (occ_cfg),
        .occ_time           (occ_time),
        .occ_take           (occ_take),
        .occ_release        (occ_release),
        .occ_release_buffer (occ_release_buffer),
        .drop_valid         (drop_valid),
        .drop_ready         (drop_ready),
        .drop_tag           (drop_tag),
        .drop_seq           (drop_seq),
        .drop_reason        (drop_reason),
        .drop_time          (drop_time),
        .drop_hdr           (drop_hdr),
        .cnt_late           (cnt_late),
        .cnt_crc            (cnt_crc),
        .cnt_overrun        (cnt_overrun),
        .cnt_header         (cnt_header),
        .occ_replay         (occ_replay),
        .drop_replay        (drop_replay),
        .cap_valid          (cap_valid),
        .cap_ready          (cap_ready),
        .cap_data           (cap_data),
        .cap_hold           (cap_hold),
        .fill_lost          (fill_lost),
        .fill_lost_tag      (fill_lost_tag),
        .rp_valid           (rp_valid),
        .rp_ready           (rp_ready),
        .rp_data            (rp_data),
        .replay_offer       (replay_offer),
        .replay_start       (replay_start)
    );

    // -----------------------------------------------------------------------
    // Dispatcher
    // -----------------------------------------------------------------------
    wire [ENGINES-1:0]     slice_start;
    wire [ENGINES-1:0]     slice_buffer;
    wire [ENGINES*8-1:0]   slice_inverse;
    wire [ENGINES-1:0]     slice_bank;
    wire [ENGINES*5-1:0]   slice_jobs;
    wire [ENGINES-1:0]     slice_ready;
    wire [2*ENGINES-1:0]   slice_done;

    wire                   red_start;
    wire                   red_bank;
    wire [ENGINES-1:0]     red_active;
    wire [2:0]             red_root;
    wire [7:0]             red_tag;
    wire                   red_busy;

    wire [1:0]             ps_start;
    wire [2:0]             ps_root;
    wire [`CFG_WIDTH-1:0]  ps_cfg;
    wire [1:0]             ps_busy;

    wire                   begin_pulse;
    wire [7:0]             begin_tag;
    wire [15:0]            begin_seq;
    wire [`CFG_WIDTH-1:0]  begin_cfg;
    wire [15:0]            begin_time;
    wire                   begin_replay;

    dispatcher #(
        .E (ENGINES)
    ) dispatch (
        .clk                (clk),
        .rst                (dispatch_rst),
        .occ_valid          (occ_valid),
        .occ_buffer         (occ_buffer),
        .occ_tag            (occ_tag),
        .occ_seq            (occ_seq),
        .occ_cfg            (occ_cfg),
        .occ_time           (occ_time),
        .occ_replay         (occ_replay),
        .occ_take           (occ_take),
        .occ_release        (occ_release),
        .occ_release_buffer (occ_release_buffer),
        .slice_start        (slice_start),
        .slice_buffer       (slice_buffer),
        .slice_inverse      (slice_inverse),
        .slice_bank         (slice_bank),
        .slice_jobs         (slice_jobs),
        .slice_ready        (slice_ready),
        .slice_done         (slice_done),
        .red_start          (red_start),
        .red_bank           (red_bank),
        .red_active         (red_active),
        .red_root           (red_root),
        .red_tag            (red_tag),
        .red_busy           (red_busy),
        .ps_start           (ps_start),
        .ps_root            (ps_root),
        .ps_cfg             (ps_cfg),
        .ps_busy            (ps_busy),
        .occ_begin          (begin_pulse),
        .begin_tag          (begin_tag),
        .begin_seq          (begin_seq),
        .begin_cfg          (begin_cfg),
        .begin_time         (begin_time),
        .begin_replay       (begin_replay)
    );

    // -----------------------------------------------------------------------
    // Engine slices
    // -----------------------------------------------------------------------
    wire                   profile_last;
    wire                   acc_rd_bank;
    wire [7:0]             acc_rd_addr;
    wire [ENGINES*48-1:0]  acc_rd_data;

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : slice
            wire unit_rst;

            cdc_reset_stage reset_copy (.clk(clk), .rst_in(slice_rst[e]), .rst_d(slice_rst[e]),
                                        .rst_meta_chain(unit_rst));

            engine_slice engine_slice (
                .clk          (clk),
                .rst          (unit_rst),
                .start        (slice_start[e]),
                .buffer       (slice_buffer[e]),
                .inverse      (slice_inverse[e*8 +: 8]),
                .bank         (slice_bank[e]),
                .jobs         (slice_jobs[e*5 +: 5]),
                .ready        (slice_ready[e]),
                .done         (slice_done[2*e +: 2]),
                .rd_addr      (store_rd_addr[e*12 +: 12]),
                .rd_buf       (store_rd_buf[e]),
                .rd_data      (store_rd_data[e*32 +: 32]),
                .acc_rd_bank  (acc_rd_bank),
                .acc_rd_addr  (acc_rd_addr),
                .acc_rd_data  (acc_rd_data[e*48 +: 48])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Reducer
    // -----------------------------------------------------------------------
    reducer #(
        .E (ENGINES)
    ) reduce (
        .clk          (clk),
        .rst          (reduce_rst),
        .red_start    (red_start),
        .red_bank     (red_bank),
        .red_active   (red_active),
        .red_busy     (red_busy),
        .acc_rd_bank  (acc_rd_bank),
        .acc_rd_addr  (acc_rd_addr),
        .acc_rd_data  (acc_rd_data),
        .out_valid    (profile_valid),
        .out_index    (profile_index),
        .out_data     (profile_data),
        .out_last     (profile_last)
    );

    // -----------------------------------------------------------------------
    // Peak search units
    // -----------------------------------------------------------------------
    wire [1:0]    res_valid;
    wire [1:0]    res_ready;
    wire [1:0]    res_last;
    wire [223:0]  res_data;

    genvar u;
    generate
        for (u = 0; u < 2; u = u + 1) begin : search
            wire unit_rst;

            cdc_reset_stage reset_copy (.clk(clk), .rst_in(rst), .rst_d(rst), .rst_meta_chain(unit_rst));

            peak_search peak_search (
                .clk        (clk),
                .rst        (unit_rst),
                .start      (ps_start[u]),
                .root       (ps_root),
                .cfg        (ps_cfg),
                .in_valid   (profile_valid),
                .in_index   (profile_index),
                .in_data    (profile_data),
                .in_last    (profile_last),
                .busy       (ps_busy[u]),
                .res_valid  (res_valid[u]),
                .res_ready  (res_ready[u]),
                .res_last   (res_last[u]),
                .res_data   (res_data[u*112 +: 112])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Report builder
    // -----------------------------------------------------------------------
    report_builder #(
        .WAIT_STATUS (1)
    ) build (
        .clk                (clk),
        .rst                (build_rst),
        .occ_begin          (begin_pulse),
        .occ_tag            (begin_tag),
        .occ_seq            (begin_seq),
        .occ_cfg            (begin_cfg),
        .occ_time           (begin_time),
        .occ_replay         (begin_replay),
        .res_valid          (res_valid),
        .res_ready          (res_ready),
        .res_last           (res_last),
        .res_data           (res_data),
        .drop_valid         (drop_valid),
        .drop_ready         (drop_ready),
        .drop_tag           (drop_tag),
        .drop_seq           (drop_seq),
        .drop_reason        (drop_reason),
        .drop_time          (drop_time),
        .drop_hdr           (drop_hdr),
        .drop_replay        (drop_replay),
        .status_valid       (status_valid),
        .status_tag         (status_tag),
        .status_recorded    (status_recorded),
        .lost_valid         (lost_valid),
        .lost_tag           (lost_tag),
        .queue_room         (queue_room),
        .msg_valid          (msg_valid),
        .msg_ready          (msg_ready),
        .msg_data           (msg_data),
        .capture_mode       (capture_mode),
        .capture_enable     (capture_enable),
        .capture_continuous (capture_continuous),
        .capture_arg        (capture_arg),
        .capture_arm        (capture_arm),
        .trigger_armed      (trigger_armed),
        .tx_valid           (tx_valid),
        .tx_ready           (tx_ready),
        .tx_data            (tx_data),
        .cnt_occasions      (cnt_occasions),
        .cnt_drops          (cnt_drops)
    );

    // -----------------------------------------------------------------------
    // Capture messages
    // -----------------------------------------------------------------------
    capture_core capture (
        .clk             (clk),
        .rst             (capture_rst),
        .sram_reset      (sram_reset),
        .cap_valid       (cap_valid),
        .cap_ready       (cap_ready),
        .cap_data        (cap_data),
        .cap_hold        (cap_hold),
        .fill_lost       (fill_lost),
        .fill_lost_tag   (fill_lost_tag),
        .rp_valid        (rp_valid),
        .rp_ready        (rp_ready),
        .rp_data         (rp_data),
        .replay_offer    (replay_offer),
        .replay_start    (replay_start),
        .red_start       (red_start),
        .red_tag         (red_tag),
        .red_root        (red_root),
        .profile_valid   (profile_valid),
        .profile_index   (profile_index),
        .profile_data    (profile_data),
        .msg_valid       (msg_valid),
        .msg_ready       (msg_ready),
        .msg_data        (msg_data),
        .status_valid    (status_valid),
        .status_tag      (status_tag),
        .status_recorded (status_recorded),
        .lost_valid      (lost_valid),
        .lost_tag        (lost_tag),
        .queue_room      (queue_room),
        .fifo_valid      (capture_message_valid),
        .fifo_ready      (capture_message_ready),
        .fifo_data       (capture_message_data),
        .fifo_free       (capture_message_free),
        .reply_valid     (capture_reply_valid),
        .reply_ready     (capture_reply_ready),
        .reply_data      (capture_reply_data)
    );

endmodule
