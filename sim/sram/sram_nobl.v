// ---------------------------------------------------------------------------
// sram_nobl.v : pipelined no-bus-latency SRAM, 1M x 36
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module sram_nobl #(
    parameter READ_EDGE     = 1,
    parameter CLOCK_DELAY   = 0,
    parameter INPUT_HOLD    = 100,
    parameter SETUP         = 0,
    parameter HOLD          = 0,
    parameter OUTPUT_DELAY  = 1000,
    parameter OUTPUT_HOLD   = 1000,
    parameter CAPTURE_SETUP = 0,
    parameter CAPTURE_HOLD  = 0,
    parameter VERBOSE       = 1
) (
    input  wire        clk,
    input  wire [19:0] addr,
    inout  wire [35:0] dq,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        oe_n,
    input  wire        adv_n,
    input  wire [3:0]  bw_n,
    input  wire        zz
);

    reg [35:0] memory [0:(1 << 20) - 1];

    // =======================================================================
    // Error counters, read by the testbench
    // =======================================================================
    integer contentions   = 0;
    integer unknowns      = 0;
    integer sleeps        = 0;
    integer bursts        = 0;
    integer windows       = 0;
    integer errors        = 0;
    integer reads         = 0;
    integer writes        = 0;

    task automatic flag(inout integer count, input string text);
        count  = count + 1;
        errors = errors + 1;
        if (VERBOSE && errors <= 20)
            $error("sram_nobl at %0t ns: %0s", $time / 1000, text);
    endtask

    // =======================================================================
    // Inputs
    // =======================================================================
    // Inputs are taken from copies delayed by the hold time, so a device
    // output that changes in the same time step as the clock edge, as from
    // an output DDR cell, is seen after the edge whatever the event order.
    // With board figures, CLOCK_DELAY and INPUT_HOLD are the paths from the
    // device pins to the SRAM balls, and read data are seen at the device
    // pins OUTPUT_HOLD to OUTPUT_DELAY after the SRAM's clock edge.
    wire        clk_in;
    wire [19:0] addr_in;
    wire [35:0] dq_in;
    wire        ce_n_in;
    wire        we_n_in;
    wire        adv_n_in;
    wire [3:0]  bw_n_in;
    wire        zz_in;

    assign #(CLOCK_DELAY) clk_in  = clk;
    assign #(INPUT_HOLD) addr_in  = addr;
    assign #(INPUT_HOLD) dq_in    = dq;
    assign #(INPUT_HOLD) ce_n_in  = ce_n;
    assign #(INPUT_HOLD) we_n_in  = we_n;
    assign #(INPUT_HOLD) adv_n_in = adv_n;
    assign #(INPUT_HOLD) bw_n_in  = bw_n;
    assign #(INPUT_HOLD) zz_in    = zz;

    // =======================================================================
    // Command pipeline
    // =======================================================================
    // Stage 1 holds the command of the previous edge and stage 2 the one
    // before, whose data phase falls on the current edge.
    reg        stage1_valid = 1'b0;
    reg        stage1_write = 1'b0;
    reg [19:0] stage1_addr  = 20'd0;
    reg [3:0]  stage1_bw_n  = 4'hF;
    reg        stage2_valid = 1'b0;
    reg        stage2_write = 1'b0;
    reg [19:0] stage2_addr  = 20'd0;
    reg [3:0]  stage2_bw_n  = 4'hF;

    reg        driving  = 1'b0;
    reg [35:0] data_out = 36'd0;

    wire   oe_n_in;
    assign #(INPUT_HOLD) oe_n_in = oe_n;
    assign dq = (driving && !oe_n_in) ? data_out : 36'bz;

    function automatic [35:0] byte_mask(input [3:0] enables_n);
        integer b;
        for (b = 0; b < 4; b = b + 1)
            byte_mask[9*b +: 9] = enables_n[b] ? 9'h000 : 9'h1FF;
    endfunction

    always @(posedge clk_in) begin : edge_sample
        reg [35:0] mask;
        reg        command;

        // control and address
        if (^{ce_n_in, zz_in, adv_n_in} === 1'bx)
            flag(unknowns, "unknown ce_n, zz or adv_n");
        if (zz_in !== 1'b0)
            flag(sleeps, "zz is not low");
        if (adv_n_in !== 1'b0)
            flag(bursts, "adv_n high, bursts are not supported");
        command = (ce_n_in === 1'b0);
        if (command && ^{we_n_in, addr_in} === 1'bx)
            flag(unknowns, $sformatf("unknown we_n or address %05x", addr_in));
        if (command && we_n_in === 1'b0 && ^bw_n_in === 1'bx)
            flag(unknowns, "unknown byte enables of a write");

        // write data of the command two edges back, ahead of a read of the
        // same edge so that the read sees them
        if (stage2_valid && stage2_write) begin
            mask = byte_mask(stage2_bw_n);
            if (^(dq_in & mask) === 1'bx)
                flag(unknowns, $sformatf("unknown write data at %05x", stage2_addr));
            memory[stage2_addr] = (memory[stage2_addr] & ~mask) | (dq_in & mask);
            writes = writes + 1;
        end

        // read data of the command READ_EDGE edges back, after the output
        // delay, and unknown from the output hold until then
        if (READ_EDGE == 2 ? stage2_valid && !stage2_write : stage1_valid && !stage1_write) begin
            if (OUTPUT_DELAY > OUTPUT_HOLD) begin
                driving  <= #(OUTPUT_HOLD) 1'b1;
                data_out <= #(OUTPUT_HOLD) {36{1'bx}};
            end else
                driving  <= #(OUTPUT_DELAY) 1'b1;
            data_out <= #(OUTPUT_DELAY) memory[READ_EDGE == 2 ? stage2_addr : stage1_addr];
            reads = reads + 1;
        end else
            driving <= #(OUTPUT_HOLD) 1'b0;

        stage2_valid <= stage1_valid;
        stage2_write <= stage1_write;
        stage2_addr  <= stage1_addr;
        stage2_bw_n  <= stage1_bw_n;
        stage1_valid <= command && adv_n_in === 1'b0 && zz_in === 1'b0;
        stage1_write <= (we_n_in === 1'b0);
        stage1_addr  <= addr_in;
        stage1_bw_n  <= bw_n_in;
    end

    // =======================================================================
    // Bus contention
    // =======================================================================
    // Checked in the middle of the cycle, so the output hold after an edge
    // does not count. The device drives the data of the write now in stage
    // 2. With READ_EDGE 2 a read followed at once by a write collides here,
    // and with READ_EDGE 1 the two data phases never meet.
    always @(negedge clk_in) begin
        if (driving && !oe_n_in && stage2_valid && stage2_write)
            flag(contentions, $sformatf("write data due at %05x while read data is driven",
                                        stage2_addr));
        else if (driving && !oe_n_in && dq !== data_out)
            flag(contentions, "dq differs from the read data driven");
    end

    // =======================================================================
    // Setup and hold windows
    // =======================================================================
    // Checked only where a figure is given. The SRAM window is taken at its
    // balls around each edge that takes a command or write data. The device
    // window is taken at the device pins around the falling edge of the
    // forwarded clock, which is the rising edge of the device's own clock
    // when the clock leaves inverted, wherever valid read data are driven.
    realtime control_change = 0;
    realtime data_change    = 0;
    realtime drive_change   = 0;
    realtime clock_edge     = -1.0e9;
    realtime capture_edge   = -1.0e9;
    reg      edge_command   = 1'b0;
    reg      edge_write     = 1'b0;
    reg      edge_captured  = 1'b0;

    always @(addr_in or ce_n_in or we_n_in or bw_n_in or adv_n_in or zz_in) begin
        control_change = $realtime;
        if (HOLD > 0 && edge_command && $realtime - clock_edge < HOLD)
            flag(windows, "address or control changed inside the SRAM hold time");
    end

    always @(dq_in) begin
        data_change = $realtime;
        if (HOLD > 0 && edge_write && $realtime - clock_edge < HOLD)
            flag(windows, "write data changed inside the SRAM hold time");
    end

    always @(posedge clk_in) begin
        clock_edge   = $realtime;
        edge_command = ce_n_in !== 1'b1;
        edge_write   = stage2_valid && stage2_write;
        if (SETUP > 0 && edge_command && $realtime - control_change < SETUP)
            flag(windows, "address or control changed inside the SRAM setup time");
        if (SETUP > 0 && edge_write && $realtime - data_change < SETUP)
            flag(windows, "write data changed inside the SRAM setup time");
    end

    always @(data_out or driving) begin
        drive_change = $realtime;
        if (CAPTURE_HOLD > 0 && edge_captured && $realtime - capture_edge < CAPTURE_HOLD)
            flag(windows, "read data changed inside the device hold time");
    end

    always @(negedge clk) begin
        capture_edge  = $realtime;
        edge_captured = driving && !oe_n_in && ^data_out !== 1'bx;
        if (CAPTURE_SETUP > 0 && edge_captured && $realtime - drive_change < CAPTURE_SETUP)
            flag(windows, "read data changed inside the device setup time");
    end

    // =======================================================================
    // Testbench access
    // =======================================================================
    function automatic [35:0] peek(input [19:0] address);
        peek = memory[address];
    endfunction

    task automatic poke(input [19:0] address, input [35:0] value);
        memory[address] = value;
    endtask

endmodule
