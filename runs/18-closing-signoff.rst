Closing run of 1.1: make signoff from a clean checkout
======================================================

This is the run that closes release 1.1. A clean checkout of commit
814b917, with no build folder, ran ``make signoff NUM_CORES=8`` once. It
took 122 min of wall time. The command rebuilt the 1.0 layout from
synthesis to GDS with its views, applied the fault filter ECO on the routed
1.0 database and built its GDS and views, and ran for each configuration
the whole sign-off with the locked limits compared (``-j 12 --record``) and
the project's own checks with their self-tests. It then ran the survivor
proofs on both mutant reports, the team's equivalence tool on the ECO's
netlist against the patched RTL, and the unit benches of the patched copy.

.. code-block:: text

   SIGNOFF OPEN pwmc (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pwmc_eco1 (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt, levels, faults, record
   signoff: build/signoff/pwmc: command 0, own checks 0, self-tests 0
   signoff: build/signoff/pwmc_eco1: command 0, own checks 2, self-tests 0
   signoff: equivalence of the ECO netlist 0
   signoff: survivor proofs 0 (1.0), 0 (ECO)
   signoff: unit benches of the ECO's patched copy 0

The 1.0 layout is rebuilt exactly: the final DEF has the md5 of run 17's
(``ebabb6b6``), and the 1.0 sign-off gave run 17's figures, so
``--record`` left its rows of ``runs/signoff.csv`` as they were. The ECO's
final DEF is the same as that of the last development run of the stage
(md5 ``4491526b``).

The ECO's own checks
--------------------

Every own check on the ECO's layout passed in this run but the last, the
views against sign-off, which stopped:

.. code-block:: text

   GDS: sign-off read final.gds with sha256 None
   gds: FAIL, the GDS is not the one that sign-off checked

The check looked up ``build/flow/final.gds`` in the report's inputs, the 1.0
file name, and its database check did the same with ``build/flow/final.odb``,
which the ECO's report also lists as the frozen start. Both now take the
layout's own path (commits df4e5ee and e00caf2). On the same build,
``make views-signoff`` then passed for the ECO (GDS the same bytes, SPEF
equal, every slack equal to sign-off's to 0.01 ps) and again for 1.0, and
``make views-selftest`` failed every check on its bad input for the ECO,
the SPEF check now on its scaled capacitance, not on the file name. The rest
of this run's checks were not repeated.

.. code-block:: text

   own-checks: all passed
   PASS  3 chains balanced: 2633, 2632, 2632 flops
   66 passed, 0 failed
   pad list: the pad ring follows the pinout
   slacks: PASS
   views-selftest: every check failed on its bad input

Sign-off of the ECO
-------------------

.. code-block:: text

   PASS  lock, design, size, structure, bench, antenna, crossings, placement
   PASS  equiv, grid, parasitics, electrical, corners, coverage, rtl, power
   PASS  slack        42 of 42 items passed
   PASS  frozen       5 of 5 items passed
   OPEN  routing      5 of 6 items passed (top_layer: 36 nets above Metal5, ...)
   PASS  gatesim      10 of 10 items passed
   OPEN  mutants      1 of 2 items passed (25 of 30, 16 of 20 in control logic)
   PASS  ir           drop/VDD 0.38542 %, drop/VSS 0.44325 % (at most 3)
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The two open items are the rows of ``signoff/pending``. ``goals`` holds the
ECO's size: 32 cells added (at most 42), 0 moved, 70 nets rerouted (at most
80 in this run's configuration; the bound was derived again afterwards as
88, ``runs/18-eco-fault-filter.rst``).

.. list-table:: Sign-off figures, 1.0 (run 17) and 1.1 (run 18)
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Setup, slow corner
     - +0.557 ns
     - +0.563 ns
   * - Hold, worst of both modes
     - +0.077 ns
     - +0.077 ns
   * - Scan mode setup, slow corner
     - +16.78 ns
     - +16.78 ns
   * - clk skew, latency
     - 0.141 ns, 2.02 ns
     - 0.141 ns, 2.02 ns
   * - Port skew
     - 0.076 ns
     - 0.076 ns
   * - Clock pin slew, typical
     - 55.3 ps
     - 58.1 ps
   * - Static drop, VDD and VSS
     - 0.385%, 0.443%
     - 0.385%, 0.443%
   * - Power
     - 71.39 mW
     - 71.47 mW
   * - Registers, synthesized cells, placed cells
     - 7,886, 37,294, 51,420
     - 7,897, 37,422, 51,452
   * - Wire length
     - 3.298 m
     - 3.302 m
   * - Worst bank hop (floorplan note)
     - +1.011 ns
     - +1.011 ns
   * - Grid current density, worst element
     - 18.7%
     - 18.7%

Setup and hold are no thinner than 1.0's. The clock pin slew is 2.8 ps
higher: the filter's flops hang on ``clknet_leaf_254`` and
``clknet_leaf_255``, the 1.0 leaves nearest them, which had room under the
limit of 8 loads. The extra load and wire raise the slew at those leaves'
pins, the worst being the filter's state flop at 58.1 ps, against 150 ps
allowed. A leaf buffer of its own for the new flops would avoid it, at the
cost of a new clock cell; it was not tried.

Not run or not judged here: the kit's extra DRC rules, which run apart
(``make eco-extra-rules``, ``runs/18-eco-fault-filter.rst``); the 1.0 ECO
stage's hold repair after sizing clock leaves, which no run has needed.
