Front end
=========

The front end turns the TDM input into what the sample-rate converter needs:
eight samples per frame in the core clock domain, a frame event that marks
when each frame arrived, and for every output instant a read position in the
sample history. ``tdm_rx`` runs on bclk and assembles each frame.
``sample_cdc`` hands the frame to clk under a synchronized toggle.
``rate_tracker`` timestamps the frame events, filters the input period and
computes the positions.

Cycles are counted as in the rest of this specification. Cycle 0 is the
first clk cycle in which ``core_rst_n`` is high, and edge n is the clk
rising edge that starts cycle n. Carrier count and cycle agree modulo 384.

TDM receiver
------------

A frame is 128 bclk periods, four slots of 32 bits on each of the two data
lines, so bclk is 128 times the sample rate (6.144 MHz at 48 kHz,
24.576 MHz at 192 kHz). Every pin is sampled on the bclk rising edge.

.. list-table::
   :header-rows: 1

   * - Line
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
   * - ``tdm_sd[0]``
     - Channel 0
     - Channel 1
     - Channel 2
     - Channel 3
   * - ``tdm_sd[1]``
     - Channel 4
     - Channel 5
     - Channel 6
     - Channel 7

A frame starts at the first rising edge at which ``tdm_fsync`` is sampled
high after it was sampled low. The previous sample of ``tdm_fsync`` resets
to 1, so a line that is high when the receiver leaves reset starts nothing
until it has been seen low. There is no one-bit delay, so ``tdm_sd``
carries bit 31 (the MSB) of slot 0 at the start edge. Counting the start edge as
edge 0, edge k carries bit 31 - (k mod 32) of slot k / 32. Bits 31 to 8 of a
slot are the 24-bit two's complement sample, and bits 7 to 0 are ignored.

Edge 127 carries bit 0 of slot 3 and completes the frame. At that same edge,
with no further delay, ``frame_data`` takes the eight samples (channel c at
bits 24c+23 to 24c) and ``frame_toggle`` changes. A new start before edge 127,
edge 127 itself included, drops the partial frame and begins a new one.
After a complete frame the receiver ignores the lines until the next start,
so frames longer than 128 edges are legal.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``bclk``, ``rst_n``
     - In
     - Bit clock and the receiver reset (``rx_rst_n``)
   * - ``tdm_fsync``, ``tdm_sd[1:0]``
     - In
     - Frame sync and the two data lines
   * - ``frame_data[191:0]``
     - Out
     - The last complete frame, held until the next one completes
   * - ``frame_toggle``
     - Out
     - Changes once per complete frame

A receiver reset clears ``frame_data``, ``frame_toggle`` and the partial
frame, and it asserts asynchronously, so the outputs change at once.

Frame crossing
--------------

``sample_cdc`` follows the scheme in the section on crossings between
domains. ``rx_rst_n`` passes a two-stage synchronizer (reset to the asserted
state) and its inverse is ``rx_in_reset``. ``frame_toggle`` passes a
two-stage synchronizer and two more flops. A transfer is taken when the
delayed toggle differs from the reference and the crossing does not hold.
The crossing holds in cycle x when ``rx_in_reset`` is high in cycle x or in
cycle x - 2. While it holds, the reference loads the toggle one flop ahead
of the compared one, so that when the hold ends the reference already equals
the compared toggle and only a later change is a transfer.

``rx_in_reset`` is high in cycles 0 and 1 after a core reset, so the
crossing holds in cycles 0 to 3 whatever the receiver does. A change of
``rx_rst_n`` that the first edge F after it samples shows on
``rx_in_reset`` from cycle F + 1.

Take t as the time of the bclk edge at which ``frame_toggle`` changes and E
as the first clk edge after t. The delayed toggle changes in cycle E + 3.
Unless the crossing holds in cycle E + 2 or E + 3, ``frame_event`` is high for
exactly cycle E + 4, and ``frame_samples`` takes ``frame_data`` at the same
edge and holds it until the next event. A change met by a hold is never
delivered. ``frame_data`` is read four clk edges after the toggle entered the
synchronizer and stays stable for a whole frame, which is what qualifies the
crossing.

A receiver reset clears ``frame_data`` at once, but a toggle change already
in the synchronizer can still be delivered before the hold begins. A frame
that completes less than about five clk cycles before a receiver reset can
therefore arrive with zero samples. The same reset unlocks the rate tracker,
so that frame is never played.

