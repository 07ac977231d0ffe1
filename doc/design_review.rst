=====================
Design review record
=====================

The plan was reviewed twice by working concrete cases through it step by
step, with the requirements and the plan as the only inputs: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Only faults that a
case could show were kept. The table gives each fault, how the plan was
fixed, the test or run that covers it, and whether that test passed in the
closing run. Rows R1 to R12 are from the first review, S1 to S4 from the
second. Rows G1 to G3 are from a review of the clock gates added for power
in release 2.0, with the requirements, the plan, the unit notes and the RTL
change as inputs, in which the gated units were also simulated beside their
earlier RTL. Rows T1 to T6 are from a review of the plan for release 3.0,
the 160 MHz grade on the same layout. Rows C1 to C4 are from a review of
its constraint and clock change (commit af77031), by a reviewer with no
part in it, with the change, its layouts' flow and sign-off reports and
timing queries on them as inputs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Closing run
   * - R1
     - With five lanes, lane 4 reads bank (t + 4) mod 4, lane 0's bank, in
       every cycle. Every sample of an output comes from one single-port
       history bank, so four banks feed at most four lanes.
     - Serious
     - LANES is 3 or 4, and elaboration stops for any other value with the
       reason. The lane count follows the cell counts of both values, and
       the design has three lanes.
     - Filter unit bench at three and four lanes, every output and cycle against the model; the crossbar's one-request assertion, on in every chip run (``workload``).
     - passed in the closing run (run 17)
   * - R2
     - Over-range input inverts the output: at x = 1.02 a fall clamped to
       the far end leaves the leg low for the half where it must be high,
       and requantized ticks near the half's ends can swap or leave it.
     - Serious
     - A step that leaves the half is clamped to the end it left through.
       Ticks are clamped into their own half, error registers are limited
       after a clamp, and ticks that meet make no pulse.
     - Chip run ``latency``: DC at +-1.0, +-0.995 and beyond the carrier, full-scale sines and squares, each leg against the model; the edge generators' tick assertion; edge path unit bench.
     - passed in the closing run (run 17)
   * - R3
     - The latency first defined per frame sync cannot pass: no edge
       belongs to one frame sync, the requantizer scatters single edges
       and a 10-bit position steps 2.85 cycles at 48 kHz.
     - Serious
     - Latency is the input-to-PWM delay fitted at the pins over many
       edges. The position has 16 bits below the sample index.
     - ``FIGURE latency_spread_cycles`` of the ``workload`` run (0.305) and of the ``latency`` run at 48 and 96 kHz with restarts and a frame sync moved by 2.498 ns (0.445).
     - passed in the closing run (run 17)
   * - R4
     - A reset of one side of a handshake makes a false transfer, and a
       core soft reset written over the ring is replayed after the reset.
     - Serious
     - The receiver ignores the toggle while the sender's reset copy is
       asserted and reloads its reference on leaving either reset. Soft
       resets are fixed pulses held by registers that only the pad reset
       clears.
     - Chip run ``resets``: receiver soft resets at odd and even frames and three bit positions, core soft resets at 12 offsets, with reads in the first frame after each.
     - passed in the closing run (run 17)
   * - R5
     - Nothing stops the core on missing input: unknown SRAM data after
       reset, replayed audio when bclk stops, a 140,000-cycle period when
       it returns.
     - Serious
     - The rate tracker unlocks after each reset and on a missing frame
       sync, and the pads carry the mute pattern until relock, a loaded
       table and a full history.
     - Chip run ``workload`` from unwritten memories (also in the four-state simulator); ``latency`` stops bclk for 1 ms; ``resets`` lets the lock time out.
     - chip runs and the four-state run passed in the closing run (run 17)
   * - R6
     - A coefficient table in word order has zero runs far over 64 bits,
       so a broadcast load looks like a ring break.
     - Serious
     - The line idles high and every 16-bit field has a 0 start bit and a
       1 stop bit, so a 1 follows at most 17 zeros, far from the 64 of a
       break. The plan asked for a 1 at least every 17 bits; the start bit
       adds one, because it is what shows a frame that ended early. A frame
       that fails its check or ends early writes nothing. The pass-through
       register is cleared by the pad reset only.
     - Chip run ``ring``: the real table's zero runs in broadcast bursts read back, cut frames at 9 bit positions, failed checks, breaks with the shortest preamble; control unit bench with three controllers and a full broadcast load.
     - passed in the closing run (run 17)
   * - R7
     - PWM hold at the pads fails if the output delay has one value, and
       a 4 mA pad takes 8.6 ns into 10 pF.
     - Serious
     - Output delay -4.858 ns max and 0 ns min, 16 mA pads, outside pins
       listed as macro pins for the 10 pF load.
     - ``signoff run --only timing``: setup at slow and output hold at fast on ``pwm_*``.
     - passed in the closing run (run 17)
   * - R8
     - The table load fills the workload run, so power would be judged at
       a fifth of the operating current.
     - Serious
     - The bench prints ``steady_start_ns`` and the power window starts
       there. Only audio runs load the whole table.
     - ``FIGURE steady_start_ns`` of the ``workload`` run, the start of sign-off's power window.
     - passed in the closing run (run 17)
   * - R9
     - At full scale a pad's pulse is under a tick and shows no
       transition, so a 0 dBFS workload counts 30 edges.
     - Minor
     - The workload runs at -6 dBFS, and an edge counts when it matches
       the bit-exact model.
     - ``FIGURE edges_per_carrier`` of the ``workload`` run (32).
     - passed in the closing run (run 17)
   * - R10
     - The p = 127 wrap picks the wrong tap in the upper half of the
       prototype.
     - Minor
     - The upper half's phase direction and the three exceptions (next
       lower folded tap, tap 31's own word, tap 63's zero partner) are
       stated.
     - Filter unit bench: an impulse through all 128 phases in both halves, with p = 127 at taps 31, 35 and 63.
     - passed in the closing run (run 17)
   * - R11
     - Mute or fault release at any cycle makes runt pulses.
     - Minor
     - Mute, unmute and fault release act at the carrier trough for all
       legs. Fault assertion acts at once.
     - Chip run ``latency``: ``mute_n`` and ``fault_n`` asserted and released at 16 offsets, the first pulse after release whole; edge path unit bench.
     - passed in the closing run (run 17)
   * - R12
     - The SRAM inputs miss hold against registers beside their pins.
     - Minor
     - The macro clock pins are clocked about 0.5 ns ahead of the bank
       registers, and the rest is repaired with delay cells.
     - ``signoff run --only timing``: hold into every macro input at slow and fast after the tree; hold cells counted in the run records.
     - hold passed in the closing run (run 17); hold cells not counted
   * - S1
     - A leg at its rail makes a one-tick pulse in every period, because
       a rise clamped to the end of the first half (191) and a fall
       clamped to the start of the second (192) never meet.
     - Serious
     - Ticks run from 0 to 192 in the first half and 192 to 384 in the
       second. Equal ticks make no pulse, and 384 followed by 0 makes no
       edge.
     - Chip run ``latency``: with the filter's DC gain raised above one, no leg beyond the carrier switches in 32 periods.
     - passed in the closing run (run 17)
   * - S2
     - Mute ends while the filter window still covers history words never
       written since relock, and the predictor starts from zeros.
     - Serious
     - The mute pattern stays until 128 new samples have arrived since
       lock and every channel's predictor holds four outputs.
     - Chip run ``workload``: the pads keep the mute pattern until 128 frames after lock, from unwritten memories.
     - passed in the closing run (run 17)
   * - S3
     - A rate increase without a gap (48 to 96 kHz) never unlocks the
       rate tracker, and the read position falls behind the input.
     - Serious
     - The tracker also unlocks when a measured period differs from the
       filtered one by more than 1/32.
     - Chip run ``latency``: a jump from 48 to 96 kHz with no gap unlocks and mutes; front end unit bench.
     - passed in the closing run (run 17)
   * - S4
     - A break resets the ring interface, its toggle falls, and the core
       can see the toggle before the reset copy and take a false write.
     - Serious
     - The synchronized toggle passes two more receiver flops than the
       sender's reset copy, so the reset always masks the change it
       causes.
     - Chip run ``ring``: a break right after a three-word burst (odd number of writes) makes no write; front end and control unit benches.
     - passed in the closing run (run 17)
   * - G1
     - With the new gates, the tree builder puts an inverter pair behind a
       gate, and a buffer between the two carries the inverted clock. The
       memory clock taps read its missing rise arrival as a number, and
       the clock tree stage stops.
     - Serious
     - A point with no rise arrival is no tap (commit 263b6f1).
     - Layouts of runs 22b and later reach GDS through the tree stage.
     - passed in the closing run of 2.0 (run 23b)
   * - G2
     - A gate enable stuck at 1 changes power and no output, so such a
       mutant survives, and the gates add about 75 enables to the draw.
       The draw on the gated RTL caught 24 of 30, and the survivor proofs
       had no proof for the three new survivors.
     - Moderate
     - Pending row and survivor proofs brought to the new draw: lane-gate
       and reciprocal-hold are proved (the latter by a lemma on the rate
       tracker's miter, commit 312f35c), and clamp-clear, a real escape,
       is caught by the new chip run ``clamp``. In 3.0, ``make
       gate-enable`` checks in simulation that each of the 95 gates passes
       an edge only under an open enable and blocks edges when it closes
       (commit 763d5f3). It fails on an enable tied to 1 at the cell and on
       a latch open in the wrong phase, but its reference is the enable at
       the wrapper's port, so it cannot see a stuck bit in the expression
       that computes the enable, such as the lane-gate survivor.
     - Sign-off's mutant check; ``make survivor-proofs``; chip run ``clamp``;
       ``make gate-enable`` and its self-test.
     - open: 25 of 30 in both grades' draws of the closing run of 3.0 (run 25), every survivor proved; the gate-enable check and its self-test pass
   * - G3
     - A unit bench that holds its reset low from time zero gives no reset
       edge, so a flop on a gated clock that never rises in reset stays
       unknown in four-state simulation, where the earlier RTL took its
       reset value at the first clock edge.
     - Minor
     - The unit benches assert their reset after time zero. The chip bench
       and the four-state bench already did.
     - Unit benches of the converter and the edge path.
     - passed (unit benches of the closing run, run 23b)
   * - T1
     - The 160 MHz runs take more cycles for the same audio, and a table
       load is about 1.1 million cycles at 6.25 ns. Added to 2.0's six
       runs they would push one list to about 57 s, over the bench's 40 s.
     - Moderate
     - Each grade has its own list: the 140 MHz grade keeps 2.0's six runs
       and the 160 MHz grade has six runs of its own at 6.25 ns.
     - The bench time of each configuration in the closing run.
     - open: 35.8 s at 160 MHz, but 41.2 s at 140 MHz with both grades side by side in the closing run (run 26; run 25: 38.9 s and 51.0 s)
   * - T2
     - One sign-off configuration cannot hold both periods, both workloads
       and a goal on ``period_ns``: included files cannot override each
       other, and power is taken at the SDC's period within 1%.
     - Serious
     - Two configurations on the same build, each with its design file,
       SDC, runs and power goal, both including the locked limits.
     - Both configurations in the closing run.
     - passed: both configurations SIGNOFF OPEN on the same build (run 25)
   * - T3
     - The floorplan check holds synthesized cells and macros to 52% +- 1
       of the fixed core, and 2.0 uses 51.29%, so every fix and synthesis
       at 6.25 ns share about 44,000 um2.
     - Moderate
     - No RTL change was needed. Synthesis at 6.25 ns uses 51.42%.
     - The floorplan check in CI and in the closing run.
     - passed: 51.42% (run 25)
   * - T4
     - The fault filter counts core cycles, so its margin against the
       40 ns coupled pulses falls from about 9 ns at 140 MHz to about
       2.7 ns at 160 MHz.
     - Moderate
     - The specification gives both grades' bounds (2.75 and 8.99 ns of
       margin with a 1 ns window).
     - The specification's speed grades section; chip runs ``fault`` and
       ``fault_160``.
     - passed: runs fault and fault_160 (run 25)
   * - T5
     - The fault response report took a fixed period of 7.142 ns, so at
       6.25 ns it would report the 140 MHz bound.
     - Moderate
     - It reads the clk period from the SDC it is given, and stops on one
       it cannot read exactly.
     - ``make fault-response`` at both periods; its self-test, where a
       wrong period moves the bound and misses.
     - passed: 73.1 ns and 82.1 ns on run 25's layout; the self-test misses at a wrong period
   * - T6
     - Minor points: the far bank's read hop nears zero at 6.25 ns;
       ``irq_n`` keeps its absolute bound; each new run must carry its own
       period, since the bench takes the first one given; the carrier moves
       with the clock.
     - Minor
     - Memory clock lead 0.7 ns; 14.284 ns kept in both grades' SDC; every
       160 MHz run names ``+period_ns=6.25``; the specification gives both
       carriers.
     - Floorplan note and sign-off slack; sdc; the bench's clock check.
     - passed (run 25)
   * - C1
     - Sign-off timed ``rst_n`` up to the data inputs of the scan reset
       bypass muxes, which case analysis cuts in ``func``, and read its
       worst setup there (+0.115 ns, run 24b). The flow, with
       ``test_mode`` free, timed the same path on to the flops at 30 ns,
       so nothing kept that margin.
     - Serious
     - Both bound ``rst_n`` at the core period to the eight synchronizer
       stages' reset pins (commit d02e657).
     - Sign-off slack, sdc and constrained; the flow's worst path equals
       sign-off's in run 24c.
     - passed: sign-off +0.206 ns, the same path as the flow's worst (run 25)
   * - C2
     - The pattern that found the synchronizer stages also matched three
       tie cells, and fell back silently where it found none (in
       synthesis).
     - Moderate
     - The SDC takes the stages' reset pins, stops unless it finds exactly
       eight, and falls back only in the synthesis session, which says
       so.
     - Every layout and sign-off run reads the SDC.
     - passed: every layout and sign-off session of run 25
   * - C3
     - The tree reached 0.46 to 0.70 ns of the 0.7 ns memory clock lead
       (run 24b), and the memory clock buffers stood 116 to 501 um from
       the macros' clock pins, with up to 310 ps of slew there at the slow
       corner.
     - Moderate
     - Not changed. The lead is recorded as reached; the macro clock pins
       are within their Liberty limit, and no path fails.
     - Project's clock report and floorplan note.
     - open
   * - C4
     - One clock leaf drove the mute and fault synchronizers from about
       200 um away (103 ps of clock pin slew in run 24b), which the flow's
       farthest-leaf report, measuring to the centre of a leaf's
       registers, cannot show.
     - Minor
     - Not changed. The layout of run 24c has 54.5 ps at most.
     - Sign-off's clocks check.
     - passed: 54.5 ps at most (run 25)
