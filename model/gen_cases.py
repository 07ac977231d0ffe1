#!/usr/bin/env python3
"""Writes the chip testbench's stimulus and expected vectors into tests/cases/."""

import bisect
import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from pwmc_model import chip, frontend, ring  # noqa: E402

SCRIPT = "model/gen_cases.py"
CASES = ROOT / "tests" / "cases"
HALF = 192

# Bench timing: clk edges at even picoseconds, bclk and ring_clk edges at odd ones
# Each case is made for the clk period of one speed grade, which its run names.
CLK_PERIOD_140_PS = 7142
CLK_PERIOD_160_PS = 6250
CLK_OFFSET_PS = 2000
RING_PERIOD_PS = 80000
RING_OFFSET_PS = 40001
TDM_DELAY_PS = 10000
RING_DELAY_PS = 20000
RESET_RELEASE_PS = 100001
FRAME_BCLKS = frontend.FRAME_EDGES
BCLK_PS = {48000: 162760, 96000: 81380, 192000: 40690}
FULL_SCALE = 1 << 23

MAGIC = 0x50574D4343415345

SECTION = {
    "config": 1,
    "pins": 2,
    "bclk": 3,
    "tdm": 4,
    "sdi": 5,
    "sdo": 6,
    "pads": 7,
    "checks": 8,
    "sines": 9,
    "fits": 10,
    "notes": 11,
}
END = 255

KEY = {
    "clk_period_ps": 1,
    "clk_offset_ps": 2,
    "ring_period_ps": 3,
    "ring_offset_ps": 4,
    "end_cycle": 5,
    "budget_cycles": 6,
    "tdm_delay_ps": 7,
    "ring_delay_ps": 8,
    "spread_limit_millicycles": 9,
}

PIN = {"rst_n": 1, "mute_n": 2, "fault_n": 3, "test_mode": 4}

CHECK = {"compare": 1, "steady": 2, "rail": 3, "mute": 4, "fault": 5, "still": 6, "irq": 7}

TDM_BITS_PER_WORD = 21
CARRIER = 384


def real_bits(value):
    return struct.unpack(">Q", struct.pack(">d", float(value)))[0]


class CaseFile:
    """Collects one run's stimulus and expectations, and writes them as 64-bit hex words."""

    def __init__(self, name, script):
        self.name = name
        self.script = script
        self.config = {}
        self.pins = []
        self.segments = []
        self.tdm = []
        self.sdi = []
        self.sdo = []
        self.pads = []
        self.checks = []
        self.sines = {}
        self.fits = []
        self.notes = []

    def set(self, key, value):
        self.config[key] = int(value)

    def pin(self, time_ps, name, value):
        self.pins.append((int(time_ps), PIN[name], int(value)))

    def bclk_segment(self, start_ps, period_ps, bits):
        """One stretch of bclk. bits[j] = (fsync, sd0, sd1) sampled at its rising edge j."""
        self.segments.append((int(start_ps), int(period_ps), len(bits), len(self.tdm)))
        self.tdm.extend(bits)

    def check(self, kind, start, end, argument=0, origin=0):
        self.checks.append((int(start), CHECK[kind], int(argument), int(end), int(origin)))

    def sine(self, channel, amplitude, omega, phase):
        self.sines[channel] = (amplitude, omega, phase)

    def fit(self, start, end, origin, group, guess, channels=0xFF):
        self.fits.append((int(start), int(end), int(origin), int(group), float(guess), int(channels)))

    def note(self, cycle, text):
        self.notes.append((int(cycle), text[:56]))

    def words(self):
        sections = []
        config = [(KEY[key] << 48) | (value & 0xFFFF_FFFF_FFFF) for key, value in self.config.items()]
        sections.append(("config", config))
        pins = [(pin << 56) | (value << 48) | time for time, pin, value in sorted(self.pins)]
        sections.append(("pins", pins))
        bclk = []
        for start, period, count, first in self.segments:
            bclk += [start, (period << 32) | count, first]
        sections.append(("bclk", bclk))
        tdm = []
        for base in range(0, len(self.tdm), TDM_BITS_PER_WORD):
            word = 0
            for j, (fsync, sd0, sd1) in enumerate(self.tdm[base:base + TDM_BITS_PER_WORD]):
                word |= (fsync | (sd0 << 1) | (sd1 << 2)) << (3 * j)
            tdm.append(word)
        sections.append(("tdm", tdm))
        sdi = [len(self.sdi)] if self.sdi else []
        for base in range(0, len(self.sdi), 64):
            sdi.append(sum(bit << j for j, bit in enumerate(self.sdi[base:base + 64])))
        sections.append(("sdi", sdi))
        sdo = [len(self.sdo)] if self.sdo else []
        for base in range(0, len(self.sdo), 32):
            word = 0
            for j, bit in enumerate(self.sdo[base:base + 32]):
                if bit is not None:
                    word |= (bit | 2) << (2 * j)
            sdo.append(word)
        sections.append(("sdo", sdo))
        pads = [(cycle << 24) | value for cycle, value in self.pads]
        sections.append(("pads", pads))
        checks = []
        for start, kind, argument, end, origin in sorted(self.checks, key=lambda c: c[0]):
            checks += [(kind << 56) | (argument << 40) | start, ((origin % CARRIER) << 40) | end]
        sections.append(("checks", checks))
        sines = []
        for channel, (amplitude, omega, phase) in sorted(self.sines.items()):
            sines += [channel, real_bits(amplitude), real_bits(omega), real_bits(phase)]
        sections.append(("sines", sines))
        fits = []
        for start, end, origin, group, guess, channels in self.fits:
            fits += [(channels << 48) | start, end, (group << 48) | origin, real_bits(guess)]
        sections.append(("fits", fits))
        notes = []
        for cycle, text in sorted(self.notes):
            data = text.encode("ascii").ljust(56, b"\0")
            notes += [cycle] + [int.from_bytes(data[i:i + 8], "big") for i in range(0, 56, 8)]
        sections.append(("notes", notes))

        words = [MAGIC]
        for name, body in sections:
            if body:
                words.append((SECTION[name] << 56) | len(body))
                words += body
        words.append(END << 56)
        return words

    def write(self, path):
        words = self.words()
        with open(path, "w") as file:
            file.write(f"// Written by {self.script}: run {self.name}\n")
            for word in words:
                file.write(f"{word & 0xFFFF_FFFF_FFFF_FFFF:016x}\n")
        return len(words)


def carrier_line(cycle, origin):
    """Count within the period, and level and slope of the carrier's straight piece, at one cycle."""
    count = (cycle - origin) % CARRIER
    if count < HALF:
        return count, -1.0 - (cycle - count) / 96.0, 1.0 / 96.0
    return count, 1.0 + (cycle - count + HALF) / 96.0, -1.0 / 96.0


# Sine and cosine in plain floating point, so that no libm variant changes a fitted delay.
# pi/2 is split into two parts of 33 significant bits and a rest, so that their products
# with a quadrant count below 2**20 are exact (Cody and Waite's reduction).
HALF_PI = Fraction("1.57079632679489661923132169163975144209858469968755291")
HALF_PI_HIGH = math.floor(HALF_PI * 2**32) / 2**32
HALF_PI_MIDDLE = math.floor((HALF_PI - Fraction(HALF_PI_HIGH)) * 2**65) / 2**65
HALF_PI_LOW = float(HALF_PI - Fraction(HALF_PI_HIGH) - Fraction(HALF_PI_MIDDLE))
SINE_TERMS = [(-1) ** n / math.factorial(2 * n + 1) for n in range(1, 10)]
COSINE_TERMS = [(-1) ** n / math.factorial(2 * n) for n in range(1, 10)]


def polynomial(terms, square):
    """1 + terms[0] * square + terms[1] * square**2 + ..., by Horner's rule."""
    total = 0.0
    for term in reversed(terms):
        total = (total + term) * square
    return 1.0 + total


def sin_cos(angle):
    """Sine and cosine of an angle, by reduction to a quadrant and Taylor series."""
    quadrant = round(angle / (math.pi / 2))
    if abs(quadrant) >= 1 << 20:
        raise ValueError(f"angle {angle} is too large for the reduction")
    reduced = ((angle - quadrant * HALF_PI_HIGH) - quadrant * HALF_PI_MIDDLE) - quadrant * HALF_PI_LOW
    square = reduced * reduced
    sine = reduced * polynomial(SINE_TERMS, square)
    cosine = polynomial(COSINE_TERMS, square)
    return [(sine, cosine), (cosine, -sine), (-sine, -cosine), (-cosine, sine)][quadrant % 4]


def dot(first, second, members):
    """Correctly rounded sum of first[i] * second[i] over the indices in members."""
    return math.fsum(first[i] * second[i] for i in members)


