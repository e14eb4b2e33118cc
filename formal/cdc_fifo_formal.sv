// ---------------------------------------------------------------------------
// cdc_fifo_formal.sv : port properties of cdc_fifo at any clock ratio
// ---------------------------------------------------------------------------
module cdc_fifo_formal #(
    parameter WIDTH       = 2,
    parameter ADDR_BITS   = 2,
    parameter EXTRA_WORDS = 0
) ();

    // The counts run modulo at least twice the depth, which is enough
    // because the FIFO never holds more than DEPTH words.
    localparam DEPTH = (1 << ADDR_BITS) + EXTRA_WORDS;
    localparam COUNT = $clog2(DEPTH) + 1;

    // Free clocks, resets and inputs. A clock is high in exactly the global
    // steps that end with its edge (clock_ticks.v), so every ratio and every
    // order of edges is covered, and a reset may rise or fall in any step.
    (* anyseq *) wire             wr_clk;
    (* anyseq *) wire             rd_clk;
    (* anyseq *) wire             wr_rst;
    (* anyseq *) wire             rd_rst;
    (* anyseq *) wire             wr_valid;
    (* anyseq *) wire [WIDTH-1:0] wr_data;
    (* anyseq *) wire             rd_ready;
    (* anyseq *) wire             pick;

    wire             wr_ready;
    wire             rd_valid;
    wire [WIDTH-1:0] rd_data;

    cdc_fifo #(
        .WIDTH     (WIDTH),
        .ADDR_BITS (ADDR_BITS)
    ) dut (
        .wr_clk   (wr_clk),
        .wr_rst   (wr_rst),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_data  (wr_data),
        .rd_clk   (rd_clk),
        .rd_rst   (rd_rst),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data)
    );

    // Start in reset
    always @(*)
        if ($initstate)
            assume(wr_rst);

    // =======================================================================
    // Scoreboard
    // =======================================================================
    wire flush   = wr_rst | rd_rst;
    wire wr_fire = wr_valid & wr_ready;
    wire rd_fire = rd_valid & rd_ready;

    reg [COUNT-1:0] writes;
    reg [COUNT-1:0] reads;

    always @(posedge wr_clk or posedge flush)
        if (flush)
            writes <= {COUNT{1'b0}};
        else if (wr_fire)
            writes <= writes + 1'b1;

    always @(posedge rd_clk or posedge flush)
        if (flush)
            reads <= {COUNT{1'b0}};
        else if (rd_fire)
            reads <= reads + 1'b1;

    wire [COUNT-1:0] held = writes - reads;

    // Tracked word. One written word, chosen freely, is followed to its
    // place in the read order, so the check covers every word.
    reg             picked;
    reg             delivered;
    reg [COUNT-1:0] position;
    reg [WIDTH-1:0] tracked;

    always @(posedge wr_clk or posedge flush)
        if (flush)
            picked <= 1'b0;
        else if (wr_fire & pick)
            picked <= 1'b1;

    always @(posedge wr_clk)
        if (wr_fire & pick & ~picked) begin
            position <= writes;
            tracked  <= wr_data;
        end

    always @(posedge rd_clk or posedge flush)
        if (flush)
            delivered <= 1'b0;
        else if (rd_fire & picked & reads == position)
            delivered <= 1'b1;

    // Traffic, then a reset of one side alone, for the covers
    reg served         = 1'b0;
    reg wr_reset_later = 1'b0;
    reg rd_reset_later = 1'b0;

    always @($global_clock) begin
        served         <= served | rd_fire;
        wr_reset_later <= wr_reset_later | served & wr_rst & ~rd_rst;
        rd_reset_later <= rd_reset_later | served & rd_rst & ~wr_rst;
    end

    // =======================================================================
    // Properties
    // =======================================================================
    always @(*) begin
        if (flush) begin
            reset_write: assert (!wr_ready);
            reset_read:  assert (!rd_valid);
        end
        bounded:   assert (held <= DEPTH);
        if (wr_ready)
            overflow:  assert (held < DEPTH);
        if (rd_valid)
            underflow: assert (held != 0);
        if (rd_valid & picked & ~delivered & reads == position)
            word:      assert (rd_data == tracked);
    end

    always @(*) begin
        full_reached:    cover (held == DEPTH);
        word_out:        cover (picked & delivered);
        after_wr_reset:  cover (wr_reset_later & rd_fire & ~flush);
        after_rd_reset:  cover (rd_reset_later & rd_fire & ~flush);
    end

endmodule
