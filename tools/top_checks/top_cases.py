#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_cases.py : testbench case set for prach_top
# ---------------------------------------------------------------------------
import argparse
import dataclasses
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tools"))
sys.path.insert(0, HERE)

import gen_cases                                   # noqa: E402
import top_plan                                    # noqa: E402
import unit_cases                                  # noqa: E402
from top_plan import (CAPTURE_CMD, CNT_ALIGN_LOSSES, CNT_CODE_ERRORS, CNT_DISCARDED,  # noqa: E402
                      CNT_DROPS, CNT_OCCASIONS, CNT_OVERRUNS, CNT_REQUESTS, CFG_CAPTURE, CFG_CAPTURE_ARG,
                      CFG_FORMAT, CFG_SEARCH, CONTROL, HOST_MAC_HI, HOST_SOURCE, ID, READOUT_COUNT,
                      READOUT_OFFSET, SLOTS_KEPT, START_US, STATUS, VERSION, new_plan, read,
                      segment_us, write, write_case)
from prach_model import capture, ethernet, fixed    # noqa: E402
from prach_model.detector import DEFAULT_ROOTS, Config  # noqa: E402
from prach_model.generator import User              # noqa: E402

GENERATED = ("short", "shift_sweep", "uplink_spacing", "ncs_zero", "idle_slices", "bad_crc",
             "link_loss", "xroot_pair", "xroot_ghosts")
LINK_BUSY = ("link_under_profiles", "link_back_to_back")
DOMAINS = ("link", "core", "eth", "sram", "ctrl")


def generated(name, ppm=0, source=None):
    folder = os.path.join(ROOT, "tests", "cases", "top", source or name)
    plan = new_plan(name, folder)
    top_plan.play_case(plan, top_plan.load_case(folder), ppm)
    return plan


# ---------------------------------------------------------------------------
# Soft reset of one domain while an occasion is filling
# ---------------------------------------------------------------------------
# Occasion 801 sends lanes 0 to 3 first and lanes 4 to 7 some 40 us later.
# The reset request goes out while the frames of lanes 0 to 3 are on the
# link, and a register request follows in the first cycle after the reset.
SKEW = 2000
AFTER_RESET = {
    "link": [read(CNT_CODE_ERRORS, 0), read(CNT_ALIGN_LOSSES, 0), read(STATUS, 0x100, 0x1FF)],
    "core": [read(CNT_OCCASIONS, 0), read(CNT_DROPS, 0)],
    "eth":  [read(ID, 0x50524143), read(CNT_DISCARDED, 0)],
    "sram": [read(ID, 0x50524143), read(VERSION, 0x00010000)],
    "ctrl": [read(CFG_FORMAT, 0x00060C10), read(CFG_SEARCH, 0x2800080D),
             read(HOST_MAC_HI, 0x0000FFFF)],
}


