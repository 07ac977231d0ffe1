Physical design
===============

The chip is laid out flat in one level, ``pwmc``, from the synthesized
netlist of ``pwmc_chip``. The layout follows the data flow: samples enter on
the west, the filter lanes and their crossbar sit in the middle, the
solver and the edge generators follow to the east, and the eight memory
banks stand in two tiers along the north and the south core edges, their
pins facing the centre. The flow is the stock open flow for IHP SG13G2,
driven by the scripts and settings in ``flow/``. It runs the stock stages up
to placement, and its own stages for the clock tree, global and detailed
routing, an ECO on extracted wires and the GDS.

Outline
-------

The outline is derived from the synthesized area, so it is computed again
whenever synthesis gives a new netlist. The core holds the standard cells
and the macros at 52% utilization. Every flop is counted at the size of its
scan twin, because the flops are replaced by scan flops right after the
floorplan is made. The core is square, with its width rounded up to the
0.48 um site and its height to the 3.78 um row.

Each side of the die adds 140 um of seal ring and bond pad, the 180 um
depth of the pads, and 40 um for the core power ring and its clearance, so
360 um in all (rounded up to the site and row grid). If the 18 pads of a
side, each with at least 2 um of filler beside it, do not fit between the
corners, the margins grow until they do, and the core keeps its size.

.. list-table:: Outline of the current netlist
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, flops at scan size
     - 37,258 cells, 770,044 um2 (7,886 flops)
   * - Macros
     - 8, 570,676 um2
   * - Core side, sqrt((770,044 + 570,676) / 0.52)
     - 1,605.7 um, laid out as 1,606.08 x 1,606.50 um (3,346 sites, 425 rows)
   * - Core origin
     - (360.00, 362.88) um
   * - Die
     - 2,326.08 x 2,332.26 um
   * - Pad pitch between the corners
     - 93.67 um (north, south), 94.01 um (west, east)

The first estimate, 31,000 cells of about 20 um2 (0.62 mm2), gave a core
of about 1,510 um and a die of about 2,230 um. The netlist (three lanes)
has 24% more cell area with its scan flops, so the core and the die are
96 um larger. Below a core of about 1,160 um the pads, not the
core, would set the die.

Pad ring
--------

The pads are taken from the chip top in the order in which it lists them,
side by side: west and east from bottom to top, north and south from left
to right. The pad script reads that order from the source and stops if a
pad of the netlist has no side or a listed pad is missing. Each side's 18
pads are spread at an even pitch between the corner cells, which leaves
about 14 um between neighbours. The gaps are closed with I/O
fillers, which keeps supply pads from abutting. A 70 um bond pad is placed
outside every pad, inside the seal ring.

The pad list gives every pad's cell, net, drive and position in the final
layout. ``flow/pad_list.py`` writes it from the final DEF and stops if the
ring does not follow the pinout: the signal pads on their sides, 18 pads a
side, 8 core and 9 IO supply pairs on the west, north and south sides, and
one IO pair between the two groups of PWM pads.

The scan inputs drive nothing until the chains are stitched, so
synthesis must keep their pads (the synthesis script marks every
``u_pad_*`` instance as kept).

Memory tiers
------------

Two C banks side by side need 1,570 um, which is about the whole core width,
so each edge holds two tiers of one C bank (784.48 x 118.78 um) and one H
bank (416.64 x 118.78 um). The banks are found by their hierarchy, and banks
0 and 1 go north, 2 and 3 south, the outer tier first.

