from collections import deque
from dataclasses import dataclass, field

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
POWER_MAX = (1 << 24) - 1

AGC_LATENCY_CYCLES = 6
READOUT_CYCLES = 64
INIT_CYCLES = 300
REPORT_BUFFER_DEPTH = 4
QUEUE_DEPTH = 32
SLOTS = 8
BINS = 256
CHANNELS = 32
TEMPLATES = 4
LANES = 8
EXPIRY_SLACK_CYCLES = 1 << 20
QUEUE_WRITE_CYCLES = 8
MIN_SAMPLE_SPACING = 4

TYPE_PULSE = 0b01
TYPE_DETECTION = 0b10
SOURCE_CLASSIFIER = 4


# cycle figures

def check_lookback_depth(depth):
    """Raise ValueError unless depth is 8 to 24 in steps of 4."""
    if depth not in range(8, 25, 4):
        raise ValueError(f"LOOKBACK_DEPTH {depth} is not 8 to 24 in steps of 4")
    return depth


def bin_latency_bound(depth):
    """Bound on bin_latency_cycles."""
    return check_lookback_depth(depth)


def accept_interval_bound(depth):
    """Bound on accept_interval_cycles for intervals spread evenly over the banks."""
    return check_lookback_depth(depth) // 2


def is_even_spread(bins):
    """True when the bins of one event load the four banks equally."""
    loads = [0] * 4
    for bin_index in bins:
        loads[bin_index & 3] += 1
    return max(loads) - min(loads) == 0


# configuration

@dataclass
class SliceConfig:
    """Slice register settings (reset values by default)."""
    trail_shift: int = 2
    lead_shift: int = 3
    floor_shift: int = 6
    floor_min: int = 16
    max_width: int = 4000
    settle: int = 40
    floor_init: int = 64
    bin_base: int = 0
    bin_shift: int = 14

    def __post_init__(self):
        if self.max_width < 2:
            raise ValueError("MAX_WIDTH must be at least 2")

    @classmethod
    def from_registers(cls, det_ctrl=0x632, floor_min=16, max_width=4000,
                       settle=40, floor_init=64, bin_base=0, bin_shift=14):
        """Build from raw register values (DET_CTRL split into its fields)."""
        return cls(trail_shift=det_ctrl & 0xF,
                   lead_shift=(det_ctrl >> 4) & 0xF,
                   floor_shift=(det_ctrl >> 8) & 0xF,
                   floor_min=floor_min & POWER_MAX,
                   max_width=max_width & 0xFFF,
                   settle=settle & 0xFFF,
                   floor_init=floor_init & POWER_MAX,
                   bin_base=bin_base & POWER_MAX,
                   bin_shift=bin_shift & 0xF)

    @property
    def det_ctrl(self):
        return self.trail_shift | (self.lead_shift << 4) | (self.floor_shift << 8)

    @property
    def expire_age(self):
        """Largest binnable age, BIN_BASE + (256 << BIN_SHIFT) - 1."""
        return self.bin_base + (BINS << self.bin_shift) - 1

    def bin_of(self, interval):
        """Bin of an interval in cycles, or None when it maps to no bin."""
        if interval < self.bin_base:
            return None
        bin_index = (interval - self.bin_base) >> self.bin_shift
        if bin_index >= BINS:
            return None
        return bin_index

    def thresholds(self, floor):
        """(lead, trail) thresholds for a live floor."""
        base = max(floor, self.floor_min)
        lead = min(base << self.lead_shift, POWER_MAX)
        trail = min(base << self.trail_shift, POWER_MAX)
        return lead, trail

    def floor_update(self, floor, power):
        return floor + ((power - floor) >> self.floor_shift)


# pulse events

def leading_one(value):
    return value.bit_length() - 1 if value > 0 else 0


def peak_code(power):
    """Return (e, m) for a power value."""
    e = leading_one(power)
    m = (power >> (e - 1)) & 1 if e > 0 else 0
    return e, m


