Fill that meets the kit's extra rules (release 1.2, development)
================================================================

This record covers the change of the fill script and the development runs
that judged it. The closing run is in ``19-closing-signoff.rst``.

The fault
---------

The kit's extra rules, run once on the ECO GDS of development run 18c
(``18-eco-fault-filter.rst``), broke one rule 13,375 times:

.. code-block:: text

   FAIL  drc  rule/GFil.j: 13375 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'

The rule is the fill's form of the gate end cap: where GatPoly fill lies
over Activ fill, it must reach 0.18 um past the Activ fill's edge. The
fill script placed the Activ fill on a raster of 4.6 um (tiles of 3.4 um)
and the poly fill on a raster of its own (tiles of 5.0 x 1.4 um, 6.0 x
2.5 um apart), so that poly tiles crossed Activ tiles at any offset and
often ended inside them or just past them. The script kept the poly fill
clear of drawn Activ by 1.1 um, not of the Activ fill it had placed just
before. 1.0's GDS carries the same fill, so the same kind of marker.

Fill rules of the kit that were read
------------------------------------

The extra deck's fill rules (the maximal deck): AFil.a and AFil.a1 (Activ
fill width 1 to 5 um), AFil.b (Activ fill space 0.42 um), AFil.i (Activ
fill to PWell:block 1.5 um), GFil.a and GFil.b (poly fill width 0.7 to
5 um), GFil.c (poly fill space 0.8 um), GFil.f (poly fill to TRANS 1.1 um)
and GFil.j (the end cap above). The front-end tables add AFil.c, c1, d,
e and j and GFil.d and e, which space the fills from drawn shapes, and the
density rules bound each layer. No rule spaces poly fill from Activ fill:
GFil.j allows poly fill over Activ fill where it crosses with the end cap,
and the device rules (Gat.*, the gate itself) take drawn layers only.

Every other fill layer was already placed clear of the fill placed before
it on the same layer (each metal tile size keeps 0.425 um from the earlier
ones; TopMetal and Activ have one tile each). Only the poly fill met
another layer's fill.

The fix
-------

``flow/fill_gds.py`` now lays the poly fill on the Activ fill's raster. In
each 4.6 um raster cell, whose Activ tile is 3.4 um square at its lower
left, one poly tile of 3.8 x 2.2 um crosses the Activ tile from side to
side, 0.6 um above its foot, with end caps of 0.2 um; one of 3.8 x 0.8 um
lies in the 1.2 um gap above it, 0.2 um clear of the Activ tiles on both
sides. Poly tiles stand 0.8 um apart (GFil.c's bound) along and across the
raster. Each poly tile is placed wherever the poly may lie (the keep-outs
are unchanged), whether its raster cell holds an Activ tile or not; either
way its relation to the Activ fill is one of the two above. Activ and
metal fill are placed as before. Neither fill layer was thinned: the poly
fill's density rose.

Development probes with the kit's deck
--------------------------------------

To judge the fix before a whole-deck run (over two hours on one core for
its largest part), the kit's maximal deck (flat, one thread) ran on
windows clipped from final GDS files. These probes are development aids,
not checks of the project: sign-off's runs judge. A clip cuts shapes at
its edge, so only the fill rules were read, and the windows' edges lie in
the raster's gaps. A first pair of windows with edges across the tiles gave
12 GFil.j markers in the new fill, all on the clip's edge (both tiles cut
at the same line); with the edges moved into the gaps they were gone.

.. list-table:: GFil.j and the other fill rules on four windows (um)
   :header-rows: 1

   * - Window
     - Fill of release 1.1
     - Fill of this change
   * - 2147.6, 1047.7 to 2322.4, 1296.1 (right pad ring)
     - GFil.j 299
     - no fill rule broken
   * - -0.6, 1047.7 to 496.2, 1296.1 (left pad ring and core edge)
     - not run
     - no fill rule broken
   * - 349.0, 348.5 to 749.2, 748.7 (core corner)
     - GFil.j 539 (and GFil.b 67, slivers of old tiles cut by the clip)
     - no fill rule broken
   * - 1098.8, 297.9 to 1397.8, 518.7 (lower core edge)
     - not run
     - no fill rule broken

The windows with the old fill were cut from a GDS that the build folder
kept from before run 17 (see below), so their other rules' counts differ
from the new windows' for reasons outside the fill; their fill rules are
the control.

Sign-off's LVS also ran once in the development build on a final GDS with
the new fill, before the closing run (``--only lvs``): 24 of 24 items
passed, so the new poly fill joins no net.