``frame_samples`` runs on a clock gate enabled by the transfer, so its flops
are clocked only in the cycle that loads them. The enable is the
synchronized qualifier of the crossing, by which ``frame_data`` has settled.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - In
     - Core clock and core reset
   * - ``scan_en``
     - In
     - Test enable of the clock gates
   * - ``rx_rst_n``
     - In
     - Receiver reset, bclk domain
   * - ``frame_data[191:0]``, ``frame_toggle``
     - In
     - Held frame and its toggle from ``tdm_rx``
   * - ``frame_event``
     - Out
     - High for one cycle per delivered frame
   * - ``frame_samples[191:0]``
     - Out
     - The delivered frame, channel c at bits 24c+23 to 24c
   * - ``rx_in_reset``
     - Out
     - Synchronized copy of the receiver reset, high while asserted

Rate tracker
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``scan_en``
     - In
     - Test enable of the clock gates
   * - ``carrier_count[8:0]``
     - In
     - Carrier count, 0 in cycle 0
   * - ``frame_event``, ``rx_in_reset``
     - In
     - From ``sample_cdc``
   * - ``locked``
     - Out
     - The filter is locked to the input
   * - ``history_ready``
     - Out
     - 128 frames have been tracked since the last lock
   * - ``write_index[6:0]``
     - Out
     - History index of the frame on ``frame_samples``
   * - ``pos_valid``, ``pos_index[6:0]``, ``pos_phase[6:0]``, ``pos_frac[8:0]``
     - Out
     - Read position of the current instant
   * - ``period_status[15:0]``
     - Out
     - Whole part of the filtered period in core cycles

Frame index and age
~~~~~~~~~~~~~~~~~~~

``write_index`` counts every frame event modulo 128, whatever the lock
state. It resets to 127 and steps in the cycle after each ``frame_event``,
so the first frame after a core reset is written at index 0 and the index
always belongs to the frame on ``frame_samples``.

The tracker measures time as the age A(c) of cycle c, the number of cycles
since the latest frame event before cycle c, limited to 8191 (and 8191 when
there has been no event since the core reset). In a frame event's own cycle
the age is the measured period M of that frame. The tracker keeps no
free-running timestamp, because every quantity that it needs is a difference
of two event times or of an event time and an instant.

Lock
~~~~

The tracker is unlocked after every core reset. In each cycle c it first
decides whether to unlock. It unlocks when any of these holds:

* ``rx_in_reset`` is high.
* It is locked, there is a frame event and M is out of band. M is in band
  when 512 <= M <= 4095 and L <= M <= H.
* It is locked and A(c) equals the time-out T.

With W the whole part of the filtered period, L = W - floor(W/32),
H = W + floor(W/32) and T = W + floor(W/2), all computed after the latest
event. The time-out is 1.5 filtered periods, and the band catches a rate
change without a gap, such as 48 to 96 kHz, which the time-out alone would
miss. Every unlock also forgets the previous event. An event that unlocks the
tracker by the band is forgotten too. The first event after an unlock is
only a reference, and the next one locks when its M is between 512 and 4095
(otherwise it becomes the new reference). That event seeds the filter with
the period M and its own time as the reference. The range of 512 to 4095
cycles admits sample rates from about 34 to 273 kHz at 140 MHz and from
about 39 to 313 kHz at 160 MHz.

.. list-table::
   :header-rows: 1

   * - Output
     - Changes in
   * - ``write_index``
     - Cycle c + 1 after a frame event in cycle c
   * - ``locked``
     - Rises in cycle c + 1 after the seeding event in cycle c. Falls in
       cycle c + 1 after an unlock decided in cycle c.
   * - ``history_ready``
     - Rises in cycle c + 1 after the 128th event tracked since the lock.
       Falls with ``locked``.
   * - ``period_status``
     - Within 64 cycles after each event that seeds or updates the filter.
       It keeps its value while the tracker is unlocked, and the core reset
       clears it. An unlock within about 30 cycles of an event can cut the
       update short, and the value is then the one from before that event.

Tracking loop
~~~~~~~~~~~~~

