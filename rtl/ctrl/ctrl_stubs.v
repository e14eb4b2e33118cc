// ---------------------------------------------------------------------------
// ctrl_stubs.v : idle MDIO and flash masters, PHY reset
// ---------------------------------------------------------------------------
module ctrl_stubs #(
    parameter PHY_RESET_CYCLES = 500000
) (
    input  wire clk,
    input  wire rst,

    output wire mdc,
    output wire mdio_out,
    output wire mdio_oe,
    input  wire mdio_in,
    output reg  phy_rst_n,

    output wire flash_cs_n,
    output wire flash_sck,
    output wire flash_mosi,
    input  wire flash_miso
);

    assign mdc        = 1'b0;
    assign mdio_out   = 1'b0;
    assign mdio_oe    = 1'b0;
    assign flash_cs_n = 1'b1;
    assign flash_sck  = 1'b0;
    assign flash_mosi = 1'b0;

    // PHY reset held for 10 ms after power-up
    reg [18:0] hold;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hold      <= 19'd0;
            phy_rst_n <= 1'b0;
        end else if (hold == PHY_RESET_CYCLES - 1) begin
            phy_rst_n <= 1'b1;
        end else begin
            hold <= hold + 1'b1;
        end
    end

    wire unused = mdio_in ^ flash_miso;

endmodule
