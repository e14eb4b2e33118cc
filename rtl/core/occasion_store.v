// ===========================================================================
// occasion_store.v : double-buffered occasion bin store
// ===========================================================================
`include "prach_defs.vh"

module occasion_store #(
    parameter E         = 7,
    parameter DROP_LOG  = 6
) (
    input  wire              clk,
    input  wire              rst,

    input  wire              lw_valid,
    output wire              lw_ready,
    input  wire [39:0]       lw_data,
    input  wire              link_lost,
    input  wire [203:0]      cfg,
    input  wire [15:0]       time_us,

    input  wire [E*12-1:0]   rd_addr,
    input  wire [E-1:0]      rd_buf,
    output wire [E*32-1:0]   rd_data,

    output wire              occ_valid,
    output wire              occ_buffer,
    output wire [7:0]        occ_tag,
    output wire              occ_replay,
    output wire [15:0]       occ_seq,
    output wire [203:0]      occ_cfg,
    output wire [15:0]       occ_time,
    input  wire              occ_take,
    input  wire              occ_release,
    input  wire              occ_release_buffer,

    output wire              drop_valid,
    input  wire              drop_ready,
    output wire [7:0]        drop_tag,
    output wire              drop_replay,
    output wire [15:0]       drop_seq,
    output wire [7:0]        drop_reason,
    output wire [15:0]       drop_time,
    output wire [13:0]       drop_hdr,

    output wire              cap_valid,
    input  wire              cap_ready,
    output wire [55:0]       cap_data,
    input  wire              cap_hold,
    output reg               fill_lost,
    output reg  [7:0]        fill_lost_tag,

    input  wire              rp_valid,
    output wire              rp_ready,
    input  wire [39:0]       rp_data,
    input  wire              replay_offer,
    output reg               replay_start,

    output reg  [31:0]       cnt_late,
    output reg  [31:0]       cnt_crc,
    output reg  [31:0]       cnt_overrun,
    output reg  [31:0]       cnt_header
);

    localparam BINS         = 139;
    localparam DROP_DEPTH   = 1 << DROP_LOG;
    localparam SLOTS        = (192 + E - 1) / E;
    localparam BUFFER_WORDS = 512 * ((BINS * SLOTS + 511) / 512);
    localparam REPLAY_LANE  = 8;

    localparam [3:0] MSG_OPEN  = 4'd0;
    localparam [3:0] MSG_BIN   = 4'd1;
    localparam [3:0] MSG_FLUSH = 4'd5;

    // capture message FIFO
    localparam CAP_LOG      = 5;
    localparam CAP_DEPTH    = 1 << CAP_LOG;
    localparam CAP_LIMIT    = CAP_DEPTH - 16;

    // -----------------------------------------------------------------------
    // Helpers
    // -----------------------------------------------------------------------
    // x is older than ref when (ref - x) mod 65536 is from 1 to 32767
    function older;
        input [15:0] ref_number;
        input [15:0] x;
        reg   [15:0] age;
        begin
            age   = ref_number - x;
            older = (age != 16'd0) & ~age[15];
        end
    endfunction

    // {format, scs, S, R} as carried in drop_hdr and the filling copy
    function [13:0] header_of;
        input [13:0] c;
        header_of = {c[`CFG_FORMAT], c[`CFG_SCS], c[`CFG_S], c[`CFG_R]};
    endfunction

    function header_match;
        input        sane;
        input [3:0]  format;
        input        scs;
        input [7:0]  streams;
        input [7:0]  reps;
        input [13:0] ref_header;
        header_match = sane & (format == ref_header[13:10]) & (scs == ref_header[9]) &
                       (streams == {3'd0, ref_header[8:4]}) & (reps == {4'd0, ref_header[3:0]});
    endfunction

    // =======================================================================
    // Stage 0 : input register, live words ahead of replay words
    // =======================================================================
    // link_lost comes from a synchronizer in ctrl and reaches most stages,
    // so it is registered once here and every stage uses the copy.
    reg         link_down;

    always @(posedge clk or posedge rst)
        if (rst)
            link_down <= 1'b1;
        else
            link_down <= link_lost;

    reg         live_open;
    reg         replay_reading;
    reg         in_valid;
    reg         in_replay;
    reg [2:0]   in_type;
    reg [2:0]   in_lane;
    reg [8:0]   in_hot;
    reg [31:0]  in_data;

    // A word that decides a frame (HDR1, END or LOSS) is never taken in the
    // cycle after another, so stage 4 never decides in two cycles running
    // and every stage-3 compare sees the state its word is decided on.
    reg         took_deciding;

    function deciding;
        input [2:0] kind;
        deciding = (kind == `LW_HDR1) | (kind == `LW_END_OK) | (kind == `LW_END_BAD) | (kind == `LW_LOSS);
    endfunction

    wire        live_take   = lw_valid & lw_ready;
    wire        replay_take = rp_valid & rp_ready;

    assign lw_ready = live_open & ~link_down & ~(took_deciding & deciding(lw_data[`LW_TYPE]));
    assign rp_ready = replay_reading & ~live_take & ~(took_deciding & deciding(rp_data[`LW_TYPE]));

    // word bits 33:32 are always 0, and replay words come on lane 0
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_bits = &{1'b0, lw_data[33:32], rp_data[36:32]};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge rst)
        if (rst) begin
            live_open     <= 1'b0;
            in_valid      <= 1'b0;
            took_deciding <= 1'b0;
        end else begin
            live_open     <= ~link_down;
            in_valid      <= live_take | replay_take;
            took_deciding <= live_take ? deciding(lw_data[`LW_TYPE]) :
                             replay_take & deciding(rp_data[`LW_TYPE]);
        end

    always @(posedge clk) begin
        in_replay <= ~live_take;
        in_type   <= live_take ? lw_data[`LW_TYPE] : rp_data[`LW_TYPE];
        in_lane   <= live_take ? lw_data[`LW_LANE] : 3'd0;
        in_hot    <= live_take ? {1'b0, 8'd1 << lw_data[`LW_LANE]} : 9'h100;
        in_data   <= live_take ? lw_data[`LW_DATA] : rp_data[`LW_DATA];
    end

    // =======================================================================
    // Stage 1 : per-lane frame header and bin count
    // =======================================================================
    // Lanes 0 to 7 carry the link and lane 8 the replay. Link loss clears
    // the link lanes only.
    reg  [8:0]  lane_open;
    reg  [8:0]  lane_hdr1;
    reg  [8:0]  lane_accept;
    reg  [8:0]  lane_shape;
    reg  [8:0]  lane_scs;
    reg  [15:0] lane_number  [0:8];
    reg  [3:0]  lane_format  [0:8];
    reg  [7:0]  lane_streams [0:8];
    reg  [7:0]  lane_reps    [0:8];
    reg  [7:0]  lane_rep     [0:8];
    reg  [7:0]  lane_stream  [0:8];
    reg  [7:0]  lane_bins    [0:8];
    reg         replay_last;

    reg         s1_valid;
    reg         s1_replay;
    reg  [8:0]  s1_hot;
    reg  [2:0]  s1_type;
    reg  [2:0]  s1_lane;
    reg  [31:0] s1_data;
    reg  [7:0]  s1_bin;
    reg         s1_bin_ok;
    reg         s1_open;
    reg         s1_shape_ok;
    reg  [15:0] s1_number;
    reg  [3:0]  s1_format;
    reg         s1_scs;
    reg  [7:0]  s1_streams;
    reg  [7:0]  s1_reps;
    reg  [7:0]  s1_rep;
    reg  [7:0]  s1_stream;
    reg  [6:0]  s1_part_low;
    reg  [5:0]  s1_part_high;

    wire [3:0]  in_index     = {in_replay, in_lane};
    wire        in_word      = in_valid & (in_replay | ~link_down);
    wire        in_lane_open = lane_open[in_index];
    wire        in_lane_hdr1 = lane_hdr1[in_index];
    wire [7:0]  in_lane_bins = lane_bins[in_index];

    // The vector index is used only for an HDR1, so it is formed from the
    // word itself and the S of its lane.
    wire [3:0]  in_rep       = in_data[19:16];
    wire [4:0]  in_streams   = lane_streams[in_index][4:0];
    wire [4:0]  in_stream    = in_data[12:8];
    wire        in_frame_end = (in_type == `LW_END_OK) | (in_type == `LW_END_BAD) | (in_type == `LW_LOSS);
    wire        replay_done  = in_word & in_replay & in_frame_end & in_lane_open & in_lane_hdr1 & replay_last;

    // Frame state. lane_accept and lane_shape keep the bin-count tests
    // beside each count, so stage 1 only selects a bit.
    always @(posedge clk or posedge rst) begin : frame_state
        integer l;
        if (rst) begin
            lane_open   <= 9'd0;
            lane_hdr1   <= 9'd0;
            lane_accept <= 9'd0;
            lane_shape  <= 9'd0;
        end else begin
            for (l = 0; l < 9; l = l + 1)
                if (in_word && in_hot[l])
                    case (in_type)
                        `LW_HDR0: begin
                            lane_open[l]   <= 1'b1;
                            lane_hdr1[l]   <= 1'b0;
                            lane_accept[l] <= 1'b0;
                            lane_shape[l]  <= 1'b0;
                        end
                        `LW_HDR1: begin
                            lane_hdr1[l]   <= lane_open[l];
                            lane_accept[l] <= lane_open[l];
                            lane_shape[l]  <= 1'b0;
                        end
                        `LW_BIN: begin
                            lane_accept[l] <= lane_open[l] & lane_hdr1[l] & (lane_bins[l] < BINS - 1);
                            lane_shape[l]  <= lane_open[l] & lane_hdr1[l] & (lane_bins[l] == BINS - 1);
                        end
                        `LW_END_OK, `LW_END_BAD, `LW_LOSS: begin
                            lane_open[l]   <= 1'b0;
                            lane_hdr1[l]   <= 1'b0;
                            lane_accept[l] <= 1'b0;
                            lane_shape[l]  <= 1'b0;
                        end
                        default: ;
                    endcase
            if (link_down) begin
                lane_open[7:0]   <= 8'd0;
                lane_hdr1[7:0]   <= 8'd0;
                lane_accept[7:0] <= 8'd0;
                lane_shape[7:0]  <= 8'd0;
            end
            if (replay_start) begin
                lane_open[REPLAY_LANE]   <= 1'b0;
                lane_hdr1[REPLAY_LANE]   <= 1'b0;
                lane_accept[REPLAY_LANE] <= 1'b0;
                lane_shape[REPLAY_LANE]  <= 1'b0;
            end
        end
    end

    // Header fields are written by index, so that synthesis keeps them in
    // distributed RAM. The bin counts are registers, so each count steps
    // without a read through the lane index.
    always @(posedge clk)
        if (in_word)
            case (in_type)
                `LW_HDR0: begin
                    lane_number[in_index]  <= in_data[31:16];
                    lane_format[in_index]  <= in_data[15:12];
                    lane_scs[in_index]     <= in_data[8];
                    lane_streams[in_index] <= in_data[7:0];
                end
                `LW_HDR1: begin
                    lane_reps[in_index]    <= in_data[31:24];
                    lane_rep[in_index]     <= in_data[23:16];
                    lane_stream[in_index]  <= in_data[15:8];
                end
                default: ;
            endcase

    always @(posedge clk) begin : bin_count
        integer l;
        for (l = 0; l < 9; l = l + 1)
            if (in_word && in_hot[l])
                case (in_type)
                    `LW_HDR0, `LW_HDR1:
                        lane_bins[l] <= 8'd0;
                    `LW_BIN:
                        if (lane_bins[l] <= BINS)
                            lane_bins[l] <= lane_bins[l] + 1'b1;
                    default: ;
                endcase
    end

    // the replay stream ends with the frame of p = R - 1 and s = S - 1
    always @(posedge clk)
        if (in_word && in_replay && in_type == `LW_HDR1)
            replay_last <= (in_data[23:16] + 8'd1 == in_data[31:24]) &&
                           (in_data[15:8] + 8'd1 == lane_streams[REPLAY_LANE]);

    always @(posedge clk or posedge rst)
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= in_word;

    always @(posedge clk) begin
        s1_replay   <= in_replay;
        s1_hot      <= in_hot;
        s1_type     <= in_type;
        s1_lane     <= in_lane;
        s1_data     <= in_data;
        s1_bin      <= in_lane_bins;
        s1_bin_ok   <= lane_accept[in_index];
        s1_open     <= in_lane_open;
        s1_shape_ok <= lane_shape[in_index];
        s1_number   <= lane_number[in_index];
        s1_format   <= lane_format[in_index];
        s1_scs      <= lane_scs[in_index];
        s1_streams  <= lane_streams[in_index];

        // p * S + s in two parts, summed in stage 2
        s1_part_low  <= (in_rep[0] ? {2'd0, in_streams} : 7'd0) + (in_rep[1] ? {1'b0, in_streams, 1'b0} : 7'd0) +
                        {2'd0, in_stream};
        s1_part_high <= (in_rep[2] ? {1'b0, in_streams} : 6'd0) + (in_rep[3] ? {in_streams, 1'b0} : 6'd0);
        if (in_type == `LW_HDR1) begin
            s1_reps   <= in_data[31:24];
            s1_rep    <= in_data[23:16];
            s1_stream <= in_data[15:8];
        end else begin
            s1_reps   <= lane_reps[in_index];
            s1_rep    <= lane_rep[in_index];
            s1_stream <= lane_stream[in_index];
        end
    end

    // =======================================================================
    // Stage 2 : vector index, done-bit word and header sanity
    // =======================================================================
    reg         s2_valid;
    reg         s2_replay;
    reg  [8:0]  s2_hot;
    reg  [2:0]  s2_type;
    reg  [2:0]  s2_lane;
    reg  [31:0] s2_data;
    reg  [7:0]  s2_bin;
    reg         s2_bin_ok;
    reg         s2_open;
    reg         s2_shape_ok;
    reg  [15:0] s2_number;
    reg  [3:0]  s2_format;
    reg         s2_scs;
    reg  [7:0]  s2_streams;
    reg  [7:0]  s2_reps;
    reg  [7:0]  s2_vector;
    reg  [7:0]  s2_done_index;
    reg         s2_sane;
    reg  [15:0] s2_done0;
    reg  [15:0] s2_done1;

    wire [255:0] vector_done0;
    wire [255:0] vector_done1;

    wire [7:0]  s1_vector = {1'b0, s1_part_low} + {s1_part_high, 2'd0};

    // The done bits are kept at {s[3], p, s[2:0]} rather than at the vector
    // index, so the word is chosen from header fields without the sum.
    wire [7:0]  s1_done_index = {s1_stream[3], s1_rep[3:0], s1_stream[2:0]};

    // p < R <= 12 and s < S <= 16 keep the vector index below 192
    wire        s1_sane = (s1_streams <= 8'd16) && (s1_reps <= 8'd12) &&
                          (s1_rep < s1_reps) && (s1_stream < s1_streams) &&
                          (s1_replay || s1_stream[2:0] == s1_lane);

    always @(posedge clk or posedge rst)
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid & (s1_replay | ~link_down);

    always @(posedge clk) begin
        s2_replay     <= s1_replay;
        s2_hot        <= s1_hot;
        s2_type       <= s1_type;
        s2_lane       <= s1_lane;
        s2_data       <= s1_data;
        s2_bin        <= s1_bin;
        s2_bin_ok     <= s1_bin_ok;
        s2_open       <= s1_open;
        s2_shape_ok   <= s1_shape_ok;
        s2_number     <= s1_number;
        s2_format     <= s1_format;
        s2_scs        <= s1_scs;
        s2_streams    <= s1_streams;
        s2_reps       <= s1_reps;
        s2_vector     <= s1_vector;
        s2_done_index <= s1_done_index;
        s2_sane       <= s1_sane;

        // done bits in two steps, one 16-bit word here and the bit in stage 3
        s2_done0      <= vector_done0[{s1_done_index[7:4], 4'd0} +: 16];
        s2_done1      <= vector_done1[{s1_done_index[7:4], 4'd0} +: 16];
    end

    // =======================================================================
    // Occasion state
    // =======================================================================
    reg         fill_valid;
    reg         fill_replay;
    reg         fill_close;
    reg  [2:0]  fill_close_reason;
    reg         fill_has_buffer;
    reg         fill_buffer;
    reg         fill_bank;
    reg         fill_fresh;
    reg  [1:0]  timeout_seen;

    // fields of the filling occasion, in the bank that fill_bank names
    reg  [15:0] bank_number   [0:1];
    reg  [7:0]  bank_tag      [0:1];
    reg  [13:0] bank_hdr      [0:1];
    reg  [15:0] bank_time     [0:1];
    reg  [8:0]  bank_left     [0:1];
    reg  [1:0]  bank_one_left;
    reg         mark_seen;

    wire [15:0] fill_number   = bank_number[fill_bank];
    wire [7:0]  fill_tag      = bank_tag[fill_bank];
    wire [13:0] fill_hdr      = bank_hdr[fill_bank];
    wire        fill_one_left = bank_one_left[fill_bank];

    reg         last_valid;
    reg  [15:0] last_number;
    reg  [15:0] shut_number;
    reg  [15:0] named_number;
    reg         closed_last;
    reg         named_last;
    wire [15:0] last_now = closed_last ? shut_number : named_last ? named_number : last_number;
    reg         order_flag;
    reg  [7:0]  tag_base;
    reg  [7:0]  tag_ahead;
    reg         tag_taken;

    reg  [1:0]  held;
    reg  [1:0]  ready_count;
    reg         ready_first;
    reg         spare_valid;
    reg         spare_buffer;
    reg         took_buffer;
    reg  [1:0]  done_clear;
    reg  [1:0]  done_clear_late;
    reg  [1:0]  done_clear_later;
    reg         done_set;
    reg         done_set_buffer;
    reg  [7:0]  done_set_index;
    reg  [1:0]  done_set_late;
    reg  [1:0]  done_set_later;
    reg  [7:0]  done_set_index_late;
    reg  [7:0]  done_set_index_later;

    reg  [7:0]  buffer_tag    [0:1];
    reg  [1:0]  buffer_replay;
    reg  [15:0] buffer_seq    [0:1];
    reg  [15:0] buffer_time   [0:1];
    reg  [203:0] buffer_cfg   [0:1];
    reg  [203:0] cfg_q;

    // A close stops its lanes one cycle later, from registered copies of the
    // decision, and lane_stop masks the writes of that cycle so no bin lands
    // that the close should have stopped.
    reg         close_seen;
    reg         complete_seen;
    reg  [8:0]  owner_seen;
    reg  [8:0]  target_seen;
    reg  [8:0]  hdr1_seen;
    wire [8:0]  lane_stop = {9{close_seen}} & ~hdr1_seen & (owner_seen | ({9{complete_seen}} & target_seen));

    // lane write targets, set by HDR1
    reg  [8:0]  lane_write;
    reg  [8:0]  lane_target;
    reg  [8:0]  lane_mixed;
    reg  [15:0] lane_owner  [0:8];
    reg  [7:0]  lane_vector [0:8];
    reg  [2:0]  lane_group  [0:8];
    reg  [11:0] lane_base   [0:8];

    reg  [203:0] cfg_qq;
    reg  [8:0]   cfg_left;
    reg          cfg_single;
    reg          cfg_pair;

    // =======================================================================
    // Stage 3 : group, slot, vector-done bits and compares
    // =======================================================================
    reg         s3_valid;
    reg         s3_replay;
    reg  [8:0]  s3_hot;
    reg         s3_hdr0;
    reg         s3_hdr1;
    reg         s3_bin_word;
    reg         s3_end;
    reg         s3_end_open;
    reg         s3_good;
    reg         s3_loss;
    reg  [2:0]  s3_lane;
    reg  [31:0] s3_data;
    reg  [7:0]  s3_bin;
    reg         s3_bin_ok;
    reg         s3_open;
    reg  [15:0] s3_number;
    reg  [7:0]  s3_vector;
    reg  [7:0]  s3_done_index;
    reg  [5:0]  s3_high_rounds;
    reg  [2:0]  s3_high_rest;
    reg  [1:0]  s3_low_rounds;
    reg  [2:0]  s3_low_rest;
    reg  [1:0]  s3_dup;
    reg         s3_write;
    reg         s3_target;
    reg  [1:0]  s3_eq_fill;
    reg  [1:0]  s3_not_newer_fill;
    reg         s3_not_newer_last;
    reg  [1:0]  s3_match_fill;
    reg         s3_match_cfg;
    reg         s3_sane;
    reg  [8:0]  s3_same_fill;
    reg  [8:0]  s3_same_spare;

    wire [1:0]  eq_bank;
    wire [1:0]  not_newer_bank;
    wire [1:0]  match_bank;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : bank_compare
            assign eq_bank[k]        = s2_number == bank_number[k];
            assign not_newer_bank[k] = (s2_number == bank_number[k]) | older(bank_number[k], s2_number);
            assign match_bank[k]     = header_match(s2_sane, s2_format, s2_scs, s2_streams,
                                                    s2_reps, bank_hdr[k]);
        end
    endgenerate

    // j div E and j mod E from two 4-bit tables, one LUT level each
    wire [8:0]  high_place [0:15];
    wire [4:0]  low_place  [0:15];

    genvar v;
    generate
        for (v = 0; v < 16; v = v + 1) begin : place
            localparam [7:0] HIGH_QUOTIENT  = (16 * v) / E;
            localparam [7:0] HIGH_REMAINDER = (16 * v) % E;
            localparam [7:0] LOW_QUOTIENT   = v / E;
            localparam [7:0] LOW_REMAINDER  = v % E;
            assign high_place[v] = {HIGH_QUOTIENT[5:0], HIGH_REMAINDER[2:0]};
            assign low_place[v]  = {LOW_QUOTIENT[1:0], LOW_REMAINDER[2:0]};
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid & (s2_replay | ~link_down);

    always @(posedge clk) begin
        s3_replay     <= s2_replay;
        s3_hot        <= s2_hot;
        s3_hdr0       <= s2_type == `LW_HDR0;
        s3_hdr1       <= s2_type == `LW_HDR1;
        s3_bin_word   <= s2_type == `LW_BIN;
        s3_end        <= (s2_type == `LW_END_OK) | (s2_type == `LW_END_BAD);
        s3_end_open   <= ((s2_type == `LW_END_OK) | (s2_type == `LW_END_BAD)) & s2_open;
        s3_good       <= (s2_type == `LW_END_OK) & s2_shape_ok;
        s3_loss       <= s2_type == `LW_LOSS;
        s3_lane       <= s2_lane;
        s3_data       <= s2_data;
        s3_bin        <= s2_bin;
        s3_bin_ok     <= s2_bin_ok;
        s3_open       <= s2_open;
        s3_number     <= s2_number;
        s3_vector     <= s2_vector;
        s3_done_index <= s2_done_index;
        {s3_high_rounds, s3_high_rest} <= high_place[s2_vector[7:4]];
        {s3_low_rounds, s3_low_rest}   <= low_place[s2_vector[3:0]];
        // The done bits were read in stage 2 and miss the decisions of the
        // three cycles before stage 4, the last of which decides nothing, so
        // clears of the two before it mask the bit and their sets are
        // forwarded.
        s3_dup <= ({s2_done1[s2_done_index[3:0]], s2_done0[s2_done_index[3:0]]} &
                   ~(done_clear | done_clear_late | done_clear_later)) |
                  ({done_set & done_set_buffer, done_set & ~done_set_buffer} &
                   {2{done_set_index == s2_done_index}}) |
                  (done_set_late & {2{done_set_index_late == s2_done_index}}) |
                  (done_set_later & {2{done_set_index_later == s2_done_index}});

        // write enable and target of the lane, after any stop of this cycle
        s3_write  <= |(lane_write & ~lane_stop & s2_hot);
        s3_target <= |(lane_target & s2_hot);

        // against the state now, the filling occasion in both banks
        s3_eq_fill         <= eq_bank;
        s3_not_newer_fill  <= not_newer_bank;
        s3_not_newer_last  <= (s2_number == last_now) | older(last_now, s2_number);
        s3_match_fill      <= match_bank;
        s3_match_cfg       <= header_match(s2_sane, s2_format, s2_scs, s2_streams, s2_reps, header_of(cfg_q[13:0]));
        s3_sane            <= s2_sane;
    end

    // =======================================================================
    // Stage 4 : occasion decisions
    // =======================================================================

    wire [DROP_LOG:0] queue_count;
    reg               drop_pending;

    // Queue fill flags, registered from the count that the queue takes at
    // this edge. queue_count never exceeds DROP_DEPTH, so bit tests replace
    // the compares.
    wire [DROP_LOG:0] queue_next = queue_count + {{DROP_LOG{1'b0}}, drop_pending} -
                                   {{DROP_LOG{1'b0}}, drop_valid & drop_ready};
    reg               queue_full;
    reg               queue_last;
    reg               queue_near;

    always @(posedge clk or posedge rst)
        if (rst) begin
            queue_full <= 1'b0;
            queue_last <= 1'b0;
            queue_near <= 1'b0;
        end else begin
            queue_full <= queue_next[DROP_LOG];
            queue_last <= &queue_next[DROP_LOG-1:0];
            queue_near <= &queue_next[DROP_LOG-1:1];
        end

    // -----------------------------------------------------------------------
    // Word classification
    // -----------------------------------------------------------------------
    wire        word       = s3_valid & (s3_replay | ~link_down);
    wire        word_hdr0  = word & s3_hdr0;
    wire        word_hdr1  = word & s3_hdr1;
    wire        word_bin   = word & s3_bin_word;
    wire        word_end   = word & s3_end_open;
    wire        s3_deciding = s3_valid & (s3_hdr1 | s3_end | s3_loss);
    wire        s2_deciding = s2_valid & deciding(s2_type);
    wire        word_loss  = word & s3_loss;
    wire        frame_good = s3_good;

    // stage-3 compares, which no decision of the last cycle can have changed
    wire        eq_fill        = s3_eq_fill[fill_bank];
    wire        not_newer_fill = s3_not_newer_fill[fill_bank];
    wire        not_newer_last = s3_not_newer_last;
    wire        match_fill     = s3_match_fill[fill_bank];
    wire        match_cfg      = s3_match_cfg;
    wire [13:0] cfg_hdr        = header_of(cfg_qq[13:0]);

    // A pending close counts as closed for the word in this stage. A replay
    // owns only the replay lane, so a link frame never belongs to it.
    wire        fill_live   = fill_valid & ~fill_close;
    wire        fill_ending = fill_valid & fill_close;
    wire        replay_fill = fill_valid & fill_replay;
    wire        last_known  = last_valid | fill_ending;
    wire        is_fill     = fill_live & (s3_replay ? fill_replay : (~fill_replay & eq_fill));
    wire        is_late     = ~s3_replay & last_known & ~order_flag &
                              (fill_ending ? not_newer_fill : not_newer_last);

    wire        word_write  = s3_write;
    wire        word_target = s3_target;

    wire        dup = s3_dup[fill_buffer];

    // -----------------------------------------------------------------------
    // Frame outcomes
    // -----------------------------------------------------------------------
    wire        end_fill      = word_end & is_fill;
    wire        fill_bad      = end_fill & ~frame_good;
    wire        fill_mismatch = end_fill & frame_good & ~match_fill;
    wire        fill_new      = end_fill & frame_good & match_fill & ~dup;
    wire        fill_stored   = word_write & (word_target == fill_buffer);
    wire        fill_unstored = fill_new & ~fill_stored;
    wire        fill_mark     = fill_new & fill_stored;
    wire        fill_complete = fill_mark & fill_one_left;
    wire        loss_fill     = word_loss & s3_open & is_fill;

    // a new occasion reserves a queue entry for its own outcome
    wire        open_try      = word_end & frame_good & ~s3_replay & ~is_fill & ~is_late;
    wire        fill_owes     = fill_valid & ~(fill_close & (fill_close_reason == 3'd0));
    wire        room_one      = ~queue_full & ~(drop_pending & queue_last);
    wire        room_two      = ~queue_full & ~(drop_pending ? queue_near : queue_last);
    wire        open_room     = fill_owes ? room_two : room_one;
    wire        open_now      = open_try & open_room;
    wire        open_full     = open_try & ~open_room;
    wire        open_replay   = open_now & replay_fill;
    wire        open_live     = open_now & ~replay_fill;
    wire        target_free   = ~held[word_target] &
                                ~(fill_valid & fill_close & (fill_close_reason == 3'd0) & (fill_buffer == word_target));
    wire        open_mismatch = open_live & ~match_cfg;
    wire        open_overrun  = open_live & match_cfg & ~(word_write & target_free);
    wire        open_doomed   = open_mismatch | open_overrun;
    wire        open_healthy  = open_live & ~open_doomed;

    // An Open is flagged mixed when its occasion is dropped at once for its
    // header and so takes no buffer, or when a frame in its buffer began
    // before another occasion opened there. The pending slot then lacks
    // part of the buffer, so the capture unit does not record the occasion
    // and keeps the pending slot for the spare. The flag is read only with
    // s4_open, so it leaves out the open decision itself.
    wire        open_mixed    = ~match_cfg |
                                |(lane_mixed & lane_write & (word_target ? lane_target : ~lane_target));

    // An occasion that opens while the flag is set, or beside a replay, is
    // named the last closed number at once (Section 5.1 and rule 6).
    wire        open_names    = open_now & (order_flag | replay_fill);

    wire        word_close = fill_bad | fill_mismatch | fill_unstored | fill_complete | loss_fill |
                             (open_live & fill_live);
    wire [2:0]  word_reason = fill_bad      ? 3'd6 :
                              fill_mismatch ? 3'd4 :
                              fill_unstored ? 3'd5 :
                              fill_complete ? 3'd0 :
                              loss_fill     ? 3'd3 : 3'd2;

    // Events that come from no word (timeout, link loss, the close owed by
    // an open) wait while stage 3 holds a deciding word, whose compares are
    // made on the state of this cycle. They then go with that word. A replay
    // timeout also waits while a link frame ends in this stage, so the replay
    // and a reason-7 drop never need the queue in the same cycle.
    wire        events_ok    = ~s2_deciding;
    wire        timeout_fire = timeout_seen[fill_bank] & fill_live & ~fill_fresh & events_ok &
                               ~(fill_replay & s3_valid & s3_end & ~s3_replay);

    wire        owed_close   = fill_close & events_ok;
    wire        lost_fill    = link_down & ~fill_replay & events_ok;
    wire        close_now    = fill_valid & (owed_close | lost_fill | word_close | timeout_fire);
    wire [2:0]  close_reason = owed_close ? fill_close_reason :
                               lost_fill  ? 3'd3 :
                               word_close ? word_reason : 3'd1;
    wire        complete_now = fill_valid & (owed_close ? (fill_close_reason == 3'd0) : (~lost_fill & fill_complete));
    wire        drop_close   = close_now & (close_reason != 3'd0);
    wire        drop_push    = drop_close | open_replay;

    // a replayed occasion takes its tag when it closes
    wire [7:0]  next_tag     = tag_taken ? tag_ahead : tag_base;
    wire [7:0]  close_tag    = fill_replay ? next_tag : fill_tag;
    wire        take_tag     = open_now | (close_now & fill_replay);

    // -----------------------------------------------------------------------
    // Spare buffer and replay start
    // -----------------------------------------------------------------------
    wire [1:0]  buffer_free;
    assign buffer_free[0] = ~held[0] & ~(fill_valid & fill_has_buffer & ~fill_buffer);
    assign buffer_free[1] = ~held[1] & ~(fill_valid & fill_has_buffer &  fill_buffer);
    wire        spare_keep = spare_valid & buffer_free[spare_buffer];
    wire        take       = occ_take & (ready_count != 2'd0);

    // The spare register is one cycle behind an open, which has just taken
    // the buffer it names. In that cycle the other buffer is the spare.
    wire        spare_ok   = took_buffer ? ~held[~fill_buffer] : spare_valid;
    wire        spare_now  = took_buffer ? ~fill_buffer : spare_buffer;

    // A replay is decided on a cycle with no deciding word in stages 2 to 4.
    // It takes effect in the next cycle, so no decision meets it and no
    // compare misses it.
    wire        s1_deciding = s1_valid & deciding(s1_type);
    wire        start_now   = replay_offer & ~replay_reading & ~fill_valid & spare_ok & room_one &
                              ~s3_deciding & ~s2_deciding & ~s1_deciding;

    // HDR1 target: the filling buffer for its own frames, else the spare.
    // A frame that can open an occasion is written whatever the committed
    // set, because its open is decided against the set at its END. Frames
    // of one S never write the same vector from two lanes, but frames of
    // two headers can, so a vector has one writer at a time. A frame that
    // agrees with the filling copy or the committed set takes the vector
    // and stops the other writer, and any other frame waits its turn by
    // not being written.
    // The lanes on the vector of an HDR1 are found one cycle ahead, in
    // stage 3. The word in stage 4 then decides nothing, so no vector,
    // target, filling buffer or open changes at that edge, and the spare
    // is the one that the spare register takes. Only write enables can
    // clear, so they are applied here.
    wire        spare_next = spare_keep ? spare_buffer : ~buffer_free[0];

    always @(posedge clk) begin : vector_lanes
        integer l;
        for (l = 0; l < 9; l = l + 1) begin
            s3_same_fill[l]  <= ~s2_hot[l] & (lane_vector[l] == s2_vector) & (lane_target[l] == fill_buffer);
            s3_same_spare[l] <= ~s2_hot[l] & (lane_vector[l] == s2_vector) & (lane_target[l] == spare_next);
        end
    end

    wire [8:0]  busy_fill   = lane_write & s3_same_fill;
    wire [8:0]  busy_spare  = lane_write & s3_same_spare;
    wire        claim_fill  = is_fill & match_fill;
    wire        claim_spare = ~is_fill & ~s3_replay & match_cfg;

    wire        hdr1_target = is_fill ? fill_buffer : spare_now;
    wire        hdr1_write  = is_fill ? (match_fill & ~dup & ~timeout_fire) :
                                        (~s3_replay & ~is_late & spare_ok & s3_sane & (match_cfg | ~|busy_spare));
    wire [8:0]  hdr1_stops  = {9{word_hdr1}} & (({9{claim_fill}} & busy_fill) | ({9{claim_spare}} & busy_spare));
    wire [3:0]  rest_sum    = {1'b0, s3_high_rest} + {1'b0, s3_low_rest};
    wire        rest_wrap   = rest_sum >= E;
    // the top bits are 0 whenever the vector index is below 192
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  rest_group  = rest_wrap ? rest_sum - E[3:0] : rest_sum;
    wire [5:0]  rest_slot   = s3_high_rounds + {4'd0, s3_low_rounds} + {5'd0, rest_wrap};
    /* verilator lint_on UNUSEDSIGNAL */

    // -----------------------------------------------------------------------
    // Occasion and buffer state
    // -----------------------------------------------------------------------
    // hand-over bookkeeping runs one cycle after the completion
    reg         handed;
    reg         handed_buffer;
    reg         handed_replay;
    reg  [7:0]  handed_tag;
    reg  [15:0] handed_seq;
    reg  [15:0] handed_time;

    always @(posedge clk or posedge rst)
        if (rst) begin
            fill_valid        <= 1'b0;
            fill_replay       <= 1'b0;
            fill_close        <= 1'b0;
            fill_close_reason <= 3'd0;
            fill_has_buffer   <= 1'b0;
            fill_buffer       <= 1'b0;
            fill_bank         <= 1'b0;
            fill_fresh        <= 1'b0;
            closed_last       <= 1'b0;
            named_last        <= 1'b0;
            took_buffer       <= 1'b0;
            mark_seen         <= 1'b0;
            handed            <= 1'b0;
            timeout_seen      <= 2'b00;
            last_valid        <= 1'b0;
            order_flag        <= 1'b1;
            tag_base          <= 8'd0;
            tag_ahead         <= 8'd1;
            tag_taken         <= 1'b0;
            held              <= 2'b00;
            ready_count       <= 2'd0;
            ready_first       <= 1'b0;
            spare_valid       <= 1'b0;
            spare_buffer      <= 1'b0;
            done_clear        <= 2'b00;
            done_clear_late   <= 2'b00;
            done_clear_later  <= 2'b00;
            done_set          <= 1'b0;
            done_set_late     <= 2'b00;
            done_set_later    <= 2'b00;
            replay_start      <= 1'b0;
            replay_reading    <= 1'b0;
        end else begin
            fill_fresh   <= open_now | replay_start;
            closed_last  <= close_now & ~fill_replay;
            named_last   <= open_names;
            took_buffer  <= open_healthy | replay_start;
            mark_seen    <= fill_mark;
            handed       <= complete_now;
            // one slot after the open, in each bank so no bank mux feeds the subtraction
            timeout_seen[0] <= (time_us - bank_time[0]) >= (bank_hdr[0][9] ? 16'd500 : 16'd1000);
            timeout_seen[1] <= (time_us - bank_time[1]) >= (bank_hdr[1][9] ? 16'd500 : 16'd1000);
            done_clear        <= 2'b00;
            done_clear_late   <= done_clear;
            done_clear_later  <= done_clear_late;
            replay_start      <= start_now;

            if (link_down)
                order_flag <= 1'b1;

            // spare buffer, sticky until used
            spare_valid  <= spare_keep | buffer_free[0] | buffer_free[1];
            if (!spare_keep)
                spare_buffer <= ~buffer_free[0];

            // release from processing
            if (occ_release)
                held[occ_release_buffer] <= 1'b0;

            // the tag count steps one cycle after a take, from a register
            tag_taken <= take_tag;
            if (tag_taken) begin
                tag_base  <= tag_ahead;
                tag_ahead <= tag_ahead + 1'b1;
            end

            // close of the filling occasion; a replay leaves the last number
            if (close_now) begin
                fill_valid  <= 1'b0;
                fill_close  <= 1'b0;
                if (!fill_replay)
                    last_valid <= 1'b1;
                if (fill_has_buffer)
                    done_clear[fill_buffer] <= 1'b1;
                if (complete_now)
                    held[fill_buffer] <= 1'b1;
            end

            // done bit of a new vector, void once closed
            done_set        <= fill_mark & ~close_now;
            done_set_late   <= {done_set & done_set_buffer, done_set & ~done_set_buffer};
            done_set_later  <= done_set_late;
            done_set_buffer <= is_fill ? fill_buffer : word_target;

            // open of a new occasion
            if (open_now)
                order_flag <= 1'b0;
            if (open_names)
                last_valid <= 1'b1;
            if (open_live) begin
                fill_valid        <= 1'b1;
                fill_replay       <= 1'b0;
                fill_bank         <= ~fill_bank;
                fill_has_buffer   <= open_healthy;
                fill_buffer       <= word_target;
                fill_close        <= open_doomed | cfg_single;
                fill_close_reason <= open_mismatch ? 3'd4 : open_overrun ? 3'd5 : 3'd0;
                done_set          <= open_healthy;
            end

            // A replay is decided with no deciding word in stages 3 and 4,
            // so it takes the spare in the next cycle with nothing else open.
            if (start_now)
                replay_reading <= 1'b1;
            if (replay_start) begin
                fill_valid        <= 1'b1;
                fill_replay       <= 1'b1;
                fill_bank         <= ~fill_bank;
                fill_has_buffer   <= 1'b1;
                fill_buffer       <= spare_now;
                fill_close        <= 1'b0;
                fill_close_reason <= 3'd0;
            end

            // The stream ends with its last frame. An offer while no replay
            // fills means the previous stream was abandoned at the sram side.
            if (replay_done || (replay_offer && !replay_fill && !start_now && !replay_start))
                replay_reading <= 1'b0;

            // hand-over queue, oldest first
            case ({handed, take})
                2'b10: begin
                    if (ready_count == 2'd0)
                        ready_first <= handed_buffer;
                    ready_count <= ready_count + 1'b1;
                end
                2'b01: begin
                    ready_count <= ready_count - 1'b1;
                    ready_first <= ~ready_first;
                end
                2'b11:
                    if (ready_count == 2'd1)
                        ready_first <= handed_buffer;
                default: ;
            endcase
        end

    // The last closed number is written one cycle after its event, from
    // copies taken on every cycle, and stage 3 compares against the value
    // it is about to take.
    always @(posedge clk) begin
        shut_number  <= fill_number;
        named_number <= s3_number;
        if (closed_last)
            last_number <= shut_number;
        else if (named_last)
            last_number <= named_number;
    end

    // -----------------------------------------------------------------------
    // Filling occasion fields, two banks
    // -----------------------------------------------------------------------
    // The idle bank loads the fields of a would-be open on every cycle, and
    // an open only flips fill_bank. This keeps the open decision off the
    // enables of some sixty registers. A live open comes from an END word
    // and a replay start from none.
    wire        open_word     = s3_valid & s3_end;

    always @(posedge clk) begin : banks
        integer b;
        for (b = 0; b < 2; b = b + 1)
            if (b[0] != fill_bank) begin
                bank_number[b]   <= open_word ? s3_number : 16'd0;
                bank_tag[b]      <= next_tag;
                bank_hdr[b]      <= cfg_hdr;
                bank_time[b]     <= time_us;
                bank_left[b]     <= open_word ? cfg_left : cfg_left + 1'b1;
                bank_one_left[b] <= open_word ? cfg_pair : cfg_single;
            end else begin
                // vector count, one cycle after its mark and before the next END
                if (mark_seen) begin
                    bank_left[b]     <= bank_left[b] - 1'b1;
                    bank_one_left[b] <= bank_left[b] == 9'd2;
                end

                // slot number of a replay
                if (word_hdr1 && s3_replay && replay_fill)
                    bank_number[b] <= s3_number;
            end
    end

    // -----------------------------------------------------------------------
    // Vector-done bits
    // -----------------------------------------------------------------------
    // Positions with p of 12 and above are never set and are left at 0.
    always @(posedge clk) begin
        done_set_index       <= s3_done_index;
        done_set_index_late  <= done_set_index;
        done_set_index_later <= done_set_index_late;
    end

    genvar d;
    generate
        for (d = 0; d < 256; d = d + 1) begin : done_bit
            if (((d >> 3) & 15) < 12) begin : used
                wire hit = done_set & (done_set_index == d);
                reg  done0;
                reg  done1;

                always @(posedge clk or posedge rst)
                    if (rst) begin
                        done0 <= 1'b0;
                        done1 <= 1'b0;
                    end else begin
                        done0 <= (done0 & ~done_clear[0]) | (hit & ~done_set_buffer);
                        done1 <= (done1 & ~done_clear[1]) | (hit & done_set_buffer);
                    end

                assign vector_done0[d] = done0;
                assign vector_done1[d] = done1;
            end else begin : unused
                assign vector_done0[d] = 1'b0;
                assign vector_done1[d] = 1'b0;
            end
        end
    endgenerate

    // S * R of the committed set in two steps, in step with cfg_qq
    reg  [6:0]  cfg_part_low;
    reg  [6:0]  cfg_part_high;

    always @(posedge clk) begin
        cfg_q         <= cfg;
        cfg_qq        <= cfg_q;
        cfg_part_low  <= (cfg[5] ? {2'd0, cfg[4:0]} : 7'd0) + (cfg[6] ? {1'b0, cfg[4:0], 1'b0} : 7'd0);
        cfg_part_high <= (cfg[7] ? {2'd0, cfg[4:0]} : 7'd0) + (cfg[8] ? {1'b0, cfg[4:0], 1'b0} : 7'd0);
        cfg_left      <= {2'd0, cfg_part_low} + {cfg_part_high, 2'd0} - 1'b1;
        cfg_single    <= (cfg_q[4:0] == 5'd1) & (cfg_q[8:5] == 4'd1);
        cfg_pair      <= ((cfg_q[4:0] == 5'd1) & (cfg_q[8:5] == 4'd2)) |
                         ((cfg_q[4:0] == 5'd2) & (cfg_q[8:5] == 4'd1));

        handed_buffer <= fill_buffer;
        handed_replay <= fill_replay;
        handed_tag    <= close_tag;
        handed_seq    <= fill_number;
        handed_time   <= time_us;
        if (handed) begin
            buffer_tag[handed_buffer]    <= handed_tag;
            buffer_replay[handed_buffer] <= handed_replay;
            buffer_seq[handed_buffer]    <= handed_seq;
            buffer_time[handed_buffer]   <= handed_time;
        end

        // a free buffer follows the committed set, so the open freezes its copy
        if (buffer_free[0])
            buffer_cfg[0] <= cfg_qq;
        if (buffer_free[1])
            buffer_cfg[1] <= cfg_qq;
    end

    // -----------------------------------------------------------------------
    // Lane write targets
    // -----------------------------------------------------------------------
    // lane l belongs to the closing occasion
    wire [8:0] lane_of_fill;

    genvar o;
    generate
        for (o = 0; o < 9; o = o + 1) begin : owner
            if (o == REPLAY_LANE) begin : replay
                assign lane_of_fill[o] = fill_replay;
            end else begin : link
                assign lane_of_fill[o] = ~fill_replay & (lane_owner[o] == fill_number);
            end
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            close_seen    <= 1'b0;
            complete_seen <= 1'b0;
        end else begin
            close_seen    <= close_now;
            complete_seen <= complete_now;
        end

    always @(posedge clk) begin
        owner_seen  <= lane_of_fill;
        hdr1_seen   <= word_hdr1 ? s3_hot : 9'd0;
        target_seen <= fill_buffer ? lane_target : ~lane_target;
    end

    always @(posedge clk or posedge rst) begin : write_enables
        integer l;
        if (rst) begin
            lane_write   <= 9'd0;
        end else begin
            // stop every frame of a closing occasion, and all writes into a completed buffer
            for (l = 0; l < 9; l = l + 1)
                if (lane_stop[l])
                    lane_write[l] <= 1'b0;

            // a replay takes the spare, so link frames bound for it stop
            if (replay_start)
                for (l = 0; l < 8; l = l + 1)
                    if (lane_target[l] == spare_now)
                        lane_write[l] <= 1'b0;

            for (l = 0; l < 9; l = l + 1)
                if (hdr1_stops[l])
                    lane_write[l] <= 1'b0;

            for (l = 0; l < 9; l = l + 1)
                if (s3_hot[l]) begin
                    if (word_hdr0 | word_end | word_loss)
                        lane_write[l] <= 1'b0;
                    if (word_hdr1)
                        lane_write[l] <= hdr1_write;
                end

            if (link_down)
                lane_write[7:0] <= 8'd0;
        end
    end

    // A frame that did not belong to the occasion that has just opened in
    // its buffer is marked mixed, from the registers of the cycle after the
    // open. No deciding word is in stage 4 in that cycle, so the next open
    // sees the mark.
    always @(posedge clk) begin : mixed_lanes
        integer l;
        for (l = 0; l < 9; l = l + 1)
            if (word_hdr1 && s3_hot[l])
                lane_mixed[l] <= 1'b0;
            else if (took_buffer && lane_write[l] && lane_target[l] == fill_buffer && !lane_of_fill[l])
                lane_mixed[l] <= 1'b1;
    end

    always @(posedge clk) begin : targets
        integer l;
        for (l = 0; l < 9; l = l + 1)
            if (word_hdr1 && s3_hot[l]) begin
                lane_target[l] <= hdr1_target;
                lane_owner[l]  <= s3_number;
            end
    end

    always @(posedge clk)
        if (word_hdr1)
            lane_vector[{s3_replay, s3_lane}] <= s3_vector;

    // =======================================================================
    // Stage 5 : lane base address, bin write and capture message
    // =======================================================================
    reg         s4_hdr1;
    reg         s4_bin;
    reg         s4_open;
    reg         s4_mixed;
    reg         s4_healthy;
    reg  [3:0]  s4_index;
    reg  [8:0]  s4_hot;
    reg  [31:0] s4_data;
    reg  [7:0]  s4_bin_index;
    reg  [2:0]  s4_group;
    reg  [4:0]  s4_slot;

    always @(posedge clk or posedge rst)
        if (rst) begin
            s4_hdr1 <= 1'b0;
            s4_bin  <= 1'b0;
            s4_open <= 1'b0;
        end else begin
            s4_hdr1 <= word_hdr1;
            s4_bin  <= word_bin & s3_bin_ok;
            s4_open <= open_live & ~open_overrun;
        end

    always @(posedge clk) begin
        s4_mixed     <= open_mixed;
        s4_healthy   <= open_healthy;
        s4_index     <= {s3_replay, s3_lane};
        s4_hot       <= s3_hot;
        s4_data      <= s3_data;
        s4_bin_index <= s3_bin;
        s4_group     <= rest_group[2:0];
        s4_slot      <= rest_slot[4:0];
    end

    wire [11:0] slot_base = {s4_slot, 7'd0} + {4'd0, s4_slot, 3'd0} + {6'd0, s4_slot, 1'b0} + {7'd0, s4_slot};

    always @(posedge clk)
        if (s4_hdr1) begin
            lane_group[s4_index] <= s4_group;
            lane_base[s4_index]  <= slot_base;
        end

    // A live bin that does not land in the filling occasion's buffer goes to
    // the spare, where the next occasion opens, so it is sent flagged spare.
    wire        bin_write   = s4_bin & |(lane_write & ~lane_stop & s4_hot);
    wire        bin_capture = bin_write & ~s4_index[3];
    wire        bin_spare   = ~(fill_valid & fill_has_buffer & ~fill_replay &
                                (|(lane_target & s4_hot) == fill_buffer));

    // -----------------------------------------------------------------------
    // Write broadcast to the groups
    // -----------------------------------------------------------------------
    // One central register stage, then a register in each group beside its
    // memory, so no net runs from the decision logic to the blocks.
    reg  [E-1:0] write_select;
    reg          write_buf;
    reg  [11:0]  write_addr;
    reg  [31:0]  write_data;

    always @(posedge clk or posedge rst)
        if (rst)
            write_select <= {E{1'b0}};
        else
            write_select <= {E{bin_write}} & ({{(E-1){1'b0}}, 1'b1} << lane_group[s4_index]);

    always @(posedge clk) begin
        write_buf  <= |(lane_target & s4_hot);
        write_addr <= lane_base[s4_index] + {4'd0, s4_bin_index};
        write_data <= s4_data;
    end

    genvar g;
    generate
        for (g = 0; g < E; g = g + 1) begin : group
            store_group #(
                .BUFFER_WORDS (BUFFER_WORDS)
            ) store_group (
                .clk       (clk),
                .wr_select (write_select[g]),
                .wr_buf    (write_buf),
                .wr_addr   (write_addr),
                .wr_data   (write_data),
                .rd_buf    (rd_buf[g]),
                .rd_addr   (rd_addr[g*12 +: 12]),
                .rd_data   (rd_data[g*32 +: 32])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Capture messages
    // -----------------------------------------------------------------------
    // An Open leaves from the stage-5 slot of its opening END word, which
    // carries no bin, so an Open and a Bin never meet. The fill registers
    // hold the new occasion in that cycle.
    reg              flush_owed;
    reg              spare_sent;
    reg              spare_dropped;
    reg              fill_dropped;
    reg              bin_hold;
    reg              message_valid;
    reg  [55:0]      message;
    reg  [55:0]      cap_mem [0:CAP_DEPTH-1];
    reg  [CAP_LOG:0] cap_write_ptr;
    reg  [CAP_LOG:0] cap_read_ptr;
    reg  [CAP_LOG:0] cap_count;

    wire [31:0] open_header = {2'b00, fill_hdr[3:0], fill_hdr[8:4], fill_hdr[9], fill_hdr[13:10], fill_number};
    wire        cap_waiting = cap_count != 0;
    wire        cap_taken;
    wire        cap_pop     = cap_waiting & cap_taken;

    // Link words are never held for capture. A Bin that finds the capture
    // path short of room is dropped instead. A dropped spare Bin makes
    // Opens mixed until an occasion takes the buffer it was written into,
    // so no slot is recorded without it, and a dropped Bin of the filling
    // occasion is reported once through fill_lost, so its slot is not kept.
    // An Open dropped with reason 4 takes no buffer and leaves the mark.
    wire        bin_send    = bin_capture & ~bin_hold;
    wire        bin_drop    = bin_capture & bin_hold;
    wire        open_mixed_sent = s4_mixed | spare_dropped;

    always @(posedge clk or posedge rst)
        if (rst) begin
            flush_owed    <= 1'b1;
            spare_sent    <= 1'b0;
            spare_dropped <= 1'b0;
            fill_dropped  <= 1'b0;
            fill_lost     <= 1'b0;
            message_valid <= 1'b0;
        end else begin
            flush_owed    <= 1'b0;
            message_valid <= flush_owed | s4_open | bin_send;
            fill_lost     <= bin_drop & ~bin_spare & ~fill_dropped;

            if (s4_open && !open_mixed_sent)
                spare_sent <= 1'b0;
            else if (bin_send && bin_spare)
                spare_sent <= 1'b1;

            if (s4_open && s4_healthy)
                spare_dropped <= 1'b0;
            else if (bin_drop && bin_spare)
                spare_dropped <= 1'b1;

            if (s4_open)
                fill_dropped <= 1'b0;
            else if (bin_drop && !bin_spare)
                fill_dropped <= 1'b1;
        end

    always @(posedge clk)
        fill_lost_tag <= fill_tag;

    // Bin bit 43 marks a spare bin and bit 42 the first one since the last
    // Open or Flush, so the capture unit can tell a run it saw only in part.
    always @(posedge clk)
        if (flush_owed)
            message <= {MSG_FLUSH, 52'd0};
        else if (s4_open)
            message <= {MSG_OPEN, fill_tag, open_mixed_sent, 11'd0, open_header};
        else
            message <= {MSG_BIN, lane_vector[s4_index], bin_spare, bin_spare & ~spare_sent, 2'd0,
                        s4_bin_index, s4_data};

    always @(posedge clk)
        if (message_valid)
            cap_mem[cap_write_ptr[CAP_LOG-1:0]] <= message;

    // Bins stop with room left for every message already on its way and for
    // the Opens and Flush, which are never dropped.
    always @(posedge clk or posedge rst)
        if (rst) begin
            cap_write_ptr <= 0;
            cap_read_ptr  <= 0;
            cap_count     <= 0;
            bin_hold      <= 1'b1;
        end else begin
            if (message_valid)
                cap_write_ptr <= cap_write_ptr + 1'b1;
            if (cap_pop)
                cap_read_ptr <= cap_read_ptr + 1'b1;
            cap_count <= cap_count + message_valid - cap_pop;
            bin_hold  <= cap_hold | (cap_count >= CAP_LIMIT);
        end

    // The distributed RAM is read into a stage, so capture_core decides on
    // registers. The stage holds two messages outside the count, which
    // therefore still bounds what the pipeline may add.
    stream_stage #(.WIDTH(56)) cap_stage (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (cap_waiting),
        .in_ready  (cap_taken),
        .in_data   (cap_mem[cap_read_ptr[CAP_LOG-1:0]]),
        .out_valid (cap_valid),
        .out_ready (cap_ready),
        .out_data  (cap_data)
    );

    // -----------------------------------------------------------------------
    // Hand-over to the dispatcher
    // -----------------------------------------------------------------------
    assign occ_valid  = ready_count != 2'd0;
    assign occ_buffer = ready_first;
    assign occ_tag    = buffer_tag[ready_first];
    assign occ_replay = buffer_replay[ready_first];
    assign occ_seq    = buffer_seq[ready_first];
    assign occ_cfg    = buffer_cfg[ready_first];
    assign occ_time   = buffer_time[ready_first];

    // -----------------------------------------------------------------------
    // Drop events
    // -----------------------------------------------------------------------
    // The push is registered to keep the queue count adder out of the close
    // decision, and room_one and room_two count the pending entry instead.
    // Both candidate words are registered and the choice is made after.
    reg  [57:0] drop_close_word;
    reg  [57:0] drop_replay_word;
    reg         drop_pending_live;
    wire [57:0] drop_word;

    always @(posedge clk or posedge rst)
        if (rst) begin
            drop_pending      <= 1'b0;
            drop_pending_live <= 1'b0;
        end else begin
            drop_pending      <= drop_push;
            drop_pending_live <= open_replay;
        end

    always @(posedge clk) begin
        drop_close_word  <= {fill_replay, close_tag, fill_number, close_reason, time_us, fill_hdr};
        drop_replay_word <= {1'b0, next_tag, s3_number, 3'd7, time_us, cfg_hdr};
    end

    store_drop_queue #(
        .WIDTH     (58),
        .DEPTH_LOG (DROP_LOG)
    ) drops (
        .clk       (clk),
        .rst       (rst),
        .push      (drop_pending),
        .push_data (drop_pending_live ? drop_replay_word : drop_close_word),
        .count     (queue_count),
        .out_valid (drop_valid),
        .out_ready (drop_ready),
        .out_data  (drop_word)
    );

    assign drop_replay = drop_word[57];
    assign drop_tag    = drop_word[56:49];
    assign drop_seq    = drop_word[48:33];
    assign drop_reason = {5'd0, drop_word[32:30]};
    assign drop_time   = drop_word[29:14];
    assign drop_hdr    = drop_word[13:0];

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------
    reg count_late;
    reg count_crc;
    reg count_overrun;
    reg count_header;

    always @(posedge clk or posedge rst)
        if (rst) begin
            count_late    <= 1'b0;
            count_crc     <= 1'b0;
            count_overrun <= 1'b0;
            count_header  <= 1'b0;
            cnt_late      <= 32'd0;
            cnt_crc       <= 32'd0;
            cnt_overrun   <= 32'd0;
            cnt_header    <= 32'd0;
        end else begin
            count_late    <= word_end & frame_good & ~is_fill & is_late;
            count_crc     <= word_end & ~frame_good & ~s3_replay;
            count_overrun <= open_full | open_overrun | fill_unstored;
            count_header  <= open_mismatch | fill_mismatch;
            cnt_late      <= cnt_late    + count_late;
            cnt_crc       <= cnt_crc     + count_crc;
            cnt_overrun   <= cnt_overrun + count_overrun;
            cnt_header    <= cnt_header  + count_header;
        end

    // -----------------------------------------------------------------------
    // Simulation checks
    // -----------------------------------------------------------------------
`ifndef SYNTHESIS
    always @(posedge clk)
        if (drop_pending && queue_count == DROP_DEPTH)
            $display("ERROR: occasion_store drop queue overflow at %0t", $time);

    always @(posedge clk)
        if (message_valid && cap_count == CAP_DEPTH && !cap_pop)
            $display("ERROR: occasion_store capture FIFO overflow at %0t", $time);

    // the lanes found in stage 3 against the state of the deciding cycle
    always @(posedge clk) begin : vector_lanes_check
        integer l;
        reg [8:0] on_vector;
        for (l = 0; l < 9; l = l + 1)
            on_vector[l] = lane_write[l] & ~s3_hot[l] & (lane_vector[l] == s3_vector);
        if (word_hdr1 && !took_buffer &&
                (busy_fill != (on_vector & (fill_buffer ? lane_target : ~lane_target)) ||
                 (spare_ok && busy_spare != (on_vector & (spare_now ? lane_target : ~lane_target)))))
            $display("ERROR: occasion_store lanes on the vector of an HDR1 found stale at %0t", $time);
        if (word_hdr1 && took_buffer)
            $display("ERROR: occasion_store HDR1 decided in the cycle after an open at %0t", $time);
    end
`endif

endmodule
