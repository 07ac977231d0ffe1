Runs
====

Each row is one run of the flow on this design. A run that decided
something has a record beside this file. Slacks are at the slow corner in
``func`` (hold at the fast corner once the clock tree is built), area is
the core's. A slack marked (flow) is the flow's own figure, with the test
controls free and wires estimated; the others are sign-off's, on extracted
wires. Overflow is the tracks over the global router's reduced capacity.
Utilization grew from 54.5% at placement to 59% with the trees, hold
buffers and repairs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Core area (mm2)
     - Record
   * - 01 lane count
     - 5faee08
     - Synthesis, three and four lanes
     - +0.10, +0.11 (estimate)
     - 0
     - not judged
     - n/a
     - n/a
     - n/a
     - 01-lane-count.rst
   * - 02 region buffers
     - before 5faee08 (trial netlist)
     - Detailed placement
     - not kept
     - not kept
     - not judged
     - not judged
     - n/a
     - n/a
     - 02-region-buffers.rst
   * - 03 placement
     - dcbee47
     - Detailed placement
     - +0.365
     - 0
     - -0.64 (no tree)
     - 0 (estimate)
     - n/a
     - 2.580
     - 03-placement.rst
   * - 04 clock tree depth
     - trial scripts before fb27351
     - Clock tree, before repair
     - -2.272 (flow)
     - -86.0
     - -0.370
     - not judged
     - not judged
     - 2.580
     - 04-clock-tree-depth.rst
   * - 05 memory clock lead
     - trial scripts before fb27351
     - Clock tree
     - +0.427 (flow)
     - 0
     - +0.100
     - not judged
     - not judged
     - 2.580
     - 05-memory-clock-lead.rst
   * - 06 first route
     - trial scripts before fb27351
     - Detailed route
     - -0.419 (flow)
     - -6.1
     - +0.087
     - 564 tracks
     - 216, then 16
     - 2.580
     - 06-first-route.rst
   * - 07 route repair and straps
     - trial scripts before fb27351
     - Detailed route
     - +0.308 (flow)
     - 0
     - +0.096
     - 122 tracks
     - 0
     - 2.580
     - 07-route-repair-and-straps.rst
   * - 08 first sign-off timing
     - trial scripts before fb27351
     - GDS, sign-off timing
     - +0.461
     - 0
     - -0.069
     - 54 tracks
     - 1
     - 2.580
     - 08-first-signoff-timing.rst
   * - 09 no cell moves
     - trial scripts before fb27351
     - GDS, sign-off timing
     - -0.950
     - -23.7
     - +0.114
     - 154 tracks
     - 0
     - 2.580
     - 09-no-cell-moves.rst
   * - 10 second tree
     - fb27351
     - GDS, sign-off timing
     - -0.512
     - -17.5
     - +0.020
     - 103 tracks
     - 0
     - 2.580
     - 10-second-tree.rst
   * - Whole sign-off of run 10
     - fb27351
     - Sign-off, both modes, three corners
     - -0.512
     - -17.5
     - +0.020
     - 103 tracks
     - 571 markers of 7 fill rules
     - 2.580
     - signoff-fb27351.rst
   * - 11 extracted wires
     - trial scripts before 46fbc7d
     - ECO trial on run 10's route
     - -0.222 (flow)
     - -1022 (flow)
     - +0.014 (flow)
     - not judged
     - 0
     - 2.580
     - 11-extracted-wires.rst
   * - 12 bounded tree
     - trial scripts before 46fbc7d
     - GDS, sign-off timing
     - +0.042
     - 0
     - +0.056 func, -2.396 scan
     - 27 tracks
     - 0
     - 2.580
     - 12-bounded-tree.rst
   * - 13 tester inputs
     - trial scripts before 46fbc7d
     - GDS, sign-off timing
     - -3.165 (rst_n)
     - -11.5
     - +0.043
     - 27 tracks
     - 0
     - 2.580
     - 13-tester-inputs.rst
   * - 14 ECO estimates
     - trial scripts before 46fbc7d
     - Routed, sign-off slack
     - -0.341
     - -0.45
     - -0.504 scan (rst_n)
     - 29 tracks
     - 0
     - 2.580
     - 14-eco-estimates.rst
   * - 15 ECO on extracted wires
     - 46fbc7d
     - GDS, sign-off timing
     - +0.134 (clk), recovery -0.008
     - -0.023
     - +0.063 func, -1.08 scan (rst_n)
     - 29 tracks
     - 0
     - 2.580
     - 15-eco-extracted.rst
   * - 16a rebuild of run 15
     - 2078972
     - GDS, sign-off timing and electrical
     - +0.134, recovery -0.008
     - -0.023
     - +0.063 func, -1.08 scan (rst_n)
     - 29 tracks
     - not run
     - 2.580
     - 16a-rebuild.rst
   * - 16b reset chain
     - 5463435
     - GDS, sign-off timing and electrical
     - +0.218
     - 0
     - +0.079 func, +0.026 scan
     - 42 tracks
     - not run
     - 2.580
     - 16b-reset-chain.rst
   * - 16c slew bound, first fill
     - trial of 3b1fff0's bound and 24e0cbf's fill
     - GDS, whole sign-off
     - +0.218
     - 0
     - +0.079 func, +0.026 scan
     - 42 tracks
     - 313,867 markers of 7 rules
     - 2.580
     - 16c-slew-bound.rst
   * - 16d clock leaves moved
     - 3b1fff0
     - Routed, sign-off timing
     - +0.258
     - 0
     - +0.034 func, +0.026 scan
     - 42 tracks
     - not run
     - 2.580
     - 16d-far-leaves.rst
   * - 16e fill along the tracks
     - 24e0cbf
     - GDS, whole sign-off
     - +0.258
     - 0
     - +0.034 func, +0.026 scan
     - 42 tracks
     - 1 (M2Fil.h)
     - 2.580
     - 16e-fill-tracks.rst
   * - 16 Metal2 fill spacing (final)
     - d49482f
     - GDS, whole sign-off
     - +0.258
     - 0
     - +0.034 func, +0.026 scan
     - 42 tracks
     - 0
     - 2.580
     - 16-reset-chain-leaves-fill.rst
   * - 17a wire file of the flow
     - d091950
     - No layout: run 16's database timed again
     - +0.052 (flow, extracted)
     - 0
     - +0.037 (flow, extracted)
     - n/a
     - n/a
     - 2.580
     - 17a-wire-rc.rst
   * - 17b-1 regions lifted, put back with every old member
     - d091950 with a first tree change
     - Clock tree stage, stopped by an error
     - not reached
     - not reached
     - not reached
     - n/a
     - n/a
     - 2.580
     - 17b-tree-regions.rst
   * - 17b-2 regions put back by name
     - d091950 with a second tree change
     - Clock tree stage; stopped in routing
     - -1.342 (flow, estimate)
     - -203 (flow)
     - -1.014 (flow, estimate)
     - not kept
     - not run
     - 2.580
     - 17b-tree-regions.rst
   * - 17b regions lifted for the trees
     - d091950 with the tree change
     - ECO, sign-off timing
     - -1.286 (scan hop)
     - -1.286
     - +0.080
     - not kept
     - not run
     - 2.580
     - 17b-tree-regions.rst
   * - 17c-1 receiver and ring apart, memory pin buffers not yet lifted
     - 71f819b without the memory pin change
     - ECO, sign-off timing (one pin over capacitance)
     - +0.353
     - 0
     - +0.082
     - not kept
     - not run
     - 2.580
     - 17b-tree-regions.rst
   * - 17c-2 regions lifted around every repair
     - 71f819b with a trial change
     - Clock tree stage; stopped
     - -4.567 (flow, estimate)
     - -1840 (flow)
     - +0.100 (flow)
     - n/a
     - n/a
     - 2.580
     - 17b-tree-regions.rst
   * - 17c memory pin buffers with the regions lifted
     - 71f819b
     - ECO, sign-off timing
     - +0.402
     - 0
     - +0.079
     - not kept
     - not run
     - 2.580
     - 17b-tree-regions.rst
   * - 17d repair cells into their region (single cells)
     - 71f819b with a first pull rule
     - ECO, sign-off timing
     - +0.167
     - 0
     - +0.079
     - not kept
     - not run
     - 2.580
     - 17b-tree-regions.rst
   * - 17 first clean run
     - c287748 (flow of 25c273f), clean checkout
     - GDS, whole sign-off; own checks stopped at the pad list
     - +0.557
     - 0
     - +0.077
     - 0 tracks
     - 0
     - 2.580
     - 17-closing-signoff.rst
   * - 17 repair chains into their region (final)
     - 25c273f; closing run from a clean checkout of 143a72b
     - GDS, whole sign-off
     - +0.557
     - 0
     - +0.077
     - 0 tracks
     - 0
     - 2.580
     - 17-closing-signoff.rst
   * - 17 rebuilt for the ECO
     - 7697a7b, from synthesis (sources newer than the kept build)
     - Final DEF; identical to run 17's (md5 ebabb6b6)
     - +0.311 (flow, extracted)
     - 0
     - +0.081 (flow, extracted)
     - n/a
     - not run
     - 2.580
     - 18-eco-fault-filter.rst
   * - 18a ECO, settle flops in their region
     - c2f6e30 with the first stage
     - ECO stage, legalizer failed (DPL-0036)
     - not reached
     - not reached
     - not reached
     - n/a
     - n/a
     - 2.580
     - 18-eco-fault-filter.rst
   * - 18a-2 ECO, window grown on failure
     - c2f6e30 with the first stage
     - ECO stage, stopped by a script error (a destroyed filler cell left locked)
     - not reached
     - not reached
     - not reached
     - n/a
     - n/a
     - 2.580
     - 18-eco-fault-filter.rst
   * - 18b ECO, repair before routing
     - c2f6e30 with a second stage
     - ECO stage, 179 hold buffers over the die, 13 overlaps (DPL-0033)
     - -0.182 (flow, estimate)
     - -0.243 (flow)
     - +0.081 (flow)
     - n/a
     - n/a
     - 2.580
     - 18-eco-fault-filter.rst
   * - 18c-1 ECO, routed without path repair
     - c2f6e30 with a third stage
     - ECO stage; the filter's output is the chip's worst path
     - +0.206 (flow, extracted)
     - 0
     - +0.081 (flow, extracted)
     - n/a
     - not run
     - 2.580
     - 18-eco-fault-filter.rst
   * - 18c ECO, repair after routing (records 18c to 18f)
     - 5b01da4
     - GDS, whole sign-off of the ECO: clock slew 58.3 ps, chains unbalanced
     - +0.556
     - 0
     - +0.077
     - n/a
     - 0 (main rules)
     - 2.580
     - 18-eco-fault-filter.rst
   * - 18c-2 ECO, trees after placement, chains shared out
     - 5b01da4 with a trial change
     - ECO stage; path repair only resized two cells
     - +0.311 (flow, extracted); new paths +0.339
     - 0
     - +0.081 (flow, extracted)
     - n/a
     - not run
     - 2.580
     - 18-eco-fault-filter.rst
   * - 18d ECO, trees after placement, chains shared out, long wires buffered
     - 814b917 (development run)
     - ECO stage and final DEF; floorplan and scan check
     - +0.311 (flow, extracted)
     - 0
     - +0.081 (flow, extracted)
     - n/a
     - not run
     - 2.580
     - 18-eco-fault-filter.rst
   * - 18 fault filter ECO (final)
     - 814b917; closing run from a clean checkout
     - GDS, whole sign-off of 1.0 and 1.1
     - +0.563
     - 0
     - +0.077
     - n/a
     - 0
     - 2.580
     - 18-closing-signoff.rst
   * - 19a fill on the Activ raster, development
     - b361a91 (development runs)
     - GDS of 1.0 with both fills; kit's deck on four clipped windows; LVS
     - n/a
     - n/a
     - n/a
     - n/a
     - GFil.j 0 on the windows (old fill 299 and 539); LVS 24 of 24
     - 2.580
     - 19-fill-extra-rules.rst
   * - 19 fill on the Activ raster (release 1.2)
     - 38fd716; closing run from a clean checkout
     - GDS of both layouts, whole sign-off and the kit's extra rules of both
     - +0.563
     - 0
     - +0.077
     - n/a
     - 0, extra rules 0
     - 2.580
     - 19-closing-signoff.rst, 19-fill-extra-rules.rst
   * - 20 rebuild of 1.2, tool rows again, fill checks' targets mended
     - 2189f0a, then the mended targets (development run)
     - GDS of both layouts (databases as in run 19); mutants and routing again; density and XOR
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 2.580
     - 20-rebuild-review.rst
   * - 21a fault filter in the sources, 1.2 flow
     - 585957e
     - GDS; whole sign-off
     - +0.630
     - 0
     - +0.053
     - n/a
     - 0
     - 2.589
     - 21-rollin-baseline.rst
   * - 21b outline fixed at RTL freeze (power baseline)
     - d729fd5
     - GDS; whole sign-off
     - -0.691
     - -1.292
     - +0.079
     - n/a
     - 0
     - 2.580
     - 21-rollin-baseline.rst
   * - 22a clock gates in the converter
     - 99d3ac5
     - GDS; whole sign-off
     - +0.864
     - 0
     - +0.045
     - n/a
     - 0
     - 2.580
     - 22-clock-gating.rst
   * - 22b-1 clock gates in the front end, registers and edge generators, first try
     - ebc61aa's RTL before commit 263b6f1 (development run)
     - Stopped in the clock tree stage: the memory clock taps read a missing rise arrival as a number
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.580
     - 22-clock-gating.rst
   * - 22b clock gates in the front end, registers and edge generators
     - ebc61aa
     - GDS; whole sign-off
     - +0.515
     - 0
     - +0.078
     - n/a
     - 0
     - 2.580
     - 22-clock-gating.rst
   * - 23a first closing run of 2.0
     - e16e97c
     - GDS; make signoff (sign-off failed on three pending rows of the record that nothing failed under)
     - +0.515
     - 0
     - +0.078
     - n/a
     - 0
     - 2.580
     - 23-closing-signoff.rst
   * - 23b closing run of 2.0 (release 2.0)
     - ef8c9ad
     - GDS; make signoff, SIGNOFF OPEN (mutants, routing)
     - +0.515
     - 0
     - +0.078
     - n/a
     - 0
     - 2.580
     - 23-closing-signoff.rst
   * - 24a release 2.0 at 6.25 ns
     - 0a7976e
     - GDS; sign-off slack at 6.25 ns
     - -0.377
     - -4.04
     - +0.078
     - n/a
     - n/a
     - 2.580
     - 24-speed-grade.rst
   * - 24b 6.25 ns constraints, memory clock lead 0.7 ns
     - af77031
     - GDS; sign-off slack, DRC, LVS and more
     - +0.115
     - 0
     - +0.046
     - n/a
     - 0
     - 2.580
     - 24-speed-grade.rst
   * - 24c reset bound at the synchronizers in sign-off and flow
     - d02e657
     - GDS; sign-off slack, clocks, power, IR
     - +0.206
     - 0
     - +0.070
     - n/a
     - n/a
     - 2.580
     - 24-speed-grade.rst
   * - 25 first start of the closing run, stopped
     - 4119e06
     - GDS and views; stopped at the views' Liberty read-back (SDC found no reset synchronizer on the board)
     - +0.163 (flow)
     - 0
     - +0.073 (flow)
     - n/a
     - n/a
     - 2.580
     - 25-closing-signoff.rst
   * - 25 closing run of 3.0 (release 3.0), 160 and 140 MHz
     - 56a4e90
     - GDS; make signoff, SIGNOFF OPEN in both grades (mutants, routing)
     - +0.206 (160 MHz), +1.098 (140 MHz)
     - 0
     - +0.070
     - n/a
     - 0
     - 2.580
     - 25-closing-signoff.rst
   * - 26a 3.0's sources rebuilt, TM2.bR checked
     - 8a48df2
     - GDS; the project's TM2.bR check: 2 markers on the core ring
     - +0.163 (flow)
     - 0
     - +0.073 (flow)
     - n/a
     - n/a
     - 2.580
     - 26-closing-signoff.rst
   * - 26 development build, ring nets 5 um apart
     - 75012f5 (as uncommitted changes on 14750a4)
     - GDS; TM2.bR check: no marker; sign-off slack and electrical pass (IR stopped); the same final DEF as run 26
     - +0.017 (flow)
     - 0
     - +0.078 (flow)
     - n/a
     - 0
     - 2.580
     - 26-closing-signoff.rst
   * - 26 closing run of 3.1 (release 3.1), 160 and 140 MHz
     - 75012f5
     - GDS; make signoff, SIGNOFF OPEN in both grades (mutants, routing); the tm2 step's self-test wrote no report, passed with dd4b454 on the same build
     - +0.054 (160 MHz), +0.946 (140 MHz)
     - 0
     - +0.075
     - n/a
     - 0
     - 2.580
     - 26-closing-signoff.rst