def solve(matrix, vector):
    """Solution of a small linear system, by Gaussian elimination with partial pivoting."""
    size = len(vector)
    rows = [list(row) + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(column + 1, size):
            factor = rows[r][column] / rows[column][column]
            for k in range(column, size + 1):
                rows[r][k] -= factor * rows[column][k]

    solution = [0.0] * size
    for r in reversed(range(size)):
        known = math.fsum(rows[r][k] * solution[k] for k in range(r + 1, size))
        solution[r] = (rows[r][size] - known) / rows[r][r]
    return solution


def fit_latency(edges, origin, sines, guess, iterations=8):
    """Fit delay, carrier offset and a gain for each sine channel to PWM edges, as the bench does.

    edges is a list of (cycle, pad). Returns (delay, offset, rms residual, edges used).
    """
    # The fitted delay goes into the case words, so the fit uses plain floats, its own sine
    # and cosine, correctly rounded sums and a fixed-order solve. numpy's SIMD, BLAS and
    # LAPACK, and libm's variants, differ in the last bits from one build or processor to
    # the next.
    points = []
    for cycle, pad in edges:
        channel = pad % 8
        count, level, slope = carrier_line(cycle, origin)
        if channel in sines and 4 <= count <= CARRIER - 4 and not HALF - 4 < count < HALF + 4:
            sign = 1.0 if pad < 8 else -1.0
            points.append((cycle, channel, sign, level, slope) + tuple(sines[channel]))
    used = len(points)
    if used < 64:
        return None

    everyone = range(used)
    members = [[i for i, point in enumerate(points) if point[1] == channel] for channel in range(8)]
    delay, offset, gain = float(guess), 0.0, [1.0] * 8
    squares = 0.0
    for _ in range(iterations):
        # Find where each edge crosses the carrier by Newton's method, and its derivatives
        by_delay, by_offset, by_gain, residual = [], [], [], []
        for cycle, channel, sign, level, slope, amplitude, omega, phase in points:
            g = gain[channel]
            at = float(cycle)
            for _ in range(6):
                sine, cosine = sin_cos(omega * (at - delay) + phase)
                value = sign * g * amplitude * sine - (level + slope * (at - offset))
                derivative = sign * g * amplitude * omega * cosine - slope
                at = at - value / derivative
            sine, cosine = sin_cos(omega * (at - delay) + phase)
            swing = sign * g * amplitude * omega * cosine
            derivative = swing - slope
            by_delay.append(swing / derivative)
            by_offset.append(-slope / derivative)
            by_gain.append(-sign * amplitude * sine / derivative)
            residual.append(cycle - at)

        # Form the normal equations over delay, offset and the eight gains
        matrix = [[0.0] * 10 for _ in range(10)]
        vector = [0.0] * 10
        matrix[0][0] = dot(by_delay, by_delay, everyone)
        matrix[0][1] = matrix[1][0] = dot(by_delay, by_offset, everyone)
        matrix[1][1] = dot(by_offset, by_offset, everyone)
        vector[0] = dot(by_delay, residual, everyone)
        vector[1] = dot(by_offset, residual, everyone)
        for channel in range(8):
            k = 2 + channel
            matrix[0][k] = matrix[k][0] = dot(by_delay, by_gain, members[channel])
            matrix[1][k] = matrix[k][1] = dot(by_offset, by_gain, members[channel])
            matrix[k][k] = dot(by_gain, by_gain, members[channel])
            vector[k] = dot(by_gain, residual, members[channel])

            # Keep the gain of a channel without edges where it is
            if matrix[k][k] == 0.0:
                matrix[k][k] = 1.0

        step = solve(matrix, vector)
        delay += step[0]
        offset += step[1]
        gain = [value + change for value, change in zip(gain, step[2:])]
        squares = dot(residual, residual, everyone)
    return delay, offset, math.sqrt(squares / used), used


# Analytic inputs

class Source:
    """What each channel carries, as a function of time: a sine, a constant or a square wave.

    kinds[c] is ("sine", amplitude, hertz, phase), ("dc", level) or
    ("square", amplitude, hertz), with levels in full-scale units.
    """

    def __init__(self, kinds):
        self.kinds = kinds

    def level(self, channel, time_ps):
        kind = self.kinds[channel]
        if kind[0] == "sine":
            _, amplitude, hertz, phase = kind
            return amplitude * math.sin(2 * math.pi * hertz * time_ps * 1e-12 + phase)
        if kind[0] == "dc":
            return kind[1]
        _, amplitude, hertz = kind
        return amplitude if math.fmod(time_ps * 1e-12 * hertz, 1.0) < 0.5 else -amplitude

    def sample(self, channel, time_ps):
        code = math.floor(self.level(channel, time_ps) * FULL_SCALE + 0.5)
        return max(-FULL_SCALE, min(FULL_SCALE - 1, code))

    def sines(self, clk_period_ps):
        """{channel: (amplitude, radians a cycle, phase at bench cycle 0)} of the sine channels."""
        result = {}
        for channel, kind in enumerate(self.kinds):
            if kind[0] == "sine":
                _, amplitude, hertz, phase = kind
                omega = 2 * math.pi * hertz * clk_period_ps * 1e-12
                result[channel] = (amplitude, omega, 2 * math.pi * hertz * CLK_OFFSET_PS * 1e-12 + phase)
        return result


# TDM stream

class Tdm:
    """bclk stretches and the frames they carry. Each frame starts with a one-bit frame sync."""

    def __init__(self):
        self.segments = []
        self.frame_times = []

    def end(self):
        """Time of the bclk edge that would follow the last one."""
        if not self.segments:
            return None
        start, period, bits = self.segments[-1]
        return start + len(bits) * period

    def frames(self, start_ps, rate, count, source, continue_segment=False):
        """count whole frames from the bclk edge at start_ps."""
        period = BCLK_PS[rate]
        if start_ps % 2 != 1:
            raise ValueError("bclk edges must fall on odd picoseconds")
        if continue_segment and self.segments and self.segments[-1][1] == period and self.end() == start_ps:
            bits = self.segments[-1][2]
        else:
            bits = []
            self.segments.append((start_ps, period, bits))
        for n in range(count):
            time_ps = start_ps + n * FRAME_BCLKS * period
            samples = [source.sample(channel, time_ps) for channel in range(8)]
            line0, line1 = frontend.frame_bits(samples)
            for j in range(FRAME_BCLKS):
                bits.append((1 if j == 0 else 0, line0[j], line1[j]))
            self.frame_times.append(time_ps)
        return start_ps + count * FRAME_BCLKS * period

    def partial(self, start_ps, rate, edges, source):
        """The first edges of a frame, on the running bclk, as a source that gives up in mid-frame."""
        period = BCLK_PS[rate]
        if not (self.segments and self.segments[-1][1] == period and self.end() == start_ps):
            raise ValueError("a cut frame continues the running bclk")
        samples = [source.sample(channel, start_ps) for channel in range(8)]
        line0, line1 = frontend.frame_bits(samples)
        self.segments[-1][2].extend((1 if j == 0 else 0, line0[j], line1[j]) for j in range(edges))
        self.frame_times.append(start_ps)
        return start_ps + edges * period

    def silence(self, start_ps, rate, edges):
        """bclk edges on the running bclk with the frame sync and data lines low."""
        period = BCLK_PS[rate]
        if not (self.segments and self.segments[-1][1] == period and self.end() == start_ps):
            raise ValueError("a stretch without frame syncs continues the running bclk")
        self.segments[-1][2].extend((0, 0, 0) for _ in range(edges))
        return start_ps + edges * period

    def edge_count(self):
        return len(self.segments[-1][2])


# Ring stream

class RingStream:
    """ring_sdi, one bit a ring clock from ring cycle 0, with the frames it carries."""

    def __init__(self):
        self.bits = []
        self.frames = []

    def at(self, ring_cycle):
        """Idle the line up to a ring cycle."""
        if ring_cycle < len(self.bits):
            raise ValueError(f"ring cycle {ring_cycle} is already used")
        self.bits += ring.idle(ring_cycle - len(self.bits))

    def idle(self, count):
        self.bits += ring.idle(count)

    def send(self, bits, label=""):
        """Append a frame; returns its first and last ring cycles."""
        first = len(self.bits)
        self.bits += list(bits)
        self.frames.append((first, len(self.bits) - 1, label))
        return first, len(self.bits) - 1


def ring_cycle_at(time_ps):
    """The first ring cycle whose rising edge is at or after time_ps."""
    return max(0, -(-(time_ps - RING_OFFSET_PS) // RING_PERIOD_PS))


def write_cycle(stimulus, last):
    """Bench cycle that starts at the edge where a write whose frame ends at ring cycle `last` takes effect."""
    return chip.clk_edge_after(stimulus, RING_OFFSET_PS + (last + 1) * RING_PERIOD_PS, chip.WRITE_EDGES)


class RingPort:
    """One-word writes and reads of a run over the ring, held to the model's ring timing at the end."""

    def __init__(self, run, send):
        self.run = run
        self.send = send
        self.writes = []
        self.reads = []

    def at(self, cycle):
        """Idle the line up to the ring edge at or after a bench cycle."""
        stream = self.run.ring
        stream.at(max(len(stream.bits), ring_cycle_at(self.run.cycle_time(cycle))))

    def write(self, address, value, label):
        """A one-word write; returns the bench cycle that starts at the edge where it takes effect."""
        first, last = self.send(ring.write_frame(0, address, [value]), label)
        cycle = write_cycle(self.run.stimulus, last)
        self.writes.append((first, cycle))
        return cycle

    def read(self, address, count, label, expect):
        """A read; expect maps a word to (mask, value). Returns the bench cycle that each word reads."""
        first, _ = self.send(ring.read_frame(0, address, count), label)
        edge = first + 2 * ring.FIELD_BITS + 1
        samples = [chip.clk_edge_after(self.run.stimulus,
                                       RING_OFFSET_PS + (edge + chip.HANDOFF_CLOCKS * k) * RING_PERIOD_PS,
                                       chip.WRITE_EDGES) - 1 for k in range(count)]
        self.reads.append((first, label, samples, expect))
        return samples

    def check(self, name):
        """Hold the model to the write and read cycles assumed above, and to the values they expect."""
        traffic = self.run.traffic
        first_bits = {start: number for number, (start, _) in enumerate(traffic.frames)}
        for first, cycle in self.writes:
            taken = [access.cycle for access in traffic.accesses if access.frame == first_bits[first]]
            if taken != [cycle]:
                raise ValueError(f"{name}: the write at ring cycle {first} takes effect at {taken}, not {cycle}")
        for first, label, samples, expect in self.reads:
            accesses = sorted((access for access in traffic.accesses if access.frame == first_bits[first]),
                              key=lambda access: access.ring_edge)
            if [access.cycle - 1 for access in accesses] != samples:
                raise ValueError(f"{name}: {label} reads cycles {[access.cycle - 1 for access in accesses]}, not {samples}")
            for word, (mask, value) in expect.items():
                got, _ = self.run.registers.read_word(accesses[word])
                if got & mask != value:
                    raise ValueError(f"{name}: {label}, word {word} reads {got:04x} in the model, expected {value:04x} under {mask:04x}")


def load_table():
    """Signed coefficients h[0..4095] and the 1,024 words that load them."""
    table = []
    for line in (CASES / "coef_table.hex").read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            value = int(text, 16)
            table.append(value - (1 << 16) if value & 0x8000 else value)
    return table, ring.load_words(CASES / "coef_words.hex")


# Building a run

class Run:
    """One bench run: its stimulus, the model's answer and the case file."""

    def __init__(self, name, budget, clk_period_ps=CLK_PERIOD_140_PS):
        self.name = name
        self.budget = budget
        self.clk_period_ps = clk_period_ps
        self.case = CaseFile(name, SCRIPT)
        self.stimulus = chip.Stimulus(clk_period_ps=clk_period_ps, clk_offset_ps=CLK_OFFSET_PS,
                                      ring_period_ps=RING_PERIOD_PS, ring_offset_ps=RING_OFFSET_PS)
        self.tdm = Tdm()
        self.ring = RingStream()
        self.source = None
        self.result = None
        self.traffic = None
        self.control = None

    def cycle_time(self, cycle):
        return CLK_OFFSET_PS + cycle * self.clk_period_ps

    def cycle_of(self, time_ps):
        """The bench cycle during which time_ps falls."""
        return (time_ps - CLK_OFFSET_PS) // self.clk_period_ps

    def pin_time(self, cycle):
        """A time in the middle of a bench cycle, clear of every clock edge."""
        return CLK_OFFSET_PS + cycle * self.clk_period_ps + self.clk_period_ps // 2 - 1

    def model(self, end_cycle, read_word=None):
        """Run the chip model over the stimulus gathered so far."""
        stimulus = self.stimulus
        stimulus.end_cycle = end_cycle
        stimulus.segments = [(start, period, bits) for start, period, bits in self.tdm.segments]
        ring_cycles = ring_cycle_at(self.cycle_time(end_cycle)) + 2
        self.ring.at(max(ring_cycles, len(self.ring.bits)))
        stimulus.sdi = self.ring.bits
        self.traffic = chip.ring_traffic(stimulus)
        self.control = chip.control_from_ring(stimulus, self.traffic)
        self.result = chip.simulate(stimulus, self.control)
        self.registers = chip.Registers(stimulus, self.control, self.traffic, self.result)
        self.sdo = chip.ring_out(stimulus, self.traffic, self.registers.read_word)
        return self.result

    def write(self):
        case, stimulus = self.case, self.stimulus
        case.set("clk_period_ps", self.clk_period_ps)
        case.set("clk_offset_ps", CLK_OFFSET_PS)
        case.set("ring_period_ps", RING_PERIOD_PS)
        case.set("ring_offset_ps", RING_OFFSET_PS)
        case.set("tdm_delay_ps", TDM_DELAY_PS)
        case.set("ring_delay_ps", RING_DELAY_PS)
        case.set("end_cycle", stimulus.end_cycle)
        case.set("budget_cycles", self.budget)
        for name in ("rst_n", "mute_n", "fault_n", "test_mode"):
            for time_ps, level in getattr(stimulus, name):
                case.pin(time_ps, name, level)
        for start, period, bits in self.tdm.segments:
            case.bclk_segment(start, period, bits)
        case.sdi = stimulus.sdi
        case.sdo = self.sdo[:len(stimulus.sdi)]
        # Pads in bits 15:0, irq_n in bit 16 and bit 17 set where irq_n is known
        irq = self.registers.irq_n()
        previous = None
        for cycle, word in enumerate(self.result.pads):
            if word is None:
                continue
            value = word | (irq[cycle] << 16) | (1 << 17)
            if value != previous:
                case.pads.append((cycle, value))
            previous = value
        if self.source is not None:
            for channel, (amplitude, omega, phase) in self.source.sines(self.clk_period_ps).items():
                case.sine(channel, amplitude, omega, phase)
        path = CASES / f"{self.name}.hex"
        words = case.write(path)
        print(f"gen_cases: {self.name}: {stimulus.end_cycle} cycles, {len(case.pads)} pad changes, "
              f"{len(case.checks)} checks, {len(case.fits)} latency windows, {words} words", flush=True)

    def live_periods(self, first=0):
        """Start cycles of the carrier periods whose pads carry audio."""
        return [record["start"] for record in self.result.periods if record["live"] and record["start"] >= first]

    def pad_edges(self, start, end):
        """(cycle, pad) of every pad change in [start, end)."""
        edges = []
        pads = self.result.pads
        for cycle in range(max(start, 1), end):
            if pads[cycle] is None or pads[cycle - 1] is None:
                continue
            changed = pads[cycle] ^ pads[cycle - 1]
            for pad in range(16):
                if changed >> pad & 1:
                    edges.append((cycle, pad))
        return edges

    def origin_of(self, cycle):
        """Bench cycle of carrier count 0 in the core run that holds cycle."""
        for epoch in reversed(self.result.epochs):
            if epoch.release_cycle <= cycle:
                return epoch.release_cycle
        raise ValueError(f"no core run holds cycle {cycle}")

    def add_fits(self, start, windows, periods, group, rate, guess=None, sines=None):
        """Latency windows of `periods` carrier periods from a carrier period start."""
        origin = self.origin_of(start)
        sines = sines or self.source.sines(self.clk_period_ps)
        for w in range(windows):
            first = start + w * periods * chip.CARRIER
            last = first + periods * chip.CARRIER
            edges = self.pad_edges(first, last)
            if guess is None:
                frame = FRAME_BCLKS * BCLK_PS[rate] / self.clk_period_ps
                guess = coarse_delay(edges, origin, sines, 60 * frame, 70 * frame)
            fitted = fit_latency(edges, origin, sines, guess)
            if fitted is None:
                raise ValueError(f"{self.name}: too few edges for a latency window at cycle {first}")
            self.case.fit(first, last, origin, group, fitted[0], sum(1 << channel for channel in sines))
            print(f"gen_cases: {self.name}: model latency window at {first}: delay {fitted[0]:.3f}, "
                  f"rms {fitted[2]:.2f} over {fitted[3]} edges", flush=True)
        return guess


def hold_irq_windows(name, irq, windows):
    """Stop unless the model's irq_n holds each window's level."""
    for start, end, level in windows:
        wrong = [cycle for cycle in range(start, end) if irq[cycle] != level]
        if wrong:
            raise ValueError(f"{name}: the model's irq_n is {1 - level} in cycle {wrong[0]} of {start} to {end}")


def coarse_delay(edges, origin, sines, low, high, step=512.0):
    """Delay that best explains the edges, by a search over a grid and a fit from the best point."""
    best = None
    for n in range(math.ceil((high - low) / step)):
        fitted = fit_latency(edges, origin, sines, low + n * step, iterations=6)
        if fitted is not None and math.isfinite(fitted[2]) and (best is None or fitted[2] < best[2]):
            best = fitted
    return best[0]


def start_ring_cycle():
    """First ring cycle in which a frame's start bit is taken after the power-up reset."""
    ring_times = [RING_OFFSET_PS + j * RING_PERIOD_PS for j in range(64)]
    return ring_times.index(frontend.sync_release(ring_times, RESET_RELEASE_PS)) + 1


# Runs

# The filtered fault changes 9 cycles after the bench cycle in which fault_n changes, because the
# synchronized pin changes two cycles after it and the filter follows in the eighth cycle of that
FAULT_DELAY = 1 + chip.FAULT_FILTER_CYCLES


def frame_start_after(time_ps):
    """The first odd picosecond at or after time_ps, where a bclk stretch can start."""
    return time_ps + 1 - time_ps % 2


def decision_after(cycle, origin):
    """First cycle at or after `cycle` with carrier count 383, which decides the next period."""
    return cycle + (CARRIER - 1 - (cycle - origin)) % CARRIER


def load_end_time(run):
    """Time of the ring edge after the table load's last bit."""
    _, words = load_table()
    run.ring.at(start_ring_cycle())
    _, last = run.ring.send(ring.coefficient_load(words), "table")
    return RING_OFFSET_PS + (last + 1) * RING_PERIOD_PS


def workload(name="workload", clk_period_ps=CLK_PERIOD_140_PS, budget=1_200_000):
    """192 kHz at -6 dBFS after the table is loaded, every edge against the model."""
    run = Run(name, budget, clk_period_ps)
    hertz = [997, 2503, 4999, 7507, 10007, 12503, 15013, 19997]
    run.source = Source([("sine", 0.5, f, 0.7 * c) for c, f in enumerate(hertz)])
    run.stimulus.rst_n = [(0, 0), (RESET_RELEASE_PS, 1)]

    # Load the table while bclk stands still, so the history starts unwritten
    load_end = load_end_time(run)
    tdm_start = frame_start_after(load_end + 20_000_000)
    frame = FRAME_BCLKS * BCLK_PS[192000]
    audio_guess = run.cycle_of(tdm_start) + 132 * (frame // clk_period_ps) + 1344
    end_cycle = audio_guess + 104 * CARRIER
    frames = (run.cycle_time(end_cycle) - tdm_start) // frame + 2
    run.tdm.frames(tdm_start, 192000, frames, run.source)
    run.model(end_cycle)

    live = run.live_periods()
    steady = live[0]
    if steady + 100 * CARRIER > end_cycle:
        raise ValueError(f"{name}: steady state at {steady} leaves too little of the run")
    lock = run.result.epochs[0].lock_changes[0][0] + run.result.epochs[0].release_cycle
    run.case.check("compare", 2, end_cycle)
    run.case.check("mute", run.origin_of(lock) + 2 * CARRIER, steady, origin=run.origin_of(lock))
    run.case.check("steady", steady + 1, steady + 1 + 100 * CARRIER)
    run.case.note(2, "pad reset released, loading the coefficient table")
    run.case.note(run.cycle_of(tdm_start), "table loaded, frames start")
    run.case.note(lock, "rate tracker locked, history filling")
    run.add_fits(steady + 2 * CARRIER, 2, 48, group=0, rate=192000)
    run.write()
    return run


def workload_160():
    """The workload at the 160 MHz grade's clk period."""
    return workload("workload_160", CLK_PERIOD_160_PS, 1_350_000)


def soft_reset(run, bits, release_cycle, label):
    """Send a SOFT_RESET write timed so that the core reset releases near release_cycle.

    The pulse starts at the sixth clk edge after the ring edge that follows
    the frame's last bit, lasts 16 cycles, and the core leaves reset two
    edges after it ends. Returns the release cycle that the timing gives.
    """
    frame = ring.write_frame(0, ring.SOFT_RESET, [bits])
    start = ring_cycle_at(run.cycle_time(release_cycle - 24)) - len(frame)
    run.ring.at(start)
    _, last = run.ring.send(frame, label)
    pulse = write_cycle(run.stimulus, last)
    return pulse, pulse + chip.SOFT_RESET_CYCLES + 2


def phase_release(run, after_cycle, fraction):
    """A release cycle after after_cycle that lies `fraction` of a frame after a frame sync."""
    times = run.tdm.frame_times
    index = bisect.bisect_left(times, run.cycle_time(after_cycle))
    period = times[index + 1] - times[index]
    return run.cycle_of(times[index] + int(fraction * period))


def audio_start(run, after_cycle):
    """First carrier period that carries audio after the mute that follows after_cycle."""
    records = [record for record in run.result.periods if record["start"] >= after_cycle]
    muted = next((index for index, record in enumerate(records) if not record["live"]), None)
    live = [record["start"] for record in records[muted or 0:] if record["live"]] if muted is not None else []
    if not live:
        raise ValueError(f"{run.name}: no audio after a mute that follows cycle {after_cycle}")
    return live[0]


def mute_stretches(run, first, last):
    """(start, end) pin cycles of mute-pattern periods between first and last, and the origin of each."""
    stretches = []
    for record in run.result.periods:
        start = record["start"] + 1
        if first <= start and start + CARRIER <= last and not record["live"]:
            origin = run.origin_of(record["start"])
            if stretches and stretches[-1][1] == start and stretches[-1][2] == origin:
                stretches[-1] = (stretches[-1][0], start + CARRIER, origin)
            else:
                stretches.append((start, start + CARRIER, origin))
    return stretches


# Tap 31 of every phase lies in the words of group 7, lane 3, and 164 more in it gives a DC gain of 1.0197 to 1.0212
RAISED_WORD = 7 * 128
GAIN_RAISE = 164
CLAMP_CHANNELS_4_5 = 0x3000
OVERLOAD_WORD = 7 * 128 + 64

# The table is 0 at the prototype's ends (h[0..197]), so no product of the first or the last tap
# changes an edge. Tap 0 of phases 0 to 31 lies in words 0 to 31, lane 0; the filter reads it as
# its first tap at those phases, and mirrored as its last tap at phases 96 to 127.
END_TAP_WORDS = 32
END_TAP = 0x1000


def end_taps(run, cycle, notes):
    """From a bench cycle on, tap 0 of phases 0 to 31 at END_TAP; returns the cycle in which TABLE_LOADED is back."""
    stream = run.ring
    _, words = load_table()
    values = ring.coefficients(words[:END_TAP_WORDS])
    for lane in range(0, len(values), 4):
        values[lane] = END_TAP
    stream.at(max(len(stream.bits), ring_cycle_at(run.cycle_time(cycle))))
    first, _ = stream.send(ring.write_frame(0, ring.COEF_ADDR, [0]), "COEF_ADDR of group 0")
    for start in range(0, len(values), ring.MAX_WORDS):
        stream.send(ring.write_frame(0, ring.COEF_DATA, values[start:start + ring.MAX_WORDS]), "tap 0 at the ends")
    stream.idle(ring.read_gap(ring.MAX_WORDS, 4))
    _, last = stream.send(ring.write_frame(0, ring.CONTROL, [ring.TABLE_LOADED]), "end taps loaded")
    notes.append((run.cycle_of(RING_OFFSET_PS + first * RING_PERIOD_PS), "tap 0 of phases 0 to 31 set, at both ends of the prototype"))
    return run.cycle_of(RING_OFFSET_PS + (last + 1) * RING_PERIOD_PS) + chip.WRITE_EDGES


def latency():
    """48 and 96 kHz: core restarts at several frame-sync phases, a rate jump, bclk stopped, over-range, mute and fault.

    Ends with a table whose DC gain is 1.02, so that DC at the rails lies
    beyond the carrier, with two words that saturate the filter, and with
    tap 0 of 32 phases set, so that the filter's first and last taps count.
    """
    run = Run("latency", budget=2_600_000)
    hertz = [1009, 3011, 5003, 7013, 9011, 11003, 13001, 15013]
    sines = Source([("sine", 0.5, f, 0.9 * c) for c, f in enumerate(hertz)])
    run.source = sines
    run.stimulus.rst_n = [(0, 0), (RESET_RELEASE_PS, 1)]
    load_end = load_end_time(run)
    frame48 = FRAME_BCLKS * BCLK_PS[48000]
    frame96 = FRAME_BCLKS * BCLK_PS[96000]
    refill48 = 143
    refill96 = 152
    notes = []

    # 48 kHz from the start, so the history fills during the load
    tdm_time = run.tdm.frames(200001, 48000, (load_end + 3_000_000 - 200001) // frame48 + 1, sines)
    table_cycle = run.cycle_of(load_end) + 8
    notes.append((table_cycle, "table loaded at 48 kHz"))

    # Move the frame sync by a fraction of a clk period, then restart the core
    shift_cycle = table_cycle + 1344 + 68 * CARRIER
    tdm_time = run.tdm.frames(tdm_time, 48000, (run.cycle_time(shift_cycle) - tdm_time) // frame48 + 1, sines, True)
    tdm_time += 2498
    notes.append((run.cycle_of(tdm_time), "frame sync moved by 2.498 ns"))
    tdm_time = run.tdm.frames(tdm_time, 48000, 6, sines)
    pulse, release_a = soft_reset(run, ring.CORE_SOFT_RESET, phase_release(run, run.cycle_of(tdm_time) - 6000, 0.31), "core soft reset 1")
    notes.append((pulse, "core soft reset at 48 kHz, 0.31 of a frame after a frame sync"))
    tdm_time = run.tdm.frames(tdm_time, 48000, (run.cycle_time(release_a) - tdm_time) // frame48 + refill48, sines, True)

    # Rate jump to 96 kHz without a gap
    jump_cycle = run.cycle_of(tdm_time)
    notes.append((jump_cycle, "48 to 96 kHz without a gap"))
    tdm_time = run.tdm.frames(tdm_time, 96000, refill96, sines)

    # Restart at 96 kHz
    pulse, release_b = soft_reset(run, ring.CORE_SOFT_RESET, phase_release(run, run.cycle_of(tdm_time) - 4000, 0.77), "core soft reset 2")
    notes.append((pulse, "core soft reset at 96 kHz, 0.77 of a frame after a frame sync"))
    tdm_time = run.tdm.frames(tdm_time, 96000, (run.cycle_time(release_b) - tdm_time) // frame96 + refill96, sines, True)

    # bclk stopped for 1 ms, back with DC at the rails on channels 0 to 3
    stop_cycle = run.cycle_of(tdm_time)
    notes.append((stop_cycle, "bclk stopped for 1 ms"))
    tdm_time = frame_start_after(tdm_time + 1_000_000_000)
    notes.append((run.cycle_of(tdm_time), "bclk back at 96 kHz, DC at +-1.0 and +-0.995 on channels 0 to 3"))
    rails = Source([("dc", 1.0), ("dc", -1.0), ("dc", 0.995), ("dc", -0.995)] + sines.kinds[4:])
    tdm_time = run.tdm.frames(tdm_time, 96000, refill96, rails)

    # Full-scale sine and square on channels 4 to 7, with mute and fault at 16 offsets
    limits = Source(rails.kinds[:4] + [("sine", 1.0, 4999, 0.0), ("square", 1.0, 997), ("sine", 1.0, 19997, 0.3), ("square", 1.0, 3001)])
    offsets_start = release_b + ((run.cycle_of(tdm_time) - release_b) // CARRIER + 1) * CARRIER + 1
    notes.append((offsets_start, "full-scale sine and square, mute at 16 offsets"))
    fault_start = offsets_start + 64 * CARRIER
    notes.append((fault_start, "fault at 16 offsets"))
    raise_cycle = fault_start + 66 * CARRIER
    tdm_time = run.tdm.frames(tdm_time, 96000, (run.cycle_time(raise_cycle) - tdm_time) // frame96 + 1, limits, True)
    stimulus = run.stimulus
    for i in range(16):
        base = offsets_start + 4 * i * CARRIER
        stimulus.mute_n += [(run.pin_time(base + 24 * i + 5), 0), (run.pin_time(base + CARRIER + 24 * i + 17), 1)]
    for i in range(16):
        base = fault_start + 4 * i * CARRIER
        stimulus.fault_n += [(run.pin_time(base + 24 * i + 11), 0), (run.pin_time(base + CARRIER + 24 * i + 3), 1)]

    # Interrupt on fault and clamps from the stop on, and STATUS while channels 0 and 1 sit at the rails
    stream = run.ring
    stream.at(ring_cycle_at(run.cycle_time(stop_cycle + 2000)))
    stream.send(ring.write_frame(0, ring.STATUS, [0xFFFF]), "clear STATUS")
    stream.send(ring.write_frame(0, ring.IRQ_ENABLE, [CLAMP_CHANNELS_4_5 | ring.FAULT]), "interrupt on fault and clamps of channels 4 and 5")
    rails_read = stop_cycle + 1_000_000_000 // run.clk_period_ps + refill96 * frame96 // run.clk_period_ps + 12 * CARRIER
    stream.at(ring_cycle_at(run.cycle_time(rails_read)))
    stream.send(ring.read_frame(0, ring.STATUS, 3), "STATUS, IRQ_ENABLE and LIVE at the rails")
    stream.send(ring.write_frame(0, ring.STATUS, [0xFFFF]), "clear STATUS at the rails")
    stream.at(ring_cycle_at(run.cycle_time(fault_start - 2000)))
    stream.send(ring.write_frame(0, ring.STATUS, [0xFFFF]), "clear STATUS before the faults")

    # Raise the DC gain to 1.02 by tap 31 of every phase, with DC at the rails on channels 0 to 5
    notes.append((raise_cycle, "DC gain raised to 1.02, DC on channels 0 to 5"))
    beyond = Source(rails.kinds[:4] + [("dc", 1.0), ("dc", -1.0)] + sines.kinds[6:])
    _, words = load_table()
    raised = ring.coefficients(words[RAISED_WORD:RAISED_WORD + ring.WORDS_PER_TABLE // 8])
    for lane in range(3, len(raised), 4):
        raised[lane] = (raised[lane] + GAIN_RAISE) & 0xFFFF
    stream.at(ring_cycle_at(run.cycle_time(raise_cycle)))
    stream.send(ring.write_frame(0, ring.COEF_ADDR, [RAISED_WORD]), "COEF_ADDR of group 7")
    for first in range(0, len(raised), ring.MAX_WORDS):
        stream.send(ring.write_frame(0, ring.COEF_DATA, raised[first:first + ring.MAX_WORDS]), "raised tap 31")
    stream.idle(ring.read_gap(ring.MAX_WORDS, 4))
    _, last = stream.send(ring.write_frame(0, ring.CONTROL, [ring.TABLE_LOADED]), "raised table loaded")
    loaded_cycle = run.cycle_of(RING_OFFSET_PS + (last + 1) * RING_PERIOD_PS) + chip.WRITE_EDGES
    stream.at(ring_cycle_at(run.cycle_time(loaded_cycle + 40 * CARRIER)))
    stream.send(ring.read_frame(0, ring.STATUS, 3), "STATUS, IRQ_ENABLE and LIVE beyond the carrier")

    # Two phases of group 7 at the largest coefficient, so the filter and the predictor saturate
    overload_cycle = loaded_cycle + 46 * CARRIER
    notes.append((overload_cycle, "two phases at the largest coefficients, the filter saturates"))
    stream.at(ring_cycle_at(run.cycle_time(overload_cycle)))
    stream.send(ring.write_frame(0, ring.COEF_ADDR, [OVERLOAD_WORD]), "COEF_ADDR of the overload")
    stream.send(ring.write_frame(0, ring.COEF_DATA, [0x7FFF] * 8), "largest coefficients")
    stream.idle(ring.read_gap(8, 2))
    _, last = stream.send(ring.write_frame(0, ring.CONTROL, [ring.TABLE_LOADED]), "overload table loaded")

    # The prototype's ends at a coefficient other than 0, with channels 6 and 7 still on their sines
    ends_loaded = end_taps(run, run.cycle_of(RING_OFFSET_PS + (last + 1) * RING_PERIOD_PS) + 32 * CARRIER, notes)
    end_cycle = ends_loaded + 32 * CARRIER
    run.tdm.frames(tdm_time, 96000, (run.cycle_time(end_cycle) - tdm_time) // frame96 + 4, beyond, True)
    run.model(end_cycle)

    # Latency windows: two phases at 48 kHz, three relocks at 96 kHz
    case = run.case
    case.check("compare", 2, end_cycle)
    start_a = audio_start(run, table_cycle - 2000)
    guess48 = run.add_fits(start_a + 1, 1, 64, group=0, rate=48000)
    start_b = audio_start(run, release_a)
    run.add_fits(start_b + 1, 1, 64, group=0, rate=48000, guess=guess48)
    start_c = audio_start(run, jump_cycle)
    guess96 = run.add_fits(start_c + 1, 1, 64, group=1, rate=96000)
    start_d = audio_start(run, release_b)
    run.add_fits(start_d + 1, 1, 64, group=1, rate=96000, guess=guess96)
    start_e = audio_start(run, stop_cycle)
    sines96 = {channel: value for channel, value in sines.sines(run.clk_period_ps).items() if channel >= 4}
    run.add_fits(start_e + 1, 1, 64, group=1, rate=96000, guess=guess96, sines=sines96)
    if start_e + 1 + 64 * CARRIER > offsets_start:
        raise ValueError("latency: the last window runs into the mute offsets")

    # Mute pattern after the jump, the restart and the stop, and under mute
    for first, last in ((jump_cycle, start_c), (release_b + CARRIER, start_d), (stop_cycle, start_e), (offsets_start, fault_start)):
        for begin, finish, origin in mute_stretches(run, first, last + 1):
            case.check("mute", begin, finish, origin=origin)

    # DC at the rails: legs of channels 0 and 1 hold still
    case.check("rail", start_e + 1, start_e + 1 + 48 * CARRIER, argument=0x0303)

    # DC beyond the carrier: no leg of channels 0 to 5 switches once the pads carry audio again
    start_f = audio_start(run, raise_cycle)
    if start_f + 34 * CARRIER > overload_cycle:
        raise ValueError("latency: too little of the run beyond the carrier")
    notes.append((start_f, "audio beyond the carrier"))
    case.check("still", start_f + 2 * CARRIER + 1, start_f + 34 * CARRIER + 1, argument=0x3F3F)

    # Every pad low from the cycle after the filtered fault until the trough after its release
    for i in range(16):
        base = fault_start + 4 * i * CARRIER
        seen = base + 24 * i + 11 + FAULT_DELAY
        released = decision_after(base + CARRIER + 24 * i + 3 + FAULT_DELAY, release_b) + 2
        case.check("fault", seen + 1, released)
    for cycle, text in notes:
        case.note(cycle, text)
    run.write()
    return run


# Frames after a restart: lock, 128 frames of history, a window of 64 periods and a margin
REFILL_FRAMES = {48000: 143, 96000: 152, 192000: 170}

# Audio returns about 132 frames and 1,344 cycles after a restart, and reaches the pads 55,378 cycles
# after its input at 192 kHz and 6.25 ns, the fitted delay of workload_160
AUDIO_FRAMES = 132
DELAY_192K_160 = 55_378


def rate_latency(name="latency_160", clk_period_ps=CLK_PERIOD_160_PS, budget=2_100_000):
    """48, 96 and 192 kHz: core restarts at several frame-sync phases and jumps between the rates, for the fixed latency.

    The 48 kHz restart falls inside the table load, whose 7 ms cover the
    history's refill. After the last restart channel 5 sits at a rail for a
    while, and STATUS must keep its clamp bit, and irq_n stay low, until the
    bit is cleared. Every run that checks audio loads the whole table, so the
    clamp checks share this run's load to keep the grade within its bench time.
    The run ends with tap 0 of 32 phases set, so that the filter's first and
    last taps count.
    """
    run = Run(name, budget, clk_period_ps)
    hertz = [1009, 3011, 5003, 7013, 9011, 11003, 13001, 15013]
    sines = Source([("sine", 0.5, f, 0.9 * c) for c, f in enumerate(hertz)])
    run.source = sines
    run.stimulus.rst_n = [(0, 0), (RESET_RELEASE_PS, 1)]
    stream = run.ring
    port = RingPort(run, stream.send)
    notes = []

    # Table load in frames, so that a soft reset can go between two of them
    _, words = load_table()
    values = ring.coefficients(words)
    load = [ring.write_frame(0, ring.COEF_DATA, values[first:first + ring.MAX_WORDS], broadcast=True)
            for first in range(0, len(values), ring.MAX_WORDS)]
    reset_bits = len(ring.write_frame(0, ring.SOFT_RESET, [ring.CORE_SOFT_RESET]))
    drain = ring.read_gap(ring.MAX_WORDS, ring.MAX_WORDS // 4)

    def load_before(release_cycle):
        """Coefficient frames that leave their words time to drain before the soft reset for release_cycle."""
        limit = ring_cycle_at(run.cycle_time(release_cycle - 24)) - reset_bits
        while load and len(stream.bits) + len(load[0]) + drain <= limit:
            stream.send(load.pop(0), "table")

    def refill(tdm_time, rate, since):
        """Frames on the running bclk until REFILL_FRAMES after a cycle."""
        frame = FRAME_BCLKS * BCLK_PS[rate]
        count = (run.cycle_time(since) - tdm_time) // frame + REFILL_FRAMES[rate]
        return run.tdm.frames(tdm_time, rate, count, sines, True)

    def restart(tdm_time, rate, shift_ps, fraction, label, source=sines):
        """Move the frame sync by shift_ps, then release a core soft reset `fraction` of a frame after a frame sync."""
        frame = FRAME_BCLKS * BCLK_PS[rate]
        if shift_ps:
            notes.append((run.cycle_of(tdm_time), f"frame sync moved by {shift_ps / 1000:.3f} ns"))
        tdm_time = run.tdm.frames(tdm_time + shift_ps, rate, 6, source, True)
        target = phase_release(run, run.cycle_of(tdm_time - 3 * frame), fraction)
        load_before(target)
        pulse, release = soft_reset(run, ring.CORE_SOFT_RESET, target, label)
        notes.append((pulse, f"{label}, {fraction} of a frame"))
        return tdm_time, release

    def jump(tdm_time, rate, label):
        """Change the rate without a gap, at the end of the last frame."""
        notes.append((run.cycle_of(tdm_time), label))
        return rate

    # Interrupt on channel 5's clamp alone, then 48 kHz from the start, with a restart about 1.3 ms into the table load
    stream.at(start_ring_cycle())
    port.write(ring.IRQ_ENABLE, CLAMP_CHANNEL_5, "interrupt on the clamp of channel 5")
    stream.send(ring.write_frame(0, ring.COEF_ADDR, [0], broadcast=True), "COEF_ADDR")
    frame48 = FRAME_BCLKS * BCLK_PS[48000]
    tdm_time = run.tdm.frames(200001, 48000, 56, sines)
    tdm_time, release_a = restart(tdm_time, 48000, 2498, 0.31, "core soft reset at 48 kHz")
    tdm_time = refill(tdm_time, 48000, release_a)

    # The rest of the table
    while load:
        stream.send(load.pop(0), "table")
    _, last = stream.send(ring.write_frame(0, ring.CONTROL, [ring.TABLE_LOADED], broadcast=True), "table loaded")
    table_cycle = run.cycle_of(RING_OFFSET_PS + (last + 1) * RING_PERIOD_PS) + 8
    notes.append((table_cycle, "table loaded at 48 kHz"))

    # Keep 48 kHz past the first window, which starts about 1,344 cycles after the load
    first_end = table_cycle + 1344 + 68 * CARRIER
    count = max(0, (run.cycle_time(first_end) - tdm_time) // frame48 + 1)
    tdm_time = run.tdm.frames(tdm_time, 48000, count, sines, True)

    # Two restarts at 96 kHz and at 192 kHz, the first right after a jump to the rate
    rate = jump(tdm_time, 96000, "48 to 96 kHz without a gap")
    tdm_time, release_c = restart(tdm_time, rate, 0, 0.77, "core soft reset at 96 kHz")
    tdm_time = refill(tdm_time, rate, release_c)
    tdm_time, release_d = restart(tdm_time, rate, 1250, 0.23, "core soft reset at 96 kHz")
    tdm_time = refill(tdm_time, rate, release_d)
    rate = jump(tdm_time, 192000, "96 to 192 kHz without a gap")
    tdm_time, release_e = restart(tdm_time, rate, 3124, 0.5, "core soft reset at 192 kHz")
    tdm_time = refill(tdm_time, rate, release_e)

    # Restart with channel 5 at +1.0, back to its sine 16 periods into the audio.
    # At this period -1.0, which the 140 MHz clamp run uses, never clamps.
    rail = Source(sines.kinds[:5] + [("dc", 1.0)] + sines.kinds[6:])
    frame192 = FRAME_BCLKS * BCLK_PS[192000]
    tdm_time, release_f = restart(tdm_time, rate, 0, 0.06, "core soft reset at 192 kHz", rail)
    audio_guess = release_f + AUDIO_FRAMES * frame192 // clk_period_ps + 1344
    back = audio_guess + 16 * CARRIER - DELAY_192K_160
    tdm_time = run.tdm.frames(tdm_time, rate, (run.cycle_time(back) - tdm_time) // frame192 + 1, rail, True)
    returned = run.cycle_of(tdm_time) + DELAY_192K_160
    notes.append((returned, "channel 5 back from the rail at the pads"))
    tdm_time = refill(tdm_time, rate, release_f)

    # Read STATUS four periods later, clear the clamp bit and read STATUS again
    port.at(returned + 4 * CARRIER - chip.WRITE_EDGES - 2 * ring.FIELD_BITS * RING_PERIOD_PS // clk_period_ps)
    expect = {0: (CLAMP_BITS, CLAMP_CHANNEL_5), 1: (0xFFFF, CLAMP_CHANNEL_5)}
    sample = port.read(ring.STATUS, 2, "STATUS and IRQ_ENABLE after the clamps", expect)[0]
    stream.idle(20)
    cleared = port.write(ring.STATUS, CLAMP_CHANNEL_5, "clear the clamp bit of channel 5")
    stream.idle(20)
    port.read(ring.STATUS, 1, "STATUS after the clear", {0: (CLAMP_BITS, 0)})

    # The prototype's ends at a coefficient other than 0, on every channel's sine, after the last window
    stream.idle(20)
    ends_loaded = end_taps(run, audio_guess + 68 * CARRIER, notes)
    end_cycle = ends_loaded + 32 * CARRIER
    frames = max(0, (run.cycle_time(end_cycle + 2 * CARRIER) - tdm_time) // frame192 + 1)
    tdm_time = run.tdm.frames(tdm_time, rate, frames, sines, True)
    run.model(end_cycle)

    # The ring timing assumed above
    port.check(name)

    # Channel 5 alone clamps, from the first audio periods after the last restart until at least two periods before the read
    audio = audio_start(run, release_f)
    clamps = [(cycle, value) for cycle, value in enumerate(run.result.clamp_status) if value]
    if not clamps or any(value != CLAMP_CHANNEL_5 >> 8 for _, value in clamps):
        raise ValueError(f"{name}: the model's clamp status is not channel 5's alone")
    first_clamp, last_clamp = clamps[0][0], clamps[-1][0]
    if not audio <= first_clamp < returned - 4 * CARRIER:
        raise ValueError(f"{name}: channel 5 first clamps in cycle {first_clamp}, audio from {audio}, the rail until {returned}")
    if last_clamp + 2 * CARRIER > sample:
        raise ValueError(f"{name}: channel 5 clamps in cycle {last_clamp}, too close to the STATUS read in {sample}")
    print(f"gen_cases: {name}: channel 5 clamps from cycle {first_clamp} to {last_clamp}, STATUS read in {sample}", flush=True)
    notes.append((first_clamp, "channel 5 clamps"))

    # irq_n low from the cycle after the first clamp's STATUS event until the clear
    case = run.case
    irq = run.registers.irq_n()
    irq_windows = [(2, first_clamp + 2, 1), (first_clamp + 2, cleared + 1, 0), (cleared + 1, end_cycle, 1)]
    hold_irq_windows(name, irq, irq_windows)
    for start, end, level in irq_windows:
        case.check("irq", start, end, argument=level)

    # Latency windows after every restart: one at 48 kHz, two at 96 kHz and two at 192 kHz, the last without channel 5
    case.check("compare", 2, end_cycle)
    live = set(run.live_periods())
    all_sines = sines.sines(clk_period_ps)
    windows = [(release_a, 0, 48000, all_sines), (release_c, 1, 96000, all_sines), (release_d, 1, 96000, all_sines),
               (release_e, 2, 192000, all_sines),
               (release_f, 2, 192000, {channel: value for channel, value in all_sines.items() if channel != 5})]
    guesses = {}
    for after, group, rate, fitted in windows:
        start = audio_start(run, after)
        if any(start + k * CARRIER not in live for k in range(64)):
            raise ValueError(f"{name}: the pads leave the audio within the window from cycle {start + 1}")
        guesses[group] = run.add_fits(start + 1, 1, 64, group=group, rate=rate, guess=guesses.get(group), sines=fitted)

        # Mute pattern from the restart until the audio is back
        for begin, finish, origin in mute_stretches(run, after + CARRIER, start + 1):
            case.check("mute", begin, finish, origin=origin)
    for cycle, text in notes:
        case.note(cycle, text)
    run.write()
    return run


# A parser notices a cut frame at the next field boundary, up to 17 bits after the cut, and then waits for 18 high bits
CUT_GAP = ring.FIELD_BITS + ring.RESYNC_IDLE_BITS + 4


def resume_after_cut(cut):
    """Line bit, from the cut frame's first, at which the parser looks for a start bit again."""
    line = list(cut) + ring.idle(3 * ring.FIELD_BITS)
    try:
        ring.decode_frame(line)
    except ring.FrameError as error:
        return ring.resync(line, error.at)[0]
    raise ValueError("the cut frame is whole")


def test_mode_time(run, ring_cycle):
    """A time in the low half of ring_clk after ring edge ring_cycle, while clk is low too.

    The clock muxes then switch between two low clocks, so neither the ring
    nor the receiver sees an extra edge.
    """
    low_start = RING_OFFSET_PS + ring_cycle * RING_PERIOD_PS + RING_PERIOD_PS // 2
    cycle = run.cycle_of(low_start) + 1
    return CLK_OFFSET_PS + cycle * run.clk_period_ps + run.clk_period_ps // 2 + 1001


def ring_run(name="ring", clk_period_ps=CLK_PERIOD_140_PS, budget=140_000):
    """Register ring: hop counts, a real-table burst read back, cut frames, breaks, broadcast, read hand-off and test mode."""
    run = Run(name, budget, clk_period_ps)
    run.stimulus.rst_n = [(0, 0), (RESET_RELEASE_PS, 1)]
    _, words = load_table()
    stream = run.ring
    notes = []
    cycle = start_ring_cycle()
    stream.at(cycle)

    def send(bits, label, gap=20):
        first, last = stream.send(bits, label)
        stream.idle(gap)
        return first, last

    def note(text):
        notes.append((run.cycle_of(RING_OFFSET_PS + len(stream.bits) * RING_PERIOD_PS), text))

    # Reset values, then writes and reads by hop count
    note("reset values")
    send(ring.read_frame(0, ring.CONTROL, 7), "read CONTROL to COEF_ADDR")
    note("writes and reads by hop count")
    send(ring.write_frame(0, ring.IRQ_ENABLE, [0xA50C]), "write IRQ_ENABLE")
    send(ring.write_frame(1, ring.IRQ_ENABLE, [0x0F00]), "write for the next controller")
    send(ring.write_frame(15, ring.CONTROL, [ring.MUTE]), "write for hop 15")
    send(ring.read_frame(0, ring.CONTROL, 4), "read back")
    send(ring.read_frame(2, ring.CONTROL, 1), "read for a later controller")
    send(ring.read_frame(0, 0x0007, 2), "read unmapped words")
    send(ring.write_frame(0, 0x0008, [0x1234]), "write an unmapped word")

    # A burst of real coefficient words from the start of the table, with its long zero runs, read back
    note("real table words, broadcast, read back")
    send(ring.write_frame(0, ring.COEF_ADDR, [0], broadcast=True), "COEF_ADDR")
    values = ring.coefficients(words[:8])
    for start in range(0, len(values), ring.MAX_WORDS):
        send(ring.write_frame(0, ring.COEF_DATA, values[start:start + ring.MAX_WORDS], broadcast=True), "burst", gap=0)
    stream.idle(ring.read_gap(16, 4))
    send(ring.write_frame(0, ring.COEF_ADDR, [0]), "COEF_ADDR for read back")
    for start in range(0, len(values), ring.MAX_WORDS):
        send(ring.read_frame(0, ring.COEF_DATA, ring.MAX_WORDS), "read back burst", gap=40)
    send(ring.read_frame(0, ring.COEF_ADDR, 1), "pointer after read back")
    send(ring.read_frame(1, ring.COEF_DATA, 1, ), "broadcast read", gap=20)
    send(ring.read_frame(0, ring.STATUS, 1), "STATUS")

    # Write frames cut at several bit positions change no register
    note("cut frames")
    whole = ring.write_frame(0, ring.IRQ_ENABLE, [0x0001, 0x0302])
    for position in (1, 7, 17, 18, 19, 36, 53, 71, 89):
        send(ring.cut_frame(whole, position), f"cut at {position}", gap=CUT_GAP)
    send(ring.read_frame(0, ring.IRQ_ENABLE, 1), "IRQ_ENABLE after cut frames")
    send(ring.read_frame(0, ring.STATUS, 1), "STATUS after cut frames")
    send(ring.write_frame(0, ring.STATUS, [0xFFFF]), "clear STATUS")

    # A failed check writes nothing
    damaged = ring.write_frame(0, ring.IRQ_ENABLE, [0x00FF])
    damaged[2 * ring.FIELD_BITS + 3] ^= 1
    send(damaged, "failed check")
    send(ring.read_frame(0, ring.IRQ_ENABLE, 1), "IRQ_ENABLE after a failed check")

    # A break behind an odd number of writes, then the shortest preamble
    note("break behind three writes, shortest preamble")
    send(ring.write_frame(0, ring.COEF_ADDR, [5]), "COEF_ADDR 5")
    stream.send(ring.write_frame(0, ring.COEF_DATA, [0x1111, 0x2222, 0x3333]), "three coefficients")
    stream.bits += ring.break_bits(70)
    stream.idle(1)
    send(ring.read_frame(0, ring.COEF_ADDR, 1), "pointer after the break")
    send(ring.read_frame(0, ring.STATUS, 1), "STATUS after the break")

    # A break that cuts a frame, then a frame after the shortest preamble
    note("break inside a frame")
    cut = ring.cut_frame(ring.write_frame(0, ring.IRQ_ENABLE, [0x0003]), 40)
    stream.send(cut, "frame cut by a break")
    stream.bits += ring.break_bits(64)
    stream.idle(1)
    send(ring.read_frame(0, ring.IRQ_ENABLE, 2), "registers after the break")

    # A frame that starts right where the wait after a cut ends is taken, one a bit earlier is not
    note("frames at the end of the wait after a cut")
    send(ring.write_frame(0, ring.STATUS, [0xFFFF]), "clear STATUS")
    for position, early in ((1, 0), (7, 0), (40, 0), (40, 1), (53, 0)):
        cut = ring.cut_frame(whole, position)
        stream.send(cut, f"cut at {position}")
        resume = resume_after_cut(cut)
        stream.idle(resume - len(cut) - early)
        send(ring.read_frame(0, ring.IRQ_ENABLE, 1), f"read {early} bit before the end of the wait", gap=CUT_GAP)
    send(ring.read_frame(0, ring.STATUS, 1), "STATUS after the cuts")
    send(ring.write_frame(0, ring.STATUS, [ring.RING_ERROR]), "clear RING_ERROR")
    send(ring.write_frame(0, ring.IRQ_ENABLE, [0x0000]), "IRQ_ENABLE off")

    # Reads of LIVE whose word is sampled 6 cycles before or 5 after fault_n changes fix the read hand-off.
    # Each read sees fault_n low, and a hand-off one ring clock off would see it high.
    note("read hand-off against fault_n")
    for words_before, busy in ((0, False), (4, False), (0, True)):
        for offset in (-6, 5):
            last = len(stream.bits) - 1
            if busy:
                _, last = stream.send(ring.write_frame(0, 0x0020, list(range(ring.MAX_WORDS))), "unmapped burst")
            first, _ = stream.send(ring.read_frame(0, ring.LIVE - words_before, words_before + 1), f"LIVE as word {words_before}")
            edge = first + 2 * ring.FIELD_BITS + 1
            if busy:
                edge = max(edge, last + 1 + chip.HANDOFF_CLOCKS * ring.MAX_WORDS + 1)
            edge += chip.HANDOFF_CLOCKS * words_before
            sample = chip.clk_edge_after(run.stimulus, RING_OFFSET_PS + edge * RING_PERIOD_PS, chip.WRITE_EDGES) - 1
            run.stimulus.fault_n += [(run.pin_time(sample - 40), 0 if offset < 0 else 1), (run.pin_time(sample - offset), 1 if offset < 0 else 0)]
            stream.idle(30)
    run.stimulus.fault_n.append((run.pin_time(run.cycle_of(RING_OFFSET_PS + len(stream.bits) * RING_PERIOD_PS)), 1))

    # In test mode the ring runs on clk, and ring_sdo follows ring_sdi within two clk cycles
    test_time = test_mode_time(run, len(stream.bits) + 20)
    run.stimulus.test_mode = [(test_time, 1)]
    notes.append((run.cycle_of(test_time), "test mode, the ring on clk"))
    stream.at(ring_cycle_at(test_time) + 8)
    for width in (1, 2, 3, 1, 5):
        stream.bits += ring.break_bits(width)
        stream.idle(24)

    end_cycle = run.cycle_of(RING_OFFSET_PS + (len(stream.bits) + 40) * RING_PERIOD_PS)
    run.model(end_cycle)
    run.case.check("compare", 2, end_cycle)
    for cycle_at, text in notes:
        run.case.note(cycle_at, text)
    run.write()
    return run


def rx_release_edge(run, pulse_cycle):
    """Index, in the running bclk segment, of the edge at which rx_rst_n rises after a receiver pulse."""
    rise = run.cycle_time(pulse_cycle + chip.SOFT_RESET_CYCLES)
    start, period, _ = run.tdm.segments[-1]
    first_after = (rise - start) // period + 1
    return first_after + 1


def resets(name="resets", clk_period_ps=CLK_PERIOD_140_PS, budget=200_000):
    """Each reset alone in mid-traffic, with an access right after it ends."""
    run = Run(name, budget, clk_period_ps)
    run.stimulus.rst_n = [(0, 0), (RESET_RELEASE_PS, 1)]
    hertz = [1000, 2000, 3000, 4000, 5000, 6000, 7000, 8000]
    run.source = Source([("sine", 0.5, f, 0.0) for f in hertz])
    rate = 192000
    frame = FRAME_BCLKS * BCLK_PS[rate]
    frame_cycles = frame / run.clk_period_ps
    stream = run.ring
    tdm = run.tdm
    notes = []

    def read(cycle, address, count, label):
        """A read frame whose first word reaches the register file near `cycle`."""
        frame_bits = ring.read_frame(0, address, count)
        edge = ring_cycle_at(run.cycle_time(cycle - chip.WRITE_EDGES))
        stream.at(max(edge - 2 * ring.FIELD_BITS, len(stream.bits)))
        stream.send(frame_bits, label)

    def frames_until(cycle):
        """Whole frames on the running bclk up to about `cycle`."""
        end = tdm.end()
        count = max(0, (run.cycle_time(cycle) - end) // frame + 1)
        return tdm.frames(end, rate, count, run.source, True)

    # Lock after the power-up reset
    tdm.frames(200001, rate, 10, run.source)
    stream.at(start_ring_cycle())
    stream.send(ring.read_frame(0, ring.CONTROL, 7), "reset values")
    stream.send(ring.write_frame(0, ring.IRQ_ENABLE, [ring.LOCK_LOST | ring.FAULT]), "interrupt on lock loss and fault")
    read(run.cycle_of(tdm.end()) - 200, ring.LIVE, 2, "locked")
    notes.append((run.cycle_of(tdm.end()) - 400, "locked after the pad reset"))

    # Core soft resets released at 8 offsets across a frame
    for i in range(8):
        base = run.cycle_of(tdm.end()) + 2000
        frames_until(base + 3000)
        target = phase_release(run, base, i / 8 + 1 / 16)
        pulse, release = soft_reset(run, ring.CORE_SOFT_RESET, target, f"core soft reset {i}")
        notes.append((pulse, f"core soft reset {i}, {i}/8 of a frame"))
        read(release + 20, ring.LIVE, 2, "first frame after the core reset")
        frames_until(release + int(5 * frame_cycles))

        # Between the first and second frames taken after the reset, the tracker has one timestamp and no lock
        completions = [run.cycle_of(start + (FRAME_BCLKS - 1) * BCLK_PS[rate]) + 6 for start in tdm.frame_times]
        first_taken = min(cycle for cycle in completions if cycle > release + 8)
        read(first_taken + int(frame_cycles / 2), ring.LIVE, 2, "after the first frame taken")
        read(release + int(4.5 * frame_cycles), ring.LIVE, 2, "relocked")
    # Core resets with a frame's last bit sampled in the cycles around the release
    for i, lead in enumerate((-3, -1, 1, 3)):
        base = run.cycle_of(tdm.end()) + 1500
        frames_until(base)
        pulse, release = soft_reset(run, ring.CORE_SOFT_RESET, base + 2500, f"core soft reset {8 + i}")
        notes.append((pulse, f"core soft reset {8 + i}, a frame ends {lead} cycles from the release"))
        last_bit = run.cycle_time(release + lead) - 1001
        tdm.frames(last_bit - (FRAME_BCLKS - 1) * BCLK_PS[rate], rate, 1, run.source)
        frames_until(release + int(5 * frame_cycles))
        completions = [run.cycle_of(start + (FRAME_BCLKS - 1) * BCLK_PS[rate]) + 6 for start in tdm.frame_times]
        first_taken = min(cycle for cycle in completions if cycle > release + 8)
        read(first_taken + int(frame_cycles / 2), ring.LIVE, 2, "after the first frame taken")
        read(release + int(4.5 * frame_cycles), ring.LIVE, 2, "relocked")
    frames_until(run.cycle_of(tdm.end()) + 1500)

    # Receiver soft resets at odd and even frames and several bit positions
    parity_count = 0
    for i, (odd, position, restart) in enumerate([(1, 5, True), (0, 5, True), (1, 60, False), (0, 60, True),
                                                  (1, 121, True), (0, 121, False)]):
        # Send frames so that the receiver has seen an odd or even number since its last reset
        frames_until(run.cycle_of(tdm.end()) + 4000)
        extra = (odd - parity_count) % 2
        if extra:
            frames_until(run.cycle_of(tdm.end()) + 1)

        # Time the pulse into the chosen bit of the next frame
        frame_start = tdm.end()
        fall_target = frame_start + position * BCLK_PS[rate] + BCLK_PS[rate] // 2
        write = ring.write_frame(0, ring.SOFT_RESET, [ring.RX_SOFT_RESET])
        edge = ring_cycle_at(fall_target - chip.WRITE_EDGES * run.clk_period_ps) - 1
        stream.at(edge - len(write))
        first, last = stream.send(write, f"receiver soft reset {i}")
        pulse = write_cycle(run.stimulus, last)
        notes.append((pulse, f"receiver soft reset {i}: {'odd' if odd else 'even'} frame, bit {position}"))
        release_index = rx_release_edge(run, pulse)
        current = tdm.edge_count()
        if restart:
            # A new frame in the first bclk cycle after the reset ends
            tdm.partial(tdm.end(), rate, release_index + 1 - current, run.source)
        frames_until(run.cycle_of(tdm.end()) + int(6 * frame_cycles))
        parity_count = 0
        read(pulse + 200, ring.STATUS, 1, "STATUS in the first frame after the receiver reset")
        stream.send(ring.write_frame(0, ring.STATUS, [0xFFFF]), "clear STATUS")
        read(pulse + int(5 * frame_cycles), ring.LIVE, 2, "relocked")

    # Frame syncs stop for three frames while bclk runs on, so the tracker times out
    frames_until(run.cycle_of(tdm.end()) + 3000)
    silence_start = run.cycle_of(tdm.end())
    notes.append((silence_start, "bclk without frame syncs for three frames"))
    tdm.silence(tdm.end(), rate, 3 * FRAME_BCLKS)
    read(silence_start + int(2.5 * frame_cycles), ring.LIVE, 2, "without frame syncs")
    frames_until(run.cycle_of(tdm.end()) + int(5 * frame_cycles))
    read(run.cycle_of(tdm.end()) - 800, ring.STATUS, 3, "STATUS and LIVE after the frame syncs return")
    stream.send(ring.write_frame(0, ring.STATUS, [0xFFFF]), "clear STATUS")

    # fault_n low for 2000 cycles with no audio
    frames_until(run.cycle_of(tdm.end()) + 3000)
    fault_start = run.cycle_of(tdm.end()) - 2500
    notes.append((fault_start, "fault_n low"))
    run.stimulus.fault_n += [(run.pin_time(fault_start), 0), (run.pin_time(fault_start + 2000), 1)]
    read(fault_start + 1000, ring.STATUS, 3, "STATUS and LIVE under fault")
    stream.send(ring.write_frame(0, ring.STATUS, [0xFFFF]), "clear STATUS under fault")
    read(fault_start + 2400, ring.STATUS, 1, "STATUS after the fault")
    stream.send(ring.write_frame(0, ring.STATUS, [ring.FAULT]), "clear FAULT")

    # A ring break in mid-traffic, then the shortest preamble and a read
    frames_until(run.cycle_of(tdm.end()) + 3000)
    notes.append((run.cycle_of(RING_OFFSET_PS + len(stream.bits) * RING_PERIOD_PS), "ring break"))
    stream.bits += ring.break_bits(80)
    stream.idle(1)
    stream.send(ring.read_frame(0, ring.LIVE, 2), "first frame after the break")

    # A pad reset in mid-traffic
    stream.send(ring.write_frame(0, ring.IRQ_ENABLE, [0x0F0F]), "IRQ_ENABLE before the pad reset")
    stream.send(ring.write_frame(0, ring.CONTROL, [ring.MUTE]), "CONTROL before the pad reset")
    stream.idle(30)
    reset_time = RING_OFFSET_PS + len(stream.bits) * RING_PERIOD_PS + 30_000
    frames_until(run.cycle_of(reset_time) + 3000)
    run.stimulus.rst_n += [(reset_time, 0), (reset_time + 800_000, 1)]
    notes.append((run.cycle_of(reset_time), "pad reset in mid-traffic"))
    ring_times = [RING_OFFSET_PS + j * RING_PERIOD_PS for j in range(len(stream.bits) + 200)]
    first_ring = ring_times.index(frontend.sync_release(ring_times, reset_time + 800_000)) + 1
    stream.at(first_ring)
    stream.send(ring.read_frame(0, ring.CONTROL, 4), "first frame after the pad reset")
    frames_until(run.cycle_of(tdm.end()) + int(8 * frame_cycles))
    read(run.cycle_of(tdm.end()) - 1500, ring.LIVE, 2, "locked after the pad reset")
    end_cycle = run.cycle_of(tdm.end()) - 200
    run.model(end_cycle)
    run.case.check("compare", 2, end_cycle)
    for cycle, text in notes:
        run.case.note(cycle, text)
    run.write()
    return run


# Pulse widths of the fault run in clk periods, and phases of a fall as fractions of a period
PULSE_PHASES = [(j + 0.5) / 8 for j in range(8)]
SHORT_WIDTHS = [1, 1.5, 2, 3, 4, 5, 5.5, 6, 6.5, 7]
ACTING_PULSES = ([(7.5, phase) for phase in PULSE_PHASES if phase > 0.5] + [(8, phase) for phase in PULSE_PHASES]
                 + [(8.5, 0.1875), (8.5, 0.8125)] + [(9, phase) for phase in PULSE_PHASES]
                 + [(10, 0.3125), (12, 0.6875), (16, 0.0625), (64, 0.5625)])
GLITCH_WIDTHS = [1, 2, 3, 4, 5, 6, 6.5, 7]
LIVE_EDGE_LIVE = 1 << 2
LIVE_FAULT_REQ = 1 << 4


def pin_at(run, cycle, phase):
    """An odd picosecond `phase` of a clk period into bench cycle `cycle`."""
    return (CLK_OFFSET_PS + cycle * run.clk_period_ps + round(phase * run.clk_period_ps)) | 1


def width_ps(run, periods):
    """A pulse width in picoseconds, even, so that both ends of a pulse fall on odd picoseconds."""
    return round(periods * run.clk_period_ps) & ~1


def edges_inside(run, start_ps, end_ps):
    """First bench cycle whose clk edge lies between two pin times, and the number of such edges."""
    first = run.cycle_of(start_ps) + 1
    return first, run.cycle_of(end_ps) - first + 1


def mute_word(cycle, origin):
    """Pads of the mute pattern in a bench cycle, one cycle behind the carrier count."""
    previous = (cycle - origin - 1) % CARRIER
    return 0xFFFF if previous < 96 or previous >= 288 else 0


def cut_windows(spans, holes):
    """Parts of (start, end, origin) spans that no (start, end) hole covers."""
    pieces = []
    for start, end, origin in spans:
        for hole_start, hole_end in sorted(holes):
            if hole_end <= start or hole_start >= end:
                continue
            if hole_start > start:
                pieces.append((start, hole_start, origin))
            start = max(start, hole_end)
        if start < end:
            pieces.append((start, end, origin))
    return pieces


def fault_run(name="fault", clk_period_ps=CLK_PERIOD_140_PS, budget=1_150_000):
    """Fault filter: low and high pulses at every phase, releases at a trough, bursts under audio and resets."""
    run = Run(name, budget, clk_period_ps)
    hertz = [1499, 2999, 4507, 6007, 8501, 11003, 14009, 17987]
    run.source = Source([("sine", 0.5, f, 0.5 * c) for c, f in enumerate(hertz)])
    stimulus = run.stimulus
    stream = run.ring
    notes = []
    fault_n = []
    fault_windows = []
    mute_spans = []
    irq_low = []
    busy = False

    def now():
        """Bench cycle at the ring time of the next line bit."""
        return run.cycle_of(RING_OFFSET_PS + len(stream.bits) * RING_PERIOD_PS)

    def low_pulse(fall, periods, acts):
        """A low pulse of fault_n; returns the first edge that samples it low and the first that samples it high."""
        rise = fall + width_ps(run, periods)
        first, count = edges_inside(run, fall, rise)
        if (count >= chip.FAULT_FILTER_CYCLES) != acts:
            raise ValueError(f"{name}: a low pulse of {periods} periods at {fall} ps is sampled {count} times")
        fault_n.extend([(fall, 0), (rise, 1)])
        return first, first + count

    def high_pulse(rise, periods):
        """A high pulse of fault_n during a fault, too short for the filter."""
        fall = rise + width_ps(run, periods)
        _, count = edges_inside(run, rise, fall)
        if count >= chip.FAULT_FILTER_CYCLES:
            raise ValueError(f"{name}: a high pulse of {periods} periods at {rise} ps is sampled {count} times")
        fault_n.extend([(rise, 1), (fall, 0)])
        return run.cycle_of(fall) + 1

    def high_phase(after, offset=0):
        """A cycle after `after` for a fall whose pads go low at count 300 + offset, while the mute pattern is high."""
        return decision_after(after, origin) + 1 + 300 + offset - chip.FAULT_FILTER_CYCLES - 2

    def fault_window(low_edge, high_edge, origin):
        """Pads low from the tenth edge that samples the low until the trough after the filter's release."""
        end = decision_after(high_edge + chip.FAULT_FILTER_CYCLES, origin) + 2
        fault_windows.append((low_edge + chip.FAULT_FILTER_CYCLES + 1, end))
        return end

    # Ring traffic, with the table load's frames in between
    _, words = load_table()
    values = ring.coefficients(words)
    load = [ring.write_frame(0, ring.COEF_DATA, values[first:first + ring.MAX_WORDS], broadcast=True)
            for first in range(0, len(values), ring.MAX_WORDS)]

    def load_frames(count=1):
        nonlocal busy
        for _ in range(count):
            if not load:
                raise ValueError(f"{name}: the tests outlast the table load")
            stream.send(load.pop(0), "table")
        busy = True

    def load_until(cycle):
        while now() < cycle:
            load_frames()

    def send(bits, label):
        nonlocal busy

        # Let a coefficient frame's words reach the register file first
        if busy:
            stream.idle(ring.read_gap(ring.MAX_WORDS, ring.MAX_WORDS // 4))
            busy = False
        return stream.send(bits, label)

    port = RingPort(run, send)
    ring_at, write, read = port.at, port.write, port.read

    def clear_fault(label, since):
        """Clear FAULT, with irq_n low from the cycle after the filtered fault's first event until then."""
        cleared = write(ring.STATUS, ring.FAULT, label)
        irq_low.append((since, cleared + 1))
        return cleared

    # Power-up with fault_n low through the pad reset, rising in core cycle 1, so FAULT is set
    stimulus.rst_n = [(0, 0), (RESET_RELEASE_PS, 1)]
    origin = run.cycle_of(frontend.sync_release([run.cycle_time(k) for k in range(64)], RESET_RELEASE_PS))
    fault_n += [(1, 0), (run.pin_time(origin + 1), 1)]
    fault_windows.append((2, origin + CARRIER + 1))
    notes.append((2, "fault_n low through the pad reset"))
    stream.at(start_ring_cycle())
    read(ring.STATUS, 1, "STATUS after the power-up", {0: (ring.FAULT, ring.FAULT)})
    write(ring.STATUS, 0xFFFF, "clear STATUS")
    write(ring.IRQ_ENABLE, ring.FAULT, "interrupt on fault")
    send(ring.write_frame(0, ring.COEF_ADDR, [0], broadcast=True), "COEF_ADDR")
    load_frames()

    # Low pulses of 7.5 periods or less at eight phases, none of which may reach the pads, FAULT or irq_n
    cycle = now() + 40
    notes.append((cycle, "low pulses of 1 to 7.5 periods at 8 phases"))
    for periods in SHORT_WIDTHS + [7.5]:
        for phase in PULSE_PHASES:
            if periods == 7.5 and phase > 0.5:
                continue
            low_pulse(pin_at(run, cycle, phase), periods, acts=False)
            cycle += math.ceil(periods) + 24
    load_until(cycle + 40)

    # FAULT_REQ reads the synchronized pin in a short pulse, FAULT stays clear
    samples = read(ring.STATUS, 3, "STATUS and LIVE in a short pulse",
                   {0: (ring.FAULT, 0), 2: (LIVE_FAULT_REQ, LIVE_FAULT_REQ)})
    low_pulse(run.pin_time(samples[2] - 4), 5, acts=False)
    load_frames()

    # Low pulses that the filter takes, one at a time, each followed by a clear of FAULT
    notes.append((now(), "low pulses of 7.5 to 64 periods"))
    for number, (periods, phase) in enumerate(ACTING_PULSES):
        low_edge, high_edge = low_pulse(pin_at(run, high_phase(now() + 60, 2 * number % 64), phase), periods, acts=True)
        fault_window(low_edge, high_edge, origin)
        load_frames()
        clear_fault(f"clear FAULT after {periods} periods", low_edge + chip.FAULT_FILTER_CYCLES + 2)

    # High pulses during a fault, LIVE read in one of them and a clear of FAULT in another; release at count 383
    notes.append((now(), "high pulses during a fault"))
    fall = pin_at(run, high_phase(now() + 60), 0.4375)
    low_edge = run.cycle_of(fall) + 1
    fault_n.append((fall, 0))
    ring_at(low_edge)
    samples = read(ring.STATUS, 3, "STATUS and LIVE in a high pulse",
                   {0: (ring.FAULT, ring.FAULT), 2: (LIVE_FAULT_REQ, 0)})
    high_pulse(run.pin_time(samples[2] - 4), 5)
    cleared = write(ring.STATUS, ring.FAULT, "clear FAULT in a high pulse")
    cycle = high_pulse(run.pin_time(cleared - 4), 5) + 30
    for periods in GLITCH_WIDTHS + [7.5]:
        for phase in (0.1875, 0.6875):
            if periods == 7.5 and phase > 0.5:
                continue
            cycle = high_pulse(pin_at(run, cycle, phase), periods) + 20
    decision = decision_after(cycle + 20, origin)
    fault_n.append((run.pin_time(decision - FAULT_DELAY), 1))
    fault_window(low_edge, decision - chip.FAULT_FILTER_CYCLES, origin)
    load_until(decision + 400)
    clear_fault("clear FAULT after the release", low_edge + chip.FAULT_FILTER_CYCLES + 2)

    # Releases whose filtered fault falls at counts 382, 383 and 0, the last of which waits a period
    notes.append((now(), "releases at counts 382, 383 and 0"))
    for count in (382, 0):
        low_edge = high_phase(now() + 60) + 1
        decision = decision_after(low_edge + 200, origin)
        settled = decision + 1 + (count - CARRIER) % CARRIER
        fault_n += [(run.pin_time(low_edge - 1), 0), (run.pin_time(settled - FAULT_DELAY), 1)]
        fault_window(low_edge, settled - chip.FAULT_FILTER_CYCLES, origin)
        load_frames()
        clear_fault(f"clear FAULT after a release at count {count}", low_edge + chip.FAULT_FILTER_CYCLES + 2)
    for offset in (0, 1):
        settled = decision_after(now() + 200, origin) + offset
        low_edge, high_edge = low_pulse(run.pin_time(settled - 18), 9, acts=True)
        fault_window(low_edge, high_edge, origin)
        load_frames()
        clear_fault("clear FAULT after 9 periods", low_edge + chip.FAULT_FILTER_CYCLES + 2)

    # FAULT_REQ falls with the synchronized pin while the filtered fault still holds the pads low
    fall = run.pin_time(high_phase(now() + 60))
    low_edge = run.cycle_of(fall) + 1
    fault_n.append((fall, 0))
    ring_at(low_edge)
    samples = read(ring.STATUS, 3, "STATUS and LIVE before the filter releases",
                   {0: (ring.FAULT, ring.FAULT), 2: (LIVE_FAULT_REQ, 0)})
    fault_n.append((run.pin_time(samples[2] - 5), 1))
    fault_window(low_edge, samples[2] - 4, origin)
    load_frames()
    clear_fault("clear FAULT after the release", low_edge + chip.FAULT_FILTER_CYCLES + 2)

    # The rest of the table
    while load:
        load_frames()
    loaded = write(ring.CONTROL, ring.TABLE_LOADED, "table loaded")
    mute_spans.append((origin + CARRIER + 1, loaded, origin))
    notes.append((loaded, "table loaded"))

    # Bursts of pulses of 7 periods or less under audio, with LIVE read in the last
    burst_start = loaded + 2400
    notes.append((burst_start, "bursts of short pulses under audio"))
    trains = [[(6, 1.5)] * 12, [(6.5, 1.25)] * 12, [(7, 1.5)] * 10]
    rng = random.Random(5)
    trains.append([(rng.randint(2, 28) / 4, rng.randint(5, 24) / 4) for _ in range(150)])
    cycle = burst_start
    spans = []
    for pairs, phase in zip(trains, (0.3125, 0.6875, 0.4375, 0.5625)):
        time_ps = pin_at(run, cycle, phase)
        start = cycle
        for low, high in pairs:
            low_pulse(time_ps, low, acts=False)
            time_ps += width_ps(run, low)
            if edges_inside(run, time_ps, time_ps + width_ps(run, high))[1] < 1:
                raise ValueError(f"{name}: a gap of {high} periods in a burst holds no clk edge")
            time_ps += width_ps(run, high)
        cycle = run.cycle_of(time_ps) + 60
        spans.append((start, cycle))
    burst_end = cycle
    stream.at(ring_cycle_at(run.cycle_time((spans[-1][0] + spans[-1][1]) // 2 - chip.WRITE_EDGES)) - 2 * ring.FIELD_BITS)
    read(ring.LIVE, 1, "LIVE under a burst", {0: (LIVE_EDGE_LIVE, LIVE_EDGE_LIVE)})
    ring_at(burst_end)
    read(ring.STATUS, 1, "STATUS after the bursts", {0: (ring.FAULT, 0)})

    # A fault of 10 periods under audio, which plays again from the trough after the release
    low_edge, high_edge = low_pulse(pin_at(run, now() + 200, 0.5), 10, acts=True)
    notes.append((low_edge, "a fault of 10 periods under audio"))
    audio_back = fault_window(low_edge, high_edge, origin)
    ring_at(audio_back + CARRIER)
    clear_fault("clear FAULT after the fault under audio", low_edge + chip.FAULT_FILTER_CYCLES + 2)

    # Core soft resets with fault_n low through them or changing in the first cycles after them
    cases = [("high", None, None, 0), ("low, rising in core cycle 0", -3, 0, 0),
             ("low, rising in core cycle 1", -3, 1, ring.FAULT), ("falling in core cycle 1", 1, 6, ring.FAULT),
             ("low for two periods", -3, 2 * CARRIER, ring.FAULT)]
    stream.idle(200)
    for number, (text, fall, rise, expected) in enumerate(cases):
        pulse = write(ring.SOFT_RESET, ring.CORE_SOFT_RESET, f"core soft reset {number}")
        release = pulse + chip.SOFT_RESET_CYCLES + 2
        notes.append((pulse, f"core soft reset, fault_n {text}"))
        if mute_spans[-1][1] is None:
            mute_spans[-1] = (mute_spans[-1][0], pulse, mute_spans[-1][2])
        end = release + CARRIER + 1
        if fall is not None:
            fault_n += [(run.pin_time(pulse + fall if fall < 0 else release + fall), 0), (run.pin_time(release + rise), 1)]
            end = max(end, decision_after(release + rise + FAULT_DELAY, release) + 2)
        fault_windows.append((pulse, end))
        mute_spans.append((end, None, release))
        ring_at(end + 200)
        read(ring.STATUS, 1, f"STATUS after core soft reset {number}", {0: (ring.FAULT, expected)})
        if expected:
            clear_fault(f"clear FAULT after core soft reset {number}", release + chip.STATUS_SETTLE_CYCLES + 2)
        stream.idle(100)

    # Pad resets with fault_n low through them, rising in core cycle 0 or two periods after the release
    for number, (rise, expected) in enumerate(((0, 0), (2 * CARRIER, ring.FAULT))):
        stream.idle(40)
        reset_time = run.pin_time(now() + 20)
        rise_time = reset_time + 800_000
        edges = [run.cycle_time(k) for k in range(now() + 400)]
        release = run.cycle_of(frontend.sync_release(edges, rise_time))
        notes.append((run.cycle_of(reset_time), f"pad reset {number} with fault_n low"))
        mute_spans[-1] = (mute_spans[-1][0], run.cycle_of(reset_time), mute_spans[-1][2])
        stimulus.rst_n += [(reset_time, 0), (rise_time, 1)]
        fault_n += [(run.pin_time(run.cycle_of(reset_time) - 3), 0), (run.pin_time(release + rise), 1)]
        end = max(release + CARRIER + 1, decision_after(release + rise + FAULT_DELAY, release) + 2)
        fault_windows.append((run.cycle_of(reset_time) + 1, end))
        mute_spans.append((end, None, release))
        ring_times = [RING_OFFSET_PS + j * RING_PERIOD_PS for j in range(len(stream.bits) + 400)]
        stream.at(ring_times.index(frontend.sync_release(ring_times, rise_time)) + 1)
        ring_at(end + 100)
        read(ring.STATUS, 1, f"STATUS after pad reset {number}", {0: (ring.FAULT, expected)})

    end_cycle = now() + 40 * RING_PERIOD_PS // run.clk_period_ps
    mute_spans[-1] = (mute_spans[-1][0], end_cycle, mute_spans[-1][2])
    frame = FRAME_BCLKS * BCLK_PS[192000]
    run.tdm.frames(200001, 192000, (run.cycle_time(end_cycle) - 200001) // frame + 2, run.source)
    stimulus.fault_n = sorted(fault_n)
    run.model(end_cycle)

    # The ring timing assumed above
    port.check(name)

    # Windows from the specification, which the model must meet as well
    pads = run.result.pads
    irq = run.registers.irq_n()
    mutes = cut_windows(mute_spans, fault_windows)
    irq_windows = [(start, end, 0) for start, end in irq_low]
    irq_windows += [(start, end, 1) for start, end, _ in cut_windows([(2, end_cycle, 0)], irq_low)]
    for start, end in fault_windows:
        wrong = [cycle for cycle in range(start, end) if pads[cycle] != 0]
        if wrong:
            raise ValueError(f"{name}: the model's pads are not all low in cycle {wrong[0]} of {start} to {end}")
    for start, end, origin in mutes:
        wrong = [cycle for cycle in range(start, end) if pads[cycle] != mute_word(cycle, origin)]
        if wrong:
            raise ValueError(f"{name}: the model's pads leave the mute pattern in cycle {wrong[0]} of {start} to {end}")
    hold_irq_windows(name, irq, irq_windows)
    for start, end in spans:
        if any(run.result.fault[cycle] or not run.result.edge_live[cycle] for cycle in range(start, end + 200)):
            raise ValueError(f"{name}: the burst from cycle {start} stops the audio in the model")

    case = run.case
    case.check("compare", 2, end_cycle)
    for start, end in fault_windows:
        case.check("fault", start, end)
    for start, end, origin in mutes:
        case.check("mute", start, end, origin=origin)
    for start, end, level in irq_windows:
        case.check("irq", start, end, argument=level)
    for cycle, text in notes:
        case.note(cycle, text)
    run.write()
    return run


# STATUS and IRQ_ENABLE bit of channel 5's clamp
CLAMP_CHANNEL_5 = 0x2000
CLAMP_BITS = 0xFF00

# The pads follow the input 48,614 cycles later at 192 kHz, the workload's fitted delay
DELAY_192K = 48_614

# Frames before the table is loaded: lock, 128 frames of history and a margin
FILL_FRAMES = 150


def clamp_run():
    """Channel 5 at the rail and back: STATUS keeps its clamp bit, and irq_n stays low, until it is cleared."""
    run = Run("clamp", budget=1_050_000)
    hertz = [1499, 2999, 4507, 6007, 8501, 11003, 14009, 17987]
    small = Source([("sine", 0.25, f, 0.5 * c) for c, f in enumerate(hertz)])
    rail = Source(small.kinds[:5] + [("dc", -1.0)] + small.kinds[6:])
    stimulus = run.stimulus
    stream = run.ring
    frame = FRAME_BCLKS * BCLK_PS[192000]
    notes = []
    port = RingPort(run, stream.send)
    ring_at, write, read = port.at, port.write, port.read

    # Enable the interrupt on channel 5's clamp alone, then load the table
    stimulus.rst_n = [(0, 0), (RESET_RELEASE_PS, 1)]
    stream.at(start_ring_cycle())
    write(ring.IRQ_ENABLE, CLAMP_CHANNEL_5, "interrupt on the clamp of channel 5")
    _, words = load_table()
    _, last = stream.send(ring.coefficient_load(words), "table")
    loaded = run.cycle_of(RING_OFFSET_PS + (last + 1) * RING_PERIOD_PS) + chip.WRITE_EDGES
    notes.append((2, "pad reset released, loading the coefficient table"))
    notes.append((loaded, "table loaded"))

    # Start 192 kHz with channel 5 at -1.0, so that the pads carry the rail from the first audio period
    tdm_start = frame_start_after(run.cycle_time(loaded) - FILL_FRAMES * frame)
    notes.append((run.cycle_of(tdm_start), "frames start, channel 5 at -1.0"))

    # Return channel 5 to a small sine, which reaches the pads 16 periods after the table is loaded
    back = loaded + 16 * CARRIER - DELAY_192K
    tdm_time = run.tdm.frames(tdm_start, 192000, (run.cycle_time(back) - tdm_start) // frame + 1, rail)
    returned = run.cycle_of(tdm_time) + DELAY_192K
    notes.append((returned, "channel 5 back from the rail at the pads"))

    # Read STATUS four periods later, clear the clamp bit and read STATUS again
    ring_at(returned + 4 * CARRIER - chip.WRITE_EDGES - 2 * ring.FIELD_BITS * RING_PERIOD_PS // run.clk_period_ps)
    expect = {0: (CLAMP_BITS, CLAMP_CHANNEL_5), 1: (0xFFFF, CLAMP_CHANNEL_5)}
    sample = read(ring.STATUS, 2, "STATUS and IRQ_ENABLE after the clamps", expect)[0]
    stream.idle(20)
    cleared = write(ring.STATUS, CLAMP_CHANNEL_5, "clear the clamp bit of channel 5")
    stream.idle(20)
    read(ring.STATUS, 1, "STATUS after the clear", {0: (CLAMP_BITS, 0)})
    end_cycle = run.cycle_of(RING_OFFSET_PS + (len(stream.bits) + 40) * RING_PERIOD_PS)
    run.tdm.frames(tdm_time, 192000, (run.cycle_time(end_cycle) - tdm_time) // frame + 2, small, True)
    run.model(end_cycle)

    # The ring timing assumed above
    port.check("clamp")

    # Audio from the table load on, so the pads carry the rail
    audio = run.live_periods()[0]
    if audio > loaded + 4 * CARRIER:
        raise ValueError(f"clamp: the audio starts in cycle {audio}, {audio - loaded} cycles after the table load")

    # Channel 5 alone clamps, and its clamp status falls at least two periods before STATUS is read
    clamps = [(cycle, value) for cycle, value in enumerate(run.result.clamp_status) if value]
    if not clamps or any(value != CLAMP_CHANNEL_5 >> 8 for _, value in clamps):
        raise ValueError("clamp: the model's clamp status is not channel 5's alone")
    first_clamp, last_clamp = clamps[0][0], clamps[-1][0]
    if last_clamp + 2 * CARRIER > sample:
        raise ValueError(f"clamp: channel 5 clamps in cycle {last_clamp}, too close to the STATUS read in {sample}")
    print(f"gen_cases: clamp: channel 5 clamps from cycle {first_clamp} to {last_clamp}, STATUS read in {sample}", flush=True)
    notes.append((first_clamp, "channel 5 clamps"))

    # irq_n low from the cycle after the first clamp's STATUS event until the clear
    irq = run.registers.irq_n()
    irq_windows = [(2, first_clamp + 2, 1), (first_clamp + 2, cleared + 1, 0), (cleared + 1, end_cycle, 1)]
    hold_irq_windows("clamp", irq, irq_windows)

    case = run.case
    case.check("compare", 2, end_cycle)
    for start, end, level in irq_windows:
        case.check("irq", start, end, argument=level)
    for cycle, text in notes:
        case.note(cycle, text)
    run.write()
    return run


# The 160 MHz grade's runs of the ring, the resets and the fault filter
def ring_160():
    return ring_run("ring_160", CLK_PERIOD_160_PS, 160_000)


def resets_160():
    return resets("resets_160", CLK_PERIOD_160_PS, 230_000)


def fault_160():
    return fault_run("fault_160", CLK_PERIOD_160_PS, 1_310_000)


RUNS = {"workload": workload, "latency": latency, "resets": resets, "ring": ring_run, "fault": fault_run,
        "clamp": clamp_run, "workload_160": workload_160, "latency_160": rate_latency, "ring_160": ring_160,
        "resets_160": resets_160, "fault_160": fault_160}


def main():
    names = sys.argv[1:] or list(RUNS)
    for name in names:
        print(f"gen_cases: writing {name}", flush=True)
        RUNS[name]()


if __name__ == "__main__":
    main()
