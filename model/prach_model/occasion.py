# ---------------------------------------------------------------------------
# occasion.py : event-level model of the occasion store rules
# ---------------------------------------------------------------------------
import math
from dataclasses import dataclass, field

from .ethernet import (DROP_CRC, DROP_HEADER, DROP_LINK, DROP_NEWER, DROP_OVERRUN,
                       DROP_TIMEOUT)

BUFFERS = 2
JOB_CYCLES = 224

# Events closer than this to a timeout may land on either side of it in the RTL,
# whose time base counts whole microseconds behind a synchronizer.
TIMEOUT_MARGIN_US = 3.0

# The processing time is an estimate, so an opening this close to a buffer
# release, as a fraction of the estimate, is flagged as undecided.
OVERRUN_MARGIN = 0.5


# ---------------------------------------------------------------------------
# Events
# ---------------------------------------------------------------------------
@dataclass
class Frame:
    """A lane frame as it ends at the store (time in us), with its header and CRC outcome."""
    time: float
    sequence: int
    format_code: int
    scs: int
    streams: int
    repetitions: int
    repetition: int
    stream: int
    crc_ok: bool = True
    lane: int = 0


@dataclass
class LinkLoss:
    """Link clock loss (lane None) or lane alignment loss, cutting a frame of occasion cut or none."""
    time: float
    lane: object = None
    cut: object = None


@dataclass
class Commit:
    """A committed configuration that reaches the core at a time in us."""
    time: float
    config: object


# ---------------------------------------------------------------------------
# Outcomes
# ---------------------------------------------------------------------------
@dataclass
class Report:
    """Expected report: detection or drop, occasion number, reason, tag, time and config copy."""
    kind: str
    sequence: int
    reason: int
    tag: int
    time: float
    config: object
    order: int = 0
    vectors: dict = field(default_factory=dict)


def is_older(x, last):
    """Occasion number x is older than last: (last - x) mod 65536 is from 1 to 32767."""
    return 1 <= (last - x) % 65536 <= 32767


def processing_us(config, engines=7, clock_mhz=125.0, job_cycles=JOB_CYCLES):
    """Time from hand-over until the store buffer is released, at one job per job_cycles."""
    jobs = math.ceil(config.vectors / engines) * len(config.roots)
    return jobs * job_cycles / clock_mhz


