#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# capture_mutants.py : planted faults that capture_tb must catch
# ---------------------------------------------------------------------------
import collections
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.join(ROOT, "build", "capture", "mutants")
UNITS = ["rtl/core/capture_core.v", "rtl/sram/capture_unit.v", "rtl/sram/capture_sram.v",
         "rtl/sram/capture_fifo.v", "rtl/sram/capture_bus.v", "rtl/sram/capture_pins.v",
         "rtl/sram/capture_readout.v", "rtl/sram/capture_replay.v", "rtl/eth/eth_readout.v",
         "rtl/eth/eth_mac_tx.v", "rtl/eth/eth_crc32.v"]
LIBRARY = ["rtl/cdc/cdc_fifo.v", "rtl/cdc/cdc_gray.v", "rtl/cdc/cdc_handshake.v",
           "rtl/cdc/cdc_reset_sync.v", "rtl/cdc/cdc_sync.v", "rtl/cdc/stream_stage.v",
           "rtl/core/search_float.v",
           "sim/ecp5/oddrx1f.v", "sim/ecp5/io_buffers.v",
           "tb/unit/capture_tb.v", "tb/unit/capture_tb_sram.v"]

# name, file, original text, planted text; a tuple of each plants several edits
MUTANTS = [
    ("write_data_early", "rtl/sram/capture_pins.v", "dq_out_q <= data_stage1;", "dq_out_q <= data_stage0;"),
    ("oe_inverted",      "rtl/sram/capture_pins.v", "oe_n_q   <= write_pipe[1];", "oe_n_q   <= ~write_pipe[1];"),
    ("read_early",       "rtl/sram/capture_pins.v", "read_valid <= read_pipe[READ_EDGE+2];",
                                                    "read_valid <= read_pipe[READ_EDGE+1];"),
    ("one_free_slot",    "rtl/sram/capture_sram.v", "record_enable && two_free &&", "record_enable && any_free &&"),
    ("bin_offset",       "rtl/sram/capture_sram.v", "{8'd0, a_tag} + {8'd0, a_index[7:0]} + 16'd1;",
                                                    "{8'd0, a_tag} + {8'd0, a_index[7:0]};"),
    ("dropped_bit",      "rtl/sram/capture_sram.v", "{b_payload[11:8], ~processed, processed, hit_header}",
                                                    "{b_payload[11:8], processed, processed, hit_header}"),
    ("flush_keeps",      "rtl/sram/capture_sram.v", "flush_bits   = flush_now ? recording_vector : 32'd0;",
                                                    "flush_bits   = 32'd0;"),
    ("release_in_use",   "rtl/sram/capture_sram.v", "check_in_use ? RESULT_BUSY", "1'b0 ? RESULT_BUSY"),
    ("replay_dropped",   "rtl/sram/capture_sram.v", "!check_processed ? RESULT_RANGE", "1'b0 ? RESULT_RANGE"),
    ("range_inclusive",  "rtl/sram/capture_sram.v", "command_end > 17'd32768", "command_end > 17'd32769"),
    ("no_table_stall",   "rtl/sram/capture_sram.v", "command_check | table_stale | (needs_control",
                                                    "command_check | (needs_control"),
    ("mixed_recorded",   "rtl/sram/capture_sram.v", "!pending_lost && !open_mixed;", "!pending_lost;"),
    ("writes_yield",     "rtl/sram/capture_bus.v",  "wire read_slot = ~write_valid & ~(READ_EDGE == 2 && write_soon);",
                                                    "wire read_slot = 1'b1;"),
    ("read_then_write",  "rtl/sram/capture_bus.v",  "wire read_slot = ~write_valid & ~(READ_EDGE == 2 && write_soon);",
                                                    "wire read_slot = ~write_valid;"),
    ("frame_no_room",    "rtl/sram/capture_readout.v", "outstanding == 4'd0 && room && fifo_ready",
                                                       "outstanding == 4'd0 && fifo_ready"),
    ("last_flag",        "rtl/sram/capture_readout.v", "(remaining <= 16'd256)", "(remaining < 16'd256)"),
    ("hdr1_stream",      "rtl/sram/capture_replay.v", "3'd0, arrive_stream, 8'd0}", "3'd0, arrive_repetition[0], arrive_stream[3:0], 8'd0}"),
    ("go_any_number",    "rtl/sram/capture_replay.v", "go && go_number == number", "go"),
    ("float_rounding",   "rtl/core/capture_core.v", "wide_bits = b[4:0] + 5'd1;", "wide_bits = b[4:0];"),
    ("no_sram_answers",  "rtl/core/capture_core.v", "answering     <= 1'b1;", "answering     <= 1'b0;"),
    ("status_in_flush",  "rtl/core/capture_core.v", "wire       take_status = is_status && reply_ready && !discard;",
                                                    "wire       take_status = is_status && reply_ready;"),
    ("no_reserve",       "rtl/core/capture_core.v", "queue_turn <= fifo_free > QUEUE_RESERVE;",
                                                    "queue_turn <= fifo_free > 10'd0;"),
    ("late_hold",        "rtl/core/capture_core.v", "cap_hold   <= fifo_free < HOLD;", "cap_hold   <= fifo_free < 10'd16;"),
    ("queue_first",      "rtl/core/capture_core.v",
     ("!own_go && cap_valid && !(store_open && !pending_room);",
      "!own_flush && !own_go && !cap_valid &&"),
     ("!own_go && cap_valid && !(store_open && !pending_room) && !(queue_out_valid && queue_turn);",
      "!own_flush && !own_go &&")),
    ("profiles_kept",    "rtl/core/capture_core.v",
     "float_drop  = float_valid && (!profile_room || !queue_ready || (dropping && dropping_tag == float_tag));",
     "float_drop  = 1'b0;"),
    ("drop_resumes",     "rtl/core/capture_core.v",
     "float_drop  = float_valid && (!profile_room || !queue_ready || (dropping && dropping_tag == float_tag));",
     "float_drop  = float_valid && (!profile_room || !queue_ready);"),
    ("profile_reserve",  "rtl/core/capture_core.v", "PROFILE_RESERVE = 10'd288;", "PROFILE_RESERVE = 10'd160;"),
    ("report_overwritten", "rtl/core/capture_core.v",
     "msg_push    = !float_push && held_valid && queue_ready;", "msg_push    = held_valid && queue_ready;"),
    ("stage_drops_word", "rtl/core/capture_core.v", ".out_ready (msg_push),", ".out_ready (1'b1),"),
    ("stage_bypassed",   "rtl/core/capture_core.v",
     (".in_ready  (msg_ready),", ".out_valid (held_valid),",
      "msg_push    = !float_push && held_valid && queue_ready;", "(float_push ? float_word : held_data)"),
     (".in_ready  (),", ".out_valid (),",
      "msg_push    = !float_push && msg_valid && queue_ready;\n    assign msg_ready = msg_push;\n"
      "    assign held_valid = msg_valid;", "(float_push ? float_word : msg_data)")),
    ("stage_waits_early", "rtl/core/capture_core.v",
     "msg_push    = !float_push && held_valid && queue_ready;",
     "msg_push    = !float_push && !shift_valid && held_valid && queue_ready;"),
    ("reset_takes_nothing", "rtl/core/capture_core.v",
     "take_drop  = sram_reset_seen && cap_valid && !(store_open && !pending_room);", "take_drop  = 1'b0;"),
    ("reset_keeps_queue", "rtl/core/capture_core.v",
     "drop_queue = sram_reset_seen && queue_out_valid;", "drop_queue = 1'b0;"),
    ("drop_after_reset", "rtl/core/capture_core.v",
     "take_drop  = sram_reset_seen && cap_valid", "take_drop  = (sram_reset_seen || sram_reset_last) && cap_valid"),
    ("room_after_ready", "rtl/core/capture_core.v",
     "store_room <= fifo_free > STORE_RESERVE;", "store_room <= fifo_free > STORE_RESERVE && fifo_ready;"),
    ("profiles_fill_queue", "rtl/core/capture_core.v", "profile_room <= queue_free > PROFILE_RESERVE;",
                                                       "profile_room <= 1'b1;"),
    ("queue_reserve_300", "rtl/core/capture_core.v", "QUEUE_RESERVE = 10'd128;", "QUEUE_RESERVE = 10'd300;"),
    ("no_fill_lost",     "rtl/core/capture_core.v", "lost_valid <= profile_lost | fill_lost | store_lost_owed;",
                                                    "lost_valid <= profile_lost | store_lost_owed;"),
    ("no_lost_owed",     "rtl/core/capture_core.v", "lost_valid <= profile_lost | fill_lost | store_lost_owed;",
                                                    "lost_valid <= profile_lost | fill_lost;"),
    ("count_field",      "rtl/eth/eth_readout.v", "words      <= head[14:6] + 9'd1;", "words      <= head[14:6];"),
    ("start_early",      "rtl/eth/eth_readout.v", "count_seen >= need", "count_seen != 10'd0"),
    ("mac_no_readout",   "rtl/eth/eth_mac_tx.v", "end else if (readout_valid && mac_valid) begin", "end else if (1'b0) begin"),
    ("mac_fcs",          "rtl/eth/eth_crc32.v", "32'hEDB88320", "32'hEDB88321"),
]


