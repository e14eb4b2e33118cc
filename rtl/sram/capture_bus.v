// ---------------------------------------------------------------------------
// capture_bus.v : SRAM access arbitration, writes first
// ---------------------------------------------------------------------------
module capture_bus #(
    parameter READ_EDGE = 1
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         write_valid,
    input  wire         write_soon,
    input  wire [19:0]  write_address,
    input  wire [35:0]  write_data,

    input  wire         readout_request,
    input  wire [19:0]  readout_address,
    output wire         readout_grant,
    input  wire         readout_cancel,
    output wire         readout_return,

    input  wire         replay_request,
    input  wire [19:0]  replay_address,
    output wire         replay_grant,
    input  wire         replay_cancel,
    output wire         replay_return,

    output reg          access_valid,
    output reg          access_write,
    output reg  [19:0]  access_address,
    output wire [3:0]   access_bytes,
    output reg  [35:0]  access_data,

    input  wire         read_valid
);

    localparam LATENCY = READ_EDGE + 5;

    // -----------------------------------------------------------------------
    // Grant
    // -----------------------------------------------------------------------
    // Reads take the cycles that no write needs, alternating between the
    // two readers while both wait. With read data two edges after the
    // access, a write in the cycle after a read would need dq in the same
    // cycle, so no read is granted while a write may follow. write_soon
    // covers every write of the next cycle, because writes cannot wait.
    reg  prefer_replay;

    wire read_slot = ~write_valid & ~(READ_EDGE == 2 && write_soon);
    assign replay_grant  = read_slot & replay_request & (prefer_replay | ~readout_request);
    assign readout_grant = read_slot & readout_request & ~replay_grant;

    always @(posedge clk or posedge rst) begin
        if (rst)
            prefer_replay <= 1'b0;
        else if (readout_grant)
            prefer_replay <= 1'b1;
        else if (replay_grant)
            prefer_replay <= 1'b0;
    end

    // -----------------------------------------------------------------------
    // Access register
    // -----------------------------------------------------------------------
    // The granted access is registered here before it goes to the pins, so
    // the grant logic sees only the route to its own flops and the long
    // route to the I/O cells starts at a flop. This adds one cycle to every
    // read, which LATENCY includes.
    assign access_bytes = 4'hf;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            access_valid <= 1'b0;
            access_write <= 1'b0;
        end else begin
            access_valid <= write_valid | readout_grant | replay_grant;
            access_write <= write_valid;
        end
    end

    always @(posedge clk) begin
        access_address <= write_valid  ? write_address :
                          replay_grant ? replay_address : readout_address;
        access_data    <= write_data;
    end

    // -----------------------------------------------------------------------
    // Read owners
    // -----------------------------------------------------------------------
    reg [LATENCY-1:0] readout_pipe;
    reg [LATENCY-1:0] replay_pipe;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            readout_pipe <= {LATENCY{1'b0}};
            replay_pipe  <= {LATENCY{1'b0}};
        end else begin
            readout_pipe <= readout_cancel ? {LATENCY{1'b0}} : {readout_pipe[LATENCY-2:0], readout_grant};
            replay_pipe  <= replay_cancel  ? {LATENCY{1'b0}} : {replay_pipe[LATENCY-2:0], replay_grant};
        end
    end

    assign readout_return = read_valid & readout_pipe[LATENCY-1];
    assign replay_return  = read_valid & replay_pipe[LATENCY-1];

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && !read_valid && (readout_pipe[LATENCY-1] | replay_pipe[LATENCY-1]))
            $display("%t capture_bus: read granted but no data returned", $time);
`endif

endmodule
