// ---------------------------------------------------------------------------
// link_primitives_tb.v : checks of the ECP5 primitive simulation models
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module link_primitives_tb;

    integer passed = 0;
    integer failed = 0;

    task check;
        input       condition;
        input [8*64-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", label, $time);
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // EHXPLLL, 50 MHz in, 125 MHz out and a copy 90 degrees later
    // -----------------------------------------------------------------------
    reg  pll_in  = 1'b0;
    reg  pll_run = 1'b1;
    reg  pll_rst = 1'b0;
    wire clk_op;
    wire clk_os;
    wire clk_os2;
    wire pll_lock;

    always begin
        #10000;
        if (pll_run) pll_in = ~pll_in;
    end

    EHXPLLL #(
        .CLKI_DIV      (2),
        .CLKFB_DIV     (5),
        .CLKOP_DIV     (5),
        .CLKOP_CPHASE  (4),
        .CLKOS_DIV     (5),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_CPHASE  (5),
        .CLKOS_FPHASE  (2),
        .CLKOS2_DIV    (25),
        .CLKOS2_ENABLE ("ENABLED")
    ) u_pll (
        .CLKI (pll_in), .CLKFB (clk_op), .RST (pll_rst), .STDBY (1'b0),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
        .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b1), .ENCLKOS (1'b1), .ENCLKOS2 (1'b1), .ENCLKOS3 (1'b1),
        .CLKOP (clk_op), .CLKOS (clk_os), .CLKOS2 (clk_os2), .CLKOS3 (),
        .LOCK (pll_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );

    realtime op_rise = 0.0;
    realtime op_period = 0.0;
    realtime os_lag = 0.0;
    realtime os2_rise = 0.0;
    realtime os2_period = 0.0;

    always @(posedge clk_op) begin
        op_period = $realtime - op_rise;
        op_rise = $realtime;
    end

    always @(posedge clk_os)
        os_lag = $realtime - op_rise;

    always @(posedge clk_os2) begin
        os2_period = $realtime - os2_rise;
        os2_rise = $realtime;
    end

    task test_pll;
        integer edges;
        begin
            repeat (10) @(posedge pll_in);
            check(!pll_lock, "PLL not locked after 10 input cycles");
            repeat (20) @(posedge pll_in);
            check(pll_lock, "PLL locked after 30 input cycles");
            repeat (4) @(posedge pll_in);
            check(op_period > 7999.0 && op_period < 8001.0, "CLKOP period 8 ns");
            check(os2_period > 39999.0 && os2_period < 40001.0, "CLKOS2 period 40 ns");
            check(os_lag > 1999.0 && os_lag < 2001.0, "CLKOS 2 ns after CLKOP");

            // reference lost
            pll_run = 1'b0;
            #200000;
            check(!pll_lock, "lock lost without reference");
            edges = 0;
            fork : count_edges
                begin
                    @(posedge clk_op) edges = 1;
                end
                begin
                    #100000;
                    disable count_edges;
                end
            join
            check(edges == 0, "outputs stop without reference");
            pll_run = 1'b1;
            repeat (40) @(posedge pll_in);
            check(pll_lock, "relock after reference returns");

            pll_rst = 1'b1;
            #1000;
            check(!pll_lock, "reset clears lock");
            pll_rst = 1'b0;
            repeat (40) @(posedge pll_in);
            check(pll_lock, "relock after reset");
        end
    endtask

    // -----------------------------------------------------------------------
    // DELAYF
    // -----------------------------------------------------------------------
    reg  delay_in = 1'b0;
    reg  loadn = 1'b1;
    reg  move = 1'b0;
    reg  direction = 1'b0;
    wire delay_out;
    wire cflag;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(4)) u_delay (
        .A (delay_in), .LOADN (loadn), .MOVE (move), .DIRECTION (direction),
        .Z (delay_out), .CFLAG (cflag)
    );

    task step_delay;
        input integer count;
        input         down;
        integer       k;
        begin
            direction = down;
            for (k = 0; k < count; k = k + 1) begin
                #5000 move = 1'b1;
                #5000 move = 1'b0;
            end
        end
    endtask

    task measure_delay;
        output integer picoseconds;
        realtime       start;
        begin
            #20000;
            start = $realtime;
            delay_in = ~delay_in;
            @(delay_out);
            picoseconds = $realtime - start;
        end
    endtask

    task test_delay;
        integer measured;
        begin
            measure_delay(measured);
            check(measured == 100, "DEL_VALUE 4 gives 100 ps");
            step_delay(10, 1'b0);
            measure_delay(measured);
            check(measured == 350, "10 taps up gives 350 ps");
            step_delay(3, 1'b1);
            measure_delay(measured);
            check(measured == 275, "3 taps down gives 275 ps");
            step_delay(200, 1'b0);
            measure_delay(measured);
            check(measured == 3175 && cflag, "stops at tap 127 with CFLAG");
            loadn = 1'b0;
            #1000 loadn = 1'b1;
            measure_delay(measured);
            check(measured == 100, "LOADN returns to DEL_VALUE");
            step_delay(10, 1'b1);
            check(cflag, "CFLAG at tap 0 going down");
            measure_delay(measured);
            check(measured == 0, "stops at tap 0");
        end
    endtask

    // -----------------------------------------------------------------------
    // Edge clock, divider and IDDRX2F
    // -----------------------------------------------------------------------
    reg        eclk_in = 1'b0;
    reg        stop = 1'b0;
    reg        align = 1'b0;
    reg        serial = 1'b0;
    reg        gear_rst = 1'b1;
    wire       eclk;
    wire       sclk;
    wire [3:0] q;

    always #2083 eclk_in = ~eclk_in;

    ECLKSYNCB u_eclksync (.ECLKI (eclk_in), .STOP (stop), .ECLKO (eclk));
    CLKDIVF #(.DIV("2.0")) u_div (.CLKI (eclk), .RST (gear_rst), .ALIGNWD (align), .CDIVX (sclk));
    IDDRX2F u_iddr (
        .D (serial), .SCLK (sclk), .ECLK (eclk), .RST (gear_rst), .ALIGNWD (1'b0),
        .Q0 (q[0]), .Q1 (q[1]), .Q2 (q[2]), .Q3 (q[3])
    );

    // Bit n of a 15-bit PRBS goes out half a bit before clock edge n
    reg [14:0] prbs = 15'h1;
    integer    sent = 0;
    reg        sent_bits [0:65535];

    always @(eclk_in) begin
        #1041;
        serial = prbs[0];
        sent_bits[sent] = prbs[0];
        sent = sent + 1;
        prbs = {prbs[0] ^ prbs[1], prbs[14:1]};
    end

    integer    words = 0;
    integer    offset = -1;
    integer    boundary = 0;
    integer    mismatches = 0;
    integer    unstable = 0;
    integer    word_sent;
    integer    k2;
    reg [3:0]  q_previous;
    realtime   sclk_rise = 0.0;

    // Reassemble the words, Q0 first, and find their place in the sequence
    always @(posedge sclk) begin
        sclk_rise = $realtime;
        #1;
        if (!gear_rst) begin
            word_sent = sent;
            if (offset < 0 && words == 4) begin
                for (k2 = 4; k2 < 12 && offset < 0; k2 = k2 + 1)
                    if (sent_bits[word_sent - k2] == q[0] && sent_bits[word_sent - k2 + 1] == q[1] &&
                        sent_bits[word_sent - k2 + 2] == q[2] && sent_bits[word_sent - k2 + 3] == q[3] &&
                        sent_bits[word_sent - k2 - 4] == q_previous[0] &&
                        sent_bits[word_sent - k2 - 3] == q_previous[1] &&
                        sent_bits[word_sent - k2 - 2] == q_previous[2] &&
                        sent_bits[word_sent - k2 - 1] == q_previous[3]) begin
                        offset = k2;
                        boundary = (word_sent - k2) % 4;
                    end
            end else if (offset >= 0) begin
                if (q !== {sent_bits[word_sent - offset + 3], sent_bits[word_sent - offset + 2],
                           sent_bits[word_sent - offset + 1], sent_bits[word_sent - offset]})
                    mismatches = mismatches + 1;
            end
            q_previous = q;
            words = words + 1;
        end
    end

    // Q may only change at the SCLK rise
    always @(q) begin
        if ($realtime != sclk_rise && !gear_rst)
            unstable = unstable + 1;
    end

    // The stopped edge clock must never make a short pulse
    realtime eclk_edge = 0.0;
    integer  short_pulses = 0;

    always @(eclk) begin
        if ($realtime - eclk_edge < 2000.0 && eclk_edge > 0.0)
            short_pulses = short_pulses + 1;
        eclk_edge = $realtime;
    end

    task test_gearing;
        integer boundary_before;
        begin
            repeat (4) @(posedge eclk_in);
            gear_rst = 1'b0;
            repeat (200) @(posedge sclk);
            check(offset >= 0, "words found in the bit sequence");
            check(mismatches == 0, "Q0 to Q3 carry bits in order, Q0 first");
            check(unstable == 0, "Q changes only on SCLK");

            // one ALIGNWD moves the word boundary by two bits
            boundary_before = boundary;
            @(posedge eclk_in) #100 align = 1'b1;
            @(posedge eclk_in) #100 align = 1'b0;
            repeat (4) @(posedge sclk);
            mismatches = 0;
            offset = -1;
            words = 0;
            repeat (100) @(posedge sclk);
            check(offset >= 0 && mismatches == 0, "words in order after ALIGNWD");
            $display("boundary %0d then %0d", boundary_before, boundary);
            check((boundary - boundary_before + 4) % 4 == 2, "ALIGNWD slips two bits");

            // STOP holds the edge clock low
            @(negedge eclk_in) #500 stop = 1'b1;
            #50000;
            check(eclk == 1'b0, "ECLKO low while stopped");
            @(posedge eclk_in) #700 stop = 1'b0;
            #50000;
            check(short_pulses == 0, "no short edge clock pulse around STOP");
        end
    endtask

    // -----------------------------------------------------------------------
    // IDDRX1F and ODDRX1F
    // -----------------------------------------------------------------------
    reg  clk_x1 = 1'b0;
    reg  d_x1 = 1'b0;
    reg  d0 = 1'b0;
    reg  d1 = 1'b1;
    wire q0_x1;
    wire q1_x1;
    wire q_out;

    always #4000 clk_x1 = ~clk_x1;

    IDDRX1F u_iddrx1 (.D (d_x1), .SCLK (clk_x1), .RST (1'b0), .Q0 (q0_x1), .Q1 (q1_x1));
    ODDRX1F u_oddrx1 (.SCLK (clk_x1), .RST (1'b0), .D0 (d0), .D1 (d1), .Q (q_out));

    task test_x1;
        begin
            // 1 at the rising edge, 0 at the falling edge
            @(negedge clk_x1) #2000 d_x1 = 1'b1;
            @(posedge clk_x1) #2000 d_x1 = 1'b0;
            @(negedge clk_x1) #2000 d_x1 = 1'b0;
            @(posedge clk_x1) #1;
            check(q0_x1 == 1'b1 && q1_x1 == 1'b0, "IDDRX1F Q0 rising bit, Q1 falling bit");

            @(negedge clk_x1) begin d0 = 1'b1; d1 = 1'b0; end
            @(posedge clk_x1) #1000;
            check(q_out == 1'b1, "ODDRX1F sends D0 while SCLK is high");
            @(negedge clk_x1) #1000;
            check(q_out == 1'b0, "ODDRX1F sends D1 while SCLK is low");
        end
    endtask

    // -----------------------------------------------------------------------
    // Pad buffers and USRMCLK
    // -----------------------------------------------------------------------
    reg  pad_i = 1'b0;
    reg  pad_t = 1'b1;
    wire pad_b;
    wire pad_o;
    wire obz_o;

    BB  u_bb  (.I (pad_i), .T (pad_t), .O (pad_o), .B (pad_b));
    OBZ u_obz (.I (pad_i), .T (pad_t), .O (obz_o));
    USRMCLK u_mclk (.USRMCLKI (pad_i), .USRMCLKTS (pad_t));

    // netlist pad cells, the output pad with T left open as synthesis leaves it
    wire io_b;
    wire io_o;
    wire out_b;
    wire in_o;

    TRELLIS_IO #(.DIR ("BIDIR"))  u_io_bidir  (.B (io_b), .I (pad_i), .T (pad_t), .O (io_o));
    TRELLIS_IO #(.DIR ("OUTPUT")) u_io_output (.B (out_b), .I (pad_i));
    TRELLIS_IO #(.DIR ("INPUT"))  u_io_input  (.B (pad_b), .O (in_o));

    assign (weak0, weak1) pad_b = 1'b1;
    assign (weak0, weak1) io_b  = 1'b1;

    task test_pads;
        begin
            #10;
            check(pad_o == 1'b1 && obz_o === 1'bz && u_mclk.MCLK === 1'bz, "buffers released when T is high");
            check(io_b === 1'b1 && io_o === 1'b1 && in_o === 1'b1, "TRELLIS_IO released when T is high");
            check(out_b === 1'b0, "TRELLIS_IO output pad drives I with T open");
            pad_t = 1'b0;
            #10;
            check(pad_o == 1'b0 && obz_o == 1'b0 && u_mclk.MCLK == 1'b0, "buffers drive I when T is low");
            check(io_b === 1'b0 && io_o === 1'b0, "TRELLIS_IO drives I when T is low");
            pad_i = 1'b1;
            #10;
            check(pad_o == 1'b1 && u_mclk.MCLK == 1'b1, "USRMCLK follows USRMCLKI");
            check(io_b === 1'b1 && io_o === 1'b1 && out_b === 1'b1, "TRELLIS_IO pads follow I");
        end
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    initial begin
        fork
            test_pll;
            test_delay;
            test_gearing;
            test_x1;
            test_pads;
        join
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed < 30)
            $fatal(1, "link_primitives_tb failed");
        $finish;
    end

endmodule
