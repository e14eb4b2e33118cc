#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : top-level testbench cases from the model
# ---------------------------------------------------------------------------
import argparse
import dataclasses
import filecmp
import json
import os
import shutil
import sys
import tempfile

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import capture, ethernet, fixed, link, vectorized        # noqa: E402
from prach_model.detector import DEFAULT_ROOTS, Config, detect_occasion    # noqa: E402
from prach_model.generator import User, make_occasion                      # noqa: E402
from prach_model.occasion import Commit, Frame, LinkLoss, expected_reports  # noqa: E402

# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------
# Every case is a folder under tests/cases/top/ holding:
#
#   case.json          segments, frame timing, expected reports and counters
#   seg<k>_lane<l>.hex the 10-bit character stream of lane l in segment k, in
#                      the run-length format of link.write_codes (one line per
#                      run, count in bits 25:10, first code group in bits 9:0,
#                      bit a of the group in bit 0, alternating idles folded)
#   requests.hex       one register request frame per segment, then one per
#                      commit inside a segment
#   replies.hex        the reply expected for each request
#   reports.hex        the report frames expected, in order
#   profiles.hex       summed profiles of every detection report, report by
#                      report, root by root, n = 0 to 191, 48 bits a line
#
# A frame line holds the whole frame as sent on the wire, preamble and SFD
# first and the FCS last, two hex digits a byte.
#
# In case.json, every segment gives its lane files, its length in characters,
# the configuration, the register writes of its request (the commit last),
# one record per frame: [lane, first character, last character, occasion
# number, repetition, stream, CRC good], and the commits made while it plays.
# Such a commit gives its request, its configuration and writes, and the last
# character of the frames before it, which must have ended when the request
# is sent. Every report gives its kind, occasion
# number, drop reason, tag and the model time it is built at, and a detection
# report adds the thresholds, the entries and the transmitted preambles. The
# counters are those of the store at the end of the case: late frames
# (CNT_LATE_FRAMES), bad frames (CNT_CRC_ERRORS), overruns (CNT_OVERRUNS),
# header drops and duplicate vectors.
#
# The testbench plays the segments in order. Before segment k it sends request
# k (the configuration writes and the commit), waits for its reply and for
# STATUS bit 14 to clear, and holds idles on every lane until all lanes report
# aligned. Every lane stream starts at negative running disparity, so the idles
# before it end on K28.5 sent at positive disparity. A segment marked
# link_clock_stop_after stops the forwarded link clock for stop_us once its
# streams end. Times in case.json are in microseconds from the first character
# of the segment at 48 characters per microsecond. Reports and replies are each
# checked in their own order, because a reply can pass a report or not.
CHARS_PER_US = 48
LEAD_CHARS = 64
FRAME_GAP = 12
MIN_FRAME_GAP = 8
SEGMENT_GAP_US = 20000.0

# The merge of the eight lanes can reorder frame ends by up to about 8 us, so
# frame ends that the rules tell apart are kept at least 10 us apart. A
# segment that never fills the link FIFO may set a smaller margin, because
# its frame ends keep their order when more than 61.5 ns apart.
ORDER_MARGIN_US = 10.0

# A commit inside a segment is requested one microsecond after the last
# frame before it ends, and the model takes the set at that time.
COMMIT_DELAY_US = 1.0

HOST_SOURCE = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x10])
CONTROL = 0x0008
FORMAT_OF_REPETITIONS = {1: 7, 2: 0, 4: 1, 6: 2, 12: 6}
CLOCKS = ((7, 125.0), (8, 100.0))


def case_config(streams, repetitions, roots, ncs=13, scs=1, mu_ul=None, c1=0x0200, c2=0x0400):
    return Config(streams=streams, repetitions=repetitions,
                  format_code=FORMAT_OF_REPETITIONS[repetitions], scs=scs,
                  mu_ul=scs if mu_ul is None else mu_ul, ncs=ncs, roots=tuple(roots), c1=c1, c2=c2)


