#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_cases.py : top cases of capture, MDIO, flash and clocks
# ---------------------------------------------------------------------------
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import top_plan                                       # noqa: E402
from top_plan import (CAPTURE_CMD, CAPTURE_STATUS, CFG_C2, CFG_CAPTURE, CFG_CAPTURE_ARG,  # noqa: E402
                      CLOCK_FREQ0, CLOCK_STATUS, CNT_DISCARDED, CNT_LINK_LOSSES, CONTROL,
                      FLASH_STATUS, HOST_SOURCE, ID, MDIO_COMMAND, MDIO_STATUS, READOUT_COUNT,
                      READOUT_OFFSET, ROOT, SLOTS_KEPT, START_US, STATUS, STATUS_SETTLED,
                      new_plan, play_segment, read, read_range, segment_us, write,
                      write_case)
import gen_cases                                      # noqa: E402
from prach_model import capture, ethernet, occasion   # noqa: E402
from prach_model.detector import detect_occasion      # noqa: E402
from prach_model.generator import User, make_occasion  # noqa: E402

FLASH = os.path.join(ROOT, "tests", "cases", "flash")
FULL = (1 << 36) - 1
COMMAND_GAP_US = 10

# Recording enable, continuous trigger
RECORD = 1 << 8
CONTINUOUS = 1 << 9


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
def occasion_result(config, occ):
    """Bins and detection result of an occasion as the case writer generates it."""
    bins, _ = make_occasion(config, occ["users"], occ["snr_db"], occ["signal_rms"],
                            seed=occ["seed"])
    return bins, detect_occasion(bins, config)


def flagged(frame, flags):
    """A report frame with the flags byte replaced, MAC addresses kept."""
    parts = ethernet.parse_frame(frame)
    payload = capture.with_flags(parts["payload"], flags)
    return ethernet.ethernet_frame(payload, parts["destination"], parts["source"])


def report_mask(frame, offsets):
    """Report mask with the given payload bytes and the FCS left out."""
    mask = bytearray([0xFF]) * len(frame)
    for offset in offsets:
        mask[top_plan.PAYLOAD + offset] = 0
    mask[-4:] = bytes(4)
    return bytes(mask)


def stored_payload(frame):
    """Report payload as the slot keeps it: captured flag set, discarded count 0."""
    return capture.with_flags(ethernet.parse_frame(frame)["payload"], capture.FLAG_CAPTURED)


def status_read(free=None, armed=None, readout=None, replay=None, result=None, completed=None):
    """CAPTURE_STATUS read with the fields given compared and the others left out."""
    value, mask = 0, 0
    for field, shift, width in ((free, 0, 6), (armed, 8, 1), (readout, 9, 1), (replay, 10, 1),
                                (result, 12, 3), (completed, 16, 8)):
        if field is not None:
            value |= (int(field) & ((1 << width) - 1)) << shift
            mask |= ((1 << width) - 1) << shift
    return read(CAPTURE_STATUS, value, mask)


def command(plan, code, slot=0, checks=()):
    """A capture command, then a wait for it to complete and the status reads given."""
    plan.access([write(CAPTURE_CMD, capture.capture_command(code, slot))])
    plan.command("wait_us", COMMAND_GAP_US)
    if checks:
        plan.access(list(checks))


def start(plan, case, capture_setting=None, argument=0, arm=False):
    """Power-up wait, commit of segment 0 and the capture settings."""
    plan.command("wait_us", START_US)
    top_plan.commit_segment(plan, case, 0)
    if capture_setting is not None:
        plan.access([write(CFG_CAPTURE, capture_setting), write(CFG_CAPTURE_ARG, argument)])
    if arm:
        command(plan, capture.CMD_ARM, checks=[status_read(free=32, armed=1, result=1,
                                                           completed=1)])


def slot_readout(plan, slot, sequence, config, bins, result, frame, offset=0, count=None):
    """Readout command of a kept processed slot and its expected words."""
    stored = capture.recorded_slot(sequence, config, bins, True, profiles=result["profiles"],
                                   payload=stored_payload(frame))
    if count is None:
        count = capture.REPORT_OFFSET + len(capture.report_words(stored_payload(frame))) - offset
    plan.access([write(READOUT_OFFSET, offset), write(READOUT_COUNT, count)])
    plan.readout(slot, offset, *stored.expected(offset, count))
    command(plan, capture.CMD_READOUT, slot)


def profiles_of(case, index):
    """Profile lines of the index-th detection report of a generated case."""
    per_report = [len(r["thresholds"]) * 192 for r in case["reports"] if r["kind"] == "detection"]
    first = sum(per_report[:index])
    return case["profile_values"][first:first + per_report[index]]


