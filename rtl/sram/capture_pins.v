// ---------------------------------------------------------------------------
// capture_pins.v : SRAM pin registers and forwarded clock
// ---------------------------------------------------------------------------
module capture_pins #(
    parameter READ_EDGE = 1
) (
    input  wire         clk,

    input  wire         access_valid,
    input  wire         access_write,
    input  wire [19:0]  access_address,
    input  wire [3:0]   access_bytes,
    input  wire [35:0]  access_data,

    output reg          read_valid,
    output reg  [35:0]  read_data,

    output wire         sram_clk,
    output wire [19:0]  sram_addr,
    inout  wire [35:0]  sram_dq,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_oe_n,
    output wire         sram_adv_n,
    output wire [3:0]   sram_bw_n,
    output wire         sram_zz
);

    // An access presented in cycle c is loaded into the I/O registers at
    // edge c+1. The SRAM clock leaves inverted, so the SRAM samples it at its
    // edge n, half a cycle after edge c+1. Write data leave at edge c+3 for
    // SRAM edge n+2, and read data driven after SRAM edge n+READ_EDGE are
    // registered 15 ns later, at edge c+READ_EDGE+3.
    //
    // Nothing here is reset. The forwarded clock keeps running through an
    // sram reset, so an access issued before the reset completes with its
    // own data, and the pins are idle from the first cycle of the reset
    // because the fabric then presents no access.

    // -----------------------------------------------------------------------
    // Forwarded clock
    // -----------------------------------------------------------------------
    // Inverted, so that address and control change half a cycle before the
    // SRAM edge that takes them. In phase, the write hold failed by 0.9 ns.
    ODDRX1F clock_out (
        .D0   (1'b0),
        .D1   (1'b1),
        .SCLK (clk),
        .RST  (1'b0),
        .Q    (sram_clk)
    );

    assign sram_adv_n = 1'b0;
    assign sram_zz    = 1'b0;

    // -----------------------------------------------------------------------
    // Address and control registers
    // -----------------------------------------------------------------------
    // Every output is placed in its I/O cell (syn_useioff) and starts idle
    // from its initial value.
    (* syn_useioff *) reg [19:0] address_q  = 20'd0;
    (* syn_useioff *) reg        select_n_q = 1'b1;
    (* syn_useioff *) reg        write_n_q  = 1'b1;
    (* syn_useioff *) reg [3:0]  bytes_n_q  = 4'hf;

    always @(posedge clk)
        address_q <= access_address;

    // Flops with equal inputs are kept apart, because synthesis would merge
    // them and one flop cannot sit in the I/O cells of two pins. The write
    // enable and the four byte enables have equal inputs while every write
    // is a whole word.
    (* keep *)
    always @(posedge clk)
        select_n_q <= ~access_valid;

    (* keep *)
    always @(posedge clk)
        write_n_q <= ~(access_valid & access_write);

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : byte_lane
            (* keep *)
            always @(posedge clk)
                bytes_n_q[lane] <= ~(access_valid & access_write & access_bytes[lane]);
        end
    endgenerate

    assign sram_addr = address_q;
    assign sram_ce_n = select_n_q;
    assign sram_we_n = write_n_q;
    assign sram_bw_n = bytes_n_q;

    // -----------------------------------------------------------------------
    // Write data pipeline
    // -----------------------------------------------------------------------
    reg  [1:0]  write_pipe = 2'd0;
    reg  [4:0]  read_pipe  = 5'd0;
    reg  [35:0] data_stage0;
    reg  [35:0] data_stage1;

    always @(posedge clk) begin
        write_pipe  <= {write_pipe[0], access_valid & access_write};
        read_pipe   <= {read_pipe[3:0], access_valid & ~access_write};
        data_stage0 <= access_data;
        data_stage1 <= data_stage0;
    end

    // -----------------------------------------------------------------------
    // Data pins
    // -----------------------------------------------------------------------
    (* syn_useioff *) reg [35:0] dq_out_q   = 36'd0;
    (* syn_useioff *) reg [35:0] dq_float_q = {36{1'b1}};
    (* syn_useioff *) reg [35:0] dq_in_q;
    (* syn_useioff *) reg        oe_n_q     = 1'b0;
    wire              [35:0] dq_pad;

    always @(posedge clk) begin
        dq_out_q <= data_stage1;
        dq_in_q  <= dq_pad;
        oe_n_q   <= write_pipe[1];
    end

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : dq_pin
            (* keep *)
            always @(posedge clk)
                dq_float_q[bit_index] <= ~write_pipe[1];

            BB pad (
                .I (dq_out_q[bit_index]),
                .T (dq_float_q[bit_index]),
                .O (dq_pad[bit_index]),
                .B (sram_dq[bit_index])
            );
        end
    endgenerate

    assign sram_oe_n = oe_n_q;

    // -----------------------------------------------------------------------
    // Read data
    // -----------------------------------------------------------------------
    // dq_in_q takes the SRAM data at edge c+READ_EDGE+3, together with
    // read_pipe[READ_EDGE+2]
    initial read_valid = 1'b0;

    always @(posedge clk) begin
        read_valid <= read_pipe[READ_EDGE+2];
        read_data  <= dq_in_q;
    end

endmodule
