// ---------------------------------------------------------------------------
// idft_twiddles.v : stage twiddles for lanes 1 to 3
// ---------------------------------------------------------------------------
module idft_twiddles #(
    parameter QUARTER_TABLE = "rtl/idft/idft_twiddle.hex",
    parameter LANE2_TABLE   = "rtl/idft/idft_twiddle_lane2.hex",
    parameter LANE3_TABLE   = "rtl/idft/idft_twiddle_lane3.hex"
) (
    input  wire        clk,
    input  wire [1:0]  pass,
    input  wire [5:0]  index,
    output reg  [35:0] lane1,
    output reg  [35:0] lane2,
    output reg  [35:0] lane3
);

    // Lane 1 rebuilds W(e, 192) from a quarter-wave table (e below 64, so
    // only the first two quadrants occur). Lane 2 reads a full table by
    // butterfly from one EBR. Lane 3 has 20 distinct values and a LUT table.
    (* rom_style = "logic" *)
    reg [33:0] quarter [0:47];
    reg [35:0] lane2_rom [0:255];
    (* rom_style = "logic" *)
    reg [35:0] lane3_rom [0:31];

    initial begin
        $readmemh(QUARTER_TABLE, quarter);
        $readmemh(LANE2_TABLE, lane2_rom);
        $readmemh(LANE3_TABLE, lane3_rom);
    end

    // -----------------------------------------------------------------------
    // Delayed butterfly position
    // -----------------------------------------------------------------------
    reg [1:0] pass_1, pass_2;
    reg [5:0] index_1;
    reg [3:0] index_2;

    always @(posedge clk) begin
        pass_1  <= pass;
        index_1 <= index;
        pass_2  <= pass_1;
        index_2 <= index_1[3:0];
    end

    // -----------------------------------------------------------------------
    // Lane 1
    // -----------------------------------------------------------------------
    reg [5:0] exponent;

    always @(*)
        case (pass)
            2'd0:    exponent = index;
            2'd1:    exponent = {1'b0, index[3:0], 1'b0} + {2'd0, index[3:0]};
            2'd2:    exponent = {1'b0, index[1:0], 3'd0} + {2'd0, index[1:0], 2'd0};
            default: exponent = 6'd0;
        endcase

    reg        second_quadrant, second_quadrant_1;
    reg [5:0]  offset;
    reg [33:0] entry;

    always @(posedge clk) begin
        second_quadrant   <= exponent >= 6'd48;
        offset            <= exponent >= 6'd48 ? exponent - 6'd48 : exponent;
        second_quadrant_1 <= second_quadrant;
        entry             <= quarter[offset];
        if (second_quadrant_1)
            lane1 <= {-{1'b0, entry[16:0]}, 1'b0, entry[33:17]};
        else
            lane1 <= {1'b0, entry[33:17], 1'b0, entry[16:0]};
    end

    // -----------------------------------------------------------------------
    // Lanes 2 and 3
    // -----------------------------------------------------------------------
    reg [4:0] lane3_address;

    always @(*)
        case (pass_2)
            2'd1:    lane3_address = {1'b0, index_2[3:0]};
            2'd2:    lane3_address = {3'b100, index_2[1:0]};
            default: lane3_address = 5'd0;
        endcase

    // The lane-2 table output is registered once more in the fabric because
    // of the EBR clock-to-output time.
    reg [35:0] lane2_read;

    always @(posedge clk) begin
        lane2_read <= lane2_rom[{pass_1, index_1}];
        lane2      <= lane2_read;
        lane3      <= lane3_rom[lane3_address];
    end

endmodule
