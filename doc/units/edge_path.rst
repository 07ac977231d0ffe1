Edge path
=========

The edge path turns the filter outputs of each channel into the waveforms of
its two PWM pads. For every half-period of the carrier it fits a cubic through
the last four outputs of a channel (``cubic_pred``), solves where that cubic
crosses the carrier for each of the channel's two legs (``newton_solver``),
rounds every crossing to a clock tick with its own second-order error feedback
(``requant``) and drives the pads from those ticks (``edge_gen``, one per pad).
Everything runs on ``clk`` in a fixed schedule set by ``carrier_count``, so the
delay from a filter output to the pads never changes.

Ports
-----

``edge_path`` is instantiated as ``u_edge_path`` in ``pwmc_core``. Its reset is
the core reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``carrier_count``
     - in
     - 9
     - Carrier count from ``u_carrier``.
   * - ``fir_valid``, ``fir_channel``, ``fir_value``
     - in
     - 1, 3, 26
     - One filter output. ``fir_value`` is two's complement with full scale
       2^23, saturated.
   * - ``audio_run``
     - in
     - 1
     - High when the rate tracker is locked, the history is full and the
       coefficient table is loaded.
   * - ``mute``
     - in
     - 1
     - Synchronized ``mute_n`` pad or the mute register bit.
   * - ``fault``
     - in
     - 1
     - Synchronized and filtered ``fault_n`` pad, high for a fault.
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates.
   * - ``pwm_a[c]``, ``pwm_b[c]``
     - out
     - 8, 8
     - Legs A and B of channel c, registered.
   * - ``edge_live``
     - out
     - 1
     - High while the pads carry audio, registered with the pads. Low while
       a fault holds the pads low.
   * - ``clamp_status[c]``
     - out
     - 8
     - High for the carrier period after one in which a tick of channel c was
       clamped.

Inside, ``u_pred``, ``u_solver`` and ``u_requant`` are shared by all channels,
and ``g_edge[j].u_edge`` drives pad j, where pads 0 to 7 are ``pwm_a[0]`` to
``pwm_a[7]`` and pads 8 to 15 are ``pwm_b[0]`` to ``pwm_b[7]``.

Carrier
-------

``carrier`` counts from 0 to 383 and wraps, one count per clock. The core reset
sets it to 0, and it is 0 in the first cycle after the reset. The carrier is
-2^23 at the trough (count 0) and +2^23 at the peak (count 192), linear in
between. The first half of a period (counts 0 to 191) is the rising half, the
second the falling half.

From filter outputs to half-periods
-----------------------------------

Instant m lies at count 0 for even m and at count 192 for odd m, and its eight
outputs are y_m[c]. The cubic of instant m passes through y_(m-3), y_(m-2),
y_(m-1) and y_m at u = -1, 0, 1 and 2, and its segment from u = 0 to u = 1
covers the time from instant m-2 to instant m-1. That segment is played in the
half-period that starts 1,152 cycles (three carrier periods) after instant
m-2. It is a rising half when m is even and a falling half when m is odd.

Every output therefore modulates the carrier exactly 1,152 cycles after its
instant, and the pad register adds one cycle. The delay from an instant to the
pads is 1,153 cycles, whatever the input.

The history takes the outputs of instant m at count 256 after the instant
(count 256 for an even instant, 64 for an odd one). Every output of instant m
must arrive between counts 64 and 255 after the instant. An earlier output
would overwrite the previous instant's output before the history has taken
it. The filter meets this, because each output takes 64 taps from count 32
on, so it arrives at count 96 at the earliest. The pads do not depend on the
cycle at which an output arrives within this window.

Predictor
---------

The predictor keeps each channel's samples in 18 bits, with full scale 2^16:

    y = floor(fir_value / 128), saturated to -131072 ... 131071

so inputs beyond twice full scale are clipped. It holds the last four samples
of every channel. Channels 6 and 7 keep a fifth, older sample, because their
last iterations run after the next instant has been taken (see the solver
schedule). While ``audio_run`` is low, the newest-sample registers are held at
zero and the history shifts every cycle, so it is all zero after six cycles.

The solver works with six times the cubic, so that nothing is divided by 3.
With y0 to y3 the samples at u = -1 to 2, the predictor forms

