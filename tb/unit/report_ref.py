#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# report_ref.py : report_builder scenarios and their expected bytes and messages
# ---------------------------------------------------------------------------
import argparse
import os
import random
import sys
from types import SimpleNamespace

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import capture, ethernet, fixed  # noqa: E402

CFG_WIDTH = 204
MSG_REPORT_WORD = 3
MSG_DECIDE = 4
POWER_LIMIT = 1 << 47
K_DEFAULT = fixed.CROSS_ROOT_DEFAULT


# ---------------------------------------------------------------------------
# Expected report of one occasion or drop
# ---------------------------------------------------------------------------
def kept_entries(occasion):
    """Entries after the cross-root rule, in index order, capped at 128."""
    kept = fixed.cross_root_rule(occasion["entries"], occasion["ratio"])
    entries = sorted((entry for root in kept for entry in root), key=lambda entry: entry["index"])
    return entries[:fixed.MAX_ENTRIES]


def payload_of(report, flags):
    if report["kind"] == "detection":
        config = SimpleNamespace(format_code=report["format"], scs=report["scs"],
                                 streams=report["streams"], repetitions=report["repetitions"])
        return ethernet.detection_payload(report["seq"], config, report["thresholds"],
                                          report["sent"], flags=flags)
    return ethernet.drop_payload(report["seq"], report["reason"], report["format"], report["scs"],
                                 report["streams"], report["repetitions"], flags=flags)


def deadline(report):
    return ethernet.deadline(report["time"], report["scs"])


def room_needed(report):
    """Queue words a detection report needs at its choice: its Report words, the Decide
    and 4 for the counts that arrive a cycle late."""
    return 12 + 2 * len(report.get("sent", [])) + 1 + 4


def expected(reports, wait_status):
    """Record bytes, capture messages and the trigger state after each report."""
    stream, messages, armed_after = [], [], []
    armed = False
    for report in reports:
        settings = report["settings"]
        armed = armed or settings["arm"]
        recorded = wait_status and report["open"] and report["recorded"]
        match = capture.trigger_fires(settings["mode"], settings["arg"], report["kind"],
                                      report["seq"], report.get("sent", []))
        fires = settings["enable"] and (settings["continuous"] or armed) and match
        words = report["kind"] == "detection" and report["room"] >= room_needed(report)
        keep = recorded and fires and not report["lost"] and (report["kind"] == "drop" or words)
        if keep and not settings["continuous"]:
            armed = False
        armed_after.append(armed)
        flags = (capture.FLAG_CAPTURED if keep else 0) | (capture.FLAG_REPLAYED
                                                         if report["replay"] else 0)
        payload = payload_of(report, flags)
        stream.append(ethernet.tx_record(payload, deadline(report)))
        tag = report["tag"]
        if recorded and words:
            for index, word in enumerate(capture.report_words(payload)):
                messages.append(MSG_REPORT_WORD << 52 | tag << 44 | index << 32 | word)
        if recorded:
            reason = report.get("reason", 0)
            decide = (reason & 0xF) << 8 | int(report["kind"] == "detection") << 1 | int(keep)
            messages.append(MSG_DECIDE << 52 | tag << 44 | decide)
    return stream, messages, armed_after


# ---------------------------------------------------------------------------
# Records as the peak search units deliver them
# ---------------------------------------------------------------------------
def entry_record(entry):
    first = (entry["index"] & 0x3F) | (0x80 if entry.get("second") else 0)
    return (entry["power"] << 64 | first << 56 | entry["delay"] << 48 | entry["ta"] << 32
            | fixed.float_field(entry["power"]))


def unit_records(occasion):
    records = []
    for root in range(occasion["roots"]):
        records += [(0, entry_record(entry)) for entry in occasion["entries"][root]]
        records.append((1, fixed.float_field(occasion["thresholds"][root])))
    return records


# ---------------------------------------------------------------------------
# Entries
# ---------------------------------------------------------------------------
def random_power(rng):
    return rng.choice([rng.randrange(1 << 24), rng.randrange(1 << 41), rng.randrange(POWER_LIMIT),
                       POWER_LIMIT - 1, 0])