def run(mutant):
    name, path, original, planted = mutant
    base = os.path.join(WORK, name)
    shutil.rmtree(base, ignore_errors=True)
    os.makedirs(base)
    sources = []
    for unit in UNITS:
        text = open(os.path.join(ROOT, unit)).read()
        if unit == path:
            pairs = zip(original, planted) if isinstance(original, tuple) else [(original, planted)]
            for before, after in pairs:
                if text.count(before) != 1:
                    return name, ["original text found %d times" % text.count(before)], [], False
                text = text.replace(before, after)
        copy = os.path.join(base, os.path.basename(unit))
        open(copy, "w").write(text)
        sources.append(copy)
    binary = os.path.join(base, "sim")
    build = subprocess.run(["iverilog", "-g2012", "-I", os.path.join(ROOT, "rtl", "include"), "-o", binary]
                           + sources + [os.path.join(ROOT, f) for f in LIBRARY],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return name, build.stderr.splitlines()[:3], [], False
    try:
        output = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800).stdout
    except subprocess.TimeoutExpired:
        return name, None, ["time-out"], False
    open(os.path.join(base, "log"), "w").write(output)
    fails = [re.sub(r"^FAIL  (.*?)  \(t=\d+\)$", r"\1", line) for line in output.splitlines()
             if line.startswith("FAIL")]
    finished = bool(re.search(r"^\d+ passed, \d+ failed$", output, re.M)) and "capture_tb: time-out" not in output
    if not finished:
        fails.append("time-out or no result line")
    return name, None, fails, finished


# A mutant is caught by a check that fails on it but passes on the RTL as
# it stands, so the checks that already fail there are taken from a run
# without a mutant.
def main():
    chosen = [m for m in MUTANTS if len(sys.argv) < 2 or m[0] in sys.argv[1:]]
    _, error, known, finished = run(("unmutated", None, "", ""))
    if error or not finished:
        sys.exit("capture_mutants: the run without a mutant did not finish: %s" % (error or known))
    print("unmutated %d failing checks" % len(known))
    for line in sorted(set(known)):
        print("         " + line)

    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("JOBS", "3"))) as pool:
        for name, error, fails, finished in pool.map(run, chosen):
            if error:
                print("ERROR  %-18s %s" % (name, error))
                continue
            new = collections.Counter(fails) - collections.Counter(known)
            caught += bool(new)
            print("%-6s %-18s %d failing checks beyond the unmutated run" %
                  ("CAUGHT" if new else "MISSED", name, sum(new.values())))
            for line in sorted(new)[:4]:
                print("         " + line)
    print("%d passed, %d failed" % (caught, len(chosen) - caught))
    sys.exit(0 if caught == len(chosen) else 1)


if __name__ == "__main__":
    main()
