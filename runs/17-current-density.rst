Current density from run 16 to run 17
=====================================

The project's current-density check gave a worst element of 54.2% on run
16, a Metal1 rail of VSS, and 18.7% on run 17, a TopMetal2 pad pin of VDD.
This record traces the fall. No layout or sign-off was run for it. Both
figures were read again with ``scripts/current_density.py`` as committed,
on each run's final DEF and the grid currents of its own sign-off, and both
came out as recorded.

Cause
-----

Both runs' currents come from sign-off 1.6d (``version`` in each
``report.json``), with the same static analysis fed at the eight TopMetal2
pad pins of each net. The supply wiring did not change. The SPECIALNETS
sections of the two final DEFs are identical byte for byte, and sign-off's
current files list the same elements per layer from Metal2 up (table
below). What changed is where the current is drawn.

Run 16's worst element is a 0.26 um piece of the VSS followpin rail at
y = 1519.56 um, next to the via stack at (1040, 1519.56):

.. code-block:: text

   run 16  Metal1,1039.4350,1519.5600,Metal1,1039.6950,1519.5600,2.384e-04
           Metal1,1039.6950,1519.5600,Metal2,1040.0000,1519.5600,2.430e-04
           VSS     54.2%     0.238     0.440  Metal1 wire 0.44 um wide, (1039.43, 1519.56) to (1039.69, 1519.56)
   run 17  Metal1,1038.3500,1519.5600,Metal1,1041.9300,1519.5600,3.201e-06
           Metal1,1038.3500,1519.5600,Metal2,1040.0000,1519.5600,2.785e-05

In run 17 the same place is one rail element from x = 1038.35 to 1041.93
um, 0.0032 mA on the same 0.44 um rail (0.7% of 0.44 mA), and the Via1
of the stack carries 0.028 mA in place of 0.243 mA.

Run 16's clock tree had left its leaves in the first free rows beyond
the banks' bands, as the record "Clock tree and repair cells inside the
regions" describes (C0's leaves at y = 1,530.9 um, C3's at y = 797.6 um).
The 60 um of rail around the stack (x = 1010 to 1070 um, both rows that
share it) fed 45 cells drawing 366.5 uW by sign-off's power report, of
which 361.2 uW was clock buffers (among them clkbuf_leaf_57 of lane 2 and
clkbuf_leaf_266 of ``_019_``, right beside the stack). In run 17 the same
stretch feeds 102 cells drawing 46.7 uW and no clock buffer. Run 16's
second worst rail, VDD at y = 812.7 um (47.2%), has the same cause. Sign-off
placed run 16's worst drop on both rails as well:

.. code-block:: text

   drop/VDD  0.48342 % (at most 3), 5.8 mV at clkbuf_2_0_0_u_core_u_asrc_g_lane_0__u_lane__0001_ (992.597, 813.152)
   drop/VSS  0.59242 % (at most 3), 7.11 mV at clkbuf_9_37__f__019_ (1069.4, 1519.26)

.. list-table:: Clock buffers near the hot rails
   :header-rows: 1

   * - Area (um)
     - Run 16
     - Run 17
   * - x 900 to 1200, y 1500 to 1545 (VSS rail 1519.56)
     - 96 cells, 1,774 uW
     - 9 cells, 108 uW
   * - x 850 to 1200, y 790 to 830 (VDD rail 812.7)
     - 110 cells, 1,827 uW
     - 5 cells, 82 uW

In run 17 the tree's cells stand among their registers, and no rail
element carries more than 0.057 mA (12.9%). The pad pins then lead. The worst,
the TopMetal2 pin of the VDD pad at (1866, 135), carried 9.171 mA in run
16 (19.1%) and 8.957 mA in run 17 (18.7%), with 71.39 mW in place of
72.93 mW.

Elements per layer
------------------

Every element of both runs' current files is read by the check. It is
either judged (a wire piece, or a row folded into the via it crosses) or
left to the own metal of a pad, macro or row cell. No element lies on no
shape. The counts below add up to sign-off's elements exactly, for VDD and
VSS together, with the worst share of each layer from the check.

