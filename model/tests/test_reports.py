from dfs_model import (BlockModel, ClassifierConfig, PulseEvent, ReportBuffer, SliceConfig,
                       SliceModel, Template, calibrate_ts_offset, dropped_reports,
                       pulse_order_matches, split_by_source)


def event(**fields):
    values = dict(lane=1, slot=5, ts=0x89ABCDEF, width=0x123, peak_e=21, peak_m=1, chirp=-3,
                  truncated=True, open_cycle=0, close_cycle=1)
    values.update(fields)
    return PulseEvent(**values)


def test_pulse_event_word_fields():
    word = event().word
    assert word >> 59 == 0
    assert (word >> 27) & 0xFFFFFFFF == 0x89ABCDEF
    assert (word >> 15) & 0xFFF == 0x123
    assert (word >> 9) & 0x3F == 21 << 1 | 1
    assert (word >> 4) & 0x1F == 0b11101
    assert (word >> 3) & 1 == 1
    assert word & 7 == 5
    decoded = PulseEvent.decode(word)
    assert decoded["chirp"] == -3
    assert decoded["width"] == 0x123


def test_pulse_report_word_and_beats():
    word = event().report_word(3)
    assert word >> 62 == 0b01
    assert (word >> 59) & 7 == 3
    beats = event().beats()
    assert beats[0] == event().word & 0xFFFF
    assert sum(beat << (16 * k) for k, beat in enumerate(beats)) == event().word


def test_report_buffer_drops_when_full():
    buffer = ReportBuffer()
    assert [buffer.push(k) for k in range(6)] == [True] * 4 + [False] * 2
    assert buffer.dropped == 2
    assert buffer.pop() == 0
    assert buffer.push(6)
    assert dropped_reports([0, 3, 4, 2]) == [False, False, True, False]


def test_split_by_source_keeps_order():
    words = [event(ts=k).report_word(k % 2) for k in range(4)]
    groups = split_by_source(words)
    assert [PulseEvent.decode(word)["ts"] for word in groups[1]] == [1, 3]


def test_timestamp_offset_calibration():
    model = SliceModel(config=SliceConfig(bin_shift=0))
    first = model.queue_event(0, 0, 500)
    offset = calibrate_ts_offset(event(ts=20).word, first.open_cycle)
    assert offset == (20 - 500) & 0xFFFFFFFF
    calibrated = SliceModel(ts_offset=offset)
    assert calibrated.queue_event(0, 0, 600).ts == 120


def test_block_routes_lanes_and_blanking():
    block = BlockModel(slice_config=SliceConfig(settle=0), blank_mask=0b010)
    block.sample(0, 5, 100, 0, tx_blank=0b101)
    assert block.slices[2].lanes[1].state == "open"
    event = block.sample(10, 5, 100, 0, tx_blank=0b010)
    assert event.truncated
    assert block.report_words()[2] == [event.report_word(2)]


def test_block_dwell_reads_lane_slots_with_clear():
    config = ClassifierConfig(clear_on_read=True, conf_threshold=50)
    config.templates[0] = Template(pri_lo=0, pri_hi=255, minimum=2, weight=60)
    plan = [[(lane, 7 - lane) for lane in range(8)]]
    block = BlockModel(slice_config=SliceConfig(bin_shift=4, settle=0), classifier_config=config,
                       plan=plan)
    dwell = block.start_dwell()
    block.retune_start(100, dwell.slots)
    block.retune_done(110)
    for k in range(3):
        block.slices[1].queue_event(1, 4, 1000 + 160 * k)
    detections = block.finish_dwell(ts=5000)
    assert [(item.channel, item.lane) for item in detections] == [(3, 3)]
    assert block.slices[1].readout(4) == [0] * 256


def test_same_cycle_events_may_swap():
    model = SliceModel(config=SliceConfig(settle=0))
    model.sample(0, 0, 100, 0)
    model.sample(2, 1, 100, 0)
    events = model.retune_start(20, (1, 2))
    assert [(item.lane, item.slot, item.close_cycle) for item in events] == [(0, 0, 20), (1, 1, 20)]
    swapped = [events[1].report_word(0), events[0].report_word(0)]
    assert pulse_order_matches(swapped, events, 0)
    assert not pulse_order_matches(swapped[:1], events, 0)
    assert not pulse_order_matches(swapped, events, 1)