.. list-table::
   :header-rows: 1

   * - Value
     - Formula
     - Bits
   * - a, b, r
     - y0 + y2 - 2 y1, y1 + y3 - 2 y2, y2 - y1
     - 20, 20, 19
   * - A3
     - b - a = -y0 + 3 y1 - 3 y2 + y3
     - 21
   * - A2
     - 3 a
     - 22
   * - A1
     - 6 r - 2 a - b = -2 y0 - 3 y1 + 6 y2 - y3
     - 22
   * - Y6
     - 6 y1
     - 21

and S(u) = Y6 + A1 u + A2 u^2 + A3 u^3 is six times the cubic, with S(0) = 6 y1
and S(1) = 6 y2. Bit counts are two's complement.

Solver
------

Each channel has four edges per carrier period. In the rising half each leg
falls once, and in the falling half it rises once. Leg A compares the channel's
signal s(u) with the carrier and leg B compares -s(u). Because the falling
carrier is the rising one mirrored, every edge is the solution of one
equation,

    g S(u) = 6 * 2^16 * (2u - 1)

with g = +1 for leg A in a rising half and leg B in a falling half, and g = -1
for the other two. u runs from 0 at the start of the half to 1 at its end in
both halves.

The solver keeps u as U = 2^16 u, an integer from 0 to 65536. It starts at
U = 32768 and makes exactly three Newton iterations. floor() rounds towards
minus infinity, and every product is exact before it.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
     - Bits
   * - P
     - floor(A3 U / 2^16)
     - 21
   * - Q
     - P + A2
     - 22
   * - R
     - floor(Q U / 2^16)
     - 21
   * - D
     - floor(P U / 2^16)
     - 21
   * - T
     - R + A1
     - 22
   * - S
     - floor(T U / 2^16) + Y6, the value of S(u)
     - 21
   * - F
     - 786432 - g (2R + A1 + D), the slope of g S(u) against the carrier
     - 23
   * - f
     - g S + 393216 - 12 U, how far g S(u) lies above the carrier
     - 22
   * - d
     - max(floor(F / 128), 3072)
     - 15
   * - q
     - min(floor(512 abs(f) / d), 65536)
     - 17
   * - U
     - U + q if f >= 0, U - q if f < 0, then limited to 0 ... 65536
     - 17

2R + A1 + D is the derivative S'(u), and 786432 = 12 * 2^16 is the carrier's
slope per unit of u, so q is the Newton step f / F in units of 2^-16. The
divisor keeps 15 bits, at least 3,072, which is half the carrier's slope. It is
raised only where the signal rises at half the carrier's rate or faster,
beyond a full-scale sine of 116 kHz, and there it keeps the step defined and
in the right direction. A step of 65536 or more always leaves the half-period.
A step that leaves the half-period stops at the end that it left through, so a
leg whose signal lies beyond the carrier for the whole half stays at its rail.

Each width holds the largest value that samples within -2^17 ... 2^17 can give.
For example, T is at most 13.5 * 2^17 in magnitude (at u = 1/2), and the floors
add at most three units. The divider works on 14 bits of abs(f) / 128 and 7 bits
below them, one quotient bit per step.

Three iterations are enough. Against the exact crossing of the same cubic, with
full-scale sines up to 90 kHz at random phases, three iterations stay within
1.2 units of U, which is the rounding of the arithmetic. Two iterations also
stay within it up to 45 kHz, but leave up to nine units at 90 kHz.

Solver schedule
---------------

The solver takes one edge every 12 cycles into one pipeline, 16 edges per
half-period. Edge E = 16h + 2c + l (h = 0 for the rising half, c the channel,
l = 0 for leg A) starts its first iteration at count 260 + 12E (mod 384), four
cycles after the history has taken the instant, and iteration i (0 to 2) starts
28i cycles later. An iteration takes 28 cycles, so an edge is in flight for 84
cycles and seven edges are in flight at once.

Every iteration starts at a count that is a multiple of 4. Number these beats
b = (count - 260) / 4 mod 96. Iteration i of edge E starts in beat
b = 3E + 7i mod 96. Because 7 is 1 modulo 3, i equals b modulo 3 and then
E = (b - 7i) / 3 mod 32, so every beat belongs to exactly one iteration of one
edge. Two iterations therefore never start in the same beat, and each beat
carries one.

