Release 1.2 rebuilt, tool rows tried again, and the fill checks' targets mended
=============================================================================

A development run on commit 2189f0a (release 1.2), in a new build folder,
and the changes it judged. Nothing in the design, the constraints, the
layout scripts or the fill script changed; the closing figures stay those
of run 19 (``19-closing-signoff.rst``).

Rebuild
-------

``make synth final NUM_CORES=8`` and then ``make eco-final NUM_CORES=8``
(the layout tool with 8 threads) rebuilt 1.0 from synthesis to GDS in
22 min 42 s and the ECO's layout and GDS in 18 min 47 s (14:19 to 15:00
UTC). ``make layout-unchanged`` then passed: both final DEFs and both final
databases have the md5 sums of ``flow/layout.md5`` (runs 17 to 19).

The ``tool:`` rows tried again
------------------------------

``signoff run signoff/pwmc.toml --only mutants -j 4`` (signoff 1.6d, the
version of runs 17 to 19) ran in 878 s beside the rebuild and gave the
open item of ``signoff/pending`` again: 25 of 30 mutants caught, bar 26,
the same five survivors. The tool's proof time limit for a mutant is the
same fixed 20 s of CPU as before, so the row stands. ``signoff run
signoff/pwmc.toml --only routing -j 4`` on the rebuilt 1.0 database ran in
446 s: 5 of 6 items passed, and ``top_layer`` failed on the same 36 port
nets on TopMetal2 at the bond pads (clk, fault_n, irq_n, mute_n, pwm_a[0]
and 31 more), the open item of ``signoff/pending``. The ECO's rows were not
run again: its database is byte for byte run 19's too, under the same
version of the command. Short excerpts: ``doc/excerpts/signoff-run20.txt``.

Targets of the fill checks mended
---------------------------------

A reading of the changes of release 1.2 (since commit 412505a) (``Makefile``, ``flow/flow.mk``,
``flow/density_report.py``, ``flow/gds_xor.py``, ``flow/fill_gds.py``)
found two holes and some repeated work; the mends (commit 2658889) change no
figure.

* ``make fill-reports`` piped each density report into ``tee`` with no
  check of the report's own exit status, so a report that could not run
  passed. Seen here: with no final GDS in a fresh checkout, the target of
  release 1.2 exited 0 after the script's traceback; the mended target
  exits 2. Each report's status now counts.
* ``flow/density_report.py`` stopped on a layer without shapes by building
  the layer's flat region, a second flat read of every layer beside the
  tiled count. That check also could not fail on a layer that held only
  labels (a region built from text shapes read as not empty, with no
  polygon in it). It now looks for the first area shape under the top cell
  and flattens nothing. On a small test GDS whose Metal4 held only a label,
  the new script stopped with ``density: layer 50 has no shapes`` and the
  old one passed. On the rebuilt 1.0 GDS both scripts gave the same table
  to the last digit; the old one took 108.9 s for that GDS, the new one
  139.4 s for both GDS files.
* ``make fill-xor-start`` repeated the stream command of ``flow/flow.mk``
  by hand; it now uses the same definition (``stream_from``), whose
  expansion for the flow's own GDS was compared before and after and is
  unchanged. The target is no longer started from inside ``fill-reports``
  but from ``make signoff`` beside it, and it empties its folder first, so
  that a status left by an earlier start cannot be read.
* ``fill-xor-wait`` and ``extra-rules-wait`` each had their own polling
  loop; they share one (``wait_for``), polling every 30 s (the extra rules
  had polled every 60 s), and each now fails at once when its start never
  ran (its log, which the start now writes first, is missing) instead of
  waiting the whole ``EXTRA_HOURS``. Seen here: in a fresh checkout, both
  waits failed in under a second with ``not started``.

XOR and density with the mended targets
---------------------------------------

``make fill-reports`` on the rebuilt GDS files gave run 19's density
table for both layouts (GatPoly 18.50% and 18.49% of the die, lowest window
15.98%; Metal2's lowest window 26.08% and 26.02%). ``make fill-xor-start
fill-xor-wait`` gave:

.. code-block:: text

   XOR of build/fill_reference/build_flow/final.gds and build/flow/final.gds
   fill   5/22: 24372 XOR polygons, 475572.40 um2, 0 text differences, first at (41.2,364;357.8,766.4)
   XOR: PASS, the files differ only on the fill datatypes
   XOR of build/fill_reference/build_eco_flow/final.gds and build/eco/flow/final.gds
   fill   5/22: 24372 XOR polygons, 475572.40 um2, 0 text differences, first at (41.2,364;357.8,766.4)
   XOR: PASS, the files differ only on the fill datatypes

as in run 19, in 29 min 31 s (16:15:52 to 16:45:23 UTC, beside the density
reports and the routing check), with the XOR's self-test passed first. The
whole ``make signoff`` was not run again with the mended targets: what it
adds to them is the order of two calls, and the extra rules and the rest
of sign-off were not rerun on the unchanged layouts.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 575b58c, started with an emptied
environment (``env -i`` with only a standard ``PATH``), failed after 10 min
17 s in ``make cases-current``: the generator ran under the distribution's
``python3`` (numpy 2.2.4) and wrote six words of ``tests/cases/latency.hex``
and ``tests/cases/workload.hex`` one bit apart from the committed ones (the
model's latency-window doubles, for example ``41074a45f54e8957`` against
``...8955``). Under the machine's Python (the default ``python3`` on its
``PATH``, numpy 2.4.6) and under ``$PYTHON_EXE`` the generator reproduces the
committed files exactly. The vectors' last bits therefore depend on the
numerical library, and the generator is not pinned to an interpreter; this
stays a listed weakness. ``.ci/run`` on a clean clone of commit 3d7d3e6 with
the machine's environment passed: ``make ci`` exit 0 in 11 min 49 s.
