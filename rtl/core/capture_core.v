// ---------------------------------------------------------------------------
// capture_core.v : core side of the capture messages
// ---------------------------------------------------------------------------
`include "prach_defs.vh"

module capture_core #(
    parameter PENDING_BITS = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         sram_reset,

    input  wire         cap_valid,
    output wire         cap_ready,
    input  wire [55:0]  cap_data,
    output reg          cap_hold,
    input  wire         fill_lost,
    input  wire [7:0]   fill_lost_tag,

    output wire         rp_valid,
    input  wire         rp_ready,
    output wire [39:0]  rp_data,
    output reg          replay_offer,
    input  wire         replay_start,

    input  wire         red_start,
    input  wire [7:0]   red_tag,
    input  wire [2:0]   red_root,
    input  wire         profile_valid,
    input  wire [7:0]   profile_index,
    input  wire [47:0]  profile_data,

    input  wire         msg_valid,
    output wire         msg_ready,
    input  wire [55:0]  msg_data,
    output reg          status_valid,
    output reg  [7:0]   status_tag,
    output reg          status_recorded,
    output reg          lost_valid,
    output reg  [7:0]   lost_tag,
    output reg  [9:0]   queue_room,

    output wire         fifo_valid,
    input  wire         fifo_ready,
    output wire [55:0]  fifo_data,
    input  wire [9:0]   fifo_free,

    input  wire         reply_valid,
    output wire         reply_ready,
    input  wire [43:0]  reply_data
);

    localparam PENDING_DEPTH = 1 << PENDING_BITS;

    // Free words of the FIFO to sram below which the store drops its Bins,
    // and above which its other messages and the queue are taken. The
    // queue stops well above the hold, so it never costs a Bin.
    localparam [9:0] HOLD          = 10'd64;
    localparam [9:0] STORE_RESERVE = 10'd16;
    localparam [9:0] QUEUE_RESERVE = 10'd128;

    // Free queue words below which profiles are dropped, which leaves room
    // for the largest report the builder holds, 269 words for 128 entries,
    // with the counts two cycles late.
    localparam [9:0] PROFILE_RESERVE = 10'd288;

    // =======================================================================
    // Profiles
    // =======================================================================
    // Float of the report header: e = max(0, bitlength - 24), m = x >> e,
    // the value search_float gives, in two pipeline stages.
    reg  [7:0]  profile_tag;
    reg  [2:0]  profile_root;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            profile_tag  <= 8'd0;
            profile_root <= 3'd0;
        end else if (red_start) begin
            profile_tag  <= red_tag;
            profile_root <= red_root;
        end
    end

    reg  [4:0]  wide_bits;
    integer     b;

    always @(*) begin
        wide_bits = 5'd0;
        for (b = 0; b < 24; b = b + 1)
            if (profile_data[24 + b])
                wide_bits = b[4:0] + 5'd1;
    end

    reg         shift_valid;
    reg  [7:0]  shift_index;
    reg  [4:0]  shift_amount;
    reg  [47:0] shift_value;
    reg         float_valid;
    reg  [55:0] float_word;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            shift_valid <= 1'b0;
            float_valid <= 1'b0;
        end else begin
            shift_valid <= profile_valid;
            float_valid <= shift_valid;
        end
    end

    wire [47:0] shifted = shift_value >> shift_amount;

    always @(posedge clk) begin
        shift_index  <= profile_index;
        shift_amount <= wide_bits;
        shift_value  <= profile_data;
        float_word   <= {`CAP_PROFILE, profile_tag, 1'b0, profile_root, shift_index,
                         3'd0, shift_amount, shifted[23:0]};
    end

    // =======================================================================
    // Flush after a core reset
    // =======================================================================
    // The flush number is kept through a core reset, so a flush done that
    // answers the flush of an earlier reset is not taken for the new one.
    reg  [1:0] flush_number = 2'd0;
    reg        flush_owed;
    reg        flush_waiting;
    wire       discard = flush_owed | flush_waiting;

    // =======================================================================
    // sram reset
    // =======================================================================
    // An sram reset empties both FIFOs. Every open still unanswered is then
    // answered here as not recorded, a flush sent before it counts as done,
    // and a pending offer is dropped.
    wire sram_reset_seen;
    reg  sram_reset_last;

    cdc_sync sram_reset_sync (.clk(clk), .rst(rst), .d(sram_reset), .q(sram_reset_seen));

    always @(posedge clk or posedge rst) begin
        if (rst)
            sram_reset_last <= 1'b0;
        else
            sram_reset_last <= sram_reset_seen;
    end

    wire sram_lost = sram_reset_seen & ~sram_reset_last;

    // =======================================================================
    // Opens waiting for their status
    // =======================================================================
    reg  [7:0]            pending_tag [0:PENDING_DEPTH-1];
    reg  [PENDING_BITS:0] pending_write;
    reg  [PENDING_BITS:0] pending_read;
    reg                   answering;

    wire [PENDING_BITS:0] pending_used = pending_write - pending_read;
    wire pending_empty = pending_used == {(PENDING_BITS + 1){1'b0}};
    wire [7:0] pending_head = pending_tag[pending_read[PENDING_BITS-1:0]];

    // The room for an Open is registered and asks for two free entries,
    // because it misses the Open of the cycle before.
    reg  pending_room;

    always @(posedge clk or posedge rst) begin
        if (rst)
            pending_room <= 1'b1;
        else
            pending_room <= pending_used < PENDING_DEPTH - 1;
    end

    // =======================================================================
    // Queue of profiles and report builder words
    // =======================================================================
    // Profiles come in bursts of 192 words that cannot wait, and Bins take
    // most of the sram cycles while all lanes send. The queue lets both
    // pass, and keeps the order of a tag's profiles, report words and
    // Decide. A profile that finds the queue short of room is dropped, with
    // every later profile of its tag, and the tag is reported lost. The
    // crossing FIFO is used with one clock on both sides for its counts and
    // its registered block RAM output. The builder's words pass a register
    // stage first, so the builder sees a registered ready.
    wire        held_valid;
    wire [55:0] held_data;
    wire        msg_push;

    stream_stage #(.WIDTH(56)) builder_stage (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (msg_valid),
        .in_ready  (msg_ready),
        .in_data   (msg_data),
        .out_valid (held_valid),
        .out_ready (msg_push),
        .out_data  (held_data)
    );

    wire        queue_ready;
    wire        queue_out_valid;
    wire [55:0] queue_out;
    wire [9:0]  queue_free;
    reg         profile_room;
    reg         dropping;
    reg  [7:0]  dropping_tag;

    wire [7:0]  float_tag   = float_word[51:44];
    wire        float_drop  = float_valid && (!profile_room || !queue_ready || (dropping && dropping_tag == float_tag));
    wire        float_push  = float_valid && !float_drop;
    assign      msg_push    = !float_push && held_valid && queue_ready;
    wire        take_queue;
    wire        drop_queue;

    capture_fifo #(
        .WIDTH     (56),
        .ADDR_BITS (9)
    ) queue (
        .wr_clk      (clk),
        .wr_rst      (rst),
        .wr_valid    (float_push | msg_push),
        .wr_ready    (queue_ready),
        .wr_data     (float_push ? float_word : held_data),
        .wr_free     (queue_free),
        .wr_clearing (),
        .rd_clk      (clk),
        .rd_rst      (rst),
        .rd_valid    (queue_out_valid),
        .rd_ready    (take_queue | drop_queue),
        .rd_data     (queue_out),
        .rd_count    ()
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_room   <= 10'd0;
            profile_room <= 1'b0;
            dropping     <= 1'b0;
            dropping_tag <= 8'd0;
        end else begin
            queue_room   <= queue_free;
            profile_room <= queue_free > PROFILE_RESERVE;

            if (float_drop) begin
                dropping     <= 1'b1;
                dropping_tag <= float_tag;
            end else if (float_push) begin
                dropping     <= 1'b0;
            end
        end
    end

    // =======================================================================
    // Lost tags to the report builder
    // =======================================================================
    // A store loss that meets a profile loss waits a cycle. Each source
    // reports a tag once, and tags come hundreds of cycles apart.
    wire       profile_lost = float_drop && !(dropping && dropping_tag == float_tag);
    reg        store_lost_owed;
    reg  [7:0] store_lost_tag;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            lost_valid      <= 1'b0;
            lost_tag        <= 8'd0;
            store_lost_owed <= 1'b0;
            store_lost_tag  <= 8'd0;
        end else begin
            lost_valid <= profile_lost | fill_lost | store_lost_owed;
            if (profile_lost)
                lost_tag <= float_tag;
            else if (store_lost_owed)
                lost_tag <= store_lost_tag;
            else
                lost_tag <= fill_lost_tag;

            if (fill_lost && (profile_lost || store_lost_owed)) begin
                store_lost_owed <= 1'b1;
                store_lost_tag  <= fill_lost_tag;
            end else if (!profile_lost) begin
                store_lost_owed <= 1'b0;
            end
        end
    end

    // =======================================================================
    // Merge into the FIFO to sram
    // =======================================================================
    // Own words first, then the store, whose Bins cannot wait long, then
    // the queue in cycles with no store word. A Decide is therefore written
    // after every Bin of its tag.
    reg        go_owed;
    reg        go_number;
    reg        replay_offer_number;
    reg        write_valid;
    reg [55:0] write_data;
    reg        store_room;
    reg        queue_turn;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            store_room <= 1'b0;
            queue_turn <= 1'b0;
            cap_hold   <= 1'b0;
        end else begin
            store_room <= fifo_free > STORE_RESERVE;
            queue_turn <= fifo_free > QUEUE_RESERVE;
            cap_hold   <= fifo_free < HOLD;
        end
    end

    // A word is taken only while the FIFO is ready, so the write register
    // is then free, and nothing is taken while the sram side is in reset.
    wire       write_free = !write_valid || fifo_ready;
    wire       room       = fifo_ready && store_room && !answering;
    wire       own_flush  = flush_owed;
    wire       own_go     = go_owed && !flush_owed;
    wire       take_own   = room && (own_flush || own_go);
    wire       store_open = cap_data[`CAP_TYPE] == `CAP_OPEN;
    wire       take_cap   = room && !own_flush && !own_go && cap_valid && !(store_open && !pending_room);
    wire       cap_flush  = cap_data[`CAP_TYPE] == `CAP_FLUSH;

    // While the sram side is in reset the store's messages and the queue
    // are taken and dropped, so Opens cannot pile up in the store and the
    // builder never waits, and each Open is answered here as not recorded.
    // The reset frees every slot anyway.
    wire       take_drop  = sram_reset_seen && cap_valid && !(store_open && !pending_room);
    assign     drop_queue = sram_reset_seen && queue_out_valid;

    assign take_queue = fifo_ready && queue_turn && !answering && !own_flush && !own_go && !cap_valid &&
                        queue_out_valid;

    reg [55:0] own_word;

    always @(*) begin
        if (own_flush)
            own_word = {`CAP_FLUSH, 50'd0, flush_number + 2'd1};
        else
            own_word = {`CAP_REPLAY_GO, 51'd0, go_number};
    end

    wire [55:0] merged = take_own   ? own_word :
                         take_queue ? queue_out :
                         cap_flush  ? {`CAP_FLUSH, 50'd0, flush_number + 2'd1} : cap_data;

    assign cap_ready  = take_cap | take_drop;
    assign fifo_valid = write_valid;
    assign fifo_data  = write_data;

    // Write register. A word held in it at an sram reset is dropped with the
    // FIFO contents, because its open is then answered here.
    always @(posedge clk or posedge rst) begin
        if (rst)
            write_valid <= 1'b0;
        else if (sram_lost)
            write_valid <= 1'b0;
        else if (write_free)
            write_valid <= take_own | take_cap | take_queue;
    end

    always @(posedge clk)
        if (write_free)
            write_data <= merged;

    wire       flush_sent = (take_own & own_flush) | (take_cap & cap_flush);
    wire       open_sent  = (take_cap | take_drop) & store_open;

    always @(posedge clk)
        if (flush_sent)
            flush_number <= flush_number + 2'd1;

    // =======================================================================
    // Replies from sram
    // =======================================================================
    wire [3:0] reply_type = reply_data[`REPLY_TYPE];
    wire       is_status  = reply_valid && reply_type == `REPLY_STATUS;
    wire       is_done    = reply_valid && reply_type == `REPLY_FLUSH_DONE;
    wire       is_offer   = reply_valid && reply_type == `REPLY_OFFER;
    wire       is_word    = reply_valid && reply_type == `REPLY_WORD;

    // Replay words pass a stage to the store, so reply_ready does not wait
    // on the store's rp_ready. An Offer waits until the stage is empty,
    // because the store stops reading the previous stream when it sees one.
    wire       word_ready;
    wire       word_idle  = word_ready && !rp_valid;

    stream_stage #(.WIDTH(40)) replay_stage (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (is_word && !discard && !answering),
        .in_ready  (word_ready),
        .in_data   (reply_data[39:0]),
        .out_valid (rp_valid),
        .out_ready (rp_ready),
        .out_data  (rp_data)
    );

    assign reply_ready = !answering && (discard || (is_word ? word_ready : !is_offer || word_idle));

    wire       take_status = is_status && reply_ready && !discard;
    wire       done_match  = is_done && reply_data[1:0] == flush_number;

    // =======================================================================
    // State
    // =======================================================================
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            flush_owed    <= 1'b1;
            flush_waiting <= 1'b0;
            go_owed       <= 1'b0;
            go_number     <= 1'b0;
            replay_offer  <= 1'b0;
            pending_write <= {(PENDING_BITS + 1){1'b0}};
            pending_read  <= {(PENDING_BITS + 1){1'b0}};
            answering     <= 1'b0;
            status_valid    <= 1'b0;
            status_tag      <= 8'd0;
            status_recorded <= 1'b0;
        end else begin
            status_valid <= 1'b0;

            if (flush_sent) begin
                flush_owed    <= 1'b0;
                flush_waiting <= 1'b1;
            end else if (done_match && reply_ready) begin
                flush_waiting <= 1'b0;
            end

            if (replay_start && replay_offer) begin
                go_owed      <= 1'b1;
                go_number    <= replay_offer_number;
                replay_offer <= 1'b0;
            end else if (is_offer && reply_ready && !discard) begin
                replay_offer <= 1'b1;
            end
            if (take_own && own_go)
                go_owed <= 1'b0;

            if (open_sent)
                pending_write <= pending_write + 1'b1;

            if (take_status) begin
                status_valid    <= 1'b1;
                status_tag      <= reply_data[7:0];
                status_recorded <= reply_data[8];
                pending_read    <= pending_read + 1'b1;
            end else if (answering) begin
                if (pending_empty) begin
                    if (!sram_reset_seen)
                        answering <= 1'b0;
                end else begin
                    status_valid    <= 1'b1;
                    status_tag      <= pending_head;
                    status_recorded <= 1'b0;
                    pending_read    <= pending_read + 1'b1;
                end
            end

            if (sram_lost) begin
                answering     <= 1'b1;
                flush_waiting <= 1'b0;
                replay_offer  <= 1'b0;
                go_owed       <= 1'b0;
            end
        end
    end

    always @(posedge clk)
        if (is_offer && reply_ready && !discard)
            replay_offer_number <= reply_data[0];

    always @(posedge clk)
        if (open_sent)
            pending_tag[pending_write[PENDING_BITS-1:0]] <= cap_data[51:44];

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && cap_valid && fifo_ready && !answering && !store_room)
            $display("ERROR: capture_core store word waits for room at %0t", $time);
        if (!rst && held_valid && !queue_ready)
            $display("ERROR: capture_core report builder waits for the queue at %0t", $time);
        if (!rst && take_status && (pending_empty || pending_head != reply_data[7:0]))
            $display("%t capture_core: status for tag %0d without its open", $time, reply_data[7:0]);
    end
`endif

endmodule
