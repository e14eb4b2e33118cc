# ---------------------------------------------------------------------------
# test_occasion.py : occasion store rules
# ---------------------------------------------------------------------------
import random

from prach_model import ethernet
from prach_model.detector import Config
from prach_model.occasion import Commit, Frame, LinkLoss, expected_reports, is_older

CONFIG = Config(streams=2, repetitions=2, format_code=6, scs=1, mu_ul=1, ncs=13)
SINGLE = Config(streams=1, repetitions=1, format_code=6, scs=1, mu_ul=1, ncs=13)
FRAME_US = 12.0


def frame(sequence, vector, time, config=CONFIG, crc_ok=True, lane=None, **changes):
    repetition, stream = divmod(vector, config.streams)
    fields = dict(format_code=config.format_code, scs=config.scs, streams=config.streams,
                  repetitions=config.repetitions, repetition=repetition, stream=stream)
    fields.update(changes)
    if lane is None:
        lane = fields["stream"] % 8
    return Frame(time, sequence, crc_ok=crc_ok, lane=lane, **fields)


def occasion(sequence, start, config=CONFIG, vectors=None):
    if vectors is None:
        vectors = range(config.streams * config.repetitions)
    return [frame(sequence, j, start + FRAME_US * i, config) for i, j in enumerate(vectors)]


def run(events, config=CONFIG, end_time=100000.0):
    result = expected_reports(events, config, end_time=end_time)
    assert result["warnings"] == []
    return result


def outcomes(result):
    return [(report.sequence, report.kind, report.reason) for report in result["reports"]]


# ---------------------------------------------------------------------------
# Completion
# ---------------------------------------------------------------------------
def test_complete_occasion():
    result = run(occasion(40, 0.0))
    assert outcomes(result) == [(40, "detection", 0)]
    report = result["reports"][0]
    assert report.tag == 0
    assert report.time == 3 * FRAME_US
    assert sorted(report.vectors) == [0, 1, 2, 3]
    assert result["counters"]["late"] == 0 and result["counters"]["crc"] == 0


def test_frames_in_any_order_and_repeated_vector():
    events = occasion(7, 0.0, vectors=[3, 0, 3, 2, 0, 1])
    result = run(events)
    assert outcomes(result) == [(7, "detection", 0)]
    assert result["reports"][0].time == 5 * FRAME_US
    assert result["reports"][0].vectors[3].time == 0.0


def test_tags_count_every_opened_occasion():
    events = []
    for number in range(300):
        events += occasion(number, 50.0 * number, SINGLE)
    events.append(frame(300, 0, 50.0 * 300, SINGLE, crc_ok=True, repetitions=2))
    result = run(events, SINGLE)
    assert [report.tag for report in result["reports"]] == [n % 256 for n in range(301)]
    assert outcomes(result)[-1] == (300, "drop", ethernet.DROP_HEADER)


# ---------------------------------------------------------------------------
# Newer occasion and timeout
# ---------------------------------------------------------------------------
def test_newer_occasion_drops_filling():
    events = occasion(5, 0.0, vectors=[0, 1]) + occasion(6, 30.0)
    result = run(events)
    assert outcomes(result) == [(5, "drop", ethernet.DROP_NEWER), (6, "detection", 0)]
    assert [report.tag for report in result["reports"]] == [0, 1]
    assert result["reports"][0].time == 30.0


def test_timeout_after_one_slot():
    for config, slot in ((CONFIG, 500.0), (Config(streams=2, repetitions=2, scs=0), 1000.0)):
        events = occasion(9, 100.0, config, vectors=[0, 1, 2])
        events.append(frame(9, 3, 100.0 + slot + 20.0, config))
        result = run(events, config)
        assert outcomes(result) == [(9, "drop", ethernet.DROP_TIMEOUT)]
        assert result["reports"][0].time == 100.0 + slot
        assert result["counters"]["late"] == 1


