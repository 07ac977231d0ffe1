"""Chip model: pad waveforms and ring replies of Chegutu-PWMC for a stimulus at its pins.

Times are integer picoseconds, and bench cycle k starts at the clk edge
clk_offset_ps + k * clk_period_ps. The unit models need clk edges at even and
bclk and ring_clk edges at odd picoseconds, so that no two clocks share an edge.
"""

from bisect import bisect_left, bisect_right

import numpy as np
from dataclasses import dataclass, field

from . import asrc, edge_path, frontend, ring

LANES = 4
CARRIER = 384
HALF = 192

# Register file timing, from the control section
WRITE_EDGES = 6
HANDOFF_CLOCKS = 3
SOFT_RESET_CYCLES = 16

# A coefficient read can hold the request engine longer than HANDOFF_CLOCKS
FETCH_SLACK_CLOCKS = 20

# Clk cycles after test_mode rises before ring_sdo is compared again
TEST_SETTLE_CYCLES = 3

# Fault filter: the filtered fault follows the synchronized pin in the eighth cycle that differs from it
FAULT_FILTER_CYCLES = 8


@dataclass
class Stimulus:
    """Everything the bench drives, in the bench's terms."""

    clk_period_ps: int = 7142
    clk_offset_ps: int = 1000
    ring_period_ps: int = 80000
    ring_offset_ps: int = 1001
    end_cycle: int = 0
    rst_n: list = field(default_factory=list)
    mute_n: list = field(default_factory=list)
    fault_n: list = field(default_factory=list)
    test_mode: list = field(default_factory=list)
    segments: list = field(default_factory=list)
    sdi: list = field(default_factory=list)

    def clk_time(self, cycle):
        return self.clk_offset_ps + cycle * self.clk_period_ps

    def cycle_at(self, time_ps):
        """The bench cycle during which time_ps falls."""
        return (time_ps - self.clk_offset_ps) // self.clk_period_ps

    def clk_edges(self, extra=8):
        return [self.clk_time(k) for k in range(self.end_cycle + extra)]

    def bclk(self):
        """Rising edge times of bclk and the pin values sampled at each."""
        times, fsync, sd0, sd1 = [], [], [], []
        for start, period, bits in self.segments:
            for j, (frame_sync, line0, line1) in enumerate(bits):
                times.append(start + j * period)
                fsync.append(frame_sync)
                sd0.append(line0)
                sd1.append(line1)
        return times, fsync, sd0, sd1

    def ring_time(self, ring_cycle):
        return self.ring_offset_ps + ring_cycle * self.ring_period_ps

    def level(self, events, time_ps, initial=1):
        """Level of a pin (rst_n, mute_n, fault_n) just before time_ps."""
        value = initial
        for at, level in events:
            if at < time_ps:
                value = level
            else:
                break
        return value

    def low_intervals(self, events, initial=1):
        """(fall, rise) times of a pin's low stretches; rise is None when it stays low."""
        intervals, fall, value = [], None, initial
        if initial == 0:
            fall = -1
        for at, level in sorted(events):
            if value and not level:
                fall = at
            elif level and not value:
                intervals.append((fall, at))
            value = level
        if not value:
            intervals.append((fall, None))
        return intervals


@dataclass
class Control:
    """Register effects in the clk domain, from the ring traffic, in bench cycles.

    table is the last whole coefficient table, and tables lists (bench cycle
    of its last word, table) for every table that was marked loaded.
    table_loaded and cfg_mute are lists of (bench cycle, value), soft resets
    are (first, last) bench cycles of each pulse.
    """

    table: list = None
    tables: list = field(default_factory=list)
    coef_words: dict = field(default_factory=dict)
    table_loaded: list = field(default_factory=list)
    cfg_mute: list = field(default_factory=list)
    core_soft_resets: list = field(default_factory=list)
    rx_soft_resets: list = field(default_factory=list)


@dataclass
class Epoch:
    """One stretch of the core between a release of its reset and the next assertion."""

    release_cycle: int
    end_cycle: int
    events: list = field(default_factory=list)
    tracker: dict = field(default_factory=dict)
    audio_start: int = None
    lock_changes: list = field(default_factory=list)
    history_ready: list = field(default_factory=list)


@dataclass
class Result:
    pads: list = field(default_factory=list)
    edge_live: list = field(default_factory=list)
    clamp_status: list = field(default_factory=list)
    fault: list = field(default_factory=list)
    epochs: list = field(default_factory=list)
    periods: list = field(default_factory=list)
    rx_resets: list = field(default_factory=list)


