import pytest

from dfs_model import (HoldEdge, LaneDetector, POWER_MAX, SliceConfig, frequency_estimate,
                       peak_code)


def detector(**settings):
    return LaneDetector(SliceConfig(**settings))


def feed(lane, samples, start=0, spacing=10):
    events = []
    for k, sample in enumerate(samples):
        event = lane.sample(start + k * spacing, *sample)
        if event is not None:
            events.append(event)
    return events


# thresholds

def test_lead_edge_needs_power_above_eight_floors():
    lane = detector(floor_shift=15)
    assert feed(lane, [(16, 16)]) == []
    assert lane.state == "idle"
    lane.sample(100, 15, 17)
    assert lane.state == "open"


def test_trail_edge_needs_power_below_four_floors():
    lane = detector(floor_shift=15)
    events = feed(lane, [(15, 17), (16, 0), (0, 16)])
    assert events == []
    assert lane.state == "open"
    event = lane.sample(100, 15, 5)
    assert lane.state == "idle"
    assert event.width == 3
    assert not event.truncated


def test_floor_min_raises_thresholds():
    lane = detector(floor_init=4, floor_min=16, floor_shift=15)
    lane.sample(0, 8, 8)
    assert lane.state == "idle"
    lane.sample(10, 8, 9)
    assert lane.state == "open"


def test_thresholds_saturate():
    config = SliceConfig(lead_shift=8, trail_shift=5)
    assert config.thresholds(1 << 20) == (POWER_MAX, POWER_MAX)
    assert config.thresholds(1 << 17) == (POWER_MAX, 1 << 22)
    lane = LaneDetector(SliceConfig(lead_shift=8, floor_init=1 << 20))
    lane.sample(0, -2048, -2048)
    assert lane.state == "idle"


def test_hold_edges_six_cycles_after_samples():
    lane = detector(floor_shift=15)
    feed(lane, [(100, 0), (100, 0), (1, 0)], start=40, spacing=27)
    assert lane.holds == [HoldEdge(46, 0, 1), HoldEdge(100, 0, 0)]


# floor arithmetic

def test_floor_iir_shifts_arithmetically():
    lane = detector()
    feed(lane, [(0, 0)])
    assert lane.floor(0) == 63
    feed(lane, [(0, 0)], start=10)
    assert lane.floor(0) == 62
    feed(lane, [(15, 10)], start=20)
    assert lane.floor(0) == 66


def test_floor_not_updated_inside_pulse():
    lane = detector()
    feed(lane, [(100, 0), (100, 0)])
    assert lane.floor(0) == 64
    feed(lane, [(10, 0)], start=20)
    assert lane.floor(0) == 64 + ((100 - 64) >> 6)


# forced end

def test_max_width_ends_pulse_without_event_and_waits_low():
    lane = detector(max_width=3)
    events = feed(lane, [(100, 0)] * 5)
    assert events == []
    assert lane.state == "wait_low"
    assert lane.holds == [HoldEdge(6, 0, 1), HoldEdge(26, 0, 0)]
    assert lane.floor(0) == 371

    # 1800 is not below 371 << 2, so the lane stays in wait-low
    feed(lane, [(30, 30)], start=50)
    assert lane.state == "wait_low"
    assert lane.floor(0) == 393

    feed(lane, [(0, 0)], start=60)
    assert lane.state == "idle"
    assert lane.floor(0) == 386


def test_event_width_below_max_width():
    lane = detector(max_width=3)
    events = feed(lane, [(100, 0), (100, 0), (1, 0)])
    assert [event.width for event in events] == [2]


# blanking

def test_blanked_sample_truncates_pulse():
    lane = detector()
    feed(lane, [(100, 0), (90, 0), (80, 0)])
    event = lane.sample(30, 100, 0, blanked=True)
    assert event.truncated
    assert event.width == 3
    assert event.close_cycle == 30
    assert lane.holds[-1] == HoldEdge(36, 0, 0)
    assert lane.floor(0) == 64


def test_blanked_sample_neither_detects_nor_feeds_floor():
    lane = detector()
    lane.sample(0, 2000, 0, blanked=True)
    lane.sample(10, 0, 0, blanked=True)
    assert lane.state == "idle"
    assert lane.floor(0) == 64


# retune

def test_retune_truncates_open_pulse_into_outgoing_slot():
    lane = detector()
    feed(lane, [(100, 0), (100, 0)])
    event = lane.retune_start(25, 3)
    assert event.slot == 0
    assert event.truncated
    assert event.width == 2
    assert lane.holds[-1] == HoldEdge(31, 0, 0)
    assert lane.slot == 3