def test_timeout_uses_spacing_of_the_copy():
    # a commit to 15 kHz while the occasion fills leaves its 500 us timeout alone
    slow = Config(streams=2, repetitions=2, scs=0)
    events = occasion(3, 0.0, vectors=[0]) + [Commit(10.0, slow)]
    result = run(events)
    assert outcomes(result) == [(3, "drop", ethernet.DROP_TIMEOUT)]
    assert result["reports"][0].time == 500.0
    assert result["reports"][0].config == CONFIG


# ---------------------------------------------------------------------------
# Late frames
# ---------------------------------------------------------------------------
def test_late_frames_of_closed_and_older_occasions():
    events = occasion(20, 0.0) + [frame(20, 1, 60.0), frame(19, 0, 70.0),
                                  frame(20, 0, 80.0, crc_ok=True, repetitions=5)]
    result = run(events)
    assert outcomes(result) == [(20, "detection", 0)]
    assert result["counters"]["late"] == 3
    assert result["counters"]["header"] == 0


def test_older_is_half_the_number_space():
    assert is_older(1, 2) and is_older(65535, 2) and is_older(2 - 32767 + 65536, 2)
    assert not is_older(2, 2) and not is_older(3, 2) and not is_older(2 + 32768, 2)
    assert not is_older(0, 65535)

    events = occasion(2, 0.0, SINGLE) + occasion(65535, 50.0, SINGLE) \
        + occasion(32770, 100.0, SINGLE) + occasion(32765, 150.0, SINGLE)
    result = run(events, SINGLE)
    assert outcomes(result) == [(2, "detection", 0), (32770, "detection", 0)]
    assert result["counters"]["late"] == 2


# ---------------------------------------------------------------------------
# Bad CRC and header checks
# ---------------------------------------------------------------------------
def test_bad_crc_of_filling_occasion():
    events = occasion(11, 0.0, vectors=[0, 1]) + [frame(11, 1, 30.0, crc_ok=False)]
    result = run(events)
    assert outcomes(result) == [(11, "drop", ethernet.DROP_CRC)]
    assert result["counters"]["crc"] == 1


def test_bad_crc_of_other_number_is_discarded():
    events = [frame(12, 0, 0.0, crc_ok=False)] + occasion(11, 10.0, vectors=[0, 1]) \
        + [frame(13, 2, 40.0, crc_ok=False)] + occasion(11, 50.0, vectors=[2, 3])
    result = run(events)
    assert outcomes(result) == [(11, "detection", 0)]
    assert result["counters"]["crc"] == 2


def test_header_disagreement_drops_filling():
    for changes in ({"repetitions": 4}, {"streams": 3}, {"format_code": 5}, {"scs": 0},
                    {"repetition": 2}, {"stream": 2}):
        events = occasion(30, 0.0, vectors=[0]) + [frame(30, 1, 20.0, **changes)]
        result = run(events)
        assert outcomes(result) == [(30, "drop", ethernet.DROP_HEADER)], changes


def test_frame_on_wrong_lane_disagrees():
    events = occasion(31, 0.0, vectors=[0]) + [frame(31, 1, 20.0, lane=0)]
    result = run(events)
    assert outcomes(result) == [(31, "drop", ethernet.DROP_HEADER)]


def test_first_frame_checked_against_commit():
    wide = Config(streams=4, repetitions=2, scs=1, mu_ul=1)
    events = [Commit(0.0, wide)] + occasion(1, 10.0, CONFIG, vectors=[0]) \
        + occasion(2, 100.0, wide)
    result = run(events)
    assert outcomes(result) == [(1, "drop", ethernet.DROP_HEADER), (2, "detection", 0)]
    assert result["reports"][0].tag == 0
    assert result["reports"][1].config == wide


# ---------------------------------------------------------------------------
# Link loss
# ---------------------------------------------------------------------------
def test_link_loss_drops_filling_and_restart_from_zero_is_accepted():
    events = occasion(0, 0.0) + occasion(1, 100.0) + occasion(2, 200.0, vectors=[0, 1]) \
        + [LinkLoss(230.0)] + occasion(0, 600.0) + occasion(1, 700.0)
    result = run(events)
    assert outcomes(result) == [(0, "detection", 0), (1, "detection", 0),
                                (2, "drop", ethernet.DROP_LINK),
                                (0, "detection", 0), (1, "detection", 0)]
    assert result["counters"]["late"] == 0