.. list-table:: Tiers
   :header-rows: 1

   * - Tier
     - Banks
     - Orientation
     - Position (y of the macro's lower edge)
   * - North outer
     - C0 west, H0 east
     - R0, pins on the lower edge
     - flush with the core top
   * - North inner
     - C1 west, H1 east
     - R0
     - 90 um below the outer tier
   * - South inner
     - H2 west, C2 east
     - MX, pins on the upper edge
     - 90 um above the outer tier
   * - South outer
     - H3 west, C3 east
     - MX
     - flush with the core bottom

Each tier is centred on the core with a 300 um gap between its two banks,
which leaves 52.3 um at each end of the tier. The gaps of both tiers on one
edge line up, so they form a corridor from the pads to the centre. On the
north edge it lies under the clock, mute, fault and interrupt pads, beside
the ring pads, and on the south edge under the scan inputs and the scan
enable. The south tiers mirror the north ones through the core
centre, so the two corridors lie 184 um east and west of the centre line.

Every macro has a hard keep-out of 20 um on all sides, and the rows are cut
back to it. The 90 um channel between two tiers is therefore 50 um of rows
between two keep-outs. It holds the outer banks' request and data registers,
which then reach the crossbar through the corridor. Where the channel opens
into the corridor (its mouth), a partial blockage holds the cell density to
30%, so that the wires of the outer banks can turn into the corridor.

Placement regions
-----------------

Regions keep the units where the data flow wants them. Each region holds
every cell whose hierarchy path matches it, and its boxes are sized from the
cells' area at 60% fill. All regions are inclusive, so other cells may share
their rows.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Cells (hierarchy)
     - Boxes
   * - ``bank_histN``, ``bank_coefN``
     - ``u_core/u_asrc/u_histN``, ``u_core/u_asrc/u_coefN``
     - Band along the macro's pin edge over its whole width, from the
       keep-out to 100 um from the pins. For the outer tier the band is the
       50 um of rows in the channel.
   * - ``registers``
     - ``u_ring_if``, ``u_reg_file``
     - North corridor: the gap of the outer tier, and the gap of the inner
       tier, grown downwards as far as the cells need.
   * - ``front_end``
     - ``u_tdm_rx``, ``u_sample_cdc``, ``u_rate_tracker``
     - Column at the west core edge, beside the TDM pads.
   * - ``edges``
     - ``u_edge_path/g_edge[*].u_edge``, ``u_carrier``
     - Column at the east core edge, beside the PWM pads.
   * - ``solver``
     - ``u_edge_path/u_pred``, ``u_solver``, ``u_requant``
     - Column west of the edge column, 20 um apart from it.
   * - ``crossbar``
     - ``u_asrc/u_xbar``
     - Square at the centre of the lane block.
   * - ``lanes``
     - ``u_asrc/g_lane[*].u_lane``
     - Frame round the crossbar square.

Legalization keeps cells that belong to no region out of every region. The
buffers and tie cells that repair adds after the regions are made belong to
none, so before legalization each of them joins the region in which it
stands, and each tie cell is first moved beside the pins it holds and out of
any keep-out. Without this, the buffers on a bank's wires were pushed out of
the channel: on a trial netlist with four lanes the worst setup slack at
placement was -0.54 ns, and +0.32 ns with it.

The columns fill the central band between the inner tiers' bank bands (752
um high). The lane block is centred on the core if the front end and the
solver leave room, and otherwise as near to the centre as they allow. With
the current netlist its centre lies 129 um west of the core centre. The
crossbar to lane paths and the bank to crossbar paths have a whole cycle,
and the bank data registers, which have about 1.2 ns for their wire, stand
within 100 um of the data pins.

Power grid
----------