class OccasionStore:
    """Store rules of the specification applied event by event."""

    def __init__(self, config, engines=7, clock_mhz=125.0, job_cycles=JOB_CYCLES):
        self.config = config
        self.engines, self.clock_mhz, self.job_cycles = engines, clock_mhz, job_cycles
        self.filling = None
        self.last_closed = None
        self.flag = True
        self.opened = 0
        self.held = []
        self.processing_free = 0.0
        self.outcomes = []
        self.warnings = []
        self.counters = {"late": 0, "crc": 0, "overrun": 0, "header": 0, "duplicate": 0}

    # buffers and outcomes
    def release_buffers(self, now):
        self.held = [end for end in self.held if end > now]

    def close(self, occasion, kind, reason, now):
        report = Report(kind, occasion["sequence"], reason, occasion["tag"], now,
                        occasion["config"], occasion["order"], occasion["vectors"])
        self.outcomes.append(report)
        self.last_closed = occasion["sequence"]
        if self.filling is occasion:
            self.filling = None
        if kind == "detection":
            start = max(now, self.processing_free)
            self.processing_free = start + processing_us(occasion["config"], self.engines,
                                                         self.clock_mhz, self.job_cycles)
            self.held.append(self.processing_free)

    def open(self, item):
        sequence, now = item.sequence, item.time
        occasion = {"sequence": sequence, "tag": self.opened % 256, "order": self.opened,
                    "opened": now, "config": self.config, "vectors": {}}
        self.opened += 1
        self.flag = False

        # buffers still held by occasions waiting for or in processing
        margin = OVERRUN_MARGIN * processing_us(self.config, self.engines, self.clock_mhz,
                                                self.job_cycles)
        surely = sum(1 for end in self.held if end > now + margin)
        maybe = sum(1 for end in self.held if end > now - margin)
        self.release_buffers(now)
        if (surely >= BUFFERS) != (maybe >= BUFFERS):
            self.warnings.append("occasion %d opens at %.2f us, close to a buffer release"
                                 % (sequence, now))

        # the header check comes before the buffer check
        self.filling = occasion
        if not self.header_ok(item, occasion["config"]):
            self.counters["header"] += 1
            self.close(occasion, "drop", DROP_HEADER, now)
        elif len(self.held) >= BUFFERS:
            self.counters["overrun"] += 1
            self.close(occasion, "drop", DROP_OVERRUN, now)
        else:
            self.frame_of_filling(item)

    # timeout
    def advance(self, now):
        occasion = self.filling
        if occasion is None:
            return
        deadline = occasion["opened"] + occasion["config"].slot_us
        if abs(now - deadline) < TIMEOUT_MARGIN_US:
            self.warnings.append("event at %.2f us is close to the timeout at %.2f us"
                                 % (now, deadline))
        if deadline <= now:
            self.close(occasion, "drop", DROP_TIMEOUT, deadline)

    # frames
    def frame(self, item):
        now = item.time
        x = item.sequence
        if self.filling is not None and x == self.filling["sequence"]:
            self.frame_of_filling(item)
            return
        if not item.crc_ok:
            self.counters["crc"] += 1
            return

        # while the flag is set no number counts as closed
        closed = self.last_closed is not None and not self.flag
        if closed and (x == self.last_closed or is_older(x, self.last_closed)):
            self.counters["late"] += 1
            return
        if self.filling is not None:
            self.close(self.filling, "drop", DROP_NEWER, now)
        self.open(item)

    def frame_of_filling(self, item):
        occasion = self.filling
        copy = occasion["config"]
        now = item.time
        if not item.crc_ok:
            self.counters["crc"] += 1
            self.close(occasion, "drop", DROP_CRC, now)
            return
        if not self.header_ok(item, copy):
            self.counters["header"] += 1
            self.close(occasion, "drop", DROP_HEADER, now)
            return
        vector = item.repetition * copy.streams + item.stream
        if vector in occasion["vectors"]:
            self.counters["duplicate"] += 1
            return
        occasion["vectors"][vector] = item
        if len(occasion["vectors"]) == copy.vectors:
            self.close(occasion, "detection", 0, now)

    @staticmethod
    def header_ok(item, copy):
        header = (item.format_code, item.scs, item.streams, item.repetitions)
        return (header == (copy.format_code, copy.scs, copy.streams, copy.repetitions)
                and item.repetition < copy.repetitions and item.stream < copy.streams
                and item.streams <= 16 and item.repetitions <= 12
                and item.lane == item.stream % 8)

    # link
    def link_loss(self, item):
        filling = self.filling
        if item.lane is None:
            self.flag = True
            if filling is not None:
                self.close(filling, "drop", DROP_LINK, item.time)
        elif filling is not None and item.cut == filling["sequence"]:
            self.close(filling, "drop", DROP_LINK, item.time)

    def run(self, events):
        for item in sorted(events, key=lambda event: event.time):
            self.advance(item.time)
            if isinstance(item, Frame):
                self.frame(item)
            elif isinstance(item, LinkLoss):
                self.link_loss(item)
            elif isinstance(item, Commit):
                self.config = item.config
            else:
                raise TypeError("unknown event %r" % (item,))
        return self


def expected_reports(events, config, engines=7, clock_mhz=125.0, job_cycles=JOB_CYCLES,
                     end_time=math.inf):
    """Reports in tag order, counters and timing warnings for a timed list of events."""
    store = OccasionStore(config, engines, clock_mhz, job_cycles).run(events)
    store.advance(end_time)
    reports = sorted(store.outcomes, key=lambda report: report.order)
    return {"reports": reports, "counters": dict(store.counters), "warnings": list(store.warnings)}
