Clock tree and repair cells inside the regions
==============================================

Run 16's tree stage left ten sg13g2_buf_16 leaves 270 to 630 um from their
registers, and the ECO moved them. This run finds the cause and fixes it
in the clock tree stage, with the wire file of run 17a in the flow. Runs
17b to 17d are its steps, each with sign-off's timing on the routed layout
(``signoff run --only timing``); run 17 is the last of them, which went on
to the whole sign-off.

Cause
-----

The layout tool's tree builder puts each new cell only where it may
legally stand, and every placement region admits only the cells of its
group. The leaves of bank C0's registers, which stand in a 50 um band
between two macros, therefore went past the next macro and the next bank's
band to the first free row, y = 1,530.9 um, and those of bank C3 to
y = 797.6 um. The tree builder's own report showed what that cost:

.. code-block:: text

   run 16:  Latency 2409.0 - 3068.1 ps, skew 659.1 ps, largest slew at a register 412.5 ps, wire 286730 um
   run 17b: Latency 2157.6 - 2261.7 ps, skew 104.1 ps, largest slew at a register 84.9 ps, wire 170630 um

The tree stage now lifts the regions while each tree is built and puts them
back with their members, and the tree's cells join the region where they
stand. The ECO no longer moves leaves. Two tries failed first. Run 17b-1 put
each region back with every old member and stopped in the tree stage with
an error, because the second tree build had deleted some of them. Run 17b-2
put back the members that still existed, by name; the second build had
given some new cells the names of old ones, so one leaf of C0 joined the
edge generators' region, detailed placement carried it 1,720 um away, and
the stage ended at -1.342 ns of setup and -1.014 ns of hold on the flow's
estimate. It was stopped. Members that drive a clock are now left to join
by place.

Steps
-----

Run 17b (regions lifted for the trees) met the tree's figures above, but
one functional path failed sign-off:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.2859 ns, u_core/u_ring_rst_sync/stage[0]$_DFF_PN0_/Q to u_core/u_rx_rst_sync/stage[0]$_DFF_PN0_/SCD

The new placement had put a ring interface flop and a receiver flop next to
each other on a scan chain. The functional mode times that hop between
ring_clk and bclk, which share no signal and have no bound, at the nearest
pair of edges 40 ps apart. The scan stitch now puts a clk flop between any
receiver and ring flop that meet on a chain (one move in run 17c); a hop
between clk and either of the two has the crossings' bound of one core
period.

Run 17c-1 (the stitch fixed) passed every slack check (setup +0.353 ns,
hold +0.082 ns), but one memory output was over its capacitance limit:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_asrc/u_coef3/u_sram/A_DOUT[26] 159.8 fF (at most 64)

Its pin buffer, meant to stand right outside the keep-out in C3's band,
had been placed 314 um north for the same reason as the leaves. The memory
pin buffers are now inserted with the regions lifted (run 17c). Lifting them
around every repair as well was tried in run 17c-2 and dropped: repair then
moved cells out of their regions, detailed placement pulled them back, and
the tree stage ended at -4.57 ns of setup on the flow's own estimate, so
the run was stopped there.

Run 17c passed every sign-off timing check. On it, the project's bank path check put C3's hop from the macro clock
to its data registers at +0.391 ns over 1,936 um, where the other banks
have 1.19 ns or more: a max-capacitance buffer from repair stood 300 um
north of C3's band, between a pin buffer and a data register that both
stand in it. In run 17d every repair cell whose neighbours all belong to
one region goes to the centre of their pins and joins that region before
detailed placement (56 cells at placement, 154 in the tree stage). That
rule missed chains: C3's hop read +0.164 ns, its memory output now reaching
the register through four buffers of no group, the first at the band's
west end and the next two 260 um north. Run 17 takes each chain of
buffers and inverters of no group as a whole: if its outside neighbours all
belong to one region, the chain goes to the centre of their pins and joins
it (447 cells at placement, 775 in the tree stage, 10 at global routing,
18 in the ECO). C3's hop then read +1.218 ns, and every bank's hop from the
macro clock to its data 1.01 ns or more.

Results
-------

Sign-off's figures on the routed layouts (``--only timing``); run 16's from
its whole sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17b
     - Run 17c
     - Run 17d
     - Run 17
   * - Setup (ns)
     - +0.258
     - -1.286 (scan hop)
     - +0.402
     - +0.167
     - +0.557
   * - Hold (ns)
     - +0.026
     - +0.080
     - +0.079
     - +0.079
     - +0.077
   * - clk skew (ns)
     - 1.341
     - 0.237
     - 0.180
     - 0.238
     - 0.141
   * - Port skew (ns)
     - 1.116
     - 0.145
     - 0.096
     - 0.140
     - 0.076
   * - Clock pin slew, typical (ps)
     - 109.0
     - 95.3
     - 55.6
     - 54.7
     - 55.3
   * - Clock latency (ns)
     - 2.468
     - 2.091
     - 2.086
     - 2.046
     - 2.021
   * - C3, macro clock to data (ns)
     - +0.370
     - not run
     - +0.391
     - +0.164
     - +1.218

The memory clock lead, read at the tree stage on estimated wires, went
from 0.22 to 0.87 ns across the banks in run 17b to 0.40 to 0.68 ns in
run 17 (0.5 ns designed). Sign-off counts only the registers in its skew,
so the lead stands apart from it.

Not done: the ECO's hold repair after stronger clock leaves did not run in
any of these steps (no leaf was over its bound), so it is still untested
on a case that needs it.
