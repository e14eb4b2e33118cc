// ---------------------------------------------------------------------------
// capture_replay.v : kept slot streamed back as link words
// ---------------------------------------------------------------------------
module capture_replay #(
    parameter READ_EDGE = 1
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         offer,
    input  wire [4:0]   offer_slot,
    output reg          number,
    output reg          offer_due,
    input  wire         offer_taken,
    input  wire         go,
    input  wire         go_number,
    input  wire         abandon,
    output wire         active,
    output reg  [4:0]   slot,

    output wire         read_request,
    output wire [19:0]  read_address,
    input  wire         read_grant,
    input  wire         read_return,
    input  wire [35:0]  read_data,
    output wire         read_cancel,

    output wire         word_valid,
    input  wire         word_taken,
    output wire [39:0]  word_data
);

    localparam LATENCY     = READ_EDGE + 5;
    localparam QUEUE_BITS  = 4;
    localparam QUEUE_DEPTH = 1 << QUEUE_BITS;

    localparam [2:0] IDLE    = 3'd0,
                     OFFERED = 3'd1,
                     HEADER  = 3'd2,
                     WAIT    = 3'd3,
                     VECTORS = 3'd4,
                     FINISH  = 3'd5;

    localparam [1:0] ITEM_HDR0 = 2'd0,
                     ITEM_HDR1 = 2'd1,
                     ITEM_BIN  = 2'd2,
                     ITEM_END  = 2'd3;

    reg  [2:0]  state;
    reg  [15:0] occasion;
    reg  [3:0]  format;
    reg         spacing;
    reg  [4:0]  streams;
    reg  [3:0]  repetitions;
    reg  [3:0]  repetition;
    reg  [4:0]  stream;
    reg  [1:0]  item;
    reg  [7:0]  bin;
    reg  [14:0] bin_offset;
    reg  [QUEUE_BITS:0] pending;

    // -----------------------------------------------------------------------
    // Item issue
    // -----------------------------------------------------------------------
    // Every item passes a delay line as long as the SRAM read latency, so
    // header and end words stay in order with the bins read around them.
    wire room        = pending < QUEUE_DEPTH;
    wire header_read = state == HEADER;
    wire bin_read    = state == VECTORS && item == ITEM_BIN && room;
    wire issue       = state == VECTORS && room && (item != ITEM_BIN || read_grant);
    wire last_vector = repetition == repetitions - 4'd1 && stream == streams - 5'd1;

    assign read_request = header_read | bin_read;
    assign read_address = {slot, header_read ? 15'd0 : bin_offset};
    assign read_cancel  = abandon;
    assign active       = state != IDLE;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state       <= IDLE;
            number      <= 1'b0;
            offer_due   <= 1'b0;
            slot        <= 5'd0;
            occasion    <= 16'd0;
            format      <= 4'd0;
            spacing     <= 1'b0;
            streams     <= 5'd0;
            repetitions <= 4'd0;
            repetition  <= 4'd0;
            stream      <= 5'd0;
            item        <= ITEM_HDR0;
            bin         <= 8'd0;
            bin_offset  <= 15'd1;
        end else if (abandon) begin
            state     <= IDLE;
            offer_due <= 1'b0;
        end else begin
            if (offer_taken)
                offer_due <= 1'b0;

            case (state)
                IDLE: if (offer) begin
                    slot      <= offer_slot;
                    number    <= ~number;
                    offer_due <= 1'b1;
                    state     <= OFFERED;
                end

                OFFERED: if (go && go_number == number && !offer_due)
                    state <= HEADER;

                HEADER: if (read_grant)
                    state <= WAIT;

                WAIT: if (read_return) begin
                    occasion    <= read_data[15:0];
                    format      <= read_data[19:16];
                    spacing     <= read_data[20];
                    streams     <= read_data[25:21];
                    repetitions <= read_data[29:26];
                    repetition  <= 4'd0;
                    stream      <= 5'd0;
                    item        <= ITEM_HDR0;
                    bin         <= 8'd0;
                    bin_offset  <= 15'd1;
                    state       <= (read_data[25:21] == 5'd0 || read_data[29:26] == 4'd0) ? FINISH : VECTORS;
                end

                VECTORS: if (issue) begin
                    case (item)
                        ITEM_HDR0: item <= ITEM_HDR1;
                        ITEM_HDR1: item <= ITEM_BIN;
                        ITEM_BIN: begin
                            bin_offset <= bin_offset + 15'd1;
                            bin        <= bin + 8'd1;
                            if (bin == 8'd138) begin
                                bin  <= 8'd0;
                                item <= ITEM_END;
                            end
                        end
                        default: begin
                            item <= ITEM_HDR0;
                            if (last_vector) begin
                                state <= FINISH;
                            end else if (stream == streams - 5'd1) begin
                                stream     <= 5'd0;
                                repetition <= repetition + 4'd1;
                            end else begin
                                stream <= stream + 5'd1;
                            end
                        end
                    endcase
                end

                FINISH: if (pending == {(QUEUE_BITS + 1){1'b0}})
                    state <= IDLE;

                default: state <= IDLE;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Delay line
    // -----------------------------------------------------------------------
    reg [LATENCY-1:0]   delay_valid;
    reg [2*LATENCY-1:0] delay_item;
    reg [4*LATENCY-1:0] delay_repetition;
    reg [5*LATENCY-1:0] delay_stream;

    always @(posedge clk or posedge rst) begin
        if (rst)
            delay_valid <= {LATENCY{1'b0}};
        else if (abandon)
            delay_valid <= {LATENCY{1'b0}};
        else
            delay_valid <= {delay_valid[LATENCY-2:0], issue};
    end

    always @(posedge clk) begin
        delay_item       <= {delay_item[2*LATENCY-3:0], item};
        delay_repetition <= {delay_repetition[4*LATENCY-5:0], repetition};
        delay_stream     <= {delay_stream[5*LATENCY-6:0], stream};
    end

    wire       arrive            = delay_valid[LATENCY-1];
    wire [1:0] arrive_item       = delay_item[2*LATENCY-1 -: 2];
    wire [3:0] arrive_repetition = delay_repetition[4*LATENCY-1 -: 4];
    wire [4:0] arrive_stream     = delay_stream[5*LATENCY-1 -: 5];

    reg [31:0] arrive_data;

    always @(*) begin
        case (arrive_item)
            ITEM_HDR0: arrive_data = {occasion, format, 3'd0, spacing, 3'd0, streams};
            ITEM_HDR1: arrive_data = {4'd0, repetitions, 4'd0, arrive_repetition, 3'd0, arrive_stream, 8'd0};
            ITEM_BIN:  arrive_data = read_data[31:0];
            default:   arrive_data = 32'd0;
        endcase
    end

    // link word: type, lane 0, two zero bits, data
    wire [39:0] arrive_word = {1'b0, arrive_item, 3'd0, 2'd0, arrive_data};

    // -----------------------------------------------------------------------
    // Output queue
    // -----------------------------------------------------------------------
    reg [39:0]         queue [0:QUEUE_DEPTH-1];
    reg [QUEUE_BITS:0] queue_write;
    reg [QUEUE_BITS:0] queue_read;

    assign word_valid = queue_write != queue_read;
    assign word_data  = queue[queue_read[QUEUE_BITS-1:0]];

    always @(posedge clk)
        if (arrive)
            queue[queue_write[QUEUE_BITS-1:0]] <= arrive_word;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_write <= {(QUEUE_BITS + 1){1'b0}};
            queue_read  <= {(QUEUE_BITS + 1){1'b0}};
            pending     <= {(QUEUE_BITS + 1){1'b0}};
        end else if (abandon) begin
            queue_write <= {(QUEUE_BITS + 1){1'b0}};
            queue_read  <= {(QUEUE_BITS + 1){1'b0}};
            pending     <= {(QUEUE_BITS + 1){1'b0}};
        end else begin
            queue_write <= queue_write + {{QUEUE_BITS{1'b0}}, arrive};
            queue_read  <= queue_read + {{QUEUE_BITS{1'b0}}, word_taken};
            pending     <= pending + {{QUEUE_BITS{1'b0}}, issue} - {{QUEUE_BITS{1'b0}}, word_taken};
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && arrive && arrive_item == ITEM_BIN && !read_return)
            $display("%t capture_replay: bin slot without read data", $time);
`endif

endmodule
