// ---------------------------------------------------------------------------
// lane_decode.v : 8b/10b code group decoder
// ---------------------------------------------------------------------------
module lane_decode (
    input  wire [9:0] code,
    output wire [7:0] value,
    output wire       control,
    output wire       valid_minus,
    output wire       valid_plus,
    output wire       ones_high,
    output wire       ones_low
);

    // code[0] is bit a, the first on the line. Only K28.5, K27.7 and K29.7
    // are accepted as control characters. Every other K group is an error.

    // -----------------------------------------------------------------------
    // 5b/6b sub-block
    // -----------------------------------------------------------------------
    reg [7:0] six;

    always @(*) begin
        case (code[5:0])
            6'b000011: six = {1'b1, 1'b0, 1'b1, 5'd28};
            6'b000101: six = {1'b0, 1'b0, 1'b1, 5'd15};
            6'b000110: six = {1'b0, 1'b0, 1'b1, 5'd0};
            6'b000111: six = {1'b0, 1'b1, 1'b0, 5'd7};
            6'b001001: six = {1'b0, 1'b0, 1'b1, 5'd16};
            6'b001010: six = {1'b0, 1'b0, 1'b1, 5'd31};
            6'b001011: six = {1'b0, 1'b1, 1'b1, 5'd11};
            6'b001100: six = {1'b0, 1'b0, 1'b1, 5'd24};
            6'b001101: six = {1'b0, 1'b1, 1'b1, 5'd13};
            6'b001110: six = {1'b0, 1'b1, 1'b1, 5'd14};
            6'b010001: six = {1'b0, 1'b0, 1'b1, 5'd1};
            6'b010010: six = {1'b0, 1'b0, 1'b1, 5'd2};
            6'b010011: six = {1'b0, 1'b1, 1'b1, 5'd19};
            6'b010100: six = {1'b0, 1'b0, 1'b1, 5'd4};
            6'b010101: six = {1'b0, 1'b1, 1'b1, 5'd21};
            6'b010110: six = {1'b0, 1'b1, 1'b1, 5'd22};
            6'b010111: six = {1'b0, 1'b1, 1'b0, 5'd23};
            6'b011000: six = {1'b0, 1'b0, 1'b1, 5'd8};
            6'b011001: six = {1'b0, 1'b1, 1'b1, 5'd25};
            6'b011010: six = {1'b0, 1'b1, 1'b1, 5'd26};
            6'b011011: six = {1'b0, 1'b1, 1'b0, 5'd27};
            6'b011100: six = {1'b0, 1'b1, 1'b1, 5'd28};
            6'b011101: six = {1'b0, 1'b1, 1'b0, 5'd29};
            6'b011110: six = {1'b0, 1'b1, 1'b0, 5'd30};
            6'b100001: six = {1'b0, 1'b0, 1'b1, 5'd30};
            6'b100010: six = {1'b0, 1'b0, 1'b1, 5'd29};
            6'b100011: six = {1'b0, 1'b1, 1'b1, 5'd3};
            6'b100100: six = {1'b0, 1'b0, 1'b1, 5'd27};
            6'b100101: six = {1'b0, 1'b1, 1'b1, 5'd5};
            6'b100110: six = {1'b0, 1'b1, 1'b1, 5'd6};
            6'b100111: six = {1'b0, 1'b1, 1'b0, 5'd8};
            6'b101000: six = {1'b0, 1'b0, 1'b1, 5'd23};
            6'b101001: six = {1'b0, 1'b1, 1'b1, 5'd9};
            6'b101010: six = {1'b0, 1'b1, 1'b1, 5'd10};
            6'b101011: six = {1'b0, 1'b1, 1'b0, 5'd4};
            6'b101100: six = {1'b0, 1'b1, 1'b1, 5'd12};
            6'b101101: six = {1'b0, 1'b1, 1'b0, 5'd2};
            6'b101110: six = {1'b0, 1'b1, 1'b0, 5'd1};
            6'b110001: six = {1'b0, 1'b1, 1'b1, 5'd17};
            6'b110010: six = {1'b0, 1'b1, 1'b1, 5'd18};
            6'b110011: six = {1'b0, 1'b1, 1'b0, 5'd24};
            6'b110100: six = {1'b0, 1'b1, 1'b1, 5'd20};
            6'b110101: six = {1'b0, 1'b1, 1'b0, 5'd31};
            6'b110110: six = {1'b0, 1'b1, 1'b0, 5'd16};
            6'b111000: six = {1'b0, 1'b0, 1'b1, 5'd7};
            6'b111001: six = {1'b0, 1'b1, 1'b0, 5'd0};
            6'b111010: six = {1'b0, 1'b1, 1'b0, 5'd15};
            6'b111100: six = {1'b1, 1'b1, 1'b0, 5'd28};
            default:   six = 8'd0;
        endcase
    end

    wire [4:0] x          = six[4:0];
    wire       six_plus   = six[5];
    wire       six_minus  = six[6];
    wire       k28        = six[7];

    // -----------------------------------------------------------------------
    // 3b/4b sub-block
    // -----------------------------------------------------------------------
    // Fields: alternate 7, primary 7, valid after plus, valid after minus, y
    reg [6:0] four;

    always @(*) begin
        case (code[9:6])
            4'b0001: four = {1'b1, 1'b0, 1'b1, 1'b0, 3'd7};
            4'b0010: four = {1'b0, 1'b0, 1'b1, 1'b0, 3'd0};
            4'b0011: four = {1'b0, 1'b0, 1'b0, 1'b1, 3'd3};
            4'b0100: four = {1'b0, 1'b0, 1'b1, 1'b0, 3'd4};
            4'b0101: four = {1'b0, 1'b0, 1'b1, 1'b1, 3'd5};
            4'b0110: four = {1'b0, 1'b0, 1'b1, 1'b1, 3'd6};
            4'b0111: four = {1'b0, 1'b1, 1'b0, 1'b1, 3'd7};
            4'b1000: four = {1'b0, 1'b1, 1'b1, 1'b0, 3'd7};
            4'b1001: four = {1'b0, 1'b0, 1'b1, 1'b1, 3'd1};
            4'b1010: four = {1'b0, 1'b0, 1'b1, 1'b1, 3'd2};
            4'b1011: four = {1'b0, 1'b0, 1'b0, 1'b1, 3'd4};
            4'b1100: four = {1'b0, 1'b0, 1'b1, 1'b0, 3'd3};
            4'b1101: four = {1'b0, 1'b0, 1'b0, 1'b1, 3'd0};
            4'b1110: four = {1'b1, 1'b0, 1'b0, 1'b1, 3'd7};
            default: four = 7'd0;
        endcase
    end

    wire [2:0] y          = four[2:0];
    wire       four_minus = four[3];
    wire       four_plus  = four[4];
    wire       primary7   = four[5];
    wire       alternate7 = four[6];

    // -----------------------------------------------------------------------
    // Disparity
    // -----------------------------------------------------------------------
    wire [2:0] ones_six  = {2'd0, code[0]} + {2'd0, code[1]} + {2'd0, code[2]}
                         + {2'd0, code[3]} + {2'd0, code[4]} + {2'd0, code[5]};
    wire [2:0] ones_four = {2'd0, code[6]} + {2'd0, code[7]} + {2'd0, code[8]} + {2'd0, code[9]};
    wire [3:0] ones      = {1'b0, ones_six} + {1'b0, ones_four};
    wire       six_flips = (ones_six != 3'd3);

    assign ones_high = (ones > 4'd5);
    assign ones_low  = (ones < 4'd5);

    // -----------------------------------------------------------------------
    // Validity for each running disparity
    // -----------------------------------------------------------------------
    wire alternate_after_minus = (x == 5'd17) | (x == 5'd18) | (x == 5'd20);
    wire alternate_after_plus  = (x == 5'd11) | (x == 5'd13) | (x == 5'd14);
    wire k_x7                  = (x == 5'd27) | (x == 5'd29);

    // K28.5 needs fghj 0101 after minus and 1010 after plus
    wire k28_after_minus = (code[9:6] == 4'b1010);
    wire k28_after_plus  = (code[9:6] == 4'b0101);

    wire four_after_minus = k28 ? k28_after_minus :
                            four_minus & ~(primary7 & alternate_after_minus)
                                       & ~(alternate7 & ~alternate_after_minus & ~k_x7);
    wire four_after_plus  = k28 ? k28_after_plus :
                            four_plus & ~(primary7 & alternate_after_plus)
                                      & ~(alternate7 & ~alternate_after_plus & ~k_x7);

    // Minus start with an unbalanced 6b block leaves plus before fghj
    assign valid_minus = six_minus & (six_flips ? four_after_plus : four_after_minus);
    assign valid_plus  = six_plus  & (six_flips ? four_after_minus : four_after_plus);

    assign control = k28 | (alternate7 & k_x7);
    assign value   = k28 ? 8'hBC : {y, x};

endmodule
