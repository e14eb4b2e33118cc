// ---------------------------------------------------------------------------
// search_leak.v : pipelined leakage test of one candidate pair
// ---------------------------------------------------------------------------
module search_leak #(
    parameter TABLE_FILE = "rtl/core/search_leak_table.hex"
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    input  wire [47:0] other_power,
    input  wire [7:0]  other_delay,
    input  wire        other_earlier,

    input  wire [47:0] power,
    input  wire [7:0]  delay,

    output reg         hit,
    output wire        busy
);

    (* rom_style = "logic" *)
    reg [15:0] limit_table [0:96];

    initial $readmemh(TABLE_FILE, limit_table);

    reg [8:1] valid;

    // -----------------------------------------------------------------------
    // Distance and strength
    // -----------------------------------------------------------------------
    wire [8:0] rise = {1'b0, delay} - {1'b0, other_delay};
    wire [7:0] fall = other_delay - delay;

    reg [7:0]  span;
    reg        stronger1;
    reg [47:0] power1;

    always @(posedge clk) begin
        span      <= rise[8] ? fall[7:0] : rise[7:0];
        stronger1 <= {other_power, other_earlier} > {power, 1'b0};
        power1    <= other_power;
    end

    // -----------------------------------------------------------------------
    // Circular distance
    // -----------------------------------------------------------------------
    wire [6:0] mirror = 7'd64 - span[6:0];
    wire [6:0] folded = span > 8'd96 ? mirror : span[6:0];

    reg [6:0]  distance;
    reg        stronger2;
    reg [47:0] power2;

    always @(posedge clk) begin
        distance  <= folded;
        stronger2 <= stronger1;
        power2    <= power1;
    end

    // -----------------------------------------------------------------------
    // Table lookup
    // -----------------------------------------------------------------------
    reg [15:0] table_out;
    reg [15:0] limit;
    reg        stronger_table;
    reg        stronger3;
    reg [47:0] power_table;
    reg [47:0] power3;

    // The second register sits at the multipliers, away from the table.
    always @(posedge clk) begin
        table_out      <= limit_table[distance];
        stronger_table <= stronger2;
        power_table    <= power2;
        limit          <= table_out;
        stronger3      <= stronger_table;
        power3         <= power_table;
    end

    // -----------------------------------------------------------------------
    // Partial products
    // -----------------------------------------------------------------------
    // The low 16 bits of the lowest product fall below the comparison.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0] low;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [31:0] middle;
    reg [31:0] high4;
    reg        stronger4;

    always @(posedge clk) begin
        low       <= power3[15:0]  * limit;
        middle    <= power3[31:16] * limit;
        high4     <= power3[47:32] * limit;
        stronger4 <= stronger3;
    end

    // -----------------------------------------------------------------------
    // Product over 65536
    // -----------------------------------------------------------------------
    reg [32:0] part;
    reg [31:0] high5;
    reg        stronger5;
    reg [47:0] scaled;
    reg        stronger6;

    always @(posedge clk) begin
        part      <= {1'b0, middle} + {17'd0, low[31:16]};
        high5     <= high4;
        stronger5 <= stronger4;
        scaled    <= {high5, 16'd0} + {15'd0, part};
        stronger6 <= stronger5;
    end

    // -----------------------------------------------------------------------
    // Test
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid <= 8'd0;
            hit   <= 1'b0;
        end else begin
            valid <= {valid[7:1], in_valid};
            hit   <= valid[7] && stronger6 && power <= scaled;
        end
    end

    assign busy = |valid;

endmodule