def soft_reset(domain):
    name = "reset_" + domain
    config = gen_cases.case_config(8, 1, (1, 138), c2=0x0600)
    folder, case = write_case(name, "Soft reset of the %s domain while occasion 801 fills." % domain, [
        gen_cases.segment(config, [
            gen_cases.occasion(800, [User(2, 0.01)], snr_db=0.0, seed=80),
            gen_cases.occasion(801, [User(9, 0.03)], snr_db=0.0, seed=81, gap=3000,
                               skews=[0] * 4 + [SKEW] * 4)]),
        gen_cases.segment(config, [gen_cases.occasion(802, [User(4, 0.02)], snr_db=0.0, seed=82)]),
    ])
    plan = new_plan(name, folder)
    index = DOMAINS.index(domain)
    reports = case["report_frames"]
    per_root = 192 * len(config.roots)
    profiles = case["profile_values"]

    # A link reset cuts the frames of lanes 0 to 3 before their ends, and
    # the frames of lanes 4 to 7 arrive while the lanes retrain, so 801
    # never opens and gives no report. A core reset forgets the frames
    # taken so far, and the frames of lanes 4 to 7 then open 801 afresh,
    # so it times out.
    if domain == "link":
        plan.report(reports[0])
        plan.report(reports[2])
        plan.profiles = profiles[:per_root] + profiles[2 * per_root:]
    elif domain == "core":
        drop = ethernet.ethernet_frame(ethernet.drop_payload(801, 1, config.format_code, config.scs,
                                                             config.streams, config.repetitions))
        plan.report(reports[0])
        plan.report(drop)
        plan.report(reports[2])
        plan.profiles = profiles[:per_root] + profiles[2 * per_root:]
    else:
        for frame in reports:
            plan.report(frame)
        plan.profiles = list(profiles)

    plan.command("wait_us", START_US)
    top_plan.commit_segment(plan, case, 0)
    plan.command("wait_aligned", 1500)
    plan.command("segment", 0)
    first = min(f[1] for f in case["segments"][0]["frames"] if f[3] == 801 and f[0] == 0)
    plan.command("wait_chars", first + 20, 200)
    plan.access([write(CONTROL, 1 << (8 + index))], wait=False)
    plan.command("wait_soft_reset", index, 100)
    plan.access(AFTER_RESET[domain])
    plan.command("wait_segment", 200)
    plan.command("wait_reports", len(plan.reports) - 1, 1500)
    plan.command("wait_aligned", 1500)
    plan.command("segment", 1)
    plan.command("wait_segment", 200)
    plan.command("wait_reports", len(plan.reports), 1000)

    # counters since the last reset of their domain
    if domain == "core":
        top_plan.final_counters(plan, 1, 1, 0, 0, 0)
    elif domain == "link":
        top_plan.final_counters(plan, 2, 0, 0, 0, 0)
    else:
        top_plan.final_counters(plan, 3, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Register retry and malformed requests
# ---------------------------------------------------------------------------
def retry():
    name = "retry"
    config = gen_cases.case_config(4, 1, (1, 138), c2=0x0600)
    folder, case = write_case(name, "Register retry and malformed requests around one occasion.", [
        gen_cases.segment(config, [gen_cases.occasion(900, [User(6, 0.02)], snr_db=0.0, seed=90)])])
    plan = new_plan(name, folder)
    for frame in case["report_frames"]:
        plan.report(frame)
    plan.profiles = list(case["profile_values"])

    plan.command("wait_us", START_US)
    top_plan.commit_segment(plan, case, 0)

    # Two requests have executed, so the count reads 2 in the first and
    # stays at 2 in the repeated reply, which is not executed again.
    operations = [write(CFG_CAPTURE_ARG, 0x1234), read(CNT_REQUESTS, 2)]
    sequence = plan.access(operations)
    plan.access(operations, sequence=sequence)
    plan.access([read(CFG_CAPTURE_ARG, 0x1234), read(CNT_REQUESTS, 3)])

    # a bad count and an unknown opcode execute nothing
    plan.access([], status=1)
    plan.access([(2, CFG_CAPTURE_ARG, 0x5678, 0)], status=1)
    plan.access([read(CFG_CAPTURE_ARG, 0x1234), read(CNT_REQUESTS, 4)])

    plan.command("wait_aligned", 1500)
    plan.command("segment", 0)
    plan.command("wait_segment", 200)
    plan.command("wait_reports", 1, 1000)
    top_plan.final_counters(plan, 1, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Full-size occasions
# ---------------------------------------------------------------------------
# An occasion of 16 x 12 takes 291 us on the link and 410 us to process,
# so the second one starts a slot (24,000 characters) after the first, as
# the front end sends them. Back to back, the second report would start
# more than a slot after its last bin and the MAC would discard it.
OCCASION_GAP = 10000


def full_size():
    name = "full_size"
    config = gen_cases.case_config(16, 12, (1, 138, 2, 137, 3, 136, 4, 135), ncs=13)
    folder, case = write_case(name, "Two consecutive 16 x 12 occasions on eight roots at 30 kHz.", [
        gen_cases.segment(config, [
            gen_cases.occasion(1000, [User(3, 0.02), User(40, 0.05, -6.0)], snr_db=-10.0, seed=100),
            gen_cases.occasion(1001, [User(17, 0.01)], snr_db=-10.0, seed=101, gap=OCCASION_GAP)])])
    plan = new_plan(name, folder)
    plan.command("latency")
    top_plan.play_case(plan, case)
    return plan


# ---------------------------------------------------------------------------
# Worst-case latency
# ---------------------------------------------------------------------------
# NCS = 17 gives every root 8 windows, so the last root searches as many
# windows as a last root of eight can, and one user in each of the 64
# windows at C2 = 1.5 gives 64 entries. Occasions 1300 and 1301 carry the
# same bins one slot apart (24,000 or 48,000 characters), so 1300 gives the
# time from the last root's start to the report, against which the readout
# request of 1301 is timed. Occasion 1299 (16 x 1) is kept in slot 0 first,
# and a readout of 256 words, the largest frame the board sends, measures
# the time from a readout request to its frame.
LATENCY_GAPS = {"30khz": (1, 10000), "15khz": (0, 34000)}
LATENCY_ROOTS = (1, 138, 2, 137, 3, 136, 4, 135)
LATENCY_NCS = 17
LATENCY_DELAY = 9.0 / 139
READOUT_LEAD_NS = 300


def worst_latency(spacing):
    name = "latency_" + spacing
    scs, gap = LATENCY_GAPS[spacing]
    kept = gen_cases.case_config(16, 1, LATENCY_ROOTS, ncs=LATENCY_NCS, scs=scs, c2=0x0180)
    config = dataclasses.replace(kept, repetitions=12, format_code=gen_cases.FORMAT_OF_REPETITIONS[12])
    users = [User(v, LATENCY_DELAY) for v in range(64)]
    first = gen_cases.occasion(1299, [User(5, 0.02)], snr_db=0.0, seed=129)
    folder, case = write_case(name, "Two 16 x 12 occasions on eight roots at %s with 64 entries each, "
                              "a 256-word readout frame on the wire when the second report is ready."
                              % spacing.replace("khz", " kHz"), [
        gen_cases.segment(kept, [first]),
        gen_cases.segment(config, [
            gen_cases.occasion(1300, users, snr_db=10.0, seed=130, truths=True),
            gen_cases.occasion(1301, users, snr_db=10.0, seed=130, gap=gap, truths=True)])])
    for report in case["reports"][1:]:
        if sorted(entry["index"] for entry in report["entries"]) != list(range(64)):
            raise SystemExit("%s: occasion %d gives %d entries, not preambles 0 to 63"
                             % (name, report["sequence"], len(report["entries"])))

    plan = new_plan(name, folder)
    reports = case["report_frames"]
    plan.report(unit_cases.flagged(reports[0], capture.FLAG_CAPTURED))
    plan.report(reports[1])
    plan.report(reports[2])
    plan.profiles = list(case["profile_values"])
    plan.command("latency")

    # 1299 recorded and kept in slot 0, then recording off
    unit_cases.start(plan, case, capture.TRIGGER_ALWAYS | unit_cases.RECORD, arm=True)
    top_plan.play_segment(plan, case, 0, 1)
    plan.access([write(CFG_CAPTURE, 0), read(SLOTS_KEPT, 1)])
    top_plan.commit_segment(plan, case, 1)

    # readout of the first 256 words of slot 0, twice
    bins, result = unit_cases.occasion_result(kept, first)
    words = capture.READOUT_MAX_WORDS
    plan.access([write(READOUT_OFFSET, 0), write(READOUT_COUNT, words)])
    stored = capture.recorded_slot(1299, kept, bins, True, profiles=result["profiles"],
                                   payload=unit_cases.stored_payload(reports[0]))
    for _ in range(2):
        plan.readout(0, 0, *stored.expected(0, words))
    measured = len(plan.requests)
    unit_cases.command(plan, capture.CMD_READOUT, 0)
    plan.command("wait_readouts", 1, 200)

    # The request of the second readout waits for the start of the last
    # root of 1301 (root start 23, after 8 of 1299 and 8 of 1300).
    plan.command("wait_aligned", 1500)
    plan.command("segment", 1)
    plan.access([write(CAPTURE_CMD, capture.capture_command(capture.CMD_READOUT, 0))], wait=False)
    timed = plan.commands.pop()
    plan.command("request_before_report", timed.split()[1], 23, 15, 1, 0, measured, READOUT_LEAD_NS)
    plan.command("wait_replies", len(plan.replies), 1000)
    plan.command("wait_segment", segment_us(case, 1))
    plan.command("wait_reports", 3, 2 * top_plan.slot_us(case["segments"][1]["config"]) + 1000)
    plan.command("wait_readouts", 2, 200)
    top_plan.final_counters(plan, 3, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Link clock loss, then a front end that numbers from 0
# ---------------------------------------------------------------------------
# Number 0 is older than the last closed number 701 and is accepted only
# because the link was lost.
def restart_zero():
    name = "restart_zero"
    config = gen_cases.case_config(4, 1, (1, 138), c2=0x0600)
    folder, case = write_case(name, "Link clock stop in occasion 701, restart numbered from 0.", [
        gen_cases.segment(config, [
            gen_cases.occasion(700, [User(1, 0.02)], snr_db=0.0, seed=70),
            gen_cases.occasion(701, [User(1, 0.02)], snr_db=0.0, seed=71,
                               missing=[(0, 2), (0, 3)])], stop_us=20.0),
        gen_cases.segment(config, [gen_cases.occasion(0, [User(8, 0.03)], snr_db=0.0, seed=72),
                                   gen_cases.occasion(1, [], snr_db=0.0, seed=73)])])
    plan = new_plan(name, folder)
    top_plan.play_case(plan, case)
    return plan


# ---------------------------------------------------------------------------
# Reports discarded while the PHY reports the link down
# ---------------------------------------------------------------------------
def link_down():
    name = "link_down"
    config = gen_cases.case_config(4, 1, (1, 138), c2=0x0600)
    folder, case = write_case(name, "Occasion 1201 is reported while the Ethernet link is down.", [
        gen_cases.segment(config, [gen_cases.occasion(1200, [User(2, 0.01)], snr_db=0.0, seed=120)]),
        gen_cases.segment(config, [gen_cases.occasion(1201, [User(5, 0.02)], snr_db=0.0, seed=121)]),
        gen_cases.segment(config, [gen_cases.occasion(1202, [User(7, 0.03)], snr_db=0.0, seed=122)])])
    plan = new_plan(name, folder)
    plan.profiles = list(case["profile_values"])
    per_root = 192 * len(config.roots)

    # the report after the discarded one carries the discarded count 1
    reports = case["report_frames"]
    payload = bytearray(ethernet.parse_frame(reports[2])["payload"])
    payload[4:6] = (1).to_bytes(2, "big")
    plan.report(reports[0])
    plan.report(ethernet.ethernet_frame(bytes(payload)))

    plan.command("wait_us", START_US)
    top_plan.commit_segment(plan, case, 0)
    plan.command("wait_aligned", 1500)
    plan.command("segment", 0)
    plan.command("wait_segment", 200)
    plan.command("wait_reports", 1, 1000)
    plan.command("phy_link", 0)
    plan.command("wait_us", 5)
    plan.command("segment", 1)
    plan.command("wait_segment", 200)
    plan.command("wait_profiles", 2 * per_root, 1000)
    plan.command("wait_us", 50)
    plan.command("phy_link", 1)
    plan.command("wait_us", 5)
    plan.command("segment", 2)
    plan.command("wait_segment", 200)
    plan.command("wait_reports", 2, 1000)
    top_plan.final_counters(plan, 3, 0, 0, 0, 0, discarded=1)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Stalled lanes, inside and beyond the slot
# ---------------------------------------------------------------------------
# Lanes 4 to 7 of 1500 stall for 292 us, so 1500 still completes. Those of
# 1501 stall for 542 us, so 1501 times out and its last four frames are late.
def stall():
    name = "stall"
    config = gen_cases.case_config(8, 1, (1, 138), c2=0x0600)
    folder, case = write_case(name, "Lane stalls of 292 us and 542 us inside occasions.", [
        gen_cases.segment(config, [
            gen_cases.occasion(1500, [User(4, 0.01)], snr_db=0.0, seed=150,
                               skews=[0] * 4 + [14000] * 4),
            gen_cases.occasion(1501, [User(11, 0.02)], snr_db=0.0, seed=151,
                               skews=[0] * 4 + [26000] * 4),
            gen_cases.occasion(1502, [User(6, 0.03)], snr_db=0.0, seed=152)])])
    plan = new_plan(name, folder)
    top_plan.play_case(plan, case)
    return plan


# ---------------------------------------------------------------------------
# Header that disagrees with the committed configuration
# ---------------------------------------------------------------------------
# Occasion 1301 is sent as 2 x 1 while 4 x 1 is committed. Its first frame
# opens it and drops it with reason 4, and its second frame is late.
def header():
    name = "header"
    committed = gen_cases.case_config(4, 1, (1, 138), c2=0x0600)
    other = gen_cases.case_config(2, 1, (1, 138), c2=0x0600)
    folder, case = write_case(name, "Occasion 1301 sent as 2 x 1 while 4 x 1 is committed.", [
        gen_cases.segment(committed, [gen_cases.occasion(1300, [User(2, 0.01)], snr_db=0.0, seed=130)]),
        gen_cases.segment(other, [gen_cases.occasion(1301, [User(3, 0.01)], snr_db=0.0, seed=131)]),
        gen_cases.segment(committed, [gen_cases.occasion(1302, [User(5, 0.02)], snr_db=0.0, seed=132)])])
    plan = new_plan(name, folder)
    reports = case["report_frames"]
    per_root = 192 * len(committed.roots)
    plan.report(reports[0])
    plan.report(ethernet.ethernet_frame(ethernet.drop_payload(
        1301, 4, committed.format_code, committed.scs, committed.streams, committed.repetitions)))
    plan.report(reports[2])
    plan.profiles = case["profile_values"][:per_root] + case["profile_values"][2 * per_root:]

    plan.command("wait_us", START_US)
    top_plan.commit_segment(plan, case, 0)
    for k in range(3):
        plan.command("wait_aligned", 1500)
        plan.command("segment", k)
        plan.command("wait_segment", 200)
        plan.command("wait_reports", k + 1, 1000)
    top_plan.final_counters(plan, 2, 1, 1, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Overrun behind a full-size occasion
# ---------------------------------------------------------------------------
# A 1 x 1 configuration is committed while the 16 x 12 occasion 1600 fills,
# so 1600 keeps its own copy. Then 1601 completes and waits for a buffer
# while 1600 is processed for about 410 us, and 1602 and 1603 find both
# buffers held and are dropped at once with reason 5.
def overrun():
    name = "overrun"
    large = gen_cases.case_config(16, 12, (1, 138, 2, 137, 3, 136, 4, 135), ncs=13)
    small = gen_cases.case_config(1, 1, (1, 138, 2, 137, 3, 136, 4, 135), ncs=13)
    folder, case = write_case(name, "Commit during a full-size occasion, then two overruns.", [
        gen_cases.segment(large, [gen_cases.occasion(1600, [User(9, 0.02)], snr_db=-10.0, seed=160)]),
        gen_cases.segment(small, [gen_cases.occasion(1601 + k, [User(20 + k, 0.01)], snr_db=0.0,
                                                     seed=161 + k, gap=2000) for k in range(3)])])
    plan = new_plan(name, folder)
    reports = case["report_frames"]
    per_root = 192 * len(large.roots)
    plan.report(reports[0])
    plan.report(reports[1])
    for sequence in (1602, 1603):
        plan.report(ethernet.ethernet_frame(ethernet.drop_payload(
            sequence, 5, small.format_code, small.scs, small.streams, small.repetitions)))
    plan.profiles = case["profile_values"][:2 * per_root]

    plan.command("wait_us", START_US)
    top_plan.commit_segment(plan, case, 0)
    plan.command("wait_aligned", 1500)
    plan.command("segment", 0)
    first_end = min(f[2] for f in case["segments"][0]["frames"])
    plan.command("wait_chars", first_end + 200, 200)
    top_plan.commit_segment(plan, case, 1)
    plan.command("wait_segment", 400)
    plan.command("segment", 1)
    plan.command("wait_segment", 200)
    plan.command("wait_reports", 4, 2000)
    top_plan.final_counters(plan, 2, 2, 0, 0, 2)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Register map, address filter and MAC addresses
# ---------------------------------------------------------------------------
RESET_VALUES = [
    (ID, 0x50524143), (VERSION, 0x00010000), (CFG_FORMAT, 0x00060C10),
    (CFG_SEARCH, 0x2800080D), (0x0018, 0x00000200), (0x001C, 0x000001C0),
    (0x0020, 1), (0x0024, 138), (0x0028, 2), (0x002C, 137), (0x0030, 3), (0x0034, 136),
    (0x0038, 4), (0x003C, 135), (HOST_MAC_HI, 0x0000FFFF), (0x0044, 0xFFFFFFFF),
    (0x0048, 0x00000200), (0x004C, 0x00000001), (0x0050, 0), (CFG_CAPTURE_ARG, 0),
    (CNT_OCCASIONS, 0), (CNT_DROPS, 0), (0x0108, 0), (0x010C, 0), (CNT_DISCARDED, 0),
    (0x0114, 0), (CNT_CODE_ERRORS, 0), (CNT_ALIGN_LOSSES, 0), (0x0120, 0),
    (0x0058, 0), (0x0200, 0), (0xFFFC, 0),
]
NEW_HOST = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x99])
NEW_BOARD = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x02])