def frequency_estimate(i, q, previous_i, previous_q):
    """Per-sample frequency f, clamped to -16..15."""
    cross = q * previous_i - i * previous_q
    shift = max(leading_one(i * i + q * q) - 3, 0)
    return max(-16, min(15, cross >> shift))


def saturate5(value):
    return max(-16, min(15, value))


@dataclass(frozen=True)
class PulseEvent:
    """One detected pulse. open_cycle and close_cycle are unbounded pin cycles, and
    ts is (open_cycle + ts_offset) mod 2**32."""
    lane: int
    slot: int
    ts: int
    width: int
    peak_e: int
    peak_m: int
    chirp: int
    truncated: bool
    open_cycle: int
    close_cycle: int

    @property
    def word(self):
        """64-bit queue word (bits 63:59 zero)."""
        return ((self.ts & MASK32) << 27
                | (self.width & 0xFFF) << 15
                | (self.peak_e & 0x1F) << 10
                | (self.peak_m & 1) << 9
                | (self.chirp & 0x1F) << 4
                | int(self.truncated) << 3
                | (self.slot & 7))

    def report_word(self, slice_index):
        """64-bit report word with type 01 and the slice as source."""
        return TYPE_PULSE << 62 | (slice_index & 7) << 59 | self.word

    def beats(self):
        """The four 16-bit evt_ beats, bits 15:0 first."""
        return [(self.word >> (16 * k)) & MASK16 for k in range(4)]

    @staticmethod
    def decode(word):
        """Split an event or report word into a dict of fields."""
        chirp = (word >> 4) & 0x1F
        return {
            "type": (word >> 62) & 3,
            "source": (word >> 59) & 7,
            "ts": (word >> 27) & MASK32,
            "width": (word >> 15) & 0xFFF,
            "peak_e": (word >> 10) & 0x1F,
            "peak_m": (word >> 9) & 1,
            "chirp": chirp - 32 if chirp & 0x10 else chirp,
            "truncated": bool((word >> 3) & 1),
            "slot": word & 7,
        }


@dataclass(frozen=True)
class HoldEdge:
    """A change of fe_agc_hold at the pins."""
    cycle: int
    lane: int
    level: int


# detection