The core supply is one net pair, ``VDD`` and ``VSS``, fed from the eight
core supply pad pairs on the west, north and south sides.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width, pitch
   * - TopMetal1, TopMetal2
     - Core ring, 5 um from the core, 5 um between the nets (the kit's recommended rule TM2.bR)
     - 10 um
   * - TopMetal1, TopMetal2
     - Straps from the ring to each core supply pad's rail, two a pad
     - 10 um
   * - TopMetal1 (vertical), TopMetal2 (horizontal)
     - Stripes over the core
     - 4 um, 60 um
   * - Metal5
     - Straps over each macro, crossing its Metal4 pins ``VDD!``,
       ``VDDARRAY!`` and ``VSS!``
     - 3 um, 15 um
   * - Metal1
     - Rails on the rows, joined to TopMetal1 by via stacks
     - 0.44 um

The stock ring joins the pads only on the sides where the ring runs vertically,
so the straps to the pads are drawn by the flow's own script. A strap that
has to cross the other net's ring or rail is taken on the other top metal,
with vias at its ends.

The static drop is estimated at placement with the solver of the flow,
feeding each rail only where its straps meet the supply pads. Power comes
from the timing libraries at the slow corner with every net toggling once in
five clocks (activity 0.2), except the test controls and their buffer trees,
which are held still as in functional operation. Every wire of the grid is
held to the DC current limit of the technology LEF at its narrowest grid
width on that layer, and every via at the fewest cuts of any grid via on its
layer (10 for Via1 to Via4, 4 for TopVia1 and TopVia2), because the solver
does not report the cut count. Pad pins and the macros' own pins are left to
their makers.

Scan
----

After the floorplan, every flop is replaced by its scan twin
(sg13g2_dfrbpq to sg13g2_sdfrbpq, sg13g2_dfrbp to sg13g2_sdfrbp), under its
own name and on its own nets, and its SCE pin is tied to the scan enable
pad. At the end of global placement the flops are cut into three vertical
strips of equal count, one chain each. A chain runs up the west half of its
strip and down the east half, so that both of its ends lie near the scan
pads on the south side, and within each half it sweeps horizontal bands of
20 um, turning at the end of each band. The first and the last flop of a chain is never a
synchronizer's first stage (``stage[0]`` of an instance of ``pwmc_sync`` or
``pwmc_reset_sync``). The chains go from ``scan_in[k]`` to ``scan_out[k]``
(chain k), and the tie cells that held the scan outputs low are removed.
The last flop of each chain reaches its pad through an sg13g2_and2_1
(``scan_out_gateK``) whose other input is ``test_mode``, so ``scan_out`` is
0 in functional operation. Without the gate, two scan outputs showed SRAM
data, which is unknown after reset.

In the scan mode the tester drives every input on the clk edge at its pad
with no minimum delay, while the clock reaches the flops 2.2 to 2.9 ns later
at the slow corner. Each tester input pad (``TEST_INPUT_PADS``: ``mute_n``,
``fault_n``, ``scan_en``, ``scan_in``, ``tdm_fsync``, ``tdm_sd`` and
``ring_sdi``) therefore drives its loads through a chain of five
sg13g2_dlygate4sd3_1 between the pad and all of its loads. The chain holds every load of the
input at once, where hold repair would pad each load on its own. Without the
chains, hold failed by up to 2.4 ns at 2,077 endpoints.
``rst_n`` (``RESET_INPUT_PAD``) also has a bound of one core period in the
functional mode, from its pad to the reset synchronizers, which stand about
0.8 mm from it in the west half of the core (run 15). Its chain has two delay cells, followed by an
sg13g2_buf_16 that drives the net, so that no delay cell drives the long
wire. Five cells with the last one driving the wire missed the functional
bound by 3.1 ns (run 13); without a chain, removal in the scan mode missed by
1.08 ns at the slow corner and hold by 0.51 ns (run 15). Placement puts the
chains' cells where timing puts them, not beside the pads: in run 17 the
farthest cell of a chain stood 240 to 1,150 um from its pad, and the
regions' pull of repair chains can carry a chain whose loads all lie in one
region into that region.
Repair leaves the ``scan_en`` net alone until then. It then reaches every
SCE pin, the clock gates' test enables among them, through a tree of
sg13g2_buf_4 built by location, with at most eight loads a buffer.
A receiver flop and a ring interface flop never follow each other on a
chain. The functional mode times each hop of a chain between its flops'
clocks, and bclk and ring_clk share no signal and have no bound, so the
stitch puts a clk flop between the two; a hop to or from clk keeps the
crossings' bound of one core period. The chain order is written to
``scan_chains.txt`` in the build folder, a line for each flop (chain,
position from the scan input, instance).

Routing layers
--------------

Signals route on Metal2 to Metal5, with Metal1 for cell pins. The grid uses
Metal5, TopMetal1 and TopMetal2. The tracks of Metal1 to Metal5 are laid on
the cells' own grid, 0.48 um apart for vertical wires and 0.42 um for
horizontal ones. During placement every layer is reduced by 10% only. Global
routing takes 40% of the capacity of Metal2, 30% of Metal3 and 15% of Metal4
and Metal5 away, which leaves the detailed router room for pin access. The
first route, with 65% taken from Metal2 and 50% from Metal3, crowded the
corridor between the north tiers.

