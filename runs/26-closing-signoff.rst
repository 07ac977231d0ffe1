Closing run of 3.1: make signoff from a clean checkout
======================================================

Release 3.1 is release 3.0 with the core ring's two nets 5 um apart, so
that the ring meets the kit's recommended rule TM2.bR, and with both
latency runs ending on a table whose first and last taps are not 0.

Run 26a: the 3.0 layout rebuilt
-------------------------------

A clean checkout of commit 8a48df2 (3.0's sources) ran ``make final
NUM_CORES=8``. Its final DEF gave the same flow figures at every stage as
run 25 (6_eco_routed: setup +0.163 ns, hold +0.073 ns). On its GDS:

* ``scripts/tm2_wide_space.py`` (the rule as the kit's rule table states
  it): 2 markers of TM2.bR, at (1163.04, 346.38) and (1163.04, 1985.88),
  the TopMetal2 sides of the core ring on the south and north, whose VDD
  and VSS wires, 10 um wide, stood 3 um apart along about 1,600 um.
* The kit's own deck, its TopMetal2 table with the recommended rules on:
  no marker (222 s). Its rule lets the surrounding shapes shield the two
  wires from each other, so it does not see the pair; sign-off's drc check
  did not report it either (runs 19 to 25).

Releases 1.0 to 3.0 were drawn with the same ring spacing (``flow/pdn.tcl``
was unchanged from the first floorplan until 3.1); only 3.0's GDS was
checked here.

Run 26: closing run
-------------------

A clean checkout of commit 75012f5, with an empty build folder, in a folder
beside the project (so that the lock was compared), ran ``make signoff
NUM_CORES=8`` once, from 11:09 UTC, with the same thread counts as run 25.
It ended with exit 2 after 103 min 35 s: every step passed but the new
``tm2`` step, whose self-test could not write its report (KLayout took the
relative report path from the input GDS's folder, and still ended with
exit 0; the check failed on the missing report, as it must). Commit
dd4b454 makes the paths absolute and changes nothing else; on run 26's
build, with that commit, ``make tm2-wide-space-selftest tm2-wide-space``
passed: the self-test caught both pairs 3 um apart and passed the pair 5 um
apart, and the final GDS has no marker. The run was not repeated in full.

.. code-block:: text

   SIGNOFF OPEN pwmc (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pwmc_140 (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record
   signoff: equivalence 0
   signoff: unit 0
   signoff: gates 0
   signoff: survivors 0
   signoff: density 0
   signoff: tm2 2
   signoff: extra 0
   signoff: build/signoff/pwmc (160 MHz): command 0, own checks 0, self-tests 0
   signoff: build/signoff/pwmc_140 (140 MHz): command 0, views 0

The layout differs from run 25's from the timing-driven global placement
on (the grid is an input of its timing estimates), so every figure below
is new. The flow's own figures: 6_eco_routed setup -0.143 ns at 13
endpoints, then the scripted ECO stage (setup repair, 316 hold buffers,
748 nets rerouted) ends at setup +0.017 ns and hold +0.078 ns. The
layout that ``make final`` built in the project's own build folder from
the same sources, before they were committed (the development build), has
the same final DEF (md5 396ba4ed). On it the TM2.bR check found no marker,
and ``signoff run signoff/pwmc.toml --only slack,electrical,ir`` passed
slack (42 of 42) and electrical (19 of 19); it was stopped in its IR step
when the closing run started, so IR was judged by run 26 alone.

Figures
-------

.. list-table:: Release 3.0 (run 25) and release 3.1 (run 26)
   :header-rows: 1

   * - Figure
     - 3.0, 160 MHz
     - 3.1, 160 MHz
     - 3.1, 140 MHz
   * - Setup, slow corner (ns)
     - +0.206
     - +0.054 (clocked paths +0.062)
     - +0.946 (clocked paths +0.954)
   * - Hold, worst of both modes (ns)
     - +0.070
     - +0.075
     - +0.075
   * - Power, typical corner (mW)
     - 63.34
     - 64.22
     - 56.30
   * - Static drop, VDD and VSS
     - 0.356%, 0.394%
     - 0.361%, 0.403%
     - 0.317%, 0.353%
   * - Grid current, worst element
     - 16.7%
     - 16.9%
     - not judged apart
   * - clk latency and skew, slow corner (ns)
     - 2.18, 0.279
     - 2.15, 0.247
     - the same tree
   * - Clock pin slew, typical corner (ps)
     - 54.5
     - 54.4
     - the same tree
   * - Worst bank hop (ns)
     - +0.736 (C2)
     - +0.600 (C0, macro clock to bank data)
     - +1.49 (0.892 ns more)
   * - Fault to every pad low
     - 73.1 ns, 11.70 periods
     - 73.4 ns, 11.74 periods
     - 82.3 ns, 11.52 periods
   * - Bench time of the grade's runs (s)
     - 38.9
     - 35.8
     - 41.2
   * - Coverage, lines and branches
     - 99.72%, 98.96%
     - 99.72%, 98.96%
     - 100%, 100%
   * - Mutants, all and control
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20
   * - Synthesized cells, placed cells
     - 35,127, 49,923
     - 35,127, 49,982
     - the same layout
   * - Wire length (m)
     - 3.27
     - 3.32
     - the same layout
   * - Metal2, lowest 800 um window
     - 26.42%
     - 26.27%
     - the same GDS
   * - The kit's extra rules
     - 863 rules, no marker
     - 863 rules, no marker (94 min)
     - the same GDS

The fault response comes from ``make fault-response`` on run 26's final
layout and the 160 MHz run's slow-corner parasitics, after the run. The
140 MHz grade's six runs took 41.2 s where both sign-off commands and the
extra rules shared the machine; sign-off noted it (``the runs took 41 s in
all; over 40 s makes gatesim and mutants slow``) and failed nothing.

Release runs
------------

``signoff run signoff/pwmc_140.toml --release -j 5`` and ``signoff run
signoff/pwmc.toml --release -j 5`` ran on the same build at commit 75012f5,
the second started a minute after the first:

.. code-block:: text

   SIGNOFF FAIL pwmc_140 (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL pwmc (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

They took 65 and 58 minutes. The failed items are the two known misses;
the record (18 of 18 in each), both power goals and the ``period_ns`` goal
passed. The bench took 37.1 s at 140 MHz and 34.5 s at 160 MHz there.

Not run
-------

``make signoff`` was not repeated in full at commit dd4b454. The kit's
antenna deck with diodes left out of the ratio, which found no marker on
run 25's GDS, was not run on this GDS. The project's own checks of the
layout (scan shift, four-state netlist, bank paths, current density,
routing layers, clock report) ran once, on the 160 MHz level.