def new_entry(rng, index, power, second=False):
    return {"index": index, "delay": rng.randrange(192), "ta": rng.randrange(1 << 10),
            "power": power, "second": second}


def random_entries(rng, roots, style):
    """Entries per root with non-decreasing preamble indices."""
    per_root = [[] for _ in range(roots)]
    if style == "cap":
        # two peaks in each of 64 windows
        share = 64 // max(1, roots)
        index = 0
        for root in range(roots):
            for _ in range(share if root < roots - 1 else 64 - index):
                for second in (False, True):
                    per_root[root].append(new_entry(rng, index, random_power(rng), second))
                index += 1
        return per_root
    budget = 64 if style == "full" else rng.choice([0, 1, 3, 8, 20, 64])
    index = 0
    share = max(1, 64 // max(1, roots))
    for root in range(roots):
        count = share if style == "full" else rng.randrange(0, min(budget, share) + 1)
        for _ in range(count):
            if index >= 64:
                break
            per_root[root].append(new_entry(rng, index, random_power(rng)))
            index += 1
    return per_root


def ceil_ratio(ratio, power):
    """Smallest power that stays against a maximum of power, ceil(K power / 2^16)."""
    return -(-ratio * power // 65536)


def ghost_entries(rng, roots, ratio):
    """A strong user on one root and ghosts or weaker users on the others, with powers
    on the boundaries of the rule."""
    per_root = [[] for _ in range(roots)]
    strong_root = rng.randrange(roots)
    strong = rng.randrange(1 << 30, 1 << 41)
    limit = ceil_ratio(ratio, strong)
    others = [root for root in range(roots) if root != strong_root]
    shape = rng.choice(["ghosts", "equal", "second", "random"]) if others else "random"
    for root in range(roots):
        for _ in range(rng.randrange(1, 6)):
            if root == strong_root:
                power = rng.choice([rng.randrange(1, strong), limit, max(0, limit - 1)])
            elif shape == "ghosts":
                power = rng.choice([max(0, limit - 1), rng.randrange(1, max(2, limit))])
            else:
                power = rng.choice([limit, max(0, limit - 1), limit + 1, rng.randrange(1, strong),
                                    rng.randrange(1, max(2, limit))])
            per_root[root].append(new_entry(rng, 0, power))
    per_root[strong_root][0]["power"] = strong

    if shape == "ghosts":
        # a weaker user on the strong root, below K times the strongest ghost
        ghost = max(entry["power"] for root in others for entry in per_root[root])
        per_root[strong_root].append(new_entry(rng, 0, rng.choice(
            [max(0, ceil_ratio(ratio, ghost) - 1), rng.randrange(1, max(2, ceil_ratio(ratio, ghost)))])))
    elif shape == "equal":
        per_root[rng.choice(others)][-1]["power"] = strong
    elif shape == "second":
        # the second root just stays or just does not, and the strong root has
        # entries on the limit that the second root sets
        other = rng.choice(others)
        for root in others:
            for entry in per_root[root]:
                entry["power"] = min(entry["power"], max(0, limit - 2))
        second = rng.choice([limit, max(0, limit - 1)])
        per_root[other][0]["power"] = second
        for power in (ceil_ratio(ratio, second), max(0, ceil_ratio(ratio, second) - 1)):
            per_root[strong_root].append(new_entry(rng, 0, power))

    # indices rise in arrival order, as the search units deliver them
    index = 0
    for entries in per_root:
        for entry in entries:
            entry["index"] = index
            index += 1
    return per_root


# ---------------------------------------------------------------------------
# Scenarios
# ---------------------------------------------------------------------------
STYLES = {
    # occasions, drop share, entries, K choice, capture
    "legacy":  (600, 0.35, "mixed", "zero", False),
    "mixed":   (500, 0.35, "mixed", "any", True),
    "drops":   (300, 0.8, "mixed", "any", True),
    "full":    (40, 0.2, "full", "any", False),
    "edges":   (300, 0.3, "edges", "any", True),
    "xroot":   (300, 0.1, "ghost", "rule", False),
    "cap":     (30, 0.1, "cap", "cap", True),
    "capture": (400, 0.4, "mixed", "any", True),
}


def pick_ratio(rng, choice):
    if choice == "zero":
        return 0
    if choice == "cap":
        return rng.choice([0, 0, K_DEFAULT, rng.randrange(1 << 16)])
    if choice == "rule":
        return rng.choice([K_DEFAULT, K_DEFAULT, 0x1357, 0xFFFF, 0x0001, 0])
    return rng.choice([0, K_DEFAULT, rng.randrange(1 << 16), 0xFFFF])


def random_header(rng):
    return {"seq": rng.randrange(1 << 16), "format": rng.randrange(9), "scs": rng.randrange(2),
            "streams": rng.randrange(1, 17), "repetitions": rng.choice([1, 2, 4, 6, 12]),
            "time": rng.choice([rng.randrange(1 << 16), 65535 - rng.randrange(1200)])}


def random_occasion(rng, entries_style, ratio_choice, capturing):
    edges = entries_style == "edges"
    roots_field = rng.choice([1, 2, 3, 4, 5, 6, 7, 8, 8, 8] + ([0, 9, 15] if edges else []))
    if entries_style == "ghost":
        roots_field = rng.choice([2, 3, 5, 8, 8])
    roots = min(roots_field, 8)
    occasion = random_header(rng)
    occasion.update({
        "kind": "detection", "roots_field": roots_field, "roots": roots,
        "ratio": pick_ratio(rng, ratio_choice),
        "thresholds": [rng.choice([rng.randrange(1 << 48), (1 << 48) - 1, 0]) for _ in range(roots)],
        "replay": capturing and rng.random() < 0.1,
    })
    if entries_style == "ghost":
        occasion["entries"] = ghost_entries(rng, roots, occasion["ratio"] or K_DEFAULT)
    else:
        occasion["entries"] = random_entries(rng, roots, "mixed" if edges else entries_style)
    occasion["open"] = not occasion["replay"]
    occasion["sent"] = kept_entries(occasion)
    return occasion


def random_drop(rng, capturing):
    drop = random_header(rng)
    drop.update({"kind": "drop", "reason": rng.randrange(1, 8),
                 "replay": capturing and rng.random() < 0.1})
    drop["open"] = drop["reason"] not in (ethernet.DROP_OVERRUN, ethernet.DROP_REPLAY) \
        and not drop["replay"]
    return drop


def random_settings(rng, report, capturing):
    if not capturing:
        return {"mode": 0, "enable": False, "continuous": False, "arg": 0, "arm": False}
    mode = rng.choice([0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 5, 6, 7])
    arg = rng.randrange(1 << 16)
    if mode == 2 and report.get("sent") and rng.random() < 0.6:
        arg = (arg & 0xFFC0) | rng.choice(report["sent"])["index"]
    if mode == 4 and rng.random() < 0.6:
        arg = report["seq"]
    return {"mode": mode, "enable": rng.random() < 0.85, "continuous": rng.random() < 0.3,
            "arg": arg, "arm": rng.random() < 0.35}


def capture_losses(rng, reports, capturing):
    """Lost tags and the queue room at each choice, drawn apart from the scenario so that
    a seed gives the same reports as before. The first report is never lost, because its
    loss could only be signalled before the reset ends."""
    for number, report in enumerate(reports):
        report["lost"] = capturing and number > 0 and rng.random() < 0.25
        report["room"] = 512
        if capturing and report["kind"] == "detection":
            need = room_needed(report)
            report["room"] = rng.choice([512, 512, need, need - 1, rng.randrange(need),
                                         rng.randrange(need, 513)])


def scenario(rng, style, seed):
    occasions, drop_share, entries_style, ratio_choice, capturing = STYLES[style]
    reports = []
    for tag in range(occasions):
        if rng.random() < drop_share:
            report = random_drop(rng, capturing)
        else:
            report = random_occasion(rng, entries_style, ratio_choice, capturing)
        report["tag"] = tag & 0xFF
        report["recorded"] = capturing and rng.random() < 0.6
        report["settings"] = random_settings(rng, report, capturing)
        reports.append(report)
    capture_losses(random.Random(seed + 7919), reports, capturing)
    return reports


# ---------------------------------------------------------------------------
# Vector file
# ---------------------------------------------------------------------------
def cfg_value(rng, occasion):
    value = rng.getrandbits(CFG_WIDTH)
    fields = ((0, 5, occasion["streams"]), (5, 4, occasion["repetitions"]),
              (9, 4, occasion["format"]), (13, 1, occasion["scs"]), (24, 4, occasion["roots_field"]),
              (188, 16, occasion["ratio"]))
    for low, width, field in fields:
        value &= ~(((1 << width) - 1) << low)
        value |= field << low
    return value


def hdr_value(drop):
    return (drop["format"] << 10) | (drop["scs"] << 9) | (drop["streams"] << 4) | drop["repetitions"]


def write(path, rng, reports, wait_status):
    processed = [r for r in reports if r["kind"] == "detection"]
    drops = [r for r in reports if r["kind"] == "drop"]
    units = ([], [])
    root_number = 0
    for ordinal, occasion in enumerate(processed):
        records = unit_records(occasion)
        position = 0
        for root in range(occasion["roots"]):
            while True:
                last, data = records[position]
                units[root_number % 2].append((ordinal, last, data))
                position += 1
                if last:
                    break
            root_number += 1
    records, messages, armed_after = expected(reports, wait_status)
    stream = [value for record in records for value in record]
    with open(path, "w") as handle:
        handle.write("%d %d %d %d %d %d %d\n" % (len(processed), len(drops), len(units[0]),
                                                 len(units[1]), len(stream), len(reports),
                                                 len(messages)))
        for occasion in processed:
            handle.write("%d %d %051x %d %d\n" % (occasion["tag"], occasion["seq"],
                                                  cfg_value(rng, occasion), occasion["time"],
                                                  int(occasion["replay"])))
        for drop in drops:
            handle.write("%d %d %d %d %d %d\n" % (drop["tag"], drop["seq"], drop["reason"],
                                                  drop["time"], hdr_value(drop), int(drop["replay"])))
        for unit in units:
            for ordinal, last, data in unit:
                handle.write("%d %d %028x\n" % (ordinal, last, data))
        for report, armed in zip(reports, armed_after):
            settings = report["settings"]
            handle.write("%d %d %d %d %d %d %d %d %d %d %d\n" % (
                int(report["kind"] == "drop"), int(report["open"] and wait_status),
                int(report["recorded"]), settings["mode"], int(settings["enable"]),
                int(settings["continuous"]), settings["arg"], int(settings["arm"]), int(armed),
                int(report["lost"]), report["room"]))
        for value in stream:
            handle.write("%03x\n" % value)
        for message in messages:
            handle.write("%014x\n" % message)
    return processed, drops, records, messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--style", choices=sorted(STYLES), default="mixed")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-status", action="store_true",
                        help="the builder waits for no Status and records nothing")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    reports = scenario(rng, args.style, args.seed)
    processed, drops, records, messages = write(args.out, rng, reports, not args.no_status)
    entries = sum(len(root) for occasion in processed for root in occasion["entries"])
    sent = sum(len(occasion["sent"]) for occasion in processed)
    lost = sum(report["lost"] for report in reports)
    short = sum(report["kind"] == "detection" and report["room"] < room_needed(report)
                for report in reports)
    print("report_ref: %s, %d detection reports, %d drop reports, %d entries, %d removed, "
          "%d bytes, %d messages, %d lost, %d short of queue room"
          % (args.style, len(processed), len(drops), entries, entries - sent,
             sum(len(r) for r in records), len(messages), lost, short))


if __name__ == "__main__":
    main()
