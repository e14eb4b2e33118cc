// ---------------------------------------------------------------------------
// idft_queue.v : 16-deep product write queue
// ---------------------------------------------------------------------------
module idft_queue #(
    parameter WIDTH = 46
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             full
);

    reg [WIDTH-1:0] memory [0:15];
    reg [3:0]       write_pointer;
    reg [3:0]       read_pointer;
    reg [4:0]       count;

    always @(posedge clk)
        if (push)
            memory[write_pointer] <= push_data;

    assign head  = memory[read_pointer];
    assign empty = count == 5'd0;
    assign full  = count[4];

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 5'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
            if (push && !pop)
                count <= count + 5'd1;
            else if (pop && !push)
                count <= count - 5'd1;
        end

endmodule
