Release 1.2
===========

Release 1.2 splits the stitch hold budget between the two sides of the
stitch, re-signs off the tile on its new stitch budgets, brings the top to
SIGNOFF PASS and closes the bench's known misses that a run can close. Its
layouts are those that ``make signoff`` rebuilt from a clean checkout of
commit ``bd17263`` (record *Stitch hold split of release 1.2* in
``runs/top/``): the tile of run ``tile-route-18`` (equal byte for byte to that of
``tile-route-17``) and the top of run
``top-route-62``, equal byte for byte to that of ``top-slack-84``. ``make
handoff`` wrote the views at commit ``96c6043`` (record *Hand-off run*). The
commits after ``bd17263`` change only documents, run records and the run
names of the hand-off and the report excerpts. The commits of releases 1.0
and 1.1 stay as they are and build as they did.

Both levels are signed off: the whole sign-off runs end in SIGNOFF PASS
(``tile-signoff-27`` and ``top-signoff-33``), the shift workload passes power
and IR drop at both levels (``tile-signoff-28`` and ``top-signoff-34``), and
every project check passes, flat timing in every mode at SS, TT and FF
included (``checks-11``).

What changed
------------

- The stitch hold budget is split at 20 ps: every outgoing wire holds 20 ps
  after the reference edge and an incoming wire may change from 20 ps after
  it, in ``func`` and, against the facing group's clock, in ``shift`` and
  ``capture`` (specification, section Clocks, Hold across the stitch). The
  tile's own stitch budgets are 27 ps in and -10 ps out in every mode.
- The flow constraints allow for the layout tool's timer, which reads an
  output's hold against the reference's late arrival (+20 ps at the top, +4
  ps in the tile), so the outgoing paths no longer carry hold cells.
- The clock round aims each tile by its worst stitch bit of both directions,
  and each tile's clock driver may take buffers from four fingers up.
- The trim rounds load TT, leave 4 ps of hold in the last fit, and fit the
  link inputs' buffers as they fit the stitch paths.
- The top's final figures are timed on the last ECO stage's separate
  extraction with the mode constraints' port budgets.