def occasion(sequence, users=(), snr_db=None, signal_rms=2000.0, seed=1, gap=200, skews=None,
             bad=(), missing=(), extra=(), truths=False, kept=None, removed=(), config=None,
             frame_gap=FRAME_GAP):
    """One occasion of a segment; bad and missing hold (repetition, stream) pairs. kept and
    removed name preambles that the cross-root rule must keep or remove. A config other than
    the segment's is committed once the frames before the occasion have ended."""
    return {"sequence": sequence, "users": list(users), "snr_db": snr_db,
            "signal_rms": signal_rms, "seed": seed, "gap": gap, "skews": skews,
            "bad": set(bad), "missing": set(missing), "extra": list(extra), "truths": truths,
            "kept": kept, "removed": list(removed), "config": config, "frame_gap": frame_gap}


def segment(config, occasions, stop_us=None, order_margin_us=ORDER_MARGIN_US):
    return {"config": config, "occasions": occasions, "stop_us": stop_us,
            "order_margin_us": order_margin_us}


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
def sweep_users(config, rng, count=None):
    """One user in every window searched, each at a random delay inside its window."""
    users = []
    per_root = fixed.windows_per_root(config.ncs)
    span = (config.ncs - 2) if config.ncs else 100
    for ordinal in range(len(config.roots)):
        for v in range(fixed.windows_searched(config.ncs, ordinal)):
            delay = float(rng.random() * span / fixed.NZC)
            users.append(User(ordinal * per_root + v, delay))
    return users[:count] if count else users


