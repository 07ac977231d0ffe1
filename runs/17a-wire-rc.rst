Wire resistance and capacitance of the flow
===========================================

The ECO's own extraction gave about a quarter of sign-off's wire
resistance. Runs 11 to 15 worked round that with scaled copies of its SPEF,
and run 16 moved clock leaves by a bound taken from sign-off's figures. This
record finds the cause and corrects the flow. No layout was built for it:
every figure below is on run 16's routed database (commit d49482f), timed
with the flow's own constraints, in which the test controls are free.

Cause
-----

Sign-off extracts with the kit's rules file after setting each cut layer's
resistance to the technology LEF's (20 ohm a via on Via1 to Via4). The flow
extracts with the same rules file, but every stage sources the platform's
wire file when it loads the design, and that file calls ``set_layer_rc``
on the vias with 2 ohm. The value goes into the database and is saved with
it, and the extraction takes each via's resistance from there. Run 16's
stage database held:

.. code-block:: text

   stored Metal2 0.507038    (technology LEF 0.103 ohm a square)
   stored Via1 2.0           (technology LEF 20 ohm)

Extracted on run 16's ECO database, the flow's SPEF had 2.41e6 ohm in all
nets against sign-off's 9.69e6 (a ratio of 4.02), at 1.7% more
capacitance. With the cut layers set back to the LEF's values, the same
extraction gave 9.65e6 ohm, within 0.4% of sign-off's. The metal layers'
resistance in the database made no difference, since the extraction takes
wire resistance from the rules file.

The wire estimates before routing come from the same file. Its signal
wires had 2.07 ohm and 0.173 fF a micron, against 2.59 ohm and 0.156 fF
(typical) in sign-off's extraction of run 16, where the vias make most of
the resistance.

Fix
---

The flow reads ``flow/layer_rc.tcl`` in place of the platform's file
(``LAYER_PARASITICS_FILE``). ``flow/fit_layer_rc.py`` writes it from run
16's routed DEF and sign-off's typical SPEF:

* resistance of each metal and cut layer from the technology LEF, the same
  at every corner and kept in the database for the extraction;
* capacitance of each routing layer by a least-squares fit of each net's
  extracted capacitance to its routed length on each layer (49,404 nets,
  mean error 15.6% of the total), scaled by 1.12 at the slow corner and
  0.88 at the fast one, as sign-off scales it;
* signal and clock wire averages for estimates from placement: 2.59 ohm
  and 0.156 fF a micron for signal nets, 3.39 ohm and 0.126 fF for clock
  nets, at typical capacitance.

Metal1 carries no routed wire, so it takes Metal2's capacitance. The
detailed placement step of the stock flow still sources the platform's
file; the next stage to load the database sets the values back.

Before and after
----------------

Worst slacks of the flow's constraints at the slow (setup) and fast (hold)
corners, and the largest clock pin slew at the slow corner, on run 16's
ECO database. Nets to the bond pads keep their estimates in every row, as
in the ECO.

.. list-table::
   :header-rows: 1

   * - Wires timed by
     - Setup (ns)
     - Hold (ns)
     - Clock pin slew (ps)
   * - Platform file, estimate from placement
     - -0.019
     - -0.041
     - 188.4
   * - Wire file of the flow, estimate from placement
     - -0.146
     - -0.078
     - 207.5
   * - The ECO's extraction, platform file (before)
     - +0.164
     - +0.078
     - 164.9
   * - The ECO's extraction, wire file of the flow (after)
     - +0.052
     - +0.037
     - 169.3
   * - Sign-off's SPEF of the same layout
     - +0.057
     - +0.034
     - 172.0

The ECO now reads setup within 5 ps, hold within 3 ps and clock slew within
2.7 ps of sign-off's parasitics. Before, it read setup 107 ps and hold
44 ps better than they were. The estimates from placement remain an
estimate: they read worse than the routed wires, because the placement's
trees are shorter than the routes but carry the routes' per-micron
resistance, vias included.

The ECO's clock pin bound (``CLOCK_PIN_SLEW``) was 0.165 ns, chosen against
the old extraction. On run 16 the worst clock pin read 172 ps at the slow
corner and 109 ps at the typical one, at which sign-off allows 150 ps, so
the bound is now 0.2 ns.

Not done: the fit was made on one layout and not repeated on the next; the
fast corner's hold was compared only through the flow's constraints, not
per mode as sign-off times it.
