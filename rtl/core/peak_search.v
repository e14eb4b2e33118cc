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
    output wire [63:0]            res_data
);

    localparam [4:0] IDLE          = 5'd0,
                     LOAD          = 5'd1,
                     FLOOR_MUL     = 5'd2,
                     FLOOR_DIV     = 5'd3,
                     SCAN          = 5'd4,
                     SCAN_DRAIN    = 5'd5,
                     LEVEL_MUL     = 5'd6,
                     LEVEL_DIV     = 5'd7,
                     GRID          = 5'd8,
                     GRID_DIV      = 5'd9,
                     STEP_DIV      = 5'd10,
                     SETUP         = 5'd11,
                     LIMIT         = 5'd12,
                     WINDOW_START  = 5'd13,
                     WINDOW        = 5'd14,
                     WINDOW_NEXT   = 5'd15,
                     WINDOW_DRAIN  = 5'd16,
                     FETCH         = 5'd17,
                     FETCH_WAIT    = 5'd18,
                     COMPARE       = 5'd19,
                     COMPARE_DRAIN = 5'd20,
                     ENTRY         = 5'd21,
                     FINAL_NORM    = 5'd22,
                     FINAL         = 5'd23;

    localparam [1:0] KIND_SCAN    = 2'd0,
                     KIND_WINDOW  = 2'd1,
                     KIND_FETCH   = 2'd2,
                     KIND_COMPARE = 2'd3;

    localparam [2:0] TA_IDLE   = 3'd0,
                     TA_DIFF   = 3'd1,
                     TA_SCALE  = 3'd2,
                     TA_SIGN   = 3'd3,
                     TA_DIVIDE = 3'd4;

    localparam [47:0] NO_DETECT = {48{1'b1}};

    reg [4:0] state;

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
        if (state == IDLE && start) begin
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

    wire take = state == LOAD && in_valid_q;

    // -----------------------------------------------------------------------
    // Profile and candidate memory
    // -----------------------------------------------------------------------
    // Samples live at 0 to 191 and candidates at 256 to 319, each candidate
    // word holding {power, delay, origin, preamble index}. A read never meets
    // a write to the same address, so no collision logic is built.
    (* no_rw_check *)
    reg [69:0] memory [0:511];
    reg [69:0] memory_out;
    reg [69:0] staged;
    reg [69:0] word;

    reg        candidate_write;
    reg [6:0]  candidates;
    reg [7:0]  candidate_origin;
    reg [5:0]  candidate_index;
    reg [47:0] power;
    reg [7:0]  delay;

    reg [7:0]  cursor;
    reg [5:0]  current;

    // A candidate is written from the running maximum itself. The bubble
    // cycle between windows keeps the next window from overwriting it first.
    wire        write_enable  = take | candidate_write;
    wire [8:0]  write_address = take ? {1'b0, in_index_q} : {3'b100, candidates[5:0]};
    wire [69:0] write_data    = take ? {in_data_q, 22'd0} : {power, delay, candidate_origin, candidate_index};

    wire       read_enable  = state == SCAN || state == WINDOW || state == FETCH || state == COMPARE;
    wire [8:0] read_address = state == FETCH   ? {3'b100, current} :
                              state == COMPARE ? {3'b100, cursor[5:0]} :
                                                 {1'b0, cursor};

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (read_enable)
            memory_out <= memory[read_address];
    end

    // The staging register has a single load, so it is placed beside the
    // EBR and the slow block RAM output meets the 167 MHz target.
    always @(posedge clk) begin
        staged <= memory_out;
        word   <= staged;
    end

    wire [47:0] word_power  = word[69:22];
    wire [7:0]  word_delay  = word[21:14];
    wire [7:0]  word_origin = word[13:6];
    wire [5:0]  word_index  = word[5:0];

    // -----------------------------------------------------------------------
    // Read tags
    // -----------------------------------------------------------------------
    reg        tag1_valid,   tagm_valid,   tag2_valid;
    reg [1:0]  tag1_kind,    tagm_kind;
    reg        tag1_first,   tagm_first,   tag2_first;
    reg        tag1_last,    tagm_last,    tag2_last;
    reg        tag1_earlier, tagm_earlier, tag2_earlier;
    reg [7:0]  tag1_point,   tagm_point,   tag2_point;
    reg [7:0]  tag1_origin,  tagm_origin,  tag2_origin;
    reg [5:0]  tag1_window,  tagm_window,  tag2_window;

    reg [6:0]  window_number;
    reg [7:0]  window_stop;
    reg [7:0]  window_origin;
    reg        window_first;
    reg        window_final;

    wire       window_last = cursor == window_stop;

    reg        window_sample;
    reg        scan_sample;
    reg        fetched;
    reg        compared;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tag1_valid    <= 1'b0;
            tagm_valid    <= 1'b0;
            tag2_valid    <= 1'b0;
            scan_sample   <= 1'b0;
            window_sample <= 1'b0;
            fetched       <= 1'b0;
            compared      <= 1'b0;
        end else begin
            tag1_valid    <= read_enable;
            tagm_valid    <= tag1_valid;
            tag2_valid    <= tagm_valid;
            scan_sample   <= tagm_valid && tagm_kind == KIND_SCAN;
            window_sample <= tagm_valid && tagm_kind == KIND_WINDOW;
            fetched       <= tagm_valid && tagm_kind == KIND_FETCH;
            compared      <= tagm_valid && tagm_kind == KIND_COMPARE;
        end
    end

    always @(posedge clk) begin
        tag1_kind    <= state == SCAN   ? KIND_SCAN :
                        state == WINDOW ? KIND_WINDOW :
                        state == FETCH  ? KIND_FETCH : KIND_COMPARE;
        tag1_first   <= window_first;
        tag1_last    <= window_last;
        tag1_earlier <= cursor[5:0] < current;
        tag1_point   <= cursor;
        tag1_origin  <= window_origin;
        tag1_window  <= window_number[5:0];

        tagm_kind    <= tag1_kind;
        tagm_first   <= tag1_first;
        tagm_last    <= tag1_last;
        tagm_earlier <= tag1_earlier;
        tagm_point   <= tag1_point;
        tagm_origin  <= tag1_origin;
        tagm_window  <= tag1_window;

        tag2_first   <= tagm_first;
        tag2_last    <= tagm_last;
        tag2_earlier <= tagm_earlier;
        tag2_point   <= tagm_point;
        tag2_origin  <= tagm_origin;
        tag2_window  <= tagm_window;
    end

    wire reads_pending = tag1_valid | tagm_valid | tag2_valid;

    // -----------------------------------------------------------------------
    // Multiplier and divider
    // -----------------------------------------------------------------------
    reg         mul_go;
    reg         div_go;
    reg  [2:0]  ta_state;
    reg  [20:0] ta_value;
    reg  [55:0] total;
    reg  [7:0]  below_count;

    reg         ta_launch;
    wire        div_small = ta_launch || state == GRID_DIV || state == STEP_DIV;
    wire [15:0] ncs_span  = {1'b0, ncs, 7'd0} + {2'b00, ncs, 6'd0};

    wire [19:0] div_value = ta_launch          ? ta_value[19:0] :
                            state == GRID_DIV  ? 20'd139 :
                                                 {4'd0, ncs_span};
    wire [6:0]  div_steps = div_small          ? 7'd20 :
                            state == FLOOR_DIV ? 7'd58 : 7'd64;
    wire [9:0]  divisor   = ta_launch          ? 10'd834 :
                            state == FLOOR_DIV ? 10'd3 :
                            state == LEVEL_DIV ? {2'b00, below_count} :
                            state == GRID_DIV  ? {2'b00, ncs} : 10'd139;

    wire        arith_done;
    wire [63:0] quotient;

    // Only the remainder of 192 NCS / 139 is used, and it is below 139.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  remainder;
    /* verilator lint_on UNUSEDSIGNAL */

    search_arith arith (
        .clk         (clk),
        .rst         (rst),
        .mul_start   (mul_go),
        .mul_factor  (state == FLOOR_MUL ? c1 : c2),
        .mul_operand (total),
        .div_start   (div_go | ta_launch),
        .div_small   (div_small),
        .div_value   (div_value),
        .div_steps   (div_steps),
        .divisor     (divisor),
        .done        (arith_done),
        .quotient    (quotient),
        .remainder   (remainder)
    );

    // -----------------------------------------------------------------------
    // Sample comparisons
    // -----------------------------------------------------------------------
    // One comparator serves both the floor count and the candidate test.
    reg  [47:0] level;

    wire        above  = word_power > level;

    // The running maximum closes a loop in one cycle, so its comparison is
    // split in halves to shorten the carry chain.
    wire        high_above = word_power[47:24] > power[47:24];
    wire        high_same  = word_power[47:24] == power[47:24];
    wire        low_above  = word_power[23:0] > power[23:0];
    wire        higher     = high_above || (high_same && low_above);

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
        below_power <= word_power;
    end

    always @(posedge clk) begin
        if (state == IDLE) begin
            total <= 56'd0;
        end else if (take) begin
            total <= total + {8'd0, in_data_q};
        end else if (state == FLOOR_DIV && arith_done) begin
            total       <= 56'd0;
            below_count <= 8'd0;
        end else if (below_valid && below) begin
            total       <= total + {8'd0, below_power};
            below_count <= below_count + 8'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Window maxima and candidates
    // -----------------------------------------------------------------------
    reg        window_above;
    reg [5:0]  index_base;
    reg [7:0]  origin;
    reg [5:0]  preamble;

    wire larger        = tag2_first || higher;
    wire any_above     = above || (!tag2_first && window_above);

    always @(posedge clk) begin
        if (window_sample && larger) begin
            power <= word_power;
            delay <= tag2_point;
        end else if (fetched) begin
            power <= word_power;
            delay <= word_delay;
        end
        if (fetched) begin
            origin   <= word_origin;
            preamble <= word_index;
        end
        if (window_sample)
            window_above <= any_above;
        candidate_origin <= tag2_origin;
        candidate_index  <= index_base + tag2_window;
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            candidate_write <= 1'b0;
        else
            candidate_write <= window_sample && tag2_last && any_above;
    end

    always @(posedge clk) begin
        if (state == WINDOW_START)
            candidates <= 7'd0;
        else if (candidate_write)
            candidates <= candidates + 7'd1;
    end

    // -----------------------------------------------------------------------
    // Window geometry
    // -----------------------------------------------------------------------
    reg [7:0]  grid;
    reg [7:0]  step_whole;
    reg [7:0]  step_rest;
    reg [10:0] reach;
    reg [6:0]  windows;
    reg [7:0]  upper_start;
    reg [7:0]  upper_rest;
    reg [7:0]  upper_origin;

    wire [10:0] reach_sum = (ordinal[0] ? {3'd0, grid}       : 11'd0) +
                            (ordinal[1] ? {2'd0, grid, 1'b0} : 11'd0) +
                            (ordinal[2] ? {1'd0, grid, 2'b0} : 11'd0);
    wire [10:0] room      = 11'd64 - reach;
    wire        room_none = room[10] || room == 11'd0;
    wire        grid_less = {3'd0, grid} < room;

    // Window v starts at floor(192 cv / 139). Stepping cv down by NCS moves
    // the start down by step_whole, plus one when the remainder borrows.
    // The next start is registered while the current window is read.
    wire        borrow     = upper_rest < step_rest;
    reg  [7:0]  next_start;
    reg  [7:0]  next_rest;

    always @(posedge clk) begin
        next_start <= upper_start - step_whole - {7'd0, borrow};
        next_rest  <= upper_rest - step_rest + (borrow ? 8'd139 : 8'd0);
    end

    // -----------------------------------------------------------------------
    // Leakage test
    // -----------------------------------------------------------------------
    reg  suppressed;
    wire leak_hit;
    wire leak_busy;

    search_leak #(
        .TABLE_FILE (LEAK_TABLE_FILE)
    ) leak (
        .clk            (clk),
        .rst            (rst),
        .in_valid       (compared),
        .other_power    (word_power),
        .other_delay    (word_delay),
        .other_earlier  (tag2_earlier),
        .power          (power),
        .delay          (delay),
        .hit            (leak_hit),
        .busy           (leak_busy)
    );

    always @(posedge clk) begin
        if (fetched)
            suppressed <= 1'b0;
        else if (leak_hit)
            suppressed <= 1'b1;
    end

    // -----------------------------------------------------------------------
    // Timing advance
    // -----------------------------------------------------------------------
    reg         ta_go;
    reg         ta_done;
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
                // A done pulse in the launch cycle belongs to the division of
                // a suppressed candidate, which the launch has cut short.
                TA_DIVIDE: if (arith_done && !ta_launch) begin
                    ta_state <= TA_IDLE;
                    ta_done  <= 1'b1;
                end
                default:   ta_state <= TA_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (ta_go) begin
            delay_term  <= {1'b0, delay, 8'd0} + {5'd0, delay, 4'd0} + {7'd0, delay, 2'd0} + {8'd0, delay, 1'd0};
            origin_term <= {1'b0, origin, 8'd0} + {2'd0, origin, 7'd0};
        end
        if (ta_state == TA_DIFF)
            numerator <= {4'd0, delay_term} - {4'd0, origin_term};
        if (ta_state == TA_SCALE)
            ta_value <= (numerator << ta_shift) + 21'd417;
        if (ta_state == TA_SIGN && ta_value[20])
            advance <= 16'd0;
        else if (ta_state == TA_DIVIDE && arith_done && !ta_launch)
            advance <= quotient[15:0];
    end

    // -----------------------------------------------------------------------
    // Float conversion
    // -----------------------------------------------------------------------
    reg         float_go;
    wire        float_busy;
    wire [31:0] float_result;

    search_float float_unit (
        .clk    (clk),
        .rst    (rst),
        .start  (float_go),
        .value  (state == FINAL_NORM ? level : power),
        .busy   (float_busy),
        .result (float_result)
    );

    assign res_data = {res_last ? 32'd0 : {2'b00, preamble, delay, advance}, float_result};

    // -----------------------------------------------------------------------
    // Sequencer
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= IDLE;
            busy          <= 1'b0;
            res_valid     <= 1'b0;
            res_last      <= 1'b0;
            mul_go        <= 1'b0;
            div_go        <= 1'b0;
            ta_go         <= 1'b0;
            float_go      <= 1'b0;
            level         <= 48'd0;
            cursor        <= 8'd0;
            current       <= 6'd0;
            grid          <= 8'd0;
            step_whole    <= 8'd0;
            step_rest     <= 8'd0;
            reach         <= 11'd0;
            windows       <= 7'd0;
            index_base    <= 6'd0;
            window_stop   <= 8'd0;
            window_origin <= 8'd0;
            window_number <= 7'd0;
            window_first  <= 1'b0;
            window_final  <= 1'b0;
            upper_start   <= 8'd0;
            upper_rest    <= 8'd0;
            upper_origin  <= 8'd0;
        end else begin
            mul_go   <= 1'b0;
            div_go   <= 1'b0;
            ta_go    <= 1'b0;
            float_go <= 1'b0;

            case (state)
                IDLE: if (start) begin
                    busy  <= 1'b1;
                    state <= LOAD;
                end

                LOAD: if (take && in_last_q) begin
                    mul_go <= 1'b1;
                    state  <= FLOOR_MUL;
                end

                // Floor
                FLOOR_MUL: if (arith_done) begin
                    div_go <= 1'b1;
                    state  <= FLOOR_DIV;
                end

                FLOOR_DIV: if (arith_done) begin
                    level  <= quotient[57:48] != 10'd0 ? NO_DETECT : quotient[47:0];
                    cursor <= 8'd0;
                    state  <= SCAN;
                end

                SCAN: begin
                    cursor <= cursor + 8'd1;
                    if (cursor == 8'd191)
                        state <= SCAN_DRAIN;
                end

                SCAN_DRAIN: if (!reads_pending && !below_valid) begin
                    mul_go <= 1'b1;
                    state  <= LEVEL_MUL;
                end

                // Threshold
                LEVEL_MUL: if (arith_done) begin
                    if (below_count == 8'd0) begin
                        level <= NO_DETECT;
                        state <= GRID;
                    end else begin
                        div_go <= 1'b1;
                        state  <= LEVEL_DIV;
                    end
                end

                LEVEL_DIV: if (arith_done) begin
                    level <= quotient[63:48] != 16'd0 ? NO_DETECT : quotient[47:0];
                    state <= GRID;
                end

                // Window count and step
                GRID: if (ncs == 8'd0) begin
                    grid       <= 8'd1;
                    step_whole <= 8'd192;
                    step_rest  <= 8'd0;
                    state      <= SETUP;
                end else begin
                    div_go <= 1'b1;
                    state  <= GRID_DIV;
                end

                GRID_DIV: if (arith_done) begin
                    grid   <= quotient[7:0];
                    div_go <= 1'b1;
                    state  <= STEP_DIV;
                end

                STEP_DIV: if (arith_done) begin
                    step_whole <= quotient[7:0];
                    step_rest  <= remainder[7:0];
                    state      <= SETUP;
                end

                SETUP: begin
                    reach <= reach_sum;
                    state <= LIMIT;
                end

                LIMIT: begin
                    windows    <= room_none ? 7'd0 : grid_less ? grid[6:0] : room[6:0];
                    index_base <= reach[5:0];
                    state      <= WINDOW_START;
                end

                // Window maxima
                WINDOW_START: begin
                    cursor        <= 8'd0;
                    window_stop   <= step_whole - 8'd1;
                    window_origin <= 8'd0;
                    window_number <= 7'd0;
                    window_first  <= 1'b1;
                    window_final  <= windows == 7'd1;
                    upper_start   <= 8'd192;
                    upper_rest    <= 8'd0;
                    upper_origin  <= 8'd139;
                    if (windows == 7'd0) begin
                        float_go <= 1'b1;
                        state    <= FINAL_NORM;
                    end else begin
                        state <= WINDOW;
                    end
                end

                WINDOW: begin
                    cursor       <= cursor + 8'd1;
                    window_first <= 1'b0;
                    if (window_last)
                        state <= window_final ? WINDOW_DRAIN : WINDOW_NEXT;
                end

                WINDOW_NEXT: begin
                    cursor        <= next_start;
                    window_stop   <= upper_start - 8'd1;
                    window_origin <= upper_origin - ncs;
                    window_number <= window_number + 7'd1;
                    window_first  <= 1'b1;
                    window_final  <= window_number + 7'd2 == windows;
                    upper_start   <= next_start;
                    upper_rest    <= next_rest;
                    upper_origin  <= upper_origin - ncs;
                    state         <= WINDOW;
                end

                WINDOW_DRAIN: if (!reads_pending && !candidate_write) begin
                    current <= 6'd0;
                    if (candidates == 7'd0) begin
                        float_go <= 1'b1;
                        state    <= FINAL_NORM;
                    end else begin
                        state <= FETCH;
                    end
                end

                // Leakage pass, one candidate against all others
                FETCH: state <= FETCH_WAIT;

                FETCH_WAIT: if (fetched) begin
                    ta_go    <= 1'b1;
                    float_go <= 1'b1;
                    cursor   <= 8'd0;
                    state    <= COMPARE;
                end

                COMPARE: begin
                    cursor <= cursor + 8'd1;
                    if (cursor + 8'd1 == {1'b0, candidates})
                        state <= COMPARE_DRAIN;
                end

                COMPARE_DRAIN: if (!reads_pending && !leak_busy) begin
                    if (!suppressed) begin
                        state <= ENTRY;
                    end else if ({1'b0, current} + 7'd1 == candidates) begin
                        float_go <= 1'b1;
                        state    <= FINAL_NORM;
                    end else begin
                        current <= current + 6'd1;
                        state   <= FETCH;
                    end
                end

                ENTRY: begin
                    if (res_valid && res_ready) begin
                        res_valid <= 1'b0;
                        if ({1'b0, current} + 7'd1 == candidates) begin
                            float_go <= 1'b1;
                            state    <= FINAL_NORM;
                        end else begin
                            current <= current + 6'd1;
                            state   <= FETCH;
                        end
                    end else if (!res_valid && ta_done && !float_busy) begin
                        res_valid <= 1'b1;
                    end
                end

                // Root threshold record
                FINAL_NORM: if (!float_busy) begin
                    res_valid <= 1'b1;
                    res_last  <= 1'b1;
                    state     <= FINAL;
                end

                FINAL: if (res_ready) begin
                    res_valid <= 1'b0;
                    res_last  <= 1'b0;
                    busy      <= 1'b0;
                    state     <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