def build_cases():
    rng = np.random.default_rng(7)
    cases = {}

    # short occasions with idle gaps, every slice busy
    config = case_config(8, 1, (1, 138), c2=0x0400)
    cases["short"] = {
        "description": "Three 8 x 1 occasions on two roots with idle gaps of "
                       "16, 400 and 2,000 characters, two users and AWGN at 0 dB per bin.",
        "segments": [segment(config, [
            occasion(100, [User(3, 0.02), User(14, 0.05, -3.0)], snr_db=0.0, seed=11, gap=16),
            occasion(101, [User(0, 0.0)], snr_db=0.0, seed=12, gap=400,
                     skews=[0, 9, 3, 17, 5, 1, 12, 7]),
            occasion(102, [], snr_db=0.0, seed=13, gap=2000),
        ])],
    }

    # every shift at NCS 13, then delay sweeps at other NCS
    segments = []
    for ncs, count in ((13, 2), (15, 3), (26, 3), (69, 2)):
        config = case_config(1, 1, (29,), ncs=ncs)
        occasions = []
        for k in range(count):
            users = sweep_users(config, rng)
            if ncs == 13 and k == 0:
                users = [User(user.index, 0.0) for user in users]
            occasions.append(occasion(200 + len(segments) * 10 + k, users, seed=20 + k, gap=40,
                                      truths=True))
        segments.append(segment(config, occasions))
    cases["shift_sweep"] = {
        "description": "One user in every window of one root, at zero delay and at random "
                       "delays, for NCS 13, 15, 26 and 69. Index and TA are checked against "
                       "the transmitted values.",
        "segments": segments,
    }

    # uplink spacing against PRACH spacing
    segments = []
    for scs, mu_ul in ((0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (1, 2)):
        config = case_config(1, 1, (71,), ncs=26, scs=scs, mu_ul=mu_ul)
        occasions = [occasion(300 + len(segments), sweep_users(config, rng), seed=30, gap=40,
                              truths=True)]
        segments.append(segment(config, occasions))
    cases["uplink_spacing"] = {
        "description": "Every allowed pair of PRACH spacing and uplink numerology, five users "
                       "at random delays each. TA is checked against the transmitted delay.",
        "segments": segments,
    }

    # NCS 0
    config = case_config(2, 1, (1, 138, 2, 137, 3, 136, 4, 135), ncs=0)
    users = [User(r, float(rng.random() * 0.9)) for r in range(8)]
    cases["ncs_zero"] = {
        "description": "NCS 0 with eight roots, one window each over the whole profile, one "
                       "user on every root at delays up to 0.9 of the symbol. The second "
                       "occasion leaves four roots empty, and the cross-root ripple of the "
                       "zero-padded transform gives entries on two of them.",
        "segments": [segment(config, [occasion(400, users, seed=40, signal_rms=1200.0,
                                               truths=True),
                                      occasion(401, users[::-2], seed=41, signal_rms=1200.0,
                                               gap=40)])],
    }

    # a 2 x 2 occasion after a larger one leaves slices without vectors
    large = case_config(8, 2, (1, 138), c2=0x02C0)
    small = case_config(2, 2, (1, 138), c2=0x0600)
    cases["idle_slices"] = {
        "description": "An 8 x 2 occasion followed by a 2 x 2 occasion, which leaves slices "
                       "4 to 6 without vectors and their partials stale.",
        "segments": [segment(large, [occasion(500, [User(5, 0.03)], snr_db=-3.0, seed=50)]),
                     segment(small, [occasion(501, [User(12, 0.01)], snr_db=3.0, seed=51),
                                     occasion(502, [], snr_db=3.0, seed=52, gap=40)])],
    }

    # bad CRC of the filling occasion and of another number
    config = case_config(4, 1, (1, 138), c2=0x0600)
    late_lane2 = [0, 0, 600, 0, 0, 0, 0, 0]
    early_lane0 = [0, 600, 600, 600, 600, 600, 600, 600]
    late_lane6 = [0] * 6 + [600, 0]
    cases["bad_crc"] = {
        "description": "A bad CRC on the last frame of occasion 600 drops it with reason 6, "
                       "and a good copy of that frame sent later is late. A bad frame "
                       "numbered 603 after 602 completes is discarded. The first frame of 603 "
                       "to end is bad, so a later frame opens 603, which is then dropped with "
                       "reason 2 by 604.",
        "segments": [segment(config, [
            occasion(600, [User(2, 0.01)], snr_db=0.0, seed=60, bad=[(0, 2)], skews=late_lane2,
                     extra=[{"lane": 2, "sequence": 600, "repetition": 0, "stream": 2,
                             "crc_ok": True}]),
            occasion(601, [User(2, 0.01)], snr_db=0.0, seed=61),
            occasion(602, [User(13, 0.04)], snr_db=0.0, seed=62, skews=late_lane6,
                     extra=[{"lane": 6, "sequence": 603, "repetition": 0, "stream": 0,
                             "crc_ok": False}]),
            occasion(603, [User(13, 0.04)], snr_db=0.0, seed=63, bad=[(0, 0)],
                     skews=early_lane0),
            occasion(604, [User(7, 0.0)], snr_db=0.0, seed=64),
        ])],
    }

    # link clock loss in the middle of an occasion
    config = case_config(4, 1, (1, 138), c2=0x0600)
    cases["link_loss"] = {
        "description": "Occasion 700 completes, 701 is cut after two frames by a link clock "
                       "stop and dropped with reason 3. The front end restarts at number 5, "
                       "which is accepted because the link was lost.",
        "segments": [segment(config, [occasion(700, [User(1, 0.02)], snr_db=0.0, seed=70),
                                      occasion(701, [User(1, 0.02)], snr_db=0.0, seed=71,
                                               missing=[(0, 2), (0, 3)])], stop_us=20.0),
                     segment(config, [occasion(5, [User(8, 0.03)], snr_db=0.0, seed=72),
                                      occasion(6, [], snr_db=0.0, seed=73)])],
    }

    # cross-root rule between two users on different roots
    config = case_config(8, 1, (1, 138, 2, 137), c2=0x03E0)
    cases["xroot_pair"] = {
        "description": "A user on root 1 and a weaker user on root 2 at 10 dB per bin. 6 dB "
                       "below the stronger, the weaker is above the cross-root rule and both "
                       "are reported. 15 dB below, it is removed, and it would be reported "
                       "with K = 0.",
        "segments": [segment(config, [
            occasion(1300, [User(3, 0.02), User(25, 0.04, -6.0)], snr_db=10.0, seed=31,
                     kept=[3, 25]),
            occasion(1301, [User(3, 0.02), User(25, 0.04, -15.0)], snr_db=10.0, seed=31, gap=400,
                     kept=[3], removed=[25]),
        ])],
    }

    # ghosts of a strong user do not remove a weaker user on its own root
    config = case_config(16, 12, DEFAULT_ROOTS, c2=0x0180)
    cases["xroot_ghosts"] = {
        "description": "Noise-free 16 x 12 occasion with register defaults. User 0 leaves 44 "
                       "ghost entries on the other roots, and user 5, 26 dB below it on the "
                       "same root, must stay, because a ghost never sets Pmax for the strong "
                       "user's root.",
        "segments": [segment(config, [
            occasion(1400, [User(0, 4.5 / 192), User(5, 3 / 139, -26.0)], signal_rms=3238.0,
                     seed=5, kept=[0, 5], removed=list(range(10, 64))),
        ])],
    }

    # link frames while the profiles of eight roots are written
    defaults = Config()
    first = case_config(6, 1, DEFAULT_ROOTS, c2=defaults.c2)
    second = case_config(8, 2, DEFAULT_ROOTS[:1], c2=defaults.c2)
    cases["link_under_profiles"] = {
        "description": "A 6 x 1 occasion on eight roots, then S = 8, R = 2 on one root "
                       "committed and an 8 x 2 occasion sent on every lane 13 us after the "
                       "first ends, while the first is processed.",
        "segments": [segment(first, [
            occasion(500, [User(3, 0.02), User(40, 0.05, -6.0)], snr_db=0.0, seed=81,
                     frame_gap=MIN_FRAME_GAP),
            occasion(501, [User(5, 0.03)], snr_db=0.0, seed=82, config=second,
                     gap=13 * CHARS_PER_US - MIN_FRAME_GAP, frame_gap=MIN_FRAME_GAP),
        ])],
    }

    # 16 x 4 occasions at the full link rate, each arriving while the one
    # before it is processed. 2102 waits buffer_wait idles after 2101, so
    # that 2103, sent 20 us after 2102, opens once 2101 has released its
    # store buffer with the model's margin. Any sooner and 2103 finds both
    # buffers held.
    config = case_config(16, 4, DEFAULT_ROOTS, c2=defaults.c2)
    buffer_wait = 6800
    cases["link_back_to_back"] = {
        "description": "Four 16 x 4 occasions on eight roots with 8 idles between frames. "
                       "2101 follows 2100 at once, 2102 follows as soon as the store buffers "
                       "allow and 2103 follows 2102 after 20 us.",
        "segments": [segment(config, [
            occasion(2100, [User(3, 0.02)], snr_db=-6.0, seed=83, frame_gap=MIN_FRAME_GAP),
            occasion(2101, [User(17, 0.01)], snr_db=-6.0, seed=84, gap=0,
                     frame_gap=MIN_FRAME_GAP),
            occasion(2102, [User(44, 0.04)], snr_db=-6.0, seed=85, gap=buffer_wait,
                     frame_gap=MIN_FRAME_GAP),
            occasion(2103, [User(60, 0.03)], snr_db=-6.0, seed=86, gap=20 * CHARS_PER_US,
                     frame_gap=MIN_FRAME_GAP),
        ])],
    }
    return cases


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------
def place_segment(seg):
    """Lane encoders, frame records, commits inside the segment and model events of one
    segment (times from its start)."""
    config = seg["config"]
    encoders = [link.LaneEncoder() for _ in range(link.LANES)]
    for encoder in encoders:
        encoder.idle(LEAD_CHARS)
    records, events, bins_of, commits = [], [], {}, []

    for occ in seg["occasions"]:
        if occ["config"] is not None and occ["config"] != config:
            config = occ["config"]
            if not records:
                raise SystemExit("a commit inside a segment needs frames before it")
            after = max(record[2] for record in records)
            commits.append({"after": after, "config": config})
            events.append(Commit((after + 1) / CHARS_PER_US + COMMIT_DELAY_US, config))
        bins, truths = make_occasion(config, occ["users"], occ["snr_db"], occ["signal_rms"],
                                     seed=occ["seed"])
        bins_of[occ["sequence"]] = (bins, truths, occ)
        start = max(len(encoder.codes) for encoder in encoders) + occ["gap"]
        skews = occ["skews"] or [0] * link.LANES

        # frames per lane in send order
        per_lane = [[] for _ in range(link.LANES)]
        for p in range(config.repetitions):
            for s in range(config.streams):
                if (p, s) in occ["missing"]:
                    continue
                per_lane[s % link.LANES].append(
                    {"sequence": occ["sequence"], "repetition": p, "stream": s,
                     "crc_ok": (p, s) not in occ["bad"], "bins": bins[p, s]})
        for item in occ["extra"]:
            extra = dict(item)
            extra["bins"] = bins[0, 0]
            per_lane[item["lane"]].append(extra)

        for lane, frames in enumerate(per_lane):
            encoder = encoders[lane]
            for item in frames:
                target = max(start + skews[lane], len(encoder.codes))
                encoder.idle(target - len(encoder.codes))
                header = link.header_bytes(item["sequence"], config.format_code, config.scs,
                                           config.streams, config.repetitions,
                                           item["repetition"], item["stream"])
                data = bytearray(link.frame_bytes(header, [(int(i), int(q)) for i, q in item["bins"]]))
                if not item["crc_ok"]:
                    data[100] ^= 0x10
                first = len(encoder.codes)
                encoder.frame(bytes(data))
                last = len(encoder.codes) - 1
                encoder.idle(occ["frame_gap"])
                records.append([lane, first, last, item["sequence"], item["repetition"],
                                item["stream"], bool(item["crc_ok"])])
                events.append(Frame(last / CHARS_PER_US, item["sequence"], config.format_code,
                                    config.scs, config.streams, config.repetitions,
                                    item["repetition"], item["stream"], item["crc_ok"], lane))

    # lanes end together
    length = max(len(encoder.codes) for encoder in encoders) + LEAD_CHARS
    for encoder in encoders:
        encoder.idle(length - len(encoder.codes))
    records.sort(key=lambda record: record[2])
    check_order([item for item in events if isinstance(item, Frame)],
                seg["order_margin_us"])
    return encoders, records, events, bins_of, length, commits


def check_order(events, margin_us=ORDER_MARGIN_US):
    """Frame ends of different occasions, or of good and bad frames, must not be close."""
    ordered = sorted(events, key=lambda item: item.time)
    for i, first in enumerate(ordered):
        for second in ordered[i + 1:]:
            if second.time - first.time >= margin_us:
                break
            if (first.sequence, first.crc_ok) != (second.sequence, second.crc_ok):
                raise SystemExit("frame ends at %.2f and %.2f us are too close to order"
                                 % (first.time, second.time))


def config_json(config):
    return vars(config) | {"roots": list(config.roots)}


def register_writes(config):
    return [[address, value] for address, value in config.registers()] + [[CONTROL, 1]]


def request_frames(config, sequence):
    operations = [(1, address, value) for address, value in config.registers()]
    operations.append((1, CONTROL, 1))
    request = ethernet.ethernet_frame(ethernet.request_payload(sequence, operations),
                                      destination=ethernet.BOARD_MAC, source=HOST_SOURCE)
    reply = ethernet.ethernet_frame(ethernet.reply_payload(sequence, operations))
    return operations, request, reply


# ---------------------------------------------------------------------------
# Expected results
# ---------------------------------------------------------------------------
def check_truths(name, sequence, config, result, truths):
    """The entries must be exactly the transmitted preambles with TA within one step."""
    found = {entry["index"]: entry for entry in result["entries"]}
    wanted = {t["index"]: t for t in truths}
    if set(found) != set(wanted):
        raise SystemExit("%s occasion %d: indices %s, transmitted %s"
                         % (name, sequence, sorted(found), sorted(wanted)))
    for index, t in wanted.items():
        if abs(found[index]["ta"] - t["ta"]) > 1.0:
            raise SystemExit("%s occasion %d preamble %d: TA %d, transmitted %.2f"
                             % (name, sequence, index, found[index]["ta"], t["ta"]))


def check_rule(name, sequence, bins, config, result, occ):
    """The cross-root rule must keep and remove the named preambles, and a removed one must
    be an entry without the rule."""
    found = {entry["index"] for entry in result["entries"]}
    _, _, unruled = vectorized.detect_occasions(bins[None], dataclasses.replace(config,
                                                                                 cross_root=0))
    before = {entry["index"] for entry in unruled[0]}
    removed = set(occ["removed"]) & before
    if not set(occ["kept"]) <= found or found & removed or len(removed) < min(1, len(occ["removed"])):
        raise SystemExit("%s occasion %d: entries %s, %s without the rule"
                         % (name, sequence, sorted(found), sorted(before)))


def write_frames(path, frames):
    with open(path, "w") as handle:
        for frame in frames:
            handle.write(frame.hex() + "\n")


def build_case(name, case, folder):
    os.makedirs(folder, exist_ok=True)
    events, segments_json, requests, replies, bins_of = [], [], [], [], {}
    inner = []
    offset = 0.0
    for k, seg in enumerate(case["segments"]):
        encoders, records, seg_events, seg_bins, length, commits = place_segment(seg)
        for lane, encoder in enumerate(encoders):
            link.write_codes(os.path.join(folder, "seg%d_lane%d.hex" % (k, lane)), encoder.codes)
        events.append(Commit(offset - 1.0, seg["config"]))
        for item in seg_events:
            item.time += offset
            events.append(item)
        end = offset + length / CHARS_PER_US
        if seg["stop_us"] is not None:
            events.append(LinkLoss(end + 1.0))
        bins_of.update({sequence: value + (k,) for sequence, value in seg_bins.items()})

        _, request, reply = request_frames(seg["config"], k + 1)
        requests.append(request)
        replies.append(reply)
        seg_commits = []
        for commit in commits:
            seg_commits.append({"request": len(case["segments"]) + len(inner),
                                "after": commit["after"], "config": config_json(commit["config"]),
                                "registers": register_writes(commit["config"])})
            inner.append(commit["config"])
        segments_json.append({
            "index": k,
            "lanes": ["seg%d_lane%d.hex" % (k, lane) for lane in range(link.LANES)],
            "characters": length,
            "config": config_json(seg["config"]),
            "registers": register_writes(seg["config"]),
            "link_clock_stop_after": seg["stop_us"] is not None,
            "stop_us": seg["stop_us"],
            "frames": records,
            "commits": seg_commits,
        })
        offset = end + SEGMENT_GAP_US

    # commits inside segments follow the segment requests
    for i, config in enumerate(inner):
        _, request, reply = request_frames(config, len(case["segments"]) + i + 1)
        requests.append(request)
        replies.append(reply)

    # the reports must not depend on the grade
    outcomes = []
    for engines, clock_mhz in CLOCKS:
        outcome = expected_reports(events, case["segments"][0]["config"], engines, clock_mhz)
        if outcome["warnings"]:
            raise SystemExit("%s: timing too close to call: %s" % (name, outcome["warnings"]))
        outcomes.append(outcome)
    keys = [[(r.kind, r.sequence, r.reason) for r in outcome["reports"]] for outcome in outcomes]
    if keys[0] != keys[1]:
        raise SystemExit("%s: reports differ between grades" % name)

    reports_json, frames, profile_lines = [], [], []
    for report in outcomes[0]["reports"]:
        copy = report.config
        item = {"kind": report.kind, "sequence": report.sequence, "reason": report.reason,
                "tag": report.tag, "time_us": round(report.time, 3)}
        if report.kind == "detection":
            bins, truths, occ, seg_index = bins_of[report.sequence]
            result = detect_occasion(bins, copy, engines=7)
            profiles, limits, entries = vectorized.detect_occasions(bins[None], copy)
            if (profiles[0] != np.array(result["profiles"])).any() or entries[0] != result["entries"]:
                raise SystemExit("%s: vectorized model differs from fixed.py" % name)
            if occ["truths"]:
                check_truths(name, report.sequence, copy, result, truths)
            if occ["kept"] is not None:
                check_rule(name, report.sequence, bins, copy, result, occ)
            payload = ethernet.detection_payload(report.sequence, copy, result["thresholds"],
                                                 result["entries"])
            item["segment"] = seg_index
            item["thresholds"] = result["thresholds"]
            item["entries"] = result["entries"]
            item["transmitted"] = [{"index": t["index"], "delay": round(t["delay"], 6),
                                    "sample": round(t["sample"], 3), "ta": round(t["ta"], 3)}
                                   for t in truths]
            for profile in result["profiles"]:
                profile_lines += ["%012x" % value for value in profile]
        else:
            payload = ethernet.drop_payload(report.sequence, report.reason, copy.format_code,
                                            copy.scs, copy.streams, copy.repetitions)
        frames.append(ethernet.ethernet_frame(payload))
        reports_json.append(item)

    write_frames(os.path.join(folder, "requests.hex"), requests)
    write_frames(os.path.join(folder, "replies.hex"), replies)
    write_frames(os.path.join(folder, "reports.hex"), frames)
    with open(os.path.join(folder, "profiles.hex"), "w") as handle:
        handle.write("".join(line + "\n" for line in profile_lines))
    description = {
        "name": name,
        "generator": "tools/gen_cases.py",
        "description": case["description"],
        "idle_codes": [link.COMMA_MINUS, link.COMMA_PLUS],
        "segments": segments_json,
        "reports": reports_json,
        "counters": outcomes[0]["counters"],
    }
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    return reports_json


# ---------------------------------------------------------------------------
# Flash parameter sectors
# ---------------------------------------------------------------------------
# tests/cases/flash/<name>.hex holds the sector at 0x3F0000 in $readmemh form,
# and every other byte of the flash reads erased.
FLASH_BOARD_MAC = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x07])
FLASH_CONFIG = case_config(4, 1, (1, 138), c2=0x0600)
FLASH_MDIO_CONTROL = 0x00030100
FLASH_CAPTURE = 0x00000002
FLASH_CAPTURE_ARG = 0x00000005