def value_at(changes, cycle, initial=0):
    """Value of a (cycle, value) change list during cycle."""
    value = initial
    for at, level in changes:
        if at <= cycle:
            value = level
        else:
            break
    return value


def sync_level(stimulus, events, edges, release, cycle):
    """Output of a two-flop synchronizer of a pin, reset to 0, in core cycle `cycle`."""
    if cycle < 2:
        return 0
    return stimulus.level(events, edges[release + cycle - 1])


def fault_filter(synchronized, cycles=FAULT_FILTER_CYCLES):
    """Filtered fault in each core cycle, from the synchronized fault; the state starts as a fault."""
    state, count, filtered = 1, 0, []
    for value in synchronized:
        if value != state:
            count += 1
            if count == cycles:
                state, count = value, 0
        else:
            count = 0
        filtered.append(state)
    return filtered


def pulse_times(stimulus, first, last):
    """Fall and rise of a reset source driven low by a pulse register in bench cycles first to last.

    The register changes just after its clk edge, never on it, as the unit models assume.
    """
    return stimulus.clk_time(first) + 1, stimulus.clk_time(last + 1) + 1


def rx_reset_intervals(stimulus, control, bclk_times):
    """(fall_ps, rise_ps) of rx_rst_n, with rise at the bclk edge that is still in reset."""
    sources = [(fall, rise) for fall, rise in stimulus.low_intervals(stimulus.rst_n, 0)]
    for first, last in control.rx_soft_resets:
        sources.append(pulse_times(stimulus, first, last))
    sources.sort()
    merged = []
    for fall, rise in sources:
        if merged and (merged[-1][1] is None or fall <= merged[-1][1]):
            if merged[-1][1] is not None and (rise is None or rise > merged[-1][1]):
                merged[-1] = (merged[-1][0], rise)
            continue
        merged.append((fall, rise))
    intervals = []
    for fall, rise in merged:
        if rise is None or bisect_right(bclk_times, rise) + 1 >= len(bclk_times):
            intervals.append((fall, float("inf")))
        else:
            intervals.append((fall, frontend.sync_release(bclk_times, rise)))
    return intervals


def core_epochs(stimulus, control, clk_edges):
    """(release edge index, assertion time) of every stretch in which core_rst_n is high."""
    sources = [(fall, rise) for fall, rise in stimulus.low_intervals(stimulus.rst_n, 0)]
    for first, last in control.core_soft_resets:
        sources.append(pulse_times(stimulus, first, last))
    sources.sort()
    epochs = []
    for index, (fall, rise) in enumerate(sources):
        if rise is None:
            continue
        release = clk_edges.index(frontend.sync_release(clk_edges, rise))
        end = sources[index + 1][0] if index + 1 < len(sources) else None
        if end is not None and end <= clk_edges[release]:
            continue
        epochs.append((release, end))
    return epochs


def history_writes(events, write_changes):
    """Writes of each history word as {write index: [(event cycle, samples)]}, oldest first."""
    written = {}
    index_after = {}
    for at, name, value in write_changes:
        if name == "write_index":
            index_after[at - 1] = value
    for cycle, data in events:
        written.setdefault(index_after[cycle], []).append((cycle, frontend.channels(data)))
    return written


def slot_starts(parity):
    """{channel: (first bank cycle of its slot after the instant, lane)} for an even (0) or odd (1) instant."""
    starts = {}
    for slot, lane, channel in asrc.lane_slots(LANES):
        if slot // 3 == parity:
            starts[channel] = (asrc.slot_start(slot) - HALF * parity, lane)
    return starts