Clock tree
----------

The memories' clock pins are taken off the clock net before the tree is
built, so the tree reaches the registers alone. Its leaves drive at most
eight clock pins, the fanout limit of the cell library, and no distance
between buffers is given, since 100 um gave a tree of 38 levels.

The placement regions are lifted while each tree is built and put back
afterwards, and the tree's cells join the region where they stand. The tree
builder places its cells only where they may legally stand, and a region
admits only its group, so with the regions in place the leaves of the bank
registers stood past the next bank's band, 270 to 630 um from their
registers, and the tree had 659 ps of skew (run 16). With the regions
lifted its skew is about 100 ps. The stage reports the leaf that stands
farthest from the centre of its registers.

After the first tree, timing is repaired with cell moves allowed, which
pulls the registers of late paths together. The tree is then built again
where the registers now stand, and every later repair sizes and buffers
without moving cells (``ROUTED_MOVE_SEQUENCE``). Without the second tree,
repair carried registers up to 900 um from their leaves.

The tree builder of the router takes two bounds of its own, which
``tools/cts_options.tcl`` gives it. The skew that it may add on purpose to
help late paths is held to 0.4 ns, and the slew at the registers' clock pins
to 0.12 ns at the slow corner. Unbounded, the second tree spent 1.07 ns of
skew on the paths that setup repair had not closed, and its leaves were too
weak for the clock slew limit at the typical corner.

Each memory's clock pin is then driven by its own sg13g2_buf_4 just outside
the keep-out. The buffer is hung on the branch of the tree whose arrival,
plus the buffer's delay, comes nearest to the mean arrival at the bank's
registers less 0.5 ns (``MEMORY_CLOCK_LEAD``). Branches more than 1 mm away
are not used, and each mm of wire to a branch counts as 0.5 ns in the choice. The branches are chosen twice, the
second time with each buffer's measured delay. The early clock gives each
memory's read 0.5 ns more before the data register. The constraints are
read again on the built tree, so that the port delays count from the
registers' mean clock arrival.

Routing and repair
------------------

Global routing first puts an sg13g2_antennanp diode beside each memory input
and beside each gate that a memory output drives, because the memory views
carry no antenna areas. Timing is then repaired on the global routes, with
``repair_timing`` alone. ``repair_design`` at this stage buffered about
4,800 nets against crosstalk, which no limit asks for, and doubled the
overflow. Antennas are repaired after the global route and again after
detailed routing, which also places the fill cells (without decap cells,
which break the Metal1 spacing next to some cells).

Every stage estimates wires with ``flow/layer_rc.tcl`` instead of the
platform's file, which gives each via 2 ohm where the technology LEF gives
20 and leaves that value in the database for the extraction. The file holds
the technology LEF's resistance for every metal and cut layer and a
capacitance per layer fitted to sign-off's extraction of run 16, scaled by
1.12 at the slow corner and 0.88 at the fast one. ``flow/fit_layer_rc.py``
writes it from a routed DEF and sign-off's typical SPEF.

Repair places each new cell outside every region, since only the region's
group may stand there. Before each detailed placement, a chain of buffers
and inverters of no group whose neighbours all belong to one region
therefore goes to the centre of their pins and joins that region, and the
memory pin buffers are inserted with the regions lifted. Without this, a
chain from a memory output of C3 to its data register stood 300 um away.

