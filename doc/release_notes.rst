=============
Release notes
=============

Each version below names files as its own commit holds them. You rebuild a
version from that commit with ``make signoff``: version 3.1 from commit
dd4b454 (its closing run ran at 75012f5, see below), version 3.0 from
commit 56a4e90, version 2.0 from commit ef8c9ad and version 1.2 from
commit 38fd716, as their closing runs did.
Since version 2.0 the fault filter is part of the sources, and the ECO's
patches, design file and layout stage, its two sign-off configurations and
the fill checks against 1.1 are gone.

Version 3.1
===========

Version 3.1 is version 3.0's chip, in the same two speed grades on one
layout, with the same RTL, die, pinout, outline and function. You rebuild
it from commit dd4b454 with ``make signoff NUM_CORES=8``. Its closing run
(run 26, ``runs/26-closing-signoff.rst``) ran that command at commit
75012f5, where the new TM2.bR step's self-test could not write its report;
dd4b454 makes that script's paths absolute and changes nothing else, and
both its targets passed on run 26's build.

What changed
------------

* The core ring's VDD and VSS wires, 10 um wide, stand 5 um apart
  (``flow/pdn.tcl``; 3 um before). Along the ring's TopMetal2 sides, north
  and south, the 3 um gap broke the kit's recommended rule TM2.bR: space
  beside a TopMetal2 line wider than 5 um, over a parallel run of more than
  50 um, at least 5 um. On 3.0's rebuilt GDS the rule as the kit's rule
  table states it gives 2 markers, at (1163.04, 346.38) and (1163.04,
  1985.88) in ``pwmc_chip``. Sign-off's drc check does not report them,
  nor does the kit's own deck, whose rule lets the shapes around the two
  wires shield them from each other. Versions 1.0 to 3.0 have the same
  ring and break the rule; only 3.0's GDS was checked.
* ``make tm2-wide-space`` checks TM2.bR on the final GDS, with the rule's
  values read from the kit's rule table, and ``make signoff`` runs it with
  its self-test (three drawn pairs of lines; markers at the two pairs 3 um
  apart alone).