def filter_outputs(epoch, control, first_cycle):
    """fir outputs of the epoch from core cycle first_cycle on: {core cycle: (channel, value)}.

    Each tap reads the newest sample written to its history word in a bank
    cycle before the read, as the converter does.
    """
    tracker = epoch.tracker
    written = history_writes(epoch.events, tracker["changes"])
    delays = {}
    outputs = {}
    for m, (valid, index, phase, frac, _, _, _) in enumerate(tracker["instants"]):
        if not valid:
            continue
        plan = asrc.instant_outputs(LANES, m % 2)
        if HALF * m + plan[-1][1] < first_cycle:
            continue

        # Audio runs only while the table is marked loaded, so each instant reads one whole table
        table = control.table
        for last_word, whole in control.tables:
            if last_word <= epoch.release_cycle + HALF * m:
                table = whole
        starts = slot_starts(m % 2)
        for channel, delay in plan:
            history = [0] * asrc.HISTORY_DEPTH
            start = HALF * m + starts[channel][0]
            for tap in range(asrc.TAPS):
                slot = (index - tap) % asrc.HISTORY_DEPTH
                read = start + asrc.HISTORY_LAG + tap
                sample = None
                for event, samples in reversed(written.get(slot, [])):
                    count = event % CARRIER
                    if count not in delays:
                        delays[count] = asrc.sample_write_cycles(LANES, count)
                    if event + delays[count][channel] < read:
                        sample = samples[channel]
                        break
                if sample is None:
                    raise ValueError(f"instant {m} reads history word {slot} of channel {channel}, which this core run never wrote")
                history[slot] = sample
            outputs[HALF * m + delay] = (channel, asrc.fir_output(history, table, index, phase, frac))
    return outputs


def refill_marks(changes, clk_edges, release, cycles=8):
    """The receiver's output changes, with unchanged records just before the first edges after a core release.

    frontend.deliver skips cycles in which its registers agree with each
    other, without comparing them with its inputs. After a core reset alone
    the receiver keeps running, so its ready input is already high while
    the synchronizers refill. The records stop the skip there; they repeat
    the current values and change no input.
    """
    times = [time_ps for time_ps, _, _ in changes]
    marked = list(changes)
    for k in range(1, cycles + 1):
        time_ps = clk_edges[release + k] - 1
        _, toggle, data = changes[bisect_left(times, time_ps) - 1]
        marked.append((time_ps, toggle, data))
    marked.sort(key=lambda change: change[0])
    return marked


