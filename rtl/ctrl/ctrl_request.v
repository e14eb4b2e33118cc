// ---------------------------------------------------------------------------
// ctrl_request.v : register request execution and reply cache
// ---------------------------------------------------------------------------
module ctrl_request #(
    parameter SENT_TIMEOUT = 50000
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire        in_first,
    input  wire        in_last,
    input  wire [7:0]  in_data,

    output wire        out_valid,
    input  wire        out_ready,
    output wire        out_first,
    output wire        out_last,
    output wire        out_ack,
    output reg  [7:0]  out_data,
    input  wire        sent_toggle,

    output reg         reg_write,
    output reg  [15:0] reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    output reg         request_done,

    output reg  [4:0]  reset_start,
    input  wire        reset_busy
);

    localparam [3:0] COLLECT    = 4'd0,
                     CHECK      = 4'd1,
                     SCAN       = 4'd2,
                     LOAD       = 4'd3,
                     ACCESS     = 4'd4,
                     STORE      = 4'd5,
                     SEND       = 4'd6,
                     WAIT_SENT  = 4'd7,
                     RESET      = 4'd8,
                     WAIT_RESET = 4'd9;

    localparam [15:0] CONTROL_ADDR = 16'h0008;

    (* fsm_encoding = "none" *)
    reg  [3:0]  state;

    // -----------------------------------------------------------------------
    // Request buffer
    // -----------------------------------------------------------------------
    reg  [7:0]  request_ram [0:255];
    reg  [8:0]  length;
    reg         in_frame;
    reg  [7:0]  msg_type;
    reg  [7:0]  version;
    reg  [15:0] sequence_number;
    reg  [7:0]  op_count;

    wire        collecting = (state == COLLECT);
    wire        take       = in_valid & collecting & (in_first | in_frame);
    wire [8:0]  take_index = in_first ? 9'd0 : length;

    assign in_ready = collecting;

    always @(posedge clk) begin
        if (take && !take_index[8])
            request_ram[take_index[7:0]] <= in_data;
    end

    // -----------------------------------------------------------------------
    // Reply cache
    // -----------------------------------------------------------------------
    // The cache holds the operations of the last executed request. It and
    // the sequence number sit on the hard reset only, so a retry after a
    // ctrl soft reset is still answered from the cache.
    reg  [7:0]  cache_ram [0:127];
    reg         cache_valid;
    reg  [15:0] cached_sequence;
    reg  [7:0]  cache_count;

    reg         cache_write;
    reg  [6:0]  cache_index;
    reg  [7:0]  cache_byte;

    always @(posedge clk) begin
        if (cache_write)
            cache_ram[cache_index] <= cache_byte;
    end

    // -----------------------------------------------------------------------
    // Operation walk
    // -----------------------------------------------------------------------
    reg  [3:0]  op_index;
    reg  [2:0]  byte_index;
    reg         write_op;
    reg  [31:0] op_data;

    wire [7:0]  op_byte = request_ram[{op_index, 3'b000} + 8'd8 + {5'd0, byte_index}];
    wire [8:0]  needed  = {op_count[4:0], 3'b000} + 9'd8;
    wire        count_ok = (op_count != 8'd0) && (op_count <= 8'd16);

    // -----------------------------------------------------------------------
    // Reply sender
    // -----------------------------------------------------------------------
    reg         malformed;
    reg  [7:0]  send_index;
    reg  [4:0]  reset_pending;
    reg         toggle_start;
    reg  [15:0] wait_count;

    wire [15:0] reply_sequence = malformed ? sequence_number : cached_sequence;
    wire [7:0]  reply_count    = malformed ? op_count : cache_count;
    wire [7:0]  send_length    = malformed ? 8'd8 : {cache_count[4:0], 3'b000} + 8'd8;

    always @(*) begin
        case (send_index)
            8'd0:    out_data = 8'h11;
            8'd1:    out_data = 8'h01;
            8'd2:    out_data = reply_sequence[15:8];
            8'd3:    out_data = reply_sequence[7:0];
            8'd4:    out_data = reply_count;
            8'd5:    out_data = {7'd0, malformed};
            8'd6:    out_data = 8'h00;
            8'd7:    out_data = 8'h00;
            default: out_data = cache_ram[send_index[6:0] - 7'd8];
        endcase
    end

    assign out_valid = (state == SEND);
    assign out_first = (send_index == 8'd0);
    assign out_last  = (send_index == send_length - 1'b1);
    assign out_ack   = (reset_pending != 5'd0);

    // -----------------------------------------------------------------------
    // Sequencer
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= COLLECT;
            length          <= 9'd0;
            in_frame        <= 1'b0;
            msg_type        <= 8'd0;
            version         <= 8'd0;
            sequence_number <= 16'd0;
            op_count        <= 8'd0;
            cache_valid     <= 1'b0;
            cached_sequence <= 16'd0;
            cache_count     <= 8'd0;
            cache_write     <= 1'b0;
            cache_index     <= 7'd0;
            cache_byte      <= 8'd0;
            op_index        <= 4'd0;
            byte_index      <= 3'd0;
            write_op        <= 1'b0;
            op_data         <= 32'd0;
            malformed       <= 1'b0;
            send_index      <= 8'd0;
            reset_pending   <= 5'd0;
            toggle_start    <= 1'b0;
            wait_count      <= 16'd0;
            reg_write       <= 1'b0;
            reg_addr        <= 16'd0;
            reg_wdata       <= 32'd0;
            request_done    <= 1'b0;
            reset_start     <= 5'd0;
        end else begin
            cache_write  <= 1'b0;
            reg_write    <= 1'b0;
            request_done <= 1'b0;
            reset_start  <= 5'd0;

            case (state)
                // collect one request frame
                COLLECT: begin
                    if (take) begin
                        in_frame <= ~in_last;
                        if (!take_index[8])
                            length <= take_index + 1'b1;
                        case (take_index)
                            9'd0: msg_type       <= in_data;
                            9'd1: version        <= in_data;
                            9'd2: sequence_number[15:8] <= in_data;
                            9'd3: sequence_number[7:0]  <= in_data;
                            9'd4: op_count       <= in_data;
                            default: ;
                        endcase
                        if (in_last)
                            state <= CHECK;
                    end
                end

                // retry rule, then header checks
                CHECK: begin
                    op_index   <= 4'd0;
                    byte_index <= 3'd0;
                    send_index <= 8'd0;
                    if (cache_valid && sequence_number == cached_sequence) begin
                        malformed <= 1'b0;
                        state     <= SEND;
                    end else if (msg_type != 8'h10 || version != 8'h01 || !count_ok || length < needed) begin
                        malformed <= 1'b1;
                        state     <= SEND;
                    end else begin
                        state <= SCAN;
                    end
                end

                // every opcode is checked before anything executes
                SCAN: begin
                    if (op_byte > 8'd1) begin
                        malformed <= 1'b1;
                        state     <= SEND;
                    end else if ({4'd0, op_index} == op_count - 1'b1) begin
                        op_index      <= 4'd0;
                        reset_pending <= 5'd0;
                        state         <= LOAD;
                    end else begin
                        op_index <= op_index + 1'b1;
                    end
                end

                // read the eight bytes of one operation
                LOAD: begin
                    case (byte_index)
                        3'd0: write_op        <= op_byte[0];
                        3'd2: reg_addr[15:8]  <= op_byte;
                        3'd3: reg_addr[7:0]   <= op_byte;
                        3'd4: op_data[31:24]  <= op_byte;
                        3'd5: op_data[23:16]  <= op_byte;
                        3'd6: op_data[15:8]   <= op_byte;
                        3'd7: op_data[7:0]    <= op_byte;
                        default: ;
                    endcase
                    if (byte_index < 3'd4) begin
                        cache_write <= 1'b1;
                        cache_index <= {op_index, byte_index};
                        cache_byte  <= op_byte;
                    end
                    byte_index <= byte_index + 1'b1;
                    if (byte_index == 3'd7)
                        state <= ACCESS;
                end

                ACCESS: begin
                    if (write_op) begin
                        reg_write <= 1'b1;
                        reg_wdata <= op_data;
                        if (reg_addr == CONTROL_ADDR)
                            reset_pending <= reset_pending | op_data[12:8];
                    end else begin
                        op_data <= reg_rdata;
                    end
                    byte_index <= 3'd4;
                    state      <= STORE;
                end

                // returned data into bytes 4 to 7
                STORE: begin
                    cache_write <= 1'b1;
                    cache_index <= {op_index, byte_index};
                    case (byte_index[1:0])
                        2'd0: cache_byte <= op_data[31:24];
                        2'd1: cache_byte <= op_data[23:16];
                        2'd2: cache_byte <= op_data[15:8];
                        default: cache_byte <= op_data[7:0];
                    endcase
                    byte_index <= byte_index + 1'b1;
                    if (byte_index == 3'd7) begin
                        op_index <= op_index + 1'b1;
                        if ({4'd0, op_index} == op_count - 1'b1) begin
                            cache_valid    <= 1'b1;
                            cached_sequence <= sequence_number;
                            cache_count    <= op_count;
                            malformed      <= 1'b0;
                            request_done   <= 1'b1;
                            state          <= SEND;
                        end else begin
                            state <= LOAD;
                        end
                    end
                end

                SEND: begin
                    toggle_start <= sent_toggle;
                    wait_count   <= 16'd0;
                    if (out_ready) begin
                        send_index <= send_index + 1'b1;
                        if (out_last)
                            state <= (reset_pending != 5'd0) ? WAIT_SENT : COLLECT;
                    end
                end

                // soft resets wait until the reply has left the MAC
                WAIT_SENT: begin
                    wait_count <= wait_count + 1'b1;
                    if (sent_toggle != toggle_start || wait_count == SENT_TIMEOUT - 1)
                        state <= RESET;
                end

                RESET: begin
                    reset_start   <= reset_pending;
                    reset_pending <= 5'd0;
                    state         <= WAIT_RESET;
                end

                WAIT_RESET: begin
                    if (!reset_busy && reset_start == 5'd0)
                        state <= COLLECT;
                end

                default: state <= COLLECT;
            endcase
        end
    end

endmodule
