// ---------------------------------------------------------------------------
// ctrl_regfile.v : register map, staged configuration and status
// ---------------------------------------------------------------------------
module ctrl_regfile (
    input  wire         clk,
    input  wire         rst,

    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,

    output reg          commit,
    output wire [139:0] staged,
    output wire [47:0]  host_mac,
    output wire [47:0]  board_mac,
    output reg  [2:0]   capture_mode,
    output reg          capture_enable,
    output reg          capture_continuous,
    output reg  [15:0]  capture_arg,
    output reg  [14:0]  readout_offset,
    output reg  [15:0]  readout_count,
    output wire         capture_command,
    output reg  [4:0]   phy_address,
    output reg          poll_enable,
    output reg  [7:0]   poll_interval,
    output wire         mdio_command,

    input  wire [31:0]  mdio_status,
    input  wire [15:0]  flash_status,
    input  wire [31:0]  capture_status,
    input  wire [31:0]  slots_kept,
    input  wire [4:0]   clock_present,
    input  wire [89:0]  clock_frequency,

    input  wire [7:0]   lane_aligned,
    input  wire         link_present,
    input  wire [3:0]   pll_locked,
    input  wire         eth_link_up,
    input  wire         commit_pending,

    input  wire         request_done,
    input  wire         link_loss,
    input  wire [31:0]  cnt_occasions,
    input  wire [31:0]  cnt_drops,
    input  wire [31:0]  cnt_late_frames,
    input  wire [31:0]  cnt_crc_errors,
    input  wire [31:0]  cnt_discarded,
    input  wire [31:0]  cnt_overruns,
    input  wire [31:0]  cnt_code_errors,
    input  wire [31:0]  cnt_align_losses
);

    // -----------------------------------------------------------------------
    // Staged configuration
    // -----------------------------------------------------------------------
    reg [4:0]  cfg_s;
    reg [3:0]  cfg_r;
    reg [3:0]  cfg_format;
    reg        cfg_scs;
    reg [1:0]  cfg_mu_ul;
    reg [7:0]  cfg_ncs;
    reg [3:0]  cfg_nroots;
    reg [15:0] cfg_c1;
    reg [15:0] cfg_c2;
    reg [63:0] cfg_roots;
    reg [15:0] cfg_xroot;
    reg [47:0] host_address;
    reg [47:0] board_address;

    reg [31:0] cnt_link_losses;
    reg [31:0] cnt_requests;

    localparam [31:0]  ID_VALUE      = 32'h50524143;
    localparam [31:0]  VERSION_VALUE = 32'h00010000;

    // S 16, R 12, format B4, 15 kHz, numerology 0, NCS 13, 8 roots, C1 2.0,
    // C2 1.75, roots 1 138 2 137 3 136 4 135
    localparam [123:0] DEFAULT_STAGED = {64'h87_04_88_03_89_02_8A_01, 16'h01C0, 16'h0200,
                                         4'd8, 8'd13, 2'd0, 1'b0, 4'd6, 4'd12, 5'd16};

    assign staged          = {cfg_xroot, cfg_roots, cfg_c2, cfg_c1, cfg_nroots, cfg_ncs, cfg_mu_ul,
                              cfg_scs, cfg_format, cfg_r, cfg_s};

    assign host_mac        = host_address;
    assign board_mac       = board_address;
    assign mdio_command    = reg_write && (reg_addr == 16'h0074);
    assign capture_command = reg_write && (reg_addr == 16'h0058);

    // -----------------------------------------------------------------------
    // Writes
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cfg_s              <= DEFAULT_STAGED[4:0];
            cfg_r              <= DEFAULT_STAGED[8:5];
            cfg_format         <= DEFAULT_STAGED[12:9];
            cfg_scs            <= DEFAULT_STAGED[13];
            cfg_mu_ul          <= DEFAULT_STAGED[15:14];
            cfg_ncs            <= DEFAULT_STAGED[23:16];
            cfg_nroots         <= DEFAULT_STAGED[27:24];
            cfg_c1             <= DEFAULT_STAGED[43:28];
            cfg_c2             <= DEFAULT_STAGED[59:44];
            cfg_roots          <= DEFAULT_STAGED[123:60];
            cfg_xroot          <= 16'h2800;
            host_address       <= 48'hFFFF_FFFF_FFFF;
            board_address      <= 48'h0200_0000_0001;
            capture_mode       <= 3'd0;
            capture_enable     <= 1'b0;
            capture_continuous <= 1'b0;
            capture_arg        <= 16'd0;
            readout_offset     <= 15'd0;
            readout_count      <= 16'h0100;
            phy_address        <= 5'd0;
            poll_enable        <= 1'b1;
            poll_interval      <= 8'd1;
            commit             <= 1'b0;
            cnt_link_losses    <= 32'd0;
            cnt_requests       <= 32'd0;
        end else begin
            commit <= 1'b0;

            if (link_loss)
                cnt_link_losses <= cnt_link_losses + 1'b1;
            if (request_done)
                cnt_requests <= cnt_requests + 1'b1;

            if (reg_write) begin
                case (reg_addr)
                    16'h0008: commit <= reg_wdata[0];
                    16'h0010: begin
                        cfg_s      <= reg_wdata[4:0];
                        cfg_r      <= reg_wdata[11:8];
                        cfg_format <= reg_wdata[19:16];
                        cfg_scs    <= reg_wdata[24];
                        cfg_mu_ul  <= reg_wdata[27:26];
                    end
                    16'h0014: begin
                        cfg_ncs    <= reg_wdata[7:0];
                        cfg_nroots <= reg_wdata[11:8];
                        cfg_xroot  <= reg_wdata[31:16];
                    end
                    16'h0018: cfg_c1 <= reg_wdata[15:0];
                    16'h001C: cfg_c2 <= reg_wdata[15:0];
                    16'h0040: host_address[47:32]  <= reg_wdata[15:0];
                    16'h0044: host_address[31:0]   <= reg_wdata;
                    16'h0048: board_address[47:32] <= reg_wdata[15:0];
                    16'h004C: board_address[31:0]  <= reg_wdata;
                    16'h0050: begin
                        capture_mode       <= reg_wdata[2:0];
                        capture_enable     <= reg_wdata[8];
                        capture_continuous <= reg_wdata[9];
                    end
                    16'h0054: capture_arg    <= reg_wdata[15:0];
                    16'h005C: readout_offset <= reg_wdata[14:0];
                    16'h0060: readout_count  <= reg_wdata[15:0];
                    16'h0070: begin
                        phy_address   <= reg_wdata[4:0];
                        poll_enable   <= reg_wdata[8];
                        poll_interval <= (reg_wdata[23:16] == 8'd0) ? 8'd1 : reg_wdata[23:16];
                    end
                    default: ;
                endcase

                if (reg_addr[15:5] == 11'h001 && reg_addr[1:0] == 2'b00)
                    cfg_roots[8 * reg_addr[4:2] +: 8] <= reg_wdata[7:0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Reads
    // -----------------------------------------------------------------------
    wire [31:0] status = {17'd0, commit_pending, eth_link_up, pll_locked, link_present, lane_aligned};

    always @(*) begin
        case (reg_addr)
            16'h0000: reg_rdata = ID_VALUE;
            16'h0004: reg_rdata = VERSION_VALUE;
            16'h000C: reg_rdata = status;
            16'h0010: reg_rdata = {4'd0, cfg_mu_ul, 1'b0, cfg_scs, 4'd0, cfg_format, 4'd0, cfg_r, 3'd0, cfg_s};
            16'h0014: reg_rdata = {cfg_xroot, 4'd0, cfg_nroots, cfg_ncs};
            16'h0018: reg_rdata = {16'd0, cfg_c1};
            16'h001C: reg_rdata = {16'd0, cfg_c2};
            16'h0020: reg_rdata = {24'd0, cfg_roots[7:0]};
            16'h0024: reg_rdata = {24'd0, cfg_roots[15:8]};
            16'h0028: reg_rdata = {24'd0, cfg_roots[23:16]};
            16'h002C: reg_rdata = {24'd0, cfg_roots[31:24]};
            16'h0030: reg_rdata = {24'd0, cfg_roots[39:32]};
            16'h0034: reg_rdata = {24'd0, cfg_roots[47:40]};
            16'h0038: reg_rdata = {24'd0, cfg_roots[55:48]};
            16'h003C: reg_rdata = {24'd0, cfg_roots[63:56]};
            16'h0040: reg_rdata = {16'd0, host_address[47:32]};
            16'h0044: reg_rdata = host_address[31:0];
            16'h0048: reg_rdata = {16'd0, board_address[47:32]};
            16'h004C: reg_rdata = board_address[31:0];
            16'h0050: reg_rdata = {22'd0, capture_continuous, capture_enable, 5'd0, capture_mode};
            16'h0054: reg_rdata = {16'd0, capture_arg};
            16'h005C: reg_rdata = {17'd0, readout_offset};
            16'h0060: reg_rdata = {16'd0, readout_count};
            16'h0064: reg_rdata = capture_status;
            16'h0068: reg_rdata = slots_kept;
            16'h0070: reg_rdata = {8'd0, poll_interval, 7'd0, poll_enable, 3'd0, phy_address};
            16'h0078: reg_rdata = mdio_status;
            16'h0080: reg_rdata = {16'd0, flash_status};
            16'h0090: reg_rdata = {27'd0, clock_present};
            16'h0094: reg_rdata = {14'd0, clock_frequency[17:0]};
            16'h0098: reg_rdata = {14'd0, clock_frequency[35:18]};
            16'h009C: reg_rdata = {14'd0, clock_frequency[53:36]};
            16'h00A0: reg_rdata = {14'd0, clock_frequency[71:54]};
            16'h00A4: reg_rdata = {14'd0, clock_frequency[89:72]};
            16'h0100: reg_rdata = cnt_occasions;
            16'h0104: reg_rdata = cnt_drops;
            16'h0108: reg_rdata = cnt_late_frames;
            16'h010C: reg_rdata = cnt_crc_errors;
            16'h0110: reg_rdata = cnt_discarded;
            16'h0114: reg_rdata = cnt_overruns;
            16'h0118: reg_rdata = cnt_code_errors;
            16'h011C: reg_rdata = cnt_align_losses;
            16'h0120: reg_rdata = cnt_link_losses;
            16'h0124: reg_rdata = cnt_requests;
            default:  reg_rdata = 32'd0;
        endcase
    end

endmodule
