import pytest

from dfs_model import (SliceConfig, SliceModel, accept_interval_bound, beats_to_counts,
                       bin_latency_bound, check_lookback_depth, counts_to_beats, is_even_spread)


def slice_model(depth=16, **settings):
    return SliceModel(config=SliceConfig(**settings), lookback_depth=depth)


def nonzero(counts):
    return {bin_index: count for bin_index, count in enumerate(counts) if count}


# fixed pri

@pytest.mark.parametrize("depth", [8, 16, 24])
def test_fixed_pri_fills_every_eighth_bin(depth):
    model = slice_model(depth, bin_shift=4)
    pri = 8 << 4
    for k in range(depth + 1):
        model.queue_event(0, 2, 1000 + k * pri)
    last = model.binned[-1]
    assert sorted(last.bins) == [8 * k for k in range(1, depth + 1)]
    assert all(bin_index & 3 == 0 for bin_index in last.bins)
    assert not is_even_spread(last.bins)
    assert nonzero(model.readout(2)) == {8 * k: depth + 1 - k for k in range(1, depth + 1)}


def test_look_back_holds_newest_entries_only():
    model = slice_model(8, bin_shift=4)
    for k in range(12):
        model.queue_event(0, 0, 100 * k)
    assert sorted(model.binned[-1].bins) == [(100 * k) >> 4 for k in range(1, 9)]
    assert model.lookback(0) == (0, [100 * k for k in range(4, 12)])


def test_even_spread_over_banks():
    model = slice_model(8, bin_shift=0, bin_base=0)
    for k in range(9):
        model.queue_event(0, 0, 10 + 5 * k)
    assert sorted(model.binned[-1].bins) == [5 * k for k in range(1, 9)]
    assert is_even_spread(model.binned[-1].bins)


def test_bin_base_and_shift():
    config = SliceConfig(bin_base=100, bin_shift=2)
    assert [config.bin_of(interval) for interval in (99, 100, 103, 104, 1123, 1124)] == \
        [None, 0, 0, 1, 255, None]

    model = SliceModel(config=config)
    for cycle in (0, 99, 199):
        model.queue_event(0, 1, cycle)
    model.queue_event(1, 2, 0)
    model.queue_event(1, 2, 1123)
    model.queue_event(0, 3, 0)
    model.queue_event(0, 3, 1124)
    assert [entry.bins for entry in model.binned] == [(), (), (24, 0), (), (255,), (), ()]


# expiry

def test_expire_age():
    assert SliceConfig().expire_age == (256 << 14) - 1
    assert SliceConfig(bin_base=(1 << 24) - 1, bin_shift=15).expire_age < 1 << 25


def test_interval_beyond_expiry_is_not_binned():
    model = slice_model(bin_shift=0)
    model.queue_event(0, 0, 0)
    model.queue_event(0, 0, 255)
    model.queue_event(0, 0, 511)
    assert [entry.bins for entry in model.binned] == [(), (255,), ()]


def test_entry_older_than_timestamp_wrap_is_not_binned():
    model = slice_model(bin_shift=0)
    model.queue_event(0, 0, 0)
    model.queue_event(0, 0, (1 << 32) + 50)
    assert model.binned[-1].bins == ()
    assert model.events[-1].ts == 50


def test_increment_near_expiry_is_flagged_ambiguous():
    model = slice_model(bin_shift=0)
    model.queue_event(0, 0, 0)
    model.queue_event(0, 0, 200)
    assert model.binned[-1].ambiguous == 1


def test_reload_drops_entry_expired_by_the_close():
    model = slice_model(bin_shift=0)
    model.queue_event(0, 0, 0)
    model.queue_event(0, 2, 100)
    model.queue_event(0, 0, 200, width=60)
    assert model.binned[-1].reloaded
    assert model.binned[-1].bins == ()
    assert model.binned[-1].ambiguous == 0


def test_entry_expired_by_the_close_without_reload_is_ambiguous():
    model = slice_model(bin_shift=0)
    model.queue_event(0, 0, 0)
    model.queue_event(0, 0, 200, width=60)
    assert not model.binned[-1].reloaded
    assert model.binned[-1].bins == (200,)
    assert model.binned[-1].ambiguous == 1


def test_first_two_events_behind_a_stop_bin_against_each_other():
    model = SliceModel(config=SliceConfig(bin_shift=0), binning_margin=20)
    model.queue_event(1, 1, 0)
    model.stop_binning(1000, 1064)
    model.queue_event(1, 1, 800, close_cycle=1010)
    model.queue_event(1, 1, 1040, close_cycle=1044)
    model.queue_event(1, 1, 1046, close_cycle=1050)
    assert [entry.bins for entry in model.binned[1:]] == [(), (240,), (246, 6)]
    assert [entry.ambiguous for entry in model.binned[1:]] == [0, 0, 1]


