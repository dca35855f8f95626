Release 2.2
===========

Release 2.2 mends the top's run control after an ``ABORT`` and keeps release
2.1's outline (1,565.568 x 83.700 um, 131,038 um2), ports, packets,
latencies and tile layout. Its layouts are those that ``make signoff``
rebuilt from a clean checkout of commit ``e03cc3f`` (record *Release 2.2*):
the tile of ``tile-route-22``, whose final DEF is byte for byte release
2.1's, and the top of ``top-route-90``, byte for byte that of the candidate
``top-route-89``.

**Release 2.2 is not signed off.** Both levels pass their whole sign-off runs
(SIGNOFF PASS), but the block misses the requirement's IR target at the peak
workload. Over the plan's 90.7 ns peak window the tile drops 0.77% on VDD
and 1.11% on VSS against its 0.4% share, and the two levels add to 2.35% on
VDD and 2.91% on VSS against 2.4%, that is 2.94% and 3.64% at 1.25 times
the peak against the required 3%. The tile's grid, held since release 2.0,
is the cause.

What changed
------------

- The top drops the events and mismatch flags that reach its center in the
  16 cycles after each accepted ``ARM`` or ``ABORT`` (RTL change after
  freeze, ``58e36fd``, with a failing bench case as its reason). A run armed
  right after an ``ABORT`` starts with ``LOG_COUNT`` 0, an empty log and no
  freeze, and the log, its count and ``freeze`` are final once ``STATUS``
  reads idle after an ``ABORT``. The bench case ``abort_rearm`` rides on the
  ``arm_start`` run.
- The trim's link fit gives a chain whose ends miss setup its fastest cells
  and repairs hold on the branches that need it, and a closing stage after
  the trims repairs the ends that still miss setup on exact wires.
- CI's flow gate holds hold, router markers and unread reports to zero
  whatever ``signoff/pending`` lists, and the shift simulation and the
  floorplan check hold every traced chain of both levels to 700 flops.
- The hand-off takes each IR report from the sign-off run of its window and
  names the run and the window in the manifest.
