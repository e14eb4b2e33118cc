// ---------------------------------------------------------------------------
// eth_readout.v : readout frame payload from descriptor and words
// ---------------------------------------------------------------------------
module eth_readout (
    input  wire        clk,
    input  wire        rst,

    input  wire        word_valid,
    output wire        word_ready,
    input  wire [35:0] word_data,
    input  wire [9:0]  word_count,

    output wire        out_valid,
    input  wire        out_ready,
    output wire        out_last,
    output reg  [7:0]  out_data
);

    localparam [7:0] MSG_READOUT = 8'h03;

    // -----------------------------------------------------------------------
    // Frame start
    // -----------------------------------------------------------------------
    // The word at the head is a descriptor. Its frame starts only when all
    // of its words are in the FIFO, so the MAC never waits inside a frame.
    // The test is registered. It sees the head one cycle late, which is
    // safe because the FIFO is last read at least five cycles before the
    // frame ends, when the last word is fetched.
    reg        whole;

    always @(posedge clk or posedge rst) begin
        if (rst)
            whole <= 1'b0;
        else
            whole <= word_count >= {1'b0, word_data[14:6]} + 10'd2;
    end

    wire [8:0] head_words = word_data[14:6] + 9'd1;

    reg        framing;
    reg        in_words;
    reg  [3:0] position;
    reg  [2:0] byte_index;
    reg  [8:0] words_left;
    reg  [8:0] to_fetch;
    reg  [4:0] slot;
    reg        last_frame;
    reg  [14:0] offset;
    reg  [8:0] count;
    reg  [35:0] word;
    reg  [35:0] next_word;
    reg        next_full;

    wire start = !framing && word_valid && whole;
    wire fetch = framing && !next_full && to_fetch != 9'd0 && word_valid;

    assign word_ready = start | fetch;

    // -----------------------------------------------------------------------
    // Byte sequence
    // -----------------------------------------------------------------------
    // A word that is missing at a word boundary, which only a reset of the
    // FIFO during the frame can cause, ends the frame there, so the host
    // sees fewer words than the count.
    //
    // The byte on out_data and the end flags are registered from the next
    // state, so the MAC sees flops and one LUT for out_last.
    reg        header_end;
    reg        word_end;
    reg        final_word;

    wire handoff = out_valid && out_ready;

    assign out_valid = framing;
    assign out_last  = (header_end && !next_full) || (word_end && (final_word || !next_full));

    // state after a handoff, formed without the handoff itself, which only
    // selects it
    reg        framing_after;
    reg        in_words_after;
    reg  [3:0] position_after;
    reg  [2:0] byte_index_after;
    reg  [8:0] words_left_after;
    reg  [35:0] word_after;
    reg  [7:0] data_after;

    always @(*) begin
        framing_after    = framing;
        in_words_after   = in_words;
        position_after   = position;
        byte_index_after = byte_index;
        words_left_after = words_left;
        word_after       = word;

        if (out_last) begin
            framing_after = 1'b0;
        end else if (header_end || word_end) begin
            in_words_after   = 1'b1;
            byte_index_after = 3'd0;
            word_after       = next_word;
        end else if (in_words) begin
            byte_index_after = byte_index + 3'd1;
        end else begin
            position_after = position + 4'd1;
        end
        if (word_end)
            words_left_after = words_left - 9'd1;
    end

    wire [9:0] count_field = {1'b0, count} + 10'd1;

    always @(*) begin
        if (in_words_after) begin
            case (byte_index_after)
                3'd0:    data_after = {4'd0, word_after[35:32]};
                3'd1:    data_after = word_after[31:24];
                3'd2:    data_after = word_after[23:16];
                3'd3:    data_after = word_after[15:8];
                default: data_after = word_after[7:0];
            endcase
        end else begin
            case (position_after)
                4'd1:    data_after = 8'h01;
                4'd2:    data_after = {3'd0, slot};
                4'd3:    data_after = {7'd0, last_frame};
                4'd6:    data_after = {1'b0, offset[14:8]};
                4'd7:    data_after = offset[7:0];
                4'd8:    data_after = {6'd0, count_field[9:8]};
                4'd9:    data_after = count_field[7:0];
                default: data_after = 8'h00;
            endcase
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            framing    <= 1'b0;
            in_words   <= 1'b0;
            position   <= 4'd0;
            byte_index <= 3'd0;
            words_left <= 9'd0;
            to_fetch   <= 9'd0;
            slot       <= 5'd0;
            last_frame <= 1'b0;
            offset     <= 15'd0;
            count      <= 9'd0;
            next_full  <= 1'b0;
            header_end <= 1'b0;
            word_end   <= 1'b0;
            final_word <= 1'b0;
            out_data   <= 8'd0;
        end else begin
            if (start) begin
                framing    <= 1'b1;
                in_words   <= 1'b0;
                position   <= 4'd0;
                slot       <= word_data[4:0];
                last_frame <= word_data[5];
                count      <= word_data[14:6];
                offset     <= word_data[29:15];
                words_left <= head_words;
                to_fetch   <= head_words;
                next_full  <= 1'b0;
                header_end <= 1'b0;
                word_end   <= 1'b0;
                final_word <= head_words == 9'd1;
                out_data   <= MSG_READOUT;
            end

            if (fetch) begin
                next_full <= 1'b1;
                to_fetch  <= to_fetch - 9'd1;
            end

            if (handoff) begin
                framing    <= framing_after;
                in_words   <= in_words_after;
                position   <= position_after;
                byte_index <= byte_index_after;
                words_left <= words_left_after;
                header_end <= !in_words_after && position_after == 4'd11;
                word_end   <= in_words_after && byte_index_after == 3'd4;
                final_word <= words_left_after == 9'd1;
                out_data   <= data_after;
                if (!out_last && (header_end || word_end))
                    next_full <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (fetch)
            next_word <= word_data;
        if (handoff)
            word <= word_after;
    end

endmodule