def test_event_waiting_at_the_stop_breaks_the_pair():
    model = SliceModel(config=SliceConfig(bin_shift=0), binning_margin=20)
    model.stop_binning(1000, 1064)
    model.queue_event(0, 0, 980, close_cycle=990)
    model.queue_event(1, 1, 800, close_cycle=1010)
    model.queue_event(1, 1, 1040, close_cycle=1044)
    assert model.binned[-1].bins == (240,)
    assert model.binned[-1].ambiguous == 1
    with pytest.raises(ValueError):
        model.stop_binning(2000, 2000)


def test_qcount_bounds_and_write_pointer():
    model = slice_model(bin_shift=0)
    for k in range(34):
        model.queue_event(0, 4, 10 * k, close_cycle=10 * k + 1)
    assert model.write_pointer(4) == 2
    assert model.qcount(4, 340) == (25, 32)
    assert model.qcount(4, 340 + (1 << 21)) == (0, 0)
    assert model.qcount(5, 340) == (0, 0)


# histogram counters

def test_bins_saturate_at_65535():
    model = slice_model(8, bin_shift=0)
    for k in range(65540):
        model.queue_event(0, 7, 4 * k)
    counts = model.readout(7)
    assert counts[4] == 65535
    assert counts[32] == 65532
    assert counts[36] == 0


# readout

def test_readout_with_and_without_clear():
    model = slice_model(bin_shift=4)
    for k in range(3):
        model.queue_event(1, 6, 160 * k)
    assert nonzero(model.readout(6)) == {10: 2, 20: 1}
    assert nonzero(model.readout(6, clear=True)) == {10: 2, 20: 1}
    assert nonzero(model.readout(6)) == {}
    model.queue_event(1, 6, 480)
    assert nonzero(model.readout(6)) == {10: 1, 20: 1, 30: 1}


def test_readout_is_snapshot_of_binned_events():
    model = SliceModel(config=SliceConfig(bin_shift=4), auto_bin=False)
    for k in range(3):
        model.queue_event(0, 0, 160 * k)
    model.bin_next()
    model.bin_next()
    assert nonzero(model.readout(0, clear=True)) == {10: 1}
    model.bin_all()
    assert nonzero(model.readout(0)) == {10: 1, 20: 1}


def test_readout_beats_layout():
    counts = list(range(256))
    beats = counts_to_beats(counts)
    assert len(beats) == 64
    assert beats[1] == 4 | 5 << 16 | 6 << 32 | 7 << 48
    assert beats_to_counts(beats) == counts


def test_hist_data_reads_one_bin():
    model = slice_model(bin_shift=4)
    model.queue_event(0, 3, 0)
    model.queue_event(0, 3, 48)
    assert model.hist_data(3, 3) == 1


# look-back reload

def test_retune_reloads_slot_history():
    model = slice_model(bin_shift=4)
    model.queue_event(0, 1, 0)
    model.queue_event(0, 1, 160)
    model.queue_event(0, 2, 1000)
    model.queue_event(0, 2, 1320)
    reload = model.queue_event(0, 1, 480)
    assert model.binned[2].reloaded
    assert model.binned[2].bins == ()
    assert model.binned[-1].reloaded
    assert sorted(model.binned[-1].bins) == [20, 30]
    assert model.lookback(0) == (1, [0, 160, 480])
    assert reload.slot == 1


def test_queued_event_of_outgoing_slot_keeps_its_history():
    model = SliceModel(config=SliceConfig(bin_shift=4, settle=0), auto_bin=False)
    model.queue_event(0, 0, 0)
    model.queue_event(0, 0, 160)
    for cycle in range(200, 240, 10):
        model.sample(cycle, 0, 100, 0)
    truncated = model.retune_start(240, (5, 1))
    model.retune_done(245)
    model.queue_event(0, 5, 300)
    model.bin_all()
    assert truncated[0].slot == 0
    assert model.binned[2].bins == (12, 2)
    assert model.binned[3].bins == ()


# cycle figures

def test_cycle_figure_bounds():
    assert bin_latency_bound(16) == 16
    assert accept_interval_bound(24) == 12
    with pytest.raises(ValueError):
        check_lookback_depth(10)
    with pytest.raises(ValueError):
        check_lookback_depth(28)