def registers():
    name = "registers"
    config = gen_cases.case_config(4, 1, (1, 138), c2=0x0600)
    folder, case = write_case(name, "Register map, address filter and new MAC addresses.", [
        gen_cases.segment(config, [gen_cases.occasion(1700, [User(2, 0.01)], snr_db=0.0, seed=170)])])
    plan = new_plan(name, folder)
    plan.profiles = list(case["profile_values"])
    plan.command("wait_us", START_US)

    # reset values, 16 operations a request
    for first in range(0, len(RESET_VALUES), 16):
        plan.access([read(a, v) for a, v in RESET_VALUES[first:first + 16]])

    # read-only and unused addresses ignore writes, and writes return the value
    plan.access([write(ID, 0x12345678), write(0x0058, 5), write(CNT_OCCASIONS, 7),
                 read(ID, 0x50524143), read(0x0058, 0), read(CNT_OCCASIONS, 0),
                 write(0x0050, 0x105), read(0x0050, 0x105), write(0x0050, 0), read(0x0050, 0),
                 write(0x0020, 0x1FF), read(0x0020, 0xFF)])

    # frames the MAC must drop: other EtherType, bad FCS, another address
    payload = ethernet.request_payload(0x0F00, [(0, ID, 0)])
    plan.dropped(ethernet.ethernet_frame(payload, destination=plan.board_mac, source=HOST_SOURCE,
                                         ethertype=0x0800))
    frame = bytearray(ethernet.ethernet_frame(payload, destination=plan.board_mac,
                                              source=HOST_SOURCE))
    frame[-1] ^= 0x01
    plan.dropped(bytes(frame))
    plan.dropped(ethernet.ethernet_frame(payload, destination=NEW_BOARD, source=HOST_SOURCE))

    # broadcast is accepted
    plan.access([read(ID, 0x50524143)], destination=bytes([0xFF] * 6))

    # New addresses. The reply to the request that changes them may use
    # either address, so its header is not compared.
    plan.access([write(HOST_MAC_HI, 0x0200), write(0x0044, 0x00000099),
                 write(0x0048, 0x0200), write(0x004C, 0x00000002)], wait=False)
    reply, mask = plan.replies[-1]
    plan.replies[-1] = (reply, bytes(8) + bytes(12) + mask[20:-4] + bytes(4))
    plan.command("wait_replies", len(plan.replies), 200)
    plan.host_mac, plan.board_mac = NEW_HOST, NEW_BOARD
    plan.dropped(ethernet.ethernet_frame(payload, destination=ethernet.BOARD_MAC,
                                         source=HOST_SOURCE))
    plan.access([read(HOST_MAC_HI, 0x0200), read(0x0044, 0x99), read(0x0048, 0x0200),
                 read(0x004C, 2)])

    # configuration and one occasion reported to the new host address
    operations = [write(a, v) for a, v in config.registers()] + [write(CONTROL, 1)]
    plan.access(operations)
    plan.command("wait_us", 5)
    plan.access([read(STATUS, *top_plan.STATUS_SETTLED)])
    report = ethernet.parse_frame(case["report_frames"][0])["payload"]
    plan.report(ethernet.ethernet_frame(report, destination=NEW_HOST, source=NEW_BOARD))
    plan.command("wait_aligned", 1500)
    plan.command("segment", 0)
    plan.command("wait_segment", 200)
    plan.command("wait_reports", 1, 1000)
    top_plan.final_counters(plan, 1, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Commit written while one is pending, and a duplicate vector
# ---------------------------------------------------------------------------
# One request commits a 2 x 6 format and then, while that commit is still
# crossing to the core, the 4 x 6 format of the case. The occasion is sent
# as 4 x 6 with a second good copy of vector 0 while it fills, so it must
# see the second commit and ignore the copy.
def commit_twice():
    name = "commit_twice"
    config = gen_cases.case_config(4, 6, (1, 138, 2), c2=0x0600)
    first = gen_cases.case_config(2, 6, (1, 138, 2), c2=0x0600)
    folder, case = write_case(name, "Second commit while one is pending, duplicate vector.", [
        gen_cases.segment(config, [gen_cases.occasion(
            1800, [User(2, 0.01), User(25, 0.04)], snr_db=0.0, seed=180,
            skews=[0, 3000, 3000, 3000, 0, 0, 0, 0],
            extra=[{"lane": 0, "sequence": 1800, "repetition": 0, "stream": 0, "crc_ok": True}])])])
    plan = new_plan(name, folder)
    for frame in case["report_frames"]:
        plan.report(frame)
    plan.profiles = list(case["profile_values"])
    plan.command("wait_us", START_US)
    staged = [write(a, v) for a, v in config.registers()]
    plan.access(staged)
    plan.access([write(CFG_FORMAT, dict(first.registers())[CFG_FORMAT]), write(CONTROL, 1),
                 write(CFG_FORMAT, dict(config.registers())[CFG_FORMAT]), write(CONTROL, 1)])
    plan.command("wait_us", 5)
    plan.access([read(STATUS, *top_plan.STATUS_SETTLED)])
    plan.command("wait_aligned", 1500)
    plan.command("segment", 0)
    plan.command("wait_segment", 400)
    plan.command("wait_reports", 1, 1000)
    top_plan.final_counters(plan, 1, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Link clock stopped in the middle of frames
# ---------------------------------------------------------------------------
# The clock stops inside the second repetition of 1901, after its first
# repetition has completed, so 1901 is dropped with reason 3. The rest of
# its frames leave while the lanes retrain and are lost.
def clock_stop_frame():
    name = "clock_stop_frame"
    config = gen_cases.case_config(8, 2, (1, 138), c2=0x0600)
    folder, case = write_case(name, "Link clock stop in the middle of the frames of 1901.", [
        gen_cases.segment(config, [
            gen_cases.occasion(1900, [User(3, 0.02)], snr_db=0.0, seed=190),
            gen_cases.occasion(1901, [User(8, 0.01)], snr_db=0.0, seed=191, gap=400)],
            stop_us=20.0),
        gen_cases.segment(config, [gen_cases.occasion(3, [User(12, 0.03)], snr_db=0.0, seed=192)])])
    plan = new_plan(name, folder)
    reports = case["report_frames"]
    per_root = 192 * len(config.roots)
    plan.report(reports[0])
    plan.report(ethernet.ethernet_frame(ethernet.drop_payload(
        1901, 3, config.format_code, config.scs, config.streams, config.repetitions)))
    plan.report(reports[2])
    plan.profiles = case["profile_values"][:per_root] + case["profile_values"][2 * per_root:]

    plan.command("wait_us", START_US)
    top_plan.commit_segment(plan, case, 0)
    plan.command("wait_aligned", 1500)
    plan.command("segment", 0)
    second = [f for f in case["segments"][0]["frames"] if f[3] == 1901 and f[4] == 1 and f[0] == 0]
    plan.command("wait_chars", second[0][1] + 300, 300)
    plan.command("stop_clock", 20)
    plan.command("wait_segment", 300)
    plan.command("wait_reports", 2, 1000)
    plan.command("wait_aligned", 1500)
    plan.command("segment", 1)
    plan.command("wait_segment", 200)
    plan.command("wait_reports", 3, 1000)
    top_plan.final_counters(plan, 2, 1, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Commit of a new cross-root ratio while an occasion with ghosts is processed
# ---------------------------------------------------------------------------
# The strong user of 2000 leaves 43 ghost entries at K = 0, and the copy of
# 2000 (K = 0x2800) removes them. K = 0 is committed after the last frame of
# 2000, while it is processed, so only 2001 reports the ghosts.
def commit_ratio():
    before = gen_cases.case_config(8, 12, DEFAULT_ROOTS, c2=0x01B0)
    after = dataclasses.replace(before, cross_root=0)
    ghosts = [index for index in range(64) if index != 12]
    return unit_cases.commit_while_processing(
        "commit_ratio", "Commit of K = 0 while 2000, with ghosts, is processed.", [
            gen_cases.segment(before, [gen_cases.occasion(2000, [User(12, 0.03)], seed=7,
                                                          kept=[12], removed=ghosts)]),
            gen_cases.segment(after, [gen_cases.occasion(2001, [User(12, 0.03)], seed=7)])])


# ---------------------------------------------------------------------------
# Link frames while the capture path is busy, with recording
# ---------------------------------------------------------------------------
# The stream of link_under_profiles with every occasion recorded. The 1,536
# profile words of 500 meet the bins of 501 at the 8-lane peak, so the
# profile queue fills, 500 loses profiles and is not kept, and its slot 0 is
# freed. 501 records into slot 1 and is kept, and slot 1 is read back.
def link_under_profiles_capture():
    name = "link_under_profiles_capture"
    source = "link_under_profiles"
    folder = os.path.join(ROOT, "tests", "cases", "top", source)
    case = top_plan.load_case(folder)
    plan = new_plan(name, folder)
    reports = case["report_frames"]
    kept = [False, True]
    for frame, captured in zip(reports, kept):
        plan.report(unit_cases.flagged(frame, capture.FLAG_CAPTURED) if captured else frame)
    plan.profiles = list(case["profile_values"])

    unit_cases.start(plan, case, capture.TRIGGER_ALWAYS | unit_cases.RECORD | unit_cases.CONTINUOUS)
    plan.command("wait_aligned", 1500)
    plan.command("segment", 0)
    top_plan.inner_commits(plan, case, 0)
    plan.command("wait_segment", segment_us(case, 0))
    plan.command("wait_reports", len(reports), 1000)
    plan.access([unit_cases.status_read(free=capture.SLOTS - sum(kept)),
                 read(SLOTS_KEPT, sum(1 << slot for slot, keep in enumerate(kept) if keep))])

    # slots in the order the occasions opened
    seg = gen_cases.build_cases()[source]["segments"][0]
    config = seg["config"]
    readouts = 0
    for slot, (occ, frame, keep) in enumerate(zip(seg["occasions"], reports, kept)):
        config = occ["config"] or config
        if not keep:
            continue
        bins, result = unit_cases.occasion_result(config, occ)
        unit_cases.slot_readout(plan, slot, occ["sequence"], config, bins, result, frame)
        readouts += 1
        plan.command("wait_readouts", readouts, 4000)
    top_plan.final_counters(plan, len(reports), 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Recording opened while the profiles of the one before are written
# ---------------------------------------------------------------------------
# Every slot tag is 0 after reset, and so is the tag of 100, the first
# occasion. Lane 0 holds its frame of 100 until lane 1 has sent its own,
# and lane 1 sends its frame of 101 a gap after that, so 101 opens into slot
# 1 while the profiles of 100 pass to slot 0. The Open meets those profile
# words for gaps of about 6.5 to 10 us at grade 8 and 8.5 to 12 us at
# grade 7, so 9 us serves both grades and one more case of each grade sits
# nearer the middle of its own range.
FRAME_CHARS = 570
OPEN_GAPS_US = {"capture_open_profiles": 9.0, "capture_open_profiles_grade7": 9.0,
                "capture_open_profiles_early": 8.0, "capture_open_profiles_late_grade7": 11.0}


def capture_open_profiles(name, gap_us):
    config = gen_cases.case_config(2, 1, DEFAULT_ROOTS[:2], c2=Config().c2)
    gap = round(gap_us * gen_cases.CHARS_PER_US)
    lane0_done = 2 * FRAME_CHARS + gen_cases.MIN_FRAME_GAP
    occasions = [
        gen_cases.occasion(100, [User(3, 0.02)], snr_db=0.0, seed=101,
                           skews=[FRAME_CHARS] + [0] * 7, frame_gap=gen_cases.MIN_FRAME_GAP),
        gen_cases.occasion(101, [User(9, 0.04)], snr_db=0.0, seed=102, gap=0,
                           skews=[0, FRAME_CHARS + gap - lane0_done] + [0] * 6,
                           frame_gap=gen_cases.MIN_FRAME_GAP)]

    # Only lanes 0 and 1 carry frames, so the link FIFO never fills and
    # frame ends some 9 us apart keep their order.
    folder, case = write_case(name, "Occasion 101 opens %.1f us after 100 closes, while the "
                              "profiles of 100 are recorded." % gap_us,
                              [gen_cases.segment(config, occasions, order_margin_us=2.0)])
    frames = case["segments"][0]["frames"]
    lane1 = sorted(f for f in frames if f[0] == 1)
    lane0 = sorted(f for f in frames if f[0] == 0)
    if lane1[1][1] - lane1[0][2] - 1 != gap or lane0[0][1] != lane1[0][2] + 1:
        raise SystemExit("%s: frames not placed as intended: %s" % (name, frames))

    return play_recorded(name, folder, case, config, occasions)


# Two 8 x 1 occasions on eight roots back to back on every lane. 121 opens
# about 12 us after 120 closes, while the 1,536 profile words of 120 are
# recorded.
def capture_back_to_back():
    name = "capture_back_to_back"
    config = gen_cases.case_config(8, 1, DEFAULT_ROOTS, c2=Config().c2)
    occasions = [
        gen_cases.occasion(120, [User(3, 0.02), User(40, 0.05, -6.0)], snr_db=0.0, seed=120,
                           frame_gap=gen_cases.MIN_FRAME_GAP),
        gen_cases.occasion(121, [User(17, 0.01)], snr_db=0.0, seed=121, gap=0,
                           frame_gap=gen_cases.MIN_FRAME_GAP)]
    folder, case = write_case(name, "Two 8 x 1 occasions on eight roots back to back, both "
                              "recorded.", [gen_cases.segment(config, occasions)])
    return play_recorded(name, folder, case, config, occasions)


def play_recorded(name, folder, case, config, occasions):
    """Both occasions recorded and kept, then both slots read back."""
    plan = new_plan(name, folder)
    reports = case["report_frames"]
    for frame in reports:
        plan.report(unit_cases.flagged(frame, capture.FLAG_CAPTURED))
    plan.profiles = list(case["profile_values"])
    unit_cases.start(plan, case, capture.TRIGGER_ALWAYS | unit_cases.RECORD | unit_cases.CONTINUOUS)
    top_plan.play_segment(plan, case, 0, len(reports))
    plan.access([unit_cases.status_read(free=capture.SLOTS - 2), read(SLOTS_KEPT, 0x3)])
    read_slots(plan, config, occasions, reports)
    top_plan.final_counters(plan, 2, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


def read_slots(plan, config, occasions, reports):
    """Bins, then profiles and report, of each occasion from slot 0 on."""
    for slot, (occ, frame) in enumerate(zip(occasions, reports)):
        bins, result = unit_cases.occasion_result(config, occ)
        unit_cases.slot_readout(plan, slot, occ["sequence"], config, bins, result, frame,
                                count=capture.BINS_OFFSET + fixed.NZC * config.vectors)
        plan.command("wait_readouts", len(plan.readouts), 4000)
        unit_cases.slot_readout(plan, slot, occ["sequence"], config, bins, result, frame,
                                offset=capture.PROFILES_OFFSET)
        plan.command("wait_readouts", len(plan.readouts), 4000)


# ---------------------------------------------------------------------------
# Commit while the first frame of the next occasion is on the link
# ---------------------------------------------------------------------------
# The staged set of 301 is written ahead without the commit bit. A request
# takes about 2.1 us from its first byte on the RGMII pins to its first
# operation, so the commit request starts COMMIT_LEAD_CHARS before the first
# frame of 301 and the commit lands about 1 us into that frame, after its
# header has reached the store. The core holds the set before the frame
# ends, so 301 opens with it and its header agrees. 302 does the same with
# its first frames on lanes 0 to 3 at once.
COMMIT_LEAD_CHARS = 50
COMMIT_SETTLE_US = 2


def commit_first_frame(name):
    defaults = Config()
    sets = [gen_cases.case_config(2, 1, DEFAULT_ROOTS[:2], c2=defaults.c2),
            gen_cases.case_config(1, 2, DEFAULT_ROOTS[:1], c2=defaults.c2),
            gen_cases.case_config(4, 2, DEFAULT_ROOTS[:2], c2=defaults.c2)]
    folder, case = write_case(name, "Commits of 301 and 302 while their first frames are on "
                              "the link.", [
        gen_cases.segment(sets[0], [gen_cases.occasion(300, [User(2, 0.01)], snr_db=0.0, seed=30)]),
        gen_cases.segment(sets[1], [gen_cases.occasion(301, [User(5, 0.02)], snr_db=0.0, seed=31)]),
        gen_cases.segment(sets[2], [gen_cases.occasion(302, [User(7, 0.03)], snr_db=0.0, seed=32)])])
    plan = new_plan(name, folder)
    for frame in case["report_frames"]:
        plan.report(frame)
    plan.profiles = list(case["profile_values"])

    plan.command("wait_us", START_US)
    top_plan.commit_segment(plan, case, 0)
    top_plan.play_segment(plan, case, 0, 1)
    for k in (1, 2):
        plan.access([write(address, value) for address, value in sets[k].registers()])
        plan.access([read(STATUS, 0, 1 << 14)])
        plan.command("wait_aligned", 1500)
        plan.command("segment", k)
        opening = min((f for f in case["segments"][k]["frames"] if f[0] == 0), key=lambda f: f[1])
        plan.command("wait_chars", opening[1] - COMMIT_LEAD_CHARS, 200)
        plan.access([write(CONTROL, 1), read(STATUS, 1 << 14, 1 << 14)])
        plan.command("wait_us", COMMIT_SETTLE_US)
        plan.access([read(STATUS, *top_plan.STATUS_SETTLED)])
        plan.command("expect_chars_below", opening[2] + 1)
        plan.command("wait_segment", segment_us(case, k))
        plan.command("wait_reports", k + 1, 1000)
        plan.access([read(CNT_OVERRUNS, 0)])
    top_plan.final_counters(plan, 3, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# One short occasion for the netlist
# ---------------------------------------------------------------------------
def smoke():
    name = "smoke"
    config = gen_cases.case_config(8, 1, (1, 138), c2=0x0400)
    folder, case = write_case(name, "One 8 x 1 occasion on two roots.", [
        gen_cases.segment(config, [gen_cases.occasion(1100, [User(3, 0.02)], snr_db=0.0, seed=110)])])
    plan = new_plan(name, folder)
    top_plan.play_case(plan, case)
    return plan


def build(names):
    plans = []
    for name in names:
        if name in unit_cases.CASES:
            plans.append(unit_cases.CASES[name]())
        elif name in unit_cases.INJECTED:
            plans.append(unit_cases.INJECTED[name]())
        elif name in GENERATED or name in LINK_BUSY:
            plans.append(generated(name))
        elif name == "link_under_profiles_capture":
            plans.append(link_under_profiles_capture())
        elif name == "link_under_profiles_grade7":
            plans.append(generated(name, source="link_under_profiles"))
        elif name == "short_fast":
            plans.append(generated(name, ppm=1000, source="short"))
        elif name == "bad_crc_slow":
            plans.append(generated(name, ppm=-1000, source="bad_crc"))
        elif name.startswith("reset_"):
            plans.append(soft_reset(name[len("reset_"):]))
        elif name == "retry":
            plans.append(retry())
        elif name == "full_size":
            plans.append(full_size())
        elif name.startswith("latency_") and name[len("latency_"):] in LATENCY_GAPS:
            plans.append(worst_latency(name[len("latency_"):]))
        elif name == "clock_stop_frame":
            plans.append(clock_stop_frame())
        elif name == "commit_twice":
            plans.append(commit_twice())
        elif name == "registers":
            plans.append(registers())
        elif name == "stall":
            plans.append(stall())
        elif name == "header":
            plans.append(header())
        elif name == "overrun":
            plans.append(overrun())
        elif name == "link_down":
            plans.append(link_down())
        elif name == "restart_zero":
            plans.append(restart_zero())
        elif name == "smoke":
            plans.append(smoke())
        elif name == "commit_ratio":
            plans.append(commit_ratio())
        elif name in OPEN_GAPS_US:
            plans.append(capture_open_profiles(name, OPEN_GAPS_US[name]))
        elif name == "capture_back_to_back":
            plans.append(capture_back_to_back())
        elif name in ("commit_first_frame", "commit_first_frame_grade7"):
            plans.append(commit_first_frame(name))
        else:
            raise SystemExit("unknown case " + name)
    for plan in plans:
        plan.write()
    return plans


CI = list(GENERATED) + ["restart_zero", "clock_stop_frame", "stall", "header", "overrun", "link_down", "short_fast",
                        "bad_crc_slow", "retry", "registers", "commit_twice"] + ["reset_" + d for d in DOMAINS] \
    + list(unit_cases.CASES) + ["commit_ratio", "commit_first_frame"]


# Link frames taken while the capture path is busy, in checks of their own at
# grade 8 and grade 7. The grade-7 run of link_under_profiles has a name of its
# own, so that its plan and log do not meet those of the grade-8 run.
GROUPS = {"ci": CI, "new": [name for name in unit_cases.CASES if name not in CI],
          "link": ["link_under_profiles", "link_under_profiles_capture", "capture_open_profiles",
                   "capture_open_profiles_early", "capture_back_to_back"],
          "link7": ["link_back_to_back", "link_under_profiles_grade7",
                    "capture_open_profiles_grade7", "capture_open_profiles_late_grade7",
                    "commit_first_frame_grade7"]}


def main():
    parser = argparse.ArgumentParser(description="write testbench plans for the top cases")
    parser.add_argument("--group", choices=sorted(GROUPS), default="ci",
                        help="case group used when no name is given")
    parser.add_argument("names", nargs="*", help="case names, the group when none is given")
    args = parser.parse_args()
    for plan in build(args.names or GROUPS[args.group]):
        print(plan.name)


if __name__ == "__main__":
    main()