- The bench checks ``LOG_COUNT`` saturation (``fail_log,log_saturation``)
  and the shift clocks during a test reset in each group's cycle, and runs a
  ``TIMEOUT`` of 0 for 2^20 cycles beside the sign-off (``timeout_zero``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS (``tile-signoff-27``)
     - SIGNOFF PASS (``top-signoff-33``)
   * - Setup at 714 ps, worst of all modes and corners
     - +26.4 ps
     - +6.4 ps at SS, the incoming stitch paths of tile 4
   * - Hold, worst of all modes and corners
     - +6.1 ps
     - +2.3 ps
   * - Stitch bits, worst of each tile, setup at SS
     - 
     - incoming +6.4 to +26.8 ps, outgoing +65.4 ps and up
   * - Power, peak workload at SS
     - 3.84 mW
     - 65.12 mW
   * - Static IR drop, peak and shift workloads
     - 0.25% and 0.20%
     - 1.40% and 0.99%
   * - Hold buffers, share of cell area
     - 1.25%
     - 2.40%
   * - SLVT share of instances
     - 6.2%
     - 25.7%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 99.4%
     - 99.8%, 99.5%

The shares come from the project checks on these layouts (``checks-11``).

Listed misses
-------------

- Tile 4's worst incoming stitch bit keeps +6.4 ps of setup at SS, under the
  aim of +10 ps that the other tiles meet (+17.6 ps and up). Its clock cannot
  be brought to its aim by the clock round's means, and its worst paths take
  a whole delay cell (record *Stitch hold split of release 1.2*).
- The top's control mutant 106 (``TIMEOUT`` of 0) survives the sign-off's
  mutant check, since only a run of 2^20 cycles shows it. ``timeout_zero``
  beside the sign-off fails on it (``tb/README.rst``, Known misses).
- The two-block simulation runs in ``func`` only, so the test modes'
  requirement that both fields' Johnson counters stand in step is a
  requirement on chip integration and is not simulated.

What was run and what was not
-----------------------------

Run: ``make signoff`` from a clean checkout (whole sign-off runs of both
levels, the shift workload's power and IR drop at both levels, and the
project's checks), ``make handoff`` on its layouts, ``make bench-extra``,
and CI on commit ``1c6351e`` (17 steps passed in 17 minutes, with both
layouts rebuilt byte for byte).

Not run or not judged, as in release 1.1: the shift workload's runs judge
power and IR drop only; the SRAMs are typical-only views and black boxes to
DRC and LVS; ASAP7 has no LVS deck, so the sign-off traces metal and vias to
the cells' pins; the DRC deck runs on 471 of the die's 2,355 windows; the kit
has no antenna rules; the GDS was not run through DRC or LVS after the
hand-off's copy.

Release 1.1
===========

Release 1.1 changes the clock of the stitch paths, the distribution of
``scan_en`` and the top's ECO, and hands off the top anew. Its layouts are
those that ``make signoff`` rebuilt from a clean checkout of commit
``bbd0237`` (record ``runs/top/signoff.rst``): the tile of run
``tile-route-12``, release 1.0's byte for byte, and the top of run
``top-route-59``, equal byte for byte to that of ``top-slack-73``. ``make
handoff`` wrote the views at commit ``d4522b0`` (record ``runs/handoff.rst``).
The commits after ``bbd0237`` change only documents, run records, the
hand-off's run names and the report excerpts' generator and run names.
Release 1.0's commit and its record are unchanged.

The tile is signed off again (``tile-signoff-22``). The top is not: its whole
sign-off run (``top-signoff-31``) passes every check but setup at SS on the
incoming stitch paths, which miss by 14.5 ps on 1,217 of the 2,048 ends
(75.0 ps on all 2,048 in release 1.0) and stand in ``signoff/pending``.

What changed
------------

- Trunks of BUFx12f every 140 um, split by a BUFx24 at each pair, and the
  top's register tree behind a wire loop that tracks them from SS to FF
  (specification, section Clocks).
- Each tile balanced on its stitch registers' own latency, and aimed by the
  ECO's clock round at the skew that gives its worst incoming bit the widest
  window, with its clock driver swapped among strong buffers to reach it.
- Each incoming stitch path's hold cells and port buffer fitted to its hold
  need by the trim rounds, in place of whole cells.
- ``scan_en`` on a buffered spine along the band with a tap per tile pair,
  with the protocol that the top's and the tile's constraints now share: it
  changes only in the ``test_clk`` cycle that begins with the group 3 edge
  (specification, section Test, Scan enable budget).
- The sign-off's bench takes the project's SRAM models, which can hold a
  stuck bit, and its ``packets`` run also runs the failing-SRAM case.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS (``tile-signoff-22``)
     - SIGNOFF OPEN (``top-signoff-31``)
   * - Setup at 714 ps, worst of all modes and corners
     - +26.0 ps
     - -14.5 ps at SS, the incoming stitch paths only
   * - Hold, worst of all modes and corners
     - +4.2 ps
     - +1.4 ps
   * - Power, peak workload at SS
     - 3.93 mW
     - 66.22 mW
   * - Static IR drop, peak and shift workloads
     - 0.24% and 0.19%
     - 1.40% and 0.99%
   * - Hold buffers, share of cell area
     - 2.1%
     - 5.6%
   * - SLVT share of instances
     - 7.3%
     - 26.0%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 99.4%
     - 99.8%, 99.5%

The shares come from the project checks on these layouts (``checks-10``).

Listed misses
-------------

- Top setup at SS on the incoming stitch paths, by up to 14.5 ps on 1,217 of
  the 2,048 ends, and the same paths in the flat timing of both levels
  (-12.7 ps setup at SS and -1.0 ps hold at FF in ``func``, ``checks-10``). The window between hold at FF and setup at SS of the worst
  bit of each tile is 5.2 to 14.0 ps short as built and 1.7 to 9.7 ps at
  each tile's best skew, at about 500 ps of clock latency on both sides. The
  record ``runs/top/stitch_clock.rst`` gives the window table of each tile
  before and after and the latency of each segment at SS against the plan:
  the trunks and the multiplexers came within 30 ps of it, the tile's own
  tree to its stitch registers 60 to 80 ps over it and the top's register
  tree about 110 ps over it. What remains is listed there with what each
  step is worth.
- The top's surviving control mutant 106 (``TIMEOUT`` of 0) and the bench
  gaps listed in ``tb/README.rst``: ``LOG_COUNT`` saturation and the
  assertion of a test reset in shift.

What was run and what was not
-----------------------------

Run: ``make signoff`` from a clean checkout (whole sign-off runs of both
levels, the shift workload's power and IR drop at both levels, and the
project's checks), ``make handoff`` on its layouts, and CI on commit
``f21e68f`` (17 steps passed in 17 minutes, with both layouts rebuilt
byte for byte).

Not run or not judged, as in release 1.0: the shift workload's runs judge
power and IR drop only; the SRAMs are typical-only views and black boxes to
DRC and LVS; ASAP7 has no LVS deck, so the sign-off traces metal and vias to
the cells' pins; the DRC deck runs on 471 of the die's 2,355 windows; the kit
has no antenna rules; the GDS was not run through DRC or LVS after the
hand-off's copy.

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
