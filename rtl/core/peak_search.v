// ---------------------------------------------------------------------------
// peak_search.v : floor, threshold and window search of one root
// ---------------------------------------------------------------------------
`include "prach_defs.vh"

module peak_search #(
    parameter LEAK_TABLE_FILE = "rtl/core/search_leak_table.hex"
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire                   start,
    input  wire [2:0]             root,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`CFG_WIDTH-1:0]  cfg,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire                   in_valid,
    input  wire [7:0]             in_index,
    input  wire [47:0]            in_data,
    input  wire                   in_last,

    output reg                    busy,
    output reg                    res_valid,
    input  wire                   res_ready,
    output reg                    res_last,
    output wire [111:0]           res_data
);

    localparam [47:0] NO_DETECT = {48{1'b1}};

    localparam [3:0] MATH_IDLE      = 4'd0,
                     MATH_GRID      = 4'd1,
                     MATH_REACH     = 4'd2,
                     MATH_LIMIT     = 4'd3,
                     MATH_LOAD      = 4'd4,
                     MATH_FLOOR_MUL = 4'd5,
                     MATH_FLOOR_DIV = 4'd6,
                     MATH_SCAN      = 4'd7,
                     MATH_LEVEL_MUL = 4'd8,
                     MATH_LEVEL_DIV = 4'd9,
                     MATH_READY     = 4'd10;

    localparam [2:0] PASS_WINDOW     = 3'd0,
                     PASS_WINDOW_END = 3'd1,
                     PASS_SCAN_WAIT  = 3'd2,
                     PASS_SCAN       = 3'd3,
                     PASS_SCAN_END   = 3'd4,
                     PASS_FREE       = 3'd5;

    localparam [2:0] EMIT_LOOK   = 3'd0,
                     EMIT_SELECT = 3'd1,
                     EMIT_WAIT   = 3'd2,
                     EMIT_WORK   = 3'd3,
                     EMIT_OFFER  = 3'd4,
                     EMIT_FINAL  = 3'd5,
                     EMIT_LAST   = 3'd6;

    localparam [1:0] KIND_WINDOW = 2'd0,
                     KIND_SCAN   = 2'd1,
                     KIND_EMIT   = 2'd2;

    localparam [2:0] TA_IDLE   = 3'd0,
                     TA_DIFF   = 3'd1,
                     TA_SCALE  = 3'd2,
                     TA_SIGN   = 3'd3,
                     TA_DIVIDE = 3'd4;

    reg  [3:0] math;
    reg  [2:0] pass;
    reg  [2:0] emit;

    wire       begin_root = start && !busy;

    // -----------------------------------------------------------------------
    // Root configuration
    // -----------------------------------------------------------------------
    reg [2:0]  ordinal;
    reg [7:0]  ncs;
    reg [15:0] c1;
    reg [15:0] c2;
    reg        scs;
    reg [1:0]  mu_ul;

    always @(posedge clk) begin
        if (begin_root) begin
            ordinal <= root;
            ncs     <= cfg[`CFG_NCS];
            c1      <= cfg[`CFG_C1];
            c2      <= cfg[`CFG_C2];
            scs     <= cfg[`CFG_SCS];
            mu_ul   <= cfg[`CFG_MU_UL];
        end
    end

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------
    reg        in_valid_q;
    reg        in_last_q;
    reg [7:0]  in_index_q;
    reg [47:0] in_data_q;

    always @(posedge clk or posedge rst) begin
        if (rst)
            in_valid_q <= 1'b0;
        else
            in_valid_q <= in_valid;
    end

    always @(posedge clk) begin
        in_last_q  <= in_last;
        in_index_q <= in_index;
        in_data_q  <= in_data;
    end

    reg        loading;
    reg        loaded_all;
    reg [7:0]  loaded;

    wire take = loading && in_valid_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            loading    <= 1'b0;
            loaded_all <= 1'b0;
            loaded     <= 8'd0;
        end else if (begin_root) begin
            loading    <= 1'b1;
            loaded_all <= 1'b0;
            loaded     <= 8'd0;
        end else if (take) begin
            loading    <= !in_last_q;
            loaded_all <= in_last_q;
            loaded     <= loaded + 8'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Profile memory
    // -----------------------------------------------------------------------
    // The window pass reads sample n only after n + 1 samples have been
    // written, which relies on the reducer sending the profile in index
    // order. No read then meets a write to its address, so no collision logic
    // is built. The search testbench checks the order and the addresses.
    (* no_rw_check *)
    reg [47:0] profile [0:255];
    reg [47:0] profile_out;
    reg [47:0] staged;
    reg [47:0] word;

    wire       read_enable;
    wire [7:0] read_address;

    always @(posedge clk) begin
        if (take)
            profile[in_index_q] <= in_data_q;
        if (read_enable)
            profile_out <= profile[read_address];
    end

    // The staging register has a single load, so it is placed beside the
    // EBR and the slow block RAM output meets the 167 MHz target.
    always @(posedge clk) begin
        staged <= profile_out;
        word   <= staged;
    end

    // -----------------------------------------------------------------------
    // Shared arithmetic
    // -----------------------------------------------------------------------
    reg         mul_go;
    reg         div_go;
    reg         ta_launch;
    reg  [20:0] ta_value;
    reg  [55:0] total;
    reg  [7:0]  below_count;

    wire        arith_done;
    wire [63:0] quotient;

    // Only the remainder of 139 / NCS is used, and it is below 139.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  remainder;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        div_small = ta_launch || math == MATH_GRID;
    wire [19:0] div_value = ta_launch ? {ta_value[9:0], 10'd0} : {8'd139, 12'd0};
    wire [9:0]  div_rest  = ta_launch ? ta_value[19:10] : 10'd0;
    wire [6:0]  div_steps = ta_launch               ? 7'd10 :
                            math == MATH_GRID       ? 7'd8 :
                            math == MATH_FLOOR_DIV  ? 7'd58 : 7'd64;
    wire [9:0]  divisor   = ta_launch               ? 10'd834 :
                            math == MATH_GRID       ? {2'b00, ncs} :
                            math == MATH_FLOOR_DIV  ? 10'd3 : {2'b00, below_count};

    search_arith arith (
        .clk         (clk),
        .rst         (rst),
        .mul_start   (mul_go),
        .mul_factor  (math == MATH_FLOOR_MUL ? c1 : c2),
        .mul_operand (total),
        .div_start   (div_go | ta_launch),
        .div_small   (div_small),
        .div_value   (div_value),
        .div_rest    (div_rest),
        .div_steps   (div_steps),
        .divisor     (divisor),
        .done        (arith_done),
        .quotient    (quotient),
        .remainder   (remainder)
    );

    // -----------------------------------------------------------------------
    // Window geometry
    // -----------------------------------------------------------------------
    // Sample n lies in window 0 when 139 (n + 1) <= 192 NCS. Above window 0
    // it lies in window floor(139 (191 - n) / (192 NCS)) + 1, and that
    // quotient (band) and its remainder are stepped down by 139 per sample
    // from values set by 139 = W NCS + rem.
    reg  [7:0]  grid;
    reg  [7:0]  grid_rest;
    reg  [10:0] reach;
    reg  [6:0]  windows;
    reg  [5:0]  index_base;
    reg  [15:0] zero_end;
    reg  [15:0] band_wrap;

    wire [10:0] reach_sum = (ordinal[0] ? {3'd0, grid}       : 11'd0) +
                            (ordinal[1] ? {2'd0, grid, 1'b0} : 11'd0) +
                            (ordinal[2] ? {1'd0, grid, 2'b0} : 11'd0);
    wire [10:0] room      = 11'd64 - reach;
    wire        room_none = room[10] || room == 11'd0;
    wire        grid_less = {3'd0, grid} < room;

    wire [15:0] ncs_span  = {1'b0, ncs, 7'd0} + {2'b00, ncs, 6'd0};
    wire [15:0] rest_span = {1'b0, grid_rest, 7'd0} + {2'b00, grid_rest, 6'd0};

    // -----------------------------------------------------------------------
    // Read passes
    // -----------------------------------------------------------------------
    reg  [7:0]  cursor;
    reg  [15:0] arc;
    reg  [15:0] arc_ahead;
    reg  [7:0]  band;
    reg  [15:0] band_rest;
    reg         opening;
    reg         window_enable;
    reg  [7:0]  backlog;
    reg         backlog_any;

    // The read decision fans out to every stepping register, so the count of
    // samples waiting for the window pass is kept with a registered nonzero
    // flag instead of comparing the cursor with the write count.
    wire        window_read  = window_enable && backlog_any;
    wire [7:0]  backlog_next = backlog + {7'd0, take} - {7'd0, window_read};
    wire        scan_read    = pass == PASS_SCAN;
    reg         emit_read;
    reg  [7:0]  emit_delay;

    assign read_enable  = window_read | scan_read | emit_read;
    assign read_address = emit_read ? emit_delay : cursor;

    wire        in_zero   = ncs == 8'd0 || arc <= zero_end;
    wire        borrow    = band_rest < 16'd139;
    wire [7:0]  band_next = band + 8'd1;
    wire        closing   = cursor == 8'd191 ||
                            (in_zero ? ncs != 8'd0 && arc_ahead > zero_end : borrow);
    wire        searched  = in_zero ? windows != 7'd0 : band_next < {1'b0, windows};

    // -----------------------------------------------------------------------
    // Read tags
    // -----------------------------------------------------------------------
    reg        tag1_valid,    tagm_valid,    tag2_valid;
    reg [1:0]  tag1_kind,     tagm_kind,     tag2_kind;
    reg        tag1_first,    tagm_first,    tag2_first;
    reg        tag1_last,     tagm_last,     tag2_last;
    reg        tag1_searched, tagm_searched, tag2_searched;
    reg [5:0]  tag1_window,   tagm_window,   tag2_window;
    reg [7:0]  tag1_point,    tagm_point,    tag2_point;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tag1_valid <= 1'b0;
            tagm_valid <= 1'b0;
            tag2_valid <= 1'b0;
        end else begin
            tag1_valid <= read_enable;
            tagm_valid <= tag1_valid;
            tag2_valid <= tagm_valid;
        end
    end

    always @(posedge clk) begin
        tag1_kind     <= emit_read ? KIND_EMIT : scan_read ? KIND_SCAN : KIND_WINDOW;
        tag1_first    <= opening;
        tag1_last     <= closing;
        tag1_searched <= searched;
        tag1_window   <= in_zero ? 6'd0 : band_next[5:0];
        tag1_point    <= cursor;

        tagm_kind     <= tag1_kind;
        tagm_first    <= tag1_first;
        tagm_last     <= tag1_last;
        tagm_searched <= tag1_searched;
        tagm_window   <= tag1_window;
        tagm_point    <= tag1_point;

        tag2_kind     <= tagm_kind;
        tag2_first    <= tagm_first;
        tag2_last     <= tagm_last;
        tag2_searched <= tagm_searched;
        tag2_window   <= tagm_window;
        tag2_point    <= tagm_point;
    end

    wire window_sample = tag2_valid && tag2_kind == KIND_WINDOW;
    wire scan_sample   = tag2_valid && tag2_kind == KIND_SCAN;
    wire emit_sample   = tag2_valid && tag2_kind == KIND_EMIT;
    wire reads_pending = tag1_valid | tagm_valid | tag2_valid;

    // -----------------------------------------------------------------------
    // Sample comparisons
    // -----------------------------------------------------------------------
    // One comparator serves both the floor count and the entry test.
    reg  [47:0] level;

    wire        above = word > level;

    // The running maximum would close a loop through a 48-bit comparison, so
    // the next sample is compared one stage early both with the maximum and
    // with the sample ahead of it, and the choice waits for whether that
    // sample replaced the maximum.
    reg  [47:0] peak_power;
    reg  [7:0]  peak_delay;
    reg         beats_peak;
    reg         beats_word;
    reg         replaced;

    wire        higher  = replaced ? beats_word : beats_peak;
    wire        replace = window_sample && (tag2_first || higher);

    always @(posedge clk) begin
        beats_peak <= staged > peak_power;
        beats_word <= staged > word;
        replaced   <= replace;
    end

    // -----------------------------------------------------------------------
    // Window maxima
    // -----------------------------------------------------------------------
    // A maximum is written from its own register in the cycle after the
    // window's last sample, while the next window's first sample already
    // loads the register, so windows need no gap between them.
    (* ram_style = "distributed" *)
    reg [55:0] peaks [0:63];
    (* ram_style = "distributed" *)
    reg [7:0]  peak_delays [0:63];

    reg        peak_write;
    reg [5:0]  peak_slot;
    reg        window_done;

    always @(posedge clk) begin
        if (replace) begin
            peak_power <= word;
            peak_delay <= tag2_point;
        end
        peak_slot <= tag2_window;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            peak_write  <= 1'b0;
            window_done <= 1'b0;
        end else begin
            peak_write  <= window_sample && tag2_last && tag2_searched;
            window_done <= window_sample && tag2_point == 8'd191;
        end
    end

    always @(posedge clk) begin
        if (peak_write) begin
            peaks[peak_slot]       <= {peak_power, peak_delay};
            peak_delays[peak_slot] <= peak_delay;
        end
    end

    // -----------------------------------------------------------------------
    // Floor sums
    // -----------------------------------------------------------------------
    reg        below_valid;
    reg        below;
    reg [47:0] below_power;

    always @(posedge clk or posedge rst) begin
        if (rst)
            below_valid <= 1'b0;
        else
            below_valid <= scan_sample;
    end

    always @(posedge clk) begin
        below       <= !above;
        below_power <= word;
    end

    always @(posedge clk) begin
        if (begin_root) begin
            total <= 56'd0;
        end else if (take) begin
            total <= total + {8'd0, in_data_q};
        end else if (math == MATH_FLOOR_DIV && arith_done) begin
            total       <= 56'd0;
            below_count <= 8'd0;
        end else if (below_valid && below) begin
            total       <= total + {8'd0, below_power};
            below_count <= below_count + 8'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Leakage stream
    // -----------------------------------------------------------------------
    // Row r tests window r against every later window, so each pair is
    // tested once and window r is settled when its row leaves the pipeline.
    // The stream opens with window 0 alone, and each row's first read is the
    // next row's own window, which is kept for it.
    reg        stream_active;
    reg        stream_prime;
    reg [5:0]  stream_row;
    reg [5:0]  stream_column;
    reg [5:0]  windows_last;

    wire       stream_first = stream_prime || stream_column == stream_row + 6'd1;
    wire       stream_end   = stream_prime || stream_column == windows_last;
    wire       stream_final = stream_prime ? windows_last == 6'd0 : stream_row + 6'd2 == windows[5:0];

    wire [55:0] peak_read = peaks[stream_column];

    reg        pair_valid;
    reg        pair_prime;
    reg        pair_first;
    reg        pair_end;
    reg        pair_final;
    reg [5:0]  pair_row;
    reg [5:0]  pair_column;
    reg [47:0] pair_power;
    reg [7:0]  pair_delay;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stream_active <= 1'b0;
            stream_prime  <= 1'b0;
            stream_row    <= 6'd0;
            stream_column <= 6'd0;
            pair_valid    <= 1'b0;
        end else begin
            pair_valid <= stream_active;
            if (begin_root) begin
                stream_active <= 1'b0;
            end else if (window_done && windows != 7'd0) begin
                stream_active <= 1'b1;
                stream_prime  <= 1'b1;
                stream_row    <= 6'd0;
                stream_column <= 6'd0;
            end else if (stream_active) begin
                stream_prime <= 1'b0;
                if (stream_end) begin
                    if (stream_final) begin
                        stream_active <= 1'b0;
                    end else begin
                        stream_row    <= stream_prime ? 6'd0 : stream_row + 6'd1;
                        stream_column <= stream_prime ? 6'd1 : stream_row + 6'd2;
                    end
                end else begin
                    stream_column <= stream_column + 6'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        pair_prime  <= stream_prime;
        pair_first  <= stream_first;
        pair_end    <= stream_end;
        pair_final  <= stream_final;
        pair_row    <= stream_row;
        pair_column <= stream_column;
        pair_power  <= peak_read[55:8];
        pair_delay  <= peak_read[7:0];
    end

    reg [47:0] fixed_power;
    reg [7:0]  fixed_delay;
    reg [47:0] next_power;
    reg [7:0]  next_delay;

    always @(posedge clk) begin
        if (pair_valid && pair_first) begin
            next_power <= pair_power;
            next_delay <= pair_delay;
        end
        if (pair_valid && pair_end) begin
            fixed_power <= pair_first ? pair_power : next_power;
            fixed_delay <= pair_first ? pair_delay : next_delay;
        end
    end

    // -----------------------------------------------------------------------
    // Leakage test
    // -----------------------------------------------------------------------
    wire       leak_hit;
    wire [5:0] leak_target;
    wire       leak_mark;
    wire [6:0] leak_tag;

    search_leak #(
        .TABLE_FILE (LEAK_TABLE_FILE)
    ) leak (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (pair_valid && !pair_prime),
        .fixed_power  (fixed_power),
        .fixed_delay  (fixed_delay),
        .fixed_window (pair_row),
        .other_power  (pair_power),
        .other_delay  (pair_delay),
        .other_window (pair_column),
        .in_mark      (pair_valid && pair_end && (!pair_prime || pair_final)),
        .in_tag       ({pair_final, pair_row}),
        .hit          (leak_hit),
        .target       (leak_target),
        .out_mark     (leak_mark),
        .out_tag      (leak_tag)
    );

    // Each window's flag is cleared when the window pass writes its maximum,
    // which is always before the first test of the root.
    (* ram_style = "distributed" *)
    reg        suppression [0:63];
    reg [6:0]  settled;

    always @(posedge clk) begin
        if (peak_write)
            suppression[peak_slot] <= 1'b0;
        else if (leak_hit)
            suppression[leak_target] <= 1'b1;
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            settled <= 7'd0;
        else if (begin_root)
            settled <= 7'd0;
        else if (leak_mark)
            settled <= leak_tag[6] ? windows : {1'b0, leak_tag[5:0]} + 7'd1;
    end

    // -----------------------------------------------------------------------
    // Timing advance
    // -----------------------------------------------------------------------
    reg         ta_go;
    reg         ta_done;
    reg  [2:0]  ta_state;
    reg  [7:0]  emit_origin;
    reg  [16:0] delay_term;
    reg  [16:0] origin_term;
    reg  [20:0] numerator;
    reg  [15:0] advance;

    wire [2:0]  ta_shift = {1'b0, mu_ul} + 3'd1 - {2'b00, scs};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ta_state  <= TA_IDLE;
            ta_done   <= 1'b0;
            ta_launch <= 1'b0;
        end else if (ta_go) begin
            ta_state  <= TA_DIFF;
            ta_done   <= 1'b0;
            ta_launch <= 1'b0;
        end else begin
            ta_launch <= ta_state == TA_SIGN && !ta_value[20];
            case (ta_state)
                TA_DIFF:   ta_state <= TA_SCALE;
                TA_SCALE:  ta_state <= TA_SIGN;
                TA_SIGN:   begin
                    ta_state <= ta_value[20] ? TA_IDLE : TA_DIVIDE;
                    ta_done  <= ta_value[20];
                end
                TA_DIVIDE: if (arith_done) begin
                    ta_state <= TA_IDLE;
                    ta_done  <= 1'b1;
                end
                default:   ta_state <= TA_IDLE;
            endcase
        end
    end

    // The quotient stays below 1,024 (278 x 191 x 16 / 834), so the
    // division starts with the upper ten bits as its remainder.
    always @(posedge clk) begin
        if (ta_go) begin
            delay_term  <= {1'b0, emit_delay, 8'd0} + {5'd0, emit_delay, 4'd0} + {7'd0, emit_delay, 2'd0} + {8'd0, emit_delay, 1'd0};
            origin_term <= {1'b0, emit_origin, 8'd0} + {2'd0, emit_origin, 7'd0};
        end
        if (ta_state == TA_DIFF)
            numerator <= {4'd0, delay_term} - {4'd0, origin_term};
        if (ta_state == TA_SCALE)
            ta_value <= (numerator << ta_shift) + 21'd417;
        if (ta_state == TA_SIGN && ta_value[20])
            advance <= 16'd0;
        else if (ta_state == TA_DIVIDE && arith_done)
            advance <= {6'd0, quotient[9:0]};
    end

    // -----------------------------------------------------------------------
    // Float conversion
    // -----------------------------------------------------------------------
    reg         float_go;
    reg  [47:0] emit_power;
    wire        float_busy;
    wire [31:0] float_result;

    search_float float_unit (
        .clk    (clk),
        .rst    (rst),
        .start  (float_go),
        .value  (emit == EMIT_FINAL ? level : emit_power),
        .busy   (float_busy),
        .result (float_result)
    );

    reg [5:0] preamble;

    // Entry record: power, preamble, delay, TA and float power. The threshold
    // record carries only the float.
    assign res_data = res_last ? {80'd0, float_result}
                               : {emit_power, 2'b00, preamble, emit_delay, advance, float_result};

    // -----------------------------------------------------------------------
    // Threshold sequencer
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            math           <= MATH_IDLE;
            mul_go         <= 1'b0;
            div_go         <= 1'b0;
            level          <= 48'd0;
            grid           <= 8'd0;
            grid_rest      <= 8'd0;
            reach          <= 11'd0;
            windows        <= 7'd0;
            windows_last   <= 6'd0;
            index_base     <= 6'd0;
            zero_end       <= 16'd0;
            band_wrap      <= 16'd0;
        end else begin
            mul_go <= 1'b0;
            div_go <= 1'b0;

            if (begin_root) begin
                div_go <= 1'b1;
                math   <= MATH_GRID;
            end else begin
                case (math)
                    // Window count
                    MATH_GRID: if (arith_done) begin
                        grid      <= ncs == 8'd0 ? 8'd1 : quotient[7:0];
                        grid_rest <= remainder[7:0];
                        math      <= MATH_REACH;
                    end

                    MATH_REACH: begin
                        reach     <= reach_sum;
                        zero_end  <= ncs_span;
                        band_wrap <= ncs_span - 16'd139;
                        math      <= MATH_LIMIT;
                    end

                    MATH_LIMIT: begin
                        windows      <= room_none ? 7'd0 : grid_less ? grid[6:0] : room[6:0];
                        windows_last <= room_none ? 6'd0 : grid_less ? grid[5:0] - 6'd1 : room[5:0] - 6'd1;
                        index_base   <= reach[5:0];
                        math         <= MATH_LOAD;
                    end

                    // Floor
                    MATH_LOAD: if (loaded_all) begin
                        mul_go <= 1'b1;
                        math   <= MATH_FLOOR_MUL;
                    end

                    MATH_FLOOR_MUL: if (arith_done) begin
                        div_go <= 1'b1;
                        math   <= MATH_FLOOR_DIV;
                    end

                    MATH_FLOOR_DIV: if (arith_done) begin
                        level <= quotient[57:48] != 10'd0 ? NO_DETECT : quotient[47:0];
                        math  <= MATH_SCAN;
                    end

                    // Threshold
                    MATH_SCAN: if (pass == PASS_FREE) begin
                        mul_go <= 1'b1;
                        math   <= MATH_LEVEL_MUL;
                    end

                    MATH_LEVEL_MUL: if (arith_done) begin
                        if (below_count == 8'd0) begin
                            level <= NO_DETECT;
                            math  <= MATH_READY;
                        end else begin
                            div_go <= 1'b1;
                            math   <= MATH_LEVEL_DIV;
                        end
                    end

                    MATH_LEVEL_DIV: if (arith_done) begin
                        level <= quotient[63:48] != 16'd0 ? NO_DETECT : quotient[47:0];
                        math  <= MATH_READY;
                    end

                    default: ;
                endcase
            end
        end
    end

    // -----------------------------------------------------------------------
    // Pass sequencer
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pass      <= PASS_FREE;
            cursor    <= 8'd0;
            arc       <= 16'd0;
            arc_ahead <= 16'd0;
            band      <= 8'd0;
            band_rest <= 16'd0;
            opening   <= 1'b0;
            window_enable <= 1'b0;
            backlog       <= 8'd0;
            backlog_any   <= 1'b0;
        end else if (begin_root) begin
            pass          <= PASS_WINDOW;
            cursor        <= 8'd0;
            opening       <= 1'b1;
            window_enable <= 1'b0;
            backlog       <= 8'd0;
            backlog_any   <= 1'b0;
        end else begin
            backlog     <= backlog_next;
            backlog_any <= backlog_next != 8'd0;

            if (math == MATH_LIMIT) begin
                window_enable <= 1'b1;
                arc       <= 16'd139;
                arc_ahead <= 16'd278;
                band      <= grid_rest == 8'd0 ? grid - 8'd1 : grid;
                band_rest <= grid_rest == 8'd0 ? band_wrap : rest_span - 16'd139;
            end

            case (pass)
                // Window maxima, following the input
                PASS_WINDOW: if (window_read) begin
                    cursor    <= cursor + 8'd1;
                    opening   <= closing;
                    arc       <= arc_ahead;
                    arc_ahead <= arc_ahead + 16'd139;
                    band      <= borrow ? band - 8'd1 : band;
                    band_rest <= borrow ? band_rest + band_wrap : band_rest - 16'd139;
                    if (cursor == 8'd191) begin
                        window_enable <= 1'b0;
                        pass          <= PASS_WINDOW_END;
                    end
                end

                PASS_WINDOW_END: if (window_done) begin
                    cursor <= 8'd0;
                    pass   <= PASS_SCAN_WAIT;
                end

                // Floor count and sum
                PASS_SCAN_WAIT: if (math == MATH_SCAN)
                    pass <= PASS_SCAN;

                PASS_SCAN: begin
                    cursor <= cursor + 8'd1;
                    if (cursor == 8'd191)
                        pass <= PASS_SCAN_END;
                end

                PASS_SCAN_END: if (!reads_pending && !below_valid)
                    pass <= PASS_FREE;

                default: ;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Entry sequencer
    // -----------------------------------------------------------------------
    // The tests of the current window are registered, and a new index waits
    // one cycle in EMIT_LOOK for them.
    reg  [6:0] emit_index;
    reg        look_end;
    reg        look_settled;
    reg        look_suppressed;
    reg        fetched;
    reg        fetched_above;
    reg        emit_above;

    wire [7:0] origin_next = emit_index == 7'd0 ? 8'd139 - ncs : emit_origin - ncs;

    always @(posedge clk) begin
        look_end        <= emit_index == windows;
        look_settled    <= emit_index < settled;
        look_suppressed <= suppression[emit_index[5:0]];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fetched       <= 1'b0;
            fetched_above <= 1'b0;
        end else begin
            fetched       <= emit_sample;
            fetched_above <= above;
        end
    end

    always @(posedge clk) begin
        if (emit_sample)
            emit_power <= word;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            emit        <= EMIT_LOOK;
            busy        <= 1'b0;
            res_valid   <= 1'b0;
            res_last    <= 1'b0;
            emit_read   <= 1'b0;
            ta_go       <= 1'b0;
            float_go    <= 1'b0;
            emit_index  <= 7'd0;
            emit_origin <= 8'd0;
        end else begin
            emit_read <= 1'b0;
            ta_go     <= 1'b0;
            float_go  <= 1'b0;

            if (begin_root) begin
                busy        <= 1'b1;
                emit        <= EMIT_LOOK;
                emit_index  <= 7'd0;
                emit_origin <= 8'd0;
            end else if (busy) begin
                case (emit)
                    EMIT_LOOK: emit <= EMIT_SELECT;

                    EMIT_SELECT: if (math == MATH_READY) begin
                        if (look_end) begin
                            float_go <= 1'b1;
                            emit     <= EMIT_FINAL;
                        end else if (look_settled && look_suppressed) begin
                            emit_index  <= emit_index + 7'd1;
                            emit_origin <= origin_next;
                            emit        <= EMIT_LOOK;
                        end else if (look_settled) begin
                            emit_read  <= 1'b1;
                            ta_go      <= 1'b1;
                            emit       <= EMIT_WAIT;
                        end
                    end

                    EMIT_WAIT: if (fetched) begin
                        float_go <= fetched_above;
                        emit     <= EMIT_WORK;
                    end

                    // A window below the threshold still waits for its
                    // timing advance, so the divider is never cut short.
                    EMIT_WORK: if (ta_done && !float_busy) begin
                        if (emit_above) begin
                            res_valid <= 1'b1;
                            emit      <= EMIT_OFFER;
                        end else begin
                            emit_index  <= emit_index + 7'd1;
                            emit_origin <= origin_next;
                            emit        <= EMIT_LOOK;
                        end
                    end

                    EMIT_OFFER: if (res_ready) begin
                        res_valid   <= 1'b0;
                        emit_index  <= emit_index + 7'd1;
                        emit_origin <= origin_next;
                        emit        <= EMIT_LOOK;
                    end

                    // Root threshold record
                    EMIT_FINAL: if (!float_busy) begin
                        res_valid <= 1'b1;
                        res_last  <= 1'b1;
                        emit      <= EMIT_LAST;
                    end

                    EMIT_LAST: if (res_ready) begin
                        res_valid <= 1'b0;
                        res_last  <= 1'b0;
                        busy      <= 1'b0;
                        emit      <= EMIT_LOOK;
                    end

                    default: emit <= EMIT_LOOK;
                endcase
            end
        end
    end

    // The delay and preamble of a window are loaded with the request of its
    // peak and the threshold test with the fetched sample, before either is
    // read, so they take no reset.
    wire emit_pick = busy && !begin_root && emit == EMIT_SELECT && math == MATH_READY &&
                     !look_end && look_settled && !look_suppressed;

    always @(posedge clk) begin
        if (emit_pick) begin
            emit_delay <= peak_delays[emit_index[5:0]];
            preamble   <= index_base + emit_index[5:0];
        end
        if (busy && !begin_root && emit == EMIT_WAIT && fetched)
            emit_above <= fetched_above;
    end

endmodule