The ECO stage times the routed wires as sign-off does. Note that the
router's extraction reaches the timer only through a SPEF file, so the stage
writes one and reads it back, once for each corner, with the capacitance
scaled by 1.12 at the slow corner (maximum RC) and by 0.88 at the fast one
(minimum RC). On run 16's database its worst setup, hold and clock slew
then came within 5 ps, 3 ps and 2.7 ps of the same timing on sign-off's
SPEF. Nets to the bond pads are left out of these files, because the
extraction gives the pad metal of each input pad 1.5 pF that sign-off does
not see. The stage then buffers every memory pin over its slew or
capacitance limit and reads its SPEF files back, because the pin buffers
estimate every net from the placement. It repairs setup (0.05 ns margin)
and hold (0.08 ns), buffers the memory pins that hold cells slowed, places
the new cells and reroutes every net whose pins changed. A layout that keeps
the setup margin, meets hold and every limit is left as it is. ``repair_design`` is not called here, because
on extracted wires it strung buffers along the reset tree. A driver that the
new wires still leave over its slew or capacitance limit then takes the next
drive strength, as does a clock leaf whose registers see more than 0.2 ns
of clock slew at the slow corner (``CLOCK_PIN_SLEW``), and their nets are
routed once more. Sign-off allows 150 ps at the typical corner; on run 16
the worst clock pin read 172 ps at the slow corner and 109 ps at the typical
one, so 0.2 ns at the slow corner keeps a margin. Hold is repaired once
more if the stronger leaves break it.

Power grid straps
-----------------

The straps between the core ring and the supply pads are drawn by
``flow/pad_straps.tcl``. Every coordinate is snapped to twice the
manufacturing grid, so that a via's centre keeps its cut on the grid. Each
strap tries the pairs of top metal and pad rail in turn and takes the first
that meets the pad's obstruction only on its own pin, and keeps clear of the
other net and of its own net's stripes except the ring wire that it meets.
A strap via that would come near one of the grid's own vias is left out.

GDS
---

The final DEF and netlist are written from the ECO's database, and OpenROAD
writes ``final.odb`` from the DEF, because sign-off reads the database and
OpenROAD cannot read the router's own. ``flow/stream_gds.py`` streams the
DEF with the cells', pads' and memories' GDS in KLayout. The seal ring comes
from the kit's ``sealring.py`` on the die outline. ``flow/fill_gds.py`` then
adds Activ, GatPoly and metal fill inside the seal ring, with the pads' free
metal filled too, and the last stream merges cells, seal ring and fill into
``final.gds``. The seal ring's own shapes keep fill away as the design's
do: top metal fill 3 um from it, Activ fill 0.42 um and GatPoly fill
1.1 um from its Activ. Metal fill keeps 0.425 um from metal and from other
fill, and its tiles lie along each layer's routing direction. Open areas
take tiles of 2 x 5 um with 1.2 um between them, about half of the area;
narrow tiles down to 1 x 1 um then fill the rest, each free polygon with a
grid origin of its own, since the free area between routed wires is mostly
narrow strips along the tracks. The tiles are then snapped to the 5 nm
drawing grid, which moves each by under 2.5 nm and keeps the 0.42 um that
the rules ask for. With 5 x 2 um tiles across the tracks on one global grid
(run 15), Metal2 to Metal5 stayed under the 25% that every 800 um window
needs over the densely routed centre of the core (16.5% on Metal2, by the
project's own count); tiles of 5 x 5 um only 0.42 um apart took Metal1,
Metal4 and Metal5 over their global limit of 60%.

Activ fill lies on one global raster of 4.6 um with tiles of 3.4 um. Since
release 1.2 the GatPoly fill lies on the same raster (``runs/19-fill-extra-rules.rst``):
in each raster cell one poly tile of 3.8 x 2.2 um crosses the cell's Activ
tile from side to side with end caps of 0.2 um, and one of 3.8 x 0.8 um lies
in the gap above it, 0.2 um clear of the Activ tiles, so that poly fill
meets Activ fill only as the kit's fill rules allow (GFil.j asks for an end
cap of 0.18 um where it crosses). Poly tiles stand 0.8 um apart. Before,
the poly fill had a raster of its own and crossed Activ tiles at any
offset, which broke GFil.j 13,375 times on the 1.1 GDS. The fill of
``flow/fill_gds.py`` reaches the GDS alone: the routed database and the
final DEF do not hold it.

Running the flow
----------------