- Both resets are checked as reset crossings in every mode.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Verdict of the whole run
     - SIGNOFF PASS (``tile-signoff-36``)
     - SIGNOFF PASS (``top-signoff-45``)
   * - Die
     - 186.624 x 46.656 um
     - 1,565.568 x 83.700 um, 131,038 um2
   * - Setup at 714 ps, worst of all modes and corners
     - +26.4 ps
     - +0.9 ps at SS (tile 2's reset pin from its band register)
   * - Hold, worst of all modes and corners
     - +6.1 ps
     - +3.7 ps
   * - Stitch bits, worst of each tile, setup at SS
     -
     - incoming +2.3 ps (tile 2), +5.9 ps (tile 3), +10.9 to +22.7 ps;
       outgoing +76.7 ps and up
   * - Power, the workload's whole run, at SS
     - 3.84 mW
     - 91.57 mW
   * - Static IR drop, the workload's whole run
     - 0.22% VDD, 0.25% VSS
     - 1.43% VDD, 1.31% VSS
   * - Static IR drop, bank-1 window
     -
     - 1.96% VDD, 1.30% VSS (``top-signoff-47``)
   * - Static IR drop, shift workload
     - 0.07% VDD, 0.20% VSS (``tile-signoff-37``)
     - 1.40% VDD, 1.27% VSS (``top-signoff-46``)
   * - Static IR drop, the plan's 90.7 ns peak window
     - 0.77% VDD, 1.11% VSS, over the 0.4% share (``tile-signoff-38``)
     - 1.58% VDD, 1.80% VSS (``top-signoff-48``)
   * - Both levels, the plan's peak window
     - 2.35% VDD, 2.91% VSS against 2.4% (miss)
     -
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 99.35%
     - 99.84%, 99.56%

Listed misses
-------------

- The IR target at the peak workload, as above (``tile_peak`` rows open in
  ``signoff/pending``). The top passes its own 2.0% share in every window.
- The bank-1 window reads 1.96% on VDD, within the top's 2.0% share but over
  the 1.9% aim. The plan's fallback, single macros one VDD bump pitch apart,
  was not built.
- Tile 2's worst incoming stitch bit is +2.3 ps and tile 3's +5.9 ps, under
  the aim of +10 ps. The clock round stays (record *Release 2.1*).
- Mutant 106 survives the sign-off's mutant check, as before.
- The two-block simulation runs in ``func`` only, as before.

What was run and what was not
-----------------------------

Run: ``make -k signoff`` from a clean checkout of ``e03cc3f``, with the
project checks; ``make bench-extra``, ``make two-block`` and ``make
handoff`` in that checkout, brought to a later commit that changes only
documents, records and run names (record *Hand-off run*); CI.

Not run or not judged: the SRAM macros are typical-only views and black
boxes to DRC and LVS; ASAP7 has no LVS deck; the DRC deck runs on 283 of the
die's 1,413 windows; the kit has no antenna rules; the sign-off searches no
crossing in ``shift``.

Release 2.1
===========

Release 2.1 takes release 2.0's macro row through the whole sign-off runs at
both levels: the same outline (1,565.568 x 83.700 um, 131,038 um2), ports,
packets, latencies, bench and tile layout, with the top's power and IR drop
judged by the sign-off command against the corrected locked limits. It is
not signed off, since over the plan's 90.7 ns peak window its two levels add
to 2.43% on VDD and 2.91% on VSS against the 2.4% of the requirement's IR
target. Its layouts are those that ``make signoff`` rebuilt
from a clean checkout of commit ``7f4f7a9`` (record *Release 2.1*): the tile
of ``tile-route-20``, whose final DEF is byte for byte release 2.0's, and the
top of ``top-route-84``, equal to the candidate ``top-route-83`` but for the
definition of an unused routing rule.

What changed
------------

- Each of the six SRAM macros takes its clock through a clock gate of its
  own in its wrapper, enabled by its bank enable, with ``scan_en`` as the
  test enable (RTL change after freeze, ``196c3ae``, with the IR report as
  its reason). An idle macro draws no clock power.
- The clock-tree stage keeps the gates: each gate's clock input, not the
  macro's pin, hangs on a buffer of its own from a net inside the register
  tree chosen by its arrival, the gate stands beside the macro's clock pin,
  and the stage stops if a macro's pin is not driven by its own gate.
- The M5 straps over each macro put a pair over the middle column where the
  IR analysis feeds the macro's rails, with two more pairs beside it.
- The routed setup step keeps off RVT buffers.
- Static IR at peak is judged over a second window of the workload, in
  which the fail log writes its bank 1 in every cycle
  (``signoff/top_bank1.toml``, checked by ``make bank-window``), and over
  the plan's 90.7 ns peak window at both levels (``signoff/tile_peak.toml``,
  ``signoff/top_peak.toml``).
- ``make stitch-windows`` writes every clock stage of each tile, and ``make
  ir-layers`` splits a static drop by layer.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS (``tile-signoff-33``)
     - SIGNOFF PASS (``top-signoff-38``)
   * - Die
     - 186.624 x 46.656 um
     - 1,565.568 x 83.700 um, 131,038 um2
   * - Setup at 714 ps, worst of all modes and corners
     - +26.4 ps
     - +1.1 ps at SS (the fail-log writer)
   * - Hold, worst of all modes and corners
     - +6.1 ps
     - +3.5 ps
   * - Stitch bits, worst of each tile, setup at SS
     -
     - incoming +6.5 ps (tile 2), +14.8 ps (tile 3), +22.0 to +28.5 ps;
       outgoing +81.3 ps and up
   * - Power, the workload's whole run, at SS
     - 3.84 mW
     - 91.62 mW
   * - Static IR drop, the workload's whole run
     - 0.22% VDD, 0.25% VSS
     - 1.51% VDD, 1.48% VSS
   * - Static IR drop, bank-1 window
     -
     - 1.96% VDD, 1.45% VSS (``top-signoff-40``)
   * - Static IR drop, shift workload
     - 0.07% VDD, 0.20% VSS (``tile-signoff-34``)
     - 1.40% VDD, 1.27% VSS (``top-signoff-39``)
   * - Static IR drop, the plan's 90.7 ns peak window
     - 0.77% VDD, 1.11% VSS, over the 0.4% share (``tile-signoff-35``)
     - 1.66% VDD, 1.80% VSS (``top-signoff-41``)
   * - The six macros' clock-pin power, whole run
     -
     - 0.69 mW (22.61 mW in release 2.0)
   * - Hold buffers, share of cell area
     - 1.25%
     - 2.73%
   * - SLVT share of instances
     - 6.2%
     - 27.0%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 99.35%
     - 99.84%, 99.56%

