==========================
Release notes, version 1.0
==========================

Version 1.0 is the first hand-off of Chegutu-PWMC: the full chip with its
72-pad ring, routed, sealed and filled, with the views that chip
integration needs. It is not signed off. Sign-off ends SIGNOFF OPEN with
two items on its pending list, and the release bars, under which nothing
may be open, are not met.

Contents
========

.. list-table::
   :header-rows: 1

   * - Item
     - Source
   * - RTL, three filter lanes, frozen
     - commit 942f691
   * - Layout, closing run
     - run 17, ``make signoff`` from a clean checkout of commit 143a72b
   * - Hand-off views
     - ``make views``: GDS with seal ring and fill, LEF abstract, Liberty at
       three corners, netlists with and without fill, SPEF for each corner,
       constraints of both modes, scan chain list
   * - Documents
     - specification with floorplan and clocking, interface description,
       integration notes, pad list, floorplan note, design review record

Verdict
=======

The closing run's whole sign-off ended
``SIGNOFF OPEN pwmc (not signed off): 27 passed; open: mutants, routing``.
The release run on the same layout (``signoff run signoff/pwmc.toml
--release``), under which nothing may be open, ended
``SIGNOFF FAIL pwmc (not signed off): 28 passed; failed: mutants, routing``.
The two failed items are the known misses below; every other check passed,
the record of the closing run's figures included.

Known misses
============

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Mutants over all modules
     - 25 of 30 caught, 26 needed
     - The five survivors change no output. Sign-off's proof stops after
       20 s of CPU on a design of this size, so it decides none of them.
       The project proved each of them with a module-level proof of its
       own, and no test at the pins can catch them.
   * - Signal routing above Metal5
     - 36 port nets on TopMetal2
     - Sign-off counts the bond pads of the pad ring as routing. Every
       signal wire lies on Metal1 to Metal5, which the project's
       routing-layer check holds.

Weaknesses
==========

* The memories' clock pins arrive 0.545 ns before the mean of the
  registers at the slow corner, against 0.5 ns designed, and the lead
  spreads from 0.40 to 0.68 ns across the banks at the clock tree stage.
* The flow's wire estimates before routing use a capacitance per layer
  fitted to one layout (run 16, 15.6% mean error per net), and read setup
  worse than the routed wires do.
* The ECO's hold repair after it sizes up clock leaves has not run on a
  layout that needed it.
* The lowest 800 um window of Metal2 holds 26.08% against the 25% that
  the density rules ask for, by the project's own count.
* The worst element of the supply grid carries 18.7% of its DC current
  limit, where run 16 read 54.2% on a Metal1 rail; the cause of the
  difference was not traced.
* The tester inputs' delay chains are not held beside their pads.
  Placement puts them where timing puts them, 240 to 1,150 um from the
  pad, and the pull of repair chains into regions can carry one into the
  region of its loads. Sign-off's timing passes with them where they are.
* The kit's extra DRC rules were not run.
* The Liberty views hold late arcs of the functional mode only, with no
  scan mode and no hold arcs.

Figures
=======

.. list-table:: Closing run, run 17
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner
     - +0.557 ns
   * - Hold, worst of both modes
     - +0.077 ns
   * - clk skew and latency, slow corner
     - 0.141 ns, 2.02 ns
   * - Port skew, clock pin slew at the typical corner
     - 0.076 ns, 55.3 ps
   * - Static drop
     - 0.385% on VDD, 0.443% on VSS
   * - Power in the workload's steady window
     - 71.39 mW
   * - Synthesized cells, placed cells, utilization
     - 37,294, 51,420, 57.7%
   * - Wire length
     - 3.30 m