def test_floor_saved_and_restored_per_lane_and_slot():
    lanes = [LaneDetector(SliceConfig(settle=0), lane) for lane in range(2)]
    feed(lanes[0], [(0, 0)])
    assert lanes[0].floor(0) == 63

    lanes[0].retune_start(100, 3)
    lanes[1].retune_start(100, 5)
    for lane in lanes:
        lane.retune_done(110)
    assert lanes[0].floor(0) == 63
    assert lanes[0].floor(3) == 64

    feed(lanes[0], [(0, 0), (0, 0)], start=200)
    feed(lanes[1], [(15, 10)], start=200)
    assert lanes[0].floor(3) == 62
    assert lanes[1].floor(5) == 68
    assert lanes[1].floor(0) == 64

    lanes[0].retune_start(300, 0)
    lanes[1].retune_start(300, 3)
    assert lanes[0].floor(0) == 63
    assert lanes[0].floor(3) == 62
    assert lanes[1].floor(3) == 64
    assert lanes[1].floor(5) == 68


def test_retune_returns_wait_low_lane_to_idle():
    lane = detector(max_width=2, settle=0)
    feed(lane, [(100, 0), (100, 0)])
    assert lane.state == "wait_low"
    assert lane.retune_start(30, 1) is None
    lane.retune_done(40)
    feed(lane, [(100, 0)], start=50)
    assert lane.state == "open"


def test_settle_counts_valid_samples_after_done():
    lane = detector(settle=3)
    lane.retune_start(0, 2)
    feed(lane, [(100, 0)] * 2, start=10)
    lane.sample(30, 100, 0)
    lane.retune_done(30)
    assert lane.state == "idle"
    lane.sample(40, 100, 0)
    lane.sample(50, 100, 0, blanked=True)
    lane.sample(60, 100, 0)
    assert lane.state == "idle"
    assert lane.floor(2) == 64
    lane.sample(70, 100, 0)
    assert lane.state == "open"
    assert lane.pulse["slot"] == 2


def test_done_without_retune_is_ignored():
    lane = detector(settle=2)
    lane.retune_done(0)
    lane.sample(10, 100, 0)
    assert lane.state == "open"


def test_settle_zero_detects_first_sample_after_done():
    lane = detector(settle=0)
    lane.retune_start(0, 1)
    lane.sample(10, 100, 0)
    lane.retune_done(15)
    lane.sample(20, 100, 0)
    assert lane.state == "open"


# peak and chirp

@pytest.mark.parametrize("power, code", [
    (0, (0, 0)), (1, (0, 0)), (2, (1, 0)), (3, (1, 1)), (6, (2, 1)),
    (0x800000, (23, 0)), (0xC00000, (23, 1)), (POWER_MAX, (23, 1)),
])
def test_peak_code(power, code):
    assert peak_code(power) == code


def test_event_peak_is_largest_power():
    lane = detector()
    events = feed(lane, [(100, 0), (0, 300), (200, 0), (1, 0)])
    assert (events[0].peak_e, events[0].peak_m) == (16, 0)
    assert events[0].word >> 9 & 0x3F == 16 << 1


def test_frequency_estimate():
    assert frequency_estimate(0, 1000, 1000, 0) == 15
    assert frequency_estimate(0, -1000, 1000, 0) == -16
    assert frequency_estimate(100, 30, 100, 0) == 2
    assert frequency_estimate(1, 1, 1, 0) == 1
    assert frequency_estimate(0, 0, 5, 5) == 0


def test_chirp_saturates():
    lane = detector()
    events = feed(lane, [(1000, 0), (0, -1000), (1000, 0), (0, 1000), (0, 0)])
    assert events[0].chirp == 15

    lane = detector()
    events = feed(lane, [(1000, 0), (0, 1000), (1000, 0), (0, -1000), (0, 0)])
    assert events[0].chirp == -16
    assert events[0].word >> 4 & 0x1F == 0x10


def test_frequency_uses_blanked_previous_sample():
    lane = detector()
    lane.sample(0, 1000, 0, blanked=True)
    lane.sample(10, 0, 1000)
    assert lane.pulse["f_first"] == 15


def test_close_samples_rejected():
    lane = detector()
    lane.sample(0, 0, 0)
    with pytest.raises(ValueError):
        lane.sample(3, 0, 0)