The shares come from the project checks on these layouts (``checks-13``).
The record *Release 2.1* holds the table of release 2.0 against 2.1.

Listed misses
-------------

- Over the plan's 90.7 ns peak window (the first 127 cycles after a count
  clear, with every compare failing) the tile draws 21.03 mW and drops
  0.77% on VDD and 1.11% on VSS against its 0.4% share (open in
  ``signoff/pending``). The sign-off's whole runs of every release count the
  workload's whole run, since no configuration named the bench's peak
  figures; the tile's layout is held in this release. The top passes its
  share over that window with each tile at 21.03 mW.
- The bank-1 window reads 1.96% on VDD, within the top's 2.0% share but over
  the 1.9% aim that keeps 0.1% of margin; the plan's fallback, single macros
  one VDD bump pitch apart, was not built.
- Tile 2's worst incoming stitch bit is +6.5 ps, under the aim of +10 ps.
  The clock round was taken out and three approaches without it missed
  timing (record *Release 2.1*), so it stays; its worth and that of the
  other ECO steps were not measured again on this layout.
- The layout tool's own final timing reads -2.5 ps at SS on one path of the
  fail-log writer, where the sign-off reads +1.1 ps. ``signoff/pending``
  lets CI's flow gate take that figure down to -2.5 ps and no further.
- Mutant 106 survives the sign-off's mutant check, as before.
- The two-block simulation runs in ``func`` only, as before.

What was run and what was not
-----------------------------

Run: ``make -k -j3 signoff`` from a clean checkout of ``7f4f7a9``, whose
top flow stopped at its first stamps under ``-j3``; the top's flow, whole
run, shift, bank-1 and peak-window runs and ``make -k project-checks`` were
then run in the same checkout as ``make signoff`` runs them. ``make
bench-extra``, ``make bank-window``, ``make handoff`` and CI (record
*Hand-off run*, ``runs/runs.csv``).

Not run or not judged: the SRAM macros are typical-only views and black
boxes to DRC and LVS; ASAP7 has no LVS deck; the DRC deck runs on 283 of the
die's 1,413 windows; the kit has no antenna rules; the ECO steps' worth on
the release layout.

Release 2.0
===========

Release 2.0 is an area recovery of release 1.2. Both memories of the top are
built from the kit's ``fakeram7_128x64``, six macros in two banks each
(specification, section Memories), and the die is cut to one macro row:
1,565.568 x 83.700 um, 131,038 um2 against the goal of 136,000 um2 and
release 1.2's 229,105 um2. The tile, its outline, pins, layout and limits,
the ports, packets, register map, BIST status and every latency at the
ports stay as released, and the locked testbench runs unchanged. Its layouts
are those that ``make signoff`` rebuilt from a clean checkout of commit
``6f57415`` (records *Macro row of release 2.0* and *Top sign-off*): the
tile of ``tile-route-19``, release 1.2's layout (its final DEF byte for
byte), and the top of ``top-route-74``, equal byte for byte to that of
``top-route-73``. The commits after ``6f57415`` change the final flow
figures' scan-port bound (not the layout), add a measuring script, and
change documents, run records and run names. Release 1.2's commit stays as
it is.

**Release 2.0's top is not signed off.** The tile is (``tile-signoff-29``,
SIGNOFF PASS). The top's whole run ends in SIGNOFF OPEN (``top-signoff-35``):
26 checks pass, the outline goal among them, but ``power`` and ``ir``
cannot run, because the locked top limits still give 8 mW to
``fakeram_256x128`` and ``fakeram_256x64``, which release 2.0 no longer
holds, and the sign-off refuses a macro power for a macro that is not in the
layout. Run by the same command on a copy of the limits without those two
rows, the peak workload's static IR drop on VDD is 2.12%, over the top's
2.0% share. Release 1.2 remains the signed-off release.

What changed
------------

- The repair map is four macros and the fail log two, in two banks selected
  by address bit 7. Only the addressed bank is enabled, and the read
  multiplexer's select is bit 7 of the address that the macros sample, taken
  at that edge (RTL change after freeze, ``bb96006``).