The targets are in ``flow/flow.mk``. Each stage is rebuilt only when its
inputs change: the netlist and constraints, the settings, or the scripts of
that stage.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Result
   * - ``floorplan``
     - Outline, pads, macros, grid and scan flops (``2_floorplan.odb`` and
       its DEF)
   * - ``place-global``
     - Global placement with stitched chains (``3_3_place_gp.odb``, its DEF
       and its netlist for the equivalence check), then the placement
       checks: every constraint matches an object, no endpoint is
       unconstrained, the macros are legal and every supply pin is on its
       net.
   * - ``place``
     - Resized and legal placement (``3_place.odb``, its DEF and netlist)
   * - ``place-report``
     - Timing at the slow corner in ``func``, power, static drop and
       current density, congestion by global routing, and ``placed.png``
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py`` on the placed DEF
   * - ``cts``
     - Both clock trees, the memory clock buffers and the repair after them
       (``4_cts.odb``)
   * - ``global-route``
     - Memory diodes, global routes, timing and antenna repair
       (``5_1_grt.odb``)
   * - ``route``
     - Detailed routes, antenna repair and fill cells (``5_route.odb``)
   * - ``eco``
     - Repair on extracted wires and the rerouted nets (``6_eco.odb``, and
       the SPEF files of each corner beside it)
   * - ``final``
     - ``final.def``, ``final.v``, ``final.odb``, ``final.gds`` and
       ``routed.png`` in ``FINAL_DIR`` (``build/flow``)

The build folder is ``build/floorplan`` (``PNR_DIR``). The flow runs on 4
threads unless ``NUM_CORES`` says otherwise.

The floorplan check reads the placed DEF, the flow's settings and the
synthesized netlist. It fails unless the utilization of the synthesized
cells (flops at scan size) and macros is 52% within 1 point, the core is
square within 2%, every macro lies in a north or south tier with its pins
towards the centre line, each edge has an outer tier flush with the core
edge and an inner tier 90 um from it with a gap of at least 240 um, every
macro has its keep-out and no cell lies in one, every bank register lies
within 100 um of its macro's pins (10 um of slack allowed), the pads stand
on their sides in the chip top's order, three balanced chains run from
``scan_in`` to ``scan_out`` through every scan flop (through buffers and
inverter pairs), no chain ends on a synchronizer's first stage, the chain
list names the same flops, ``scan_en`` reaches every SCE pin, and the signal
layers lie within Metal1 to Metal5.

Results at placement
--------------------

These figures are from run 03, the first placement of the netlist with
three lanes, with the platform's wire estimates. They were not taken again
on the closing layout, whose routed figures follow below.

.. list-table:: Run 03, netlist with LANES = 3
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization, synthesized cells and macros
     - 51.96%
   * - Utilization with the flow's buffers and trees
     - 54.53%
   * - Worst setup slack, slow corner, ``func``
     - +0.365 ns, in the cubic predictor
   * - Total negative setup slack
     - 0.00 ns
   * - Worst recovery slack (core reset)
     - +1.568 ns
   * - Worst hold slack, before the clock tree
     - -0.64 ns
   * - Power estimate (activity 0.2)
     - 102 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 1.40% and 1.61% of 1.08 V
   * - Worst grid element against its DC limit
     - 33.6% (a Metal5 strap over a macro)
   * - Global routing, Metal2 to Metal5
     - 18.9% of the tracks used; 4 gcell edges over the reduced capacity by
       5 tracks, none over the real one
   * - Scan chains
     - 2,628, 2,629 and 2,629 flops, 146 mm of wire (17 to 20 um from flop
       to flop)
   * - ``scan_en`` tree
     - 1,129 buffers in 4 levels

Each bank's read path passes the request register beside the macro (edge
1), the macro itself (edge 2), the data register beside its pins (edge 3)
and the crossbar return at the centre (edge 4). The table gives each macro's origin and the worst setup
slack of the hops that end at edges 1, 3 and 4, at the slow corner.