# ---------------------------------------------------------------------------
# Capture of occasion n while n+1 fills (review finding R2)
# ---------------------------------------------------------------------------
# Two 16 x 12 occasions arrive back to back at the full link rate. The
# single-shot trigger on an entry keeps 2000 in the lowest slot and frees the
# slot of 2001, which was recorded while 2000 was processed. Slot 0 is read
# back whole and replayed.
def capture_replay():
    name = "capture_replay"
    config = gen_cases.case_config(16, 12, (1, 138), c2=0x0600)
    occasions = [gen_cases.occasion(2000, [User(3, 0.02)], snr_db=-6.0, seed=200),
                 gen_cases.occasion(2001, [User(9, 0.04)], snr_db=-6.0, seed=201)]
    folder, case = write_case(name, "Two back-to-back 16 x 12 occasions, the first captured, "
                              "read back and replayed.", [gen_cases.segment(config, occasions)])
    plan = new_plan(name, folder)
    reports = case["report_frames"]
    bins, result = occasion_result(config, occasions[0])
    plan.report(flagged(reports[0], capture.FLAG_CAPTURED))
    plan.report(reports[1])
    plan.report(flagged(reports[0], capture.FLAG_REPLAYED))
    plan.profiles = list(case["profile_values"]) + profiles_of(case, 0)

    start(plan, case, capture.TRIGGER_ENTRY | RECORD, arm=True)
    plan.access([read(SLOTS_KEPT, 0)])
    play_segment(plan, case, 0, 2)
    plan.access([status_read(free=31, armed=0, readout=0, replay=0, result=1, completed=1),
                 read(SLOTS_KEPT, 1)])

    slot_readout(plan, 0, 2000, config, bins, result, reports[0])
    plan.access([status_read(readout=1, result=1, completed=2)])
    plan.command("wait_readouts", 1, 4000)
    command(plan, capture.CMD_REPLAY, 0)
    plan.command("wait_reports", 3, 2000)
    plan.access([status_read(free=31, readout=0, replay=0, result=1, completed=3),
                 read(SLOTS_KEPT, 1)])
    top_plan.final_counters(plan, 3, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Every slot kept
# ---------------------------------------------------------------------------
# With the continuous trigger keeping every occasion, recording stops when
# fewer than two slots are free: 31 occasions are kept and the next two are
# reported as not captured. A release frees one slot, so the next occasion
# is recorded and kept again.
def no_free_slot():
    name = "no_free_slot"
    config = gen_cases.case_config(1, 1, (1,), c2=0x0600)
    first = [gen_cases.occasion(3000 + k, [User(2, 0.01)], snr_db=0.0, seed=300 + k, gap=1500)
             for k in range(33)]
    folder, case = write_case(name, "Continuous trigger until no slot is free, then a release.", [
        gen_cases.segment(config, first),
        gen_cases.segment(config, [gen_cases.occasion(3033, [User(5, 0.01)], snr_db=0.0,
                                                      seed=333)])])
    plan = new_plan(name, folder)
    reports = case["report_frames"]
    for k, frame in enumerate(reports):
        plan.report(flagged(frame, capture.FLAG_CAPTURED) if k < 31 or k == 33 else frame)
    plan.profiles = list(case["profile_values"])

    start(plan, case, capture.TRIGGER_ALWAYS | RECORD | CONTINUOUS)
    play_segment(plan, case, 0, 33, 2000)
    plan.access([status_read(free=1, readout=0, replay=0, result=0, completed=0),
                 read(SLOTS_KEPT, 0x7FFFFFFF)])
    command(plan, capture.CMD_RELEASE, 31, [status_read(free=1, result=capture.RESULT_NOT_KEPT,
                                                        completed=1)])
    command(plan, capture.CMD_RELEASE, 5, [status_read(free=2, result=1, completed=2),
                                           read(SLOTS_KEPT, 0x7FFFFFDF)])
    play_segment(plan, case, 1, 34)
    plan.access([status_read(free=1, result=1, completed=2)])
    top_plan.final_counters(plan, 34, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Readout while occasions keep arriving
# ---------------------------------------------------------------------------
def readout_live():
    name = "readout_live"
    config = gen_cases.case_config(4, 1, (1, 138), c2=0x0600)
    kept = gen_cases.occasion(4000, [User(4, 0.02)], snr_db=0.0, seed=400)
    live = [gen_cases.occasion(4001 + k, [User(k + 1, 0.01)], snr_db=0.0, seed=401 + k, gap=6000)
            for k in range(6)]
    folder, case = write_case(name, "A whole-slot readout while six occasions arrive.", [
        gen_cases.segment(config, [kept]), gen_cases.segment(config, live)])
    plan = new_plan(name, folder)
    reports = case["report_frames"]
    bins, result = occasion_result(config, kept)
    plan.report(flagged(reports[0], capture.FLAG_CAPTURED))
    for frame in reports[1:]:
        plan.report(frame)
    plan.profiles = list(case["profile_values"])

    start(plan, case, capture.TRIGGER_ALWAYS | RECORD, arm=True)
    play_segment(plan, case, 0, 1)
    plan.command("wait_aligned", 1500)
    plan.command("segment", 1)
    slot_readout(plan, 0, 4000, config, bins, result, reports[0], count=capture.SLOT_WORDS)
    plan.access([status_read(readout=1, result=1, completed=2)])
    plan.command("wait_segment", segment_us(case, 1))
    plan.command("wait_reports", 7, 1000)
    plan.command("wait_readouts", 1, 4000)
    plan.access([status_read(free=31, readout=0, result=1, completed=2)])
    top_plan.final_counters(plan, 7, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Replay during live traffic
# ---------------------------------------------------------------------------
# The replay of 5000 starts at once, because nothing fills. Occasion 5001
# opens while the replayed occasion fills, so it is dropped with reason 7
# and its other 191 frames are late. 5002 arrives after the replay.
def replay_live():
    name = "replay_live"
    config = gen_cases.case_config(16, 12, (1, 138), c2=0x0600)
    kept = gen_cases.occasion(5000, [User(6, 0.02)], snr_db=-6.0, seed=500)
    live = [gen_cases.occasion(5001, [User(2, 0.03)], snr_db=-6.0, seed=501),
            gen_cases.occasion(5002, [User(8, 0.01)], snr_db=-6.0, seed=502, gap=30000)]
    folder, case = write_case(name, "Replay of 5000 while 5001 and 5002 arrive.", [
        gen_cases.segment(config, [kept]), gen_cases.segment(config, live)])
    plan = new_plan(name, folder)
    reports = case["report_frames"]
    plan.report(flagged(reports[0], capture.FLAG_CAPTURED))
    # the replayed occasion takes its report tag when it closes, after the
    # live occasion that its filling dropped
    plan.report(ethernet.ethernet_frame(ethernet.drop_payload(
        5001, ethernet.DROP_REPLAY, config.format_code, config.scs, config.streams,
        config.repetitions)))
    plan.report(flagged(reports[0], capture.FLAG_REPLAYED))
    plan.report(reports[2])
    plan.profiles = profiles_of(case, 0) * 2 + profiles_of(case, 2)

    start(plan, case, capture.TRIGGER_ALWAYS | RECORD, arm=True)
    play_segment(plan, case, 0, 1)
    plan.command("wait_aligned", 1500)
    command(plan, capture.CMD_REPLAY, 0)
    plan.command("segment", 1)
    plan.access([status_read(replay=1, result=1, completed=2)])
    plan.command("wait_segment", segment_us(case, 1))
    plan.command("wait_reports", 4, 1000)
    plan.access([status_read(free=31, replay=0, result=1, completed=2)])
    top_plan.final_counters(plan, 3, 1, config.vectors - 1, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Refused capture commands
# ---------------------------------------------------------------------------
# Slots 0 to 2 keep 6000 (processed), 6001 (dropped for a bad CRC) and 6002.
# Occasion 6003 misses a frame and fills for a whole slot, so the replay of
# slot 2 stays offered until 6003 times out.
def capture_refusals():
    name = "capture_refusals"
    config = gen_cases.case_config(4, 1, (1, 138), c2=0x0600)
    occasions = [gen_cases.occasion(6000, [User(3, 0.02)], snr_db=0.0, seed=600),
                 gen_cases.occasion(6001, [User(3, 0.02)], snr_db=0.0, seed=601, bad=[(0, 3)],
                                    skews=[0, 0, 0, 600, 0, 0, 0, 0]),
                 gen_cases.occasion(6002, [User(7, 0.01)], snr_db=0.0, seed=602)]
    stalled = gen_cases.occasion(6003, [User(1, 0.01)], snr_db=0.0, seed=603, missing=[(0, 3)])
    folder, case = write_case(name, "Refused readout, replay and release commands.", [
        gen_cases.segment(config, occasions), gen_cases.segment(config, [stalled])])
    plan = new_plan(name, folder)
    reports = case["report_frames"]
    bins, result = occasion_result(config, occasions[2])
    for frame in reports[:3]:
        plan.report(flagged(frame, capture.FLAG_CAPTURED))
    plan.report(reports[3])
    plan.report(flagged(reports[2], capture.FLAG_REPLAYED))
    plan.profiles = list(case["profile_values"]) + profiles_of(case, 1)
    dropped_header = capture.slot_header(6001, config, False, ethernet.DROP_CRC)

    start(plan, case, capture.TRIGGER_ALWAYS | RECORD | CONTINUOUS)
    play_segment(plan, case, 0, 3)
    plan.access([write(CFG_CAPTURE, 0), read(SLOTS_KEPT, 0x7),
                 status_read(free=29, result=0, completed=0)])

    # slot not kept, replay of a dropped occasion, readout beyond the slot, count 0
    command(plan, capture.CMD_REPLAY, 5, [status_read(result=capture.RESULT_NOT_KEPT,
                                                      completed=1)])
    command(plan, capture.CMD_REPLAY, 1, [status_read(result=capture.RESULT_RANGE, completed=2)])
    plan.access([write(READOUT_OFFSET, 32760), write(READOUT_COUNT, 16)])
    command(plan, capture.CMD_READOUT, 0, [status_read(result=capture.RESULT_RANGE,
                                                       completed=3)])
    plan.access([write(READOUT_OFFSET, 0), write(READOUT_COUNT, 0)])
    command(plan, capture.CMD_READOUT, 0, [status_read(result=capture.RESULT_RANGE,
                                                       completed=4)])

    # a whole-slot readout of slot 2, then a second readout and a release of it
    slot_readout(plan, 2, 6002, config, bins, result, reports[2], count=capture.SLOT_WORDS)
    plan.access([status_read(readout=1, result=1, completed=5)])
    command(plan, capture.CMD_READOUT, 0, [status_read(result=capture.RESULT_BUSY, completed=6)])
    command(plan, capture.CMD_RELEASE, 2, [status_read(result=capture.RESULT_BUSY, completed=7)])

    # replay of slot 2 offered behind the stalled 6003, then refused commands
    plan.command("wait_aligned", 1500)
    plan.command("segment", 1)
    frame_end = min(f[2] for f in case["segments"][1]["frames"])
    plan.command("wait_chars", frame_end + 20, 200)
    command(plan, capture.CMD_REPLAY, 2, [status_read(readout=1, replay=1, result=1,
                                                      completed=8)])
    command(plan, capture.CMD_REPLAY, 0, [status_read(replay=1, result=capture.RESULT_BUSY,
                                                      completed=9)])
    command(plan, capture.CMD_RELEASE, 2, [status_read(result=capture.RESULT_BUSY,
                                                       completed=10)])
    command(plan, capture.CMD_RELEASE, 9, [status_read(result=capture.RESULT_NOT_KEPT,
                                                       completed=11)])
    plan.command("wait_segment", segment_us(case, 1))
    plan.command("wait_reports", 5, 1500)
    plan.command("wait_readouts", 1, 3000)

    # after both: release of slot 2 and a one-word readout of the dropped slot
    command(plan, capture.CMD_RELEASE, 2, [status_read(free=30, readout=0, replay=0, result=1,
                                                       completed=12), read(SLOTS_KEPT, 0x3)])
    plan.access([write(READOUT_OFFSET, 0), write(READOUT_COUNT, 1)])
    plan.readout(1, 0, [dropped_header], [FULL])
    command(plan, capture.CMD_READOUT, 1)
    plan.command("wait_readouts", 2, 500)
    counters = case["counters"]
    top_plan.final_counters(plan, 3, 2, counters["late"], counters["crc"], 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# sram reset while an occasion is recorded
# ---------------------------------------------------------------------------
# The reset lands in the bins of 7000, whose recording is lost, so its
# captured flag is not compared. A readout of slot 0 in the first cycle
# after the reset is refused because no slot is kept. 7001 is then recorded
# into slot 0 and read back.
def reset_sram_capture():
    name = "reset_sram_capture"
    config = gen_cases.case_config(8, 12, (1, 138), c2=0x0600)
    first = gen_cases.occasion(7000, [User(5, 0.02)], snr_db=-3.0, seed=700)
    second = gen_cases.occasion(7001, [User(11, 0.01)], snr_db=-3.0, seed=701)
    folder, case = write_case(name, "sram reset while 7000 is recorded, then 7001 recorded.", [
        gen_cases.segment(config, [first]), gen_cases.segment(config, [second])])
    plan = new_plan(name, folder)
    reports = case["report_frames"]
    bins, result = occasion_result(config, second)
    plan.report(reports[0], report_mask(reports[0], [6]))
    plan.report(flagged(reports[1], capture.FLAG_CAPTURED))
    plan.profiles = list(case["profile_values"])

    start(plan, case, capture.TRIGGER_ALWAYS | RECORD | CONTINUOUS)
    plan.command("wait_aligned", 1500)
    plan.command("segment", 0)
    middle = sorted(f[2] for f in case["segments"][0]["frames"])[config.vectors // 2]
    plan.command("wait_chars", middle, 400)
    plan.access([write(CONTROL, 1 << 11)], wait=False)
    plan.command("wait_soft_reset", 3, 100)
    plan.access([read(ID, 0x50524143), write(CAPTURE_CMD, capture.capture_command(
        capture.CMD_READOUT, 0))])
    plan.command("wait_us", COMMAND_GAP_US)
    plan.access([status_read(free=32, readout=0, replay=0, result=capture.RESULT_NOT_KEPT,
                             completed=1), read(SLOTS_KEPT, 0)])
    plan.command("wait_segment", segment_us(case, 0))
    plan.command("wait_reports", 1, 1000)
    play_segment(plan, case, 1, 2)
    plan.access([status_read(free=31, result=capture.RESULT_NOT_KEPT, completed=1),
                 read(SLOTS_KEPT, 1)])
    slot_readout(plan, 0, 7001, config, bins, result, reports[1])
    plan.command("wait_readouts", 1, 3000)
    top_plan.final_counters(plan, 2, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# ctrl reset with an MDIO command in the first cycle after it
# ---------------------------------------------------------------------------
# The MDIO master keeps its state through a ctrl soft reset, and the
# command waits in the receive slots until the flash has been read again.
def reset_ctrl_mdio():
    name = "reset_ctrl_mdio"
    config = gen_cases.case_config(8, 1, (1, 138), c2=0x0600)
    folder, case = write_case(name, "ctrl reset while 851 fills, then an MDIO read.", [
        gen_cases.segment(config, [
            gen_cases.occasion(850, [User(2, 0.01)], snr_db=0.0, seed=85),
            gen_cases.occasion(851, [User(9, 0.03)], snr_db=0.0, seed=86, gap=3000,
                               skews=[0] * 4 + [2000] * 4)])])
    plan = new_plan(name, folder)
    for frame in case["report_frames"]:
        plan.report(frame)
    plan.profiles = list(case["profile_values"])

    plan.command("phy_reset_off")
    start(plan, case)
    plan.command("wait_aligned", 1500)
    plan.command("segment", 0)
    first = min(f[1] for f in case["segments"][0]["frames"] if f[3] == 851 and f[0] == 0)
    plan.command("wait_chars", first + 20, 200)
    plan.access([write(CONTROL, 1 << 12)], wait=False)
    plan.command("wait_soft_reset", 4, 100)
    plan.access([write(MDIO_COMMAND, 0 << 16), read(CFG_C2, 0x1C0)])
    plan.command("wait_us", 50)
    plan.access([read(MDIO_STATUS, 0x01041140, 0xFF07FFFF), read(FLASH_STATUS, 0x5, 0xFFFF00FF)])
    plan.command("wait_segment", 200)
    plan.command("wait_reports", 2, 1000)
    top_plan.final_counters(plan, 2, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# PHY link through MDIO
# ---------------------------------------------------------------------------
# Polling reads register 1 every millisecond. The status bit latches low,
# so the first poll after the link returns still reads it down, and a host
# read of register 1 is used to clear the latch sooner.
def mdio_link():
    name = "mdio_link"
    config = gen_cases.case_config(4, 1, (1, 138), c2=0x0600)
    folder, case = write_case(name, "PHY link lost and restored through MDIO polling.", [
        gen_cases.segment(config, [gen_cases.occasion(8100 + k, [User(2 + k, 0.01)], snr_db=0.0,
                                                      seed=810 + k)]) for k in range(3)])
    plan = new_plan(name, folder)
    plan.profiles = list(case["profile_values"])
    reports = case["report_frames"]
    payload = bytearray(ethernet.parse_frame(reports[2])["payload"])
    payload[4:6] = (1).to_bytes(2, "big")
    plan.report(reports[0])
    plan.report(ethernet.ethernet_frame(bytes(payload)))
    per_root = 192 * len(config.roots)

    plan.command("phy_reset_off")
    start(plan, case)

    # host read and write, and a command refused while one is pending
    plan.access([write(MDIO_COMMAND, 0 << 16)])
    plan.command("wait_us", 50)
    plan.access([read(MDIO_STATUS, 0x01041140)])
    plan.access([write(MDIO_COMMAND, 1 << 28 | 17 << 16 | 0xA55A)])
    plan.command("wait_us", 50)
    plan.access([write(MDIO_COMMAND, 17 << 16)])
    plan.command("wait_us", 50)
    plan.access([read(MDIO_STATUS, 0x0304A55A)])
    plan.access([write(MDIO_COMMAND, 0 << 16), write(MDIO_COMMAND, 1 << 16),
                 read(MDIO_STATUS, 0x00030000, 0x00030000)])
    plan.command("wait_us", 50)
    plan.access([read(MDIO_STATUS, 0x04061140)])

    play_segment(plan, case, 0, 1)
    plan.command("mdio_link", 0)
    plan.command("wait_us", 1100)
    plan.access([read(STATUS, 0, 1 << 13), read(MDIO_STATUS, 0, 1 << 18)])
    plan.command("segment", 1)
    plan.command("wait_segment", 200)
    plan.command("wait_profiles", 2 * per_root, 1000)
    plan.command("wait_us", 50)
    plan.access([read(CNT_DISCARDED, 1)])
    plan.command("mdio_link", 1)
    plan.access([write(MDIO_COMMAND, 1 << 16)])
    plan.command("wait_us", 1100)
    plan.access([read(STATUS, 1 << 13, 1 << 13), read(MDIO_STATUS, 0x05040000, 0xFF070000)])
    play_segment(plan, case, 2, 2)
    top_plan.final_counters(plan, 3, 0, 0, 0, 0, discarded=1)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Flash parameters
# ---------------------------------------------------------------------------
def sector_reads(sector):
    return [read(address, value) for address, value in capture.sector_registers(sector)]


# The good sector sets the MAC addresses, the configuration and the capture
# settings at power-up, and its configuration is committed, so an occasion
# is processed without a request. A ctrl reset loads it again.
def flash_valid():
    name = "flash_valid"
    config = gen_cases.FLASH_CONFIG
    sector = gen_cases.flash_sectors()["valid"]
    folder, case = write_case(name, "Parameters from a good flash sector, no commit request.", [
        gen_cases.segment(config, [gen_cases.occasion(8400, [User(6, 0.02)], snr_db=0.0,
                                                      seed=840)])])
    plan = new_plan(name, folder)
    plan.host_mac, plan.board_mac = HOST_SOURCE, gen_cases.FLASH_BOARD_MAC
    payload = ethernet.parse_frame(case["report_frames"][0])["payload"]
    plan.report(ethernet.ethernet_frame(payload, plan.host_mac, plan.board_mac))
    plan.profiles = list(case["profile_values"])

    plan.command("flash", os.path.relpath(os.path.join(FLASH, "valid.hex"), ROOT))
    plan.command("wait_us", START_US)
    plan.access([read(FLASH_STATUS, 0x103), read(STATUS, *STATUS_SETTLED)] + sector_reads(sector)[:12])
    plan.access(sector_reads(sector)[12:])
    play_segment(plan, case, 0, 1)
    plan.access([write(CFG_C2, 0x0300), write(CONTROL, 1 << 12)])
    plan.command("wait_us", START_US)
    plan.access([read(FLASH_STATUS, 0x103), read(CFG_C2, gen_cases.FLASH_CONFIG.c2)])
    top_plan.final_counters(plan, 1, 0, 0, 0, 0)
    plan.command("finish", 500)
    return plan


# Power-up with an erased flash, then a sector with a bad CRC and one with a
# wrong signature, each read after a ctrl reset. The registers keep their
# reset values and the MAC keeps the default addresses.
def flash_outcomes():
    name = "flash_outcomes"
    plan = new_plan(name, os.path.join(ROOT, "build", "toptb", "cases", name))
    defaults = [read(0x0010, 0x00060C10), read(0x0014, 0x2800080D), read(0x001C, 0x1C0),
                read(0x0040, 0xFFFF), read(0x0048, 0x0200), read(0x004C, 1),
                read(0x0050, 0), read(0x0054, 0), read(0x0070, 0x00010100)]
    plan.command("flash", "none")
    plan.command("wait_us", START_US)
    plan.access([read(FLASH_STATUS, 0x5, 0xFFFF00FF)] + defaults)
    for image, outcome in (("bad_crc", capture.OUTCOME_CRC),
                           ("signature", capture.OUTCOME_SIGNATURE)):
        plan.command("flash", os.path.relpath(os.path.join(FLASH, image + ".hex"), ROOT))
        plan.access([write(CONTROL, 1 << 12)])
        plan.command("wait_us", START_US)
        plan.access([read(FLASH_STATUS, 1 | outcome << 2, 0xFFFF00FF)] + defaults)
    plan.command("finish", 100)
    return plan


# ---------------------------------------------------------------------------
# Clock monitor
# ---------------------------------------------------------------------------
# Frequencies are compared within 2 kHz, which covers the count phase and
# the ctrl cycles between register updates.
def frequency(index, khz, grade=0):
    return read_range(CLOCK_FREQ0 + 4 * index, (khz - 2, khz + 2, grade))


def clock_monitor():
    name = "clock_monitor"
    plan = new_plan(name, os.path.join(ROOT, "build", "toptb", "cases", name))
    all_clocks = [read(CLOCK_STATUS, 0x1F), frequency(0, 120000),
                  read_range(CLOCK_FREQ0 + 4, (124998, 125002, 8), (99998, 100002, 7)),
                  frequency(2, 125000), frequency(3, 125000), frequency(4, 100000)]
    plan.command("wait_us", START_US)
    plan.command("wait_aligned", 1500)
    plan.command("wait_us", 1100)
    plan.access(all_clocks + [read(STATUS, 0x100, 0x100), read(CNT_LINK_LOSSES, 0)])
    plan.command("clock_stop", "link")
    plan.command("wait_us", 2050)
    plan.access([read(CLOCK_STATUS, 0x1E), read(CLOCK_FREQ0, 0), read(STATUS, 0, 0x1FF),
                 read(CNT_LINK_LOSSES, 1)] + all_clocks[2:])
    plan.command("clock_start", "link")
    plan.command("wait_aligned", 3000)
    plan.command("wait_us", 1000)
    plan.access(all_clocks + [read(STATUS, 0x1FF, 0x1FF), read(CNT_LINK_LOSSES, 1)])
    plan.command("finish", 100)
    return plan


# The core and sram clocks stop right after power-up and run again after
# 2 ms. The eth_tx clock cannot be stopped here, because the replies need it.
def clock_stops():
    name = "clock_stops"
    plan = new_plan(name, os.path.join(ROOT, "build", "toptb", "cases", name))
    others = [frequency(0, 120000), frequency(2, 125000), frequency(3, 125000)]
    plan.command("wait_us", START_US)
    plan.command("clock_stop", "core")
    plan.command("clock_stop", "sram")
    plan.command("wait_us", 2050)
    plan.access([read(CLOCK_STATUS, 0x0D), read(CLOCK_FREQ0 + 4, 0), read(CLOCK_FREQ0 + 16, 0)]
                + others)
    plan.command("clock_start", "core")
    plan.command("clock_start", "sram")
    plan.command("wait_us", 2050)
    plan.access([read(CLOCK_STATUS, 0x1F), frequency(4, 100000),
                 read_range(CLOCK_FREQ0 + 4, (124998, 125002, 8), (99998, 100002, 7))] + others)
    plan.command("finish", 100)
    return plan


# ---------------------------------------------------------------------------
# Commit while an occasion is processed (review finding R1)
# ---------------------------------------------------------------------------
# 8200 takes about 200 us to process on eight roots. The commit of new
# roots, NCS and thresholds is sent once its last frame has ended, and no
# report may have left by the time the commit has landed.
def commit_processing():
    name = "commit_processing"
    before = gen_cases.case_config(8, 12, (1, 138, 2, 137, 3, 136, 4, 135), ncs=13, c2=0x0300)
    after = gen_cases.case_config(8, 12, (29, 110, 44, 95, 60, 79, 17, 122), ncs=26, c1=0x0180,
                                  c2=0x0500)
    return commit_while_processing(name, "Commit of new roots, NCS and thresholds while 8200 is "
                                   "processed.", [
        gen_cases.segment(before, [gen_cases.occasion(8200, [User(5, 0.02), User(30, 0.05)],
                                                      snr_db=-3.0, seed=820)]),
        gen_cases.segment(after, [gen_cases.occasion(8201, [User(4, 0.03), User(12, 0.01)],
                                                     snr_db=-3.0, seed=821)])])


def commit_while_processing(name, description, segments):
    """Two one-occasion segments, the second committed once the first occasion has ended."""
    folder, case = write_case(name, description, segments)
    plan = new_plan(name, folder)
    for frame in case["report_frames"]:
        plan.report(frame)
    plan.profiles = list(case["profile_values"])

    start(plan, case)
    plan.command("wait_aligned", 1500)
    plan.command("segment", 0)
    last = max(f[2] for f in case["segments"][0]["frames"])
    plan.command("wait_chars", last + 50, 1000)
    top_plan.commit_segment(plan, case, 1)
    plan.command("expect_reports", 0)
    plan.command("wait_segment", 200)
    plan.command("wait_reports", 1, 1000)
    play_segment(plan, case, 1, 2)
    top_plan.final_counters(plan, 2, 0, 0, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Restart below the lost number with skewed lanes
# ---------------------------------------------------------------------------
# The front end restarts at 0 after 701 is lost. Lanes 4 to 7 of occasion 0
# lag by 60 us, so the frames of 1 on lanes 0 to 3 end before 0 is complete.
# After the restart the store must behave as it would without the loss: 0
# is dropped by the newer occasion (reason 2), its late frames are counted,
# and 1 and 2 are reported whole.
RESTART_SKEW = 2880


def restart_skew():
    name = "restart_skew"
    config = gen_cases.case_config(8, 1, (1, 138), c2=0x0600)
    restart = [gen_cases.occasion(0, [User(8, 0.03)], snr_db=0.0, seed=72,
                                  skews=[0] * 4 + [RESTART_SKEW] * 4),
               gen_cases.occasion(1, [User(3, 0.01)], snr_db=0.0, seed=73,
                                  skews=[-RESTART_SKEW] * 4 + [0] * 4),
               gen_cases.occasion(2, [User(10, 0.02)], snr_db=0.0, seed=74, gap=2000)]
    folder, case = write_case(name, "Restart at 0 after link loss, lanes 4 to 7 of 0 late.", [
        gen_cases.segment(config, [
            gen_cases.occasion(700, [User(1, 0.02)], snr_db=0.0, seed=70),
            gen_cases.occasion(701, [User(1, 0.02)], snr_db=0.0, seed=71,
                               missing=[(0, k) for k in range(4, 8)])], stop_us=20.0),
        gen_cases.segment(config, restart)])
    plan = new_plan(name, folder)

    # the restart segment through the store rules from reset, where the flag is set
    frames = [occasion.Frame(record[2] / gen_cases.CHARS_PER_US, record[3], config.format_code,
                             config.scs, config.streams, config.repetitions, record[4],
                             record[5], record[6], record[0])
              for record in case["segments"][1]["frames"]]
    outcome = occasion.expected_reports(frames, config)
    first = case["report_frames"][:2]
    for frame in first:
        plan.report(frame)
    profiles = profiles_of(case, 0)
    for report in outcome["reports"]:
        if report.kind == "drop":
            plan.report(ethernet.ethernet_frame(ethernet.drop_payload(
                report.sequence, report.reason, config.format_code, config.scs, config.streams,
                config.repetitions)))
        else:
            occ = restart[report.sequence]
            bins, result = occasion_result(config, occ)
            plan.report(ethernet.ethernet_frame(ethernet.detection_payload(
                report.sequence, config, result["thresholds"], result["entries"])))
            profiles += [value for profile in result["profiles"] for value in profile]
    late = outcome["counters"]["late"]
    plan.profiles = profiles

    plan.command("wait_us", START_US)
    top_plan.commit_segment(plan, case, 0)
    plan.command("wait_aligned", 1500)
    plan.command("segment", 0)
    plan.command("wait_segment", segment_us(case, 0))
    plan.command("stop_clock", 20)
    plan.command("wait_reports", 2, 1000)
    play_segment(plan, case, 1, len(plan.reports), 1500)
    detections = sum(1 for r in outcome["reports"] if r.kind == "detection") + 1
    top_plan.final_counters(plan, detections, len(plan.reports) - detections, late, 0, 0)
    plan.command("finish", 1000)
    return plan


# ---------------------------------------------------------------------------
# Link restart rule
# ---------------------------------------------------------------------------
# The testbench prints the time from the forwarded clock's return to every
# lane aligned after the first stop. After the second stop the front end
# sends idles for LINK_IDLE_US and then its first occasion, which must be
# processed whole.
LINK_IDLE_US = 1500


def link_restart():
    name = "link_restart"
    config = gen_cases.case_config(8, 1, (1, 138), c2=0x0600)
    folder, case = write_case(name, "First occasion sent 1.5 ms after the link clock returns.", [
        gen_cases.segment(config, [gen_cases.occasion(8500, [User(2, 0.01)], snr_db=0.0,
                                                      seed=850)], stop_us=20.0),
        gen_cases.segment(config, [gen_cases.occasion(8501, [User(7, 0.02)], snr_db=0.0,
                                                      seed=851)])])
    plan = new_plan(name, folder)
    for frame in case["report_frames"]:
        plan.report(frame)
    plan.profiles = list(case["profile_values"])

    plan.command("wait_us", START_US)
    top_plan.commit_segment(plan, case, 0)
    play_segment(plan, case, 0, 1)
    plan.command("stop_clock", 20)
    plan.command("wait_aligned", 3000)
    plan.command("stop_clock", 20)
    plan.command("wait_us", LINK_IDLE_US)
    play_segment(plan, case, 1, 2, aligned=False)
    top_plan.final_counters(plan, 2, 0, 0, 0, 0)
    plan.access([read(CNT_LINK_LOSSES, 2)])
    plan.command("finish", 1000)
    return plan


CASES = {
    "capture_replay": capture_replay,
    "no_free_slot": no_free_slot,
    "readout_live": readout_live,
    "replay_live": replay_live,
    "capture_refusals": capture_refusals,
    "reset_sram_capture": reset_sram_capture,
    "reset_ctrl_mdio": reset_ctrl_mdio,
    "mdio_link": mdio_link,
    "flash_valid": flash_valid,
    "flash_outcomes": flash_outcomes,
    "clock_monitor": clock_monitor,
    "clock_stops": clock_stops,
    "commit_processing": commit_processing,
    "restart_skew": restart_skew,
    "link_restart": link_restart,
}


# ---------------------------------------------------------------------------
# Frames injected into the frame checks, for check_the_checks.sh
# ---------------------------------------------------------------------------
# A readout of 600 words is injected as frames of the given sizes, and a
# reply carries a field that must lie in a range. Variants damage one of them.
def injected(variant):
    name = "inject_" + variant
    plan = new_plan(name, os.path.join(ROOT, "build", "toptb", "cases", name))
    words = [(k * 0x9E3779B1) & FULL for k in range(600)]
    masks = [FULL] * 600
    masks[7] = 0
    plan.readout(3, 1000, words, masks)
    sizes = {"split": (100, 256, 244)}.get(variant, (256, 256, 88))
    frames, first = [], 0
    for size in sizes:
        chunk = words[first:first + size]
        last = first + size == len(words)
        if variant == "word" and first == 256:
            chunk = [chunk[0] ^ 1] + chunk[1:]
        if variant == "last" and last:
            last = False
        frames.append(ethernet.ethernet_frame(capture.readout_payload(3, 1000 + first, chunk, last)))
        first += size
    if variant == "missing":
        frames = frames[:1] + frames[2:]
    reply = ethernet.ethernet_frame(ethernet.reply_payload(
        9, [(0, CLOCK_FREQ0, 120003 if variant == "range" else 120001)]))
    plan.replies.append((reply, report_mask(reply, range(12, 16))))
    plan.ranges.append((0, top_plan.OPERATIONS + 4, 119998, 120002, 0))
    for frame in frames + [reply]:
        plan.command("inject", len(plan.requests))
        plan.requests.append(frame)
    plan.command("finish", 10)
    return plan


INJECTED = {"inject_" + v: (lambda v=v: injected(v))
            for v in ("good", "split", "word", "last", "missing", "range")}