- The macros stand in three facing pairs (MY west, R0 east) across 15.552 um
  gaps with rows, one bump pitch apart, each midway between a VDD and a VSS
  bump of the upper row, flush with the north edge. The bay is 345.6 um
  wide, and the north pins keep clear of the pairs, with each tile's scan
  ports on its own side.
- Over each macro its own grid adds M5, M6 and M7 straps, and M8 and M9 are
  2.0 um wide on a 6.0 um pitch over the whole die. The bump map gives two
  rows of bumps.
- The port-buffer strip is blocked during global placement, the flow's
  outgoing stitch allowance for the layout tool's hold reference is +28 ps
  (measured 54.5 ps), and the final figures bound the scan ports' wires as
  the functional mode does.
- The bench's SRAM model serves all six macros and places a stuck bit at a
  logical word and bit; ``make bench-extra`` finds one in each macro.
- The floorplan check holds the macro row to its plan.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS (``tile-signoff-29``)
     - SIGNOFF OPEN (``top-signoff-35``): power and ir cannot run
   * - Die
     - 186.624 x 46.656 um
     - 1,565.568 x 83.700 um, 131,038 um2
   * - Setup at 714 ps, worst of all modes and corners
     - +26.4 ps
     - +2.2 ps at SS, the incoming stitch paths of tile 3
   * - Hold, worst of all modes and corners
     - +6.1 ps
     - +3.2 ps
   * - Stitch bits, worst of each tile, setup at SS
     -
     - incoming +2.2 to +25.7 ps, outgoing +82.8 ps and up
   * - Power, peak workload at SS
     - 3.84 mW
     - 113.6 mW (``top-ir-7``, copy of the limits)
   * - Static IR drop, peak and shift workloads
     - 0.25% and 0.20%
     - 2.12% (VDD) and 1.49% (``top-ir-7``, ``top-ir-8``)
   * - Hold buffers, share of cell area
     - 1.25%
     - 2.80%
   * - SLVT share of instances
     - 6.2%
     - 23.2%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 99.35%
     - 99.84%, 99.55%

The shares come from the project checks on these layouts (``checks-12``).
The record *Top sign-off* holds the table of release 1.2 against 2.0.

Listed misses
-------------

- The top's power and IR drop cannot be signed off against the locked
  limits, which name two macros that release 2.0 no longer holds (open in
  ``signoff/pending``).
- Static IR drop on VDD in the peak workload is 2.12%, over the top's 2.0%
  share, at the fail log's bank 1, 41 um from its VDD bump. Four grid and
  placement attempts took it from 2.62% (record *Macro row of release
  2.0*). Not tried: gating each macro's clock with its bank enable.
- The worst incoming stitch bits of tiles 2 and 3 keep +3.0 and +2.2 ps,
  under the aim of +10 ps: their trunk reaches them 8 ps early of tiles 0
  and 1 at SS and 11 ps late at FF. Choosing their clock drivers for a late
  edge at SS left hold short after the trim rounds and was taken back.
- The clock round no longer pays on the worst bit (-1.9 ps) but stays in the
  flow; its removal is left open.
- Mutant 106 survives the sign-off's mutant check, as in release 1.2.
- The two-block simulation runs in ``func`` only, as in release 1.2.

What was run and what was not
-----------------------------

Run: ``make signoff`` from a clean checkout, whose top whole run stopped when
the disk filled and was run again with the shift configuration and the
project checks in the same checkout, as ``make signoff`` runs them; power
and IR drop of both workloads on a copy of the limits; ``make bench-extra``;
``make handoff`` and CI (record *Hand-off run*, ``runs/runs.csv``).

Not run or not judged: the sign-off's own power and IR drop of the top; the
SRAM macros are typical-only views and black boxes to DRC and LVS; ASAP7 has
no LVS deck; the DRC deck runs on 283 of the die's 1,413 windows; the kit has
no antenna rules.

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

The whole sign-off runs end in SIGNOFF PASS at both levels
(``tile-signoff-27`` and ``top-signoff-33``), the shift workload passes power
and IR drop at both levels (``tile-signoff-28`` and ``top-signoff-34``), and
every project check passes, flat timing in every mode at SS, TT and FF
included (``checks-11``). Its sign-off configurations counted the workload's
whole run only. Its tile's layout, kept through release 2.2, drops 1.11% on
VSS over the plan's 90.7 ns peak window against its 0.4% share
(``tile-signoff-38``), so release 1.2 misses the IR target at the peak
workload too and is not signed off.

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
