160 MHz on the layout of 2.0
============================

Release 3.0 signs off the same chip with ``clk`` at 6.25 ns. Each layout
below ran ``make synth final NUM_CORES=8`` in a clean clone of its commit
with an empty build folder, and sign-off (signoff 1.6d) ran on its final
layout with the checks named.

Before: release 2.0 at 6.25 ns
------------------------------

Run 24a rebuilt 2.0's layout from commit 0a7976e (whose RTL, constraints and
flow are those of ef8c9ad) and timed it with the SDC at 6.25 ns
(``--only slack``). Setup missed by 0.377 ns at the slow corner, at 35 of
16,343 clocked endpoints, 4.04 ns in all. Hold stayed at +0.078 ns, and
every other mode and corner passed. All 35 endpoints are arithmetic at the
end of long adder chains:

.. list-table:: Run 24a, setup at 6.25 ns, slow corner, by unit
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ns)
     - Worst path
   * - Filter lanes 0 to 2
     - 19
     - -0.38
     - ``coefficient[1]`` to ``partial_low[28]``, 31 cells
   * - Cubic predictor
     - 10
     - -0.30
     - to ``rise[17]``
   * - Rate tracker
     - 3
     - -0.13
     - to ``error[21]``
   * - Newton solver
     - 3
     - -0.03
     - to ``partial_low[31]``

The flow's own figure on this layout was -0.73 ns at 7.142 ns, on a path
that sign-off never times in ``func``. With the test controls free, the flow
bounded ``rst_n`` at the core period through the scan reset bypass to every
flop's reset pin: 13 buffers in series from the pad, the two delay cells,
the bypass mux and 25 more buffers to a bank register (-0.85 ns at
placement). Repair spent its effort on that net, and the clocked paths that
sign-off reads were left at +0.5 ns.

Changes
-------

Run 24b (commit af77031) moved the functional SDC to 6.25 ns and bounded
``rst_n`` in the flow only to the reset synchronizers, with the bypass at
the scan mode's 30 ns, and raised the memory clock lead from 0.5 to 0.7 ns,
since the read hop from the macro clock to the bank data bound (+0.015 ns
on 2.0's layout at 6.25 ns). Synthesis at 6.25 ns gave the same area
(utilization 51.42% against 51.29%). Sign-off's slack passed at 6.25 ns:
clocked paths +0.629 ns (bank C2's read into its data register), hold
+0.046 ns. Its worst setup figure, +0.115 ns, was ``rst_n`` to a data input
of a bypass mux in the register file, a stub that case analysis cuts in
``func`` and that the flow, with ``test_mode`` free, timed on to the flops
at 30 ns. DRC, LVS, electrical, clocks, antenna and the crossings passed.
The layout at 6 threads had the same final DEF as at 8.

A review of 24b found the stub case (a rerun could lose its 0.1 ns
unseen), a name pattern that also matched three tie cells and silently fell
back in synthesis, and comments that overstated the lead. Run 24c (commit
d02e657) bounds ``rst_n`` at the core period to the eight synchronizer
stages' reset pins in sign-off and in the flow alike, and the SDC stops
unless it finds exactly eight. Synthesis now reads the bypass at 30 ns as
the flow does, so its netlist changed (estimated worst -0.89 ns against
-1.03 ns) and the layout with it.

.. list-table:: Figures at 6.25 ns, slow corner unless named
   :header-rows: 1

   * - Figure
     - 24a (2.0)
     - 24b
     - 24c
   * - Flow's worst setup after routing (ns)
     - -0.65 (at 7.142 ns, bypass)
     - +0.628
     - +0.163
   * - Sign-off setup, all checks (ns)
     - -0.377
     - +0.115
     - +0.206
   * - Sign-off setup, clocked paths (ns)
     - -0.377
     - +0.629
     - +0.318
   * - Hold, fast corner (ns)
     - +0.078
     - +0.046
     - +0.070
   * - Clock skew (ns)
     - 0.307 (run 23b)
     - 0.246
     - 0.279
   * - Clock pin slew, typical (ps)
     - 59.4 (run 23b)
     - 103
     - 54.5
   * - Port skew (ns)
     - 0.081 (run 23b)
     - 0.136
     - 0.179

In 24c the flow's worst path after routing and sign-off's are the same
path, the recovery check from ``u_core_rst_sync/stage[1]`` to the
scheduler's ``port_data[15]`` (+0.163 ns in the flow, +0.206 ns in
sign-off). Sign-off's worst clocked path is the solver's ``product[0]`` to
``term_t[21]``.

Power and repair
----------------

On 24c, sign-off's power is 63.34 mW on the 160 MHz workload (goal 69.43)
and 55.52 mW on 2.0's workload at 140 MHz (goal 60.75, 2.0 drew 55.96),
and the IR drop check passed at both. ``make repair-report`` on the 140 MHz
run: repair upsized 322 cells (0.87 mW) and added 4,511 setup buffers
(2.00 mW) and 994 hold buffers (0.08 mW). The clock tree's 1,802 cells
draw 9.75 mW.

Not done
--------

The clock tree was not changed. In 24b, skew cost 0.06 to 0.23 ns on 53
register paths within 0.3 ns of the worst clocked path, and none failed.
In 24b the memory clock buffers stood 116 to 501 um from their macros'
clock pins (C3's clock pin saw 310 ps of slew at the slow corner, within
the macro's limit, which sign-off's clock slew check does not count), and
the tree reached 0.46 to 0.70 ns of the 0.7 ns lead. Neither was measured
again on 24c. Both are listed as weaknesses.
