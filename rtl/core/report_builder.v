// ---------------------------------------------------------------------------
// report_builder.v : detection and drop reports in occasion order
// ---------------------------------------------------------------------------
`include "prach_defs.vh"

module report_builder #(
    parameter QUEUE_BITS  = 3,
    parameter WAIT_STATUS = 1
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire                   occ_begin,
    input  wire [7:0]             occ_tag,
    input  wire [15:0]            occ_seq,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`CFG_WIDTH-1:0]  occ_cfg,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0]            occ_time,
    input  wire                   occ_replay,

    input  wire [1:0]             res_valid,
    output wire [1:0]             res_ready,
    input  wire [1:0]             res_last,
    input  wire [223:0]           res_data,

    input  wire                   drop_valid,
    output wire                   drop_ready,
    input  wire [7:0]             drop_tag,
    input  wire [15:0]            drop_seq,
    input  wire [7:0]             drop_reason,
    input  wire [15:0]            drop_time,
    input  wire [13:0]            drop_hdr,
    input  wire                   drop_replay,

    input  wire                   status_valid,
    input  wire [7:0]             status_tag,
    input  wire                   status_recorded,
    input  wire                   lost_valid,
    input  wire [7:0]             lost_tag,
    input  wire [9:0]             queue_room,

    output reg                    msg_valid,
    input  wire                   msg_ready,
    output reg  [55:0]            msg_data,

    input  wire [2:0]             capture_mode,
    input  wire                   capture_enable,
    input  wire                   capture_continuous,
    input  wire [15:0]            capture_arg,
    input  wire                   capture_arm,
    output reg                    trigger_armed,

    output reg                    tx_valid,
    input  wire                   tx_ready,
    output reg  [8:0]             tx_data,

    output reg  [31:0]            cnt_occasions,
    output reg  [31:0]            cnt_drops
);

    localparam DEPTH = 1 << QUEUE_BITS;

    localparam [3:0] MSG_REPORT_WORD = 4'd3,
                     MSG_DECIDE      = 4'd4;

    localparam [2:0] TRIGGER_ALWAYS   = 3'd0,
                     TRIGGER_ENTRY    = 3'd1,
                     TRIGGER_PREAMBLE = 3'd2,
                     TRIGGER_DROP     = 3'd3,
                     TRIGGER_OCCASION = 3'd4;

    localparam [2:0] COLLECT_RECORDS = 3'd0,
                     COLLECT_PRODUCT = 3'd1,
                     COLLECT_LIMIT   = 3'd2,
                     COLLECT_PASS    = 3'd3,
                     COLLECT_DONE    = 3'd4;

    localparam [2:0] IDLE   = 3'd0,
                     SELECT = 3'd1,
                     HEADER = 3'd2,
                     BODY   = 3'd3,
                     DECIDE = 3'd4;

    localparam [3:0] FETCH_IDLE   = 4'd0,
                     FETCH_LIST   = 4'd1,
                     FETCH_FIRST  = 4'd2,
                     FETCH_SECOND = 4'd3,
                     FETCH_JOIN   = 4'd4,
                     FETCH_WIDTH  = 4'd5,
                     FETCH_COARSE = 4'd6,
                     FETCH_FINE   = 4'd7,
                     FETCH_HELD   = 4'd8;

    // -----------------------------------------------------------------------
    // Occasion queue
    // -----------------------------------------------------------------------
    // {replay, tag, seq, format, scs, S, R, roots, deadline}, read at the
    // emit pointer, and the root count and K, read at the collect pointer.
    reg [58:0]         queue        [0:DEPTH-1];
    reg [3:0]          root_queue   [0:DEPTH-1];
    reg [15:0]         xroot_queue  [0:DEPTH-1];
    reg [QUEUE_BITS:0] write_ptr;
    reg [QUEUE_BITS:0] collect_ptr;
    reg [QUEUE_BITS:0] emit_ptr;

    wire [3:0]  occ_roots    = occ_cfg[27] ? 4'd8 : occ_cfg[`CFG_NROOTS];
    wire [15:0] occ_deadline = occ_time + (occ_cfg[`CFG_SCS] ? 16'd500 : 16'd1000);

    always @(posedge clk) begin
        if (occ_begin) begin
            queue[write_ptr[QUEUE_BITS-1:0]]       <= {occ_replay, occ_tag, occ_seq, occ_cfg[`CFG_FORMAT],
                                                       occ_cfg[`CFG_SCS], occ_cfg[`CFG_S], occ_cfg[`CFG_R],
                                                       occ_roots, occ_deadline};
            root_queue[write_ptr[QUEUE_BITS-1:0]]  <= occ_roots;
            xroot_queue[write_ptr[QUEUE_BITS-1:0]] <= occ_cfg[`CFG_XROOT];
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            write_ptr <= {(QUEUE_BITS + 1){1'b0}};
        else if (occ_begin)
            write_ptr <= write_ptr + 1'b1;
    end

    wire [58:0] head       = queue[emit_ptr[QUEUE_BITS-1:0]];
    wire        head_replay = head[58];
    wire [7:0]  head_tag   = head[57:50];
    wire [3:0]  want_roots = root_queue[collect_ptr[QUEUE_BITS-1:0]];
    wire [15:0] ratio      = xroot_queue[collect_ptr[QUEUE_BITS-1:0]];

    // -----------------------------------------------------------------------
    // Entry memory
    // -----------------------------------------------------------------------
    // Two halves of 128 entries, one per occasion in flight, two words an
    // entry: {second peak, index, delay, TA[9:0], power[46:36]} and
    // power[35:0]. Profile values stay below 2^41 and the TA below 2^10,
    // so nothing is lost. The records are written into the collecting half.
    // One read port serves both the cross-root pass of the collecting half
    // and the entry fetch of the reported half, with the fetch first, so the
    // block keeps its 36-bit pseudo dual-port form. A read never meets a
    // write of its own half, so no collision logic is built.
    (* no_rw_check *)
    reg [35:0] entries [0:511];
    reg [35:0] entry_out;

    wire        entry_write;
    wire [8:0]  write_address;
    wire [35:0] write_data;
    wire        entry_read;
    wire [8:0]  read_address;

    always @(posedge clk) begin
        if (entry_write)
            entries[write_address] <= write_data;
        if (entry_read)
            entry_out <= entries[read_address];
    end

    // Root thresholds, kept entries of each half in order, and Status
    (* ram_style = "distributed" *)
    reg [31:0] thresholds  [0:15];
    (* ram_style = "distributed" *)
    reg [6:0]  kept_list   [0:255];
    (* ram_style = "distributed" *)
    reg        recorded_of [0:255];
    (* ram_style = "distributed" *)
    reg        lost_of     [0:255];

    // -----------------------------------------------------------------------
    // Result collection
    // -----------------------------------------------------------------------
    // A record is taken into a holding register and written from there, an
    // entry in two cycles and a threshold in one. res_ready comes from a
    // register, and open follows the pointers one cycle late, which only
    // delays a take.
    reg  [2:0]   collect;
    reg          unit;
    reg          open;
    reg          taking;
    reg          held;
    reg          word_two;
    reg  [111:0] holding;
    reg          holding_last;
    reg  [3:0]   root_count;
    reg  [7:0]   entry_count;
    reg  [46:0]  root_peak;
    reg  [7:0]   root_first;
    reg  [46:0]  top_power;
    reg  [46:0]  next_power;
    reg  [7:0]   top_first;
    reg  [7:0]   top_end;
    reg  [7:0]   half_count [0:1];

    wire [QUEUE_BITS:0] ahead = collect_ptr - emit_ptr;

    wire         half       = collect_ptr[0];
    wire         gathering  = collect == COLLECT_RECORDS;
    wire         take       = taking && res_valid[unit];
    wire         root_end   = held && holding_last;
    wire         entry_end  = held && !holding_last && word_two;
    wire         finish     = root_end || entry_end;
    wire         room       = !entry_count[7];
    wire [46:0]  power      = holding[110:64];
    wire [3:0]   roots_in   = root_count + {3'd0, root_end};
    wire [35:0]  first_word = {holding[63], holding[61:56], holding[55:48], holding[41:32],
                               power[46:36]};

    assign res_ready = {taking && unit, taking && !unit};

    always @(posedge clk) begin
        if (take) begin
            holding      <= unit ? res_data[223:112] : res_data[111:0];
            holding_last <= res_last[unit];
        end
        if (root_end)
            thresholds[{half, root_count[2:0]}] <= holding[31:0];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            open     <= 1'b0;
            taking   <= 1'b0;
            held     <= 1'b0;
            word_two <= 1'b0;
        end else begin
            open     <= gathering && collect_ptr != write_ptr && ahead < 2;
            taking   <= gathering && open && !take && (!held || finish) && roots_in != want_roots;
            held     <= take || (held && !finish);
            word_two <= held && !holding_last && !word_two;
        end
    end

    // The root maximum settles at least two cycles before its threshold
    // record is held, so both comparisons are registered.
    reg above_top;
    reg above_next;

    always @(posedge clk) begin
        above_top  <= root_peak > top_power;
        above_next <= root_peak > next_power;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            unit        <= 1'b0;
            root_count  <= 4'd0;
            entry_count <= 8'd0;
            root_peak   <= 47'd0;
            root_first  <= 8'd0;
            top_power   <= 47'd0;
            next_power  <= 47'd0;
            top_first   <= 8'd0;
            top_end     <= 8'd0;
        end else if (collect == COLLECT_DONE) begin
            root_count  <= 4'd0;
            entry_count <= 8'd0;
            root_first  <= 8'd0;
            top_power   <= 47'd0;
            next_power  <= 47'd0;
            top_first   <= 8'd0;
            top_end     <= 8'd0;
        end else if (root_end) begin
            root_count <= root_count + 4'd1;
            unit       <= !unit;
            root_peak  <= 47'd0;
            root_first <= entry_count;

            // strongest and second strongest root
            if (above_top) begin
                top_power  <= root_peak;
                next_power <= top_power;
                top_first  <= root_first;
                top_end    <= entry_count;
            end else if (above_next) begin
                next_power <= root_peak;
            end
        end else if (entry_end && room) begin
            entry_count <= entry_count + 8'd1;
            if (power > root_peak)
                root_peak <= power;
        end
    end

    // -----------------------------------------------------------------------
    // Cross-root limits
    // -----------------------------------------------------------------------
    // K times the strongest and the second strongest root maximum, by shift
    // and add from the top bit of K. Entries of every root but the strongest
    // are held against K M1. The second root counts for the strongest only
    // when it stays itself, M2 * 2^16 >= K M1.
    reg  [3:0]  step;
    reg  [15:0] multiplier;
    reg  [62:0] top_product;
    reg  [62:0] next_product;
    reg  [62:0] limit_other;
    reg  [62:0] limit_strong;
    reg         second_counts;

    always @(posedge clk) begin
        if (collect == COLLECT_RECORDS) begin
            multiplier   <= ratio;
            top_product  <= 63'd0;
            next_product <= 63'd0;
        end else if (collect == COLLECT_PRODUCT) begin
            multiplier   <= {multiplier[14:0], 1'b0};
            top_product  <= {top_product[61:0], 1'b0} + (multiplier[15] ? {16'd0, top_power} : 63'd0);
            next_product <= {next_product[61:0], 1'b0} + (multiplier[15] ? {16'd0, next_power} : 63'd0);
        end
        if (collect == COLLECT_LIMIT) begin
            limit_other   <= top_product;
            limit_strong  <= next_product;
            second_counts <= {next_power, 16'd0} >= top_product;
        end
    end

    // -----------------------------------------------------------------------
    // Cross-root pass
    // -----------------------------------------------------------------------
    // Each entry is read as two words, checked against the limit of its
    // root, and listed when it stays and fewer than 128 are listed.
    reg  [8:0]  issue;
    reg         read_valid;
    reg  [8:0]  read_tag;
    reg  [10:0] held_power;
    reg  [5:0]  held_index;
    reg         check_valid;
    reg  [62:0] check_power;
    reg  [62:0] check_limit;
    reg  [6:0]  check_entry;
    reg  [5:0]  check_index;
    reg         list_valid;
    reg  [6:0]  list_entry;
    reg  [5:0]  list_index;
    reg  [7:0]  kept;
    reg  [127:0] present_mask;

    wire        fetching;
    wire [8:0]  fetch_address;
    wire        issuing  = collect == COLLECT_PASS && issue != {entry_count, 1'b0} && !fetching;
    wire        draining = read_valid | check_valid | list_valid;
    wire [7:0]  read_entry = {1'b0, read_tag[7:1]};
    wire        on_top   = read_entry >= top_first && read_entry < top_end;

    assign entry_write   = held && !holding_last && room;
    assign write_address = {half, entry_count[6:0], word_two};
    assign write_data    = word_two ? power[35:0] : first_word;
    assign entry_read    = fetching || issuing;
    assign read_address  = fetching ? fetch_address : {half, issue[7:0]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            collect     <= COLLECT_RECORDS;
            collect_ptr <= {(QUEUE_BITS + 1){1'b0}};
            step        <= 4'd0;
            issue       <= 9'd0;
            read_valid  <= 1'b0;
            check_valid <= 1'b0;
            list_valid  <= 1'b0;
            kept        <= 8'd0;
        end else begin
            read_valid  <= issuing;
            check_valid <= read_valid && read_tag[0];
            list_valid  <= check_valid && check_power >= check_limit;

            case (collect)
                COLLECT_RECORDS: if (open && root_count == want_roots && !held) begin
                    step    <= 4'd0;
                    collect <= COLLECT_PRODUCT;
                end

                COLLECT_PRODUCT: begin
                    step <= step + 4'd1;
                    if (step == 4'd15)
                        collect <= COLLECT_LIMIT;
                end

                COLLECT_LIMIT: begin
                    issue   <= 9'd0;
                    kept    <= 8'd0;
                    collect <= COLLECT_PASS;
                end

                COLLECT_PASS: begin
                    if (issuing)
                        issue <= issue + 9'd1;
                    else if (issue == {entry_count, 1'b0} && !draining)
                        collect <= COLLECT_DONE;
                    if (list_valid && !kept[7])
                        kept <= kept + 8'd1;
                end

                default: begin
                    collect_ptr <= collect_ptr + 1'b1;
                    collect     <= COLLECT_RECORDS;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        read_tag <= issue;
        if (read_valid && !read_tag[0]) begin
            held_power <= entry_out[10:0];
            held_index <= entry_out[34:29];
        end
        check_power <= {held_power, entry_out, 16'd0};
        check_limit <= !on_top ? limit_other : second_counts ? limit_strong : 63'd0;
        check_entry <= read_entry[6:0];
        check_index <= held_index;
        list_entry  <= check_entry;
        list_index  <= check_index;

        if (list_valid && !kept[7])
            kept_list[{half, kept[6:0]}] <= list_entry;

        if (collect == COLLECT_LIMIT)
            present_mask[half * 64 +: 64] <= 64'd0;
        else if (list_valid && !kept[7])
            present_mask[{half, list_index}] <= 1'b1;
        if (collect == COLLECT_DONE)
            half_count[half] <= kept;
    end

    // -----------------------------------------------------------------------
    // Status of each tag
    // -----------------------------------------------------------------------
    // Statuses arrive in tag order and fewer than 128 tags are outstanding,
    // so a tag has its Status once the last one is not behind it.
    reg        status_any;
    reg  [7:0] status_last;
    reg  [7:0] next_tag;

    wire [7:0] status_lead = status_last - next_tag;

    always @(posedge clk) begin
        if (status_valid)
            recorded_of[status_tag] <= status_recorded;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            status_any  <= 1'b0;
            status_last <= 8'd0;
        end else if (status_valid) begin
            status_any  <= 1'b1;
            status_last <= status_tag;
        end
    end

    // -----------------------------------------------------------------------
    // Lost capture messages of each tag
    // -----------------------------------------------------------------------
    // A tag is marked when a Bin or profile of it was dropped on the way to
    // sram, always before its report is chosen, and cleared once chosen.
    // The table is swept clear after a reset, long before the first open.
    reg        lost_clear_owed;
    reg  [7:0] lost_clear_tag;
    reg  [8:0] lost_sweep;

    wire       lost_write   = lost_valid | ~lost_sweep[8] | lost_clear_owed;
    wire [7:0] lost_address = lost_valid ? lost_tag : ~lost_sweep[8] ? lost_sweep[7:0] : lost_clear_tag;

    always @(posedge clk)
        if (lost_write)
            lost_of[lost_address] <= lost_valid;

    // -----------------------------------------------------------------------
    // Report selection
    // -----------------------------------------------------------------------
    // The tests on the next tag are registered. They lag the pointers by a
    // cycle, which only delays a report, except after a report, when the
    // tag and the emit pointer have just moved, so the first idle cycle
    // after a report chooses nothing.
    reg  [2:0]  state;
    reg         settle;
    reg         head_ready;
    reg         status_in;
    reg         recorded;
    reg         lost;
    reg         lost_report;
    reg         room_report;
    reg         drop;
    reg  [7:0]  report_tag;
    reg  [15:0] deadline;
    reg  [15:0] seq;
    reg  [7:0]  reason;
    reg  [3:0]  format;
    reg         scs;
    reg  [4:0]  streams;
    reg  [3:0]  repetitions;
    reg  [3:0]  roots;
    reg  [7:0]  count;
    reg  [7:0]  last_chunk;
    reg         replayed;
    reg         recorded_report;
    reg         preamble_hit;
    reg         captured;
    reg         send_words;
    reg         send_decide;
    reg         arm_seen;

    wire        drop_next  = drop_valid && drop_tag == next_tag;
    wire        drop_open  = drop_reason != `DROP_OVERRUN && drop_reason != `DROP_REPLAY && !drop_replay;
    wire        choosing   = state == IDLE && !settle;
    wire        head_go    = choosing && head_ready && (head_replay || status_in);
    wire        drop_go    = choosing && !head_ready && drop_next && (!drop_open || status_in);

    assign drop_ready = drop_go;

    wire [15:0] drop_deadline = drop_time + (drop_hdr[9] ? 16'd500 : 16'd1000);
    wire [7:0]  head_count    = half_count[emit_ptr[0]];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            head_ready   <= 1'b0;
            status_in    <= 1'b0;
            recorded     <= 1'b0;
            lost         <= 1'b0;
            preamble_hit <= 1'b0;
        end else begin
            head_ready   <= emit_ptr != collect_ptr && head_tag == next_tag;
            status_in    <= WAIT_STATUS == 0 || (status_any && !status_lead[7]);
            recorded     <= WAIT_STATUS != 0 && recorded_of[next_tag];
            lost         <= lost_of[next_tag];
            preamble_hit <= present_mask[{emit_ptr[0], capture_arg[5:0]}];
        end
    end

    // -----------------------------------------------------------------------
    // Trigger
    // -----------------------------------------------------------------------
    // Evaluated in the cycle after the choice, on the registered report. An
    // arm that arrives by then applies to this report.
    reg match;

    always @(*) begin
        case (capture_mode)
            TRIGGER_ALWAYS:   match = 1'b1;
            TRIGGER_ENTRY:    match = !drop && count != 8'd0;
            TRIGGER_PREAMBLE: match = !drop && preamble_hit;
            TRIGGER_DROP:     match = drop;
            TRIGGER_OCCASION: match = seq == capture_arg;
            default:          match = 1'b0;
        endcase
    end

    wire armed = trigger_armed || capture_arm != arm_seen;
    wire keep  = state == SELECT && recorded_report && !lost_report && (drop || room_report) &&
                 capture_enable && (capture_continuous || armed) && match;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            trigger_armed <= 1'b0;
            arm_seen      <= 1'b0;
        end else begin
            arm_seen      <= capture_arm;
            trigger_armed <= armed && !(keep && !capture_continuous);
        end
    end

    // -----------------------------------------------------------------------
    // Entry fetch
    // -----------------------------------------------------------------------
    // The next entry of the report is looked up in its list, its two words
    // are read and its power is put in float format while the byte stream
    // still sends the previous one.
    reg  [3:0]  fetch;
    reg  [7:0]  fetch_count;
    reg  [6:0]  fetch_entry;
    reg  [35:0] fetch_first;
    reg  [46:0] fetch_power;
    reg  [4:0]  fetch_shift;
    reg  [26:0] fetch_coarse;
    reg  [63:0] fetched;
    reg         fetched_ready;

    wire        taken;
    wire [46:0] coarse = fetch_power >> {fetch_shift[4:2], 2'b00};
    wire [26:0] fine   = fetch_coarse >> fetch_shift[1:0];

    assign fetching      = fetch == FETCH_FIRST || fetch == FETCH_SECOND;
    assign fetch_address = {emit_ptr[0], fetch_entry, fetch == FETCH_SECOND};

    // e = max(0, bit length - 24)
    reg [4:0] width;
    integer   b;

    always @(*) begin
        width = 5'd0;
        for (b = 0; b < 23; b = b + 1)
            if (fetch_power[24 + b])
                width = b[4:0] + 5'd1;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fetch         <= FETCH_IDLE;
            fetch_count   <= 8'd0;
            fetched_ready <= 1'b0;
        end else begin
            if (taken)
                fetched_ready <= 1'b0;
            case (fetch)
                FETCH_IDLE: if (head_go && head_count != 8'd0) begin
                    fetch_count <= 8'd0;
                    fetch       <= FETCH_LIST;
                end
                FETCH_LIST:   fetch <= FETCH_FIRST;
                FETCH_FIRST:  fetch <= FETCH_SECOND;
                FETCH_SECOND: fetch <= FETCH_JOIN;
                FETCH_JOIN:   fetch <= FETCH_WIDTH;
                FETCH_WIDTH:  fetch <= FETCH_COARSE;
                FETCH_COARSE: fetch <= FETCH_FINE;
                FETCH_FINE: begin
                    fetched_ready <= 1'b1;
                    fetch_count   <= fetch_count + 8'd1;
                    fetch         <= FETCH_HELD;
                end
                default: if (taken)
                    fetch <= fetch_count == count ? FETCH_IDLE : FETCH_LIST;
            endcase
        end
    end

    always @(posedge clk) begin
        if (fetch == FETCH_LIST)
            fetch_entry <= kept_list[{emit_ptr[0], fetch_count[6:0]}];
        if (fetch == FETCH_SECOND)
            fetch_first <= entry_out;
        if (fetch == FETCH_JOIN)
            fetch_power <= {fetch_first[10:0], entry_out};
        if (fetch == FETCH_WIDTH)
            fetch_shift <= width;
        if (fetch == FETCH_COARSE)
            fetch_coarse <= coarse[26:0];
        if (fetch == FETCH_FINE)
            fetched <= {fetch_first[35], 1'b0, fetch_first[34:29], fetch_first[28:21],
                        6'd0, fetch_first[20:11], 3'd0, fetch_shift, fine[23:0]};
    end

    // -----------------------------------------------------------------------
    // Byte stream
    // -----------------------------------------------------------------------
    // The header comes from registers, then 8 threshold words and the
    // entries are shifted out of a 64-bit register. Each payload word of a
    // recorded detection report is also sent as a Report word, and the
    // stream waits when the previous word has not yet been taken.
    reg  [4:0]  position;
    reg  [7:0]  chunk;
    reg  [3:0]  left;
    reg  [63:0] shifter;
    reg  [1:0]  byte_index;
    reg  [8:0]  word_index;
    reg  [23:0] word_bytes;
    reg  [2:0]  threshold_index;
    reg  [31:0] threshold;
    reg         chunk_last;
    reg         coming_threshold;
    reg         have_byte;
    reg         one_left;
    reg         position_last;

    // byte_index counts payload bytes and stays 0 over the two deadline
    // bytes, so a word completes exactly where it reads 3.
    wire        payload     = state == BODY || (state == HEADER && position >= 5'd2);
    wire        completing  = byte_index == 2'd3;
    wire        held_back   = send_words && completing && msg_valid;
    wire        offering    = state == HEADER || (state == BODY && have_byte);
    wire        stream_valid;
    wire        stream_ready;
    wire        handoff     = stream_valid && stream_ready;
    wire        header_done = state == HEADER && position_last;
    wire        final_byte  = state == BODY && one_left && chunk_last;
    wire [7:0]  next_chunk  = header_done ? 8'd0 : chunk + 8'd1;
    wire        next_ready  = coming_threshold || fetched_ready;
    wire        load        = next_ready && (header_done ? handoff :
                                             state == BODY && !chunk_last &&
                                             (!have_byte || (one_left && handoff)));

    assign taken = load && !coming_threshold;

    // The next threshold word is read ahead, at least four cycles before
    // it is loaded.
    always @(posedge clk) begin
        if (state == SELECT)
            threshold_index <= 3'd0;
        else if (load)
            threshold_index <= threshold_index + 3'd1;
        threshold <= drop || {1'b0, threshold_index} >= roots ? 32'd0
                                                               : thresholds[{emit_ptr[0], threshold_index}];
    end

    reg [7:0] header_byte;

    always @(*) begin
        case (position)
            5'd0:    header_byte = deadline[15:8];
            5'd1:    header_byte = deadline[7:0];
            5'd2:    header_byte = drop ? `MSG_DROP : `MSG_DETECTION;
            5'd3:    header_byte = 8'h01;
            5'd4:    header_byte = seq[15:8];
            5'd5:    header_byte = seq[7:0];
            5'd8:    header_byte = {6'd0, replayed, captured};
            5'd9:    header_byte = reason;
            5'd10:   header_byte = {4'd0, format};
            5'd11:   header_byte = {7'd0, scs};
            5'd12:   header_byte = {3'd0, streams};
            5'd13:   header_byte = {4'd0, repetitions};
            5'd14:   header_byte = {4'd0, roots};
            5'd15:   header_byte = count;
            default: header_byte = 8'h00;
        endcase
    end

    wire [7:0] stream_byte = state == BODY ? shifter[63:56] : header_byte;

    assign stream_valid = offering && !held_back;

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------
    // tx_ready comes from the FIFO's crossing logic, so it loads only the
    // output and spill registers. The byte stream sees a registered ready
    // and keeps one byte per cycle through the spill register.
    reg       spill_valid;
    reg [8:0] spill_data;

    assign stream_ready = !spill_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tx_valid    <= 1'b0;
            spill_valid <= 1'b0;
        end else if (!tx_valid || tx_ready) begin
            tx_valid    <= spill_valid || stream_valid;
            spill_valid <= 1'b0;
        end else if (stream_valid && !spill_valid) begin
            spill_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!tx_valid || tx_ready)
            tx_data <= spill_valid ? spill_data : {final_byte, stream_byte};
        else if (!spill_valid)
            spill_data <= {final_byte, stream_byte};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state            <= IDLE;
            next_tag         <= 8'd0;
            emit_ptr         <= {(QUEUE_BITS + 1){1'b0}};
            cnt_occasions    <= 32'd0;
            cnt_drops        <= 32'd0;
            drop             <= 1'b0;
            report_tag       <= 8'd0;
            last_chunk       <= 8'd7;
            recorded_report  <= 1'b0;
            lost_report      <= 1'b0;
            room_report      <= 1'b0;
            lost_clear_owed  <= 1'b0;
            lost_clear_tag   <= 8'd0;
            lost_sweep       <= 9'd0;
            captured         <= 1'b0;
            send_words       <= 1'b0;
            send_decide      <= 1'b0;
            settle           <= 1'b0;
            position         <= 5'd0;
            chunk            <= 8'd0;
            left             <= 4'd0;
            chunk_last       <= 1'b0;
            coming_threshold <= 1'b1;
            have_byte        <= 1'b0;
            one_left         <= 1'b0;
            position_last    <= 1'b0;
            byte_index       <= 2'd0;
            word_index       <= 9'd0;
            msg_valid        <= 1'b0;
        end else begin
            if (msg_valid && msg_ready)
                msg_valid <= 1'b0;

            if (!lost_sweep[8] && !lost_valid)
                lost_sweep <= lost_sweep + 9'd1;
            if (state == SELECT) begin
                lost_clear_owed <= 1'b1;
                lost_clear_tag  <= report_tag;
            end else if (lost_sweep[8] && !lost_valid) begin
                lost_clear_owed <= 1'b0;
            end

            case (state)
                IDLE: begin
                    position      <= 5'd0;
                    position_last <= 1'b0;
                    byte_index <= 2'd0;
                    word_index <= 9'd0;
                    settle     <= 1'b0;
                    report_tag <= next_tag;
                    lost_report <= lost;
                    room_report <= queue_room >= {1'b0, head_count, 1'b0} + 10'd17;
                    if (head_go) begin
                        drop            <= 1'b0;
                        recorded_report <= !head_replay && recorded;
                        state           <= SELECT;
                    end else if (drop_go) begin
                        drop            <= 1'b1;
                        recorded_report <= drop_open && recorded;
                        state           <= SELECT;
                    end
                end

                SELECT: begin
                    captured    <= keep;
                    send_words  <= recorded_report && !drop && room_report;
                    send_decide <= recorded_report;
                    last_chunk  <= drop || count == 8'd0 ? 8'd7 : count + 8'd7;
                    state       <= HEADER;
                end

                HEADER: if (handoff) begin
                    position      <= position + 5'd1;
                    position_last <= position == 5'd16;
                    if (header_done)
                        state <= BODY;
                end

                BODY: if (handoff && final_byte) begin
                    next_tag <= next_tag + 8'd1;
                    settle   <= 1'b1;
                    state    <= send_decide ? DECIDE : IDLE;
                    if (drop) begin
                        cnt_drops <= cnt_drops + 32'd1;
                    end else begin
                        cnt_occasions <= cnt_occasions + 32'd1;
                        emit_ptr      <= emit_ptr + 1'b1;
                    end
                end

                default: if (!msg_valid) begin
                    msg_valid <= 1'b1;
                    state     <= IDLE;
                end
            endcase

            // 64-bit shift register
            if (state == SELECT) begin
                chunk_last       <= 1'b0;
                coming_threshold <= 1'b1;
            end
            if (load) begin
                chunk            <= next_chunk;
                chunk_last       <= next_chunk == last_chunk;
                coming_threshold <= next_chunk[7:3] == 5'd0 && next_chunk[2:0] != 3'd7;
                left             <= coming_threshold ? 4'd4 : 4'd8;
                have_byte        <= 1'b1;
                one_left         <= 1'b0;
            end else if (handoff && state == BODY) begin
                left      <= left - 4'd1;
                have_byte <= left != 4'd1;
                one_left  <= left == 4'd2;
            end

            // Report words of a recorded detection report
            if (handoff && payload) begin
                byte_index <= byte_index + 2'd1;
                if (completing) begin
                    word_index <= word_index + 9'd1;
                    if (send_words)
                        msg_valid <= 1'b1;
                end
            end
        end
    end

    // Report fields and byte data
    // These are loaded before they are read, the fields in IDLE and the
    // message with msg_valid, so they take no reset. The message of a
    // report word replaces a decision message of the same cycle, as in the
    // sequence above.
    always @(posedge clk) begin
        if (state == IDLE && head_go) begin
            seq         <= head[49:34];
            reason      <= 8'd0;
            format      <= head[33:30];
            scs         <= head[29];
            streams     <= head[28:24];
            repetitions <= head[23:20];
            roots       <= head[19:16];
            deadline    <= head[15:0];
            count       <= head_count;
            replayed    <= head_replay;
        end else if (state == IDLE && drop_go) begin
            seq         <= drop_seq;
            reason      <= drop_reason;
            format      <= drop_hdr[13:10];
            scs         <= drop_hdr[9];
            streams     <= drop_hdr[8:4];
            repetitions <= drop_hdr[3:0];
            roots       <= 4'd0;
            deadline    <= drop_deadline;
            count       <= 8'd0;
            replayed    <= drop_replay;
        end

        if (load)
            shifter <= coming_threshold ? {threshold, 32'd0} : fetched;
        else if (handoff && state == BODY)
            shifter <= {shifter[55:0], 8'd0};

        if (state == DECIDE && !msg_valid)
            msg_data <= {MSG_DECIDE, report_tag, 12'd0, 20'd0, reason[3:0], 6'd0, !drop, captured};
        if (handoff && payload) begin
            word_bytes <= {word_bytes[15:0], stream_byte};
            if (completing && send_words)
                msg_data <= {MSG_REPORT_WORD, report_tag, 3'd0, word_index, word_bytes, stream_byte};
        end
    end

    // -----------------------------------------------------------------------
    // Simulation checks
    // -----------------------------------------------------------------------
`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (occ_begin && write_ptr - emit_ptr == DEPTH)
            $display("%t report_builder: occasion queue overflow", $time);
        if (entry_end && !room)
            $display("%t report_builder: entry memory overflow", $time);
        if (entry_end && (holding[111] || holding[47:42] != 6'd0))
            $display("%t report_builder: entry power or TA beyond the stored width", $time);
    end
`endif

endmodule