A stale GDS found by the XOR
----------------------------

The first comparison of old and new fill used the development build's
``final.gds``, which turned out older than its DEF: it was streamed from a
DEF before run 17's. ``flow/gds_xor.py`` failed on it at once, on the
drawn Activ, GatPoly, Cont and Metal1 layers (384,200 XOR polygons on
Activ alone), as it must on a layout that differs outside the fill. The
reference was then built again from the current DEF: the cells GDS streamed
from the final DEF of md5 ``ebabb6b6`` (run 17's and run 18's), filled by
release 1.1's script (commit 412505a; the same file as at 143a72b) and by
the new one.

XOR and density on the 1.0 layout
---------------------------------

The two final GDS files of the same 1.0 cells, one filled by release 1.1's
script and one by this change's, differ on the poly fill only:

.. code-block:: text

   fill   5/22: 24372 XOR polygons, 475572.40 um2, 0 text differences, first at (41.2,1164.4;357.8,1566.8)

Density by ``flow/density_report.py`` (drawing and fill merged; windows of
800 um, 400 um apart from the die's corner; the die is the layout's extent,
2,326.08 x 2,332.26 um). This count gives the figures that run 17's record
quoted (Metal2's lowest window 26.08%, Metal1 to Metal5 47.8, 49.8, 52.2,
54.4 and 56.3% globally).

.. list-table:: 1.0 layout, fill of release 1.1 and of this change (%)
   :header-rows: 1

   * - Layer
     - Kit's bounds, die / window
     - Die, 1.1
     - Die, now
     - Lowest window, 1.1
     - Lowest window, now
     - Highest window, now
   * - Activ
     - 35-55 / 25-65
     - 38.18
     - 38.18
     - 32.95
     - 32.95
     - 40.67
   * - GatPoly
     - at least 15 / none
     - 16.99
     - 18.50
     - 15.24
     - 15.98
     - 23.81
   * - Metal1
     - 35-60 / 25-75
     - 47.80
     - 47.80
     - 38.26
     - 38.26
     - 50.73
   * - Metal2
     - 35-60 / 25-75
     - 49.82
     - 49.82
     - 26.08
     - 26.08
     - 57.62
   * - Metal3
     - 35-60 / 25-75
     - 52.16
     - 52.16
     - 26.70
     - 26.70
     - 60.55
   * - Metal4
     - 35-60 / 25-75
     - 54.36
     - 54.36
     - 28.81
     - 28.81
     - 61.89
   * - Metal5
     - 35-60 / 25-75
     - 56.31
     - 56.31
     - 30.77
     - 30.77
     - 63.79
   * - TopMetal1
     - 25-70 / none
     - 47.46
     - 47.46
     - 32.44
     - 32.44
     - 52.06
   * - TopMetal2
     - 25-70 / none
     - 37.38
     - 37.38
     - 24.41
     - 24.41
     - 42.66

Metal2's lowest window stays at 26.08% against 25%: the fill change does
not touch metal, and that margin is as before.

XOR and density on the ECO layout
---------------------------------

The same comparison on the ECO's layout (final DEF md5 ``4491526b``, its
cells streamed again): the two final GDS files differ on the poly fill
only (57 layers compared), with the same 24,372 XOR polygons and
475,572.40 um2 as on 1.0, since no fill lies inside the rows where the ECO
placed its cells.

.. code-block:: text

   fill   5/22: 24372 XOR polygons, 475572.40 um2, 0 text differences, first at (41.2,364;357.8,766.4)
   57 layers compared, 1 fill layers differ, 0 other layers differ
   XOR: PASS, the files differ only on the fill datatypes

Density of the ECO's layout differs from 1.0's only where the ECO's wires
run: GatPoly 16.99% before and 18.49% after for the die (lowest window
15.24% and 15.98%), Metal2's lowest window 26.02% and Metal4's 28.79%
with either fill; every other figure is as in the 1.0 table.

The databases stay as they were
-------------------------------

Fill is streamed into the GDS alone. The final DEF exported again from the
1.0 database has md5 ``ebabb6b6``, and the database written from it has
md5 ``2e1d048f``, the same as the one the development build wrote from
that DEF before this change; the ECO's final DEF exported again from its
stage database has md5 ``4491526b`` (run 18's), and its database
``ee0b6ead``. These four sums are ``flow/layout.md5``, which ``make
signoff`` checks (``layout-unchanged``) and whose self-test changes one
sum and must see that file fail.

Run times
---------

The fill script took 16 min 37 s on one core for the 1.0 layout, as
before; its poly step takes seconds.