* The bench's table is 0 at the prototype's ends (h[0..197]), so no chip
  run could see the product of the filter's first or last tap: a result
  register loaded one cycle early, which drops the last product, passed
  every chip run (the filter's unit bench caught it). Both latency runs
  now end by setting tap 0 of phases 0 to 31 to 0x1000 and comparing
  every edge for 32 more periods; with that fault applied, the 160 MHz
  bench fails ``latency_160`` and the 140 MHz bench fails ``latency``.
  Every other case is byte-identical to 3.0's.

The grid is an input of the placer's timing estimates, so the layout
differs from 3.0's from global placement on. The flow's ECO stage closed
setup on it.

Verdict
-------

The closing run ended
``SIGNOFF OPEN pwmc (not signed off): 27 passed; open: mutants, routing``
for the 160 MHz grade and ``SIGNOFF OPEN pwmc_140 (not signed off): 27 passed; open: mutants, routing`` for the 140 MHz grade. The release runs
on the same build ended ``SIGNOFF FAIL pwmc (not signed off): 28 passed; failed: mutants, routing`` and ``SIGNOFF FAIL pwmc_140 (not signed off): 28 passed; failed: mutants, routing``. The failed items are
the known misses below; every other check passed, both power goals, the
``period_ns`` goal of 6.25 ns, the kit's extra DRC rules and the record
(18 of 18 in each) included.

Known misses
------------

The two misses of 3.0 stand in both grades: mutants 25 of 30 (26 needed;
a ``tool:`` row, every survivor proved) and signal routing above Metal5
(the bond pads of the pad ring, 36 port nets).

Weaknesses
----------

* In the closing run the 140 MHz grade's six runs took 41.2 s, over the
  bench's 40 s (37.1 s in its release run), and the 160 MHz grade's five
  took 35.8 s (34.5 s). Sign-off notes the overrun and fails nothing.
* Setup at 160 MHz is +0.054 ns, against 3.0's +0.206 ns.
* At 160 MHz a 40 ns coupled pulse on ``fault_n`` keeps 2.75 ns of margin
  to the filter's bound, against 8.99 ns at 140 MHz.
* Clock skew is 0.247 ns at the slow corner.
* The gate-enable check cannot see a stuck bit in the expression that
  computes an enable.
* The kit's antenna deck with diodes left out of the ratio was not run on
  3.1's GDS.

Figures
-------

.. list-table:: Closing run, run 26
   :header-rows: 1

   * - Figure
     - 160 MHz
     - 140 MHz
   * - Setup, slow corner
     - +0.054 (clocked paths +0.062) ns
     - +0.946 (clocked paths +0.954) ns
   * - Hold, worst of both modes
     - +0.075 ns
     - +0.075 ns
   * - clk skew and latency, slow corner
     - 0.247 ns, 2.15 ns
     - the same tree
   * - Clock pin slew at the typical corner
     - 54.4 ps
     - the same tree
   * - Static drop
     - 0.361% on VDD, 0.403% on VSS
     - 0.317% on VDD, 0.353% on VSS
   * - Power in the workload's steady window
     - 64.22 mW
     - 56.30 mW
   * - Fault to every pad low
     - 73.4 ns, 11.74 periods
     - 82.3 ns, 11.52 periods
   * - Synthesized cells, placed cells, utilization
     - 35,127, 49,982, 57.3%
     - the same layout
   * - Wire length
     - 3.32 m
     - the same layout
   * - TM2.bR markers (project's check)
     - 0 (3.0: 2)
     - the same GDS


Version 3.0
===========

Version 3.0 adds a 160 MHz speed grade of the same chip. The die, pinout,
outline and function are those of 2.0, and one layout is signed off at two
clock periods: ``clk`` at 6.25 ns (``signoff/pwmc.toml``) and at 7.142 ns
(``signoff/pwmc_140.toml``), so a 3.0 part runs beside a 2.0 part at
140 MHz. At 160 MHz the carrier is 416.67 kHz and the fault filter's times
are 7/8 of those at 140 MHz, since both count core cycles. You rebuild 3.0
from commit 56a4e90 with ``make signoff NUM_CORES=8``, as its closing run
did (run 25, ``runs/25-closing-signoff.rst``).

What changed for speed
----------------------

Release 2.0's layout, timed at 6.25 ns, missed setup by 0.377 ns at 35
endpoints, all at the ends of adder chains in the filter lanes, the cubic
predictor, the rate tracker and the solver (run 24a,
``runs/24-speed-grade.rst``). No RTL change was needed: the causes lay in
the constraints that the flow read and in the clock of the memories.

.. list-table:: Causes and fixes
   :header-rows: 1

   * - Cause
     - Fix
     - Commit
   * - The flow, with the test controls free, bounded ``rst_n`` at the core
       period through the scan reset bypass to every flop's reset, which
       sign-off never times in ``func``. It read -0.73 ns there at
       7.142 ns, and repair strung buffers onto the reset net while the
       clocked paths kept +0.5 ns.
     - ``rst_n`` is bounded at the core period to the eight reset
       synchronizer stages' reset pins, in sign-off and in the flow alike.
       The bypass keeps the scan mode's 30 ns in the flow.
     - af77031, d02e657
   * - Synthesis and repair aimed at 7.142 ns.
     - The SDC's period is 6.25 ns, and every bound of one core period
       follows it.
     - af77031
   * - The read hop from a macro's clock to its bank's data register bound
       the memory path (+0.015 ns on 2.0's layout at 6.25 ns).
     - The memories are clocked 0.7 ns ahead of their banks, up from
       0.5 ns; the tree reaches 0.46 to 0.70 ns of it.
     - af77031

Besides the speed grade:

* A second sign-off configuration, ``signoff/pwmc_140.toml``, with its own
  design file (``design_140.json``, 2.0's six runs), constraints
  (``constraints/func_140.sdc``, generated from ``constraints/func.sdc``)
  and power goal; both include the same locked limits.
* Five bench runs at 6.25 ns (``workload_160``, ``latency_160`` with the
  clamp check folded in, ``resets_160``, ``ring_160``, ``fault_160``), each
  seen to fail on a spoiled copy (``make cases-spoiled``). Every case of
  2.0 is byte-identical, so the PWM edges at 140 MHz are cycle-exact with
  2.0's.
* The gate-enable check that design review row G2 proposed (``make
  gate-enable``), the fault response at each grade's period, a report of
  the cells that repair resized or added (``make repair-report``), and
  hand-off views with both grades' constraints.

Before and after
----------------

.. list-table:: Setup at 6.25 ns, slow corner
   :header-rows: 1

   * - Unit or path
     - 2.0's layout (run 24a)
     - 3.0 (run 25)
   * - Filter lanes (partial sums)
     - -0.38 ns, 19 endpoints
     - met
   * - Cubic predictor
     - -0.30 ns, 10 endpoints
     - met
   * - Rate tracker
     - -0.13 ns, 3 endpoints
     - met
   * - Newton solver
     - -0.03 ns, 3 endpoints
     - met (+0.318 ns, the worst clocked path)
   * - Worst of every check
     - -0.377 ns
     - +0.206 ns (recovery of the core reset's release)
   * - Bank read, worst hop
     - +0.015 ns (C2)
     - +0.736 ns (C2)

.. list-table:: Power at the typical corner, mW
   :header-rows: 1

   * - Group
     - 2.0 (run 23b, 140 MHz)
     - 3.0 at 140 MHz
     - 3.0 at 160 MHz
   * - Total
     - 55.96
     - 55.52
     - 63.34
   * - Clock tree
     - 10.23
     - 10.06
     - 11.46
   * - Sequential
     - 25.37
     - 25.37
     - 28.91
   * - Combinational
     - 9.83
     - 9.59
     - 10.97
   * - Macros
     - 9.79
     - 9.77
     - 11.16

How it was verified
-------------------

* The chip bench, unchanged, with each grade's runs: coverage 99.72% of
  lines and 98.96% of branches at 160 MHz and 100% and 100% at 140 MHz, gate-level
  runs on both netlists, the four-state runs, and equivalence of the
  synthesized and final netlists to the RTL.
* Mutants: 25 of 30 caught and 16 of 20 in the control draw in each grade,
  with the same five survivors, each proved to change no pin by
  ``scripts/survivors/run.py`` on both draws.
* The plan was reviewed (rows T1 to T6 of the design review record), and
  the constraint and clock change by a reviewer with no part in it (rows
  C1 to C4).

Verdict
-------

The closing run (run 25) ended
``SIGNOFF OPEN pwmc (not signed off): 27 passed; open: mutants, routing``
for the 160 MHz grade and ``SIGNOFF OPEN pwmc_140 (not signed off): 27 passed; open: mutants, routing`` for the 140 MHz grade. The release runs
on the same build ended ``SIGNOFF FAIL pwmc (not signed off): 28 passed; failed: mutants, routing`` and ``SIGNOFF FAIL pwmc_140 (not signed off): 28 passed; failed: mutants, routing``. The failed items are
the known misses below; every other check passed, both power goals, the
``period_ns`` goal of 6.25 ns, the kit's extra DRC rules and the record
included.

Known misses
------------

The two misses of 2.0 stand in both grades: mutants 25 of 30 (26 needed;
a ``tool:`` row, every survivor proved) and signal routing above Metal5
(the bond pads of the pad ring, 36 port nets).

Weaknesses
----------

* In the closing run, with both grades' sign-off and the extra rules on
  the machine, the 140 MHz grade's six runs took 51.0 s, over the bench's
  40 s (32.9 s in its release run), and the 160 MHz grade's five took
  38.9 s (27.6 s in its release run). Sign-off notes the overrun and fails
  nothing. The 160 MHz latency run fits one window at 48 kHz.
* At 160 MHz a 40 ns coupled pulse on ``fault_n`` keeps 2.75 ns of margin
  to the filter's bound, against 8.99 ns at 140 MHz.
* Clock skew is 0.279 ns at the slow corner; the memory clock buffers stand
  up to 501 um from their macros' clock pins, and the tree reaches 0.46 to
  0.70 ns of the 0.7 ns lead (run 24b).
* The gate-enable check cannot see a stuck bit in the expression that
  computes an enable.

Figures
-------

.. list-table:: Closing run, run 25
   :header-rows: 1

   * - Figure
     - 160 MHz
     - 140 MHz
   * - Setup, slow corner
     - +0.206 ns
     - +1.098 (clocked paths +1.210) ns
   * - Hold, worst of both modes
     - +0.070 ns
     - +0.070 ns
   * - clk skew and latency, slow corner
     - 0.279 ns, 2.18 ns
     - the same tree
   * - Clock pin slew at the typical corner
     - 54.5 ps
     - the same tree
   * - Static drop
     - 0.356% on VDD, 0.394% on VSS
     - 0.312% on VDD, 0.345% on VSS
   * - Power in the workload's steady window
     - 63.34 mW
     - 55.52 mW
   * - Fault to every pad low
     - 73.1 ns, 11.70 periods
     - 82.1 ns, 11.49 periods
   * - Synthesized cells, placed cells, utilization
     - 35,127, 49,923, 57.0%
     - the same layout
   * - Wire length
     - 3.27 m
     - the same layout


Version 2.0
===========

Version 2.0 is the next revision of the chip. The fault filter of 1.1 is
part of the sources, and the chip draws 55.96 mW on the workload at the
typical corner, 21.7% less than 1.2's 71.47 mW, with the same pinout and
outline and every target of the specification kept. You rebuild it from
commit ef8c9ad with ``make signoff NUM_CORES=8``, as its closing run did
(run 23b, ``runs/23-closing-signoff.rst``).

What changed
------------

* The fault filter's RTL, model, cases, bench and documents are in the
  sources. The filter is laid out with the rest of the chip, no longer added
  by ECO to the 1.0 layout. The ECO's patches, layout stage and sign-off
  configurations are gone.
* 75 clock gates behind the project's gate wrapper, each on a register
  group's own load enable, with ``scan_en`` as the test enable so that scan
  shifts through every gated flop. Every register keeps its name, reset
  value and pipeline position. With the 20 gates of 1.0, the netlist holds
  95 (``runs/22-clock-gating.rst``).
* A new chip run, ``clamp``, that holds the sticky clamp bits of STATUS and
  their interrupt, and a proof of every survivor of the new mutant draw.
* The core is fixed at the RTL freeze outline (3,346 sites by 425 rows), so
  that a smaller netlist cannot change the die.
* The vectors of the bench no longer depend on the numerical library: the
  latency fit uses plain floating point in a fixed order, and the cases come
  out byte-identical under every Python on the machine.

Power by group
--------------

The causes came from sign-off's per-instance power on the baseline (run
21b, the rolled-in RTL with 1.2's flow, 71.72 mW). A flop whose clock runs
every cycle took about 6 uW even when its data never changed, and 2,951
flops with outputs that change in fewer than 6% of the cycles took 16.0 mW
together. They load through a multiplexer under an enable while their
clock runs on. A gated flop takes 0.5 to 1.2 uW.

.. list-table:: Sign-off power at the typical corner, mW
   :header-rows: 1

   * - Group
     - Baseline (run 21b)
     - 2.0 (run 23b)
     - Cause of the change
   * - Sequential
     - 36.72
     - 25.37
     - Gated flops no longer clock while they hold their value
   * - Clock tree
     - 14.46
     - 10.23
     - The leaves behind a closed gate stop with their flops
   * - Combinational
     - 10.01
     - 9.83
     - The enable multiplexers are gone; the gates' own logic is small
   * - Macros
     - 9.79
     - 9.79
     - Unchanged: the banks are enabled only on real accesses (history two
       cycles in three, coefficients one in three), which the filter needs
   * - Pads
     - 0.74
     - 0.74
     - Unchanged
   * - Total
     - 71.72
     - 55.96
     - 22.0% below the baseline, 21.7% below 1.2 (goal 60.75 mW)

By unit, the rate tracker fell from 1.76 to 0.41 mW, the coefficient banks
from 6.59 to 4.26, the edge generators from 2.14 to 0.18, the frame
crossing from 0.92 to 0.06, and the lanes from 21.17 to 19.30 mW (run 22b,
the same layout as run 23b). Internal power fell from 54.12 to 41.03 mW,
switching from 17.59 to 14.92 mW; leakage stays at 0.013 mW. The gates
went in two steps: 48 in the converter (run 22a, 62.52 mW) and 27 in the
front end, register file and edge generators (run 22b, 55.96 mW). Only
one attempt was needed. The other ideas that a reading of 1.2 suggested
were judged from the breakdown: the memories' enables already follow real
accesses, and the clock tree's share fell with the gates.

How it was verified
-------------------

* The chip bench, unchanged from 1.1's, with its six runs, coverage 100% of
  lines and branches, gate-level runs on both netlists, the four-state runs,
  and equivalence of the synthesized and final netlists to the RTL.
* The netlist of 1.2's RTL was proved equal to the gated RTL with
  ``scan_en`` at 0, except for the banks' read data, whose argument rests
  on the memory model and which a simulation compared with an ungated copy.
* Mutants: 25 of 30 caught, 16 of 20 in the control draw. The five
  survivors are proved to change no pin by ``scripts/survivors/run.py``.
* The gates were reviewed as an architectural change (rows G1 to G3 of the
  design review record).

Verdict
-------

The closing run (run 23b) ended
``SIGNOFF OPEN pwmc (not signed off): 28 passed; open: mutants, routing``.
The release run on the same build (``signoff run signoff/pwmc.toml
--release``) ended
``SIGNOFF FAIL pwmc (not signed off): 28 passed; failed: mutants, routing``.
The two failed items are the known misses below; every other check passed,
the power goal, the kit's extra DRC rules (863 rules, no marker) and the
record of the closing run's figures included.

Known misses
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Mutants over all modules
     - 25 of 30 caught, 26 needed
     - The five survivors change no pin, and ``scripts/survivors/run.py``
       proves each. Sign-off's own proof runs under a fixed 20 s CPU limit
       that ``patience`` does not lengthen (a ``tool:`` row). Each clock
       gate's enable stuck at 1 changes power only, so the gates add such
       mutants to the draw.
   * - Signal routing above Metal5
     - 36 port nets on TopMetal2
     - Sign-off counts the bond pads of the pad ring as routing, as in 1.0.

Weaknesses
----------

* Clock skew at the slow corner rose from 0.141 to 0.307 ns: the tree
  builder balances gated branches against free ones coarsely, and the
  synchronizers of ``fault_n`` and ``mute_n`` sit behind a ``buf_1`` in the
  tree. Every skew limit passes.
* The six bench runs took 33.6 s in the closing run, within the plan's
  40 s, but 46 to 53 s on a busier machine, because the ``clamp`` run loads
  the whole table.
* The fault response rests on the layout's delays: 82.3 ns (11.5 periods)
  at the slow corner, against 81.9 ns in 1.1.
* The weaknesses of 1.1 that concern the filter's behaviour stand.

Figures
-------

.. list-table:: Closing run, run 23b
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner
     - +0.515 ns
   * - Hold, worst of both modes
     - +0.078 ns
   * - clk skew and latency, slow corner
     - 0.307 ns, 2.22 ns
   * - Port skew, clock pin slew at the typical corner
     - 0.081 ns, 59.4 ps
   * - Static drop
     - 0.324% on VDD, 0.363% on VSS
   * - Power in the workload's steady window
     - 55.96 mW
   * - Synthesized cells, placed cells, utilization
     - 34,760, 48,301, 57.2%
   * - Wire length
     - 3.28 m


Version 1.2
===========

Version 1.2 changes the fill of the GDS of both layouts and nothing else.
In 1.0 and 1.1 the poly fill crossed the Activ fill at any offset, and the
kit's extra DRC rules found 13,375 places (on the 1.1 GDS of development
run 18c) where a poly fill tile ended inside an Activ fill tile or less
than 0.18 um beyond it (GFil.j, the fill's end cap). The cause was in
``flow/fill_gds.py``: it kept the poly fill clear of drawn Activ, not of
the Activ fill it had placed just before. The poly fill now lies on the
Activ fill's raster: each poly tile crosses its raster cell's Activ tile
from side to side with 0.2 um end caps, or stays 0.2 um clear of every
Activ tile (``runs/19-fill-extra-rules.rst``).

The routed databases hold no fill, so they are those of 1.1: the final DEF
and database of 1.0 and of the ECO have the md5 sums in
``flow/layout.md5`` (1.0's DEF that of runs 17 and 18), and the ECO's
``frozen`` start is unchanged. 1.0's GDS as now built differs from release
1.0's in fill only. The RTL, the ECO, the pad list and the picture are
those of 1.1; the hand-off views come from the new GDS (the GDS view is
its copy) and are each read back.

* XOR in KLayout (``flow/gds_xor.py``) of each final GDS against the GDS
  that 1.1's fill script builds from the same cells: 57 layers compared,
  only the poly fill (5/22) differs, 24,372 XOR polygons, 475,572 um2, on
  both layouts. Its self-test fails a Metal1 shape, a pin label and an
  unchanged fill.
* Density (whole die, lowest 800 um window; kit's bounds): GatPoly 16.99%
  and 15.24% before, 18.50% and 15.98% after (at least 15% for the die);
  Activ 38.18% and 32.95%, Metal1 to Metal5 unchanged, Metal2's lowest
  window 26.08% (1.0) and 26.02% (ECO) against 25%.
* The kit's extra rules, now configurations of their own run by ``make
  signoff``: no marker on either layout, GFil.j included (1.0: 10,261 s;
  ECO: 11,263 s). The main DRC, density rules and LVS pass on both.

Verdict: the closing run (run 19, ``make signoff NUM_CORES=8`` from a clean
checkout of commit 38fd716, 233 min) ended
``SIGNOFF OPEN pwmc_eco1 (not signed off): 28 passed; open: mutants, routing``,
with 1.0 as before and every figure equal to run 18's. The release run
ended ``SIGNOFF FAIL pwmc_eco1 (not signed off): 29 passed; failed: mutants, routing``.
The known misses and weaknesses of 1.1 stand, but the extra rules' marker,
which this release removes.

Version 1.1
===========

Version 1.1 adds a glitch filter on ``fault_n``. In the car the pin is the
wired-OR of the eight power stages' fault outputs, and switching couples low
pulses of up to 40 ns onto it. In 1.0 each such pulse turned all sixteen
PWM pads low until the next trough, for up to a whole carrier period, which
is an audible click on every channel. The filter ignores pulses of 6 clk
periods (42.9 ns) or shorter and acts on every pulse of 9 periods (64.3 ns)
or longer (the fault filter section of the specification). FAULT_REQ in
the LIVE register still reads the synchronized pin.

The change is an ECO on the routed layout of 1.0. The 1.0 sources stay as
they are, and ``make`` rebuilds the 1.0 layout exactly (the same final DEF
as run 17). The RTL, model, case, bench and document changes are patches in
``eco/`` that ``make eco-source`` applies to a copy. The stage
``eco/layout.tcl`` adds the filter's cells to the routed 1.0 database beside
the fault synchronizer, hangs the new flops on nearby clock leaves and puts
them on the scan chains, and reroutes the touched nets. 1.0 has no spare
cells, so this is not a metal-only change. The record is
``runs/18-eco-fault-filter.rst``.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Source
   * - RTL: 1.0's, frozen at commit 942f691, with ``eco/01-fault-filter.patch``
     - ``make eco-source``, into ``build/eco/src``
   * - Layout, closing run
     - run 18, ``make signoff`` from a clean checkout of commit 814b917
   * - Hand-off views
     - from the ECO's database: GDS with seal ring and fill, LEF abstract,
       Liberty at three corners, netlists with and without fill, SPEF for
       each corner, constraints of both modes, scan chain list, each read
       back
   * - Documents
     - the specification, interface description and integration notes of
       the patched copy; pad list and floorplan note from run 18

How it was verified
-------------------

* The chip bench's new run ``fault``: low pulses of 1 to 7.5 clk periods at
  eight phases never change a pad, FAULT or ``irq_n``; pulses of 7.5 to 64
  periods turn every pad low from the tenth edge after the first edge that
  samples them; high pulses during a fault are ignored; releases take
  effect at a trough; short pulses under 192 kHz audio leave the audio as
  the model plays it; FAULT, FAULT_REQ and ``irq_n`` are read over the ring;
  core and pad resets with ``fault_n`` low through them or changing just
  after them. The latency run's fault windows move seven cycles; the
  throughput (32 edges per carrier) and latency (spread 0.305 cycles)
  figures are unchanged.
* Coverage 100% of lines and branches, gate-level runs on both netlists,
  the unit benches of the patched copy, and the own checks on the ECO's
  layout (scan shift through every chain, the four-state runs, bank read
  paths, routing layers, current density, floorplan and scan check).
* Equivalence of the ECO's final netlist to the resynthesized patched RTL,
  by sign-off (``equiv``) and by the team's equivalence tool.
* ``frozen`` against the routed 1.0 database: ports, pins, pin order,
  outline and placement kept.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Goal
   * - Cells added
     - 32 (the filter's 21 synthesized cells and 11 buffers)
     - at most 42
   * - Cells moved, removed, resized
     - 0, 0, 0
     - 0 moved
   * - Nets rerouted
     - 70
     - at most 88

Filler cells that made room for the new cells are not counted: 262 were
taken out and 15 new ones fill the gaps that the new cells left.

Verdict
-------

The closing run's sign-off of the ECO ended
``SIGNOFF OPEN pwmc_eco1 (not signed off): 28 passed; open: mutants, routing``.
The release run on the same layout (``signoff run signoff/pwmc_eco1.toml
--release``) ended ``SIGNOFF FAIL pwmc_eco1 (not signed off): 29 passed; failed: mutants, routing``.
The two failed items are the known misses below; every other check passed,
the ``frozen`` check, the ECO's size goals and the record of the closing
run's figures included.

Known misses
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Mutants over all modules
     - 25 of 30 caught, 26 needed
     - The same five survivors as in 1.0; none in the filter, whose one
       drawn mutant is caught. ``scripts/survivors/run.py`` proves that
       each changes no output. Sign-off's own proof runs under a fixed 20 s
       CPU limit that ``patience`` does not lengthen (a ``tool:`` row).
   * - Signal routing above Metal5
     - 36 port nets on TopMetal2
     - Sign-off counts the bond pads of the pad ring as routing, as in 1.0.

Weaknesses
----------

* A short fault pulse in the first nine cycles after a core reset merges
  with the filter's reset state and sets FAULT and ``irq_n``. The pads are
  low through the first carrier period in any case.
* The bench drives pins clear of clock edges, so the 7 and 8 period pulses,
  whose outcome the synchronizer's sampling decides, are argued in the
  specification and not simulated.
* The 12-cycle bound holds with the layout's delays (81.9 ns, 11.5 periods,
  at the slow corner). The port budgets alone (7.142 ns from the pin to the
  synchronizer, 12 ns clock-to-out) would allow 88.5 ns with this layout's
  clock insertion.
* Clock pin slew rose from 55.3 to 58.1 ps (limit 150 ps), at the filter's
  own flops and their neighbours on two 1.0 clock leaves.
* Four of the ECO's scan links run 130 to 510 um, since the chains must stay
  within one flop of each other.
* The weaknesses of 1.0 below stand, except the two that 1.1 answers: the
  current density fall is traced (``runs/17-current-density.rst``), and
  the kit's extra DRC rules ran once, on the ECO's GDS of development
  run 18c: they break one rule, GFil.j, with 13,375 markers where the
  project's poly fill crosses its Activ fill with end caps under 0.18 um.
  The fill is 1.0's, so 1.0's GDS carries the same kind of marker. The
  rule stands in ``signoff/pending``; the fix changes the fill of both
  releases and is left to the next change.

Figures
-------

.. list-table:: Closing run, run 18, the ECO's sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner
     - +0.563 ns
   * - Hold, worst of both modes
     - +0.077 ns
   * - clk skew and latency, slow corner
     - 0.141 ns, 2.02 ns
   * - Port skew, clock pin slew at the typical corner
     - 0.076 ns, 58.1 ps
   * - Static drop
     - 0.385% on VDD, 0.443% on VSS
   * - Power in the workload's steady window
     - 71.47 mW
   * - Synthesized cells, placed cells, utilization
     - 37,422, 51,452, 57.7%
   * - Wire length
     - 3.30 m

Version 1.0
===========

Version 1.0 is the first hand-off of Chegutu-PWMC: the full chip with its
72-pad ring, routed, sealed and filled, with the views that chip
integration needs. It is not signed off. Sign-off ends SIGNOFF OPEN with
two items on its pending list, and the release bars, under which nothing
may be open, are not met.

Contents
--------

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
-------

The closing run's whole sign-off ended
``SIGNOFF OPEN pwmc (not signed off): 27 passed; open: mutants, routing``.
The release run on the same layout (``signoff run signoff/pwmc.toml
--release``), under which nothing may be open, ended
``SIGNOFF FAIL pwmc (not signed off): 28 passed; failed: mutants, routing``.
The two failed items are the known misses below; every other check passed,
the record of the closing run's figures included.

Known misses
------------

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
       own (committed in 1.1 as ``scripts/survivors/``), and no test at the
       pins can catch them.
   * - Signal routing above Metal5
     - 36 port nets on TopMetal2
     - Sign-off counts the bond pads of the pad ring as routing. Every
       signal wire lies on Metal1 to Metal5, which the project's
       routing-layer check holds.

Weaknesses
----------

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
  difference was not traced at this release (traced in 1.1 to the clock
  tree's spread).
* The tester inputs' delay chains are not held beside their pads.
  Placement puts them where timing puts them, 240 to 1,150 um from the
  pad, and the pull of repair chains into regions can carry one into the
  region of its loads. Sign-off's timing passes with them where they are.
* The kit's extra DRC rules were not run.
* The Liberty views hold late arcs of the functional mode only, with no
  scan mode and no hold arcs.

Figures
-------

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
