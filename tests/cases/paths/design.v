// ---------------------------------------------------------------------------
// design.v : small design with every cell kind path_report.py times
// ---------------------------------------------------------------------------
module paths_probe (
    input  wire        clk,
    input  wire [11:0] a,
    input  wire [11:0] b,
    input  wire [3:0]  address,
    input  wire        write,
    output reg  [3:0]  q
);

    reg [11:0] a_q, b_q;
    reg [3:0]  address_q;
    reg        write_q;

    always @(posedge clk) begin
        a_q       <= a;
        b_q       <= b;
        address_q <= address;
        write_q   <= write;
    end

    // Carry chain and multiplier
    reg [12:0] sum;
    reg [23:0] product;

    always @(posedge clk) begin
        sum     <= a_q + b_q;
        product <= a_q * b_q;
    end

    // Distributed RAM with asynchronous read
    reg [7:0] small [0:15];
    reg [7:0] small_q;

    always @(posedge clk) begin
        if (write_q)
            small[address_q] <= a_q[7:0];
        small_q <= small[address_q ^ b_q[3:0]];
    end

    // Block RAM, 36 bits wide
    reg [35:0] large [0:511];
    reg [35:0] large_q;
    reg [8:0]  read_address;

    always @(posedge clk) begin
        read_address <= {sum[4:0], address_q};
        if (write_q)
            large[{b_q[4:0], address_q}] <= {product, a_q};
        large_q <= large[read_address];
    end

    // Wide functions for the LUT multiplexers
    always @(posedge clk)
        q <= {^large_q, ^product, ^sum, small_q[address_q[2:0]] ^ (a_q[4:0] == b_q[4:0])};

endmodule
