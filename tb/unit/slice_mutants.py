#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slice_mutants.py : broken slice and dispatcher copies the benches must fail
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OUT = os.path.join("build", "mutants")
VECTORS = os.path.join(OUT, "vectors")

LANE = ["rtl/core/corr_lane.v", "rtl/core/zc_gen.v"]
SLICE = ["rtl/core/engine_slice.v", "rtl/core/profile_acc.v"] + LANE
BFM = ["tb/unit/idft_engine_bfm.v", "rtl/idft/idft_mult.v"]
DISPATCH = ["rtl/core/dispatcher.v", "rtl/core/reducer.v"]


def real_engine():
    return sorted(os.path.join("rtl", "idft", name) for name in os.listdir(os.path.join(ROOT, "rtl", "idft"))
                  if name.endswith(".v"))


# ---------------------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------------------
# name, bench, engine, plusargs, edits as (file, old, new), messages that the
# failing log must hold
MUTANTS = [
    ("ready_before_products", "slice", "bfm", [],
     [("rtl/core/corr_lane.v", "assign done = !busy && (pending == 5'd0);", "assign done = !busy;")],
     ["ready differs from the product count"]),
    ("first_product_late", "slice", "bfm", [],
     [("rtl/core/corr_lane.v", "wire       fetch    = busy && !pending[4] && !job_start;",
       "reg held_off = 1'b0;\n    always @(posedge clk) held_off <= job_start;\n"
       "    wire       fetch    = busy && !pending[4] && !job_start && !held_off;")],
     ["first product not offered in cycle 9"]),
    ("lane_no_fall_through", "slice", "bfm", [],
     [("rtl/core/corr_lane.v", "wire        load_out    = (!queue_empty || arriving) &&",
       "wire        load_out    = !queue_empty &&")],
     ["first product not offered in cycle 9"]),
    ("lane_extra_job", "slice", "bfm", [],
     [("rtl/core/corr_lane.v", "if (jobs_left == 5'd1)", "if (jobs_left == 5'd0)")],
     ["engine sample while no root expects one"]),
    ("done_at_last_sample", "slice", "real", ["+real_engine"],
     [("rtl/core/profile_acc.v", "            if (write_valid && write_end)\n                bank_done[write_bank] <= 1'b1;",
       "            if (root_end)\n                bank_done[current_bank] <= 1'b1;")],
     ["done differs from the samples written", "write into a bank that is done"]),
    ("done_cycle_late", "slice", "bfm", [],
     [("rtl/core/profile_acc.v", "    reg  [1:0] bank_done;",
       "    reg  [1:0] bank_done;\n    reg        late_end  = 1'b0;\n    reg        late_bank = 1'b0;"),
      ("rtl/core/profile_acc.v", "            if (write_valid && write_end)\n                bank_done[write_bank] <= 1'b1;",
       "            late_end  <= write_valid && write_end;\n            late_bank <= write_bank;\n"
       "            if (late_end)\n                bank_done[late_bank] <= 1'b1;")],
     ["done late or early after the last sample"]),
    ("zero_jobs_sets_done", "slice", "bfm", [],
     [("rtl/core/profile_acc.v", "            if (new_root)\n                bank_done[bank] <= 1'b0;",
       "            if (new_root)\n                bank_done[bank] <= 1'b0;\n"
       "            if (start && job_count == 5'd0)\n                bank_done <= 2'b11;")],
     ["done differs from the samples written"]),
    ("done_low_in_reset", "slice", "bfm", [],
     [("rtl/core/profile_acc.v", "bank_done <= 2'b11;", "bank_done <= 2'b01;")],
     ["ready or done low during reset"]),
    ("no_overlap", "slice", "real", ["+real_engine"],
     [("rtl/core/engine_slice.v", ".done         (ready),", ".done         (lane_ready),"),
      ("rtl/core/engine_slice.v", "    wire        product_valid;",
       "    wire        lane_ready;\n    assign ready = lane_ready && (&done);\n    wire        product_valid;")],
     ["ready differs from the product count"]),
    ("lane_start_late", "slice", "real", ["+real_engine"],
     [("rtl/core/corr_lane.v", "wire       fetch    = busy && !pending[4] && !job_start;",
       "reg [8:0] hold_off = 9'd0;\n    always @(posedge clk) hold_off <= job_start ? 9'd400 : hold_off - (hold_off != 9'd0);\n"
       "    wire       fetch    = busy && !pending[4] && !job_start && hold_off == 9'd0;")],
     ["first product not offered in cycle 9", "job output starts not 208 cycles apart"]),
    ("bank_of_newest_root", "slice", "bfm", [],
     [("rtl/core/profile_acc.v", "take_bank  <= current_bank;", "take_bank  <= next_valid ? next_bank : current_bank;")],
     ["write into another bank or address than its sample's", "partial profile differs from the model"]),
    ("reversed_odd_jobs", "slice", "bfm", [],
     [("tb/unit/idft_engine_bfm.v", "    integer emit;", "    integer emit;\n    integer jobs_out = 0;\n    integer place;"),
      ("tb/unit/idft_engine_bfm.v",
       "                out_index <= digit_reverse(emit);\n"
       "                out_re    <= ring_re[ring_head * NFFT + emit];\n"
       "                out_im    <= ring_im[ring_head * NFFT + emit];",
       "                place = (jobs_out % 2) ? NFFT - 1 - emit : emit;\n"
       "                out_index <= digit_reverse(place);\n"
       "                out_re    <= ring_re[ring_head * NFFT + place];\n"
       "                out_im    <= ring_im[ring_head * NFFT + place];"),
      ("tb/unit/idft_engine_bfm.v", "                    emit       = 0;\n",
       "                    emit       = 0;\n                    jobs_out   = jobs_out + 1;\n")],
     ["address written twice within 192 cycles"]),
    ("old_value_read_early", "slice", "bfm", [],
     [("rtl/core/profile_acc.v", "bank0_addr = bank_done[0] ? rd_addr : operand_index;",
       "bank0_addr = bank_done[0] ? rd_addr : take_index;")],
     ["partial profile differs from the model"]),
    ("pipeline_not_reset", "slice", "bfm", [],
     [("rtl/core/profile_acc.v", "    reg        operand_valid;", "    reg        operand_valid = 1'b0;"),
      ("rtl/core/profile_acc.v", "    reg        square_valid;", "    reg        square_valid = 1'b0;"),
      ("rtl/core/profile_acc.v", "    reg        sum_valid;", "    reg        sum_valid = 1'b0;"),
      ("rtl/core/profile_acc.v", "    reg        write_valid;", "    reg        write_valid = 1'b0;"),
      ("rtl/core/profile_acc.v",
       "        if (rst) begin\n            operand_valid <= 1'b0;\n            square_valid  <= 1'b0;\n"
       "            sum_valid     <= 1'b0;\n            write_valid   <= 1'b0;\n        end else begin", "        begin")],
     ["bank write during a reset or after it before the next start"]),
    ("double_writes", "slice", "bfm", [],
     [("rtl/core/profile_acc.v", "            write_valid   <= sum_valid;", "            write_valid   <= sum_valid | square_valid;")],
     ["bank write without an engine sample"]),
    ("engine_period_192", "slice", "bfm", ["+real_engine", "+bfm_job_cycles=139", "+bfm_latency=3"], [],
     ["job output starts not 208 cycles apart", "done of a root started on an idle slice not at 208 J + 574",
      "next root's first sample under 208 cycles after the last job"]),

    ("start_on_raw_ready", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "wire        start_now  = (state == WAIT) & all_ready &",
       "wire        start_now  = (state == WAIT) & (&slice_ready) &")],
     ["start not in the second cycle after the last condition"]),
    ("offer_eleven_cycles", "dispatch", "slices", [],
     [("rtl/core/dispatcher.v", "wire        start_now  = (state == WAIT) & all_ready &",
       "wire        start_now  = (state == WAIT) & (&slice_ready) &")],
     ["first product of the next root late or early"]),
    ("start_ignores_ready", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "wire        start_now  = (state == WAIT) & all_ready &",
       "wire        start_now  = (state == WAIT) &")],
     ["start while a slice is not ready or its bank not done"]),
    ("bank_freed_at_reduction", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "                bank_state[reduce_bank] <= READING;",
       "                bank_state[reduce_bank] <= FREE;")],
     ["start in a bank that is not free", "reducer reads a bank that is not done"]),
    ("start_ignores_bank", "dispatch", "slices", [],
     [("rtl/core/dispatcher.v", "(slice_wait == 3'd0) &\n                             (bank_state[bank_toggle] == FREE);",
       "(slice_wait == 3'd0);")],
     ["root 2 not started on the bank", "start in a bank that is not free"]),
    ("same_bank_twice", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "bank_toggle   <= ~bank_toggle;", "bank_toggle   <= bank_toggle;")],
     ["bank alternates on every root"]),
    ("reduce_order", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "reduce_bank            <= ~reduce_bank;", "reduce_bank            <= reduce_bank;")],
     ["roots reduced in start order, unit of the bank", "every root on slices and reducer"]),
    ("complete_on_stale_done", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "(bank_state[0] == RUNNING) & (bank_wait[0] == 3'd0) &",
       "(bank_state[0] == RUNNING) &")],
     ["reducer before the root is complete"]),
    ("reduce_on_raw_unit", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "& ~reducing & ~searching[reduce_bank];",
       "& ~reducing & ~ps_busy[reduce_bank] & (ps_wait[reduce_bank] == 2'd0);")],
     ["reducer start not 2 cycles after idle or 3 after done"]),
    ("release_one_cycle", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "wire        drained    = (state == DRAIN) & all_ready &",
       "wire        drained    = (state == DRAIN) & (&slice_ready) &")],
     ["release not two cycles after every slice is ready"]),
    ("guard_not_lengthened", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "localparam [2:0] SEEN_GUARD = GUARD + 3'd1;", "localparam [2:0] SEEN_GUARD = {1'b0, GUARD};")],
     ["start while a slice is not ready or its bank not done"]),
    ("vectors_low_part_only", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "offered_vectors = {2'd0, offered_low} + {offered_high, 2'd0};",
       "offered_vectors = {2'd0, offered_low};")],
     ["jobs per slice"]),
    ("release_wrong_buffer", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "occ_release_buffer <= current_buffer;", "occ_release_buffer <= ~current_buffer;")],
     ["releases in take order"]),
    ("take_two_after_release", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "wire        take_now   = (state == IDLE) & offered &",
       "wire        take_now   = (state == IDLE) & ~occ_release & offered &")],
     ["take not in the cycle after the last condition"]),
    ("change_sixteen_cycles", "dispatch", "slices", [],
     [("rtl/core/dispatcher.v", "wire        take_now   = (state == IDLE) & offered &",
       "wire        take_now   = (state == IDLE) & ~occ_release & offered &")],
     ["first product of the next root late or early"]),
    ("take_with_both_slots", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "(state == IDLE) & offered & ~(&slot_used);", "(state == IDLE) & offered;")],
     ["occasion taken while both slots are held"]),
    ("zero_root_slot_held", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "    reg  [1:0]        searching;", "    reg  [1:0]        searching;\n    reg  [1:0]        zero_hold = 2'b00;"),
      ("rtl/core/dispatcher.v", "                        if (current_roots == 4'd0) begin\n",
       "                        if (current_roots == 4'd0) begin\n                            zero_hold[current_slot] <= 1'b1;\n"),
      ("rtl/core/dispatcher.v", "    assign slot_used[0] = ((state != IDLE) & ~current_slot) |",
       "    assign slot_used[0] = zero_hold[0] | ((state != IDLE) & ~current_slot) |"),
      ("rtl/core/dispatcher.v", "    assign slot_used[1] = ((state != IDLE) &  current_slot) |",
       "    assign slot_used[1] = zero_hold[1] | ((state != IDLE) &  current_slot) |")],
     ["every occasion taken and released"]),
    ("zero_roots_started", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "                        if (current_roots == 4'd0) begin", "                        if (1'b0) begin")],
     ["start of an occasion with 0 roots"]),
    ("tag_of_current_occasion", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "red_tag     <= bank_tag[reduce_bank];", "red_tag     <= current_tag;")],
     ["tag of the root's own occasion"]),
    ("begin_time_wrong", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "begin_time   <= offered_time;", "begin_time   <= offered_seq;")],
     ["begin carries copy and time"]),
    ("take_without_occasion", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "wire        take_now   = (state == IDLE) & offered & ~(&slot_used);",
       "wire        take_now   = (state == IDLE) & ~(&slot_used);")],
     ["take only of the occasion offered"]),
    ("release_repeated", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "                        occ_release <= 1'b1;\n                        state       <= IDLE;\n"
       "                    end\n            endcase", "                        occ_release <= 1'b1;\n                    end\n            endcase")],
     ["release after take"]),
    ("slice_zero_left_out", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "slice_start   <= {E{1'b1}};", "slice_start   <= {{(E-1){1'b1}}, 1'b0};")],
     ["every slice started together"]),
    ("search_on_slice_start", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "            ps_start  <= 2'b00;", "            ps_start  <= {1'b0, |slice_start};")],
     ["search starts with the reducer"]),
    ("replay_flag_lost", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "begin_replay <= offered_replay;", "begin_replay <= 1'b0;")],
     ["begin carries tag, number and replay flag"]),
    ("slice_copy_differs", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "assign slice_buffer  = {E{start_buffer}};",
       "assign slice_buffer  = {~start_buffer, {(E-1){start_buffer}}};")],
     ["slice copies of bank, buffer and inverse differ"]),
    ("slot_copy_while_held", "dispatch", "stubs", [],
     [("rtl/core/dispatcher.v", "        if (!slot_used[1])\n            slot_cfg[1] <= offered_cfg;",
       "        slot_cfg[1] <= offered_cfg;")],
     ["search gets the occasion copy"]),
]


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def mutate(folder, edits):
    for path, old, new in edits:
        target = os.path.join(folder, path)
        text = open(target).read()
        if text.count(old) != 1:
            return "%s: text to replace found %d times" % (path, text.count(old))
        open(target, "w").write(text.replace(old, new))
    return None


