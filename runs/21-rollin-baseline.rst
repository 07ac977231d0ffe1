Fault filter rolled in, vectors made portable, power baseline
=============================================================

The first runs towards release 2.0. The fault filter of release 1.1 is now
part of the sources (commit 585957e), so the layout flow builds it with the
rest of the chip. These runs lay that RTL out with the flow of release 1.2
and take sign-off's power breakdown as the figure that 2.0 must bring down.
Every layout here ran ``make synth final NUM_CORES=8`` (the layout tool on
8 threads) in a clean clone with an empty build folder, and then
``signoff run signoff/pwmc.toml -j 12`` (signoff 1.6d) on its final layout.

Vectors under any interpreter
-----------------------------

``make ci`` under ``env -i`` had failed on the expected vectors, whose
fitted latency delays followed numpy's build (``20-rebuild-review.rst``).
The fit now computes in plain floating point with its own sine and cosine,
correctly rounded sums and a fixed-order Gaussian elimination (commit
478a7d5). The regenerated vectors are byte-identical under the machine's
Python (numpy 2.4.6), the tools' Python and the distribution's python3 with
numpy 2.2.4 under ``env -i``. The old fit gave different bytes under the
last of these, so the comparison can fail. Four fitted delays moved by 1 to
12 ulp (at most 1.2e-10 cycles), and every other word is unchanged. The
bench and its spoiling checks pass on the new vectors. ``.ci/run`` on a
clean clone of 478a7d5 beside the project, under ``env -i`` with a standard
``PATH`` and an empty ``HOME``, passed in 7 min 49 s, lock compared.

Run 21a, the flow of 1.2 unchanged
----------------------------------

Commit 585957e. The layout reached GDS in 8 min 25 s. Sign-off ended
``SIGNOFF FAIL pwmc (not signed off): 25 passed; failed: goals, record``.
The die had grown to 5,437,180 um2 against the specification's 5,425,100
(``die_area_um2``): the outline script sized the core from the synthesized
area, and the filter's cells made it larger than the 1.0 outline. The
record item failed on 1,320 excepted endpoints against the 1,286 recorded
for 1.0, since the filter adds registers behind the reset exceptions; the
record is written again by the closing run of 2.0.

The core is now fixed at 3,346 sites by 425 rows, the 1,606.08 x 1,606.50
um of RTL freeze (commit d729fd5), and the floorplan check still holds the
utilization within a point of 52% (52.1% here).

Run 21b, the baseline
---------------------

Commit d729fd5, the 1.2 flow with the fixed outline. The layout reached GDS
in 8 min 30 s, with the flow's own last setup slack at -0.750 ns. Sign-off
ended ``SIGNOFF FAIL pwmc (not signed off): 25 passed; failed: slack,
record``. Setup at the slow corner in ``func`` misses by 0.691 ns on three
endpoints, all from the scheduler's ``port_ready`` to its ``port_data``
enables::

    fail setup/func/slow_1p08V_125C: -0.69081 ns (at least 0),
      u_core/u_asrc/u_sched/port_ready$_DFF_PP0_/Q to
      u_core/u_asrc/u_sched/port_data[7]$_DFFE_PP0P_/D

The register drives 204 fF with a 1.29 ns slew, and a ``nand2_1`` after it
drives 115 fF. The flow's repairs ended at that figure. Run 21a, whose
larger core placed the scheduler elsewhere, passed setup by +0.630 ns.
The miss was not mended here, because the power work changes that logic
(run 22), and it stands as a figure of this run only.

Power is measured at the typical corner over the workload's steady window,
the same stimulus as 1.2, with ``clk`` at 7.142 ns.

.. list-table:: Sign-off power, mW
   :header-rows: 1

   * - Group
     - 1.2 (run 19)
     - Run 21a
     - Run 21b (baseline)
   * - ``power_mw``
     - 71.47
     - 71.64
     - 71.72
   * - ``clock_power_mw``
     - n/a
     - 14.63
     - 14.46
   * - ``sequential_power_mw``
     - n/a
     - 36.65
     - 36.72
   * - ``combinational_power_mw``
     - n/a
     - 9.84
     - 10.01
   * - ``macro_power_mw``
     - n/a
     - 9.79
     - 9.79
   * - ``pad_power_mw``
     - n/a
     - 0.73
     - 0.74
   * - ``internal_power_mw``
     - n/a
     - 54.21
     - 54.12
   * - ``switching_power_mw``
     - n/a
     - 17.42
     - 17.59
   * - ``leakage_power_mw``
     - n/a
     - 0.013
     - 0.014

Run 19's records keep only the total. The baseline lies 0.35% above 1.2,
within the 1% that needs no further cause: the same RTL, a new placement
of the filter's cells instead of the ECO's, 3,435 mm of wire against 3,361
in run 21a.

Largest consumers by unit of run 21b (``scripts/power_by_unit.py`` on
sign-off's per-instance table; copies of a unit summed):

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
     - Flops
   * - Filter lanes (3)
     - 21.17
     - 2,136
   * - Chip top: clock tree, repair buffers, pads
     - 17.91
     - 0
   * - History banks (4, with their memories)
     - 8.32
     - 236
   * - Coefficient banks (4, with their memories)
     - 6.59
     - 556
   * - Newton solver
     - 4.60
     - 629
   * - Bank crossbar
     - 3.00
     - 392
   * - Edge generators (16)
     - 2.14
     - 448
   * - Rate tracker
     - 1.76
     - 317

Flops take half of the power: 36.7 mW for 7,897 flops. A flop whose clock
runs every cycle takes about 6 uW even when its data never changes, and a
gated one 0.5 to 1.2 uW. Sign-off's activity shows 2,951 flops on the free
clock (or the lane clock) whose outputs change in fewer than 6% of the
cycles, together 16.0 mW: the coefficient banks' write and read data
(512 bits, 3.08 mW), the lanes' base and partner words (384, 2.09 mW), the
frame samples (192, 0.89 mW), the edge generators' next edges and active
bits (432, 2.04 mW), the crossbar's return and readback data, the
scheduler's and register file's held words and the rate tracker's
arithmetic registers. The clock tree's 14.5 mW is 1,111 leaf buffers of up to
eight clock pins each, with 8 to 10 buffers from the clock pad to a
``clk`` register. The history memories are
enabled in two cycles of three and the coefficient memories in one of
three, which the filter needs. Hold buffers take 0.06 mW.

Other figures of run 21b against 1.2: hold +0.079 ns (1.2: +0.077), clock
latency 2.05 ns (2.02), skew 0.169 ns (0.141), clock slew 85.8 ps (58.1),
port skew 0.101 ns (0.076), IR drop 0.437% (0.443%), utilization after
routing 58.4%.
