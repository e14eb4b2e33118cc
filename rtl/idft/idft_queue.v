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

    // A push is registered before it is written, so the pointer enable and
    // the memory write enable come straight from a flip-flop. full counts
    // the registered push, and empty counts only written entries.
    reg             push_held;
    reg [WIDTH-1:0] data_held;
    reg [WIDTH-1:0] memory [0:15];
    reg [3:0]       write_pointer;
    reg [3:0]       read_pointer;
    reg [4:0]       count;
    reg [4:0]       stored;

    always @(posedge clk)
        data_held <= push_data;

    always @(posedge clk)
        if (push_held)
            memory[write_pointer] <= data_held;

    assign head  = memory[read_pointer];
    assign empty = stored == 5'd0;
    assign full  = count[4];

    always @(posedge clk or posedge rst)
        if (rst) begin
            push_held     <= 1'b0;
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 5'd0;
            stored        <= 5'd0;
        end else begin
            push_held <= push;
            if (push_held)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
            count  <= count + {4'd0, push} - {4'd0, pop};
            stored <= stored + {4'd0, push_held} - {4'd0, pop};
        end

`ifdef FORMAL
    // -----------------------------------------------------------------------
    // Occupancy proof
    // -----------------------------------------------------------------------
    // The engine pushes only while full is low and pops only while empty
    // is low. The registered push must then never overfill the memory.
    always @(*) begin
        if ($initstate)
            assume (rst);
        if (push)
            assume (!full);
        if (pop)
            assume (!empty);
        if (!rst) begin
            assert (count == stored + {4'd0, push_held});
            assert (stored <= 5'd16);
            assert (write_pointer - read_pointer == stored[3:0]);
        end
    end
`endif

endmodule
