#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eth_ctrl_mutants.py : planted faults that eth_ctrl_tb and ctrl_tb must catch
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.join(ROOT, "build", "eth", "mutants")

TESTBENCHES = {
    "eth_ctrl_tb": ["eth_ctrl_tb.v"],
    "ctrl_tb": ["ctrl_tb.v", "ctrl_mdio_phy.v", "ctrl_spi_flash.v"],
}

# name, file, original text, planted text, testbench (eth_ctrl_tb when absent)
MUTANTS = [
    ("crc_polynomial",   "eth/eth_crc32.v",      "32'hEDB88320", "32'hEDB88321"),
    ("short_padding",    "eth/eth_mac_tx.v",     "MIN_PAYLOAD = 11'd46", "MIN_PAYLOAD = 11'd45"),
    ("short_gap",        "eth/eth_mac_tx.v",     "GAP_BYTES   = 4'd12", "GAP_BYTES   = 4'd10"),
    ("reply_first",      "eth/eth_mac_tx.v",     "if (report_valid && mac_valid) begin", "if (report_valid && mac_valid && !reply_valid) begin"),
    ("no_deadline",      "eth/eth_mac_tx.v",     "if (late || !link_up)", "if (!link_up)"),
    ("no_link_check",    "eth/eth_mac_tx.v",     "if (late || !link_up)", "if (late)"),
    ("late_at_zero",     "eth/eth_mac_tx.v",     "wire        late    = ~overdue[15] & (overdue != 16'd0);", "wire        late    = ~overdue[15] & (overdue > 16'd600);"),
    ("count_offset",     "eth/eth_mac_tx.v",     "if (from_report && count == 11'd4)", "if (from_report && count == 11'd6)"),
    ("ack_early",        "eth/eth_mac_tx.v",     "if (count == 11'd2 && ack_due) begin", "if (ack_due) begin"),
    ("no_fcs_check",     "eth/eth_mac_rx.v",     "!error && crc_match &&", "!error &&"),
    ("no_dst_check",     "eth/eth_mac_rx.v",     "(match_board || match_broadcast) &&", "1'b1 &&"),
    ("no_broadcast",     "eth/eth_mac_rx.v",     "(match_board || match_broadcast) &&", "match_board &&"),
    ("no_type_check",    "eth/eth_mac_rx.v",     "type_ok && request_ok", "request_ok"),
    ("no_rx_er",         "eth/eth_mac_rx.v",     "if (rx_er)\n                            error <= 1'b1;", ""),
    ("no_msg_filter",    "eth/eth_mac_rx.v",     "type_ok && request_ok", "type_ok"),
    ("three_slots",      "eth/eth_mac_rx.v",     "slot_taken <= mac_valid && !slot_full[write_slot];", "slot_taken <= mac_valid;"),
    ("held_mac_reset",   "eth/eth_top.v",        "always @(posedge rgmii_rxc or posedge rx_power_rst) begin\n        if (rx_power_rst)", "always @(posedge rgmii_rxc or posedge rx_rst) begin\n        if (rx_rst)"),
    ("no_first_flag",    "eth/eth_frame_buffer.v", "wire [PTR-1:0]   store_at = stage_first ? frame_start : write_ptr;", "wire [PTR-1:0]   store_at = write_ptr;"),
    ("no_retry",         "ctrl/ctrl_request.v",  "if (cache_valid && sequence_number == cached_sequence) begin", "if (1'b0) begin"),
    ("opcode_two",       "ctrl/ctrl_request.v",  "if (op_byte > 8'd1) begin", "if (op_byte > 8'd2) begin"),
    ("count_17",         "ctrl/ctrl_request.v",  "(op_count <= 8'd16)", "(op_count <= 8'd17)"),
    ("no_length_check",  "ctrl/ctrl_request.v",  " || !count_ok || length < needed)", " || !count_ok)"),
    ("no_version_check", "ctrl/ctrl_request.v",  "version != 8'h01 || ", ""),
    ("reset_before_sent","ctrl/ctrl_request.v",  "state <= (reset_pending != 5'd0) ? WAIT_SENT : COLLECT;", "state <= (reset_pending != 5'd0) ? RESET : COLLECT;"),
    ("count_malformed",  "ctrl/ctrl_request.v",  "                        malformed <= 1'b1;\n                        state     <= SEND;\n                    end else begin\n                        state <= SCAN;", "                        malformed    <= 1'b1;\n                        request_done <= 1'b1;\n                        state        <= SEND;\n                    end else begin\n                        state <= SCAN;"),
    ("cache_soft_reset", "ctrl/ctrl_top.v",      "ctrl_request #(.SENT_TIMEOUT(SENT_TIMEOUT)) u_request (\n        .clk          (clk),\n        .rst          (rst),", "ctrl_request #(.SENT_TIMEOUT(SENT_TIMEOUT)) u_request (\n        .clk          (clk),\n        .rst          (regs_rst),"),
    ("inverse_off",      "ctrl/ctrl_commit.v",   "inverse[i] <= candidate;", "inverse[i] <= candidate + 1'b1;"),
    ("commit_overtakes", "ctrl/ctrl_commit.v",   "wire start = queued & ~computing & ~awaiting & ~in_flight;", "wire start = queued & ~computing;"),
    ("pending_early",    "ctrl/ctrl_commit.v",   "assign pending    = queued | computing | awaiting | in_flight;", "assign pending    = queued | computing;"),
    ("send_before_load", "ctrl/ctrl_commit.v",   "assign send_valid = loaded;", "assign send_valid = 1'b1;"),
    ("staged_default",   "ctrl/ctrl_regfile.v",  "4'd8, 8'd13, 2'd0, 1'b0, 4'd6, 4'd12, 5'd16};", "4'd8, 8'd13, 2'd0, 1'b0, 4'd6, 4'd11, 5'd16};"),
    ("status_swap",      "ctrl/ctrl_regfile.v",  "commit_pending, eth_link_up, pll_locked", "eth_link_up, commit_pending, pll_locked"),
    ("root_decode",      "ctrl/ctrl_regfile.v",  "cfg_roots[8 * reg_addr[4:2] +: 8]", "cfg_roots[8 * reg_addr[3:1] +: 8]"),
    ("no_write_ignore",  "ctrl/ctrl_regfile.v",  "16'h0018: cfg_c1 <= reg_wdata[15:0];", "16'h0018: cfg_c1 <= reg_wdata[15:0];\n                    16'h0300: cfg_c1 <= reg_wdata[15:0];"),
    ("pulse_15",         "ctrl/ctrl_soft_reset.v", "parameter CYCLES = 16", "parameter CYCLES = 15"),
    ("loss_2us",         "ctrl/ctrl_clock_monitor.v", "parameter LOSS_CYCLES    = 50,", "parameter LOSS_CYCLES    = 63,"),
    ("present_32",       "ctrl/ctrl_clock_monitor.v", "parameter PRESENT_CHANGES = 64", "parameter PRESENT_CHANGES = 32"),
    ("slow_time",        "ctrl/ctrl_timebase.v", "parameter CYCLES_PER_US = 50", "parameter CYCLES_PER_US = 45", "ctrl_tb"),
    ("mdio_driven",      "ctrl/ctrl_mdio.v",     "mdio_out      <= 1'b1;\n            mdio_oe       <= 1'b0;", "mdio_out      <= 1'b1;\n            mdio_oe       <= 1'b1;"),
    ("phy_reset_short",  "ctrl/ctrl_mdio.v",     "end else if (hold == PHY_RESET_CYCLES - 1) begin", "end else if (hold == PHY_RESET_CYCLES / 2) begin", "ctrl_tb"),
    ("no_polled_link",   "eth/eth_top.v",        ".link_up          (tx_link_up & tx_mdio_link_up),", ".link_up          (tx_link_up),"),
    ("sample_early",     "ctrl/ctrl_mdio.v",     "if (sample_edge && active && !frame_write", "if (divider == 5'd2 && active && !frame_write", "ctrl_tb"),
    ("poll_register",    "ctrl/ctrl_mdio.v",     "phy_address, STATUS_REGISTER, 18'h3FFFF", "phy_address, 5'd2, 18'h3FFFF", "ctrl_tb"),
    ("turnaround_driven","ctrl/ctrl_mdio.v",     "mdio_oe   <= frame_write || (bit_index + 1'b1 < TURNAROUND);", "mdio_oe   <= 1'b1;", "ctrl_tb"),
    ("refusal_lost",     "ctrl/ctrl_mdio.v",     "                    refused <= 1'b1;\n", "", "ctrl_tb"),
    ("link_bit",         "ctrl/ctrl_mdio.v",     "link_up <= shift_in[2];", "link_up <= shift_in[3];", "ctrl_tb"),
    ("interval_long",    "ctrl/ctrl_mdio.v",     "if (elapsed_ms + 1'b1 >= poll_interval) begin", "if (elapsed_ms >= poll_interval) begin", "ctrl_tb"),
    ("interval_zero",    "ctrl/ctrl_regfile.v",  "(reg_wdata[23:16] == 8'd0) ? 8'd1", "(reg_wdata[23:16] == 8'd0) ? 8'd0", "ctrl_tb"),
    ("crc_byte_order",   "ctrl/ctrl_flash.v",    "received_crc <= {rx_byte, received_crc[31:8]};", "received_crc <= {received_crc[23:0], rx_byte};", "ctrl_tb"),
    ("erased_ignored",   "ctrl/ctrl_flash.v",    "if (erased) begin", "if (1'b0) begin", "ctrl_tb"),
    ("commit_early",     "ctrl/ctrl_top.v",      ".first_commit (first_done),", ".first_commit (regs_rst),", "ctrl_tb"),
    ("no_request_hold",  "ctrl/ctrl_top.v",      "assign request_ready = request_in_ready & ~flash_busy;", "assign request_ready = request_in_ready;", "ctrl_tb"),
    ("no_output_hold",   "ctrl/ctrl_top.v",      "end else if (!flash_busy) begin\n            host_mac", "end else begin\n            host_mac", "ctrl_tb"),
    ("arm_phantom",      "ctrl/ctrl_top.v",      "arm_reference <= capture_word[21];", "arm_reference <= 1'b0;", "ctrl_tb"),
    ("armed_from_sram",  "ctrl/ctrl_top.v",      "{sram_status_sync[31:9], armed_sync, sram_status_sync[7:0]}", "sram_status_sync", "ctrl_tb"),
    ("command_five",     "ctrl/ctrl_top.v",      "(reg_wdata[2:0] <= 3'd4)", "(reg_wdata[2:0] <= 3'd5)", "ctrl_tb"),
    ("xroot_dropped",    "ctrl/ctrl_commit.v",   "committed <= {work[139:124],", "committed <= {16'd0,", "ctrl_tb"),
]