def test_restart_at_the_lost_number():
    # link lost in occasion 0 and the front end restarts at 0
    events = occasion(0, 0.0, vectors=[0, 1]) + [LinkLoss(30.0)] + occasion(0, 400.0)
    result = run(events)
    assert outcomes(result) == [(0, "drop", ethernet.DROP_LINK), (0, "detection", 0)]
    assert result["counters"]["late"] == 0


def test_restart_at_last_closed_number_without_filling():
    events = occasion(8, 0.0) + [LinkLoss(100.0)] + occasion(8, 400.0)
    result = run(events)
    assert outcomes(result) == [(8, "detection", 0), (8, "detection", 0)]


def test_flag_clears_when_an_occasion_opens():
    events = occasion(4, 0.0) + [LinkLoss(100.0)] + occasion(1, 400.0) \
        + [frame(1, 0, 500.0), frame(0, 0, 510.0)]
    result = run(events)
    assert outcomes(result) == [(4, "detection", 0), (1, "detection", 0)]
    assert result["counters"]["late"] == 2


def test_lane_loss_between_frames_keeps_occasion():
    # stream 0 and 1 travel on lanes 0 and 1, so a loss on lane 5 cuts none of their frames
    events = occasion(14, 0.0, vectors=[0, 1]) + [LinkLoss(30.0, lane=5)] \
        + occasion(14, 40.0, vectors=[2, 3])
    result = run(events)
    assert outcomes(result) == [(14, "detection", 0)]


def test_lane_loss_never_sets_flag():
    events = occasion(15, 0.0) + [LinkLoss(60.0, lane=2), frame(15, 0, 100.0),
                                  frame(14, 0, 110.0)]
    result = run(events)
    assert outcomes(result) == [(15, "detection", 0)]
    assert result["counters"]["late"] == 2


# ---------------------------------------------------------------------------
# Overrun
# ---------------------------------------------------------------------------
def test_overrun_when_both_buffers_are_held():
    events = occasion(1, 0.0, SINGLE) + occasion(2, 1.0, SINGLE) + occasion(3, 2.0, SINGLE) \
        + [frame(3, 0, 3.0, SINGLE)] + occasion(4, 60.0, SINGLE)
    result = run(events, SINGLE)
    assert outcomes(result) == [(1, "detection", 0), (2, "detection", 0),
                                (3, "drop", ethernet.DROP_OVERRUN), (4, "detection", 0)]
    assert [report.tag for report in result["reports"]] == [0, 1, 2, 3]
    assert result["counters"]["overrun"] == 1
    assert result["counters"]["late"] == 1


def test_header_check_comes_before_overrun():
    events = occasion(1, 0.0, SINGLE) + occasion(2, 1.0, SINGLE) \
        + [frame(3, 0, 2.0, SINGLE, repetitions=2)]
    result = run(events, SINGLE)
    assert outcomes(result)[-1] == (3, "drop", ethernet.DROP_HEADER)
    assert result["counters"]["overrun"] == 0


# ---------------------------------------------------------------------------
# One outcome per opened occasion
# ---------------------------------------------------------------------------
def test_random_traffic_gives_one_report_per_tag():
    rng = random.Random(17)
    events, time = [], 0.0
    for _ in range(3000):
        time += rng.choice([1.0, 5.0, 12.0, 40.0, 300.0])
        choice = rng.random()
        if choice < 0.01:
            events.append(LinkLoss(time, lane=rng.choice([None, rng.randrange(8)])))
            continue
        number = rng.randrange(12)
        vector = rng.randrange(4)
        events.append(frame(number, vector, time, crc_ok=rng.random() > 0.05,
                            repetitions=2 if rng.random() > 0.02 else 3))
    result = expected_reports(events, CONFIG, end_time=time + 1000.0)
    orders = [report.order for report in result["reports"]]
    assert orders == list(range(len(orders)))
    assert [report.tag for report in result["reports"]] == [n % 256 for n in orders]
    assert len(orders) > 50
