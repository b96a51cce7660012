from dfs_model import Sample, SliceConfig, SliceModel, frequency_estimate
from signals import carrier, level_step, noise, pulse_train, sample_cycles


def test_sample_cycles_at_40_msps():
    cycles = sample_cycles(33, start=7)
    assert cycles[:3] == [7, 33, 60]
    assert cycles[32] == 7 + 850
    assert min(b - a for a, b in zip(cycles, cycles[1:])) >= 4


def test_signals_are_deterministic_and_in_range():
    assert noise(100, 30.0, seed=4) == noise(100, 30.0, seed=4)
    assert noise(100, 30.0, seed=4) != noise(100, 30.0, seed=5)
    loud = carrier(64, 3000.0, frequency=1e6)
    assert all(-2048 <= value <= 2047 for sample in loud for value in sample)
    steps = level_step(200, 100, 2.0, 200.0, seed=1)
    assert max(abs(i) for i, _ in steps[:100]) < 20
    assert max(abs(i) for i, _ in steps[100:]) > 100


def test_pulse_train_is_detected_with_expected_widths():
    samples, starts = pulse_train(1000, width=10, pri=100.5, amplitude=500.0, start=20,
                                  noise_rms=0.0)
    assert starts[:3] == [20, 120, 221]
    cycles = sample_cycles(len(samples))
    model = SliceModel(config=SliceConfig(bin_shift=6))
    events = model.run([Sample(cycle, 0, i, q) for cycle, (i, q) in zip(cycles, samples)])
    assert [item.open_cycle for item in events] == [cycles[first] for first in starts]
    assert all(item.width == 10 for item in events)
    assert all((item.peak_e, item.peak_m) == (17, 1) for item in events)


def chirp_of(sweep):
    samples, _ = pulse_train(200, width=40, pri=100, amplitude=800.0, start=10, chirp=sweep)
    model = SliceModel()
    events = model.run([Sample(cycle, 0, i, q)
                        for cycle, (i, q) in zip(sample_cycles(len(samples)), samples)])
    return events[0].chirp, frequency_estimate(*samples[49], *samples[48])


def test_chirp_follows_sweep_direction():
    # the first pulse sample is compared with the silent sample before it, so f_first is 0
    up, last = chirp_of(10e6)
    assert up == last == 6
    down, last = chirp_of(-10e6)
    assert down == last == -7