def flash_sectors():
    """Sectors by name: a good one, one with a bad CRC and one with a wrong signature."""
    fields = dict(board_mac=FLASH_BOARD_MAC, host_mac=HOST_SOURCE,
                  config_registers=[value for _, value in FLASH_CONFIG.registers()],
                  mdio_control=FLASH_MDIO_CONTROL, capture=FLASH_CAPTURE,
                  capture_argument=FLASH_CAPTURE_ARG)
    valid = capture.parameter_sector(**fields)
    bad_crc = bytearray(valid)
    bad_crc[85] ^= 0x40
    return {"valid": valid, "bad_crc": bytes(bad_crc),
            "signature": capture.parameter_sector(signature=0x5052504E, **fields)}


def write_flash(folder):
    os.makedirs(folder, exist_ok=True)
    for name, sector in flash_sectors().items():
        with open(os.path.join(folder, name + ".hex"), "w") as handle:
            handle.write(capture.flash_image(sector))


def check_flash(folder):
    """Regenerate the flash images into a scratch folder and compare them with folder."""
    scratch = tempfile.mkdtemp()
    write_flash(scratch)
    names = sorted(os.listdir(scratch))
    _, mismatch, errors = filecmp.cmpfiles(scratch, folder, names, shallow=False)
    shutil.rmtree(scratch)
    if mismatch or errors:
        print("%-16s differs from %s: %s" % ("flash", folder, mismatch + errors))
        return 1
    print("%-16s %s" % ("flash", ", ".join(names)))
    return 0


