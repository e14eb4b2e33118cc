// ---------------------------------------------------------------------------
// stream_stage_tb.v : order, loss and register rules of stream_stage
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module stream_stage_tb;

    parameter SEED = 3;

    reg clk = 1'b0;
    always #4 clk = ~clk;
    reg rst = 1'b1;

    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [15:0] in_data = 16'd0;
    wire        out_valid;
    reg         out_ready = 1'b0;
    wire [15:0] out_data;

    stream_stage #(.WIDTH(16)) dut (
        .clk (clk), .rst (rst),
        .in_valid (in_valid), .in_ready (in_ready), .in_data (in_data),
        .out_valid (out_valid), .out_ready (out_ready), .out_data (out_data)
    );

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*64-1:0] text;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (failed < 10)
                    $display("FAIL at %0t: %0s", $time, text);
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Source and sink with random gaps
    // -----------------------------------------------------------------------
    integer seed = SEED;
    integer sent = 0;
    integer received = 0;
    integer phase = 0;
    reg     held_valid = 1'b0;
    reg [15:0] held_data;

    always @(posedge clk) begin
        if (!rst) begin
            // an offered word stays until taken
            if (held_valid)
                check(out_valid && out_data == held_data, "output changed while held");
            if (out_valid && out_ready) begin
                check(out_data == received[15:0], "word out of order or lost");
                received = received + 1;
            end
            held_valid <= out_valid && !out_ready;
            held_data  <= out_data;

            if (in_valid && in_ready)
                sent = sent + 1;
        end
    end

    always @(negedge clk) begin
        if (!rst) begin
            in_valid  <= (phase == 3) ? 1'b0 : (phase == 1) ? 1'b1 : ($random(seed) % 3 != 0);
            in_data   <= sent[15:0];
            out_ready <= (phase >= 2) ? 1'b1 : ($random(seed) % 4 != 0);
        end
    end

    // in_ready and both outputs come from registers: they must not move
    // between the clock edge and the end of the cycle
    reg ready_sampled;
    reg reset_sampled;
    always @(posedge clk) begin
        #1 ready_sampled = in_ready;
        reset_sampled = rst;
        #6 if (!rst && !reset_sampled) check(in_ready === ready_sampled, "in_ready not from a register");
    end

    initial begin
        repeat (3) @(posedge clk);
        check(!in_ready && !out_valid, "ready or valid during reset");
        @(negedge clk) rst = 1'b0;
        repeat (20000) @(posedge clk);
        phase = 1;
        repeat (2000) @(posedge clk);
        phase = 2;
        repeat (2000) @(posedge clk);
        phase = 3;
        repeat (10) @(posedge clk);
        check(received == sent && sent > 10000, "words lost or too few sent");
        $display("%0d words through", received);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