.. list-table:: Sign-off's elements, the check's split and the worst share
   :header-rows: 1

   * - Layer
     - Run 16 listed
     - Run 16 judged
     - Run 16 worst
     - Run 17 listed
     - Run 17 judged
     - Run 17 worst
   * - Metal1
     - 543,929
     - 478,778
     - 54.2%
     - 553,898
     - 487,885
     - 12.9%
   * - Via1
     - 11,571
     - 11,571
     - 6.4%
     - 11,559
     - 11,559
     - 1.3%
   * - Metal2
     - 2,572
     - 2,556
     - 0.8%
     - 2,572
     - 2,556
     - 0.6%
   * - Via2
     - 13,083
     - 13,083
     - 6.4%
     - 13,083
     - 13,083
     - 1.3%
   * - Metal3
     - 3,872
     - 3,420
     - 8.2%
     - 3,872
     - 3,420
     - 8.0%
   * - Via3
     - 13,083
     - 13,083
     - 6.4%
     - 13,083
     - 13,083
     - 1.3%
   * - Metal4
     - 9,452
     - 2,568
     - 8.2%
     - 9,452
     - 2,568
     - 8.0%
   * - Via4
     - 20,399
     - 20,399
     - 6.4%
     - 20,399
     - 20,399
     - 1.3%
   * - Metal5
     - 11,162
     - 10,710
     - 8.2%
     - 11,162
     - 10,710
     - 8.0%
   * - TopVia1
     - 12,675
     - 12,675
     - 4.5%
     - 12,675
     - 12,675
     - 3.1%
   * - TopMetal1
     - 10,941
     - 10,486
     - 5.3%
     - 10,941
     - 10,486
     - 5.1%
   * - TopVia2
     - 1,866
     - 1,866
     - 3.9%
     - 1,866
     - 1,866
     - 3.8%
   * - TopMetal2
     - 9,635
     - 9,620
     - 19.1%
     - 9,635
     - 9,620
     - 18.7%
   * - All
     - 664,240
     - 590,815
     - 54.2%
     - 674,197
     - 599,910
     - 18.7%

The elements that are not judged are the row cells' Metal1 (65,151 in run
16, 66,013 in run 17) and the pads' and macros' metal (8,274 in both, the
same per layer). Only Metal1 and Via1 differ between the runs, because the
analysis puts a node on the rail at every cell's supply pin. Via1 keeps
the same sites (5,504 on VDD, 5,875 on VSS), and on VSS fewer of them take
a second rail node (180 against 192). The largest current in a row cell's
own Metal1 fell with the rails, from 0.181 to 0.047 mA.

The check's judged counts tie with its own lines, since a via counts once
however many elements cross it:

.. code-block:: text

   run 16  VDD: 290385 wire segments and vias judged from VDD.current.csv, 0 over their limit
           VSS: 281269 wire segments and vias judged from VSS.current.csv, 0 over their limit
   run 17  VDD: 294635 wire segments and vias judged from VDD.current.csv, 0 over their limit
           VSS: 286126 wire segments and vias judged from VSS.current.csv, 0 over their limit

The record "Whole sign-off of run 16" calls its 571,654 the elements of
sign-off's grid model. They are the check's wire pieces and vias. Sign-off
listed 664,240 elements, of which 590,815 were judged.

A gap in the check
------------------

The check left an element to a pad's or macro's own metal when its first
node lay in an outline, whatever the second. Its test on the second node,
``all(outlines.near("cell", x1, y1, x1, y1))``, was always true. In both
runs no element was affected. A current file with one more element, 50 mA
on TopMetal2 from (1866, 100) inside the VDD pad to (1700, 700), still
passed at 18.7%. The test now reads
``outlines.near("cell", x1, y1, x1, y1)``. The check then fails that file
(``1 elements with current lie on no shape of the net, largest 50 mA``)
and gives the same report as before on both runs, 54.2% and 18.7%. Its
self-test adds such a 50 mA element at the strongest pad pin and must
fail, and it did on run 17's currents.

Commands
--------

RUN16 stands for run 16's kept outputs, its final DEF and the currents
of its whole sign-off. Run 17's DEF is the closing run's, and RUN17 the
release run's sign-off folder. On these files the check prints the closing
run's report line for line. Each command ran from a checkout of 7697a7b.

.. code-block:: text

   python3 scripts/current_density.py --def RUN16/final.def VDD=RUN16/ir/VDD.current.csv VSS=RUN16/ir/VSS.current.csv --worst 20
   python3 scripts/current_density.py --def build/flow/final.def VDD=RUN17/ir/VDD.current.csv VSS=RUN17/ir/VSS.current.csv --worst 20
   python3 scripts/element_counts.py --def RUN16/final.def VDD=RUN16/ir/VDD.current.csv VSS=RUN16/ir/VSS.current.csv
   python3 scripts/element_counts.py --def build/flow/final.def VDD=RUN17/ir/VDD.current.csv VSS=RUN17/ir/VSS.current.csv

``scripts/element_counts.py`` sorts each element as the check does and
prints the counts per layer. It fails on an element that the check would
leave out with its second node outside every outline, or on one with
current on no shape. It failed as expected on the two bad files above
(the 50 mA element, and 1 mA on Metal3 off every shape), and passed on both
runs.

Not checked: the rail widths come from the DEF and the limits from the
technology LEF's average DC current density, as in the check. The row
cells', pads' and macros' own metal is not judged. The cell power near the
rails is sign-off's, at the typical corner in ``func``.
