// ---------------------------------------------------------------------------
// capture_tb_sram.v : SRAM bus model with protocol checks
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module capture_tb_sram #(
    parameter READ_EDGE    = 2,
    parameter RESPOND      = 1,
    parameter OUTPUT_DELAY = 1.0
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

    // With RESPOND clear another model answers the reads, and this one
    // only follows the writes and checks the bus against its own copy.
    reg [35:0] mem [0:(1 << 20) - 1];
    integer    address;

    // power-up contents, so that words never written read back defined
    function [35:0] power_up;
        input [19:0] word_address;
        power_up = {word_address[15:0], word_address} ^ 36'h5A5A5A5A5;
    endfunction

    initial
        for (address = 0; address < (1 << 20); address = address + 1)
            mem[address] = power_up(address[19:0]);

    integer errors         = 0;
    integer writes         = 0;
    integer reads          = 0;
    integer partial_writes = 0;
    integer write_to_read  = 0;
    integer read_to_write  = 0;
    integer undriven       = 0;

    // -----------------------------------------------------------------------
    // Inputs as they stood before each edge
    // -----------------------------------------------------------------------
    // The device and the forwarded clock change in the same time step, so
    // pins are taken at the falling edge, half a period before they count.
    reg [19:0] addr_held;
    reg        ce_held;
    reg        we_held;
    reg [3:0]  bw_held;
    reg [35:0] dq_held;
    reg        oe_held;

    always @(negedge clk) begin
        addr_held <= addr;
        ce_held   <= ce_n;
        we_held   <= we_n;
        bw_held   <= bw_n;
        dq_held   <= dq;
        oe_held   <= oe_n;
    end

    // -----------------------------------------------------------------------
    // Access pipeline
    // -----------------------------------------------------------------------
    // stage k holds the access sampled k edges ago
    reg [3:0]  op_valid = 4'd0;
    reg [3:0]  op_write = 4'd0;
    reg [19:0] op_addr  [0:3];
    reg [3:0]  op_bytes [0:3];

    reg        driving = 1'b0;
    reg [35:0] drive_data;
    reg        last_was_write = 1'b0;
    reg        last_was_read  = 1'b0;
    integer    n;

    assign dq = (RESPOND && driving && !oe_n) ? drive_data : 36'bz;

    always @(posedge clk) begin
        check_slot;
        if (adv_n !== 1'b0 || zz !== 1'b0) begin
            errors = errors + 1;
            $display("%t sram model: adv_n or zz not low", $time);
        end

        // write data of the access two edges back, taken from its dq slot
        if (op_valid[1] && op_write[1]) begin
            if (^dq_held === 1'bx) begin
                undriven = undriven + 1;
                $display("%t sram model: write data not driven at %h", $time, op_addr[1]);
            end
            if (!op_bytes[1][0]) mem[op_addr[1]][8:0]   = dq_held[8:0];
            if (!op_bytes[1][1]) mem[op_addr[1]][17:9]  = dq_held[17:9];
            if (!op_bytes[1][2]) mem[op_addr[1]][26:18] = dq_held[26:18];
            if (!op_bytes[1][3]) mem[op_addr[1]][35:27] = dq_held[35:27];
        end

        // new access
        for (n = 3; n > 0; n = n - 1) begin
            op_valid[n] = op_valid[n-1];
            op_write[n] = op_write[n-1];
            op_addr[n]  = op_addr[n-1];
            op_bytes[n] = op_bytes[n-1];
        end
        op_valid[0] = (ce_held === 1'b0);
        op_write[0] = (we_held === 1'b0);
        op_addr[0]  = addr_held;
        op_bytes[0] = bw_held;

        if (op_valid[0]) begin
            if (op_write[0]) begin
                writes = writes + 1;
                if (bw_held !== 4'h0)
                    partial_writes = partial_writes + 1;
                if (last_was_read)
                    read_to_write = read_to_write + 1;
            end else begin
                reads = reads + 1;
                if (last_was_write)
                    write_to_read = write_to_read + 1;
            end
        end
        last_was_write = op_valid[0] && op_write[0];
        last_was_read  = op_valid[0] && !op_write[0];

        // read data of the access READ_EDGE edges back, driven for one cycle
        driving    <= #(OUTPUT_DELAY) op_valid[READ_EDGE] && !op_write[READ_EDGE];
        drive_data <= #(OUTPUT_DELAY) mem[op_addr[READ_EDGE]];
    end

    // -----------------------------------------------------------------------
    // Data bus checks
    // -----------------------------------------------------------------------
    // Each slot is checked at the SRAM edge that ends it, before the access
    // pipeline moves. Read data reach the pins OUTPUT_DELAY after the edge
    // that starts their slot, and the device takes them near its end.
    task check_slot;
        reg write_slot;
        reg read_slot;
        begin
            write_slot = op_valid[1] && op_write[1];
            read_slot  = op_valid[READ_EDGE] && !op_write[READ_EDGE];
            if (write_slot && read_slot) begin
                errors = errors + 1;
                $display("%t sram model: read and write data due in the same cycle", $time);
            end else if (write_slot) begin
                if (oe_n !== 1'b1) begin
                    errors = errors + 1;
                    $display("%t sram model: oe_n low while the device writes", $time);
                end
            end else if (read_slot) begin
                if (oe_n !== 1'b0 || dq !== drive_data) begin
                    errors = errors + 1;
                    $display("%t sram model: read slot disturbed, oe_n %b dq %h", $time, oe_n, dq);
                end
            end else if (dq !== 36'bz || oe_n !== 1'b0) begin
                errors = errors + 1;
                $display("%t sram model: idle slot, oe_n %b dq %h", $time, oe_n, dq);
            end
        end
    endtask

endmodule
