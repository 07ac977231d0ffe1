Fault filter in the chip model, and the fault run

The chip model passes the synchronized fault_n through the fault filter of
the specification. Its state reads as a fault from a core reset on, it counts
the consecutive cycles in which the synchronized pin differs from that state,
and the filtered fault takes the pin's value in the eighth such cycle. The
filtered fault drives the edge path and the FAULT event. Status events now
wait nine cycles after a core reset instead of two, and FAULT_REQ in LIVE
still reads the synchronized pin.

gen_cases.py gets the run fault. While the coefficient table loads, the run
tests the filter at the pins between the table's frames: low pulses of 1 to
7.5 clk periods at eight phases, pulses of 7.5 to 64 periods that act, high
pulses during a fault, releases whose filtered fault falls at counts 382,
383 and 0, and LIVE and STATUS reads timed into a short pulse, into a high
pulse during a fault and into the cycles between a release at the pin and
the filter's. Then it sends bursts of short pulses under 192 kHz audio and a
fault of 10 periods, and it ends with five core soft resets and two pad
resets with fault_n high, low through them, or changing in the first cycles
after them. Its fault, mute and interrupt windows follow from the fault
filter section of the specification, and the script stops when the model
misses one of them or a register value that a read expects.

Changes to the tests of release 1.0:

latency: the 16 fault check windows open and close 7 cycles later. In
release 1.0 every pad went low in the cycle after the synchronized fault,
2 cycles after the bench cycle in which fault_n fell, and the release was
decided at the first count 383 from 2 cycles after the pin rose. The filter
adds its 7 further cycles to both, so the windows now count from the
filtered fault (FAULT_DELAY, 9 cycles). The pins keep the offsets of release
1.0, and the filtered fault still rises (counts 21 to 381) and falls (counts
13 to 373) inside the carrier period in which the synchronized fault did.

No other run of release 1.0 changes in the script. Their cases change only
where the model's answer does, as the cases patch describes.

diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-22 00:14:21.724606999 +0000
+++ b/model/gen_cases.py	2026-12-22 00:54:29.434604160 +0000
@@ -3,6 +3,7 @@
 
 import bisect
 import math
+import random
 import struct
 import sys
 from pathlib import Path
@@ -61,7 +62,7 @@
 
 PIN = {"rst_n": 1, "mute_n": 2, "fault_n": 3, "test_mode": 4}
 
-CHECK = {"compare": 1, "steady": 2, "rail": 3, "mute": 4, "fault": 5, "still": 6}
+CHECK = {"compare": 1, "steady": 2, "rail": 3, "mute": 4, "fault": 5, "still": 6, "irq": 7}
 
 TDM_BITS_PER_WORD = 21
 CARRIER = 384
@@ -509,6 +510,11 @@
     return CLK_OFFSET_PS + cycle * CLK_PERIOD_PS + CLK_PERIOD_PS // 2 - 1
 
 
+# The filtered fault changes 9 cycles after the bench cycle in which fault_n changes, because the
+# synchronized pin changes two cycles after it and the filter follows in the eighth cycle of that
+FAULT_DELAY = 1 + chip.FAULT_FILTER_CYCLES
+
+
 def frame_start_after(time_ps):
     """The first odd picosecond at or after time_ps, where a bclk stretch can start."""
     return time_ps + 1 - time_ps % 2
@@ -758,11 +764,11 @@
     notes.append((start_f, "audio beyond the carrier"))
     case.check("still", start_f + 2 * CARRIER + 1, start_f + 34 * CARRIER + 1, argument=0x3F3F)
 
-    # Every pad low from the cycle after the synchronized fault until the trough after its release
+    # Every pad low from the cycle after the filtered fault until the trough after its release
     for i in range(16):
         base = fault_start + 4 * i * CARRIER
