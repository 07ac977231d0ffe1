Release run of version 1.1
==========================

``signoff run signoff/pwmc_eco1.toml --release -j 10`` ran on the layout of
the closing run of 1.1 (run 18, built from a clean checkout of commit
814b917), with ``signoff/`` and ``runs/signoff.csv`` as in commit c4bf235,
whose recorded figures are the closing run's. Between the two commits only
the view checks, documents and the recorded figures changed. It took
35.4 minutes.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   FAIL  routing      5 of 6 items passed
           fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1210.000 2227.000 um, ... and 31 more
   PASS  gatesim      10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL pwmc_eco1 (not signed off): 29 passed; failed: mutants, routing; not applicable: rebuilt, levels, faults

At a release nothing may be open, so the two rows of ``signoff/pending``
for the ECO fail here, as they did for 1.0:

* ``routing:top_layer``: sign-off counts the bond pads of the pad ring,
  which carry the 36 port nets on TopMetal2, as routing above Metal5. No
  signal wire lies above Metal5, as ``scripts/routing_layers.py`` holds on
  the same layout.
* ``mutants``: 25 of 30 over all modules against 26. The five survivors
  are 1.0's; ``scripts/survivors/run.py`` proves on the patched RTL that
  none changes an output, while sign-off's proof, under its fixed 20 s CPU
  limit, decides none of them.

Every other check passed, the ``frozen`` check and the ECO's size goals
included, and the record check found the figures equal to the closing
run's within its tolerances. At a release of this size sign-off leaves the
kit's extra DRC rules out; their one broken rule (GFil.j, in the project's
fill) is in ``runs/18-eco-fault-filter.rst``.