.. list-table:: Banks and their read paths at placement, run 03
   :header-rows: 1

   * - Bank
     - Origin (um), orientation
     - Into request register
     - Macro to data register
     - Data register to crossbar
   * - H0
     - (1,496.80, 1,850.60), R0
     - 1.664 ns
     - 1.188 ns
     - 3.748 ns
   * - H1
     - (1,496.80, 1,641.82), R0
     - 2.645 ns
     - 1.155 ns
     - 4.080 ns
   * - H2
     - (412.32, 571.66), MX
     - 2.595 ns
     - 1.179 ns
     - 4.599 ns
   * - H3
     - (412.32, 362.88), MX
     - 2.299 ns
     - 1.169 ns
     - 4.506 ns
   * - C0
     - (412.32, 1,850.60), R0
     - 2.442 ns
     - 1.095 ns
     - 3.649 ns
   * - C1
     - (412.32, 1,641.82), R0
     - 3.075 ns
     - 1.074 ns
     - 4.606 ns
   * - C2
     - (1,128.96, 571.66), MX
     - 3.409 ns
     - 1.080 ns
     - 4.183 ns
   * - C3
     - (1,128.96, 362.88), MX
     - 2.628 ns
     - 0.899 ns
     - 3.927 ns

The worst hop of every bank is the macro's own read into the data register,
and C3, the outer bank in the south-east, is worst at 0.90 ns.

Timing uses placement parasitics and ideal clocks. The macros' clock pins
are not yet clocked ahead of the bank registers, so the read window that the
0.5 ns of early clock gives is not in these figures. Hold is repaired after
the clock tree. The drop and the current densities rest on a uniform
activity, not on the workload, and the SRAMs' power comes from their Liberty
models.

Results of the routed layout
----------------------------

The table gives the sign-off figures of run 17 (commit 143a72b), the closing run of 1.0, which
``make signoff`` rebuilt from a clean checkout. Sign-off ran every check on
it, in both modes at all three corners, with parasitics extracted afresh.

.. list-table:: Run 17, netlist with LANES = 3
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack in ``clk``, slow corner, ``func``
     - +0.557 ns; recovery passes
   * - Worst hold slack, both modes
     - +0.077 ns, fast corner
   * - Clock latency and skew of ``clk``, slow corner
     - 2.02 ns, 0.141 ns skew (sign-off's figures)
   * - Latest port register against the mean
     - 0.076 ns
   * - Worst clock pin slew, typical corner
     - 55.3 ps
   * - Core pins over slew or capacitance limits
     - 0
   * - Memory clock lead, slow corner, extracted
     - 0.545 ns on average (the project's clock report); 0.40 to 0.68 ns
       across the banks at the clock tree stage
   * - Utilization with trees, hold cells and repairs
     - 57.7%
   * - Global routing after repair
     - no overflow
   * - Detailed routing
     - 0 violations, 0 antenna violations
   * - Static drop, supply pads as sources
     - 0.385% on VDD, 0.443% on VSS
   * - Power, workload's steady window, typical corner
     - 71.39 mW

``runs/17-closing-signoff.rst`` gives the checks one by one, DRC and LVS
included.

Release 2.0 (run 23b, commit ef8c9ad) lays out the fault filter with the
rest of the chip and adds 75 clock gates. The floorplan, grid, pad ring
and flow settings are those above. The tree builder balances the gated
branches against the free ones only coarsely, so the skew doubled while
every skew limit still passes.

.. list-table:: Run 23b, release 2.0
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack in ``clk``, slow corner, ``func``
     - +0.515 ns; recovery passes
   * - Worst hold slack, both modes
     - +0.078 ns, fast corner
   * - Clock latency and skew of ``clk``, slow corner
     - 2.22 ns, 0.307 ns skew (sign-off's figures)
   * - Latest port register against the mean
     - 0.081 ns
   * - Worst clock pin slew, typical corner
     - 59.4 ps
   * - Memory clock lead, slow corner, extracted
     - 0.504 ns on average (the project's clock report)
   * - Utilization with trees, hold cells and repairs
     - 57.2%
   * - Static drop, supply pads as sources
     - 0.324% on VDD, 0.363% on VSS
   * - Power, workload's steady window, typical corner
     - 55.96 mW
