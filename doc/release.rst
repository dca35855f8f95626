Release 1.0
===========

Release 1.0 hands the block to chip integration as built from the commit
that brings this note. Its layouts are those that ``make signoff`` rebuilt from a
clean checkout of commit ``1bfed52``: the tile of run ``tile-route-12`` and
the top of run ``top-route-55``, each equal byte for byte to the one that CI
rebuilt. The commits after ``1bfed52`` change only documents, run records and
the run names that the hand-off's manifest gives.

The tile is signed off. The top is not: its whole sign-off run ends OPEN,
with the 2,048 incoming stitch paths listed in ``signoff/pending``, and the
project's flat timing fails on those paths and on ``scan_en`` in
``capture``.

Views
-----

``make handoff`` writes, for each level, the database (the router's own
format) and its DEF, the GDS, the LEF, Liberty views at SS, TT and FF (the
tile's on its extracted wires, each written in a session of its own corner),
the final netlist, parasitics at SS, TT and FF, and the constraints of the
``func``, ``shift`` and ``capture`` modes. The top adds the stitch pin order
(``stitch_pins.csv``). The timing reports of each mode at SS and FF and the
IR reports of the peak and shift workloads come from the sign-off runs.
``manifest.csv`` lists every view with its level, corner, mode, size and the
run and commit that made it, and ``make handoff`` fails on a missing or empty
view (record *Hand-off run* in ``runs/``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS (``tile-signoff-12``)
     - SIGNOFF OPEN (``top-signoff-22``)
   * - Setup at 714 ps, worst of all modes and corners
     - +26.0 ps
     - -75.0 ps at SS, the incoming stitch paths only
   * - Hold, worst of all modes and corners
     - +4.2 ps
     - +0.6 ps
   * - Power, peak workload at SS
     - 3.93 mW
     - 66.33 mW
   * - Static IR drop, peak and shift workloads
     - 0.24% and 0.19%
     - 1.40% and 0.99%
   * - Hold buffers, share of cell area
     - 2.1%
     - 6.5%
   * - SLVT share of instances
     - 7.3%
     - 22.8%

Listed misses
-------------

- Top setup at SS on the 2,048 incoming stitch paths, by up to 75.0 ps, and
  the same paths in the flat timing of both levels. Their window between hold
  at FF and setup at SS is short by 22 to 31 ps on the worst bit of each
  tile, because about 550 ps of clock latency on both sides is derated and
  spread early against late (specification, section Clocks, Stitch window
  budget, and record ``runs/top/closure.rst``). Closing them takes about
  135 ps less latency at SS, from the trunks' speed and the tile's tree to its
  port registers, which changes the clock architecture of both levels.
- Flat timing in ``capture`` at SS and TT, by up to 771.0 ps, from
  ``scan_en`` into the clock gates of tile 2, a group 1 tile that captures
  2.5 ns after the group 0 edge against which ``scan_en`` is budgeted. The
  top's ``scan_en`` net takes about 1.8 ns to tile 2 at SS, and the tile's
  timing view has no ``scan_en`` arc, so only the flat timing sees it. A
  ``scan_en`` tree of strong cells is the fix (``runs/checks.rst``).
- Bench gaps listed in ``tb/README.rst``: ``LOG_COUNT`` saturation, a
  ``TIMEOUT`` of 0, the assertion of a test reset in shift, and the top's two
  surviving mutants.

What was run and what was not
-----------------------------

Run: ``make signoff`` from a clean checkout (whole sign-off runs of both
levels, the shift workload's power and IR drop at both levels, and the
project's checks), ``make handoff`` on its layouts, and CI on the same commit
(17 steps passed in 20 minutes, with both layouts rebuilt byte for byte) and
again on commit ``0c7b2ad`` (17 passed in 15 minutes).

Not run or not judged: the shift workload's runs judge power and IR drop
only, since every other check of those configurations equals the peak
runs'; the SRAMs are typical-only views and black boxes to DRC and LVS;
ASAP7 has no LVS deck, so the sign-off traces metal and vias to the cells'
pins; the DRC deck runs on a sample of the die's windows; the kit has no
antenna rules; the GDS was not run through DRC or LVS after the hand-off's
copy.
