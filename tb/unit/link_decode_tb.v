// ---------------------------------------------------------------------------
// link_decode_tb.v : exhaustive lane_decode check against the model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module link_decode_tb;

    reg  [9:0]  code;
    wire [7:0]  value;
    wire        control;
    wire        valid_minus;
    wire        valid_plus;
    wire        ones_high;
    wire        ones_low;
    reg  [12:0] table_entry [0:1023];

    lane_decode dut (
        .code        (code),
        .value       (value),
        .control     (control),
        .valid_minus (valid_minus),
        .valid_plus  (valid_plus),
        .ones_high   (ones_high),
        .ones_low    (ones_low)
    );

    integer passed = 0;
    integer failed = 0;
    integer n;
    reg [12:0] expected;
    reg        match;

    initial begin
        $readmemh("tests/cases/link/decode_table.hex", table_entry);
        for (n = 0; n < 1024; n = n + 1) begin
            code = n;
            #1;
            expected = table_entry[n];
            match = ({valid_minus, valid_plus, ones_high, ones_low} === expected[3:0]);
            if (expected[3] | expected[2])
                match = match & ({value, control} === expected[12:4]);
            if (match)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL code %03x: got %02x %b %b%b %b%b expected %04x", code, value,
                         control, valid_minus, valid_plus, ones_high, ones_low, expected);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed != 1024)
            $fatal(1, "link_decode_tb failed");
        $finish;
    end

endmodule
