// ---------------------------------------------------------------------------
// eth_mac_rx.v : receive filter, FCS check and request buffer
// ---------------------------------------------------------------------------
module eth_mac_rx (
    input  wire        clk,
    input  wire        rst,

    input  wire        rx_dv,
    input  wire        rx_er,
    input  wire [7:0]  rx_data,

    input  wire [47:0] board_mac,
    input  wire        mac_valid,

    output wire        out_valid,
    input  wire        out_ready,
    output wire        out_first,
    output wire        out_last,
    output wire [7:0]  out_data
);

    localparam [1:0] HUNT  = 2'd0,
                     DATA  = 2'd1,
                     SKIP  = 2'd2,
                     CLOSE = 2'd3;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    // -----------------------------------------------------------------------
    // Frame check
    // -----------------------------------------------------------------------
    // Every test on the byte position is a flop set one byte ahead, and the
    // frame is judged in CLOSE, the cycle after its last byte, so no adder
    // or wide compare sits in front of the slot RAM or the slot table.
    reg  [1:0]  state;
    reg  [11:0] count;
    reg  [11:0] trail;
    reg  [3:0]  position;
    reg  [47:0] address;
    reg  [31:0] crc;
    reg         crc_match;
    reg         error;
    reg         match_board;
    reg         match_broadcast;
    reg         type_ok;
    reg         request_ok;
    reg         long_enough;
    reg         slot_taken;
    wire [31:0] crc_next;

    eth_crc32 u_crc (.crc_in(crc), .data(rx_data), .crc_out(crc_next));

    // -----------------------------------------------------------------------
    // Two frame slots of 256 bytes
    // -----------------------------------------------------------------------
    reg  [1:0]  slot_full;
    reg  [7:0]  slot_last [0:1];
    reg         write_slot;
    reg         read_slot;
    reg         in_payload;
    reg  [7:0]  write_index;
    // A slot is read only after its frame has ended, so read-write
    // collisions are don't-care.
    (* no_rw_check *)
    reg  [7:0]  slot_ram [0:511];

    wire        store = (state == DATA) && rx_dv && in_payload && slot_taken;

    always @(posedge clk) begin
        if (store)
            slot_ram[{write_slot, write_index}] <= rx_data;
    end

    wire        frame_good = !error && crc_match && (match_board || match_broadcast) &&
                             type_ok && request_ok && slot_taken && long_enough;

    // -----------------------------------------------------------------------
    // Drain to the request FIFO
    // -----------------------------------------------------------------------
    // One byte is offered every third cycle at most. The outputs are flops
    // loaded straight from the block RAM, and the read address waits one
    // cycle after each change before its byte is taken.
    reg  [8:0]  read_index;
    reg  [7:0]  read_byte;
    reg         settle;
    reg         drain_valid;
    reg         drain_first;
    reg         drain_last;
    reg  [7:0]  drain_byte;

    wire        drain_fire = drain_valid & out_ready;
    wire        drain_load = ~drain_valid & ~settle & slot_full[read_slot];

    assign out_valid = drain_valid;
    assign out_first = drain_first;
    assign out_last  = drain_last;
    assign out_data  = drain_byte;

    always @(posedge clk)
        read_byte <= slot_ram[{read_slot, read_index[7:0]}];

    // -----------------------------------------------------------------------
    // Receive sequencer
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= HUNT;
            count           <= 12'd0;
            trail           <= 12'd0;
            position        <= 4'd0;
            address         <= 48'd0;
            crc             <= 32'hFFFFFFFF;
            crc_match       <= 1'b0;
            error           <= 1'b0;
            match_board     <= 1'b0;
            match_broadcast <= 1'b0;
            type_ok         <= 1'b0;
            request_ok      <= 1'b0;
            long_enough     <= 1'b0;
            slot_taken      <= 1'b0;
            slot_full       <= 2'b00;
            slot_last[0]    <= 8'd0;
            slot_last[1]    <= 8'd0;
            write_slot      <= 1'b0;
            read_slot       <= 1'b0;
            in_payload      <= 1'b0;
            write_index     <= 8'd0;
            read_index      <= 9'd0;
            settle          <= 1'b0;
            drain_valid     <= 1'b0;
            drain_first     <= 1'b0;
            drain_last      <= 1'b0;
            drain_byte      <= 8'd0;
        end else begin
            settle <= drain_fire;

            if (drain_load) begin
                drain_valid <= 1'b1;
                drain_first <= (read_index == 9'd0);
                drain_last  <= (read_index[7:0] == slot_last[read_slot]);
                drain_byte  <= read_byte;
            end

            if (drain_fire) begin
                drain_valid <= 1'b0;
                if (drain_last) begin
                    slot_full[read_slot] <= 1'b0;
                    read_slot            <= ~read_slot;
                    read_index           <= 9'd0;
                end else begin
                    read_index <= read_index + 1'b1;
                end
            end

            case (state)
                HUNT: begin
                    count           <= 12'd0;
                    position        <= 4'd0;
                    address         <= board_mac;
                    crc             <= 32'hFFFFFFFF;
                    error           <= 1'b0;
                    match_board     <= 1'b1;
                    match_broadcast <= 1'b1;
                    type_ok         <= 1'b1;
                    request_ok      <= 1'b1;
                    long_enough     <= 1'b0;
                    in_payload      <= 1'b0;
                    write_index     <= 8'd0;
                    if (rx_dv) begin
                        if (rx_data == 8'hD5) begin
                            slot_taken <= mac_valid && !slot_full[write_slot];
                            state      <= DATA;
                        end else if (rx_data != 8'h55) begin
                            state <= SKIP;
                        end
                    end
                end

                DATA: begin
                    if (rx_dv) begin
                        crc         <= crc_next;
                        count       <= count + {11'd0, !count[11]};
                        trail       <= count - 12'd18;
                        long_enough <= long_enough || count == 12'd18;
                        if (rx_er)
                            error <= 1'b1;
                        if (position != 4'd15)
                            position <= position + 4'd1;
                        if (position < 4'd6) begin
                            address <= {address[39:0], 8'd0};
                            if (rx_data != address[47:40])
                                match_board <= 1'b0;
                            if (rx_data != 8'hFF)
                                match_broadcast <= 1'b0;
                        end
                        if (position == 4'd12 && rx_data != 8'h88)
                            type_ok <= 1'b0;
                        if (position == 4'd13 && rx_data != 8'hB5)
                            type_ok <= 1'b0;
                        if (position == 4'd14 && rx_data != 8'h10)
                            request_ok <= 1'b0;
                        if (position == 4'd13)
                            in_payload <= 1'b1;
                        if (store) begin
                            write_index <= write_index + 8'd1;
                            if (write_index == 8'd255)
                                in_payload <= 1'b0;
                        end
                    end else begin
                        crc_match <= crc == CRC_RESIDUE;
                        state     <= CLOSE;
                    end
                end

                CLOSE: begin
                    if (frame_good) begin
                        slot_full[write_slot] <= 1'b1;
                        slot_last[write_slot] <= (trail[11:8] != 4'd0) ? 8'd255 : trail[7:0];
                        write_slot            <= ~write_slot;
                    end
                    state <= HUNT;
                end

                SKIP: begin
                    if (!rx_dv)
                        state <= HUNT;
                end

                default: state <= HUNT;
            endcase
        end
    end

endmodule
