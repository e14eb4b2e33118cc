// ---------------------------------------------------------------------------
// report_tb.v : report_builder ordering and frame bytes
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`include "prach_defs.vh"

module report_tb;

    parameter VECTORS   = "build/search/report_vectors.txt";
    parameter SEED      = 1;
    parameter AHEAD     = 8;
    parameter READY     = 3;
    parameter QUIET     = 20000;

    localparam OCCASIONS = 4096;
    localparam RECORDS   = 16384;
    localparam BYTES     = 262144;

    // -----------------------------------------------------------------------
    // Clock and reset
    // -----------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4 clk = ~clk;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg                   occ_begin   = 1'b0;
    reg  [7:0]            occ_tag     = 8'd0;
    reg  [15:0]           occ_seq     = 16'd0;
    reg  [`CFG_WIDTH-1:0] occ_cfg     = {`CFG_WIDTH{1'b0}};
    reg  [15:0]           occ_time    = 16'd0;
    reg  [1:0]            res_valid   = 2'b00;
    wire [1:0]            res_ready;
    reg  [1:0]            res_last    = 2'b00;
    reg  [127:0]          res_data    = 128'd0;
    reg                   drop_valid  = 1'b0;
    wire                  drop_ready;
    reg  [7:0]            drop_tag    = 8'd0;
    reg  [15:0]           drop_seq    = 16'd0;
    reg  [7:0]            drop_reason = 8'd0;
    reg  [15:0]           drop_time   = 16'd0;
    reg  [13:0]           drop_hdr    = 14'd0;
    wire                  tx_valid;
    reg                   tx_ready    = 1'b0;
    wire [8:0]            tx_data;
    wire [31:0]           cnt_occasions;
    wire [31:0]           cnt_drops;

    report_builder dut (
        .clk           (clk),
        .rst           (rst),
        .occ_begin     (occ_begin),
        .occ_tag       (occ_tag),
        .occ_seq       (occ_seq),
        .occ_cfg       (occ_cfg),
        .occ_time      (occ_time),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_last      (res_last),
        .res_data      (res_data),
        .drop_valid    (drop_valid),
        .drop_ready    (drop_ready),
        .drop_tag      (drop_tag),
        .drop_seq      (drop_seq),
        .drop_reason   (drop_reason),
        .drop_time     (drop_time),
        .drop_hdr      (drop_hdr),
        .tx_valid      (tx_valid),
        .tx_ready      (tx_ready),
        .tx_data       (tx_data),
        .cnt_occasions (cnt_occasions),
        .cnt_drops     (cnt_drops)
    );

    // -----------------------------------------------------------------------
    // Scenario
    // -----------------------------------------------------------------------
    reg [7:0]            occasion_tag   [0:OCCASIONS-1];
    reg [15:0]           occasion_seq   [0:OCCASIONS-1];
    reg [`CFG_WIDTH-1:0] occasion_cfg   [0:OCCASIONS-1];
    reg [15:0]           occasion_time  [0:OCCASIONS-1];
    reg [7:0]            dropped_tag    [0:OCCASIONS-1];
    reg [15:0]           dropped_seq    [0:OCCASIONS-1];
    reg [7:0]            dropped_reason [0:OCCASIONS-1];
    reg [15:0]           dropped_time   [0:OCCASIONS-1];
    reg [13:0]           dropped_hdr    [0:OCCASIONS-1];
    integer              unit_ordinal   [0:2*RECORDS-1];
    reg                  unit_last      [0:2*RECORDS-1];
    reg [63:0]           unit_data      [0:2*RECORDS-1];
    reg [8:0]            expected       [0:BYTES-1];

    integer file, scan, i, k;
    integer processed, drops, bytes, reports;
    integer unit_count [0:1];
    integer seed = SEED;
    integer value_a, value_b, value_c, value_d, value_e;
    reg [`CFG_WIDTH-1:0] value_cfg;
    reg [63:0]           value_data;
    reg                  loaded = 1'b0;

    initial begin
        file = $fopen(VECTORS, "r");
        if (file == 0) begin
            $display("cannot open %s", VECTORS);
            $display("0 passed, 1 failed");
            $finish;
        end
        scan = $fscanf(file, "%d %d %d %d %d %d", processed, drops, unit_count[0], unit_count[1], bytes, reports);
        for (i = 0; i < processed; i = i + 1) begin
            scan = $fscanf(file, "%d %d %h %d", value_a, value_b, value_cfg, value_c);
            occasion_tag[i]  = value_a;
            occasion_seq[i]  = value_b;
            occasion_cfg[i]  = value_cfg;
            occasion_time[i] = value_c;
        end
        for (i = 0; i < drops; i = i + 1) begin
            scan = $fscanf(file, "%d %d %d %d %d", value_a, value_b, value_c, value_d, value_e);
            dropped_tag[i]    = value_a;
            dropped_seq[i]    = value_b;
            dropped_reason[i] = value_c;
            dropped_time[i]   = value_d;
            dropped_hdr[i]    = value_e;
        end
        for (k = 0; k < 2; k = k + 1) begin
            for (i = 0; i < unit_count[k]; i = i + 1) begin
                scan = $fscanf(file, "%d %d %h", value_a, value_b, value_data);
                unit_ordinal[k * RECORDS + i] = value_a;
                unit_last[k * RECORDS + i]    = value_b;
                unit_data[k * RECORDS + i]    = value_data;
            end
        end
        for (i = 0; i < bytes; i = i + 1) begin
            scan = $fscanf(file, "%h", value_a);
            expected[i] = value_a;
        end
        if (scan != 1) begin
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
            occ_begin <= 1'b1;
            occ_tag   <= occasion_tag[begun];
            occ_seq   <= occasion_seq[begun];
            occ_cfg   <= occasion_cfg[begun];
            occ_time  <= occasion_time[begun];
            @(posedge clk);
            occ_begin <= 1'b0;
            occ_cfg   <= {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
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
            if (res_valid[u] && res_ready[u])
                unit_index[u] = unit_index[u] + 1;
            if (!res_valid[u] || res_ready[u]) begin
                if (!rst && unit_index[u] < unit_count[u] && begun > unit_ordinal[u * RECORDS + unit_index[u]]
                    && ($random(seed) & 3) != 0) begin
                    res_valid[u]            <= 1'b1;
                    res_last[u]             <= unit_last[u * RECORDS + unit_index[u]];
                    res_data[u * 64 +: 64]  <= unit_data[u * RECORDS + unit_index[u]];
                end else begin
                    res_valid[u]            <= 1'b0;
                    res_last[u]             <= $random(seed);
                    res_data[u * 64 +: 64]  <= {$random(seed), $random(seed)};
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
            end else begin
                drop_valid  <= 1'b0;
                drop_tag    <= $random(seed);
            end
        end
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

        idle = idle + 1;
        if (!rst && tx_valid && tx_ready) begin
            idle = 0;
            if (position >= bytes) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("extra byte %h", tx_data);
            end else begin
                if (tx_data !== expected[position]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("report %0d byte %0d is %h, expected %h", passed + failed,
                                 position - start, tx_data, expected[position]);
                end
                if (expected[position][8]) begin
                    if (expected[start + 2] == {1'b0, `MSG_DETECTION})
                        detected = detected + 1;
                    if (errors == 0)
                        passed = passed + 1;
                    else
                        failed = failed + 1;
                    errors = 0;
                    start  = position + 1;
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
        while ((position < bytes || idle < 200) && idle < QUIET)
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
        $display("%0d reports in %0d cycles, up to %0d occasions queued, drops held %0d cycles",
                 reports, cycle, backlog, waiting);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
