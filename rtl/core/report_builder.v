// ---------------------------------------------------------------------------
// report_builder.v : detection and drop reports in occasion order
// ---------------------------------------------------------------------------
`include "prach_defs.vh"

module report_builder #(
    parameter QUEUE_BITS = 3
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

    input  wire [1:0]             res_valid,
    output wire [1:0]             res_ready,
    input  wire [1:0]             res_last,
    input  wire [127:0]           res_data,

    input  wire                   drop_valid,
    output wire                   drop_ready,
    input  wire [7:0]             drop_tag,
    input  wire [15:0]            drop_seq,
    input  wire [7:0]             drop_reason,
    input  wire [15:0]            drop_time,
    input  wire [13:0]            drop_hdr,

    output wire                   tx_valid,
    input  wire                   tx_ready,
    output wire [8:0]             tx_data,

    output reg  [31:0]            cnt_occasions,
    output reg  [31:0]            cnt_drops
);

    localparam DEPTH = 1 << QUEUE_BITS;

    localparam [1:0] IDLE   = 2'd0,
                     HEADER = 2'd1,
                     WORDS  = 2'd2;

    // -----------------------------------------------------------------------
    // Occasion queue
    // -----------------------------------------------------------------------
    // One entry per occasion started by the dispatcher, held until its
    // report is out: {tag, seq, format, scs, S, R, roots, deadline}.
    reg [57:0]         queue      [0:DEPTH-1];
    reg [3:0]          root_queue [0:DEPTH-1];
    reg [QUEUE_BITS:0] write_ptr;
    reg [QUEUE_BITS:0] collect_ptr;
    reg [QUEUE_BITS:0] emit_ptr;

    wire [3:0]  occ_roots    = occ_cfg[27] ? 4'd8 : occ_cfg[`CFG_NROOTS];
    wire [15:0] occ_deadline = occ_time + (occ_cfg[`CFG_SCS] ? 16'd500 : 16'd1000);

    always @(posedge clk) begin
        if (occ_begin) begin
            queue[write_ptr[QUEUE_BITS-1:0]]      <= {occ_tag, occ_seq, occ_cfg[`CFG_FORMAT], occ_cfg[`CFG_SCS],
                                                      occ_cfg[`CFG_S], occ_cfg[`CFG_R], occ_roots, occ_deadline};
            root_queue[write_ptr[QUEUE_BITS-1:0]] <= occ_roots;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            write_ptr <= {(QUEUE_BITS + 1){1'b0}};
        else if (occ_begin)
            write_ptr <= write_ptr + 1'b1;
    end

    wire [57:0] head       = queue[emit_ptr[QUEUE_BITS-1:0]];
    wire [7:0]  head_tag   = head[57:50];
    wire [3:0]  want_roots = root_queue[collect_ptr[QUEUE_BITS-1:0]];

    // -----------------------------------------------------------------------
    // Report memory
    // -----------------------------------------------------------------------
    // Two halves of 256 words, one per occasion in flight. Words 0 to 7 hold
    // the root thresholds and each entry takes two words from word 8 on. A
    // read can meet a write only while a drop report blanks the data, so no
    // collision logic is built.
    (* no_rw_check *)
    reg [31:0] buffer [0:511];
    reg [31:0] fetched;
    reg [31:0] staged;

    wire       write_enable;
    wire [8:0] write_address;
    wire [31:0] write_data;
    wire       read_enable;
    wire [8:0] read_address;

    always @(posedge clk) begin
        if (write_enable)
            buffer[write_address] <= write_data;
        if (read_enable)
            fetched <= buffer[read_address];
    end

    always @(posedge clk)
        staged <= fetched;

    // -----------------------------------------------------------------------
    // Result collection
    // -----------------------------------------------------------------------
    reg        unit;
    reg [3:0]  root_count;
    reg [7:0]  entry_count;
    reg [6:0]  entry_slot;
    reg        second;
    reg [7:0]  half_count [0:1];

    wire [QUEUE_BITS:0] ahead = collect_ptr - emit_ptr;

    wire        collecting = collect_ptr != write_ptr && ahead < 2;
    wire        complete   = collecting && root_count == want_roots;
    wire        present    = collecting && !complete && res_valid[unit];
    wire        last       = res_last[unit];
    wire [63:0] record     = unit ? res_data[127:64] : res_data[63:0];
    wire        accept     = present && (last || second);

    assign res_ready     = {accept && unit, accept && !unit};
    assign write_enable  = present;
    assign write_address = last ? {collect_ptr[0], 5'd0, root_count[2:0]}
                                : {collect_ptr[0], entry_slot, second};
    assign write_data    = last || second ? record[31:0] : record[63:32];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            collect_ptr <= {(QUEUE_BITS + 1){1'b0}};
            unit        <= 1'b0;
            root_count  <= 4'd0;
            entry_count <= 8'd0;
            entry_slot  <= 7'd4;
            second      <= 1'b0;
        end else if (complete) begin
            collect_ptr <= collect_ptr + 1'b1;
            root_count  <= 4'd0;
            entry_count <= 8'd0;
            entry_slot  <= 7'd4;
        end else if (present) begin
            if (last) begin
                root_count <= root_count + 4'd1;
                unit       <= !unit;
            end else begin
                second <= !second;
                if (second) begin
                    entry_count <= entry_count + 8'd1;
                    entry_slot  <= entry_slot + 7'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (complete)
            half_count[collect_ptr[0]] <= entry_count;
    end

    // -----------------------------------------------------------------------
    // Report selection
    // -----------------------------------------------------------------------
    reg [1:0]  state;
    reg [7:0]  next_tag;
    reg        drop;
    reg [15:0] deadline;
    reg [15:0] seq;
    reg [7:0]  reason;
    reg [3:0]  format;
    reg        scs;
    reg [4:0]  streams;
    reg [3:0]  repetitions;
    reg [3:0]  roots;
    reg [7:0]  count;

    wire head_ready = emit_ptr != collect_ptr && head_tag == next_tag;
    wire drop_next  = drop_valid && drop_tag == next_tag;

    assign drop_ready = state == IDLE && !head_ready && drop_next;

    wire [15:0] drop_deadline = drop_time + (drop_hdr[9] ? 16'd500 : 16'd1000);

    // -----------------------------------------------------------------------
    // Byte stream
    // -----------------------------------------------------------------------
    // The memory reads fetch_index on every cycle of a report, and the word
    // is loaded from the staging register at least two cycles later.
    reg [4:0]  position;
    reg [1:0]  byte_index;
    reg [7:0]  fetch_index;
    reg [7:0]  last_word;
    reg        on_last;
    reg [31:0] word;

    wire handoff     = tx_valid && tx_ready;
    wire header_done = state == HEADER && position == 5'd17;
    wire word_done   = state == WORDS && byte_index == 2'd3;
    wire final_byte  = word_done && on_last;
    wire load        = handoff && (header_done || (word_done && !on_last));
    wire blank       = fetch_index < 8'd8 && (drop || {1'b0, fetch_index[2:0]} >= roots);

    wire [7:0] head_count = half_count[emit_ptr[0]];

    assign read_enable  = state != IDLE;
    assign read_address = {emit_ptr[0], fetch_index};

    reg [7:0] header_byte;

    always @(*) begin
        case (position)
            5'd0:    header_byte = deadline[15:8];
            5'd1:    header_byte = deadline[7:0];
            5'd2:    header_byte = drop ? `MSG_DROP : `MSG_DETECTION;
            5'd3:    header_byte = 8'h01;
            5'd4:    header_byte = seq[15:8];
            5'd5:    header_byte = seq[7:0];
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

    assign tx_valid = state != IDLE;
    assign tx_data  = {final_byte, state == WORDS ? word[31:24] : header_byte};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= IDLE;
            next_tag      <= 8'd0;
            emit_ptr      <= {(QUEUE_BITS + 1){1'b0}};
            cnt_occasions <= 32'd0;
            cnt_drops     <= 32'd0;
            drop          <= 1'b0;
            deadline      <= 16'd0;
            seq           <= 16'd0;
            reason        <= 8'd0;
            format        <= 4'd0;
            scs           <= 1'b0;
            streams       <= 5'd0;
            repetitions   <= 4'd0;
            roots         <= 4'd0;
            count         <= 8'd0;
            position      <= 5'd0;
            byte_index    <= 2'd0;
            fetch_index   <= 8'd0;
            last_word     <= 8'd0;
            on_last       <= 1'b0;
            word          <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    position    <= 5'd0;
                    fetch_index <= 8'd0;
                    if (head_ready) begin
                        drop        <= 1'b0;
                        seq         <= head[49:34];
                        reason      <= 8'd0;
                        format      <= head[33:30];
                        scs         <= head[29];
                        streams     <= head[28:24];
                        repetitions <= head[23:20];
                        roots       <= head[19:16];
                        deadline    <= head[15:0];
                        count       <= head_count;
                        last_word   <= {head_count[6:0], 1'b0} + 8'd7;
                        state       <= HEADER;
                    end else if (drop_next) begin
                        drop        <= 1'b1;
                        seq         <= drop_seq;
                        reason      <= drop_reason;
                        format      <= drop_hdr[13:10];
                        scs         <= drop_hdr[9];
                        streams     <= drop_hdr[8:4];
                        repetitions <= drop_hdr[3:0];
                        roots       <= 4'd0;
                        deadline    <= drop_deadline;
                        count       <= 8'd0;
                        last_word   <= 8'd7;
                        state       <= HEADER;
                    end
                end

                HEADER: if (handoff) begin
                    position <= position + 5'd1;
                    if (header_done) begin
                        state      <= WORDS;
                        byte_index <= 2'd0;
                    end
                end

                WORDS: if (handoff) begin
                    byte_index <= byte_index + 2'd1;
                    word       <= {word[23:0], 8'd0};
                    if (final_byte) begin
                        state    <= IDLE;
                        next_tag <= next_tag + 8'd1;
                        if (drop) begin
                            cnt_drops <= cnt_drops + 32'd1;
                        end else begin
                            cnt_occasions <= cnt_occasions + 32'd1;
                            emit_ptr      <= emit_ptr + 1'b1;
                        end
                    end
                end

                default: state <= IDLE;
            endcase

            if (load) begin
                word        <= blank ? 32'd0 : staged;
                on_last     <= fetch_index == last_word;
                fetch_index <= fetch_index + 8'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Simulation checks
    // -----------------------------------------------------------------------
`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (occ_begin && write_ptr - emit_ptr == DEPTH)
            $display("%t report_builder: occasion queue overflow", $time);
        if (present && !last && entry_count == 8'd124)
            $display("%t report_builder: entry memory overflow", $time);
    end
`endif

endmodule