-        seen = base + 24 * i + 11 + 2
-        released = decision_after(base + CARRIER + 24 * i + 3 + 2, release_b) + 2
+        seen = base + 24 * i + 11 + FAULT_DELAY
+        released = decision_after(base + CARRIER + 24 * i + 3 + FAULT_DELAY, release_b) + 2
         case.check("fault", seen + 1, released)
     for cycle, text in notes:
         case.note(cycle, text)
@@ -1072,7 +1078,386 @@
     return run
 
 
-RUNS = {"workload": workload, "latency": latency, "resets": resets, "ring": ring_run}
+# Pulse widths of the fault run in clk periods, and phases of a fall as fractions of a period
+PULSE_PHASES = [(j + 0.5) / 8 for j in range(8)]
+SHORT_WIDTHS = [1, 1.5, 2, 3, 4, 5, 5.5, 6, 6.5, 7]
+ACTING_PULSES = ([(7.5, phase) for phase in PULSE_PHASES if phase > 0.5] + [(8, phase) for phase in PULSE_PHASES]
+                 + [(8.5, 0.1875), (8.5, 0.8125)] + [(9, phase) for phase in PULSE_PHASES]
+                 + [(10, 0.3125), (12, 0.6875), (16, 0.0625), (64, 0.5625)])
+GLITCH_WIDTHS = [1, 2, 3, 4, 5, 6, 6.5, 7]
+LIVE_EDGE_LIVE = 1 << 2
+LIVE_FAULT_REQ = 1 << 4
+
+
+def pin_at(cycle, phase):
+    """An odd picosecond `phase` of a clk period into bench cycle `cycle`."""
+    return (CLK_OFFSET_PS + cycle * CLK_PERIOD_PS + round(phase * CLK_PERIOD_PS)) | 1
+
+
+def width_ps(periods):
+    """A pulse width in picoseconds, even, so that both ends of a pulse fall on odd picoseconds."""
+    return round(periods * CLK_PERIOD_PS) & ~1
+
+
+def edges_inside(start_ps, end_ps):
+    """First bench cycle whose clk edge lies between two pin times, and the number of such edges."""
+    first = cycle_of(start_ps) + 1
+    return first, cycle_of(end_ps) - first + 1
+
+
+def mute_word(cycle, origin):
+    """Pads of the mute pattern in a bench cycle, one cycle behind the carrier count."""
+    previous = (cycle - origin - 1) % CARRIER
+    return 0xFFFF if previous < 96 or previous >= 288 else 0
+
+
+def cut_windows(spans, holes):
+    """Parts of (start, end, origin) spans that no (start, end) hole covers."""
+    pieces = []
+    for start, end, origin in spans:
+        for hole_start, hole_end in sorted(holes):
+            if hole_end <= start or hole_start >= end:
+                continue
+            if hole_start > start:
+                pieces.append((start, hole_start, origin))
+            start = max(start, hole_end)
+        if start < end:
+            pieces.append((start, end, origin))
+    return pieces
+
+
+def fault_run():
+    """Fault filter: low and high pulses at every phase, releases at a trough, bursts under audio and resets."""
+    run = Run("fault", budget=1_150_000)
+    hertz = [1499, 2999, 4507, 6007, 8501, 11003, 14009, 17987]
+    run.source = Source([("sine", 0.5, f, 0.5 * c) for c, f in enumerate(hertz)])
+    stimulus = run.stimulus
+    stream = run.ring
+    notes = []
+    fault_n = []
+    fault_windows = []
+    mute_spans = []
+    irq_low = []
+    reads = []
+    writes = []
+    busy = False
+
+    def now():
+        """Bench cycle at the ring time of the next line bit."""
+        return cycle_of(RING_OFFSET_PS + len(stream.bits) * RING_PERIOD_PS)
+
+    def low_pulse(fall, periods, acts):
+        """A low pulse of fault_n; returns the first edge that samples it low and the first that samples it high."""
+        rise = fall + width_ps(periods)
+        first, count = edges_inside(fall, rise)
+        if (count >= chip.FAULT_FILTER_CYCLES) != acts:
+            raise ValueError(f"fault: a low pulse of {periods} periods at {fall} ps is sampled {count} times")
+        fault_n.extend([(fall, 0), (rise, 1)])
+        return first, first + count
+
+    def high_pulse(rise, periods):
+        """A high pulse of fault_n during a fault, too short for the filter."""
+        fall = rise + width_ps(periods)
+        _, count = edges_inside(rise, fall)
+        if count >= chip.FAULT_FILTER_CYCLES:
+            raise ValueError(f"fault: a high pulse of {periods} periods at {rise} ps is sampled {count} times")
+        fault_n.extend([(rise, 1), (fall, 0)])
+        return cycle_of(fall) + 1
+
+    def high_phase(after, offset=0):
+        """A cycle after `after` for a fall whose pads go low at count 300 + offset, while the mute pattern is high."""
+        return decision_after(after, origin) + 1 + 300 + offset - chip.FAULT_FILTER_CYCLES - 2
+
+    def fault_window(low_edge, high_edge, origin):
+        """Pads low from the tenth edge that samples the low until the trough after the filter's release."""
+        end = decision_after(high_edge + chip.FAULT_FILTER_CYCLES, origin) + 2
+        fault_windows.append((low_edge + chip.FAULT_FILTER_CYCLES + 1, end))
+        return end
+
+    # Ring traffic, with the table load's frames in between
+    _, words = load_table()
+    values = ring.coefficients(words)
+    load = [ring.write_frame(0, ring.COEF_DATA, values[first:first + ring.MAX_WORDS], broadcast=True)
+            for first in range(0, len(values), ring.MAX_WORDS)]
+
+    def ring_at(cycle):
+        """Idle the line up to the ring edge at or after a bench cycle."""
+        stream.at(max(len(stream.bits), ring_cycle_at(run.cycle_time(cycle))))
+
+    def load_frames(count=1):
+        nonlocal busy
+        for _ in range(count):
+            if not load:
+                raise ValueError("fault: the tests outlast the table load")
+            stream.send(load.pop(0), "table")
+        busy = True
+
+    def load_until(cycle):
+        while now() < cycle:
+            load_frames()
+
+    def send(bits, label):
+        nonlocal busy
+
+        # Let a coefficient frame's words reach the register file first
+        if busy:
+            stream.idle(ring.read_gap(ring.MAX_WORDS, ring.MAX_WORDS // 4))
+            busy = False
+        return stream.send(bits, label)
+
+    def write(address, value, label):
+        """A one-word write; returns the bench cycle that starts at the edge where it takes effect."""
+        first, last = send(ring.write_frame(0, address, [value]), label)
+        cycle = chip.clk_edge_after(stimulus, RING_OFFSET_PS + (last + 1) * RING_PERIOD_PS, chip.WRITE_EDGES)
+        writes.append((first, cycle))
+        return cycle
+
+    def read(address, count, label, expect):
+        """A read; expect maps a word to (mask, value). Returns the bench cycle that each word reads."""
+        first, _ = send(ring.read_frame(0, address, count), label)
+        edge = first + 2 * ring.FIELD_BITS + 1
+        samples = [chip.clk_edge_after(stimulus, RING_OFFSET_PS + (edge + chip.HANDOFF_CLOCKS * k) * RING_PERIOD_PS,
+                                       chip.WRITE_EDGES) - 1 for k in range(count)]
+        reads.append((first, label, samples, expect))
+        return samples
+
+    def clear_fault(label, since):
+        """Clear FAULT, with irq_n low from the cycle after the filtered fault's first event until then."""
+        cleared = write(ring.STATUS, ring.FAULT, label)
+        irq_low.append((since, cleared + 1))
+        return cleared
+
+    # Power-up with fault_n low through the pad reset, rising in core cycle 1, so FAULT is set
+    stimulus.rst_n = [(0, 0), (RESET_RELEASE_PS, 1)]
+    origin = cycle_of(frontend.sync_release([run.cycle_time(k) for k in range(64)], RESET_RELEASE_PS))
+    fault_n += [(1, 0), (pin_time(origin + 1), 1)]
+    fault_windows.append((2, origin + CARRIER + 1))
+    notes.append((2, "fault_n low through the pad reset"))
+    stream.at(start_ring_cycle())
+    read(ring.STATUS, 1, "STATUS after the power-up", {0: (ring.FAULT, ring.FAULT)})
+    write(ring.STATUS, 0xFFFF, "clear STATUS")
+    write(ring.IRQ_ENABLE, ring.FAULT, "interrupt on fault")
+    send(ring.write_frame(0, ring.COEF_ADDR, [0], broadcast=True), "COEF_ADDR")
+    load_frames()
+
+    # Low pulses of 7.5 periods or less at eight phases, none of which may reach the pads, FAULT or irq_n
+    cycle = now() + 40
+    notes.append((cycle, "low pulses of 1 to 7.5 periods at 8 phases"))
+    for periods in SHORT_WIDTHS + [7.5]:
+        for phase in PULSE_PHASES:
+            if periods == 7.5 and phase > 0.5:
+                continue
+            low_pulse(pin_at(cycle, phase), periods, acts=False)
+            cycle += math.ceil(periods) + 24
+    load_until(cycle + 40)
+
+    # FAULT_REQ reads the synchronized pin in a short pulse, FAULT stays clear
+    samples = read(ring.STATUS, 3, "STATUS and LIVE in a short pulse",
+                   {0: (ring.FAULT, 0), 2: (LIVE_FAULT_REQ, LIVE_FAULT_REQ)})
+    low_pulse(pin_time(samples[2] - 4), 5, acts=False)
+    load_frames()
+
+    # Low pulses that the filter takes, one at a time, each followed by a clear of FAULT
+    notes.append((now(), "low pulses of 7.5 to 64 periods"))
+    for number, (periods, phase) in enumerate(ACTING_PULSES):
+        low_edge, high_edge = low_pulse(pin_at(high_phase(now() + 60, 2 * number % 64), phase), periods, acts=True)
+        fault_window(low_edge, high_edge, origin)
+        load_frames()
+        clear_fault(f"clear FAULT after {periods} periods", low_edge + chip.FAULT_FILTER_CYCLES + 2)
+
+    # High pulses during a fault, LIVE read in one of them and a clear of FAULT in another; release at count 383
+    notes.append((now(), "high pulses during a fault"))
+    fall = pin_at(high_phase(now() + 60), 0.4375)
+    low_edge = cycle_of(fall) + 1
+    fault_n.append((fall, 0))
+    ring_at(low_edge)
+    samples = read(ring.STATUS, 3, "STATUS and LIVE in a high pulse",
+                   {0: (ring.FAULT, ring.FAULT), 2: (LIVE_FAULT_REQ, 0)})
+    high_pulse(pin_time(samples[2] - 4), 5)
+    cleared = write(ring.STATUS, ring.FAULT, "clear FAULT in a high pulse")
+    cycle = high_pulse(pin_time(cleared - 4), 5) + 30
+    for periods in GLITCH_WIDTHS + [7.5]:
+        for phase in (0.1875, 0.6875):
+            if periods == 7.5 and phase > 0.5:
+                continue
+            cycle = high_pulse(pin_at(cycle, phase), periods) + 20
+    decision = decision_after(cycle + 20, origin)
+    fault_n.append((pin_time(decision - FAULT_DELAY), 1))
+    fault_window(low_edge, decision - chip.FAULT_FILTER_CYCLES, origin)
+    load_until(decision + 400)
+    clear_fault("clear FAULT after the release", low_edge + chip.FAULT_FILTER_CYCLES + 2)
+
+    # Releases whose filtered fault falls at counts 382, 383 and 0, the last of which waits a period
+    notes.append((now(), "releases at counts 382, 383 and 0"))
+    for count in (382, 0):
+        low_edge = high_phase(now() + 60) + 1
+        decision = decision_after(low_edge + 200, origin)
+        settled = decision + 1 + (count - CARRIER) % CARRIER
+        fault_n += [(pin_time(low_edge - 1), 0), (pin_time(settled - FAULT_DELAY), 1)]
+        fault_window(low_edge, settled - chip.FAULT_FILTER_CYCLES, origin)
+        load_frames()
+        clear_fault(f"clear FAULT after a release at count {count}", low_edge + chip.FAULT_FILTER_CYCLES + 2)
+    for offset in (0, 1):
+        settled = decision_after(now() + 200, origin) + offset
+        low_edge, high_edge = low_pulse(pin_time(settled - 18), 9, acts=True)
+        fault_window(low_edge, high_edge, origin)
+        load_frames()
+        clear_fault("clear FAULT after 9 periods", low_edge + chip.FAULT_FILTER_CYCLES + 2)
+
+    # FAULT_REQ falls with the synchronized pin while the filtered fault still holds the pads low
+    fall = pin_time(high_phase(now() + 60))
+    low_edge = cycle_of(fall) + 1
+    fault_n.append((fall, 0))
+    ring_at(low_edge)
+    samples = read(ring.STATUS, 3, "STATUS and LIVE before the filter releases",
+                   {0: (ring.FAULT, ring.FAULT), 2: (LIVE_FAULT_REQ, 0)})
+    fault_n.append((pin_time(samples[2] - 5), 1))
+    fault_window(low_edge, samples[2] - 4, origin)
+    load_frames()
+    clear_fault("clear FAULT after the release", low_edge + chip.FAULT_FILTER_CYCLES + 2)
+
+    # The rest of the table
+    while load:
+        load_frames()
+    loaded = write(ring.CONTROL, ring.TABLE_LOADED, "table loaded")
+    mute_spans.append((origin + CARRIER + 1, loaded, origin))
+    notes.append((loaded, "table loaded"))
+
+    # Bursts of pulses of 7 periods or less under audio, with LIVE read in the last
+    burst_start = loaded + 2400
+    notes.append((burst_start, "bursts of short pulses under audio"))
+    trains = [[(6, 1.5)] * 12, [(6.5, 1.25)] * 12, [(7, 1.5)] * 10]
+    rng = random.Random(5)
+    trains.append([(rng.randint(2, 28) / 4, rng.randint(5, 24) / 4) for _ in range(150)])
+    cycle = burst_start
+    spans = []
+    for pairs, phase in zip(trains, (0.3125, 0.6875, 0.4375, 0.5625)):
+        time_ps = pin_at(cycle, phase)
+        start = cycle
+        for low, high in pairs:
+            low_pulse(time_ps, low, acts=False)
+            time_ps += width_ps(low)
+            if edges_inside(time_ps, time_ps + width_ps(high))[1] < 1:
+                raise ValueError(f"fault: a gap of {high} periods in a burst holds no clk edge")
+            time_ps += width_ps(high)
+        cycle = cycle_of(time_ps) + 60
+        spans.append((start, cycle))
+    burst_end = cycle
+    stream.at(ring_cycle_at(run.cycle_time((spans[-1][0] + spans[-1][1]) // 2 - chip.WRITE_EDGES)) - 2 * ring.FIELD_BITS)
+    read(ring.LIVE, 1, "LIVE under a burst", {0: (LIVE_EDGE_LIVE, LIVE_EDGE_LIVE)})
+    ring_at(burst_end)
+    read(ring.STATUS, 1, "STATUS after the bursts", {0: (ring.FAULT, 0)})
+
+    # A fault of 10 periods under audio, which plays again from the trough after the release
+    low_edge, high_edge = low_pulse(pin_at(now() + 200, 0.5), 10, acts=True)
+    notes.append((low_edge, "a fault of 10 periods under audio"))
+    audio_back = fault_window(low_edge, high_edge, origin)
+    ring_at(audio_back + CARRIER)
+    clear_fault("clear FAULT after the fault under audio", low_edge + chip.FAULT_FILTER_CYCLES + 2)
+
+    # Core soft resets with fault_n low through them or changing in the first cycles after them
+    cases = [("high", None, None, 0), ("low, rising in core cycle 0", -3, 0, 0),
+             ("low, rising in core cycle 1", -3, 1, ring.FAULT), ("falling in core cycle 1", 1, 6, ring.FAULT),
+             ("low for two periods", -3, 2 * CARRIER, ring.FAULT)]
+    stream.idle(200)
+    for number, (text, fall, rise, expected) in enumerate(cases):
+        pulse = write(ring.SOFT_RESET, ring.CORE_SOFT_RESET, f"core soft reset {number}")
+        release = pulse + chip.SOFT_RESET_CYCLES + 2
+        notes.append((pulse, f"core soft reset, fault_n {text}"))
+        if mute_spans[-1][1] is None:
+            mute_spans[-1] = (mute_spans[-1][0], pulse, mute_spans[-1][2])
+        end = release + CARRIER + 1
+        if fall is not None:
+            fault_n += [(pin_time(pulse + fall if fall < 0 else release + fall), 0), (pin_time(release + rise), 1)]
+            end = max(end, decision_after(release + rise + FAULT_DELAY, release) + 2)
+        fault_windows.append((pulse, end))
+        mute_spans.append((end, None, release))
+        ring_at(end + 200)
+        read(ring.STATUS, 1, f"STATUS after core soft reset {number}", {0: (ring.FAULT, expected)})
+        if expected:
+            clear_fault(f"clear FAULT after core soft reset {number}", release + chip.STATUS_SETTLE_CYCLES + 2)
+        stream.idle(100)
+
+    # Pad resets with fault_n low through them, rising in core cycle 0 or two periods after the release
+    for number, (rise, expected) in enumerate(((0, 0), (2 * CARRIER, ring.FAULT))):
+        stream.idle(40)
+        reset_time = pin_time(now() + 20)
+        rise_time = reset_time + 800_000
+        edges = [run.cycle_time(k) for k in range(now() + 400)]
+        release = cycle_of(frontend.sync_release(edges, rise_time))
+        notes.append((cycle_of(reset_time), f"pad reset {number} with fault_n low"))
+        mute_spans[-1] = (mute_spans[-1][0], cycle_of(reset_time), mute_spans[-1][2])
+        stimulus.rst_n += [(reset_time, 0), (rise_time, 1)]
+        fault_n += [(pin_time(cycle_of(reset_time) - 3), 0), (pin_time(release + rise), 1)]
+        end = max(release + CARRIER + 1, decision_after(release + rise + FAULT_DELAY, release) + 2)
+        fault_windows.append((cycle_of(reset_time) + 1, end))
+        mute_spans.append((end, None, release))
+        ring_times = [RING_OFFSET_PS + j * RING_PERIOD_PS for j in range(len(stream.bits) + 400)]
+        stream.at(ring_times.index(frontend.sync_release(ring_times, rise_time)) + 1)
+        ring_at(end + 100)
+        read(ring.STATUS, 1, f"STATUS after pad reset {number}", {0: (ring.FAULT, expected)})
+
+    end_cycle = now() + 40 * RING_PERIOD_PS // CLK_PERIOD_PS
+    mute_spans[-1] = (mute_spans[-1][0], end_cycle, mute_spans[-1][2])
+    frame = FRAME_BCLKS * BCLK_PS[192000]
+    run.tdm.frames(200001, 192000, (run.cycle_time(end_cycle) - 200001) // frame + 2, run.source)
+    stimulus.fault_n = sorted(fault_n)
+    run.model(end_cycle)
+
+    # The ring timing assumed above
+    traffic = run.traffic
+    first_bits = {start: number for number, (start, _) in enumerate(traffic.frames)}
+    for first, cycle in writes:
+        taken = [access.cycle for access in traffic.accesses if access.frame == first_bits[first]]
+        if taken != [cycle]:
+            raise ValueError(f"fault: the write at ring cycle {first} takes effect at {taken}, not {cycle}")
+    for first, label, samples, expect in reads:
+        accesses = sorted((access for access in traffic.accesses if access.frame == first_bits[first]),
+                          key=lambda access: access.ring_edge)
+        if [access.cycle - 1 for access in accesses] != samples:
+            raise ValueError(f"fault: {label} reads cycles {[access.cycle - 1 for access in accesses]}, not {samples}")
+        for word, (mask, value) in expect.items():
+            got, _ = run.registers.read_word(accesses[word])
+            if got & mask != value:
+                raise ValueError(f"fault: {label}, word {word} reads {got:04x} in the model, expected {value:04x} under {mask:04x}")
+
+    # Windows from the specification, which the model must meet as well
+    pads = run.result.pads
+    irq = run.registers.irq_n()
+    mutes = cut_windows(mute_spans, fault_windows)
+    irq_windows = [(start, end, 0) for start, end in irq_low]
+    irq_windows += [(start, end, 1) for start, end, _ in cut_windows([(2, end_cycle, 0)], irq_low)]
+    for start, end in fault_windows:
+        wrong = [cycle for cycle in range(start, end) if pads[cycle] != 0]
+        if wrong:
+            raise ValueError(f"fault: the model's pads are not all low in cycle {wrong[0]} of {start} to {end}")
+    for start, end, origin in mutes:
+        wrong = [cycle for cycle in range(start, end) if pads[cycle] != mute_word(cycle, origin)]
+        if wrong:
+            raise ValueError(f"fault: the model's pads leave the mute pattern in cycle {wrong[0]} of {start} to {end}")
+    for start, end, level in irq_windows:
+        wrong = [cycle for cycle in range(start, end) if irq[cycle] != level]
+        if wrong:
+            raise ValueError(f"fault: the model's irq_n is {1 - level} in cycle {wrong[0]} of {start} to {end}")
+    for start, end in spans:
+        if any(run.result.fault[cycle] or not run.result.edge_live[cycle] for cycle in range(start, end + 200)):
+            raise ValueError(f"fault: the burst from cycle {start} stops the audio in the model")
+
+    case = run.case
+    case.check("compare", 2, end_cycle)
+    for start, end in fault_windows:
+        case.check("fault", start, end)
+    for start, end, origin in mutes:
+        case.check("mute", start, end, origin=origin)
+    for start, end, level in irq_windows:
+        case.check("irq", start, end, argument=level)
+    for cycle, text in notes:
+        case.note(cycle, text)
+    run.write()
+    return run
+
+
+RUNS = {"workload": workload, "latency": latency, "resets": resets, "ring": ring_run, "fault": fault_run}
 
 
 def main():
diff -ruN a/model/pwmc_model/chip.py b/model/pwmc_model/chip.py
--- a/model/pwmc_model/chip.py	2026-12-22 00:14:21.724857161 +0000
+++ b/model/pwmc_model/chip.py	2026-12-22 00:14:31.248474509 +0000
@@ -27,6 +27,9 @@
 # Clk cycles after test_mode rises before ring_sdo is compared again
 TEST_SETTLE_CYCLES = 3
 
+# Fault filter: the filtered fault follows the synchronized pin in the eighth cycle that differs from it
+FAULT_FILTER_CYCLES = 8
+
 
 @dataclass
 class Stimulus:
@@ -131,6 +134,7 @@
     pads: list = field(default_factory=list)
     edge_live: list = field(default_factory=list)
     clamp_status: list = field(default_factory=list)
+    fault: list = field(default_factory=list)
     epochs: list = field(default_factory=list)
     periods: list = field(default_factory=list)
     rx_resets: list = field(default_factory=list)
@@ -154,6 +158,20 @@
     return stimulus.level(events, edges[release + cycle - 1])
 
 
+def fault_filter(synchronized, cycles=FAULT_FILTER_CYCLES):
+    """Filtered fault in each core cycle, from the synchronized fault; the state starts as a fault."""
+    state, count, filtered = 1, 0, []
+    for value in synchronized:
+        if value != state:
+            count += 1
+            if count == cycles:
+                state, count = value, 0
+        else:
+            count = 0
+        filtered.append(state)
+    return filtered
+
+
 def pulse_times(stimulus, first, last):
     """Fall and rise of a reset source driven low by a pulse register in bench cycles first to last.
 
@@ -312,6 +330,7 @@
         muted = (not sync_level(stimulus, stimulus.mute_n, clk_edges, release, n)) or value_at(cfg_mute, n)
         mute.append(1 if muted else 0)
         fault.append(0 if sync_level(stimulus, stimulus.fault_n, clk_edges, release, n) else 1)
+    fault = fault_filter(fault)
     if 1 in audio_run:
         epoch.audio_start = audio_run.index(1)
         fir = filter_outputs(epoch, control, epoch.audio_start - CARRIER)
@@ -325,6 +344,7 @@
         result.pads[release + n] = word
         result.edge_live[release + n] = outcome.edge_live[n]
         result.clamp_status[release + n] = outcome.clamp_status[n]
+        result.fault[release + n] = fault[n]
     for record in outcome.periods:
         record = dict(record)
         record["start"] += release
@@ -339,7 +359,7 @@
     rx_resets = rx_reset_intervals(stimulus, control, bclk_times)
     changes = frontend.receive(bclk_times, fsync, sd0, sd1, [(fall, rise) for fall, rise in rx_resets])
     result = Result(pads=[None] * stimulus.end_cycle, edge_live=[0] * stimulus.end_cycle,
-                    clamp_status=[0] * stimulus.end_cycle, rx_resets=rx_resets)
+                    clamp_status=[0] * stimulus.end_cycle, fault=[0] * stimulus.end_cycle, rx_resets=rx_resets)
 
     # Pads are low from the first negedge after a core reset asserts
     for fall, rise in stimulus.low_intervals(stimulus.rst_n, 0):
@@ -612,6 +632,9 @@
 
 SYNC_REFILL_CYCLES = 2
 
+# Status events wait for the fault filter to settle after a core reset
+STATUS_SETTLE_CYCLES = 9
+
 # STATUS and IRQ_ENABLE bits that exist: 3:0 and the clamp bits 15:8
 STATUS_BITS = 0xFF0F
 
@@ -728,18 +751,14 @@
         count = stimulus.end_cycle
         events = np.zeros(count, dtype=np.int64)
 
-        # The fault and clamp inputs count from the third cycle after a core reset
+        # The fault and clamp inputs count from the tenth cycle after a core reset
         core_up = np.ones(count, dtype=bool)
         for first, last in self.core_resets:
-            core_up[max(0, first):max(0, min(count, last + SYNC_REFILL_CYCLES + 1))] = False
+            core_up[max(0, first):max(0, min(count, last + STATUS_SETTLE_CYCLES + 1))] = False
 
-        # FAULT is the fault_n pin at the edge before the cycle, through two flops
-        pins = sorted(stimulus.fault_n)
-        times = [at for at, _ in pins]
-        levels = [1] + [level for _, level in pins]
-        edges = stimulus.clk_offset_ps + (np.arange(count) - 1) * stimulus.clk_period_ps
-        fault_low = np.array(levels)[np.searchsorted(np.array(times, dtype=np.int64), edges, side="left")] == 0
-        events[core_up & fault_low] |= ring.FAULT
+        # FAULT is the filtered fault
+        fault = np.array(self.result.fault, dtype=bool)
+        events[core_up & fault] |= ring.FAULT
 
         clamp = np.array([value or 0 for value in self.result.clamp_status], dtype=np.int64)
         events[core_up] |= clamp[core_up] << 8
