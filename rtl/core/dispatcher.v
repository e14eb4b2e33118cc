// ===========================================================================
// dispatcher.v : root sequencing over slices, reducer and search
// ===========================================================================
`include "prach_defs.vh"

module dispatcher #(
    parameter E     = 7,
    parameter GUARD = 2'd3
) (
    input  wire              clk,
    input  wire              rst,

    input  wire              occ_valid,
    input  wire              occ_buffer,
    input  wire [7:0]        occ_tag,
    input  wire [15:0]       occ_seq,
    input  wire [203:0]      occ_cfg,
    input  wire [15:0]       occ_time,
    input  wire              occ_replay,
    output reg               occ_take,
    output reg               occ_release,
    output reg               occ_release_buffer,

    output reg  [E-1:0]      slice_start,
    output wire [E-1:0]      slice_buffer,
    output wire [E*8-1:0]    slice_inverse,
    output wire [E-1:0]      slice_bank,
    output reg  [E*5-1:0]    slice_jobs,
    input  wire [E-1:0]      slice_ready,
    input  wire [2*E-1:0]    slice_done,

    output reg               red_start,
    output reg               red_bank,
    output reg  [E-1:0]      red_active,
    output reg  [2:0]        red_root,
    output reg  [7:0]        red_tag,
    input  wire              red_busy,

    output reg  [1:0]        ps_start,
    output reg  [2:0]        ps_root,
    output reg  [203:0]      ps_cfg,
    input  wire [1:0]        ps_busy,

    output reg               occ_begin,
    output reg  [7:0]        begin_tag,
    output reg  [15:0]       begin_seq,
    output reg  [203:0]      begin_cfg,
    output reg  [15:0]       begin_time,
    output reg               begin_replay
);

    localparam IDLE  = 2'd0;
    localparam JOBS  = 2'd1;
    localparam WAIT  = 2'd2;
    localparam DRAIN = 2'd3;

    // bank record states
    localparam FREE     = 2'd0;
    localparam RUNNING  = 2'd1;
    localparam COMPLETE = 2'd2;
    localparam READING  = 2'd3;

    // The slice status is seen through an input register, so the guards on
    // it run one cycle longer than GUARD.
    localparam [2:0] SEEN_GUARD = GUARD + 3'd1;

    // a times a 2-bit b, one short carry chain
    function [6:0] product_5x2;
        input [4:0] a;
        input [1:0] b;
        product_5x2 = ({2'd0, a & {5{b[0]}}}) + ({1'd0, a & {5{b[1]}}, 1'b0});
    endfunction

    // -----------------------------------------------------------------------
    // State
    // -----------------------------------------------------------------------
    reg  [1:0]        state;
    reg  [203:0]      slot_cfg [0:1];
    reg               current_slot;
    reg               current_buffer;
    reg  [7:0]        current_tag;
    reg  [3:0]        current_roots;
    reg  [2:0]        current_root;
    reg  [8:0]        vectors;
    reg  [4:0]        split_rounds;
    reg  [8:0]        split_extra;
    reg  [E*5-1:0]    jobs;
    reg  [E-1:0]      active;

    reg               bank_toggle;
    reg               reduce_bank;
    reg               reducing;
    reg  [1:0]        searching;

    reg  [2:0]        slice_wait;
    reg  [1:0]        red_wait;
    reg  [1:0]        ps_wait [0:1];

    // one record per accumulator bank, for the root started in it
    reg  [1:0]        bank_state  [0:1];
    reg  [2:0]        bank_wait   [0:1];
    reg               bank_slot   [0:1];
    reg  [2:0]        bank_root   [0:1];
    reg  [7:0]        bank_tag    [0:1];
    reg  [E-1:0]      bank_active [0:1];

    wire [203:0]      current_cfg = slot_cfg[current_slot];

    // -----------------------------------------------------------------------
    // Readiness
    // -----------------------------------------------------------------------
    // Every slice drives ready and done across the device, so both are
    // registered here before any logic uses them.
    reg  [E-1:0]   ready_seen;
    reg  [2*E-1:0] done_seen;

    always @(posedge clk) begin
        ready_seen <= slice_ready;
        done_seen  <= slice_done;
    end

    wire [E-1:0] done_bank0;
    wire [E-1:0] done_bank1;

    genvar g;
    generate
        for (g = 0; g < E; g = g + 1) begin : done_bits
            assign done_bank0[g] = done_seen[2 * g];
            assign done_bank1[g] = done_seen[2 * g + 1];
        end
    endgenerate

    wire       all_ready = &ready_seen;

    wire [1:0] root_complete;
    assign root_complete[0] = (bank_state[0] == RUNNING) & (bank_wait[0] == 3'd0) & (&done_bank0);
    assign root_complete[1] = (bank_state[1] == RUNNING) & (bank_wait[1] == 3'd0) & (&done_bank1);

    wire red_finish = reducing & (red_wait == 2'd0) & ~red_busy;

    // A slot stays held while a root of its occasion is on the slices or
    // waits for the reducer, so an occasion with no roots holds it only
    // while the sequencer is on it. The bank part is registered for timing,
    // which frees a slot one cycle after the reducer starts on its last
    // root. It lags the start of a root by one cycle too, which is safe
    // because the sequencer holds the slot until the release.
    wire [1:0] bank_holds;
    assign bank_holds[0] = (bank_state[0] == RUNNING) | (bank_state[0] == COMPLETE);
    assign bank_holds[1] = (bank_state[1] == RUNNING) | (bank_state[1] == COMPLETE);

    reg  [1:0] bank_slots;

    always @(posedge clk or posedge rst)
        if (rst)
            bank_slots <= 2'b00;
        else begin
            bank_slots[0] <= (bank_holds[0] & ~bank_slot[0]) | (bank_holds[1] & ~bank_slot[1]);
            bank_slots[1] <= (bank_holds[0] &  bank_slot[0]) | (bank_holds[1] &  bank_slot[1]);
        end

    wire [1:0] slot_used;
    assign slot_used[0] = ((state != IDLE) & ~current_slot) | bank_slots[0];
    assign slot_used[1] = ((state != IDLE) &  current_slot) | bank_slots[1];

    // Offered occasion
    // The store holds an offered occasion until it is taken, so its fields
    // are registered on every cycle and an occasion is taken from those
    // registers, no earlier than the cycle after it is offered. occ_valid
    // is not looked at again in the take cycle for the same reason. S R is
    // formed as two partial products on entry and one sum at the take.
    reg  [6:0]   offered_low;
    reg  [6:0]   offered_high;
    reg  [203:0] offered_cfg;
    reg          offered_buffer;
    reg  [7:0]   offered_tag;
    reg  [15:0]  offered_seq;
    reg  [15:0]  offered_time;
    reg          offered_replay;
    reg          offered;

    wire [3:0]   occ_reps = occ_cfg[`CFG_R];

    always @(posedge clk or posedge rst)
        if (rst)
            offered <= 1'b0;
        else
            offered <= occ_valid & ~occ_take;

    always @(posedge clk) begin
        offered_low    <= product_5x2(occ_cfg[`CFG_S], occ_reps[1:0]);
        offered_high   <= product_5x2(occ_cfg[`CFG_S], occ_reps[3:2]);
        offered_cfg    <= occ_cfg;
        offered_buffer <= occ_buffer;
        offered_tag    <= occ_tag;
        offered_seq    <= occ_seq;
        offered_time   <= occ_time;
        offered_replay <= occ_replay;
    end

    wire [8:0]  offered_vectors = {2'd0, offered_low} + {offered_high, 2'd0};

    wire        take_now   = (state == IDLE) & offered & ~(&slot_used);
    wire        take_slot  = slot_used[0];
    wire        start_now  = (state == WAIT) & all_ready & (slice_wait == 3'd0) &
                             (bank_state[bank_toggle] == FREE);
    wire        drained    = (state == DRAIN) & all_ready & (slice_wait == 3'd0);
    wire        last_root  = current_root == current_roots[2:0] - 3'd1;
    wire        reduce_now = (bank_state[reduce_bank] == COMPLETE) & ~reducing & ~searching[reduce_bank];

    wire [3:0]  occ_roots  = offered_cfg[`CFG_NROOTS];

    // -----------------------------------------------------------------------
    // Occasion and root sequence
    // -----------------------------------------------------------------------
    integer e;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state              <= IDLE;
            occ_take           <= 1'b0;
            occ_begin          <= 1'b0;
            occ_release        <= 1'b0;
            slice_start        <= {E{1'b0}};
            bank_toggle        <= 1'b0;
            slice_wait         <= 3'd0;
        end else begin
            occ_take    <= 1'b0;
            occ_begin   <= 1'b0;
            occ_release <= 1'b0;
            slice_start <= {E{1'b0}};

            if (slice_wait != 3'd0)
                slice_wait <= slice_wait - 1'b1;

            case (state)
                IDLE:
                    if (take_now) begin
                        occ_take      <= 1'b1;
                        occ_begin     <= 1'b1;
                        current_roots <= (occ_roots > 4'd8) ? 4'd8 : occ_roots;
                        state         <= JOBS;
                    end

                // vectors div E by repeated subtraction, at most 28 cycles
                JOBS:
                    if (split_extra < E) begin
                        if (current_roots == 4'd0) begin
                            occ_release <= 1'b1;
                            state       <= IDLE;
                        end else
                            state <= WAIT;
                    end

                WAIT:
                    if (start_now) begin
                        slice_start   <= {E{1'b1}};
                        bank_toggle   <= ~bank_toggle;
                        slice_wait    <= SEEN_GUARD;
                        if (last_root)
                            state <= DRAIN;
                    end

                // every lane has read its last bin, so the buffer goes back
                DRAIN:
                    if (drained) begin
                        occ_release <= 1'b1;
                        state       <= IDLE;
                    end
            endcase
        end

    // The slot, root ordinal and release buffer are read only while the
    // sequencer is on an occasion or with occ_release, so they need no reset.
    wire release_now = ((state == JOBS) & (split_extra < E) & (current_roots == 4'd0)) | drained;

    always @(posedge clk) begin
        if (take_now) begin
            current_slot <= take_slot;
            current_root <= 3'd0;
        end else if (start_now & ~last_root)
            current_root <= current_root + 1'b1;
        if (release_now)
            occ_release_buffer <= current_buffer;
    end

    // Slice outputs
    // The buffer, bank and inverse are one register each, shared by every
    // slice. Copies placed beside the slices moved the long route in front
    // of the copies, between the start decision or the inverse mux and the
    // copy, where the routed run failed. The inverse follows the root to be
    // started next, so it is steady for at least one cycle before every
    // start and the slices register it. After a take the first start comes
    // two cycles later at the earliest.
    reg       start_buffer;
    reg       start_bank;
    reg [7:0] next_inverse;

    always @(posedge clk or posedge rst)
        if (rst)
            start_bank <= 1'b0;
        else if (start_now)
            start_bank <= bank_toggle;

    always @(posedge clk) begin
        if (start_now)
            start_buffer <= current_buffer;
        next_inverse <= current_cfg[`CFG_INV_BASE + 8 * current_root +: 8];
    end

    // The job counts are loaded on every cycle, because a load enable from
    // the start decision crossed the die to every slice and failed in the
    // routed run. The slices take them only with slice_start, and jobs holds
    // the counts of the current occasion from its first start to its last.
    always @(posedge clk)
        slice_jobs <= jobs;

    assign slice_buffer  = {E{start_buffer}};
    assign slice_bank    = {E{start_bank}};
    assign slice_inverse = {E{next_inverse}};

    // Occasion begin
    // The fields of the taken occasion are still in the offered registers in
    // the take cycle, so the begin copy is those registers one cycle later,
    // valid with occ_begin, and needs no load enable.
    always @(posedge clk) begin
        begin_tag    <= offered_tag;
        begin_seq    <= offered_seq;
        begin_cfg    <= offered_cfg;
        begin_time   <= offered_time;
        begin_replay <= offered_replay;
    end

    // Occasion copy
    // A free slot copies the offered occasion on every cycle, so the slot
    // chosen at a take holds that occasion from the take on, and the 204-bit
    // copy is enabled by the slot's use alone rather than by the take.
    // Nothing reads a slot that is not held.
    always @(posedge clk) begin
        if (!slot_used[0])
            slot_cfg[0] <= offered_cfg;
        if (!slot_used[1])
            slot_cfg[1] <= offered_cfg;
    end

    // job counts
    always @(posedge clk) begin
        if (take_now) begin
            current_buffer <= offered_buffer;
            current_tag    <= offered_tag;
            vectors        <= offered_vectors;
        end
        if (take_now) begin
            split_rounds <= 5'd0;
            split_extra  <= offered_vectors;
        end else if (state == JOBS && split_extra >= E) begin
            split_rounds <= split_rounds + 1'b1;
            split_extra  <= split_extra - E[8:0];
        end

        // slice e holds the vectors j < S R with j mod E = e. The remainder
        // is below E here, so its low bits are enough for the compare.
        if (state == JOBS && split_extra < E)
            for (e = 0; e < E; e = e + 1) begin
                jobs[e*5 +: 5] <= split_rounds + ({29'd0, split_extra[2:0]} > e);
                active[e]      <= {23'd0, vectors} > e;
            end
    end

    // -----------------------------------------------------------------------
    // Bank records
    // -----------------------------------------------------------------------
    integer b;

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (b = 0; b < 2; b = b + 1) begin
                bank_state[b] <= FREE;
                bank_wait[b]  <= 3'd0;
            end
        end else begin
            for (b = 0; b < 2; b = b + 1) begin
                if (bank_wait[b] != 3'd0)
                    bank_wait[b] <= bank_wait[b] - 1'b1;
                if (root_complete[b])
                    bank_state[b] <= COMPLETE;
            end

            if (start_now) begin
                bank_state[bank_toggle] <= RUNNING;
                bank_wait[bank_toggle]  <= SEEN_GUARD;
            end
            if (reduce_now)
                bank_state[reduce_bank] <= READING;
            if (red_finish)
                bank_state[red_bank] <= FREE;
        end

    always @(posedge clk)
        if (start_now) begin
            bank_slot[bank_toggle]   <= current_slot;
            bank_root[bank_toggle]   <= current_root;
            bank_tag[bank_toggle]    <= current_tag;
            bank_active[bank_toggle] <= active;
        end

    // -----------------------------------------------------------------------
    // Reducer and peak search starts
    // -----------------------------------------------------------------------
    // Search unit u takes the roots of bank u, as both alternate on every
    // root started.
    integer u;

    always @(posedge clk or posedge rst)
        if (rst) begin
            red_start   <= 1'b0;
            ps_start    <= 2'b00;
            reduce_bank <= 1'b0;
            reducing    <= 1'b0;
            searching   <= 2'b00;
            red_wait    <= 2'd0;
            ps_wait[0]  <= 2'd0;
            ps_wait[1]  <= 2'd0;
        end else begin
            red_start <= 1'b0;
            ps_start  <= 2'b00;

            if (red_wait != 2'd0)
                red_wait <= red_wait - 1'b1;
            for (u = 0; u < 2; u = u + 1) begin
                if (ps_wait[u] != 2'd0)
                    ps_wait[u] <= ps_wait[u] - 1'b1;
                if (ps_wait[u] == 2'd0 && !ps_busy[u])
                    searching[u] <= 1'b0;
            end

            if (red_finish)
                reducing <= 1'b0;

            if (reduce_now) begin
                red_start              <= 1'b1;
                ps_start[reduce_bank]  <= 1'b1;
                reduce_bank            <= ~reduce_bank;
                reducing               <= 1'b1;
                searching[reduce_bank] <= 1'b1;
                red_wait               <= GUARD;
                ps_wait[reduce_bank]   <= GUARD;
            end
        end

    // Reduction fields
    // The fields of the next root to reduce are loaded on every cycle, so
    // reduce_now enables only red_bank, which the bank release reads later.
    // The record and slot of that root are unchanged from the cycle before
    // reduce_now, because reduce_bank moves only with a reduction start, the
    // record is written only into a free bank and the slot is held, so its
    // slot is taken from a register one cycle behind.
    reg reduce_slot;

    always @(posedge clk) begin
        reduce_slot <= bank_slot[reduce_bank];
        red_active  <= bank_active[reduce_bank];
        red_root    <= bank_root[reduce_bank];
        red_tag     <= bank_tag[reduce_bank];
        ps_root     <= bank_root[reduce_bank];
        ps_cfg      <= slot_cfg[reduce_slot];
    end

    always @(posedge clk)
        if (reduce_now)
            red_bank <= reduce_bank;

endmodule
