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
    output wire [7:0]  out_data
);

    localparam [7:0] MSG_READOUT = 8'h03;

    // -----------------------------------------------------------------------
    // FIFO head and word count
    // -----------------------------------------------------------------------
    // The head and the count are registered before any logic, so the block
    // RAM output and the count adder of the FIFO end in flops. Words stay in
    // the FIFO until they are fetched, so a flush of the FIFO also removes
    // every word of a frame that has not started.
    reg  [35:0] head;
    reg  [9:0]  count_seen;
    reg  [9:0]  need;
    reg  [1:0]  steady;
    reg         whole;

    always @(posedge clk) begin
        head       <= word_data;
        count_seen <= word_count;
        need       <= {1'b0, head[14:6]} + 10'd2;
    end

    // A frame starts only when all of its words are in the FIFO. The test
    // compares a count and a descriptor that were sampled up to three
    // cycles earlier, so it is accepted only after the head has stood still
    // for three cycles. Without a pop the FIFO can only gain words, so the
    // late count never overstates them.
    //
    // word_ready is a flop, so the FIFO's read pointer sees none of the
    // logic here. It is formed from the state before each pop and word
    // boundary, which delays a frame start and every fetch by one cycle. A
    // fetched word still lands two cycles before it is needed.
    reg         framing;
    reg         next_full;
    reg         more;
    reg         want;

    wire pop   = word_valid && want;
    wire start = pop && !framing;
    wire fetch = pop && framing;
    wire held  = word_valid && !want;

    assign word_ready = want;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            steady <= 2'd0;
            whole  <= 1'b0;
        end else begin
            if (!held)
                steady <= 2'd0;
            else if (steady != 2'd3)
                steady <= steady + 2'd1;
            whole <= held && steady >= 2'd2 && count_seen >= need;
        end
    end

    // -----------------------------------------------------------------------
    // Byte sequence
    // -----------------------------------------------------------------------
    // A word that is missing at a word boundary, which only a flush of the
    // FIFO during the frame can cause, ends the frame there, so the host
    // sees fewer words than the count.
    //
    // The byte and the end flags are flops, and each word is sent from a
    // shift register, so the handoff only enables registers whose next
    // values are formed from flops. The bytes leave through a registered
    // stage, so the handoff is driven by a flop of the stage rather than by
    // the MAC, and this unit can sit by the readout FIFO while the MAC sits
    // by the RGMII pins.
    reg         in_words;
    reg         header_end;
    reg         word_end;
    reg         final_word;
    reg  [3:0]  position;
    reg  [2:0]  byte_index;
    reg  [8:0]  fetch_left;
    reg  [8:0]  send_left;
    reg  [4:0]  slot;
    reg         last_frame;
    reg  [14:0] offset;
    reg  [8:0]  words;
    reg  [35:0] next_word;
    reg  [31:0] line;
    reg  [7:0]  header_next;

    reg  [7:0]  byte_data;
    wire        byte_ready;
    wire        byte_last = (header_end && !next_full) || (word_end && (final_word || !next_full));
    wire        handoff   = framing && byte_ready;

    stream_stage #(.WIDTH(9)) u_out (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (framing),
        .in_ready  (byte_ready),
        .in_data   ({byte_last, byte_data}),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  ({out_last, out_data})
    );

    // header byte that follows the one at position
    always @(*) begin
        case (position)
            4'd0:    header_next = 8'h01;
            4'd1:    header_next = {3'd0, slot};
            4'd2:    header_next = {7'd0, last_frame};
            4'd5:    header_next = {1'b0, offset[14:8]};
            4'd6:    header_next = offset[7:0];
            4'd7:    header_next = {7'd0, words[8]};
            4'd8:    header_next = words[7:0];
            default: header_next = 8'h00;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            framing    <= 1'b0;
            want       <= 1'b0;
            in_words   <= 1'b0;
            header_end <= 1'b0;
            word_end   <= 1'b0;
            final_word <= 1'b0;
            next_full  <= 1'b0;
            more       <= 1'b0;
            position   <= 4'd0;
            byte_index <= 3'd0;
            fetch_left <= 9'd0;
            send_left  <= 9'd0;
            slot       <= 5'd0;
            last_frame <= 1'b0;
            offset     <= 15'd0;
            words      <= 9'd0;
            byte_data  <= 8'd0;
        end else begin
            want <= !pop && ((!framing && whole) || (framing && !next_full && more && !(handoff && byte_last)));

            if (start) begin
                framing    <= 1'b1;
                in_words   <= 1'b0;
                header_end <= 1'b0;
                word_end   <= 1'b0;
                final_word <= head[14:6] == 9'd0;
                next_full  <= 1'b0;
                more       <= 1'b1;
                position   <= 4'd0;
                fetch_left <= head[14:6];
                send_left  <= head[14:6];
                slot       <= head[4:0];
                last_frame <= head[5];
                offset     <= head[29:15];
                words      <= head[14:6] + 9'd1;
                byte_data  <= MSG_READOUT;
            end

            if (fetch) begin
                next_full  <= 1'b1;
                more       <= fetch_left != 9'd0;
                fetch_left <= fetch_left - 9'd1;
            end

            if (handoff) begin
                if (byte_last) begin
                    framing <= 1'b0;
                end else if (header_end || word_end) begin
                    in_words   <= 1'b1;
                    header_end <= 1'b0;
                    word_end   <= 1'b0;
                    next_full  <= 1'b0;
                    byte_index <= 3'd0;
                    byte_data  <= {4'd0, next_word[35:32]};
                end else if (in_words) begin
                    byte_index <= byte_index + 3'd1;
                    word_end   <= byte_index == 3'd3;
                    byte_data  <= line[31:24];
                end else begin
                    position   <= position + 4'd1;
                    header_end <= position == 4'd10;
                    byte_data  <= header_next;
                end

                if (word_end && !byte_last) begin
                    send_left  <= send_left - 9'd1;
                    final_word <= send_left == 9'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (fetch)
            next_word <= word_data;
        if (handoff)
            line <= (header_end || word_end) ? next_word[31:0] : {line[23:0], 8'd0};
    end

endmodule
