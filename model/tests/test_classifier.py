from dfs_model import (ClassifierConfig, ClassifierModel, Detection, Template, decode_plan_entry,
                       dwell_sequence, encode_plan_entry, histogram_peak, plan_window_writes,
                       template_matches)


def histogram(counts):
    values = [0] * 256
    for bin_index, count in counts.items():
        values[bin_index] = count
    return values


def uniform_plan(*channels):
    return [[(channel, lane % 8) for lane in range(8)] for channel in channels]


# plan entries

def test_plan_entry_format():
    lanes = [(31, 7), (0, 0), (5, 3), (1, 1), (2, 2), (3, 4), (4, 5), (6, 6)]
    word = encode_plan_entry(lanes)
    assert word & 0xFF == 0xFF
    assert (word >> 16) & 0xFF == 5 << 3 | 3
    assert list(decode_plan_entry(word)) == lanes
    assert plan_window_writes([word])[1] == ((6 << 7) + 1, word >> 32)


# peak and matching

def test_peak_takes_lowest_bin_on_tie():
    assert histogram_peak(histogram({40: 7, 12: 7, 200: 3})) == (12, 7)
    assert histogram_peak(histogram({})) == (0, 0)


def test_template_range_and_minimum():
    template = Template(pri_lo=10, pri_hi=20, minimum=5)
    assert template_matches(histogram({10: 5}), template, 2)
    assert template_matches(histogram({20: 9}), template, 2)
    assert not template_matches(histogram({21: 9}), template, 2)
    assert not template_matches(histogram({15: 4}), template, 2)


def test_template_with_harmonic():
    template = Template(pri_lo=8, pri_hi=200, need_harmonic=True, minimum=5)
    assert template_matches(histogram({10: 5, 20: 2}), template, 2)
    assert not template_matches(histogram({10: 5, 20: 1}), template, 2)
    assert template_matches(histogram({10: 5, 20: 1}), template, 1)
    assert not template_matches(histogram({130: 9}), template, 0)
    assert template_matches(histogram({127: 9, 254: 2}), template, 2)


def test_template_registers():
    template = Template.from_registers(0x1_2010, 7, 300)
    assert (template.pri_lo, template.pri_hi, template.need_harmonic) == (0x10, 0x20, True)
    assert (template.minimum, template.weight) == (7, 300)


# confidence and decay

def decay_classifier(threshold=100):
    config = ClassifierConfig(num_pos=2, conf_threshold=threshold, decay_shift=2)
    config.templates[0] = Template(pri_lo=10, pri_hi=10, minimum=3, weight=400)
    plan = [[(5, 0)] + [(7, 0)] * 7, [(6, 0)] * 8]
    return ClassifierModel(config, plan)


def matching_histograms():
    return [histogram({10: 3})] + [histogram({})] * 7


def test_first_match_reports_detection():
    classifier = decay_classifier()
    classifier.manual_retune(0)
    detections = classifier.finish_dwell(matching_histograms(), ts=1234)
    assert detections == [Detection(5, 0, 400, 1234, 0)]
    assert classifier.stat(5, 0) == (400, 0, 1234)
    assert classifier.dwell_count == 1
    assert classifier.det_count == 1


def test_confidence_decays_by_missed_dwells():
    classifier = decay_classifier()
    classifier.manual_retune(0)
    classifier.finish_dwell(matching_histograms())
    classifier.manual_retune(1)
    for _ in range(8):
        classifier.finish_dwell([histogram({})] * 8)
    classifier.manual_retune(0)

    # dwell 9 against dwell 0 gives 8 missed dwells and two halvings
    detections = classifier.finish_dwell([histogram({})] * 8)
    assert detections == []
    assert classifier.stat(5, 0) == (100, 9, 0)


def test_decayed_confidence_crossing_threshold_again_reports():
    classifier = decay_classifier(threshold=150)
    classifier.manual_retune(0)
    classifier.finish_dwell(matching_histograms())
    classifier.manual_retune(1)
    for _ in range(8):
        classifier.finish_dwell([histogram({})] * 8)
    classifier.manual_retune(0)
    detections = classifier.finish_dwell(matching_histograms())
    assert detections == [Detection(5, 0, 500, 0, 0)]


def test_decay_shift_is_capped_at_sixteen():
    classifier = decay_classifier()
    classifier.config.decay_shift = 0
    classifier.stats[5][0] = (0xFFFF, 0, 0)
    classifier.dwell_count = 40
    classifier.manual_retune(0)
    classifier.finish_dwell([histogram({})] * 8)
    assert classifier.stat(5, 0)[0] == 0


