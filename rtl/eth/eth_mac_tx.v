// ---------------------------------------------------------------------------
// eth_mac_tx.v : transmit framing, arbitration and report discard
// ---------------------------------------------------------------------------
module eth_mac_tx (
    input  wire        clk,
    input  wire        rst,

    input  wire [47:0] host_mac,
    input  wire [47:0] board_mac,
    input  wire        mac_valid,
    input  wire [15:0] time_us,
    input  wire        link_up,

    input  wire        report_valid,
    output wire        report_ready,
    input  wire        report_last,
    input  wire [7:0]  report_data,

    input  wire        reply_valid,
    output wire        reply_ready,
    input  wire        reply_last,
    input  wire        reply_ack,
    input  wire [7:0]  reply_data,

    input  wire        readout_valid,
    output wire        readout_ready,
    input  wire        readout_last,
    input  wire [7:0]  readout_data,

    output reg         tx_en,
    output wire        tx_er,
    output reg  [7:0]  tx_data,

    output reg  [31:0] cnt_discarded,
    output reg         reply_ack_toggle
);

    localparam [3:0] IDLE     = 4'd0,
                     DEADLINE = 4'd1,
                     DISCARD  = 4'd2,
                     PREAMBLE = 4'd3,
                     HEADER   = 4'd4,
                     PAYLOAD  = 4'd5,
                     PAD      = 4'd6,
                     FCS      = 4'd7,
                     GAP      = 4'd8,
                     LATENESS = 4'd9;

    localparam [15:0] ETHERTYPE   = 16'h88B5;
    localparam [10:0] MIN_PAYLOAD = 11'd46;
    localparam [3:0]  GAP_BYTES   = 4'd12;

    reg  [3:0]  state;
    reg  [10:0] count;
    reg         from_report;
    reg         from_readout;
    reg  [7:0]  deadline_high;
    reg  [7:0]  deadline_low;
    reg         ack_due;

    // Registered count tests, so no adder or comparator chain on count sits
    // in front of the state and count registers. payload_short holds while
    // fewer than MIN_PAYLOAD - 1 payload bytes have been sent, pad_last in
    // the last PAD byte, at_count_high and at_count_low in payload bytes 4
    // and 5 of a report.
    reg         payload_short;
    reg         pad_last;
    reg         at_count_high;
    reg         at_count_low;

    // -----------------------------------------------------------------------
    // Deadline test
    // -----------------------------------------------------------------------
    // The report is late when time_us - deadline lies in 1 to 32767. Both
    // deadline bytes are registered first and the test takes a cycle of its
    // own (LATENESS), so no ring output feeds the subtractor.
    wire [15:0] overdue = time_us - {deadline_high, deadline_low};
    wire        late    = ~overdue[15] & (overdue != 16'd0);

    // -----------------------------------------------------------------------
    // Source selection
    // -----------------------------------------------------------------------
    wire        source_last = from_report ? report_last : from_readout ? readout_last : reply_last;
    wire [7:0]  source_data = from_report ? report_data : from_readout ? readout_data : reply_data;

    reg  [7:0]  payload_byte;

    always @(*) begin
        payload_byte = source_data;
        if (at_count_high)
            payload_byte = cnt_discarded[15:8];
        else if (at_count_low)
            payload_byte = cnt_discarded[7:0];
    end

    reg  [7:0]  header_byte;
    wire [111:0] header_bytes = {host_mac, board_mac, ETHERTYPE};

    always @(*) begin
        header_byte = header_bytes[111 - {count[3:0], 3'b000} -: 8];
    end

    wire pop_payload = (state == PAYLOAD);

    assign report_ready = (state == IDLE && report_valid && mac_valid) ||
                          (state == DEADLINE) || (state == DISCARD) ||
                          (pop_payload && from_report);
    assign reply_ready   = pop_payload && !from_report && !from_readout;
    assign readout_ready = pop_payload && from_readout;

    // -----------------------------------------------------------------------
    // Byte sequencer
    // -----------------------------------------------------------------------
    reg         stage_en;
    reg  [7:0]  stage_data;
    reg         stage_crc_clear;
    reg         stage_crc_step;
    reg         stage_fcs;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state            <= IDLE;
            count            <= 11'd0;
            from_report      <= 1'b0;
            from_readout     <= 1'b0;
            deadline_high    <= 8'd0;
            deadline_low     <= 8'd0;
            ack_due          <= 1'b0;
            payload_short    <= 1'b1;
            pad_last         <= 1'b0;
            at_count_high    <= 1'b0;
            at_count_low     <= 1'b0;
            cnt_discarded    <= 32'd0;
            reply_ack_toggle <= 1'b0;
            stage_en         <= 1'b0;
            stage_data       <= 8'd0;
            stage_crc_clear  <= 1'b0;
            stage_crc_step   <= 1'b0;
            stage_fcs        <= 1'b0;
        end else begin
            stage_en        <= 1'b0;
            stage_data      <= 8'd0;
            stage_crc_clear <= 1'b0;
            stage_crc_step  <= 1'b0;
            stage_fcs       <= 1'b0;
            at_count_high   <= 1'b0;
            at_count_low    <= 1'b0;

            case (state)
                IDLE: begin
                    count        <= 11'd0;
                    from_readout <= 1'b0;
                    if (report_valid && mac_valid) begin
                        deadline_high <= report_data;
                        from_report   <= 1'b1;
                        state         <= report_last ? IDLE : DEADLINE;
                    end else if (reply_valid && mac_valid) begin
                        from_report <= 1'b0;
                        state       <= PREAMBLE;
                    end else if (readout_valid && mac_valid) begin
                        from_report  <= 1'b0;
                        from_readout <= 1'b1;
                        state        <= PREAMBLE;
                    end
                end

                DEADLINE: begin
                    deadline_low <= report_data;
                    state        <= report_last ? IDLE : LATENESS;
                end

                LATENESS: begin
                    if (late || !link_up)
                        state <= DISCARD;
                    else
                        state <= PREAMBLE;
                end

                DISCARD: begin
                    if (report_last) begin
                        cnt_discarded <= cnt_discarded + 1'b1;
                        state         <= IDLE;
                    end
                end

                PREAMBLE: begin
                    stage_en        <= 1'b1;
                    stage_data      <= (count == 11'd7) ? 8'hD5 : 8'h55;
                    stage_crc_clear <= 1'b1;
                    count           <= count + 1'b1;
                    if (count == 11'd7) begin
                        count <= 11'd0;
                        state <= HEADER;
                    end
                end

                HEADER: begin
                    stage_en       <= 1'b1;
                    stage_data     <= header_byte;
                    stage_crc_step <= 1'b1;
                    count          <= count + 1'b1;
                    payload_short  <= 1'b1;
                    if (count == 11'd13) begin
                        count <= 11'd0;
                        state <= PAYLOAD;
                    end
                end

                PAYLOAD: begin
                    stage_en       <= 1'b1;
                    stage_data     <= payload_byte;
                    stage_crc_step <= 1'b1;
                    count          <= count + 1'b1;
                    at_count_high  <= from_report && count == 11'd3;
                    at_count_low   <= at_count_high;
                    payload_short <= payload_short && (count[5:0] != MIN_PAYLOAD[5:0] - 6'd2);
                    pad_last      <= (count[5:0] == MIN_PAYLOAD[5:0] - 6'd2);
                    if (source_last) begin
                        ack_due <= !from_report && !from_readout && reply_ack;
                        state   <= payload_short ? PAD : FCS;
                        if (!payload_short)
                            count <= 11'd0;
                    end
                end

                PAD: begin
                    stage_en       <= 1'b1;
                    stage_crc_step <= 1'b1;
                    count          <= count + 1'b1;
                    pad_last       <= (count[5:0] == MIN_PAYLOAD[5:0] - 6'd2);
                    if (pad_last) begin
                        count <= 11'd0;
                        state <= FCS;
                    end
                end

                FCS: begin
                    stage_en  <= 1'b1;
                    stage_fcs <= 1'b1;
                    count     <= count + 1'b1;
                    if (count == 11'd3) begin
                        count <= 11'd0;
                        state <= GAP;
                    end
                end

                // acknowledged once the whole frame is on the wire
                GAP: begin
                    count <= count + 1'b1;
                    if (count == 11'd2 && ack_due) begin
                        reply_ack_toggle <= ~reply_ack_toggle;
                        ack_due          <= 1'b0;
                    end
                    if (count[3:0] == GAP_BYTES - 1'b1)
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // FCS and output
    // -----------------------------------------------------------------------
    reg  [31:0] crc;
    wire [31:0] crc_next;

    eth_crc32 u_crc (.crc_in(crc), .data(stage_data), .crc_out(crc_next));

    assign tx_er = 1'b0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            crc     <= 32'hFFFFFFFF;
            tx_en   <= 1'b0;
            tx_data <= 8'd0;
        end else begin
            tx_en <= stage_en;

            if (stage_fcs) begin
                tx_data <= ~crc[7:0];
                crc     <= {8'hFF, crc[31:8]};
            end else begin
                tx_data <= stage_data;
            end

            if (stage_crc_clear)
                crc <= 32'hFFFFFFFF;
            else if (stage_crc_step)
                crc <= crc_next;
        end
    end

endmodule
