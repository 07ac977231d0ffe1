Closing run of 1.2: make signoff from a clean checkout
======================================================

This is the run that closes release 1.2. A clean checkout of commit
38fd716, with no build folder, in a folder beside the project (so that the
lock was compared), ran ``make signoff NUM_CORES=8`` once, starting at
06:10 UTC. The layout tool ran with 8 threads; the sign-off command of
each level with ``-j 7``; the kit's extra rules of each layout with ``-j 4``
(four decks at a time, each deck on one core), started in the background
as soon as each final GDS existed (1.0 at 06:32, the ECO at 06:55); the
reference fills of the XOR on one core each and the XOR with two threads.
The command rebuilt the 1.0 layout from synthesis to GDS with its views,
applied the fault filter ECO on the routed 1.0 database and built its GDS
and views, checked both databases against ``flow/layout.md5``, wrote the
density reports, built release 1.1's fill of both layouts for the XOR, and
ran for each configuration the whole sign-off with ``--record``, the
project's own checks with their self-tests, the survivor proofs, the ECO
netlist's equivalence and the patched unit benches; it then waited for the
XOR and the extra rules. It ended with exit 0 after 233 min 42 s of wall
time (678 min of user time); the ECO's extra rules were the last to end.

.. code-block:: text

   SIGNOFF OPEN pwmc (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pwmc_eco1 (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt, levels, faults, record
   signoff: build/signoff/pwmc: command 0, own checks 0, self-tests 0
   signoff: build/signoff/pwmc_eco1: command 0, own checks 0, self-tests 0
   signoff: equivalence of the ECO netlist 0
   signoff: survivor proofs 0 (1.0), 0 (ECO)
   signoff: unit benches of the ECO's patched copy 0
   signoff: 1.0 and ECO databases as in release 1.1 0
   signoff: density reports 0, fill XOR against release 1.1 0
   signoff: extra rules 0 (1.0), 0 (ECO)

The layouts are those of 1.1
----------------------------

.. code-block:: text

   build/flow/final.def: OK
   build/flow/final.odb: OK
   build/eco/flow/final.def: OK
   build/eco/flow/final.odb: OK
   layout-unchanged-selftest: one changed sum failed, as it must

The 1.0 final DEF has md5 ``ebabb6b6`` (runs 17 and 18) and the ECO's
``4491526b`` (run 18). Both sign-offs gave run 18's figures to the last
digit, so ``--record`` left ``runs/signoff.csv`` unchanged: setup +0.563 ns
and hold +0.077 ns for the ECO, clock pin slew 58.1 ps, skew 0.141 ns,
port skew 0.076 ns, drop 0.443% on VSS, 71.47 mW; the main DRC (3 of 3),
the density rules and LVS (24 of 24) pass on both layouts with the new
fill; ``frozen`` passes 5 of 5 and the ECO's goals with 32 cells added,
0 moved, 0 resized. The pad list that the run wrote beside the reports
equals ``doc/pads.rst`` but for the line that names its source, and the
picture is drawn from the final DEF, which is unchanged: neither was
regenerated.

The open items are the two ``tool:`` rows of each level, tried again in
this run with signoff 1.6d: mutants 25 of 30 with the same five survivors
(each proved by the survivor proofs in this run), and the 36 port nets on
TopMetal2 at the bond pads. Neither row's fault is mended in this version.

Fill
----

The XOR of each final GDS against the GDS that release 1.1's fill script
(commit 412505a) builds from the same cells:

.. code-block:: text

   XOR of build/fill_reference/build_flow/final.gds and build/flow/final.gds
   fill   5/22: 24372 XOR polygons, 475572.40 um2, 0 text differences, first at (41.2,364;357.8,766.4)
   57 layers compared, 1 fill layers differ, 0 other layers differ
   XOR: PASS, the files differ only on the fill datatypes
   XOR of build/fill_reference/build_eco_flow/final.gds and build/eco/flow/final.gds
   fill   5/22: 24372 XOR polygons, 475572.40 um2, 0 text differences, first at (41.2,364;357.8,766.4)
   57 layers compared, 1 fill layers differ, 0 other layers differ
   XOR: PASS, the files differ only on the fill datatypes

The XOR's self-test passed its four cases (a fill-only change passes; a
Metal1 shape, a changed pin label and no fill change at all fail). The
density reports gave the figures of ``19-fill-extra-rules.rst``: GatPoly
18.50% (1.0) and 18.49% (ECO) of the die, lowest window 15.98%; every other
layer as in 1.1, Metal2's lowest window 26.08% (1.0) and 26.02% (ECO)
against 25%.

The kit's extra rules
---------------------

.. code-block:: text

   signoff run signoff/pwmc_extra.toml --only drc -j 4
   PASS  drc          3 of 3 items passed, 10261 s
           note: not counted: 1074 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   SIGNOFF PARTIAL pwmc_extra (not signed off): 1 passed; not run: ...
   signoff run signoff/pwmc_eco1_extra.toml --only drc -j 4
   PASS  drc          3 of 3 items passed, 11263 s
   SIGNOFF PARTIAL pwmc_eco1_extra (not signed off): 1 passed; not run: ...

On both layouts every rule of the main, density and extra decks passes:
the largest deck ran 9,836 s (1.0) and 10,698 s (ECO) and ended with no
marker, GFil.j and every other fill rule at 0, where run 18c's ECO GDS had
13,375 GFil.j markers. This is the first run of the extra rules on a 1.0
GDS, and the first whole-deck run with no marker; the GFil.j row had been
taken out of ``signoff/pending`` in the commit of this run (38fd716), on
the evidence of the deck on clipped windows (``19-fill-extra-rules.rst``),
so that a marker would fail the run and a clean deck would not meet a stale
row. The Pad.fR markers where the kit's bond pad meets its I/O cell are
sign-off's known ones, noted and not counted, as in the main rules.

Release run
-----------

``signoff run signoff/pwmc_eco1.toml --release -j 4 --out build/signoff/release12``
ran on this run's checkout and build (its ``runs/signoff.csv`` as
recorded, which the closing run left unchanged), beside the waiting extra
rules, in 79 min 58 s:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
   FAIL  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   PASS  frozen       5 of 5 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL pwmc_eco1 (not signed off): 29 passed; failed: mutants, routing; not applicable: rebuilt, levels, faults

At a release the two pending items fail, as in 1.1; every other check
passes. A release of over 10,000 cells leaves out the extra rules, which
the closing run's own extra runs above cover.

