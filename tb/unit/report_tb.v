// ---------------------------------------------------------------------------
// report_tb.v : report_builder bytes, capture messages and trigger
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`include "prach_defs.vh"

module report_tb;

    parameter VECTORS     = "build/search/report_vectors.txt";
    parameter SEED        = 1;
    parameter AHEAD       = 8;
    parameter READY       = 3;
    parameter MSG_HOLD    = 0;
    parameter WAIT_STATUS = 1;
    parameter QUIET       = 20000;

    localparam OCCASIONS = 4096;
    localparam RECORDS   = 16384;
    localparam BYTES     = 262144;
    localparam MESSAGES  = 65536;

    // -----------------------------------------------------------------------
    // Clock and reset
    // -----------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4 clk = ~clk;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg                   occ_begin          = 1'b0;
    reg  [7:0]            occ_tag            = 8'd0;
    reg  [15:0]           occ_seq            = 16'd0;
    reg  [`CFG_WIDTH-1:0] occ_cfg            = {`CFG_WIDTH{1'b0}};
    reg  [15:0]           occ_time           = 16'd0;
    reg                   occ_replay         = 1'b0;
    reg  [1:0]            res_valid          = 2'b00;
    wire [1:0]            res_ready;
    reg  [1:0]            res_last           = 2'b00;
    reg  [223:0]          res_data           = 224'd0;
    reg                   drop_valid         = 1'b0;
    wire                  drop_ready;
    reg  [7:0]            drop_tag           = 8'd0;
    reg  [15:0]           drop_seq           = 16'd0;
    reg  [7:0]            drop_reason        = 8'd0;
    reg  [15:0]           drop_time          = 16'd0;
    reg  [13:0]           drop_hdr           = 14'd0;
    reg                   drop_replay        = 1'b0;
    reg                   status_valid       = 1'b0;
    reg  [7:0]            status_tag         = 8'd0;
    reg                   status_recorded    = 1'b0;
    reg                   lost_valid         = 1'b0;
    reg  [7:0]            lost_tag           = 8'd0;
    reg  [9:0]            queue_room         = 10'd512;
    wire                  msg_valid;
    reg                   msg_ready          = 1'b0;
    wire [55:0]           msg_data;
    reg  [2:0]            capture_mode       = 3'd0;
    reg                   capture_enable     = 1'b0;
    reg                   capture_continuous = 1'b0;
    reg  [15:0]           capture_arg        = 16'd0;
    reg                   capture_arm        = 1'b0;
    wire                  trigger_armed;
    wire                  tx_valid;
    reg                   tx_ready           = 1'b0;
    wire [8:0]            tx_data;
    wire [31:0]           cnt_occasions;
    wire [31:0]           cnt_drops;

    report_builder #(
        .WAIT_STATUS (WAIT_STATUS)
    ) dut (
        .clk                (clk),
        .rst                (rst),
        .occ_begin          (occ_begin),
        .occ_tag            (occ_tag),
        .occ_seq            (occ_seq),
        .occ_cfg            (occ_cfg),
        .occ_time           (occ_time),
        .occ_replay         (occ_replay),
        .res_valid          (res_valid),
        .res_ready          (res_ready),
        .res_last           (res_last),
        .res_data           (res_data),
        .drop_valid         (drop_valid),
        .drop_ready         (drop_ready),
        .drop_tag           (drop_tag),
        .drop_seq           (drop_seq),
        .drop_reason        (drop_reason),
        .drop_time          (drop_time),
        .drop_hdr           (drop_hdr),
        .drop_replay        (drop_replay),
        .status_valid       (status_valid),
        .status_tag         (status_tag),
        .status_recorded    (status_recorded),
        .lost_valid         (lost_valid),
        .lost_tag           (lost_tag),
        .queue_room         (queue_room),
        .msg_valid          (msg_valid),
        .msg_ready          (msg_ready),
        .msg_data           (msg_data),
        .capture_mode       (capture_mode),
        .capture_enable     (capture_enable),
        .capture_continuous (capture_continuous),
        .capture_arg        (capture_arg),
        .capture_arm        (capture_arm),
        .trigger_armed      (trigger_armed),
        .tx_valid           (tx_valid),
        .tx_ready           (tx_ready),
        .tx_data            (tx_data),
        .cnt_occasions      (cnt_occasions),
        .cnt_drops          (cnt_drops)
    );

    // -----------------------------------------------------------------------
    // Scenario
    // -----------------------------------------------------------------------
    reg [7:0]            occasion_tag    [0:OCCASIONS-1];
    reg [15:0]           occasion_seq    [0:OCCASIONS-1];
    reg [`CFG_WIDTH-1:0] occasion_cfg    [0:OCCASIONS-1];
    reg [15:0]           occasion_time   [0:OCCASIONS-1];
    reg                  occasion_replay [0:OCCASIONS-1];
    reg [7:0]            dropped_tag     [0:OCCASIONS-1];
    reg [15:0]           dropped_seq     [0:OCCASIONS-1];
    reg [7:0]            dropped_reason  [0:OCCASIONS-1];
    reg [15:0]           dropped_time    [0:OCCASIONS-1];
    reg [13:0]           dropped_hdr     [0:OCCASIONS-1];
    reg                  dropped_replay  [0:OCCASIONS-1];
    integer              unit_ordinal    [0:2*RECORDS-1];
    reg                  unit_last       [0:2*RECORDS-1];
    reg [111:0]          unit_data       [0:2*RECORDS-1];
    reg                  report_drop     [0:OCCASIONS-1];
    reg                  report_open     [0:OCCASIONS-1];
    reg                  report_recorded [0:OCCASIONS-1];
    reg [2:0]            report_mode     [0:OCCASIONS-1];
    reg                  report_enable   [0:OCCASIONS-1];
    reg                  report_cont     [0:OCCASIONS-1];
    reg [15:0]           report_arg      [0:OCCASIONS-1];
    reg                  report_arm      [0:OCCASIONS-1];
    reg                  report_armed    [0:OCCASIONS-1];
    reg                  report_lost     [0:OCCASIONS-1];
    reg [9:0]            report_room     [0:OCCASIONS-1];
    integer              status_order    [0:OCCASIONS-1];
    reg [8:0]            expected        [0:BYTES-1];
    reg [55:0]           expected_msg    [0:MESSAGES-1];

    integer file, scan, i, k;
    integer processed, drops, bytes, reports, messages, opened;
    integer unit_count [0:1];
    integer seed = SEED;
    integer value_a, value_b, value_c, value_d, value_e, value_f, value_g, value_h, value_i, value_j, value_k;
    reg [`CFG_WIDTH-1:0] value_cfg;
    reg [111:0]          value_data;
    reg [55:0]           value_msg;
    reg                  loaded = 1'b0;

    initial begin
        file = $fopen(VECTORS, "r");
        if (file == 0) begin
            $display("cannot open %s", VECTORS);
            $display("0 passed, 1 failed");
            $finish;
        end
        scan = $fscanf(file, "%d %d %d %d %d %d %d", processed, drops, unit_count[0], unit_count[1],
                       bytes, reports, messages);
        for (i = 0; i < processed; i = i + 1) begin
            scan = $fscanf(file, "%d %d %h %d %d", value_a, value_b, value_cfg, value_c, value_d);
            occasion_tag[i]    = value_a;
            occasion_seq[i]    = value_b;
            occasion_cfg[i]    = value_cfg;
            occasion_time[i]   = value_c;
            occasion_replay[i] = value_d;
        end
        for (i = 0; i < drops; i = i + 1) begin
            scan = $fscanf(file, "%d %d %d %d %d %d", value_a, value_b, value_c, value_d, value_e,
                           value_f);
            dropped_tag[i]    = value_a;
            dropped_seq[i]    = value_b;
            dropped_reason[i] = value_c;
            dropped_time[i]   = value_d;
            dropped_hdr[i]    = value_e;
            dropped_replay[i] = value_f;
        end
        for (k = 0; k < 2; k = k + 1) begin
            for (i = 0; i < unit_count[k]; i = i + 1) begin
                scan = $fscanf(file, "%d %d %h", value_a, value_b, value_data);
                unit_ordinal[k * RECORDS + i] = value_a;
                unit_last[k * RECORDS + i]    = value_b;
                unit_data[k * RECORDS + i]    = value_data;
            end
        end
        opened = 0;
        for (i = 0; i < reports; i = i + 1) begin
            scan = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d", value_a, value_b, value_c, value_d,
                           value_e, value_f, value_g, value_h, value_i, value_j, value_k);
            report_drop[i]     = value_a;
            report_open[i]     = value_b;
            report_recorded[i] = value_c;
            report_mode[i]     = value_d;
            report_enable[i]   = value_e;
            report_cont[i]     = value_f;
            report_arg[i]      = value_g;
            report_arm[i]      = value_h;
            report_armed[i]    = value_i;
            report_lost[i]     = value_j;
            report_room[i]     = value_k;
            status_order[i]    = value_b ? opened : -1;
            opened             = opened + value_b;
        end
        for (i = 0; i < bytes; i = i + 1) begin
            scan = $fscanf(file, "%h", value_a);
            expected[i] = value_a;
        end
        for (i = 0; i < messages; i = i + 1) begin
            scan = $fscanf(file, "%h", value_msg);
            expected_msg[i] = value_msg;
        end
        if (scan != 1 && (messages != 0 || bytes != 0)) begin
            $display("vector file %s ends early", VECTORS);
            $display("0 passed, 1 failed");
            $finish;
        end
        loaded = 1'b1;
    end

    // -----------------------------------------------------------------------
    // Occasion starts, throttled to the queue depth
    // -----------------------------------------------------------------------
    integer begun     = 0;
    integer detected  = 0;
    integer ahead     = AHEAD;
    integer backlog   = 0;
    integer waiting   = 0;
    integer pause;

    always @(posedge clk) begin
        if (begun - detected > backlog)
            backlog = begun - detected;
        if (drop_valid && !drop_ready)
            waiting = waiting + 1;
    end

    initial begin
        wait (loaded);
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        while (begun < processed) begin
            pause = $random(seed) & 63;
            if (pause > 40)
                pause = ($random(seed) & 1023);
            repeat (pause) @(posedge clk);
            if (($random(seed) & 255) == 0)
                ahead = 1 + (($random(seed) & 32'h7fffffff) % AHEAD);
            while (begun - detected >= ahead)
                @(posedge clk);
            occ_begin  <= 1'b1;
            occ_tag    <= occasion_tag[begun];
            occ_seq    <= occasion_seq[begun];
            occ_cfg    <= occasion_cfg[begun];
            occ_time   <= occasion_time[begun];
            occ_replay <= occasion_replay[begun];
            @(posedge clk);
            occ_begin  <= 1'b0;
            occ_cfg    <= {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                           $random(seed), $random(seed)};
            occ_replay <= $random(seed);
            begun = begun + 1;
        end
    end

    // -----------------------------------------------------------------------
    // Peak search units
    // -----------------------------------------------------------------------
    integer unit_index [0:1];
    integer u;

    initial begin
        unit_index[0] = 0;
        unit_index[1] = 0;
    end

    always @(posedge clk) begin
        for (u = 0; u < 2; u = u + 1) begin
            if (res_valid[u] && res_ready[u]) begin
                if (res_last[u])
                    root_taken(unit_ordinal[u * RECORDS + unit_index[u]]);
                unit_index[u] = unit_index[u] + 1;
            end
            if (!res_valid[u] || res_ready[u]) begin
                if (!rst && unit_index[u] < unit_count[u] && begun > unit_ordinal[u * RECORDS + unit_index[u]]
                    && ($random(seed) & 3) != 0) begin
                    res_valid[u]              <= 1'b1;
                    res_last[u]               <= unit_last[u * RECORDS + unit_index[u]];
                    res_data[u * 112 +: 112]  <= unit_data[u * RECORDS + unit_index[u]];
                end else begin
                    res_valid[u]              <= 1'b0;
                    res_last[u]               <= $random(seed);
                    res_data[u * 112 +: 112]  <= {$random(seed), $random(seed), $random(seed), $random(seed)};
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Drop events
    // -----------------------------------------------------------------------
    integer drop_index = 0;

    always @(posedge clk) begin
        if (drop_valid && drop_ready)
            drop_index = drop_index + 1;
        if (!drop_valid || drop_ready) begin
            if (!rst && drop_index < drops && ($random(seed) & 15) == 0) begin
                drop_valid  <= 1'b1;
                drop_tag    <= dropped_tag[drop_index];
                drop_seq    <= dropped_seq[drop_index];
                drop_reason <= dropped_reason[drop_index];
                drop_time   <= dropped_time[drop_index];
                drop_hdr    <= dropped_hdr[drop_index];
                drop_replay <= dropped_replay[drop_index];
            end else begin
                drop_valid  <= 1'b0;
                drop_tag    <= $random(seed);
                drop_replay <= $random(seed);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Status of every occasion that sent Open, in tag order
    // -----------------------------------------------------------------------
    // A Status may come long before or long after the records of its
    // occasion, but never more than 100 tags ahead of the report in progress.
    integer status_report = 0;
    integer status_sent   = 0;
    integer status_gap    = 0;
    integer reported      = 0;

    always @(posedge clk) begin
        while (status_report < reports && !report_open[status_report])
            status_report = status_report + 1;
        if (status_gap > 0) begin
            status_gap = status_gap - 1;
            status_valid    <= 1'b0;
            status_tag      <= $random(seed);
            status_recorded <= $random(seed);
        end else if (!rst && status_report < reports && status_report < reported + 100) begin
            status_valid    <= 1'b1;
            status_tag      <= status_report;
            status_recorded <= report_recorded[status_report];
            status_sent     = status_sent + 1;
            status_report   = status_report + 1;
            status_gap      = ($random(seed) & 7) == 0 ? ($random(seed) & 4095) : ($random(seed) & 31);
        end else begin
            status_valid    <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Capture settings and arm, applied during each report for the next one
    // -----------------------------------------------------------------------
    // The trigger of a report is decided before its first byte reaches the
    // port, and the next report cannot be chosen before the builder has
    // handed over this report's last byte, which it does no earlier than
    // the cycle in which the byte before it is offered on the port. The
    // settings of the next report and the arm state of this one are
    // therefore taken in that cycle, see the byte monitor.
    reg     armed_at_end [0:OCCASIONS-1];

    task apply_settings;
        input integer number;
        begin
            if (number < reports) begin
                capture_mode       <= report_mode[number];
                capture_enable     <= report_enable[number];
                capture_continuous <= report_cont[number];
                capture_arg        <= report_arg[number];
                if (report_arm[number])
                    capture_arm <= !capture_arm;
            end
        end
    endtask

    initial begin
        wait (loaded);
        apply_settings(0);
    end

    // -----------------------------------------------------------------------
    // Capture messages
    // -----------------------------------------------------------------------
    // MSG_HOLD 1 holds msg_ready low for 200 cycles now and then, as a root
    // of profiles does in the capture merge.
    integer msg_position = 0;
    integer msg_errors   = 0;
    integer msg_held     = 0;

    always @(posedge clk) begin
        if (msg_held > 0) begin
            msg_held  = msg_held - 1;
            msg_ready <= 1'b0;
        end else if (MSG_HOLD != 0 && ($random(seed) & 1023) == 0) begin
            msg_held  = 200;
            msg_ready <= 1'b0;
        end else begin
            msg_ready <= ($random(seed) & 3) != 0;
        end

        if (!rst && msg_valid && msg_ready) begin
            if (msg_position >= messages) begin
                msg_errors = msg_errors + 1;
                if (msg_errors < 10)
                    $display("extra message %h", msg_data);
            end else if (msg_data !== expected_msg[msg_position]) begin
                msg_errors = msg_errors + 1;
                if (msg_errors < 10)
                    $display("message %0d is %h, expected %h", msg_position, msg_data,
                             expected_msg[msg_position]);
            end
            msg_position = msg_position + 1;
        end
    end

    // -----------------------------------------------------------------------
    // Last record of each occasion
    // -----------------------------------------------------------------------
    // The final record of an occasion is the one that completes its last
    // root on either unit.
    integer roots_taken [0:OCCASIONS-1];
    integer final_take  [0:OCCASIONS-1];
    integer ordinal;

    initial
        for (ordinal = 0; ordinal < OCCASIONS; ordinal = ordinal + 1) begin
            roots_taken[ordinal] = 0;
            final_take[ordinal]  = -1;
        end

    task root_taken;
        input integer number;
        begin
            roots_taken[number] = roots_taken[number] + 1;
            if (roots_taken[number] == occasion_cfg[number][`CFG_NROOTS])
                final_take[number] = $time / 8;
        end
    endtask

    // -----------------------------------------------------------------------
    // Lost tags and queue room
    // -----------------------------------------------------------------------
    // The loss and the queue room of the next report are given when the
    // first byte of this one is offered, after this report was chosen and
    // well before the next one is, see the byte monitor. Every entry of
    // the lost table is set before the reset, so the sweep must clear it.
    initial begin : lost_preset
        integer entry;
        for (entry = 0; entry < 256; entry = entry + 1)
            dut.lost_of[entry] = 1'b1;
        wait (loaded);
        queue_room = report_room[0];
    end

    // -----------------------------------------------------------------------
    // Byte monitor
    // -----------------------------------------------------------------------
    integer position  = 0;
    integer start     = 0;
    integer errors    = 0;
    integer passed    = 0;
    integer failed    = 0;
    integer idle      = 0;
    integer cycle     = 0;
    integer stalls    = 0;
    integer settled   = 0;
    integer offered   = 0;
    integer count_now;
    integer lead_entries  = 0;
    integer lead_shortest = 0;
    reg     held      = 1'b0;
    reg [8:0] held_data = 9'd0;

    always @(posedge clk) begin
        tx_ready <= ($random(seed) & 3) < READY;
        cycle = cycle + 1;

        if (held && (!tx_valid || tx_data !== held_data)) begin
            errors = errors + 1;
            $display("byte %0d: changed while waiting for ready", position);
        end
        held      <= tx_valid && !tx_ready;
        held_data <= tx_data;
        if (!rst && !tx_valid && position > start && position < bytes)
            stalls = stalls + 1;

        if (!rst && tx_valid && position + 1 < bytes && expected[position + 1][8] &&
            settled < reported + 1) begin
            armed_at_end[reported] = trigger_armed;
            settled = reported + 1;
            apply_settings(settled);
        end

        // Loss and queue room of the next report
        lost_valid <= 1'b0;
        if (!rst && tx_valid && position == start && position < bytes && offered < reported + 1) begin
            offered = reported + 1;
            if (offered < reports) begin
                queue_room <= report_room[offered];
                lost_valid <= report_lost[offered];
                lost_tag   <= offered;
            end

            // Shortest time from the last record of an occasion with the
            // most entries to the first byte of its report on the port
            if (expected[start + 2] == {1'b0, `MSG_DETECTION} && final_take[detected] >= 0) begin
                count_now = expected[start + 15][7:0];
                if (count_now > lead_entries ||
                    (count_now == lead_entries && $time / 8 - final_take[detected] < lead_shortest)) begin
                    lead_entries  = count_now;
                    lead_shortest = $time / 8 - final_take[detected];
                end
            end
        end

        idle = idle + 1;
        if (!rst && tx_valid && tx_ready) begin
            idle = 0;
            if (position >= bytes) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("extra byte %h", tx_data);
            end else begin
                if (position == start && report_open[reported] && status_sent <= status_order[reported]) begin
                    errors = errors + 1;
                    $display("report %0d starts before its Status", reported);
                end
                if (tx_data !== expected[position]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("report %0d byte %0d is %h, expected %h", reported,
                                 position - start, tx_data, expected[position]);
                end
                if (expected[position][8]) begin
                    if (armed_at_end[reported] !== report_armed[reported]) begin
                        errors = errors + 1;
                        $display("report %0d: trigger armed %b, expected %b", reported,
                                 armed_at_end[reported], report_armed[reported]);
                    end
                    if (expected[start + 2] == {1'b0, `MSG_DETECTION})
                        detected = detected + 1;
                    if (errors == 0)
                        passed = passed + 1;
                    else
                        failed = failed + 1;
                    errors   = 0;
                    start    = position + 1;
                    reported = reported + 1;
                end
            end
            position = position + 1;
        end
    end

    // -----------------------------------------------------------------------
    // End of run
    // -----------------------------------------------------------------------
    initial begin
        wait (loaded);
        wait (!rst);
        while ((position < bytes || msg_position < messages || idle < 200) && idle < QUIET)
            @(posedge clk);
        if (position < bytes) begin
            $display("stalled after %0d of %0d bytes, %0d occasions started", position, bytes, begun);
            failed = failed + (reports - passed - failed);
        end
        if (errors != 0)
            failed = failed + 1;
        if (cnt_occasions == processed && cnt_drops == drops) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("counters %0d occasions %0d drops, expected %0d %0d", cnt_occasions, cnt_drops,
                     processed, drops);
        end
        if (msg_errors == 0 && msg_position == messages) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("%0d of %0d messages, %0d wrong", msg_position, messages, msg_errors);
        end
        $display("%0d reports in %0d cycles, up to %0d occasions queued, drops held %0d cycles, %0d messages, %0d stalled bytes",
                 reports, cycle, backlog, waiting, messages, stalls);
        $display("report of %0d entries offered %0d cycles after its last record at the shortest",
                 lead_entries, lead_shortest);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