class LaneDetector:
    """Detection, floor and AGC hold of one lane."""

    def __init__(self, config=None, lane=0, slot=0, ts_offset=0):
        self.config = config if config is not None else SliceConfig()
        self.lane = lane
        self.ts_offset = ts_offset
        self.slot = slot
        self.saved_floors = [self.config.floor_init] * SLOTS
        self.live_floor = self.config.floor_init
        self.state = "idle"
        self.retune = None
        self.settle_left = 0
        self.previous = (0, 0)
        self.last_cycle = None
        self.holds = []
        self.pulse = None

    def _check_cycle(self, cycle):
        if self.last_cycle is not None and cycle - self.last_cycle < MIN_SAMPLE_SPACING:
            raise ValueError(f"lane {self.lane}: samples at {self.last_cycle} and {cycle} "
                             f"are closer than {MIN_SAMPLE_SPACING} cycles")
        self.last_cycle = cycle

    def _open(self, cycle, power, frequency):
        self.pulse = {"open_cycle": cycle, "slot": self.slot, "width": 1,
                      "peak": power, "f_first": frequency, "f_last": frequency}
        self.state = "open"
        self.holds.append(HoldEdge(cycle + AGC_LATENCY_CYCLES, self.lane, 1))

    def _close(self, cycle, truncated, queue):
        pulse = self.pulse
        self.pulse = None
        self.holds.append(HoldEdge(cycle + AGC_LATENCY_CYCLES, self.lane, 0))
        if not queue:
            return None
        e, m = peak_code(pulse["peak"])
        return PulseEvent(lane=self.lane,
                          slot=pulse["slot"],
                          ts=(pulse["open_cycle"] + self.ts_offset) & MASK32,
                          width=pulse["width"],
                          peak_e=e,
                          peak_m=m,
                          chirp=saturate5(pulse["f_last"] - pulse["f_first"]),
                          truncated=truncated,
                          open_cycle=pulse["open_cycle"],
                          close_cycle=cycle)

    def sample(self, cycle, i, q, blanked=False):
        """Take one valid sample; return the PulseEvent it closes, or None."""
        self._check_cycle(cycle)
        power = i * i + q * q
        frequency = frequency_estimate(i, q, *self.previous)
        self.previous = (i, q)

        # retune wait and settle
        if self.retune == "wait_done":
            return None
        if self.retune == "settle":
            self.settle_left -= 1
            if self.settle_left <= 0:
                self.retune = None
            return None

        if blanked:
            if self.state == "open":
                self.state = "idle"
                return self._close(cycle, truncated=True, queue=True)
            return None

        config = self.config
        lead, trail = config.thresholds(self.live_floor)

        if self.state == "idle":
            if power > lead:
                self._open(cycle, power, frequency)
            else:
                self.live_floor = config.floor_update(self.live_floor, power)
            return None

        if self.state == "open":
            if power < trail:
                self.state = "idle"
                event = self._close(cycle, truncated=False, queue=True)
                self.live_floor = config.floor_update(self.live_floor, power)
                return event
            self.pulse["width"] += 1
            self.pulse["peak"] = max(self.pulse["peak"], power)
            self.pulse["f_last"] = frequency
            if self.pulse["width"] == config.max_width:
                self.state = "wait_low"
                self._close(cycle, truncated=False, queue=False)
            return None

        # wait-low
        self.live_floor = config.floor_update(self.live_floor, power)
        if power < trail:
            self.state = "idle"
        return None

    def retune_start(self, cycle, incoming_slot):
        """smp_retune_start in this cycle; return the truncated event, or None."""
        event = None
        if self.state == "open":
            event = self._close(cycle, truncated=True, queue=True)
        self.state = "idle"
        self.saved_floors[self.slot] = self.live_floor
        self.live_floor = self.saved_floors[incoming_slot]
        self.slot = incoming_slot
        self.retune = "wait_done"
        return event

    def retune_done(self, cycle):
        """fe_retune_done in this cycle; ignored with no outstanding retune."""
        if self.retune != "wait_done":
            return
        if self.config.settle == 0:
            self.retune = None
        else:
            self.retune = "settle"
            self.settle_left = self.config.settle

    def floor(self, slot):
        """FLOOR register value for a slot."""
        return self.live_floor if slot == self.slot else self.saved_floors[slot]


# queue and binning

@dataclass(frozen=True)
class BinnedEvent:
    """An event and the bins it incremented. reloaded is set when its lane
    reloaded its registers for it. ambiguous counts increments whose entry may
    already have lost its valid bit at binning time."""
    event: PulseEvent
    bins: tuple
    reloaded: bool
    ambiguous: int


@dataclass(frozen=True)
class Sample:
    cycle: int
    lane: int
    i: int
    q: int
    blanked: bool = False


@dataclass(frozen=True)
class RetuneStart:
    cycle: int
    slots: tuple


@dataclass(frozen=True)
class RetuneDone:
    cycle: int


def _item_key(item):
    # a sample in the marker cycle is already ignored, and one in the done
    # cycle is ignored without counting towards SETTLE
    if isinstance(item, RetuneStart):
        return (item.cycle, 0, 0)
    if isinstance(item, Sample):
        return (item.cycle, 1, item.lane)
    return (item.cycle, 2, 0)