def test_confidence_saturates():
    classifier = decay_classifier()
    classifier.config.templates[0].weight = 0xFFFF
    classifier.manual_retune(0)
    classifier.finish_dwell(matching_histograms())
    classifier.finish_dwell(matching_histograms())
    assert classifier.stat(5, 0)[0] == 0xFFFF


def test_detection_order_follows_lanes_then_templates():
    config = ClassifierConfig()
    for number in range(4):
        config.templates[number] = Template(pri_lo=0, pri_hi=255, minimum=1, weight=100)
    config.templates[2].minimum = 10
    plan = [[(lane + 1, lane) for lane in range(8)]]
    classifier = ClassifierModel(config, plan)
    classifier.start_dwell()
    histograms = [histogram({})] * 8
    histograms[3] = histogram({50: 2})
    histograms[1] = histogram({60: 20})
    detections = classifier.finish_dwell(histograms)
    assert [(item.lane, item.template) for item in detections] == \
        [(1, 0), (1, 1), (1, 2), (1, 3), (3, 0), (3, 1), (3, 3)]
    assert detections[0].channel == 2


def test_same_channel_on_two_lanes_updates_twice():
    config = ClassifierConfig(conf_threshold=150)
    config.templates[0] = Template(pri_lo=0, pri_hi=255, minimum=1, weight=100)
    plan = [[(9, 0), (9, 1)] + [(3, lane) for lane in range(2, 8)]]
    classifier = ClassifierModel(config, plan)
    classifier.start_dwell()
    detections = classifier.finish_dwell([histogram({4: 1})] * 2 + [histogram({})] * 6)
    assert detections == [Detection(9, 0, 200, 0, 1)]


def test_detection_word_format():
    detection = Detection(channel=17, template=2, confidence=0x1234, ts=0xDEADBEEF, lane=0)
    word = detection.report_word()
    assert word >> 62 == 0b10
    assert (word >> 59) & 7 == 4
    assert (word >> 54) & 0x1F == 17
    assert (word >> 52) & 3 == 2
    assert (word >> 36) & 0xFFFF == 0x1234
    assert (word >> 4) & 0xFFFFFFFF == 0xDEADBEEF
    assert word & 0xF == 0
    assert Detection.checked_bits(word) == Detection.checked_bits(detection.report_word() ^ 0x10)


# scheduling

def test_deficit_sequence_with_ties():
    config = ClassifierConfig(num_pos=2, serve=10)
    config.share[0] = 100
    config.share[1] = 100
    dwells = dwell_sequence(config, uniform_plan(0, 1), 5)
    assert [dwell.position for dwell in dwells] == [0, 1, 0, 1, 0]
    assert [dwell.deficits[:2] for dwell in dwells] == \
        [(20, 100), (120, 120), (140, 220), (240, 240), (260, 340)]


def test_serve_stops_at_zero():
    config = ClassifierConfig(num_pos=3, serve=20)
    config.share[0] = 100
    config.share[1] = 100
    plan = uniform_plan(0, 1) + [[(0, 0)] * 4 + [(1, 0)] * 4]
    dwells = dwell_sequence(config, plan, 4)
    assert [dwell.position for dwell in dwells] == [0, 1, 0, 1]
    assert [dwell.deficits[:2] for dwell in dwells] == [(0, 100), (100, 40), (40, 140), (140, 80)]


def test_lowest_position_wins_identical_scores():
    config = ClassifierConfig(num_pos=3, serve=10)
    config.share[4] = 255
    dwells = dwell_sequence(config, uniform_plan(3, 4, 4), 3)
    assert [dwell.position for dwell in dwells] == [0, 1, 1]


def test_deficit_saturates():
    config = ClassifierConfig(num_pos=1, serve=0)
    config.share[2] = 255
    dwells = dwell_sequence(config, uniform_plan(0), 300)
    assert dwells[256].deficits[2] == 65535
    assert dwells[-1].deficits[2] == 65535


def test_dwell_carries_slots_and_channels():
    plan = [[(lane + 8, 7 - lane) for lane in range(8)]]
    dwell = dwell_sequence(ClassifierConfig(), plan, 1)[0]
    assert dwell.channels == tuple(range(8, 16))
    assert dwell.slots == tuple(range(7, -1, -1))