The filter holds the period P with 15 fraction bits and the offset o of the
reference time from the latest event with 8 fraction bits, so the reference
is t_ref = c_last + o. These registers and the results below are exact
integers, which the reference model reproduces bit for bit.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Value
   * - ``period``
     - 28 bits, unsigned
     - P times 2^15
   * - ``offset``
     - 22 bits, two's complement
     - o times 2^8
   * - ``reciprocal``
     - 20 bits, unsigned
     - R = floor(2^36 / floor(``period`` / 2^7))
   * - ``limit_low``, ``limit_high``, ``limit_timeout``
     - 13 bits
     - L, H and T

For a tracked event with measured period M, in the integer form that the
hardware computes (e = M - P - o, the error against the predicted time
t_ref + P):

* ``error`` = M * 2^8 - floor(``period`` / 2^7) - ``offset``, kept to 22 bits
* ``period`` = ``period`` + ``error``, which is P + e / 128
* ``offset`` = floor(``error`` / 8) - ``error``, which makes the new
  t_ref = t_ref + P + e / 8

The loop is the usual alpha-beta tracker with alpha = 1/8 and beta = 1/128.
Its error obeys z^2 - (2 - alpha - beta) z + (1 - alpha) = 0, whose roots
0.934 +- 0.058j lie inside the unit circle (magnitude 0.935, damping ratio
0.73), so it is stable and has no steady error for a constant period. The
error shrinks by the factor 0.935 per frame. After a seed, which may be one
cycle off in both period and reference, the position error peaks at three to
four cycles and falls below a quarter of a cycle within 46 frames and below
0.1 cycle within 85 frames at 48, 96 and 192 kHz. ``history_ready`` comes
after 128 frames, so the audio starts settled. A loop with alpha = 1/4 and
beta = 1/32 would settle in about half the time but pass about twice the
timestamp ripple into the positions.

After every seed and update the tracker computes L, H, T and R, the last by
a restoring divider that takes one quotient bit per cycle.

Output instants
~~~~~~~~~~~~~~~

Instant m lies at cycle 192m. Its position is taken in cycle
c_m = 192m - 64 (carrier count 128 or 320), from the state after the events
before c_m. The 64 cycles leave room for the filter update of an event just
before c_m and for the position itself, which comes from a shift-add
multiplier of one bit per cycle. The tracker runs both jobs one after the
other, the position first when both wait, and the result is complete by
cycle 192m - 13.

With A = A(c_m), n = ``write_index`` in cycle c_m and the registers as in
cycle c_m:

* N = A * 2^8 - ``offset``, kept to 22 bits two's complement
* F = floor(N * R / 2^20), which is 2^16 (c_m - t_ref) / P
* pos = ((n - 32) * 2^16 + F) mod 2^23
* ``pos_index`` = pos[22:16], ``pos_phase`` = pos[15:9], ``pos_frac`` =
  pos[8:0]

``pos_index`` is the newest sample of the 64-tap window, which therefore
reads samples ``pos_index`` - 63 to ``pos_index``, about 32 to 95 samples
behind the newest. The position is centred again by every relock because it
only depends on the newest frame and the reference of the filter.

The outputs are loaded at the edge that starts count 16 (208) and hold for
192 cycles, until the next instant's outputs are loaded. ``pos_valid`` is high from count 16 to
191 (208 to 383) when ``locked`` was high in every cycle from c_m to
192m + 15, and low in all other cycles. When it is low for an instant,
``pos_index``, ``pos_phase`` and ``pos_frac`` are zero for that instant.
Instant 0 never has a position.

Clock gates
~~~~~~~~~~~

Most of the tracker's state changes only at a frame event, at an instant or
during a job, so those registers are clocked through gates that open only in
such cycles. Each gate's enable covers every condition under which its
registers load, so they take the same values in the same cycles as on
``clk``. ``age``, the lock state, the job requests, the sequencer and
``pos_valid`` stay on ``clk``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock enabled in the cycle
   * - ``event_age``, ``write_index``
     - ``frame_event``
   * - ``instant_age``, ``instant_base``
     - An instant is requested while locked
   * - ``period``, ``period_carry``, ``offset``, ``error``, the limits,
       ``reciprocal``, ``remainder``
     - A seed, or the filter job
   * - ``product``, ``multiplier``, ``result_valid``, ``result_index``,
       ``result_fraction``
     - An unlock, a position trigger, or the position job
   * - ``pos_index``, ``pos_phase``, ``pos_frac``
     - The window opens

