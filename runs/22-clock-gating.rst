Registers that hold their value, clock-gated
============================================

The baseline of run 21b drew 71.72 mW, half of it in flops. A flop whose
clock runs every cycle took about 6 uW even when its data never changed,
and 2,951 such flops with outputs that change in fewer than 6% of the
cycles took 16.0 mW together (``21-rollin-baseline.rst``). The cause is in
the RTL: these registers load under an enable through a multiplexer while
their clock runs on. The fix stops their clock by the same enable, with the
clock-gate wrapper that the lanes and the solver already used (test enable
from ``scan_en``, so scan shifts through every gated flop).

Each layout ran ``make synth final NUM_CORES=8`` in a copy of the working
tree with an empty build folder, and ``signoff run signoff/pwmc.toml -j 12``
(signoff 1.6d) on its final layout.

Changes
-------

Run 22a (commit 99d3ac5): 48 gates in the sample-rate converter. The banks'
address, write data and read data; the read data loads in the cycle after a
read, since the memory's output changes only then (the flag that says so
resets high, so the first cycle after a reset loads the output as before).
The crossbar's lane coefficient and readback data, the scheduler's port and
sample-write registers, the converter's position and output registers, and
in each lane the slot, base, partner, extra-coefficient, fraction and
result registers, behind the lane's own gate.

Run 22b (commit ebc61aa): 27 more gates. The frame samples under the
synchronized frame qualifier, the rate tracker's filter and position
arithmetic, the register file's captured request (under the synchronized
request qualifier), response, coefficient buffer, pointer and interrupt
enables, and one gate for each edge generator's next edges and active bits.
The unit benches now compile the gate wrapper with the cell models and tie
``scan_en`` low.

The RTL keeps every register, its name, reset value and pipeline position.
Before each layout the unit benches, the chip bench with all five runs,
coverage (100% of lines and branches), the four-state run and the
equivalence of the synthesized netlist passed. The old netlist was also
proved equal to the new RTL with ``scan_en`` held at 0, except for the
banks' read data, whose argument rests on the memory model; a simulation
compared each bank's gated read data with an ungated copy in every cycle of
the converter's unit bench and found no difference.

The first layout of 22b stopped in the clock tree stage: with more gates,
the tree builder inverted a branch of a lane's gated clock between two of
its inverters, and the parser of the memory clock taps read the missing
rise arrival (``---``) as a number. Such a point is no tap now (commit
263b6f1).

Results
-------

.. list-table:: Sign-off power at the typical corner, mW
   :header-rows: 1

   * - Group
     - Run 21b (baseline)
     - Run 22a
     - Run 22b
   * - ``power_mw``
     - 71.72
     - 62.52
     - 55.96
   * - ``clock_power_mw``
     - 14.46
     - 12.12
     - 10.23
   * - ``sequential_power_mw``
     - 36.72
     - 30.41
     - 25.37
   * - ``combinational_power_mw``
     - 10.01
     - 9.48
     - 9.83
   * - ``macro_power_mw``
     - 9.79
     - 9.78
     - 9.79
   * - ``pad_power_mw``
     - 0.74
     - 0.74
     - 0.74
   * - ``internal_power_mw``
     - 54.12
     - 46.91
     - 41.03
   * - ``switching_power_mw``
     - 17.59
     - 15.60
     - 14.92
   * - ``leakage_power_mw``
     - 0.014
     - 0.013
     - 0.013

Run 22b draws 55.96 mW, 22.0% below the baseline and 21.7% below 1.2's
71.47 mW, so the goal of 60.75 mW (``signoff/pwmc.toml``) is met on this
layout. The saving is where the activity said: flops 11.3 mW, the clock
tree 4.2 mW (gated leaves stop with their flops). The memories and pads
are unchanged. By unit, the rate tracker fell from 1.76 to 0.41 mW, the
coefficient banks from 6.59 to 4.26, the edge generators from 2.14 to
0.18, the frame crossing from 0.92 to 0.06, and the lanes from 21.17 to
19.30 mW.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Run 21b
     - Run 22a
     - Run 22b
   * - Setup, func slow (ns)
     - -0.691
     - +0.864
     - +0.515
   * - Hold, worst of both modes (ns)
     - +0.079
     - +0.045
     - +0.078
   * - clk latency, slow (ns)
     - 2.05
     - 2.18
     - 2.22
   * - Clock skew, slow (ns)
     - 0.169
     - 0.158
     - 0.307
   * - Clock slew, typical (ps)
     - 85.8
     - 54.2
     - 59.4
   * - Clock gates in the netlist
     - 20
     - 68
     - 95
   * - Synthesized cells
     - 37,422
     - 35,553
     - 34,760
   * - Utilization after routing
     - 58.4%
     - 56.6%
     - 57.2%
   * - IR drop
     - 0.437%
     - 0.398%
     - 0.363%

Sign-off of run 22b ended ``SIGNOFF FAIL pwmc (not signed off): 26
passed; failed: record; open: mutants, routing``. Slack, clocks,
crossings, electrical, equivalence, gate-level runs, DRC, LVS and power
pass. The record item compares with the figures recorded for 1.0 (power
71.39 mW, 37,294 cells, 1,286 excepted endpoints), which the closing run
of 2.0 records anew. The gates cost 0.30 mW themselves and fewer cells
than the multiplexers they replace.

What is not yet done
--------------------

* The mutant draw on the gated RTL caught 24 of 30 (bar 26). Three
  survivors are mutations of earlier draws (store-reset, predictor-compare,
  pending-clear); three are new: lane 0's gate enable stuck at 1, bit 0 of
  the rate tracker's reciprocal stuck at 1 in its limits step, and bit 5 of
  the register file's clamp clear inverted.
* The clock skew at the slow corner rose to 0.307 ns, the latest register
  being the mute synchronizer's first stage. The port skews stay far inside
  their bounds (0.081 ns of 0.5 for the PWM registers).
* Hold at the fast corner was +0.045 ns in run 22a and +0.078 ns in 22b;
  the flow's hold margin was not changed.
* The flow's own last setup figure read -0.73 ns on the reset recovery of
  the first coefficient bank, where sign-off, with the test controls held,
  reads +0.515 ns for the worst path: the flow's path runs from the
  ``rst_n`` pad through the scan-mode reset bypass (its delay cells and
  multiplexer), which sign-off's ``func`` mode holds off with ``test_mode``
  at 0.
