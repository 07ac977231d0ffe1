Fault filter ECO on the routed 1.0 layout
=========================================

Release 1.1 adds a glitch filter behind the fault synchronizer (the fault
filter section of the specification) as a functional ECO on the routed
database of release 1.0 (run 17). The 1.0 RTL, model, bench, cases,
constraints and flow scripts are unchanged: the RTL, model, case and test
changes are patches in ``eco/`` that ``make eco-source`` applies to a copy,
and ``make`` still rebuilds the 1.0 layout exactly. A rebuild from synthesis
wrote a final DEF identical to run 17's (md5 ``ebabb6b6``).

1.0 has no spare cells, so this is not a metal-only change. The stage
``eco/layout.tcl`` adds cells into sites that filler cells held, beside the
registers they read, and reroutes the nets it touches. It moves no 1.0 cell
and changes no 1.0 cell's size.

What the stage does
-------------------

``eco/new_cells.py`` compares the synthesized netlists of the patched and the
frozen RTL. Every register that 1.0 lacks, and the logic in front of its D
pin, is new: 21 cells, the filter's four flops and ten gates and the seven
flops that lengthen ``core_settle``. Five of the filter's gates carry names
of ``pwmc_core``, where synthesis moved them across the filter's border.

The stage builds the flops as their scan twins, beside the frozen register
whose output they read (``u_fault_sync/stage[1]`` or ``core_settle[1]``).
It moves the synchronizer's loads onto the filter's output, except the
LIVE read path, found as the load whose logic reaches only the register
file's reply word. The settle loads move to ``core_settle[8]``. The new
cells are placed with every 1.0 cell locked, into room made by taking out
the filler cells in a window around them. The fillers that no new cell
covers go back under their own names and places. The placed flops then hang
on the nearest clock leaf, reset buffer and scan-enable buffer of their
neighbour's trees that has a free load, and go onto the scan chains, shared
out so that the chains stay within one flop of each other. Global and
detailed routing run incrementally on the touched nets.

Repair then runs on extracted wires with every 1.0 cell and net held
against change (``set_dont_touch`` on the database objects), so only the
new cells and their nets can take buffers or a larger size. Long new wires
are buffered first, then setup through the new cells is repaired to 0.6 ns
(the 1.0 sign-off's worst slack, +0.557 ns, with a margin), and hold to the
1.0 ECO stage's margin of 0.08 ns.

Failing runs and their fixes
----------------------------

18a. The seven settle flops joined the ``registers`` region of their
neighbour, and the legalizer failed:

.. code-block:: text

   [INFO DPL-9533] By their widths alone, 445 um^2 of cells find no place in the free pieces of rows.
   [ERROR DPL-0036] Detailed placement failed.

The region is full near ``core_settle``, and taking out fillers leaves only
short gaps between locked cells. A first retry with a larger window stopped
on an error of the stage itself, which had left a removed filler cell in
its list of locked cells. The new cells now join no region, and the
window doubles, up to eight times, until every cell fits within 60 um of
its neighbour or the last window is reached. The settle flops stand in the
channel east of the region.

18b. Hold repair with the 0.08 ns margin ran before routing, on estimated
wires. It added 179 hold buffers across the whole die, at 1.0 endpoints
within 0.08 ns, and setup repair resized 1.0 cells on the reset tree, which
then overlapped their neighbours (``DPL-0033``, 13 overlaps). Repair now
runs only after routing, on extracted wires, with the 1.0 cells and nets
held.

18c. Routed, the chip's worst path was a new one: from the synchronizer
through the filter's xor2_1, which drove the 1 mm net to the edge path with
1.8 ns of slew.

.. code-block:: text

   4    0.149    1.923    1.580    4.825 ^ u_core/_0971_/X (sg13g2_xor2_1)
   ...
                                     0.206   slack (MET)

Path repair to 0.6 ns added nine buffers (setup through the new cells
1.90 ns). In the next run, with the flops on other leaves, it only resized
two cells (0.339 ns): the resizer spent itself on the 492 held 1.0
endpoints under the margin. Long
new wires are now buffered first (``repair_design -max_wire_length 300``),
which the held nets limit to the new ones. Setup through the new cells is
then 0.914 ns.

18d. Sign-off's clock slew figure rose from 55.3 to 58.3 ps, at two settle
flops that had been hung on leaves 76 um away before they were placed. The
trees are now chosen after placement, from where each flop stands.

18e. The floorplan and scan check failed on the chains, which had taken all
eleven flops into chain 1 (2628, 2640, 2629 flops). The flops are now
shared out, five, three and three, behind the nearest frozen flop of a
chain with room (2633, 2632, 2632). Four of them link to chain 0 across
130 to 510 um, since no chain 0 flop stands nearer.

18f. The restored fillers lost ``+ SOURCE DIST``, so 15,964 DEF lines
differed from 1.0 although no place did. The stage sets the source type
again. The first sign-off of the configuration also failed ``frozen`` on
an exception that matched nothing (``FILLER_*``): the placement item does
not count filler cells, and the exception was removed.

Size of the ECO
---------------

The goals in ``signoff/pwmc_eco1.toml`` come from the filter's synthesized
size of 21 cells (11 registers, 10 gates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - No 1.0 cell moves.
   * - ``cells_added``
     - 42
     - The 21 synthesized cells, and at most one repair cell for each.
       Filler cells are not counted.
   * - ``nets_rerouted``
     - 88
     - The nets that added cells drive, at most 42, and for each of the 11
       flops the 1.0 nets that gain a load: a clock leaf, a reset net, a
       scan-enable net and the scan output of the flop it follows (44), with
       the outputs of the synchronizer and of ``core_settle[1]`` (2).

The kit's extra rules
---------------------

The extra rules ran once, apart from the sign-off
(``signoff/pwmc_eco1_extra.toml``, ``--only drc``), on the GDS of run 18c,
whose layout differs from the final one only in the ECO's few cells. They
took 10,007 s and broke one rule:

.. code-block:: text

   FAIL  drc  rule/GFil.j: 13375 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
         at (2285.00, 1165.70) in pwmc_chip, (353.00, 1165.70) in pwmc_chip, ... and 13372 more

The markers lie over the whole die, 2,936 of them in the core and the rest
in the gaps of the pad ring, all in the project's own fill.
``flow/fill_gds.py`` keeps its poly fill clear of drawn Activ but not of
the Activ fill it placed just before, so poly tiles cross Activ tiles with
end caps under 0.18 um. The fill is part of the frozen 1.0 flow, so 1.0's
GDS carries the same kind of marker (the rules were not run on it). The
fix, poly fill kept clear of the Activ fill with the density rules checked
again, changes the GDS of both releases and is left to the next change;
the rule stands in ``signoff/pending``. A second run, on the final GDS of
run 18, had finished every deck but the one that holds GFil.j, without a
marker, when this release closed; that deck was still running.

