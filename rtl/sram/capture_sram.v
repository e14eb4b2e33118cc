// ---------------------------------------------------------------------------
// capture_sram.v : SRAM slot table, messages, readout and replay
// ---------------------------------------------------------------------------
`include "prach_defs.vh"

module capture_sram #(
    parameter READ_EDGE = 1
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         message_valid,
    output wire         message_ready,
    input  wire [55:0]  message_data,

    output wire         reply_valid,
    input  wire         reply_ready,
    output wire [43:0]  reply_data,

    output wire         readout_valid,
    input  wire         readout_ready,
    output wire [35:0]  readout_data,
    input  wire [9:0]   readout_free,
    input  wire         readout_clearing,

    input  wire         command_valid,
    input  wire [38:0]  command_data,
    input  wire         record_enable,
    output wire [23:0]  capture_status,
    output wire [31:0]  slots_kept,

    output wire         sram_clk,
    output wire [19:0]  sram_addr,
    inout  wire [35:0]  sram_dq,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_oe_n,
    output wire         sram_adv_n,
    output wire [3:0]   sram_bw_n,
    output wire         sram_zz
);

    localparam [2:0] RESULT_ACCEPTED = 3'd1,
                     RESULT_NOT_KEPT = 3'd2,
                     RESULT_BUSY     = 3'd3,
                     RESULT_RANGE    = 3'd4;

    // =======================================================================
    // Slot table
    // =======================================================================
    reg  [31:0] free_vector;
    reg  [31:0] recording_vector;
    reg  [31:0] kept_vector;
    reg  [7:0]  slot_tag       [0:31];
    reg  [31:0] slot_processed;
    reg  [29:0] slot_header    [0:31];

    // lowest set bit, searched by bytes so the encoder stays shallow
    function [4:0] lowest;
        input [31:0] vector;
        reg   [1:0]  group;
        reg   [7:0]  part;
        integer      n;
        begin
            group = vector[7:0] != 8'd0 ? 2'd0 : vector[15:8] != 8'd0 ? 2'd1 :
                    vector[23:16] != 8'd0 ? 2'd2 : 2'd3;
            part  = vector[8 * group +: 8];
            lowest = {group, 3'd7};
            for (n = 7; n >= 0; n = n - 1)
                if (part[n])
                    lowest = {group, n[2:0]};
        end
    endfunction

    // index of a vector with at most one bit set
    function [4:0] one_hot_index;
        input [31:0] vector;
        integer      n;
        begin
            one_hot_index = 5'd0;
            for (n = 0; n < 32; n = n + 1)
                if (vector[n])
                    one_hot_index = one_hot_index | n[4:0];
        end
    endfunction

    // Searches over the table are registered. They lag the table by one
    // cycle, so the pipeline stands still for one cycle after every change
    // of the table (table_stale) and no word executes on a stale search.
    reg  [4:0]  free_slot;
    reg         any_free;
    reg         two_free;
    reg         table_stale;
    wire        table_changed;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            free_slot   <= 5'd0;
            any_free    <= 1'b1;
            two_free    <= 1'b1;
            table_stale <= 1'b0;
        end else begin
            free_slot   <= lowest(free_vector);
            any_free    <= free_vector != 32'd0;
            two_free    <= (free_vector & (free_vector - 32'd1)) != 32'd0;
            table_stale <= table_changed;
        end
    end

    // free slot count for the status, two cycles behind the table
    reg  [3:0]  free_part [0:3];
    reg  [3:0]  part_sum  [0:3];
    reg  [5:0]  free_count;
    integer     part_index;
    integer     bit_index;

    integer     sum_index;

    always @(*)
        for (sum_index = 0; sum_index < 4; sum_index = sum_index + 1) begin
            part_sum[sum_index] = 4'd0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                part_sum[sum_index] = part_sum[sum_index] + {3'd0, free_vector[8 * sum_index + bit_index]};
        end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (part_index = 0; part_index < 4; part_index = part_index + 1)
                free_part[part_index] <= 4'd8;
            free_count <= 6'd32;
        end else begin
            for (part_index = 0; part_index < 4; part_index = part_index + 1)
                free_part[part_index] <= part_sum[part_index];
            free_count <= {2'd0, free_part[0]} + {2'd0, free_part[1]} + {2'd0, free_part[2]} + {2'd0, free_part[3]};
        end
    end

    // =======================================================================
    // Message pipeline
    // =======================================================================
    wire advance;

    assign message_ready = advance;

    // -----------------------------------------------------------------------
    // Stage A : popped word
    // -----------------------------------------------------------------------
    reg         a_valid;
    reg  [55:0] a_word;

    always @(posedge clk or posedge rst) begin
        if (rst)
            a_valid <= 1'b0;
        else if (advance)
            a_valid <= message_valid;
    end

    always @(posedge clk)
        if (advance)
            a_word <= message_data;

    wire [3:0]  a_type  = a_word[`CAP_TYPE];
    wire [7:0]  a_tag   = a_word[51:44];
    wire [11:0] a_index = a_word[43:32];
    wire [3:0]  a_root  = a_word[43:40];
    wire [7:0]  a_n     = a_word[39:32];

    // -----------------------------------------------------------------------
    // Stage M : word offset and tag match, registered
    // -----------------------------------------------------------------------
    reg         m_valid;
    reg  [3:0]  m_type;
    reg  [7:0]  m_tag;
    reg  [31:0] m_payload;
    reg         m_spare;
    reg         m_first;
    reg  [14:0] m_offset;
    reg         m_in_range;
    reg  [31:0] m_match;

    reg  [15:0] a_offset;
    reg         a_in_range;

    always @(*) begin
        case (a_type)
            `CAP_BIN: begin
                a_offset   = {a_tag, 7'd0} + {5'd0, a_tag, 3'd0} + {7'd0, a_tag, 1'b0} +
                             {8'd0, a_tag} + {8'd0, a_index[7:0]} + 16'd1;
                a_in_range = a_tag < 8'd192 && a_index[7:0] < 8'd139;
            end
            `CAP_PROFILE: begin
                a_offset   = {1'b0, `SLOT_PROFILES} + {5'd0, a_root, 7'd0} + {6'd0, a_root, 6'd0} + {8'd0, a_n};
                a_in_range = a_root < 4'd8 && a_n < 8'd192;
            end
            default: begin
                a_offset   = {1'b0, `SLOT_REPORT} + {4'd0, a_index};
                a_in_range = a_index < 12'd268;
            end
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            m_valid <= 1'b0;
        else if (advance)
            m_valid <= a_valid;
    end

    always @(posedge clk) begin
        if (advance) begin
            m_type     <= a_type;
            m_tag      <= a_tag;
            m_payload  <= a_word[31:0];
            m_spare    <= a_word[43];
            m_first    <= a_word[42];
            m_offset   <= a_offset[14:0];
            m_in_range <= a_in_range;
        end
    end

    // -----------------------------------------------------------------------
    // Stage B : hit search
    // -----------------------------------------------------------------------
    reg         b_valid;
    reg  [3:0]  b_type;
    reg  [7:0]  b_tag;
    reg  [31:0] b_payload;
    reg         b_spare;
    reg         b_first;
    reg  [14:0] b_offset;
    reg         b_in_range;
    reg  [31:0] b_match;

    always @(posedge clk or posedge rst) begin
        if (rst)
            b_valid <= 1'b0;
        else if (advance)
            b_valid <= m_valid;
    end

    always @(posedge clk) begin
        if (advance) begin
            b_type     <= m_type;
            b_tag      <= m_tag;
            b_payload  <= m_payload;
            b_spare    <= m_spare;
            b_first    <= m_first;
            b_offset   <= m_offset;
            b_in_range <= m_in_range;
        end
    end

    // An Open that takes a slot writes its tag at the edge where the words
    // behind it register their matches against the old tag. The slot's bit
    // of those matches is taken from the Open's tag instead, or a word of
    // the slot's previous tag would match two recording slots.
    wire        allocate;
    wire [4:0]  open_slot;
    wire [31:0] open_bypass = allocate ? 32'd1 << open_slot : 32'd0;
    wire        a_open_tag  = a_tag == b_tag;
    wire        m_open_tag  = m_tag == b_tag;

    genvar s;
    generate
        for (s = 0; s < 32; s = s + 1) begin : tag_match
            always @(posedge clk)
                if (advance) begin
                    m_match[s] <= open_bypass[s] ? a_open_tag : slot_tag[s] == a_tag;
                    b_match[s] <= open_bypass[s] ? m_open_tag : m_match[s];
                end
        end
    endgenerate

    // The hit search runs on both candidates and advance picks one at the
    // end, to keep the stall off the front of the priority encoder.
    reg  [31:0] hit_vector;
    reg         hit;
    reg  [4:0]  hit_slot;

    wire [31:0] m_hits = m_match & recording_vector;
    wire [31:0] b_hits = b_match & recording_vector;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hit_vector <= 32'd0;
            hit        <= 1'b0;
            hit_slot   <= 5'd0;
        end else begin
            hit_vector <= advance ? m_hits : b_hits;
            hit        <= advance ? m_hits != 32'd0 : b_hits != 32'd0;
            hit_slot   <= advance ? one_hot_index(m_hits) : one_hot_index(b_hits);
        end
    end

    // -----------------------------------------------------------------------
    // Stage C : execute
    // -----------------------------------------------------------------------
    // The hit is searched again against the recording slots every cycle, so
    // a slot freed while the word waited in stage B is never written.
    reg         fill_valid;
    reg  [4:0]  fill_slot;
    reg         pending_valid;
    reg         pending_lost;
    reg  [4:0]  pending_slot;

    // Spare bins go to the pending slot, which the next Open then records
    // into. A run that was not seen from its first Bin, or that found no
    // free slot, leaves the pending slot incomplete and the Open unrecorded.
    // An Open flagged mixed (bit 43) did not take the buffer that the
    // pending slot follows, so it is not recorded and leaves that slot.
    wire        open_mixed = b_spare;
    wire        record     = record_enable && two_free && !pending_lost && !open_mixed;
    assign open_slot = pending_valid ? pending_slot : free_slot;

    wire        is_open    = b_valid && b_type == `CAP_OPEN;
    wire        is_bin     = b_valid && b_type == `CAP_BIN;
    wire        is_spare   = is_bin && b_spare;
    wire        is_fill    = is_bin && !b_spare;
    wire        is_store   = b_valid && (b_type == `CAP_PROFILE || b_type == `CAP_REPORT);
    wire        is_decide  = b_valid && b_type == `CAP_DECIDE;
    wire        is_flush   = b_valid && b_type == `CAP_FLUSH;
    wire        is_go      = b_valid && b_type == `CAP_REPLAY_GO;

    // An Open or Flush waits while a control reply is held, even in the
    // cycle that reply leaves, so the stall does not depend on reply_ready.
    reg         control_valid;
    wire        control_taken;
    reg         command_pending;
    reg         command_check;
    wire        needs_control = is_open | is_flush;
    wire        stall         = command_pending | command_check | table_stale | (needs_control & control_valid);

    assign advance = ~stall;

    wire        open_now   = is_open & advance;
    assign allocate = open_now & record;
    wire        decide_now = is_decide & advance & hit;
    wire        flush_now  = is_flush & advance;
    wire        spare_now  = is_spare & advance;

    wire        spare_ok   = b_first ? any_free : pending_valid;
    wire [4:0]  spare_slot = b_first ? free_slot : pending_slot;

    reg         write_valid;
    reg  [19:0] write_address;
    reg  [35:0] write_data;

    wire [29:0] hit_header = slot_header[hit_slot];

    // every write that can be registered at the next edge, without the tag
    // match and the stall, so the read grant sees it early
    wire        write_soon = (is_fill & fill_valid) | (is_spare & spare_ok) | is_store | is_decide;
    wire        processed  = b_payload[1];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_valid   <= 1'b0;
            write_address <= 20'd0;
            write_data    <= 36'd0;
        end else begin
            write_valid <= advance & ((is_fill & fill_valid & b_in_range) | (is_spare & spare_ok & b_in_range) |
                                      (is_store & hit & b_in_range) | (is_decide & hit));
            if (is_bin)
                write_address <= {b_spare ? spare_slot : fill_slot, b_offset};
            else if (is_decide)
                write_address <= {hit_slot, 15'd0};
            else
                write_address <= {hit_slot, b_offset};
            if (is_decide)
                write_data <= {b_payload[11:8], ~processed, processed, hit_header};
            else
                write_data <= {4'd0, b_payload};
        end
    end

    always @(posedge clk)
        if (allocate)
            slot_header[open_slot] <= b_payload[29:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fill_valid <= 1'b0;
            fill_slot  <= 5'd0;
        end else if (open_now) begin
            fill_valid <= record;
            fill_slot  <= open_slot;
        end else if (flush_now || (decide_now && hit_slot == fill_slot)) begin
            fill_valid <= 1'b0;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pending_valid <= 1'b0;
            pending_lost  <= 1'b0;
            pending_slot  <= 5'd0;
        end else if ((open_now && !open_mixed) || flush_now) begin
            pending_valid <= 1'b0;
            pending_lost  <= 1'b0;
        end else if (spare_now) begin
            if (b_first) begin
                pending_valid <= any_free;
                pending_lost  <= !any_free;
                pending_slot  <= free_slot;
            end else if (!pending_valid) begin
                pending_lost  <= 1'b1;
            end
        end
    end

    // =======================================================================
    // Host commands
    // =======================================================================
    reg  [38:0] command;
    reg  [2:0]  result;
    reg  [7:0]  completed;

    wire [2:0]  command_code   = command[2:0];
    wire [4:0]  command_slot   = command[7:3];
    wire [14:0] command_offset = command[22:8];
    wire [15:0] command_count  = command[38:23];
    wire [16:0] command_end    = {2'd0, command_offset} + {1'b0, command_count};

    wire        readout_busy;
    wire [4:0]  readout_slot;
    wire        replay_active;
    wire [4:0]  replay_slot;

    // A command is checked in two cycles. The slot and range tests are
    // registered in the first, and the verdict acts in the second. Only a
    // command can start a readout or replay, and commands come microseconds
    // apart, so the busy flags cannot rise between the two cycles.
    reg         check_kept;
    reg         check_processed;
    reg         check_in_use;
    reg         check_range;
    reg         check_readout_busy;
    reg         check_replay_active;
    reg         check_readout;
    reg         check_replay;
    reg         check_release;
    reg  [31:0] check_slot_bit;

    always @(posedge clk) begin
        check_kept          <= kept_vector[command_slot];
        check_processed     <= slot_processed[command_slot];
        check_in_use        <= (readout_busy && readout_slot == command_slot) ||
                               (replay_active && replay_slot == command_slot);
        check_range         <= command_count == 16'd0 || command_end > 17'd32768;
        check_readout_busy  <= readout_busy;
        check_replay_active <= replay_active;
        check_readout       <= command_code == `CAPTURE_READOUT;
        check_replay        <= command_code == `CAPTURE_REPLAY;
        check_release       <= command_code == `CAPTURE_RELEASE;
        check_slot_bit      <= 32'd1 << command_slot;
    end

    reg  [2:0]  verdict;

    always @(*) begin
        case (command_code)
            `CAPTURE_ARM:
                verdict = RESULT_ACCEPTED;
            `CAPTURE_READOUT:
                verdict = !check_kept ? RESULT_NOT_KEPT :
                          check_readout_busy ? RESULT_BUSY :
                          check_range ? RESULT_RANGE : RESULT_ACCEPTED;
            `CAPTURE_REPLAY:
                verdict = !check_kept ? RESULT_NOT_KEPT :
                          check_replay_active ? RESULT_BUSY :
                          !check_processed ? RESULT_RANGE : RESULT_ACCEPTED;
            `CAPTURE_RELEASE:
                verdict = !check_kept ? RESULT_NOT_KEPT :
                          check_in_use ? RESULT_BUSY : RESULT_ACCEPTED;
            default:
                verdict = 3'd0;
        endcase
    end

    wire start_readout = command_check && check_readout && check_kept && !check_readout_busy && !check_range;
    wire start_replay  = command_check && check_replay && check_kept && !check_replay_active && check_processed;
    wire release_slot  = command_check && check_release && check_kept && !check_in_use;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            command_pending <= 1'b0;
            command_check   <= 1'b0;
            command         <= 39'd0;
            result          <= 3'd0;
            completed       <= 8'd0;
        end else begin
            command_pending <= command_valid;
            command_check   <= command_pending;
            if (command_valid)
                command <= command_data;
            if (command_check && verdict != 3'd0) begin
                result    <= verdict;
                completed <= completed + 8'd1;
            end
        end
    end

    // =======================================================================
    // Slot state updates
    // =======================================================================
    // Commands execute while the pipeline stands still, so no update of a
    // message meets an update of a command. A Decide clears its slot through
    // the one-hot hit vector, which never has two bits set.
    wire [31:0] open_bit     = allocate ? 32'd1 << open_slot : 32'd0;
    wire [31:0] decide_bit   = decide_now ? hit_vector : 32'd0;
    wire [31:0] release_bit  = release_slot ? check_slot_bit : 32'd0;
    wire [31:0] flush_bits   = flush_now ? recording_vector : 32'd0;
    wire [31:0] kept_bit     = b_payload[0] ? decide_bit : 32'd0;
    wire [31:0] freed_bits   = (b_payload[0] ? 32'd0 : decide_bit) | release_bit | flush_bits;

    assign table_changed = allocate | decide_now | flush_now | release_slot;

    integer slot_index;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            free_vector      <= {32{1'b1}};
            recording_vector <= 32'd0;
            kept_vector      <= 32'd0;
            slot_processed   <= 32'd0;
            for (slot_index = 0; slot_index < 32; slot_index = slot_index + 1)
                slot_tag[slot_index] <= 8'd0;
        end else begin
            free_vector      <= (free_vector & ~open_bit) | freed_bits;
            recording_vector <= recording_vector & ~decide_bit & ~flush_bits | open_bit;
            kept_vector      <= (kept_vector & ~release_bit) | kept_bit;
            slot_processed   <= (slot_processed & ~decide_bit) | (processed ? decide_bit : 32'd0);
            if (allocate)
                slot_tag[open_slot] <= b_tag;
        end
    end

    // =======================================================================
    // Readout and replay
    // =======================================================================
    wire        readout_request;
    wire [19:0] readout_address;
    wire        readout_grant;
    wire        readout_return;
    wire        readout_cancel;
    wire        replay_request;
    wire [19:0] replay_address;
    wire        replay_grant;
    wire        replay_return;
    wire        replay_cancel;
    wire [35:0] read_data;

    capture_readout readout (
        .clk          (clk),
        .rst          (rst),
        .start        (start_readout),
        .start_slot   (command_slot),
        .start_offset (command_offset),
        .start_count  (command_count),
        .halt         (readout_clearing),
        .busy         (readout_busy),
        .slot         (readout_slot),
        .read_request (readout_request),
        .read_address (readout_address),
        .read_grant   (readout_grant),
        .read_return  (readout_return),
        .read_data    (read_data),
        .read_cancel  (readout_cancel),
        .fifo_valid   (readout_valid),
        .fifo_ready   (readout_ready),
        .fifo_data    (readout_data),
        .fifo_free    (readout_free)
    );

    wire        offer_number;
    wire        offer_due;
    wire        offer_taken;
    wire        word_valid;
    wire        word_taken;
    wire [39:0] word_data;

    capture_replay #(
        .READ_EDGE (READ_EDGE)
    ) replay (
        .clk          (clk),
        .rst          (rst),
        .offer        (start_replay),
        .offer_slot   (command_slot),
        .number       (offer_number),
        .offer_due    (offer_due),
        .offer_taken  (offer_taken),
        .go           (is_go & advance),
        .go_number    (b_payload[0]),
        .abandon      (flush_now),
        .active       (replay_active),
        .slot         (replay_slot),
        .read_request (replay_request),
        .read_address (replay_address),
        .read_grant   (replay_grant),
        .read_return  (replay_return),
        .read_data    (read_data),
        .read_cancel  (replay_cancel),
        .word_valid   (word_valid),
        .word_taken   (word_taken),
        .word_data    (word_data)
    );

    // =======================================================================
    // Replies to the core
    // =======================================================================
    // Status, flush done and offer words go ahead of queued replay words.
    reg  [43:0] control_data;

    assign control_taken = control_valid & reply_ready;
    assign offer_taken   = offer_due & ~control_valid & ~(needs_control & advance);
    assign word_taken    = word_valid & ~control_valid & reply_ready;

    assign reply_valid = control_valid | word_valid;
    assign reply_data  = control_valid ? control_data : {`REPLY_WORD, word_data};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            control_valid <= 1'b0;
            control_data  <= 44'd0;
        end else if (open_now) begin
            control_valid <= 1'b1;
            control_data  <= {`REPLY_STATUS, 31'd0, record, b_tag};
        end else if (flush_now) begin
            control_valid <= 1'b1;
            control_data  <= {`REPLY_FLUSH_DONE, 38'd0, b_payload[1:0]};
        end else if (offer_taken) begin
            control_valid <= 1'b1;
            control_data  <= {`REPLY_OFFER, 39'd0, offer_number};
        end else if (control_taken) begin
            control_valid <= 1'b0;
        end
    end

    // =======================================================================
    // SRAM access
    // =======================================================================
    wire        access_valid;
    wire        access_write;
    wire [19:0] access_address;
    wire [3:0]  access_bytes;
    wire [35:0] access_data;
    wire        read_valid;

    capture_bus #(
        .READ_EDGE (READ_EDGE)
    ) bus (
        .clk             (clk),
        .rst             (rst),
        .write_valid     (write_valid),
        .write_soon      (write_soon),
        .write_address   (write_address),
        .write_data      (write_data),
        .readout_request (readout_request),
        .readout_address (readout_address),
        .readout_grant   (readout_grant),
        .readout_cancel  (readout_cancel),
        .readout_return  (readout_return),
        .replay_request  (replay_request),
        .replay_address  (replay_address),
        .replay_grant    (replay_grant),
        .replay_cancel   (replay_cancel),
        .replay_return   (replay_return),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_bytes    (access_bytes),
        .access_data     (access_data),
        .read_valid      (read_valid)
    );

    capture_pins #(
        .READ_EDGE (READ_EDGE)
    ) pins (
        .clk            (clk),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_bytes   (access_bytes),
        .access_data    (access_data),
        .read_valid     (read_valid),
        .read_data      (read_data),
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

    // =======================================================================
    // Status
    // =======================================================================
    // Bit 8, the trigger armed, belongs to the core and is left 0 here.
    assign capture_status = {completed, 1'b0, result, 1'b0, replay_active, readout_busy, 1'b0,
                             2'd0, free_count};
    assign slots_kept     = kept_vector;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && b_valid && !table_stale && (hit_vector & (hit_vector - 32'd1)) != 32'd0)
            $display("ERROR: capture_sram tag %0d matches two recording slots at %0t", b_tag, $time);
`endif

endmodule