Within an iteration every operation has a fixed offset from its start, and
each shared resource is used at offsets that differ modulo 4.

.. list-table::
   :header-rows: 1

   * - Offset
     - Operation
   * - -2, -1
     - Read the channel's samples, form a, b, r, then the coefficients
   * - 0, 3, 5, 6
     - Multiplier takes A3 U, Q U, P U and T U (two stages)
   * - 2, 5, 7, 8
     - P and Q, then R to T and 2R + A1, then F, then S to f and d
   * - 9
     - abs(f)
   * - 10 to 26
     - Overflow test and 16 quotient bits, in five divider stages of four
       steps each, handed on every four cycles
   * - 27
     - New U, which starts the edge's next iteration or leaves it

Because each resource is used at offsets that differ modulo 4 and one
iteration starts in every beat, no two iterations meet at a resource in the
same cycle. A pipeline register is written once per beat, and it is read
before the next iteration writes it. The multiplier and the divider stages
work in every cycle.

The last iteration of edge E ends at count 343 + 12E (mod 384). Iteration i of
edge E reads its samples after the history has taken the next instant when
12(E mod 16) + 28i is 192 or more. That holds only for the last iteration of
channel 6 and the last two of channel 7, which therefore read the older window
of samples. The solver's clocks are stopped while ``audio_run`` is low.

Requantizer
-----------

The requantizer rounds the edge time to a tick. Each of the 32 edge streams
(channel, leg, half) has its own error registers e1 and e2, in units of
2^-10 tick.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Edge time
     - t = 3U in the rising half, 3U + 196608 in the falling half (192u or
       192 + 192u ticks, exact)
   * - Shaped time
     - w = t - 2 e1 + e2
   * - Rounded
     - q = floor((w + 512) / 1024)
   * - Tick
     - q limited to 0 ... 192 in the rising half, 192 ... 384 in the falling
       half
   * - Error
     - e = 1024 tick - w, limited to -512 ... 512
   * - Update
     - e2 takes e1, e1 takes e

The limit on e only acts after a clamp, and the tick is then said to be
clamped. A tick of 192 in the rising half, or 384 in the falling half, puts the
edge on the half's end.

The requantizer takes the edge time of stream E at count 344 + 12E (mod 384)
and writes its error back at count 346 + 12E. The tick is written to the edge
generator 48 cycles later, at count 10 + 12E, after the generator has taken the
previous tick of that stream. The error registers
are a store of 32 entries that rotates once every 12 cycles, at counts 10
modulo 12. A stream whose cubic is not clean (see below) writes back zero
error, so every error register is zero within one carrier period after the
path stops running, and the first clean edge of each stream starts from zero.

Pads
----

Each edge generator holds the next rise tick a and fall tick b, written by the
requantizer, and the tick of the current half. It takes a at the end of count
383 and b at the end of count 191. In a carrier period with ticks a (0 to 192)
and b (192 to 384), the level for count c is

    high exactly when c < a or c >= b

and the pad register shows the level for count c in the cycle after the one in
which ``carrier_count`` is c. Some cases follow from this rule:

* a = b = 192 makes no pulse. The pad is high for the whole period.
* a = 0 and b = 384 keep the pad low for the whole period.
* A tick of 384 followed by a tick of 0 in the next period makes no edge.

An assertion in ``edge_gen`` checks that a <= b in every period that carries
audio, so a leg's ticks never cross. The requantizer's clamps guarantee it.

The three tick registers of a generator share one clock gate, which opens only
in the cycles that write a or b or load the current tick, four in each carrier
period. The pad register stays on ``clk``.

Over-range input
----------------

Over-range input is normal (intersample peaks, cubic overshoot). For a DC input
x the legs behave as follows.

.. list-table::
   :header-rows: 1

   * - x
     - Leg A (a, b)
     - Leg B (a, b)
   * - +1.0 or more
     - (192, 192), high all period
     - (0, 384), low all period
   * - -1.0 or less
     - (0, 384)
     - (192, 192)
   * - +0.995
     - a 190 to 192, b 192 to 194
     - a 0 to 2, b 382 to 384
   * - 0
     - (96, 288)
     - (96, 288)

