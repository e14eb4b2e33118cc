// ---------------------------------------------------------------------------
// idft_engine.v : banked 192-point mixed-radix IDFT engine
// ---------------------------------------------------------------------------
module idft_engine #(
    parameter QUARTER_TABLE = "rtl/idft/idft_twiddle.hex",
    parameter LANE2_TABLE   = "rtl/idft/idft_twiddle_lane2.hex",
    parameter LANE3_TABLE   = "rtl/idft/idft_twiddle_lane3.hex"
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [17:0] in_re,
    input  wire [17:0] in_im,
    input  wire        in_last,
    output reg         out_valid,
    output reg  [7:0]  out_index,
    output reg  [17:0] out_re,
    output reg  [17:0] out_im,
    output reg         out_last
);

    // =======================================================================
    // Schedule constants
    // =======================================================================
    // One period carries the radix-3 pass of job Y (64 cycles), the third
    // pass of job X (48), the second pass of job Y (48) and, on every fourth
    // cycle below 192, one last-stage butterfly of job W.
    localparam [7:0] PERIOD      = 8'd208;
    localparam [7:0] QUAD_END    = 8'd192;
    localparam [7:0] RADIX3_END  = 8'd64;
    localparam [7:0] THIRD_END   = 8'd112;
    localparam [7:0] LAST_INPUT  = 8'd138;

    localparam [1:0] PASS_RADIX3 = 2'd0;
    localparam [1:0] PASS_SECOND = 2'd1;
    localparam [1:0] PASS_THIRD  = 2'd2;
    localparam [1:0] PASS_LAST   = 2'd3;

    // =======================================================================
    // Bank mapping
    // =======================================================================
    // Position n = 64a + 16b + 4c + d sits in bank (a + b + c + d) mod 4 at
    // row {a, b, c}. A butterfly index holds the three digits its pass does
    // not vary, and operand q supplies the fourth.
    function [1:0] rotation;
        input [5:0] index;
        rotation = index[5:4] + index[3:2] + index[1:0];
    endfunction

    function [5:0] row;
        input [1:0] pass;
        input [5:0] index;
        input [1:0] q;
        case (pass)
            PASS_RADIX3: row = {q, index[5:4], index[3:2]};
            PASS_SECOND: row = {index[5:4], q, index[3:2]};
            PASS_THIRD:  row = {index[5:4], index[3:2], q};
            default:     row = index;
        endcase
    endfunction

    function writes_back;
        input [1:0] pass;
        input [1:0] q;
        writes_back = (pass == PASS_RADIX3) ? (q != 2'd3) : (pass != PASS_LAST);
    endfunction

    // =======================================================================
    // Product loading
    // =======================================================================
    reg        alive;
    reg  [7:0] load_position;
    reg  [1:0] load_bank;
    reg  [2:0] load_slot;
    reg  [1:0] jobs_closed;
    wire [3:0] queue_full;
    wire [3:0] queue_empty;
    wire [3:0] queue_pop;
    wire [45:0] queue_head [0:3];

    // The bank of the next position is found a product ahead, so the queue
    // choice and in_ready start from a register.
    wire [7:0] next_position = load_position + 8'd1;
    wire [1:0] next_bank     = next_position[7:6] + next_position[5:4]
                             + next_position[3:2] + next_position[1:0];

    // A job owns slot (job number mod 8), 48 rows in every bank. W, X, Y
    // and up to two jobs loaded ahead need only five slots. Products 132,
    // 136, 137 and 138 are the last of a job in banks 3, 0, 1 and 2, so
    // their writes mark the job complete in that bank.
    wire load_flag = load_position == 8'd132 || load_position >= 8'd136;

    assign in_ready = alive && jobs_closed != 2'd2 && !queue_full[load_bank];

    wire accept = in_valid && in_ready;
    wire closing = accept && in_last;

    always @(posedge clk or posedge rst)
        if (rst) begin
            alive         <= 1'b0;
            load_position <= 8'd0;
            load_bank     <= 2'd0;
            load_slot     <= 3'd0;
        end else begin
            alive <= 1'b1;
            if (accept) begin
                load_position <= in_last ? 8'd0 : next_position;
                load_bank     <= in_last ? 2'd0 : next_bank;
                if (in_last)
                    load_slot <= load_slot + 3'd1;
            end
        end

    genvar bank;
    genvar lane;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : queues
            idft_queue #(.WIDTH(46)) queue (
                .clk       (clk),
                .rst       (rst),
                .push      (accept && load_bank == bank),
                .push_data ({load_flag, load_slot, load_position[7:2], in_re, in_im}),
                .pop       (queue_pop[bank]),
                .head      (queue_head[bank]),
                .empty     (queue_empty[bank]),
                .full      (queue_full[bank])
            );
        end
    endgenerate

    // =======================================================================
    // Period scheduler
    // =======================================================================
    reg        running;
    reg  [7:0] period_cycle;
    reg  [7:0] shared_cycle;
    reg        w_valid, x_valid, y_valid;
    reg  [2:0] w_slot, x_slot, y_slot;
    reg  [2:0] next_slot;
    reg  [7:0] bank_jobs;
    wire [3:0] bank_job_written;

    wire job_ready = bank_jobs[1:0] != 2'd0 && bank_jobs[3:2] != 2'd0
                  && bank_jobs[5:4] != 2'd0 && bank_jobs[7:6] != 2'd0;
    wire boundary  = !running || period_cycle == PERIOD - 8'd1;
    wire promote   = boundary && job_ready;
    wire quad_slot = period_cycle < QUAD_END && period_cycle[1:0] == 2'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            running      <= 1'b0;
            period_cycle <= 8'd0;
            shared_cycle <= 8'd0;
            w_valid      <= 1'b0;
            x_valid      <= 1'b0;
            y_valid      <= 1'b0;
            w_slot       <= 3'd0;
            x_slot       <= 3'd0;
            y_slot       <= 3'd0;
            next_slot    <= 3'd0;
        end else if (boundary) begin
            running      <= job_ready || y_valid || x_valid;
            period_cycle <= 8'd0;
            shared_cycle <= 8'd0;
            w_valid      <= x_valid;
            w_slot       <= x_slot;
            x_valid      <= y_valid;
            x_slot       <= y_slot;
            y_valid      <= job_ready;
            y_slot       <= next_slot;
            if (job_ready)
                next_slot <= next_slot + 3'd1;
        end else begin
            period_cycle <= period_cycle + 8'd1;
            if (!quad_slot)
                shared_cycle <= shared_cycle + 8'd1;
        end

    integer b;
    always @(posedge clk or posedge rst)
        if (rst) begin
            bank_jobs   <= 8'd0;
            jobs_closed <= 2'd0;
        end else begin
            for (b = 0; b < 4; b = b + 1)
                bank_jobs[2*b +: 2] <= bank_jobs[2*b +: 2]
                                     + {1'b0, bank_job_written[b]} - {1'b0, promote};
            jobs_closed <= jobs_closed + {1'b0, closing} - {1'b0, promote};
        end

    // =======================================================================
    // Butterfly issue and control pipeline
    // =======================================================================
    // Control word {valid, pass, index, slot}. Stage k of the pipeline sees
    // control_line word k - 2.
    reg  [11:0]  issue;
    reg  [179:0] control_line;

    wire [5:0] third_index  = shared_cycle[5:0];
    wire [5:0] second_index = shared_cycle[5:0] - 6'd48;

    always @(posedge clk or posedge rst)
        if (rst)
            issue <= 12'd0;
        else if (!running)
            issue <= 12'd0;
        else if (quad_slot)
            issue <= {w_valid, PASS_LAST, period_cycle[7:2], w_slot};
        else if (shared_cycle < RADIX3_END)
            issue <= {y_valid, PASS_RADIX3, shared_cycle[5:0], y_slot};
        else if (shared_cycle < THIRD_END)
            issue <= {x_valid, PASS_THIRD, third_index, x_slot};
        else
            issue <= {y_valid, PASS_SECOND, second_index, y_slot};

    always @(posedge clk or posedge rst)
        if (rst)
            control_line <= 180'd0;
        else
            control_line <= {control_line[167:0], issue};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] control_read  = control_line[24 +: 12];
    wire [11:0] control_first = control_line[36 +: 12];
    wire [11:0] control_twist = control_line[72 +: 12];
    wire [11:0] control_ahead = control_line[156 +: 12];
    wire [11:0] control_write = control_line[168 +: 12];
    /* verilator lint_on UNUSEDSIGNAL */

    // =======================================================================
    // Banks
    // =======================================================================
    wire [35:0]  read_address;
    wire [143:0] bank_read;
    reg  [143:0] bank_early;
    reg  [143:0] bank_data;
    reg  [3:0]   write_enable;
    reg  [35:0]  write_address;
    reg  [143:0] write_data;

    wire [1:0] issue_rotation = rotation(issue[8:3]);

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            wire [1:0] bank_id = bank;
            wire [1:0] q       = bank_id - issue_rotation;

            assign read_address[9*bank +: 9] = {issue[2:0], row(issue[10:9], issue[8:3], q)};

            idft_bank data_bank (
                .clk     (clk),
                .rd_addr (read_address[9*bank +: 9]),
                .rd_data (bank_read[36*bank +: 36]),
                .wr_en   (write_enable[bank]),
                .wr_addr (write_address[9*bank +: 9]),
                .wr_data (write_data[36*bank +: 36])
            );
        end
    endgenerate

    // =======================================================================
    // Operand crossbar
    // =======================================================================
    // Positions 139 to 191 are never loaded, so the radix-3 pass reads them as
    // zero instead (operand 2 of butterflies 11 to 63).
    wire [1:0] read_rotation = rotation(control_read[8:3]);
    wire       read_zero     = control_read[10:9] == PASS_RADIX3 && control_read[8:3] >= 6'd11;
    reg [143:0] operands;

    // EBR data has a long clock-to-output, so it is registered once next to
    // the banks and again next to the crossbar.
    always @(posedge clk) begin
        bank_early <= bank_read;
        bank_data  <= bank_early;
    end

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : crossbar
            wire [1:0] lane_id     = lane;
            wire [1:0] source_bank = lane_id + read_rotation;

            always @(posedge clk)
                if (lane == 2 && read_zero)
                    operands[36*lane +: 36] <= 36'd0;
                else
                    operands[36*lane +: 36] <= bank_data[36*source_bank +: 36];
        end
    endgenerate

    // =======================================================================
    // Butterfly
    // =======================================================================
    wire [143:0] results;

    idft_butterfly butterfly (
        .clk      (clk),
        .radix3   (control_first[10:9] == PASS_RADIX3),
        .operands (operands),
        .results  (results)
    );

    // =======================================================================
    // Twiddles and multiplies
    // =======================================================================
    wire [107:0] twiddle;
    wire [143:0] lanes;
    reg  [179:0] lane0_delay;

    idft_twiddles #(
        .QUARTER_TABLE (QUARTER_TABLE),
        .LANE2_TABLE   (LANE2_TABLE),
        .LANE3_TABLE   (LANE3_TABLE)
    ) twiddles (
        .clk   (clk),
        .pass  (control_twist[10:9]),
        .index (control_twist[8:3]),
        .lane1 (twiddle[35:0]),
        .lane2 (twiddle[71:36]),
        .lane3 (twiddle[107:72])
    );

    always @(posedge clk)
        lane0_delay <= {lane0_delay[143:0], results[35:0]};

    assign lanes[35:0] = lane0_delay[179:144];

    generate
        for (lane = 1; lane < 4; lane = lane + 1) begin : twiddled
            idft_cmul multiply (
                .clk (clk),
                .x   (results[36*lane +: 36]),
                .w   (twiddle[36*(lane-1) +: 36]),
                .y   (lanes[36*lane +: 36])
            );
        end
    endgenerate

    // =======================================================================
    // Write-back and queue drain
    // =======================================================================
    // The write decisions are taken one stage early, so the queue pops and
    // the wide write multiplexers start from registers.
    wire [1:0]  ahead_rotation = rotation(control_ahead[8:3]);
    reg  [3:0]  butterfly_writes;
    reg  [35:0] butterfly_address;
    genvar      part;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : write_ports
            wire [1:0] bank_id         = bank;
            wire [1:0] q_ahead         = bank_id - ahead_rotation;
            wire       write_ahead     = control_ahead[11] && writes_back(control_ahead[10:9], q_ahead);
            wire       butterfly_write = butterfly_writes[bank];

            always @(posedge clk or posedge rst)
                if (rst)
                    butterfly_writes[bank] <= 1'b0;
                else
                    butterfly_writes[bank] <= write_ahead;

            always @(posedge clk)
                butterfly_address[9*bank +: 9] <= {control_ahead[2:0], row(control_ahead[10:9], control_ahead[8:3], q_ahead)};

            assign queue_pop[bank]        = !butterfly_write && !queue_empty[bank];
            assign bank_job_written[bank] = queue_pop[bank] && queue_head[bank][45];

            always @(posedge clk or posedge rst)
                if (rst)
                    write_enable[bank] <= 1'b0;
                else
                    write_enable[bank] <= butterfly_write || queue_pop[bank];

            always @(posedge clk)
                write_address[9*bank +: 9] <= butterfly_write ? butterfly_address[9*bank +: 9]
                                                              : queue_head[bank][44:36];

            // Each 9-bit part of the data multiplexer has its own copy of the
            // lane and source selects, kept apart, because a single select
            // reaching all 36 bits spanned the lane outputs in a long route.
            for (part = 0; part < 4; part = part + 1) begin : data_parts
                reg [1:0] lane_select;
                reg       from_butterfly;

                (* keep *) always @(posedge clk) lane_select    <= q_ahead;
                (* keep *) always @(posedge clk) from_butterfly <= write_ahead;

                always @(posedge clk)
                    if (!from_butterfly)
                        write_data[36*bank + 9*part +: 9] <= queue_head[bank][9*part +: 9];
                    else
                        case (lane_select)
                            2'd0:    write_data[36*bank + 9*part +: 9] <= lanes[9*part +: 9];
                            2'd1:    write_data[36*bank + 9*part +: 9] <= lanes[36 + 9*part +: 9];
                            2'd2:    write_data[36*bank + 9*part +: 9] <= lanes[72 + 9*part +: 9];
                            default: write_data[36*bank + 9*part +: 9] <= lanes[108 + 9*part +: 9];
                        endcase
            end
        end
    endgenerate

    // =======================================================================
    // Output drain
    // =======================================================================
    // A last-stage butterfly arrives every fourth cycle with four samples,
    // which leave one per cycle before the next one lands.
    wire         drain_load  = control_write[11] && control_write[10:9] == PASS_LAST;
    wire [5:0]   drain_block = control_write[8:3];
    reg  [7:0]   drain_base;
    reg          drain_active;
    reg  [1:0]   drain_lane;
    reg  [7:0]   drain_index;
    reg          drain_final;
    reg  [143:0] drain_hold;

    // Block {a, b, c} of the last stage holds samples a + 3b + 12c + 48q
    always @(posedge clk)
        drain_base <= {6'd0, control_ahead[8:7]} + {5'd0, control_ahead[6:5], 1'b0}
                    + {6'd0, control_ahead[6:5]} + {3'd0, control_ahead[4:3], 3'd0}
                    + {4'd0, control_ahead[4:3], 2'd0};

    always @(posedge clk)
        if (drain_load)
            drain_hold <= lanes;

    always @(posedge clk or posedge rst)
        if (rst) begin
            drain_active <= 1'b0;
            drain_lane   <= 2'd0;
            drain_index  <= 8'd0;
            drain_final  <= 1'b0;
            out_valid    <= 1'b0;
            out_last     <= 1'b0;
            out_index    <= 8'd0;
        end else begin
            if (drain_load) begin
                drain_active <= 1'b1;
                drain_lane   <= 2'd0;
                drain_index  <= drain_base;
                drain_final  <= drain_block == 6'd47;
            end else if (drain_active) begin
                drain_active <= drain_lane != 2'd3;
                drain_lane   <= drain_lane + 2'd1;
                drain_index  <= drain_index + 8'd48;
            end
            out_valid <= drain_active;
            out_last  <= drain_active && drain_lane == 2'd3 && drain_final;
            out_index <= drain_index;
        end

    always @(posedge clk)
        {out_re, out_im} <= drain_hold[36*drain_lane +: 36];

`ifndef SYNTHESIS
    // =======================================================================
    // Simulation checks
    // =======================================================================
    // A butterfly read must never meet a write to its own row, because the
    // banks give no defined data for that case.
    integer check_errors;
    integer check_bank;

    initial check_errors = 0;

    /* verilator lint_off BLKSEQ */
    always @(posedge clk) begin
        if (drain_load && drain_active && drain_lane != 2'd3) begin
            $display("ERROR idft_engine: output drain overrun at %0t", $time);
            check_errors = check_errors + 1;
        end
        if (accept && in_last != (load_position == LAST_INPUT)) begin
            $display("ERROR idft_engine: job of %0d products at %0t", load_position + 8'd1, $time);
            check_errors = check_errors + 1;
        end
        for (check_bank = 0; check_bank < 4; check_bank = check_bank + 1)
            if (issue[11] && write_enable[check_bank]
                    && write_address[9*check_bank +: 9] == read_address[9*check_bank +: 9]) begin
                $display("ERROR idft_engine: bank %0d read meets write at %0t", check_bank, $time);
                check_errors = check_errors + 1;
            end
    end
    /* verilator lint_on BLKSEQ */
`endif

endmodule