def main():
    parser = argparse.ArgumentParser(description="write the top-level testbench cases")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases", "top"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --output")
    parser.add_argument("--flash", default=os.path.join(ROOT, "tests", "cases", "flash"),
                        help="folder of the flash images, written or checked with the cases")
    parser.add_argument("cases", nargs="*", help="case names, all when none is given")
    args = parser.parse_args()

    cases = build_cases()
    names = args.cases or list(cases) + ["flash"]
    scratch = tempfile.mkdtemp() if args.check else None
    failed = 0
    for name in names:
        if name == "flash":
            if args.check:
                failed += check_flash(args.flash)
            else:
                write_flash(args.flash)
            continue
        if name not in cases:
            raise SystemExit("unknown case %s" % name)
        folder = os.path.join(scratch or args.output, name)
        shutil.rmtree(folder, ignore_errors=True)
        reports = build_case(name, cases[name], folder)
        summary = ", ".join("%s %d%s" % (r["kind"][:3], r["sequence"],
                                         " r%d" % r["reason"] if r["reason"] else "")
                            for r in reports)
        print("%-16s %s" % (name, summary))

        # committed files must match the regenerated ones exactly
        if args.check:
            committed = os.path.join(args.output, name)
            if not os.path.isdir(committed):
                print("%-16s missing from %s" % (name, args.output))
                failed += 1
                continue
            compare = filecmp.dircmp(folder, committed)
            names_same = not compare.left_only and not compare.right_only
            _, mismatch, errors = filecmp.cmpfiles(folder, committed, compare.common_files,
                                                   shallow=False)
            if not names_same or mismatch or errors:
                print("%-16s differs from %s: %s" % (name, committed,
                                                     compare.left_only + compare.right_only
                                                     + mismatch + errors))
                failed += 1
    if scratch:
        shutil.rmtree(scratch)
        print("%d passed, %d failed" % (len(names) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