Near x = 1 and x = -1 the error feedback pushes single ticks past the half's end. They
are clamped, the pad stays at its rail for that half, and ``clamp_status`` of
the channel is set for the next period. The two ticks of a leg never swap, and
no tick leaves its own half.

Ready, mute and fault
---------------------

The pads carry audio only from a trough, and only when both halves of that
period come from clean cubics. An instant counts as taken while running when
``audio_run`` is high in every cycle from the instant to count 255 after it. A
cubic is clean when its four instants were all taken while running and
``audio_run`` has been high ever since. The requantizer records whether the
cubic of the rising half was clean at its last edge (count 142 of the period
before) and likewise for the falling half (count 334). After ``audio_run``
rises, the first audio therefore starts at the first trough at least 1,344
cycles later, and the first cubic then uses no zero history.

The mode of a period is decided in the cycle with count 383 before it.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the pads
   * - ``audio_run`` high, ``mute`` low, both halves clean at count 383
     - Audio from count 0 of the next period
   * - ``mute`` high at count 383
     - Mute pattern from count 0 of the next period
   * - ``mute`` low again at count 383
     - Audio from count 0 of the next period, if both halves are clean
   * - ``audio_run`` low at count 383
     - Mute pattern from count 0 of the next period
   * - ``fault`` high in any cycle
     - Every pad low from the next cycle
   * - ``fault`` low at count 383
     - Pads follow the period's mode from count 0 of the next period

The mute pattern is a = 96, b = 288 on both legs, as for x = 0. Both legs are in
phase, so the bridge's differential output is zero and the bootstrap stays
charged. Because every change takes effect at a trough for all legs at once,
the first pulse after a release is whole on every leg. It starts at count 0
and ends at the leg's own tick a, or continues the high time of the mute
pattern. ``edge_live`` is high exactly while the pads carry audio, so it is
low while a fault holds the pads low.

If ``audio_run`` falls during a period, that period still plays, because all
its ticks were computed before. The history, the clean flags and every error
register go to zero, and the pads carry the mute pattern from the next trough
until the path is ready again.

Core reset
----------

The core reset clears every register of the path: the history, the solver, the
error store, the ticks and the clean and ready flags. It also holds the pads
low, and they stay low until the end of the first count 383 after the reset at
which ``fault`` is low. The pads then carry the mute pattern, because the rate
tracker leaves reset unlocked and ``audio_run`` is low. In ``pwmc_core`` the
fault filter also reads high for its first nine cycles, so the pads are low
for the whole first carrier period after a core reset.

Verification
------------

The unit testbench in ``tests/unit/edge_path`` drives the edge path with filter
outputs at scattered cycles from 96 to 255 after their instants, and for some
instants at 64 to 71 or 248 to 255, the ends of the window. It compares every output in every cycle with the
reference model ``pwmc_model.edge_path``. Run it with
``python3 tests/unit/edge_path/run.py`` and the simulator command in
``PWMC_SIM``, which defaults to the project's simulator (see ``tools/``).

.. list-table::
   :header-rows: 1

   * - Test
     - Input and extra checks
   * - ``sine_minus_6dBFS``
     - -6 dBFS sines, 1 to 19.5 kHz. Two edges on every pad in every period.
   * - ``dc_rails``
     - DC at +1.0, -1.0, +0.995, -0.995, +0.999, -0.999, 0.5 and 0.
   * - ``full_scale_sine_square``
     - 0 dBFS sines, a 1.02 sine and full-scale square waves.
   * - ``full_range_noise``
     - Random outputs over the whole 26-bit range.
   * - ``mute_offsets``
     - Mute asserted and released at 16 offsets across a period. Changes
       only at troughs, whole pulses after each release.
   * - ``fault_offsets``
     - Fault asserted and released at 16 offsets, with the same checks.
   * - ``audio_run_drop``
     - ``audio_run`` low for 3, 40 and 1,500 cycles, and a mute during audio.
   * - ``core_reset_mid_traffic``
     - Core resets in mid-traffic, with an output in the first cycle after one.
   * - ``crossing_assertion``
     - An edge generator loaded with crossed ticks. The assertion must fire.

All nine pass in the four-state simulator and in Verilator. Trial synthesis of
the edge path alone gives 9,942 cells, 2,809 of them registers, and meets
7.142 ns at the slow corner. That figure is an estimate before layout.