class SliceModel:
    """One dfs_slice: two lane detectors, queue, look-back, histograms, report buffer."""

    def __init__(self, index=0, config=None, lookback_depth=16, ts_offset=0,
                 initial_slots=(0, 1), auto_bin=True, binning_margin=4096):
        self.index = index
        self.config = config if config is not None else SliceConfig()
        self.depth = check_lookback_depth(lookback_depth)
        self.ts_offset = ts_offset
        self.auto_bin = auto_bin
        self.binning_margin = binning_margin
        self.lanes = [LaneDetector(self.config, lane, initial_slots[lane], ts_offset)
                      for lane in range(2)]
        self.tags = list(initial_slots)
        self.histograms = [[0] * BINS for _ in range(SLOTS)]
        self.written = [deque(maxlen=QUEUE_DEPTH) for _ in range(SLOTS)]
        self.write_counts = [0] * SLOTS
        self.history = [deque(maxlen=QUEUE_DEPTH) for _ in range(SLOTS)]
        self.events = []
        self.waiting = deque()
        self.binned = []
        self.stops = []
        self.last_cycle = None

    @property
    def holds(self):
        """AGC hold edges of both lanes, in cycle order."""
        return sorted(self.lanes[0].holds + self.lanes[1].holds,
                      key=lambda edge: (edge.cycle, edge.lane))

    def _check_cycle(self, cycle):
        if self.last_cycle is not None and cycle < self.last_cycle:
            raise ValueError(f"slice {self.index}: cycle {cycle} after {self.last_cycle}")
        self.last_cycle = cycle

    def _queue(self, event):
        self.events.append(event)
        self.written[event.slot].append(event)
        self.write_counts[event.slot] += 1
        self.waiting.append(event)
        if self.auto_bin:
            self.bin_all()

    def sample(self, cycle, lane, i, q, blanked=False):
        """Valid sample on local lane 0 or 1; return the closed PulseEvent or None."""
        self._check_cycle(cycle)
        event = self.lanes[lane].sample(cycle, i, q, blanked)
        if event is not None:
            self._queue(event)
        return event

    def retune_start(self, cycle, slots):
        """smp_retune_start with the incoming slots of lanes 0 and 1."""
        self._check_cycle(cycle)
        events = []
        for lane in range(2):
            event = self.lanes[lane].retune_start(cycle, slots[lane])
            if event is not None:
                self._queue(event)
                events.append(event)
        return events

    def retune_done(self, cycle):
        """smp_retune_done in this cycle."""
        self._check_cycle(cycle)
        for detector in self.lanes:
            detector.retune_done(cycle)

    def run(self, items):
        """Apply Sample, RetuneStart and RetuneDone items in cycle order; return events."""
        events = []
        for item in sorted(items, key=_item_key):
            if isinstance(item, Sample):
                event = self.sample(item.cycle, item.lane, item.i, item.q, item.blanked)
                if event is not None:
                    events.append(event)
            elif isinstance(item, RetuneStart):
                events.extend(self.retune_start(item.cycle, item.slots))
            else:
                self.retune_done(item.cycle)
        return events

    def queue_event(self, lane, slot, open_cycle, width=1, peak_e=0, peak_m=0,
                    chirp=0, truncated=False, close_cycle=None):
        """Queue an event directly, bypassing detection."""
        event = PulseEvent(lane=lane, slot=slot,
                           ts=(open_cycle + self.ts_offset) & MASK32,
                           width=width, peak_e=peak_e, peak_m=peak_m, chirp=chirp,
                           truncated=truncated, open_cycle=open_cycle,
                           close_cycle=open_cycle + width if close_cycle is None else close_cycle)
        self._queue(event)
        return event

    def stop_binning(self, start, end):
        """Binning is stopped from cycle start until at least cycle end, as by a
        readout request at start."""
        if end <= start:
            raise ValueError(f"slice {self.index}: binning stop from {start} to {end}")
        self.stops.append((start, end))

    def _stop_of(self, event):
        """The stop that the event was queued behind, or None."""
        for start, end in self.stops:
            if start <= event.close_cycle and event.close_cycle + QUEUE_WRITE_CYCLES < end:
                return start, end
        return None

    def _latest_binning(self, event):
        stop = self._stop_of(event)
        return max(event.close_cycle, stop[1] if stop else 0) + self.binning_margin

    def _first_two_behind(self, event, reloaded):
        """True when event is the second of two events of its lane and slot that
        were both queued behind one stop and are the first to be binned after it."""
        if reloaded or not self.binned:
            return False
        earlier = self.binned[-1].event
        stop = self._stop_of(event)
        if stop is None or self._stop_of(earlier) != stop:
            return False
        if earlier.lane != event.lane or earlier.slot != event.slot:
            return False
        return len(self.binned) < 2 or self._latest_binning(self.binned[-2].event) < stop[0]

    def bin_next(self):
        """Bin the oldest waiting event; return its BinnedEvent."""
        event = self.waiting.popleft()
        config = self.config

        # a lane's registers always equal its slot's newest binned entries,
        # also when the other lane has pushed to that slot since the last reload
        reloaded = self.tags[event.lane] != event.slot
        together = self._first_two_behind(event, reloaded)
        self.tags[event.lane] = event.slot
        entries = list(self.history[event.slot])[-self.depth:]
        latest = self._latest_binning(event)

        bins = []
        ambiguous = 0
        for position, old_cycle in enumerate(entries):
            interval = event.open_cycle - old_cycle
            if interval > config.expire_age:
                continue
            bin_index = config.bin_of(interval)
            if bin_index is None:
                continue

            # A reload pushes an entry that has already expired without its
            # valid bit. The load comes after the close, so expiry by the close
            # is enough.
            if reloaded and event.close_cycle - old_cycle > config.expire_age:
                continue

            # The earlier of two events binned back to back keeps its valid bit
            # for the later one, because the sweep waits while an event does.
            newest = position == len(entries) - 1
            if not (together and newest) and latest - old_cycle > config.expire_age:
                ambiguous += 1
            bins.append(bin_index)
            counts = self.histograms[event.slot]
            counts[bin_index] = min(counts[bin_index] + 1, MASK16)

        self.history[event.slot].append(event.open_cycle)
        result = BinnedEvent(event, tuple(bins), reloaded, ambiguous)
        self.binned.append(result)
        return result

    def bin_all(self):
        """Bin every waiting event."""
        return [self.bin_next() for _ in range(len(self.waiting))]

    def readout(self, slot, clear=False):
        """Snapshot of the slot's 256 bins; with clear the bins are left at zero."""
        counts = list(self.histograms[slot])
        if clear:
            self.histograms[slot] = [0] * BINS
        return counts

    def readout_beats(self, slot, clear=False):
        """The 64 hist_rsp_data beats of a readout."""
        return counts_to_beats(self.readout(slot, clear))

    def hist_data(self, slot, bin_index):
        """HIST_DATA for one bin."""
        return self.histograms[slot][bin_index]

    def lookback(self, lane):
        """(tag, timestamps oldest first) of a lane's look-back registers."""
        tag = self.tags[lane]
        entries = list(self.history[tag])[-self.depth:]
        return tag, [(cycle + self.ts_offset) & MASK32 for cycle in entries]

    def qcount(self, slot, cycle):
        """(low, high) bounds on the QCOUNT count of a slot at a cycle."""
        expire_age = self.config.expire_age
        low = 0
        high = 0
        for event in self.written[slot]:
            age = cycle - event.open_cycle
            written = event.close_cycle + 8 <= cycle
            if event.close_cycle > cycle:
                continue
            if age <= expire_age and written:
                low += 1
            if age <= expire_age + EXPIRY_SLACK_CYCLES:
                high += 1
        return low, high

    def write_pointer(self, slot):
        """QCOUNT write pointer of a slot."""
        return self.write_counts[slot] % QUEUE_DEPTH

    def floor(self, lane, slot):
        """FLOOR register of a lane and slot."""
        return self.lanes[lane].floor(slot)

    def report_words(self):
        """Pulse-event report words of this slice in detection order."""
        return [event.report_word(self.index) for event in self.events]


