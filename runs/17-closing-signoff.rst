Closing run: make signoff from a clean checkout
===============================================

This is the run that closes the chip for release 1.0. A clean checkout of
commit 143a72b, with no build folder, ran ``make signoff NUM_CORES=4`` once.
The command rebuilt synthesis, the layout of run 17 with fill, seal ring
and GDS, and the hand-off views. It then ran the whole sign-off with the
locked limits compared (``signoff run signoff/pwmc.toml -j 12 --record``)
and the project's own checks with their self-tests. It took 58 min 51 s
of wall time.

.. code-block:: text

   SIGNOFF OPEN pwmc (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record
   signoff: command 0, own checks 0, self-tests 0

The layout is repeatable. A first clean run, at commit c287748, wrote the
same final DEF and the same GDS apart from the GDS records' dates, and
sign-off gave the same figures in every item except the RTL simulation's
own run time. That run's own checks stopped at the pad list, whose script
that commit did not yet hold, which is why the run was repeated.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, structure, bench, antenna, crossings, placement
   PASS  equiv, grid, parasitics, electrical, corners, coverage
   PASS  slack        42 of 42 items passed
   PASS  constrained, exceptions, sdc
   PASS  clocks       16 of 16 items passed
   PASS  macros       11 of 11 items passed
   OPEN  routing      5 of 6 items passed (top_layer: 36 nets above Metal5: clk on TopMetal2 at 1210.000 2227.000 um, ...)
   PASS  gatesim      8 of 8 items passed
   OPEN  mutants      1 of 2 items passed (25 of 30 caught, 16 of 20 in control logic)
   PASS  rtl, power
   PASS  ir           drop/VDD 0.38508 %, drop/VSS 0.44292 % (at most 3)
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The two open items are the rows of ``signoff/pending``. The kit's extra DRC
rules were left out, as at a release (``decks.extra_rules = false``).
``runs/signoff.csv`` holds the figures that this run recorded.

.. list-table:: Sign-off figures against run 16
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Setup, slow corner
     - +0.258 ns
     - +0.557 ns
   * - Hold, worst of both modes
     - +0.026 ns (``scan``, typical)
     - +0.077 ns (fast)
   * - Scan mode setup, slow corner
     - +16.14 ns
     - +16.78 ns
   * - clk latency and skew, slow corner
     - 2.47 ns, 1.341 ns
     - 2.02 ns, 0.141 ns
   * - Port skew
     - 1.116 ns
     - 0.076 ns
   * - Clock pin slew, typical
     - 109.0 ps
     - 55.3 ps
   * - Static drop
     - 0.483% (VDD), 0.592% (VSS)
     - 0.385% (VDD), 0.443% (VSS)
   * - Power (workload, typical)
     - 72.93 mW
     - 71.39 mW
   * - Placed cells, cell area
     - 51,140, 909,292 um2
     - 51,420, 917,756 um2
   * - Signal wire length
     - 3.68 m
     - 3.30 m
   * - Utilization
     - 57.4%
     - 57.7%

Own checks
----------

Every check of the project passed on the final layout. The self-tests of
the same run made the scan shift, bank path, current density and
routing-layer checks, the four-state run and each view check fail on their
bad inputs. The floorplan and scan check has no self-test of its own; run
by hand on run 16's DEF with the clk and tdm_bclk pads swapped, it failed
on the north and west pad orders (64 passed, 2 failed). The pad list's
check failed on the same swapped DEF when it was written. The clock report
only reports. The results:

* scan shift through all three chains (2,628, 2,629 and 2,629 flops);
* the four-state run of the RTL and of the final netlist, no unknown
  control output;
* bank read paths: every bank reads in five registers with no negative
  slack, the worst hop from a macro clock to its data +1.01 ns (C2), C3's
  +1.22 ns (floorplan note);
* routing layers: every signal net on Metal1 to Metal5;
* current density: every element of sign-off's grid model within its DC
  limit, the worst a TopMetal2 pad pin of VDD at 18.7%;
* floorplan and scan check on the final DEF: 66 passed, 0 failed;
* pad ring against the pinout (the pad list);
* clock report: the registers' clock pins span 2.074 to 2.217 ns at the
  slow corner in ``func``, the memories' clock pins arrive at 1.606 ns on
  average, 0.545 ns before the registers' mean;
* hand-off views: the GDS is the one that DRC and LVS passed; the LEF reads
  back with the technology LEF, the die's size and all 40 pins with the 72
  pads; the Liberty's clk to PWM arcs lie within 11.9 ps of the full chip's
  clock-to-out (20 ps allowed); the SPEF equals sign-off's, 49,688 nets;
  netlist, SPEF and constraints give sign-off's slacks in both modes at
  every corner to under 0.01 ps (setup +0.5566 ns, hold +0.0768 ns); the
  scan chain list shifts through the netlist.

By the project's own count on the final GDS (800 um windows, 400 um
apart), the lowest Metal2 window holds 26.08% against 25%, and Metal1 to
Metal5 hold 47.8%, 49.8%, 52.2%, 54.4% and 56.3% globally.

Release run
-----------

``signoff run signoff/pwmc.toml --release`` ran on the same layout (the
checkout of 143a72b with the build folder of the c287748 clean run) in 35
minutes:

.. code-block:: text

   FAIL  routing      5 of 6 items passed (top_layer, the bond pads)
   FAIL  mutants      1 of 2 items passed (25 of 30)
   FAIL  record       14 of 18 items passed
   SIGNOFF FAIL pwmc (not signed off): 27 passed; failed: mutants, routing, record

At a release nothing may be open, so the two pending items fail: the
top-layer item, where sign-off counts the bond pads as routing above
Metal5, and the mutants, whose five survivors change no output but are
not decided by sign-off's proof. The record item compared the figures with
``runs/signoff.csv`` of that commit, which still held run 16's; the
next commit holds run 17's. The second release run, which passed the
record check, is recorded in ``runs/17-release.rst``.

Not done: the kit's extra DRC rules; the ECO's hold repair after stronger
clock leaves, which no run needed.
