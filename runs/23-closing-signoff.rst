Closing run of 2.0: make signoff from a clean checkout
======================================================

This is the run that closes release 2.0. A clean checkout of commit
ef8c9ad, with no build folder, in a folder beside the project (so that the
lock was compared), ran ``make signoff NUM_CORES=8`` once, starting at
01:32 UTC (run 23b). The layout tool ran with 8 threads, the sign-off
command with ``-j 11``, and the kit's extra rules with ``-j 4`` (four
decks at a time, each on one core), started in the background as soon as
the final GDS existed. Run 23a's extra rules (below) ran beside it until
02:23, so the machine held up to 19 jobs on 15 cores during the sign-off
command. The command built the layout from synthesis to a
sealed and filled GDS, wrote the hand-off views and read each back, wrote
the density report, ran the whole sign-off with ``--record``, the
project's own checks with their self-tests, the survivor proofs, the final
netlist's equivalence and the unit benches, and then waited for the extra
rules. It ended with exit 0 after 94 min 11 s of wall time (282 min of user
time, 7.9 GB at most); the extra rules were the last to end.

.. code-block:: text

   SIGNOFF OPEN pwmc (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record
   signoff: equivalence 0
   signoff: unit 0
   signoff: survivors 0
   signoff: density 0
   signoff: extra 0
   signoff: build/signoff/pwmc: command 0, own checks 0, self-tests 0

.. list-table:: Steps of run 23b (UTC)
   :header-rows: 1

   * - Step
     - Ended
   * - Synthesis, layout, seal ring and fill to the final GDS
     - 01:40 (8 min)
   * - Hand-off views and density report
     - 01:43
   * - Sign-off command, ``-j 11``
     - 02:10 (27.5 min)
   * - Own checks and their self-tests, pad list
     - 02:13
   * - Survivor proofs, equivalence of the final netlist, unit benches
     - 02:16
   * - The kit's extra rules, ``-j 4``
     - 03:06 (86 min; 863 rules, no marker)

The first closing run
---------------------

Run 23a, the same command on a clean checkout of commit e16e97c (00:45
UTC), built the same layout: its final DEF has the same md5 sum as run
23b's, and its GDS and parasitics differ only in their date records. Every
sign-off figure equals run 23b's, and run 22b's, but the bench time. Its
sign-off ended
``SIGNOFF FAIL pwmc (not signed off): 27 passed; failed: record; open: mutants, routing``:

.. code-block:: text

   fail pending/excepted_endpoints: nothing fails under the pending row pwmc:record:excepted_endpoints: remove the row
   fail pending/power_mw: nothing fails under the pending row pwmc:record:power_mw: remove the row
   fail pending/synth_cells: nothing fails under the pending row pwmc:record:synth_cells: remove the row

The three rows had stood for the development runs, which compared 2.0's
figures with 1.0's record. Once ``--record`` writes the new figures nothing
fails under them, and sign-off fails a row that has nothing to excuse.
Its survivor proofs also failed, on reciprocal-hold, which had no proof at
that commit. Commit 312f35c added the proof and commit ef8c9ad took out the
three rows, and run 23b started from that commit. Run 23a's extra rules
ran on to the end on its GDS and found no marker (5,231 s). Run 23a's
``make signoff`` took 98 min and ended with exit 2, on the sign-off command
and the survivor proofs.

Figures
-------

.. list-table:: Release 1.2 (run 19), baseline (run 21b) and release 2.0 (run 23b)
   :header-rows: 1

   * - Figure
     - 1.2
     - Baseline
     - 2.0
   * - Power, typical corner (mW)
     - 71.47
     - 71.72
     - 55.96
   * - Setup, slow corner, ``func`` (ns)
     - +0.563
     - -0.691
     - +0.515
   * - Hold, worst of both modes (ns)
     - +0.077
     - +0.079
     - +0.078
   * - clk latency and skew, slow corner (ns)
     - 2.02, 0.141
     - 2.05, 0.169
     - 2.22, 0.307
   * - Clock pin slew, typical (ps)
     - 58.1
     - 85.8
     - 59.4
   * - Static drop, VSS
     - 0.443%
     - 0.437%
     - 0.363%
   * - Synthesized cells
     - 37,422
     - 37,422
     - 34,760
   * - Utilization after routing
     - 57.7%
     - 58.4%
     - 57.2%
   * - Worst bank hop (ns)
     - +1.01
     - 
     - +0.90
   * - Fault to every pad low, slow corner (ns)
     - 81.9
     - 
     - 82.3

The fault response comes from ``make fault-response`` on the final DEF
and sign-off's slow-corner parasitics (``d`` 2.78 ns, ``t_co`` 8.09 ns at
``pwm_a[6]``). The bench's six runs took 33.6 s in run 23b's bench check
and 53 s in run 23a's, which shared the machine with the survivor proof
work; sign-off noted the second. The mutant draw is the same in both runs
and in the CI runs of e16e97c: 25 of 30 caught, 16 of 20 in the control
draw, survivors 1 (store-reset), 12 (lane-gate), 17 (predictor-compare),
26 (pending-clear) and 28 (reciprocal-hold), each proved by ``make
survivor-proofs`` in run 23b (94 s).

Release run
-----------

``signoff run signoff/pwmc.toml --release -j 6 --out build/signoff/release20``
ran on run 23b's checkout and build (its ``runs/signoff.csv`` as recorded),
beside the waiting extra rules, in 45 min 9 s. At a release nothing may be
open, so the two pending items fail:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 904 s
   FAIL  mutants      1 of 2 items passed, 2700 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL pwmc (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that run 23b wrote,
and all 18 agree.

Not run
-------

A stricter copy of the kit's antenna deck, which counts a driver that only
a higher metal joins, did not run on this GDS. No run measured the chip beyond the workload's power
window at the typical corner.
