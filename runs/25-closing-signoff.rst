Closing run of 3.0: make signoff from a clean checkout
======================================================

This is the run that closes release 3.0. A clean checkout of commit
56a4e90, with no build folder, in a folder beside the project (so that the
lock was compared), ran ``make signoff NUM_CORES=8`` once, starting at
06:38 UTC. The layout tool ran with 8 threads, the two grades' sign-off
commands side by side with ``-j 6`` (160 MHz) and ``-j 5`` (140 MHz), and
the kit's extra rules with ``-j 4`` in the background from the final GDS
on. The command built the layout from synthesis to a sealed and filled GDS,
wrote the hand-off views with both grades' constraints and read each back,
wrote the density report, ran both grades' whole sign-off with
``--record``, the project's own checks with their self-tests on the
160 MHz level and the views' timing against each grade's run, the survivor
proofs on both grades' mutant reports, the final netlist's equivalence, the
unit benches and the gate-enable check with its self-test, and then waited
for the extra rules. It ended with exit 0 after 102 min 26 s of wall time
(576 min of user time, 7.7 GB at most).

A first start of the same command at 06:19, on commit 4119e06, was stopped
at the views' read-back: the Liberty check times a board that holds the
chip as one timing model, where the SDC found no reset synchronizer stage
and stopped. Commit 56a4e90 gives that case the bound on every path from
``rst_n``, and the layout it builds is the same.

.. code-block:: text

   SIGNOFF OPEN pwmc (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pwmc_140 (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record
   signoff: equivalence 0
   signoff: unit 0
   signoff: gates 0
   signoff: survivors 0
   signoff: density 0
   signoff: extra 0
   signoff: build/signoff/pwmc (160 MHz): command 0, own checks 0, self-tests 0
   signoff: build/signoff/pwmc_140 (140 MHz): command 0, views 0

.. list-table:: Steps of run 25 (UTC)
   :header-rows: 1

   * - Step
     - Ended
   * - Synthesis, layout, seal ring and fill to the final GDS
     - 06:48 (10 min)
   * - Hand-off views and density report
     - 06:52
   * - Sign-off command, 160 MHz, ``-j 6``, then the own checks
     - 07:38 (46 min), 07:41
   * - Sign-off command, 140 MHz, ``-j 5``, then the views' timing against it
     - 07:51 (59 min)
   * - Survivor proofs of both grades, equivalence of the final netlist, unit benches, gate-enable check
     - 07:57
   * - The kit's extra rules, ``-j 4``
     - 08:20 (92 min; 863 rules, no marker)

Figures
-------

.. list-table:: Release 2.0 (run 23b) and release 3.0 (run 25)
   :header-rows: 1

   * - Figure
     - 2.0, 140 MHz
     - 3.0, 160 MHz
     - 3.0, 140 MHz
   * - Setup, slow corner (ns)
     - +0.515
     - +0.206
     - +1.098
   * - Hold, worst of both modes (ns)
     - +0.078
     - +0.070
     - +0.070
   * - Power, typical corner (mW)
     - 55.96
     - 63.34
     - 55.52
   * - Static drop, VDD and VSS
     - 0.324%, 0.363%
     - 0.356%, 0.394%
     - 0.312%, 0.345%
   * - Grid current, worst element
     - 15.2%
     - 16.7%
     - not judged apart
   * - clk latency and skew, slow corner (ns)
     - 2.22, 0.307
     - 2.18, 0.279
     - the same tree
   * - Clock pin slew, typical corner (ps)
     - 59.4
     - 54.5
     - the same tree
   * - Worst bank hop (ns)
     - +0.90
     - +0.736
     - +1.63 (0.892 ns more)
   * - Fault to every pad low
     - 82.3 ns, 11.5 periods
     - 73.1 ns, 11.70 periods
     - 82.1 ns, 11.49 periods
   * - Bench time of the grade's runs (s)
     - 33.6
     - 38.9
     - 51.0
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.72%, 98.96%
     - 100%, 100%
   * - Mutants, all and control
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20
   * - Synthesized cells, placed cells
     - 34,760, 48,301
     - 35,127, 49,923
     - the same layout
   * - Floorplan utilization
     - 51.29%
     - 51.42%
     - the same layout

The 140 MHz grade's six runs took 51.0 s where both sign-off commands and
the extra rules shared the machine; sign-off noted it
(``the runs took 51 s in all; over 40 s makes gatesim and mutants slow``)
and failed nothing. They took 33.2 s in a function check on two free cores,
and 32.9 s in the 140 MHz release run. The fault response comes from
``make fault-response`` on run 25's final layout and the 160 MHz run's
slow-corner parasitics, after the run; its self-test reported a wrong period
as a miss.

The layout is run 24c's: the flow's figures at every stage are the same
(6_eco_routed: setup +0.163 ns, hold +0.073 ns), and so are sign-off's
slack, power and drop.

Release runs
------------

``signoff run signoff/pwmc_140.toml --release -j 5`` and ``signoff run
signoff/pwmc.toml --release -j 5`` ran on the same build, the second
started three minutes after the first:

.. code-block:: text

   SIGNOFF FAIL pwmc_140 (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL pwmc (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

They took 52 and 46 minutes. The failed items are the two known misses;
the record (18 of 18 in each), both power goals and the ``period_ns`` goal
passed. The bench took 32.9 s at 140 MHz and 27.6 s at 160 MHz there.

Not run
-------

After the run, the kit's antenna deck with diodes left out of the ratio,
as sign-off's notes describe, ran on this GDS in KLayout (16 min) and found
no marker; it is not part of ``make signoff``. The project's own checks of the layout (scan shift,
four-state netlist, bank paths, current density, routing layers, clock
report) ran once, on the 160 MHz level, whose period is the shorter and
whose currents are the higher.