def run(mutant):
    name, path, original, planted = mutant[:4]
    testbench = mutant[4] if len(mutant) > 4 else "eth_ctrl_tb"
    base = os.path.join(WORK, name)
    shutil.rmtree(base, ignore_errors=True)
    for unit in ("eth", "ctrl"):
        shutil.copytree(os.path.join(ROOT, "rtl", unit), os.path.join(base, unit))
    target = os.path.join(base, path)
    text = open(target).read()
    if text.count(original) != 1:
        return name, None, "original text found %d times" % text.count(original)
    open(target, "w").write(text.replace(original, planted))
    sources = [os.path.join(base, unit, f) for unit in ("eth", "ctrl")
               for f in sorted(os.listdir(os.path.join(base, unit))) if f.endswith(".v")]
    # ctrl_tb takes only the CRC of the eth folder
    if testbench == "ctrl_tb":
        sources = [f for f in sources
                   if os.path.basename(os.path.dirname(f)) == "ctrl" or f.endswith("eth_crc32.v")]
    cdc = [os.path.join(ROOT, "rtl", "cdc", f) for f in sorted(os.listdir(os.path.join(ROOT, "rtl", "cdc")))
           if f.endswith(".v")]
    binary = os.path.join(base, "sim")
    benches = [os.path.join(ROOT, "tb", "unit", f) for f in TESTBENCHES[testbench]]
    subprocess.run(["iverilog", "-g2005", "-o", binary, "-I", os.path.join(ROOT, "tb", "unit"),
                    "-I", os.path.join(ROOT, "rtl", "include")] + benches +
                   [os.path.join(ROOT, "sim", "ecp5", "iddrx1f.v"),
                    os.path.join(ROOT, "sim", "ecp5", "oddrx1f.v")] + sources + cdc,
                   check=True, capture_output=True)
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1200)
    fails = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return name, result.returncode, fails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    selected = [m for m in MUTANTS if args.only is None or m[0] in args.only]

    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, code, fails in pool.map(run, selected):
            if code is None:
                print("ERROR  %-18s %s" % (name, fails))
                continue
            ok = code != 0 and len(fails) > 0
            caught += ok
            print("%-6s %-18s exit %d, %d failing checks" % ("CAUGHT" if ok else "MISSED", name, code, len(fails)))
            for line in sorted(set(line.split(": ", 1)[-1] for line in fails))[:6]:
                print("         " + line)
    print("%d passed, %d failed" % (caught, len(selected) - caught))
    sys.exit(0 if caught == len(selected) else 1)


if __name__ == "__main__":
    main()
