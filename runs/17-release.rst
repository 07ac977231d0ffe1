Release run of version 1.0
==========================

``signoff run signoff/pwmc.toml --release -j 14`` ran on the layout of the
closing run (run 17, built from a clean checkout of commit 143a72b), from a
checkout of commit 78dcb81, whose recorded figures are the closing run's.
Between the two commits only documents, run records and the recorded
figures changed. It took 27.5 minutes.

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1210.000 2227.000 um, ... and 31 more
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL pwmc (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

At a release nothing may be open, so the two rows of ``signoff/pending``
fail here:

* ``routing:top_layer``: sign-off counts the bond pads of the pad ring,
  which carry the 36 port nets on TopMetal2, as routing above Metal5. No
  signal wire lies above Metal5, as ``scripts/routing_layers.py`` holds on
  the same layout.
* ``mutants``: 25 of 30 over all modules against 26. The five survivors
  change no output, by module-level proofs of the project's own, but
  sign-off's proof stops after 20 s of CPU and decides none of them.

Every other check passed, and the record check found the figures equal to
the closing run's within its tolerances. The first release run, on the
same layout from commit 143a72b, failed the record check as well, because
that commit's ``runs/signoff.csv`` still held run 16's figures.