def run(mutant):
    name, bench, engine, plusargs, edits, messages = mutant
    folder = os.path.join(OUT, name)
    shutil.rmtree(folder, ignore_errors=True)
    sources = DISPATCH + SLICE if bench == "dispatch" else SLICE
    sources = sources + (real_engine() if engine == "real" else BFM)
    for path in sources:
        os.makedirs(os.path.dirname(os.path.join(folder, path)), exist_ok=True)
        shutil.copy(path, os.path.join(folder, path))
    problem = mutate(folder, edits)
    if problem:
        return name, False, problem

    binary = os.path.join(folder, "sim.vvp")
    if bench == "slice":
        options = ["-P", 'slice_tb.VECTORS="%s"' % VECTORS]
        bench_file = "tb/unit/slice_tb.v"
    else:
        options = ["-P", "dispatch_tb.E=7", "-P", "dispatch_tb.REAL=%d" % (engine == "slices")]
        bench_file = "tb/unit/dispatch_tb.v"
    build = subprocess.run(["iverilog", "-g2005", "-Irtl/include", "-Itb/unit", "-o", binary] + options +
                           [bench_file] + [os.path.join(folder, path) for path in sources],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return name, False, "build failed: " + build.stderr.strip().splitlines()[0]
    try:
        sim = subprocess.run(["vvp", "-n", binary] + plusargs, capture_output=True, text=True, timeout=3600)
        log = sim.stdout + sim.stderr
        code = sim.returncode
    except subprocess.TimeoutExpired:
        return name, False, "time-out"
    open(os.path.join(folder, "sim.log"), "w").write(log)
    tally = re.findall(r"^(\d+) passed, (\d+) failed$", log, re.M)
    if not tally:
        return name, False, "no tally line, exit %d (log %s/sim.log)" % (code, folder)
    missing = [message for message in messages if message not in log]
    if int(tally[-1][1]) == 0 or code == 0:
        return name, False, "bench passed the broken copy"
    if missing:
        return name, False, "failed without: " + "; ".join(missing)
    return name, True, "%s failed checks: %s" % (tally[-1][1], "; ".join(messages))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="mutants to run, all when none is given")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    args = parser.parse_args()
    os.chdir(ROOT)

    chosen = [m for m in MUTANTS if not args.names or m[0] in args.names]
    if args.names and len(chosen) != len(args.names):
        sys.exit("unknown mutant among %s" % " ".join(args.names))
    subprocess.run([sys.executable, "tb/unit/slice_vectors.py", "--out", VECTORS], check=True,
                   stdout=subprocess.DEVNULL)

    caught = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, ok, text in pool.map(run, chosen):
            caught += ok
            print("%-8s %-26s %s" % ("caught" if ok else "MISSED", name, text), flush=True)
    print("%d of %d mutants caught" % (caught, len(chosen)))
    return 0 if caught == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
