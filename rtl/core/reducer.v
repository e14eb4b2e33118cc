// ---------------------------------------------------------------------------
// reducer.v : sum of the slice partial profiles
// ---------------------------------------------------------------------------
module reducer #(
    parameter E = 7
) (
    input  wire            clk,
    input  wire            rst,

    input  wire            red_start,
    input  wire            red_bank,
    input  wire [E-1:0]    red_active,
    output wire            red_busy,

    output reg             acc_rd_bank,
    output reg  [7:0]      acc_rd_addr,
    input  wire [E*48-1:0] acc_rd_data,

    output reg             out_valid,
    output reg  [7:0]      out_index,
    output reg  [47:0]     out_data,
    output reg             out_last
);

    localparam LEVELS = (E <= 1) ? 0 : (E <= 2) ? 1 : (E <= 4) ? 2 :
                        (E <= 8) ? 3 : (E <= 16) ? 4 : 5;
    localparam WIDTH  = 1 << LEVELS;
    localparam DEPTH  = 3 + LEVELS;

    // -----------------------------------------------------------------------
    // Address sequence
    // -----------------------------------------------------------------------
    reg               reading;
    reg [E-1:0]       active;
    reg [DEPTH-1:0]   valid_pipe;
    reg [DEPTH-1:0]   last_pipe;
    reg [8*DEPTH-1:0] index_pipe;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reading     <= 1'b0;
            acc_rd_bank <= 1'b0;
        end else if (red_start) begin
            reading     <= 1'b1;
            acc_rd_bank <= red_bank;
        end else if (reading && acc_rd_addr == 8'd191)
            reading <= 1'b0;
    end

    // The address and active slices are read only while reading, so they
    // take no reset.
    always @(posedge clk)
        if (red_start) begin
            active      <= red_active;
            acc_rd_addr <= 8'd0;
        end else if (reading)
            acc_rd_addr <= acc_rd_addr + 8'd1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid_pipe <= {DEPTH{1'b0}};
            last_pipe  <= {DEPTH{1'b0}};
        end else begin
            valid_pipe <= {valid_pipe[DEPTH-2:0], reading && !red_start};
            last_pipe  <= {last_pipe[DEPTH-2:0], reading && !red_start && acc_rd_addr == 8'd191};
        end
    end

    always @(posedge clk)
        index_pipe <= {index_pipe[8*DEPTH-9:0], acc_rd_addr};

    assign red_busy = reading || (valid_pipe != {DEPTH{1'b0}}) || out_valid;

    // -----------------------------------------------------------------------
    // Adder tree
    // -----------------------------------------------------------------------
    // The tree is kept as a heap, node i summing nodes 2i + 1 and 2i + 2,
    // with the leaves from WIDTH - 1 up. A slice without a vector holds a
    // stale partial, so its leaf is loaded with zero.
    reg [48*(2*WIDTH-1)-1:0] nodes;

    genvar node;

    generate
        for (node = 0; node < WIDTH; node = node + 1) begin : leaf
            if (node < E) begin : used
                always @(posedge clk)
                    nodes[(WIDTH-1+node)*48 +: 48] <= active[node] ? acc_rd_data[node*48 +: 48] : 48'd0;
            end else begin : spare
                always @(posedge clk)
                    nodes[(WIDTH-1+node)*48 +: 48] <= 48'd0;
            end
        end

        for (node = 0; node < WIDTH - 1; node = node + 1) begin : inner
            always @(posedge clk)
                nodes[node*48 +: 48] <= nodes[(2*node+1)*48 +: 48] + nodes[(2*node+2)*48 +: 48];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Output
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
        end else begin
            out_valid <= valid_pipe[DEPTH-1];
            out_last  <= last_pipe[DEPTH-1];
        end
    end

    always @(posedge clk) begin
        out_index <= index_pipe[8*DEPTH-1 -: 8];
        out_data  <= nodes[47:0];
    end

endmodule
