// ---------------------------------------------------------------------------
// ctrl_clock_monitor.v : link clock presence from its heartbeat
// ---------------------------------------------------------------------------
module ctrl_clock_monitor #(
    parameter LOSS_CYCLES    = 50,
    parameter PRESENT_CHANGES = 64
) (
    input  wire clk,
    input  wire rst,
    input  wire heartbeat,
    output reg  link_lost,
    output reg  loss_event
);

    wire beat;
    reg  beat_last;
    reg  [5:0] idle;
    reg  [6:0] changes;

    cdc_sync u_heartbeat (.clk(clk), .rst(rst), .d(heartbeat), .q(beat));

    wire change  = (beat != beat_last);
    wire timeout = (idle == LOSS_CYCLES - 1);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            beat_last  <= 1'b0;
            idle       <= 6'd0;
            changes    <= 7'd0;
            link_lost  <= 1'b1;
            loss_event <= 1'b0;
        end else begin
            beat_last  <= beat;
            loss_event <= 1'b0;

            if (change)
                idle <= 6'd0;
            else if (!timeout)
                idle <= idle + 1'b1;

            // lost after 1 us without a change
            if (timeout && !change) begin
                changes <= 7'd0;
                if (!link_lost)
                    loss_event <= 1'b1;
                link_lost <= 1'b1;
            end

            // present after a run of changes, each within 1 us of the last
            if (change && link_lost) begin
                changes <= changes + 1'b1;
                if (changes == PRESENT_CHANGES - 1) begin
                    link_lost <= 1'b0;
                    changes   <= 7'd0;
                end
            end
        end
    end

endmodule
