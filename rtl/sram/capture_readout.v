// ---------------------------------------------------------------------------
// capture_readout.v : slot words into readout frames
// ---------------------------------------------------------------------------
module capture_readout (
    input  wire         clk,
    input  wire         rst,

    input  wire         start,
    input  wire [4:0]   start_slot,
    input  wire [14:0]  start_offset,
    input  wire [15:0]  start_count,
    input  wire         halt,
    output wire         busy,
    output reg  [4:0]   slot,

    output wire         read_request,
    output wire [19:0]  read_address,
    input  wire         read_grant,
    input  wire         read_return,
    input  wire [35:0]  read_data,
    output wire         read_cancel,

    output wire         fifo_valid,
    input  wire         fifo_ready,
    output wire [35:0]  fifo_data,
    input  wire [9:0]   fifo_free
);

    localparam [1:0] IDLE  = 2'd0,
                     FRAME = 2'd1,
                     ISSUE = 2'd2,
                     DRAIN = 2'd3;

    reg  [1:0]  state;
    reg  [14:0] offset;
    reg  [15:0] remaining;
    reg  [8:0]  to_issue;
    reg  [3:0]  outstanding;

    // -----------------------------------------------------------------------
    // Frame size and descriptor
    // -----------------------------------------------------------------------
    wire [8:0]  frame_words = (remaining > 16'd256) ? 9'd256 : remaining[8:0];
    wire        last_frame  = (remaining <= 16'd256);
    wire [8:0]  count_field = frame_words - 9'd1;
    wire [35:0] descriptor  = {6'd0, offset, count_field, last_frame, slot};

    // A frame starts only when every read of the previous frame has landed
    // and the FIFO has room for the whole frame, so returns never wait. The
    // room test is registered, so it holds only from the second cycle in
    // FRAME, and it misses the write of the cycle before, so it asks for one
    // word more than the frame needs.
    reg         room;

    always @(posedge clk or posedge rst) begin
        if (rst)
            room <= 1'b0;
        else
            room <= state == FRAME && {1'b0, fifo_free} >= {2'b00, frame_words} + 11'd2;
    end

    wire        open_frame  = state == FRAME && outstanding == 4'd0 && room && fifo_ready;

    assign busy         = state != IDLE;
    assign read_request = state == ISSUE;
    assign read_address = {slot, offset};
    assign read_cancel  = halt;

    assign fifo_valid = open_frame | read_return;
    assign fifo_data  = read_return ? read_data : descriptor;

    // -----------------------------------------------------------------------
    // Sequencer
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state       <= IDLE;
            slot        <= 5'd0;
            offset      <= 15'd0;
            remaining   <= 16'd0;
            to_issue    <= 9'd0;
            outstanding <= 4'd0;
        end else if (halt) begin
            state       <= IDLE;
            outstanding <= 4'd0;
        end else begin
            outstanding <= outstanding + {3'd0, read_grant} - {3'd0, read_return};

            case (state)
                IDLE: if (start) begin
                    slot      <= start_slot;
                    offset    <= start_offset;
                    remaining <= start_count;
                    state     <= FRAME;
                end

                FRAME: if (open_frame) begin
                    to_issue  <= frame_words;
                    remaining <= remaining - {7'd0, frame_words};
                    state     <= ISSUE;
                end

                ISSUE: if (read_grant) begin
                    offset   <= offset + 15'd1;
                    to_issue <= to_issue - 9'd1;
                    if (to_issue == 9'd1)
                        state <= (remaining == 16'd0) ? DRAIN : FRAME;
                end

                DRAIN: if (outstanding == 4'd0)
                    state <= IDLE;

                default: state <= IDLE;
            endcase
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && read_return && !fifo_ready && !halt)
            $display("%t capture_readout: readout word lost, FIFO not ready", $time);
`endif

endmodule
