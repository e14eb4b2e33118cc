// ---------------------------------------------------------------------------
// zc_gen.v : ZC conjugate by phase recursion modulo 139
// ---------------------------------------------------------------------------
module zc_gen #(
    parameter TABLE_FILE = "rtl/core/zc_table.hex"
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        load,
    input  wire [7:0]  inverse,
    input  wire        advance,
    input  wire        restart,
    output reg  [15:0] conj_re,
    output reg  [15:0] conj_im
);

    // -----------------------------------------------------------------------
    // Initial step
    // -----------------------------------------------------------------------
    // 70 is the inverse of 2 modulo 139, so 70 (v + 1) is (v + 1) halved,
    // plus 70 when v + 1 is odd.
    wire [7:0] successor = (inverse == 8'd138) ? 8'd0 : inverse + 8'd1;
    wire [7:0] step_zero = {1'b0, successor[7:1]} + (successor[0] ? 8'd70 : 8'd0);

    reg  [7:0] step_first;
    reg  [7:0] inverse_held;
    reg  [7:0] phase;
    reg  [7:0] step;

    // -----------------------------------------------------------------------
    // Phase recursion
    // -----------------------------------------------------------------------
    wire [8:0] phase_sum  = {1'b0, phase} + {1'b0, step};
    wire [8:0] phase_wrap = phase_sum - 9'd139;
    wire [7:0] phase_next = phase_wrap[8] ? phase_sum[7:0] : phase_wrap[7:0];
    wire [8:0] step_sum   = {1'b0, step} + {1'b0, inverse_held};
    wire [8:0] step_wrap  = step_sum - 9'd139;
    wire [7:0] step_next  = step_wrap[8] ? step_sum[7:0] : step_wrap[7:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            step_first   <= 8'd0;
            inverse_held <= 8'd0;
            phase        <= 8'd0;
            step         <= 8'd0;
        end else if (load) begin
            step_first   <= step_zero;
            inverse_held <= inverse;
            phase        <= 8'd0;
            step         <= step_zero;
        end else if (advance) begin
            if (restart) begin
                phase <= 8'd0;
                step  <= step_first;
            end else begin
                phase <= phase_next;
                step  <= step_next;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Conjugate table
    // -----------------------------------------------------------------------
    // The table is placed in one EBR, because a LUT ROM of it takes about
    // 400 LUT4.
    reg [31:0] table_rom [0:138];
    reg [31:0] table_word;

    initial $readmemh(TABLE_FILE, table_rom);

    always @(posedge clk) begin
        table_word <= table_rom[phase];
        conj_re    <= table_word[31:16];
        conj_im    <= table_word[15:0];
    end

endmodule
