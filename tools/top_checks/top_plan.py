#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_plan.py : testbench plans and expected frames for top cases
# ---------------------------------------------------------------------------
import argparse
import json
import os
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import gen_cases                  # noqa: E402
from prach_model import ethernet  # noqa: E402

HOST_SOURCE = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x10])
FIXED_SEQUENCE = 0x1000
OWN = os.path.join(ROOT, "build", "toptb", "cases")
PLANS = os.path.join(ROOT, "build", "toptb", "plans")

# The MAC takes no frame until the flash parameters have been read, about
# 70 us after power-up, so the first request waits longer than that.
START_US = 150

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
ID = 0x0000
VERSION = 0x0004
CONTROL = 0x0008
STATUS = 0x000C
CFG_FORMAT = 0x0010
CFG_SEARCH = 0x0014
CFG_C1 = 0x0018
CFG_C2 = 0x001C
CFG_ROOT0 = 0x0020
HOST_MAC_HI = 0x0040
HOST_MAC_LO = 0x0044
BOARD_MAC_HI = 0x0048
BOARD_MAC_LO = 0x004C
CFG_CAPTURE = 0x0050
CFG_CAPTURE_ARG = 0x0054
CAPTURE_CMD = 0x0058
READOUT_OFFSET = 0x005C
READOUT_COUNT = 0x0060
CAPTURE_STATUS = 0x0064
SLOTS_KEPT = 0x0068
MDIO_CONTROL = 0x0070
MDIO_COMMAND = 0x0074
MDIO_STATUS = 0x0078
FLASH_STATUS = 0x0080
CLOCK_STATUS = 0x0090
CLOCK_FREQ0 = 0x0094
CNT_OCCASIONS = 0x0100
CNT_DROPS = 0x0104
CNT_LATE_FRAMES = 0x0108
CNT_CRC_ERRORS = 0x010C
CNT_DISCARDED = 0x0110
CNT_OVERRUNS = 0x0114
CNT_CODE_ERRORS = 0x0118
CNT_ALIGN_LOSSES = 0x011C
CNT_LINK_LOSSES = 0x0120
CNT_REQUESTS = 0x0124

# STATUS after a commit: clock present, four PLLs locked, Ethernet link up,
# no commit pending. The lane bits are left out because a lane may retrain.
STATUS_SETTLED = (0x3F00, 0x7F00)

# Payload offset of the first operation in a wire frame
PAYLOAD = 8 + 14
OPERATIONS = PAYLOAD + 8


def read(address, value=0, mask=0xFFFFFFFF):
    return (0, address, value, mask)


def write(address, value):
    return (1, address, value, 0xFFFFFFFF)


def read_range(address, *limits):
    """A read whose value must lie in a range; limits are (low, high, grade), grade 0 for any."""
    return (0, address, limits[0][0], 0, limits)


# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------
class Plan:
    """Commands, request frames and expected replies, reports and profiles of one run."""

    def __init__(self, name, folder, output):
        self.name, self.folder, self.output = name, folder, output
        self.commands = []
        self.requests = []
        self.replies = []
        self.reports = []
        self.profiles = []
        self.readouts = []
        self.ranges = []
        self.sequence = FIXED_SEQUENCE
        self.host_mac = ethernet.HOST_MAC
        self.board_mac = ethernet.BOARD_MAC

    def command(self, *words):
        self.commands.append(" ".join(str(word) for word in words))

    def wire_request(self, frame, reply, mask=None, wait_us=200):
        """Send a whole request frame and expect a reply (mask bytes of 0 are not compared)."""
        self.command("request", len(self.requests))
        self.requests.append(frame)
        if reply is not None:
            self.replies.append((reply, mask or bytes([0xFF]) * len(reply)))
            self.command("wait_replies", len(self.replies), wait_us)

    def access(self, operations, sequence=None, status=0, wait=True, destination=None):
        """A request of (opcode, address, value, mask) operations and its reply."""
        if sequence is None:
            sequence = self.sequence
            self.sequence += 1
        fields = [operation[:3] for operation in operations]
        request = ethernet.ethernet_frame(ethernet.request_payload(sequence, fields),
                                          destination=destination or self.board_mac,
                                          source=HOST_SOURCE)
        reply = ethernet.ethernet_frame(ethernet.reply_payload(sequence, fields, status),
                                        destination=self.host_mac, source=self.board_mac)
        mask = bytearray([0xFF]) * len(reply)
        for i, operation in enumerate(operations):
            offset = OPERATIONS + 8 * i + 4
            mask[offset:offset + 4] = struct.pack(">I", operation[3])
            for low, high, grade in operation[4] if len(operation) > 4 else ():
                self.ranges.append((len(self.replies), offset, low, high, grade))
        # a refused request may return its operations in any form
        if status:
            mask[OPERATIONS:] = bytes(len(mask) - OPERATIONS)
        # the FCS covers masked bytes, so it is left out with them
        if status or any(operation[3] != 0xFFFFFFFF for operation in operations):
            mask[-4:] = bytes(4)
        self.command("request", len(self.requests))
        self.requests.append(request)
        self.replies.append((reply, bytes(mask)))
        if wait:
            self.command("wait_replies", len(self.replies), 200)
        return sequence

    def dropped(self, frame):
        """A request frame that the MAC must drop, so no reply is expected."""
        self.command("request", len(self.requests))
        self.requests.append(frame)
        self.command("wait_us", 20)

    def report(self, frame, mask=None):
        self.reports.append((frame, mask or bytes([0xFF]) * len(frame)))

    def readout(self, slot, offset, values, masks):
        """A readout command's words, in frames from the board to the host MAC."""
        header = bytes(self.host_mac) + bytes(self.board_mac) + struct.pack(">H", ethernet.ETHERTYPE)
        self.readouts.append((slot, offset, list(values), list(masks), header))

    def write(self):
        os.makedirs(self.output, exist_ok=True)

        def dump(name, frames):
            path = os.path.join(self.output, name)
            with open(path, "w") as handle:
                for frame in frames:
                    handle.write("".join("%02x\n" % b for b in frame))
            return path

        lines = ["folder " + self.folder]
        lines.append("requests " + dump("requests.mem", self.requests))
        lines.append("replies %s %s" % (dump("replies.mem", [r for r, _ in self.replies]),
                                        dump("replies_mask.mem", [m for _, m in self.replies])))
        lines.append("reports %s %s" % (dump("reports.mem", [r for r, _ in self.reports]),
                                        dump("reports_mask.mem", [m for _, m in self.reports])))
        path = os.path.join(self.output, "profiles.mem")
        with open(path, "w") as handle:
            handle.write("".join("%012x\n" % value for value in self.profiles))
        lines.append("profiles " + path)
        words = [w for readout in self.readouts for w in readout[2]]
        masks = [m for readout in self.readouts for m in readout[3]]
        for name, values in (("readout_words.mem", words), ("readout_mask.mem", masks)):
            with open(os.path.join(self.output, name), "w") as handle:
                handle.write("".join("%09x\n" % value for value in values))
        lines.append("readouts %s %s" % (os.path.join(self.output, "readout_words.mem"),
                                         os.path.join(self.output, "readout_mask.mem")))
        base = 0
        for i, (slot, offset, values, _, header) in enumerate(self.readouts):
            lines.append("readout_frame %d %d %d %d %d %s" % (i, slot, offset, len(values), base,
                                                             header.hex()))
            base += len(values)
        lines += ["reply_range %d %d %d %d %d" % item for item in self.ranges]
        for kind, frames in (("request_frame", self.requests),
                             ("reply_frame", [r for r, _ in self.replies]),
                             ("report_frame", [r for r, _ in self.reports])):
            offset = 0
            for i, frame in enumerate(frames):
                lines.append("%s %d %d %d" % (kind, i, offset, len(frame)))
                offset += len(frame)
        lines += self.commands
        with open(os.path.join(self.output, "plan.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------
def read_frames(path):
    with open(path) as handle:
        return [bytes.fromhex(line.strip()) for line in handle if line.strip()]


def read_profiles(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(folder):
    with open(os.path.join(folder, "case.json")) as handle:
        case = json.load(handle)
    case["request_frames"] = read_frames(os.path.join(folder, "requests.hex"))
    case["reply_frames"] = read_frames(os.path.join(folder, "replies.hex"))
    case["report_frames"] = read_frames(os.path.join(folder, "reports.hex"))
    case["profile_values"] = read_profiles(os.path.join(folder, "profiles.hex"))
    return case


def segment_offsets(case):
    """Model start time of every segment, as the case writer places them."""
    offsets, offset = [], 0.0
    for seg in case["segments"]:
        offsets.append(offset)
        offset += seg["characters"] / 48.0 + 20000.0
    return offsets


def reports_before(case, time_us):
    return sum(1 for report in case["reports"] if report["time_us"] < time_us)


def slot_us(config):
    return 500 if config["scs"] else 1000


def final_counters(plan, occasions, drops, late, crc, overruns, discarded=0):
    plan.access([read(CNT_OCCASIONS, occasions), read(CNT_DROPS, drops),
                 read(CNT_LATE_FRAMES, late), read(CNT_CRC_ERRORS, crc),
                 read(CNT_DISCARDED, discarded), read(CNT_OVERRUNS, overruns)])


def commit_segment(plan, case, k):
    """Send the configuration request of segment k and check that the commit has landed."""
    plan.wire_request(case["request_frames"][k], case["reply_frames"][k])
    plan.command("wait_us", 5)
    plan.access([read(STATUS, *STATUS_SETTLED)])


def inner_commits(plan, case, k):
    """Commits made while segment k plays, each sent once the frames before it have ended
    and seen in the core before the next frame ends. Returns the last set committed."""
    seg = case["segments"][k]
    committed = None
    for commit in seg.get("commits", []):
        committed = commit["config"]
        after = commit["after"] + 1
        plan.command("wait_chars", after + int(gen_cases.COMMIT_DELAY_US * gen_cases.CHARS_PER_US),
                     segment_us(case, k))
        index = commit["request"]
        plan.wire_request(case["request_frames"][index], case["reply_frames"][index])
        plan.access([read(STATUS, *STATUS_SETTLED)])
        next_end = min(frame[2] for frame in seg["frames"] if frame[1] >= after)
        plan.command("expect_chars_below", next_end + 1)
    return committed


def new_plan(name, folder):
    return Plan(name, os.path.relpath(folder, ROOT), os.path.join(PLANS, name))


def write_case(name, description, segments):
    folder = os.path.join(OWN, name)
    gen_cases.build_case(name, {"description": description, "segments": segments}, folder)
    return folder, load_case(folder)


def play_segment(plan, case, k, reports, wait=1000, aligned=True):
    if aligned:
        plan.command("wait_aligned", 1500)
    plan.command("segment", k)
    plan.command("wait_segment", segment_us(case, k))
    plan.command("wait_reports", reports, wait)


def segment_us(case, k):
    return int(case["segments"][k]["characters"] / gen_cases.CHARS_PER_US * 1.1) + 100


def play_case(plan, case, ppm=0):
    """Play every segment of a generated case with its reports, profiles and counters."""
    plan.command("wait_us", START_US)
    plan.profiles = list(case["profile_values"])
    for frame in case["report_frames"]:
        plan.report(frame)
    if ppm:
        plan.command("ppm", ppm)
    offsets = segment_offsets(case) + [float("inf")]
    previous = None
    for k, seg in enumerate(case["segments"]):
        # a segment with the configuration already committed needs no host action
        if seg["config"] != previous:
            commit_segment(plan, case, k)
            previous = seg["config"]
        plan.command("wait_aligned", 1500)
        plan.command("segment", k)
        previous = inner_commits(plan, case, k) or previous
        plan.command("wait_segment", segment_us(case, k))
        if seg["link_clock_stop_after"]:
            plan.command("stop_clock", int(seg["stop_us"]))
        plan.command("wait_reports", reports_before(case, offsets[k + 1]),
                     2 * slot_us(seg["config"]) + 1000)
    counters = case["counters"]
    detections = sum(1 for r in case["reports"] if r["kind"] == "detection")
    final_counters(plan, detections, len(case["reports"]) - detections, counters["late"],
                   counters["crc"], counters["overrun"])
    plan.command("finish", 2000)


def main():
    parser = argparse.ArgumentParser(description="write testbench plans for top cases")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "top"))
    parser.add_argument("--output", default=os.path.join(ROOT, "build", "toptb", "plans"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    for name in args.names:
        folder = os.path.join(args.cases, name)
        plan = Plan(name, os.path.relpath(folder, ROOT), os.path.join(args.output, name))
        play_case(plan, load_case(folder))
        plan.write()
        print(name)


if __name__ == "__main__":
    main()
