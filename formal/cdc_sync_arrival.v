// ---------------------------------------------------------------------------
// cdc_sync_arrival.v : cdc_sync with the uncertain arrival of a crossing
// ---------------------------------------------------------------------------
module cdc_sync #(
    parameter             WIDTH       = 1,
    parameter             STAGES      = 2,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // Bits changed by the latest step of d
    reg             clk_past;
    reg [WIDTH-1:0] d_past;
    reg [WIDTH-1:0] before_past;
    reg             recent_past;

    wire             change = d != d_past;
    wire [WIDTH-1:0] before = change ? d_past : before_past;
    wire             recent = ~clk_past & (change | recent_past);

    always @($global_clock) begin
        clk_past    <= clk;
        d_past      <= d;
        before_past <= before;
        recent_past <= recent;
    end

    // A bit that changed after the last clk edge may still be in flight at
    // the next one, or be caught metastable, so the first flop may take
    // either value. Every older change has arrived, because the routed delay
    // is below one period of the faster clock and two steps of d are at
    // least one source period apart.
    (* anyseq *) wire [WIDTH-1:0] choice;

    wire [WIDTH-1:0] open    = recent ? d ^ before : {WIDTH{1'b0}};
    wire [WIDTH-1:0] arrival = d & ~open | choice & open;

    cdc_sync_flops #(
        .WIDTH       (WIDTH),
        .STAGES      (STAGES),
        .RESET_VALUE (RESET_VALUE)
    ) flops (
        .clk (clk),
        .rst (rst),
        .d   (arrival),
        .q   (q)
    );

endmodule
