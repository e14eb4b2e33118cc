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

`ifdef INVARIANTS
    // =======================================================================
    // Invariants
    // =======================================================================
    // Relations between the FIFO state and the scoreboard that make the
    // port properties inductive. The fifo_ wires are left undriven here and
    // connected to the flattened FIFO by the run script.
    localparam PTR = ADDR_BITS + 1;

    wire [PTR-1:0]         fifo_wr_bin;
    wire [PTR-1:0]         fifo_wr_bin_inc;
    wire [PTR-1:0]         fifo_wr_gray;
    wire                   fifo_full;
    wire                   fifo_rd_alive;
    wire                   fifo_rd_side_rst;
    wire                   fifo_wr_side_rst;
    wire [1:0]             fifo_rd_reset_chain;
    wire [1:0]             fifo_wr_reset_chain;
    wire [PTR-1:0]         fifo_rd_gray_meta;
    wire [PTR-1:0]         fifo_rd_gray_sync;
    wire [PTR-1:0]         fifo_rd_gray_d_past;
    wire [PTR-1:0]         fifo_rd_gray_before_past;
    wire                   fifo_rd_gray_recent_past;
    wire                   fifo_rd_gray_clk_past;
    wire                   fifo_rd_alive_meta;
    wire                   fifo_rd_alive_d_past;
    wire                   fifo_rd_alive_recent_past;
    wire                   fifo_rd_alive_clk_past;
    wire [WIDTH*DEPTH-1:0] fifo_mem;
    wire [PTR-1:0]         fifo_fetch_bin;
    wire [PTR-1:0]         fifo_fetch_bin_inc;
    wire [PTR-1:0]         fifo_fetch_gray;
    wire [PTR-1:0]         fifo_wr_gray_meta;
    wire [PTR-1:0]         fifo_wr_gray_sync;
    wire [PTR-1:0]         fifo_wr_gray_d_past;
    wire [PTR-1:0]         fifo_wr_gray_before_past;
    wire                   fifo_wr_gray_recent_past;
    wire                   fifo_wr_gray_clk_past;
    wire [PTR-1:0]         fifo_rd_bin_inc;
    wire [PTR-1:0]         fifo_rd_gray;
    wire [2:0]             fifo_held;
    wire                   fifo_read_valid;
    wire                   fifo_fetched_valid;
    wire [WIDTH-1:0]       fifo_rd_data_q;
    wire [WIDTH-1:0]       fifo_fetched_data;
    wire                   fifo_head_valid;
    wire [WIDTH-1:0]       fifo_head_data;
    wire [WIDTH*3-1:0]     fifo_spare;
    wire [1:0]             fifo_spare_read;
    wire [1:0]             fifo_spare_write;
    wire [1:0]             fifo_spare_count;

    function [PTR-1:0] gray;
        input [PTR-1:0] value;
        gray = value ^ (value >> 1);
    endfunction

    function [PTR-1:0] binary;
        input [PTR-1:0] code;
        integer i;
        begin
            binary[PTR-1] = code[PTR-1];
            for (i = PTR - 2; i >= 0; i = i - 1)
                binary[i] = binary[i+1] ^ code[i];
        end
    endfunction

    // Entry selects are loops rather than part selects with a variable
    // offset, whose bits out of range are undefined in the model
    function [WIDTH-1:0] stored;
        input [PTR-1:0] pointer;
        integer i;
        begin
            stored = {WIDTH{1'b0}};
            for (i = 0; i < DEPTH; i = i + 1)
                if (pointer[ADDR_BITS-1:0] == i)
                    stored = fifo_mem[i*WIDTH +: WIDTH];
        end
    endfunction

    function [WIDTH-1:0] spare;
        input [1:0] offset;
        integer i;
        begin
            spare = {WIDTH{1'b0}};
            for (i = 0; i < 3; i = i + 1)
                if ((fifo_spare_read + offset) % 3 == i)
                    spare = fifo_spare[i*WIDTH +: WIDTH];
        end
    endfunction

    // Pointers as distances from the read pointer in the read domain and
    // from the write pointer in the write domain. The synchronizer model
    // may still deliver the code before the latest step of its input, so
    // that code is bounded as well.
    wire [PTR-1:0] rd_pointer  = fifo_rd_bin_inc - 1'b1;
    wire [PTR-1:0] written     = fifo_wr_bin - rd_pointer;
    wire [PTR-1:0] fetched     = fifo_fetch_bin - rd_pointer;
    wire [PTR-1:0] seen        = binary(fifo_wr_gray_sync) - rd_pointer;
    wire [PTR-1:0] seen_first  = binary(fifo_wr_gray_meta) - rd_pointer;
    wire [PTR-1:0] seen_past   = binary(fifo_wr_gray_d_past) - rd_pointer;
    wire [PTR-1:0] room        = fifo_wr_bin - binary(fifo_rd_gray_sync);
    wire [PTR-1:0] room_first  = fifo_wr_bin - binary(fifo_rd_gray_meta);
    wire [PTR-1:0] room_past   = fifo_wr_bin - binary(fifo_rd_gray_d_past);

    // Input of a synchronizer model stepped in the last global step, or
    // stepped earlier but after the last edge of its clock
    wire wr_gray_stepped = fifo_wr_gray_d_past != fifo_wr_gray;
    wire rd_gray_stepped = fifo_rd_gray_d_past != fifo_rd_gray;
    wire wr_gray_open    = fifo_wr_gray_recent_past & ~fifo_wr_gray_clk_past & ~wr_gray_stepped;
    wire rd_gray_open    = fifo_rd_gray_recent_past & ~fifo_rd_gray_clk_past & ~rd_gray_stepped;

    wire [2:0] queued     = fifo_read_valid + fifo_fetched_valid + fifo_head_valid + fifo_spare_count;
    wire [1:0] head_words = fifo_head_valid;

    always @(*) begin
        // Pointer encodings
        wr_code:    assert (fifo_wr_bin_inc == fifo_wr_bin + 1'b1 && fifo_wr_gray == gray(fifo_wr_bin));
        fetch_code: assert (fifo_fetch_bin_inc == fifo_fetch_bin + 1'b1 && fifo_fetch_gray == gray(fifo_fetch_bin));
        rd_code:    assert (fifo_rd_gray == gray(rd_pointer));

        // Scoreboard against the pointers
        wr_count: assert (writes == fifo_wr_bin);
        rd_count: assert (reads == rd_pointer);

        // Pointer order in both domains
        read_order:  assert (fetched <= seen && seen <= seen_first && seen_first <= written && written <= DEPTH);
        write_order: assert (written <= room_first && room_first <= room && room <= DEPTH);
        if (!fifo_full)
            room_left: assert (room < DEPTH);

        // Synchronizer inputs, which step once per source edge
        if (!flush) begin
            wr_gray_past: assert (!wr_gray_stepped || fifo_wr_gray_d_past == gray(fifo_wr_bin - 1'b1));
            rd_gray_past: assert (!rd_gray_stepped || fifo_rd_gray_d_past == gray(rd_pointer - 1'b1));
            wr_gray_late: assert (seen_first <= seen_past && seen_past <= written);
            rd_gray_late: assert (written <= room_past && room_past <= room_first);
        end
        if (!flush && !fifo_rd_side_rst && wr_gray_open)
            wr_gray_open_step: assert (fifo_wr_gray_before_past == gray(fifo_wr_bin - 1'b1) && seen_first < written);
        if (!flush && !fifo_wr_side_rst && rd_gray_open)
            rd_gray_open_step: assert (fifo_rd_gray_before_past == gray(rd_pointer - 1'b1) && room_first > written);

        // Resets
        reset_chains: assert ((fifo_wr_reset_chain[1] || !fifo_wr_reset_chain[0]) &&
                              (fifo_rd_reset_chain[1] || !fifo_rd_reset_chain[0]));
        if (fifo_rd_side_rst)
            rd_reset: assert (fifo_wr_bin == 0 && !fifo_rd_alive);
        if (fifo_rd_side_rst && !fifo_wr_side_rst)
            rd_reset_unseen: assert (!fifo_rd_alive_meta && !fifo_rd_alive_d_past &&
                                     !(fifo_rd_alive_recent_past && !fifo_rd_alive_clk_past));

        // Output queue
        queue_count: assert (fetched == fifo_held && fifo_held == queued && fifo_held <= 4);
        queue_ring:  assert (fifo_spare_read <= 2 && fifo_spare_write <= 2 &&
                             fifo_spare_write == (fifo_spare_read + fifo_spare_count) % 3);
        if (!fifo_head_valid)
            queue_head: assert (fifo_spare_count == 0);

        // Every queued word still equals its memory entry
        if (fifo_head_valid)
            head_word: assert (fifo_head_data == stored(rd_pointer));
        if (fifo_spare_count > 0)
            spare_0: assert (spare(0) == stored(rd_pointer + head_words));
        if (fifo_spare_count > 1)
            spare_1: assert (spare(1) == stored(rd_pointer + head_words + 1));
        if (fifo_spare_count > 2)
            spare_2: assert (spare(2) == stored(rd_pointer + head_words + 2));
        if (fifo_fetched_valid)
            fetched_word: assert (fifo_fetched_data == stored(rd_pointer + head_words + fifo_spare_count));
        if (fifo_read_valid)
            read_word: assert (fifo_rd_data_q == stored(fifo_fetch_bin - 1'b1));

        // Tracked word
        if (delivered)
            tracked_picked: assert (picked);
        if (picked && !delivered)
            tracked_held: assert (position - rd_pointer < written && stored(position) == tracked);
    end
`endif

endmodule
