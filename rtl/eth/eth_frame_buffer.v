// ---------------------------------------------------------------------------
// eth_frame_buffer.v : store-and-forward frame ring
// ---------------------------------------------------------------------------
module eth_frame_buffer #(
    parameter WIDTH     = 8,
    parameter ADDR_BITS = 11
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire             in_first,
    input  wire             in_last,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire             out_last,
    output wire [WIDTH-1:0] out_data
);

    localparam DEPTH = 1 << ADDR_BITS;
    localparam PTR   = ADDR_BITS + 1;

    reg  [PTR-1:0]   write_ptr;
    reg  [PTR-1:0]   frame_start;
    reg  [PTR-1:0]   complete_end;
    reg  [PTR-1:0]   fetch_ptr;
    reg              in_frame;

    wire [PTR-1:0]   used = write_ptr - fetch_ptr;

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------
    // Words pass one register before the ring, so nothing but a flop sits
    // behind the block RAM output of the crossing FIFO. in_ready is a flop
    // too and keeps three words of margin for the words still in flight.
    reg              room;
    reg              stage_valid;
    reg              stage_first;
    reg              stage_last;
    reg  [WIDTH-1:0] stage_data;

    assign in_ready = room;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            room        <= 1'b0;
            stage_valid <= 1'b0;
            stage_first <= 1'b0;
            stage_last  <= 1'b0;
            stage_data  <= {WIDTH{1'b0}};
        end else begin
            room        <= (used <= DEPTH - 3);
            stage_valid <= in_valid & room;
            stage_first <= in_first;
            stage_last  <= in_last;
            stage_data  <= in_data;
        end
    end

    // -----------------------------------------------------------------------
    // Fill
    // -----------------------------------------------------------------------
    // A partial frame that fills the whole ring can never complete. It is
    // thrown away so the ring cannot lock up on a cut or oversized frame,
    // and the rest of it is dropped up to the next first word.
    wire             overflow = ~room & in_frame & (frame_start == fetch_ptr);
    wire             store    = stage_valid & (stage_first | in_frame);
    wire [PTR-1:0]   store_at = stage_first ? frame_start : write_ptr;

    // A word is never fetched in the cycle it is written, so read-write
    // collisions are marked don't-care and Yosys adds no bypass logic on the
    // block RAM output.
    (* no_rw_check *)
    reg  [WIDTH:0]   ring [0:DEPTH-1];

    always @(posedge clk) begin
        if (store)
            ring[store_at[ADDR_BITS-1:0]] <= {stage_last, stage_data};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_ptr    <= {PTR{1'b0}};
            frame_start  <= {PTR{1'b0}};
            complete_end <= {PTR{1'b0}};
            in_frame     <= 1'b0;
        end else begin
            complete_end <= frame_start;

            if (overflow) begin
                write_ptr <= frame_start;
                in_frame  <= 1'b0;
            end else if (store) begin
                write_ptr <= store_at + 1'b1;
                in_frame  <= ~stage_last;
                if (stage_last)
                    frame_start <= store_at + 1'b1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Prefetch
    // -----------------------------------------------------------------------
    // Only words of complete frames are fetched. The block RAM output goes
    // to a plain flop before any logic, and the fetch decision uses
    // registered state alone, so a four-word queue covers the two cycles of
    // read latency at one word per cycle. The queue drains through a
    // registered stage, so the MAC's ready and the queue's read multiplexer
    // never meet in one cycle.
    reg  [1:0]       fetched;
    reg  [WIDTH:0]   ram_word;
    reg  [WIDTH:0]   ram_hold;
    reg  [WIDTH:0]   slot [0:3];
    reg  [1:0]       slot_write;
    reg  [1:0]       slot_read;
    reg  [2:0]       count;

    wire             queue_ready;
    wire [2:0]       reserved = count + {2'b00, fetched[0]} + {2'b00, fetched[1]};
    wire             fetch    = (fetch_ptr != complete_end) && (reserved < 3'd4);
    wire             pop      = queue_ready & (count != 3'd0);

    always @(posedge clk)
        ram_word <= ring[fetch_ptr[ADDR_BITS-1:0]];

    always @(posedge clk)
        if (fetched[1])
            slot[slot_write] <= ram_hold;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fetch_ptr  <= {PTR{1'b0}};
            fetched    <= 2'b00;
            ram_hold   <= {(WIDTH+1){1'b0}};
            slot_write <= 2'd0;
            slot_read  <= 2'd0;
            count      <= 3'd0;
        end else begin
            fetched  <= {fetched[0], fetch};
            ram_hold <= ram_word;
            if (fetch)
                fetch_ptr <= fetch_ptr + 1'b1;
            if (fetched[1])
                slot_write <= slot_write + 1'b1;
            if (pop)
                slot_read <= slot_read + 1'b1;
            count <= count + {2'b00, fetched[1]} - {2'b00, pop};
        end
    end

    stream_stage #(.WIDTH(WIDTH + 1)) u_out (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (count != 3'd0),
        .in_ready  (queue_ready),
        .in_data   (slot[slot_read]),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  ({out_last, out_data})
    );

endmodule