def counts_to_beats(counts):
    """Pack 256 bins into 64 beats, bin 4k+b in bits 16b+15:16b of beat k."""
    beats = []
    for k in range(BINS // 4):
        beat = 0
        for b in range(4):
            beat |= (counts[4 * k + b] & MASK16) << (16 * b)
        beats.append(beat)
    return beats


def beats_to_counts(beats):
    """Unpack 64 beats into 256 bins."""
    if len(beats) != BINS // 4:
        raise ValueError(f"readout has {len(beats)} beats, not {BINS // 4}")
    return [(beats[k] >> (16 * b)) & MASK16 for k in range(BINS // 4) for b in range(4)]


# reports

class ReportBuffer:
    """A slice's 4-entry report buffer. push() returns False when the report is dropped."""

    def __init__(self, depth=REPORT_BUFFER_DEPTH):
        self.depth = depth
        self.entries = deque()
        self.dropped = 0

    @property
    def occupancy(self):
        return len(self.entries)

    def push(self, word):
        if len(self.entries) >= self.depth:
            self.dropped = min(self.dropped + 1, MASK16)
            return False
        self.entries.append(word)
        return True

    def pop(self):
        return self.entries.popleft()


def dropped_reports(occupancies, depth=REPORT_BUFFER_DEPTH):
    """For each new event, given the buffer occupancy seen at its arrival, True if dropped."""
    return [occupancy >= depth for occupancy in occupancies]


def report_source(word):
    """(type, source) of a report word."""
    return (word >> 62) & 3, (word >> 59) & 7


def split_by_source(words):
    """Group report words by source, keeping their order."""
    groups = {}
    for word in words:
        kind, source = report_source(word)
        if kind not in (TYPE_PULSE, TYPE_DETECTION):
            raise ValueError(f"report word {word:016x} has type {kind:02b}")
        groups.setdefault(source, []).append(word)
    return groups


def pulse_order_matches(observed_words, expected_events, slice_index):
    """True when one slice's observed reports equal the expected events in order.
    Events closed in the same cycle on both lanes may come in either order."""
    expected = [event.report_word(slice_index) for event in expected_events]
    if len(observed_words) != len(expected):
        return False
    start = 0
    while start < len(expected):
        end = start + 1
        while end < len(expected) and \
                expected_events[end].close_cycle == expected_events[start].close_cycle:
            end += 1
        if sorted(observed_words[start:end]) != sorted(expected[start:end]):
            return False
        start = end
    return True


def calibrate_ts_offset(observed_word, open_cycle):
    """ts_offset that maps an event's open cycle onto its observed timestamp."""
    return (PulseEvent.decode(observed_word)["ts"] - open_cycle) & MASK32


# classifier

@dataclass
class Template:
    pri_lo: int = 0
    pri_hi: int = 0
    need_harmonic: bool = False
    minimum: int = 0xFFFF
    weight: int = 0

    @classmethod
    def from_registers(cls, range_word=0, min_word=0xFFFF, weight_word=0):
        return cls(pri_lo=range_word & 0xFF,
                   pri_hi=(range_word >> 8) & 0xFF,
                   need_harmonic=bool((range_word >> 16) & 1),
                   minimum=min_word & MASK16,
                   weight=weight_word & MASK16)

    @property
    def range_word(self):
        return self.pri_lo | self.pri_hi << 8 | int(self.need_harmonic) << 16


@dataclass
class ClassifierConfig:
    """Classifier register settings (reset values by default)."""
    num_pos: int = 1
    dwell_cycles: int = 0x10000
    serve: int = 256
    decay_shift: int = 2
    conf_threshold: int = 100
    harm_min: int = 2
    clear_on_read: bool = False
    templates: list = field(default_factory=lambda: [Template() for _ in range(TEMPLATES)])
    share: list = field(default_factory=lambda: [0] * CHANNELS)


def encode_plan_entry(lanes):
    """64-bit plan entry from 8 (channel, slot) pairs."""
    word = 0
    for lane, (channel, slot) in enumerate(lanes):
        word |= ((channel & 0x1F) << 3 | (slot & 7)) << (8 * lane)
    return word


def decode_plan_entry(word):
    """8 (channel, slot) pairs from a 64-bit plan entry."""
    return tuple((((word >> (8 * lane)) >> 3) & 0x1F, (word >> (8 * lane)) & 7)
                 for lane in range(LANES))


def plan_window_writes(plan):
    """(word address, data) register writes that load a plan, low half first."""
    writes = []
    for position, entry in enumerate(plan):
        word = entry if isinstance(entry, int) else encode_plan_entry(entry)
        base = (6 << 7) + 2 * position
        writes.append((base, word & MASK32))
        writes.append((base + 1, word >> 32))
    return writes


def histogram_peak(histogram):
    """(bin, count) of the largest count, lowest bin on a tie."""
    best = 0
    for bin_index in range(1, BINS):
        if histogram[bin_index] > histogram[best]:
            best = bin_index
    return best, histogram[best]


def template_matches(histogram, template, harm_min):
    peak, count = histogram_peak(histogram)
    if not template.pri_lo <= peak <= template.pri_hi:
        return False
    if count < template.minimum:
        return False
    if template.need_harmonic:
        return peak < 128 and histogram[2 * peak] >= harm_min
    return True


@dataclass(frozen=True)
class Dwell:
    position: int
    channels: tuple
    slots: tuple
    deficits: tuple


@dataclass(frozen=True)
class Detection:
    channel: int
    template: int
    confidence: int
    ts: int
    lane: int

    @property
    def word(self):
        """Detection word as sent on det_ (type and source zero)."""
        return ((self.channel & 0x1F) << 54
                | (self.template & 3) << 52
                | (self.confidence & MASK16) << 36
                | (self.ts & MASK32) << 4)

    def report_word(self):
        """Detection word with type 10 and source 4."""
        return TYPE_DETECTION << 62 | SOURCE_CLASSIFIER << 59 | self.word

    @staticmethod
    def checked_bits(word):
        """The word with the timestamp field cleared, for comparison."""
        return word & ~(MASK32 << 4)


class ClassifierModel:
    """Scheduler deficits, dwell positions, matching and confidence."""

    def __init__(self, config=None, plan=None):
        self.config = config if config is not None else ClassifierConfig()
        self.plan = [decode_plan_entry(entry) if isinstance(entry, int) else tuple(entry)
                     for entry in (plan or [])]
        self.deficits = [0] * CHANNELS
        self.dwell_count = 0
        self.det_count = 0
        self.cur_pos = 0
        self.stats = [[(0, 0, 0) for _ in range(TEMPLATES)] for _ in range(CHANNELS)]

    def _entry(self, position):
        if position >= len(self.plan):
            raise ValueError(f"plan has no entry for position {position}")
        return self.plan[position]

    def score(self, position):
        return sum(self.deficits[channel] for channel, _ in self._entry(position))

    def choose_position(self):
        best = 0
        best_score = self.score(0)
        for position in range(1, self.config.num_pos):
            score = self.score(position)
            if score > best_score:
                best = position
                best_score = score
        return best

    def _dwell(self, position):
        entry = self._entry(position)
        return Dwell(position=position,
                     channels=tuple(channel for channel, _ in entry),
                     slots=tuple(slot for _, slot in entry),
                     deficits=tuple(self.deficits))

    def start_dwell(self):
        """Steps 1 to 3 of a dwell; return the Dwell."""
        position = self.choose_position()

        # deficit update
        for channel in range(CHANNELS):
            self.deficits[channel] = min(self.deficits[channel] + self.config.share[channel], MASK16)
        for channel, _ in self._entry(position):
            self.deficits[channel] = max(self.deficits[channel] - self.config.serve, 0)

        self.cur_pos = position
        return self._dwell(position)

    def manual_retune(self, position):
        """MANUAL retune: step 3 only."""
        self.cur_pos = position
        return self._dwell(position)

    def finish_dwell(self, histograms, ts=0):
        """Steps 5 and 6 with the 8 lane histograms; return the Detections in order."""
        config = self.config
        detections = []
        for lane, (channel, _) in enumerate(self._entry(self.cur_pos)):
            for number, template in enumerate(config.templates):
                confidence, last_dwell, _ = self.stats[channel][number]
                gap = (self.dwell_count - last_dwell) & MASK16
                missed = max(gap, 1) - 1
                decayed = confidence >> min(missed >> config.decay_shift, 16)
                updated = decayed
                if template_matches(histograms[lane], template, config.harm_min):
                    updated = min(decayed + template.weight, MASK16)
                self.stats[channel][number] = (updated, self.dwell_count, ts & MASK32)
                if decayed < config.conf_threshold <= updated:
                    detections.append(Detection(channel, number, updated, ts & MASK32, lane))
                    self.det_count = min(self.det_count + 1, MASK16)

        self.dwell_count = (self.dwell_count + 1) & MASK16
        return detections

    def stat(self, channel, template):
        """(confidence, last dwell, timestamp) of a statistics entry."""
        return self.stats[channel][template]

    def stat_words(self, channel, template):
        """(STAT_LO, STAT_HI) of a statistics entry."""
        confidence, last_dwell, ts = self.stats[channel][template]
        return confidence | last_dwell << 16, ts


def dwell_sequence(config, plan, count):
    """The first count dwells of the scheduler from reset."""
    classifier = ClassifierModel(config, plan)
    return [classifier.start_dwell() for _ in range(count)]


# whole block

class BlockModel:
    """Four slices and the classifier."""

    def __init__(self, slice_config=None, classifier_config=None, plan=None,
                 lookback_depth=16, ts_offset=0, blank_mask=0b111):
        self.slices = [SliceModel(index, slice_config, lookback_depth, ts_offset)
                       for index in range(4)]
        self.classifier = ClassifierModel(classifier_config, plan)
        self.blank_mask = blank_mask

    def sample(self, cycle, lane, i, q, tx_blank=0):
        """Sample on global lane 0 to 7 with the raw tx_blank bits of its cycle."""
        blanked = bool(tx_blank & self.blank_mask)
        return self.slices[lane // 2].sample(cycle, lane % 2, i, q, blanked)

    def start_dwell(self):
        """Scheduler steps 1 to 3. The retune itself is applied by retune_start."""
        return self.classifier.start_dwell()

    def retune_start(self, cycle, slots):
        """fe_retune_valid at the pins in this cycle, with the 8 incoming slots."""
        events = []
        for index, slice_model in enumerate(self.slices):
            events.extend(slice_model.retune_start(cycle, slots[2 * index:2 * index + 2]))
        return events

    def retune_done(self, cycle):
        for slice_model in self.slices:
            slice_model.retune_done(cycle)

    def read_histograms(self):
        """The 8 lane histograms of the current position, as step 5 reads them."""
        clear = self.classifier.config.clear_on_read
        histograms = [None] * LANES
        for index, slice_model in enumerate(self.slices):
            for local, detector in enumerate(slice_model.lanes):
                histograms[2 * index + local] = slice_model.readout(detector.slot, clear)
        return histograms

    def finish_dwell(self, ts=0):
        """Scheduler steps 5 and 6; return the Detections."""
        return self.classifier.finish_dwell(self.read_histograms(), ts)

    def report_words(self):
        """Expected pulse-event report words by slice, each in detection order."""
        return {index: slice_model.report_words() for index, slice_model in enumerate(self.slices)}