Delay from input to output
--------------------------

The delay from a sample's frame sync to the instant whose position equals
that sample is fixed for a given sample rate, and a restart at another
frame-sync phase moves it by less than one core cycle. In core cycles, with
P the input period, it is

  64 + (32 + 127/128) P + 4 + q

The first term is the position delay above, and 32 P the centring of the
read window. The receiver completes a frame 127 bclk periods after its frame
sync, which adds 127/128 P. The crossing delivers the frame event 4 cycles
after the first clk edge after the toggle changes, so every timestamp is late
by 4 + epsilon cycles, with epsilon in (0, 1] set by the phase of bclk against
clk. The loop has no steady error, so t_ref follows the mean of the
timestamps and q is the mean of epsilon over the frames that the loop
averages. The position formula uses only t_ref, P and the fixed offsets, so
nothing else depends on when the core was started.

Only q moves with the phase. At 140 MHz the nominal rates give periods of
2916 2/3, 1458 1/3 and 729 1/6 cycles, so epsilon repeats every 3, 3 and 6
frames and q spreads over 1/3, 1/3 and 1/6 of a cycle across frame-sync
phases (0.32, 0.32 and 0.16 in the reference model over 29 phases each). At
160 MHz the periods are 3333 1/3, 1666 2/3 and 833 1/3 cycles, so epsilon
repeats every 3 frames at each rate and q spreads over 1/3 of a cycle. If the
period is a whole number of cycles, epsilon is the same in every frame and q
can take any value in (0, 1], which is the worst case. If the ratio drifts
slowly, q wanders with the drift by up to half a cycle each way, and the
mean over a fit of many instants is close to 0.5 cycles. The positions of
single instants also ripple by 0.08 to 0.13 cycles peak to peak around the
mean.

Reference model and testbench
-----------------------------

The reference model (``pwmc_model.frontend``) assumes that no clk edge
falls on a bclk edge or on a change of a reset source, and that the TDM pins
change away from the bclk rising edge. The testbench meets this with clk
edges at even and bclk edges and reset changes at odd picoseconds, and it
drives the pins on the bclk falling edge. ``receive`` runs the receiver over
the bclk edges, ``deliver`` the crossing from a core reset release, and
``frame_events`` chains the two from the serial stimulus. ``track`` runs the
rate tracker over the frame-event cycles. ``track`` returns the
tuple (``pos_valid``, ``pos_index``, ``pos_phase``, ``pos_frac``,
``write_index``, ``locked``, ``history_ready``) of every instant, the last
three taken in cycle 192m + 16, and every change of ``locked``,
``history_ready`` and ``write_index``.

You run the unit testbench with ``python3 tests/unit/frontend/run.py``.
``PWMC_SIM`` names the simulator command. The runner builds every case,
runs it, and compares every frame event (cycle and samples), every state
change, every instant and ``period_status`` with the model. It also checks
that the position outputs hold through their window, that each case met the
corner it was written for, and that the delay spread over restarts stays
within one cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
   * - ``rate_48k``, ``rate_96k``, ``rate_192k``
     - Steady input, then three core restarts at different frame-sync
       phases, each settled before its delay is measured
   * - ``bclk_gap``
     - bclk stops for 1 ms in the middle of a frame, then returns
   * - ``rate_step``
     - 48 kHz changes to 96 kHz at a frame boundary without a gap
   * - ``rx_reset``
     - Receiver resets in mid-frame after odd and even frame counts
   * - ``core_reset``
     - Core resets alone, one while a toggle change is in the synchronizer
   * - ``framing``
     - Early frame syncs, frames of 136 edges, frame syncs held high

With the testbench clocks (7.142 ns clk, bclk periods of 162.76, 81.38 and
40.69 ns) and the default seed, the delay spreads over the four starts of
each rate case were 0.25, 0.11 and 0.05 cycles at 48, 96 and 192 kHz. Over
twelve seeds, which also move the clock phases, the largest was 0.47 cycles.
The testbench clocks are slightly off the nominal ratios and each start is
measured over only 14 to 44 settled frames, so these figures show the slow
wander of q rather than the spread at the nominal ratios.