def run_epoch(stimulus, control, clk_edges, changes, rx_resets, release, end_ps, result):
    """Model the core from the release at clk edge `release` until its reset asserts at end_ps."""
    # The pads are sampled in mid-cycle, so a cycle belongs to this run if its middle comes before the reset
    last_bench = stimulus.end_cycle if end_ps is None else min(stimulus.end_cycle, stimulus.cycle_at(end_ps - stimulus.clk_period_ps // 2) + 1)
    events, in_reset, last_cycle = frontend.deliver(clk_edges, clk_edges[release], refill_marks(changes, clk_edges, release),
                                                    rx_resets, end_ps if end_ps is not None else clk_edges[-1])
    cycles = last_bench - release
    tracker = frontend.track([cycle for cycle, _ in events], in_reset, last_cycle=max(cycles + 2 * CARRIER, frontend.WINDOW_OPEN))
    epoch = Epoch(release, release + cycles, events, tracker)

    # Audio enable per core cycle
    flags = {"locked": [], "history_ready": []}
    for at, name, value in tracker["changes"]:
        if name in flags:
            flags[name].append((at, value))
    epoch.lock_changes = flags["locked"]
    epoch.history_ready = flags["history_ready"]
    loaded = [(at - release, value) for at, value in control.table_loaded]
    cfg_mute = [(at - release, value) for at, value in control.cfg_mute]
    audio_run, mute, fault = [], [], []
    for n in range(cycles):
        run = value_at(flags["locked"], n) and value_at(flags["history_ready"], n) and value_at(loaded, n)
        audio_run.append(1 if run else 0)
        muted = (not sync_level(stimulus, stimulus.mute_n, clk_edges, release, n)) or value_at(cfg_mute, n)
        mute.append(1 if muted else 0)
        fault.append(0 if sync_level(stimulus, stimulus.fault_n, clk_edges, release, n) else 1)
    fault = fault_filter(fault)
    if 1 in audio_run:
        epoch.audio_start = audio_run.index(1)
        fir = filter_outputs(epoch, control, epoch.audio_start - CARRIER)
    else:
        fir = {}

    # Edge path
    path = edge_path.EdgePath()
    outcome = path.run(cycles, audio_run, mute, fault, fir)
    for n, word in enumerate(outcome.pads):
        result.pads[release + n] = word
        result.edge_live[release + n] = outcome.edge_live[n]
        result.clamp_status[release + n] = outcome.clamp_status[n]
        result.fault[release + n] = fault[n]
    for record in outcome.periods:
        record = dict(record)
        record["start"] += release
        result.periods.append(record)
    result.epochs.append(epoch)


def simulate(stimulus, control):
    """Pad word in every bench cycle (pwm_b in bits 15:8, pwm_a in 7:0); None where unknown."""
    clk_edges = stimulus.clk_edges()
    bclk_times, fsync, sd0, sd1 = stimulus.bclk()
    rx_resets = rx_reset_intervals(stimulus, control, bclk_times)
    changes = frontend.receive(bclk_times, fsync, sd0, sd1, [(fall, rise) for fall, rise in rx_resets])
    result = Result(pads=[None] * stimulus.end_cycle, edge_live=[0] * stimulus.end_cycle,
                    clamp_status=[0] * stimulus.end_cycle, fault=[0] * stimulus.end_cycle, rx_resets=rx_resets)

    # Pads are low from the first negedge after a core reset asserts
    for fall, rise in stimulus.low_intervals(stimulus.rst_n, 0):
        first = max(0, stimulus.cycle_at(fall - stimulus.clk_period_ps // 2))
        last = stimulus.end_cycle if rise is None else min(stimulus.end_cycle, stimulus.cycle_at(rise) + 4)
        for k in range(first, last):
            result.pads[k] = 0
    for first, last in control.core_soft_resets:
        for k in range(first, min(last + 4, stimulus.end_cycle)):
            result.pads[k] = 0

    for release, end_ps in core_epochs(stimulus, control, clk_edges):
        if release < stimulus.end_cycle:
            run_epoch(stimulus, control, clk_edges, changes, rx_resets, release, end_ps, result)
    return result


# Register ring

@dataclass
class Access:
    """One word handed to the register file."""

    write: bool
    address: int
    data: int
    ring_edge: int
    cycle: int
    frame: int


@dataclass
class RingTraffic:
    """Frames seen at ring_sdi and the words that reach the register file.

    errors holds (first bit, ring.Broken) of every frame that broke off, and
    notices the accesses by which the ring interface reports a frame error.
    """

    frames: list = field(default_factory=list)
    accesses: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    segments: list = field(default_factory=list)
    notices: list = field(default_factory=list)
    test_from: int = None


def clk_edge_after(stimulus, time_ps, count=1):
    """Bench cycle that starts at the count-th clk rising edge after time_ps."""
    first = -(-(time_ps - stimulus.clk_offset_ps) // stimulus.clk_period_ps)
    if stimulus.clk_time(first) == time_ps:
        first += 1
    return first + count - 1


def test_mode_rise(stimulus):
    """Time at which test_mode rises, or None. The chip stays in test mode to the end of the run."""
    rises = [at for at, level in stimulus.test_mode if level]
    if not rises:
        return None
    if any(at > rises[0] and not level for at, level in stimulus.test_mode):
        raise ValueError("the model takes test mode only to the end of a run")
    return rises[0]


def ring_segments(stimulus):
    """(first, end) ring cycles in which ring_if runs on ring_clk: it samples ring_sdi at edges first to end - 1."""
    edges_needed = len(stimulus.sdi) + 8
    ring_times = [stimulus.ring_time(j) for j in range(edges_needed)]
    segments = []
    lows = stimulus.low_intervals(stimulus.rst_n, 0)
    test_from = test_mode_rise(stimulus)
    stop = edges_needed if test_from is None else bisect_left(ring_times, test_from)
    for index, (fall, rise) in enumerate(lows):
        if rise is None:
            break
        release = ring_times.index(frontend.sync_release(ring_times, rise))
        end = bisect_left(ring_times, lows[index + 1][0]) if index + 1 < len(lows) else edges_needed
        if release + 1 < stop:
            segments.append((release + 1, min(end, stop)))
    return segments


class Engine:
    """The request engine of the ring interface, one job at a time.

    A job's word k leaves at ring edge start + 3k, and the engine takes a new
    job from edge start + 3n + 1. Reads go before writes, and writes before
    error notices, when they meet at one edge.
    """

    def __init__(self, stimulus, traffic):
        self.stimulus = stimulus
        self.traffic = traffic
        self.free_edge = 0
        self.fetch_end = None
        self.waiting = []

    def start(self, edge, write, address, values, frame):
        for k, value in enumerate(values):
            at = edge + HANDOFF_CLOCKS * k
            cycle = clk_edge_after(self.stimulus, self.stimulus.ring_time(at), WRITE_EDGES)
            access = Access(write, (address + k) & 0xFFFF, value, at, cycle, frame)
            self.traffic.accesses.append(access)
            if address + k == ring.NOTICE:
                self.traffic.notices.append(access)
        self.free_edge = edge + HANDOFF_CLOCKS * len(values) + 1
        if not write and any(ring.COEF_DATA <= (address + k) & 0xFFFF < ring.COEF_DATA + ring.MAX_WORDS
                             for k in range(len(values))):
            self.fetch_end = self.free_edge

    def notice(self, edge):
        """An error notice that may leave from ring edge `edge` on."""
        self.waiting.append(edge)

    def flush(self, before):
        """Start the waiting notices that leave before ring edge `before`."""
        self.waiting.sort()
        while self.waiting and max(self.waiting[0], self.free_edge) < before:
            edge = max(self.waiting.pop(0), self.free_edge)
            if self.fetch_end is not None and edge <= self.fetch_end + FETCH_SLACK_CLOCKS:
                raise ValueError(f"an error notice at ring edge {edge} waits behind a coefficient read, whose time the model does not know")
            self.start(edge, True, ring.NOTICE, [0], -1)


def ring_traffic(stimulus):
    """Parse ring_sdi as the ring interface does and queue the words it takes."""
    traffic = RingTraffic(segments=ring_segments(stimulus), test_from=test_mode_rise(stimulus))
    for first, end in traffic.segments:
        engine = Engine(stimulus, traffic)
        bits = stimulus.sdi[first:end]
        for index, item in ring.parse_stream(bits):
            start = first + index
            if isinstance(item, ring.Broken):
                traffic.errors.append((start, item))

                # The parser reports a frame for this controller once the line has been idle
                if not item.by_break and item.control is not None and ring.takes(item.control, 0) and item.resume < len(bits):
                    engine.notice(first + item.resume + 1)
                continue
            last = start + item.length - 1
            number = len(traffic.frames)
            traffic.frames.append((start, item))
            if not ring.takes(item.words[0], 0):
                continue
            if item.write:
                edge = last + 1
                engine.flush(edge)
                if not item.check_ok or edge < engine.free_edge:
                    if item.check_ok:
                        traffic.dropped.append((start, item))
                    engine.notice(edge + 1)
                    continue
                engine.start(edge, True, item.address, item.data, number)
            else:
                address_end = start + 2 * ring.FIELD_BITS - 1
                engine.flush(address_end + 2)
                edge = max(address_end + 2, engine.free_edge)
                engine.start(edge, False, item.address, [None] * item.count, number)
                if not item.check_ok:
                    engine.notice(last + 2)
        engine.flush(end)
    traffic.accesses.sort(key=lambda access: access.cycle)
    return traffic


def control_from_ring(stimulus, traffic):
    """Register effects of the written words, in bench cycles."""
    control = Control()
    table = [0] * asrc.STORED
    written = [False] * asrc.STORED
    pointer = 0
    gathered = []
    last_word = 0
    for access in traffic.accesses:
        if not access.write:
            continue
        if access.address == ring.CONTROL:
            control.table_loaded.append((access.cycle, access.data & ring.TABLE_LOADED))
            if access.data & ring.TABLE_LOADED and all(written):
                control.tables.append((last_word, list(table)))
            control.cfg_mute.append((access.cycle, 1 if access.data & ring.MUTE else 0))
        elif access.address == ring.SOFT_RESET:
            pulse = (access.cycle, access.cycle + SOFT_RESET_CYCLES - 1)
            if access.data & ring.CORE_SOFT_RESET:
                control.core_soft_resets.append(pulse)
            if access.data & ring.RX_SOFT_RESET:
                control.rx_soft_resets.append(pulse)
        elif access.address == ring.COEF_ADDR:
            pointer = access.data % (asrc.STORED // 4)
            gathered = []
        elif ring.COEF_DATA <= access.address < ring.COEF_DATA + ring.MAX_WORDS:
            gathered.append(access.data)
            if len(gathered) == 4:
                control.coef_words[pointer] = list(gathered)
                for j, value in enumerate(gathered):
                    group, phase = divmod(pointer, asrc.PHASES)
                    n = asrc.PHASES * (4 * group + j) + phase
                    table[n] = value - (1 << 16) if value & 0x8000 else value
                    written[n] = True
                control.table_loaded.append((access.cycle, 0))
                last_word = access.cycle
                pointer = (pointer + 1) % (asrc.STORED // 4)
                gathered = []
    for fall, rise in stimulus.low_intervals(stimulus.rst_n, 0):
        if fall >= 0:
            cycle = stimulus.cycle_at(fall) + 1
            control.table_loaded.append((cycle, 0))
            control.cfg_mute.append((cycle, 0))
    control.table_loaded.sort()
    control.cfg_mute.sort()
    control.table = table if all(written) else None
    return control


def ring_out(stimulus, traffic, read_word):
    """Expected ring_sdo in every ring cycle: 1, 0 or None where it is not known."""
    count = len(stimulus.sdi)
    passed = list(stimulus.sdi)
    accesses = {}
    for access in traffic.accesses:
        if not access.write:
            accesses.setdefault(access.frame, []).append(access)
    for number, (start, frame) in enumerate(traffic.frames):
        bits = passed[start:start + frame.length]
        words = list(frame.words)
        words[0] = ring.pass_control(words[0])
        if not frame.write and ring.takes(frame.words[0], 0):
            syndrome = ring.check_value(frame.words[:-1]) ^ frame.check if frame.check_ok else None
            first = 2 + ring.TURNAROUND_FIELDS
            status = ring.ANSWERED
            for k, access in enumerate(accesses.get(number, [])):
                value, flags = read_word(access)
                words[first + k] = value & 0xFFFF
                status |= flags & (ring.UNMAPPED | ring.IN_RESET)
            words[first + frame.count] = status
            if syndrome is None:
                syndrome = ring.check_value(frame.words[:-1]) ^ frame.check
            words[-1] = ring.check_value(words[:-1]) ^ syndrome
        bits = ring.frame_words_bits(words)
        passed[start:start + frame.length] = bits

    # Hop counts of broken frames change too, behind their marker
    for start, error in traffic.errors:
        if start + 6 <= count and passed[start] == 0 and passed[start + 1] == 1:
            hop = sum(passed[start + 2 + i] << i for i in range(4))
            hop = (hop - 1) & 0xF
            for i in range(4):
                passed[start + 2 + i] = (hop >> i) & 1

    # The pass-through register drives 1 in reset and repeats each bit one ring clock later
    expected = [1] * count
    for first, end in traffic.segments:
        for j in range(first + 1, min(end - 1, count)):
            expected[j] = passed[j - 1]

    # In test mode the ring runs on clk, so ring_sdo follows ring_sdi two clk edges later
    if traffic.test_from is not None:
        settled = traffic.test_from + TEST_SETTLE_CYCLES * stimulus.clk_period_ps
        for j in range(count):
            if stimulus.ring_time(j) > traffic.test_from - stimulus.ring_period_ps:
                expected[j] = None
            if stimulus.ring_time(j + 1) - 1 > settled and j + 1 < count:
                expected[j] = stimulus.sdi[j + 1]
    return expected


# Register file, as the register map and the control section give it

SYNC_REFILL_CYCLES = 2

# Status events wait for the fault filter to settle after a core reset
STATUS_SETTLE_CYCLES = 9

# STATUS and IRQ_ENABLE bits that exist: 3:0 and the clamp bits 15:8
STATUS_BITS = 0xFF0F


class Registers:
    """Values that reads over the ring return, and irq_n, from the modelled state of the chip.

    A read samples its register at the clk edge that the access reaches, and
    returns the value held in the cycle before that edge. A write changes its
    register at that edge.
    """

    def __init__(self, stimulus, control, traffic, result):
        self.stimulus = stimulus
        self.control = control
        self.result = result
        self.traffic = traffic
        self.core_resets = self._core_reset_cycles()
        self.state = {"control": 0, "irq_enable": 0, "pointer": 0, "lane": 0, "word": 0}
        self.replies = {}
        self._timeline()
        self._replay()

    def _core_reset_cycles(self):
        """(first, last) bench cycles in which the core is in reset."""
        stretches = []
        releases = sorted(epoch.release_cycle for epoch in self.result.epochs)
        for fall, rise in self.stimulus.low_intervals(self.stimulus.rst_n, 0):
            first = max(0, self.stimulus.cycle_at(fall) + 1)
            after = [release for release in releases if release >= first]
            stretches.append((first, (after[0] - 1) if after else self.stimulus.end_cycle))
        for first, last in self.control.core_soft_resets:
            after = [release for release in releases if release > last]
            stretches.append((first, (after[0] - 1) if after else self.stimulus.end_cycle))
        return sorted(stretches)

    def _pad_reset_cycles(self):
        """(first, last) bench cycles in which the register file holds its reset values.

        first is the first cycle whose mid-cycle sample follows the fall of
        rst_n, and last the cycle that the reset synchronizer's release edge
        starts: the registers change first at the edge after it.
        """
        stimulus = self.stimulus
        edges = stimulus.clk_edges()
        high = stimulus.clk_period_ps // 2
        stretches = []
        for fall, rise in stimulus.low_intervals(stimulus.rst_n, 0):
            first = max(0, stimulus.cycle_at(fall))
            if fall >= stimulus.clk_time(first) + high:
                first += 1
            if rise is None or bisect_right(edges, rise) + 1 >= len(edges):
                last = stimulus.end_cycle
            else:
                last = edges.index(frontend.sync_release(edges, rise))
            stretches.append((first, last))
        return stretches

    def in_core_reset(self, cycle, refill=0):
        return any(first <= cycle <= last + refill for first, last in self.core_resets)

    def epoch_at(self, cycle):
        for epoch in reversed(self.result.epochs):
            if epoch.release_cycle <= cycle:
                return epoch
        return None

    def live(self, cycle):
        epoch = self.epoch_at(cycle)
        resetting = self.in_core_reset(cycle)
        value = 0
        if epoch is not None and not resetting:
            core = cycle - epoch.release_cycle
            value |= value_at(epoch.lock_changes, core)
            value |= value_at(epoch.history_ready, core) << 1
        if not resetting:
            value |= (1 if self.result.edge_live[cycle] else 0) << 2
        mute = 1 if resetting else self._sync_low(self.stimulus.mute_n, cycle)
        fault = 1 if resetting else self._sync_low(self.stimulus.fault_n, cycle)
        value |= mute << 3
        value |= fault << 4
        value |= (1 if resetting else 0) << 5
        return value

    def _sync_low(self, events, cycle):
        """Synchronized pin, 1 while the pin reads low, in a bench cycle outside reset."""
        epoch = self.epoch_at(cycle)
        if cycle - epoch.release_cycle < SYNC_REFILL_CYCLES:
            return 1
        edge = self.stimulus.clk_time(cycle - 1)
        return 0 if self.stimulus.level(events, edge) else 1

    def period(self, cycle):
        epoch = self.epoch_at(cycle)
        if epoch is None or self.in_core_reset(cycle):
            return 0
        value = 0
        for at, whole in epoch.tracker["periods"]:
            if at + epoch.release_cycle < cycle:
                value = whole
        return value

    def soft_reset(self, cycle):
        value = 0
        if any(first <= cycle <= last for first, last in self.control.core_soft_resets):
            value |= ring.CORE_SOFT_RESET
        if any(first <= cycle <= last for first, last in self.control.rx_soft_resets):
            value |= ring.RX_SOFT_RESET
        return value

    def _events(self):
        """STATUS bits that each bench cycle's events set at the edge that ends it."""
        stimulus = self.stimulus
        count = stimulus.end_cycle
        events = np.zeros(count, dtype=np.int64)

        # The fault and clamp inputs count from the tenth cycle after a core reset
        core_up = np.ones(count, dtype=bool)
        for first, last in self.core_resets:
            core_up[max(0, first):max(0, min(count, last + STATUS_SETTLE_CYCLES + 1))] = False

        # FAULT is the filtered fault
        fault = np.array(self.result.fault, dtype=bool)
        events[core_up & fault] |= ring.FAULT

        clamp = np.array([value or 0 for value in self.result.clamp_status], dtype=np.int64)
        events[core_up] |= clamp[core_up] << 8

        for epoch in self.result.epochs:
            for at, level in epoch.lock_changes:
                cycle = epoch.release_cycle + at
                if level == 0 and cycle < min(count, epoch.end_cycle) and core_up[cycle]:
                    events[cycle] |= ring.LOCK_LOST

        for access in self.traffic.notices:
            if 0 < access.cycle <= count:
                events[access.cycle - 1] |= ring.RING_ERROR
        return events

    def _timeline(self):
        """STATUS, IRQ_ENABLE and irq_n in every bench cycle."""
        count = self.stimulus.end_cycle
        events = self._events()
        status = np.zeros(count, dtype=np.int64)
        enable = np.zeros(count, dtype=np.int64)
        irq = np.ones(count, dtype=np.int64)
        writes = sorted((access.cycle, access.address, access.data) for access in self.traffic.accesses
                        if access.write and access.address in (ring.STATUS, ring.IRQ_ENABLE))
        resets = self._pad_reset_cycles()
        for index, (_, release) in enumerate(resets):
            stop = resets[index + 1][0] if index + 1 < len(resets) else count
            stop = min(stop, count)
            if release >= stop:
                continue

            # Accumulate the sticky bits between clears
            base = release
            clears = [(cycle, data) for cycle, address, data in writes if address == ring.STATUS and release < cycle < stop]
            for cycle, data in clears + [(stop, None)]:
                if cycle > base + 1:
                    status[base + 1:cycle] = status[base] | np.bitwise_or.accumulate(events[base:cycle - 1])
                if data is not None:
                    status[cycle] = (status[cycle - 1] & ~(data & STATUS_BITS)) | events[cycle - 1]
                    base = cycle

            # IRQ_ENABLE holds each written value
            for cycle, address, data in writes:
                if address == ring.IRQ_ENABLE and release < cycle < stop:
                    enable[cycle:stop] = data & STATUS_BITS

            # irq_n is a register behind the enabled bits
            hit = (status[release:stop - 1] & enable[release:stop - 1]) != 0
            irq[release + 1:stop] = np.where(hit, 0, 1)
        self.status = status
        self.enable = enable
        self.irq = irq

    def irq_n(self):
        """irq_n in every bench cycle."""
        return [int(value) for value in self.irq]

    def _replay(self):
        """Walk the accesses in order and record each read's value."""
        resets = [first for first, _ in self._pad_reset_cycles()]
        previous = -1
        for access in self.traffic.accesses:
            sample = access.cycle - 1

            # The pad reset returns every register to its reset value
            if any(previous < first <= sample for first in resets):
                self.state = {"control": 0, "irq_enable": 0, "pointer": 0, "lane": 0, "word": 0}
            previous = sample
            address = access.address
            if access.write:
                if address == ring.CONTROL:
                    self.state["control"] = access.data & (ring.TABLE_LOADED | ring.MUTE)
                elif address == ring.IRQ_ENABLE:
                    self.state["irq_enable"] = access.data & STATUS_BITS
                elif address == ring.COEF_ADDR:
                    self.state["word"] = access.data & 0x3FF
                    self.state["lane"] = 0
                elif ring.COEF_DATA <= address < ring.COEF_DATA + ring.MAX_WORDS:
                    if self.state["lane"] == 3 and self.in_core_reset(sample):
                        raise ValueError(f"a coefficient word completes in core reset at cycle {access.cycle}, which the model does not drop")
                    self._advance_pointer(access)
                    if self.state["lane"] == 0:
                        self.state["control"] &= ~ring.TABLE_LOADED
                continue

            if address == ring.CONTROL:
                value, flags = self.state["control"], 0
            elif address == ring.SOFT_RESET:
                value, flags = self.soft_reset(sample), 0
            elif address == ring.STATUS:
                value, flags = int(self.status[sample]), 0
            elif address == ring.IRQ_ENABLE:
                value, flags = self.state["irq_enable"], 0
            elif address == ring.LIVE:
                value, flags = self.live(sample), 0
            elif address == ring.PERIOD:
                value, flags = self.period(sample), 0
            elif address == ring.COEF_ADDR:
                value, flags = self.state["word"] | (self.state["lane"] << 10), 0
            elif ring.COEF_DATA <= address < ring.COEF_DATA + ring.MAX_WORDS:
                value, flags = self._coefficient_read(access)
            else:
                value, flags = 0, ring.UNMAPPED
            self.replies[id(access)] = (value, flags)

    def _advance_pointer(self, access):
        self.state["lane"] += 1
        if self.state["lane"] == 4:
            self.state["lane"] = 0
            self.state["word"] = (self.state["word"] + 1) % (asrc.STORED // 4)

    def _coefficient_read(self, access):
        word, lane = self.state["word"], self.state["lane"]
        self._advance_pointer(access)
        if self.in_core_reset(access.cycle - 1):
            return 0, ring.IN_RESET
        if word not in self.control.coef_words:
            raise ValueError(f"a read of coefficient word {word}, which the run never wrote")
        return self.control.coef_words[word][lane] & 0xFFFF, 0

    def read_word(self, access):
        return self.replies[id(access)]
