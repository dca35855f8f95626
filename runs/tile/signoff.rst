Tile sign-off
=============

Whole run at release 2.0
------------------------

The tile's RTL, constraints, flow and layout are those of release 1.2, but
its bench harness holds the top's wrappers, whose memories release 2.0 builds
from 128-word macros, so the tile is signed off again. ``make signoff`` on a
clean checkout of commit ``6f57415`` rebuilt the tile: its final DEF equals
that of ``tile-route-18`` byte for byte (``tile-route-19``), and its GDS
differs only in the records' time stamps (1,410 bytes; KLayout's ``strmcmp``
finds the two layouts equal). The whole run (``tile-signoff-29``) passes with
release 1.2's figures (mutants 30 of 30 and 20 of 20, coverage 100% and
99.35%), and the shift workload (``tile-signoff-30``) passes power and IR
drop with 2.69 mW and 0.20%:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 124 s
   PASS  slack        45 of 45 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  gatesim      24 of 24 items passed, 433 s
   PASS  mutants      2 of 2 items passed, 459 s
   PASS  drc          3 of 3 items passed, 460 s
   PASS  power        3 of 3 items passed, 646 s
   PASS  ir           2 of 2 items passed, 714 s
   SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5435.6 ... power_mw=3.8392 period_ns=0.714
   setup_slack_ns=0.02636 hold_slack_ns=0.006147

Whole run on the layout of run 17 (release 1.2)
-----------------------------------------------

With the stitch hold budget split, the tile's stitch budgets are 27 ps in and
-10 ps out in every mode, and its flow asks +4 ps of the outgoing ports for
the layout tool's timer (record *Stitch hold split of release 1.2*).
``make signoff`` on a clean checkout of commit ``bd17263`` rebuilt the
layout of ``tile-route-17`` byte for byte (``tile-route-18``), and its whole run
(``tile-signoff-27``, 10 minutes) passes:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 107 s
   PASS  drc          3 of 3 items passed, 352 s
   PASS  gatesim      24 of 24 items passed, 373 s
   PASS  mutants      2 of 2 items passed, 393 s
   PASS  ir           2 of 2 items passed, 616 s
   SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5435.6 ... power_mw=3.8392 period_ns=0.714
   setup_slack_ns=0.02636 hold_slack_ns=0.006147

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-signoff-22`` (release 1.1)
     - ``tile-signoff-27`` (release 1.2)
   * - Setup and hold, worst of all modes and corners
     - +26.0 ps, +4.2 ps
     - +26.4 ps, +6.1 ps
   * - Hold buffers (share of cell area)
     - 1,305 (2.07%)
     - 824 (1.25%)
   * - Hold cells on the incoming stitch paths
     - 681 on 256 paths
     - 74 on 74 paths
   * - Hold cells on the outgoing stitch paths
     - 0
     - 0 (85 on ``tile-route-16``, before the flow's allowance)
   * - Cell area, power at SS, IR drop
     - 5,458.8 um2, 3.93 mW, 0.24%
     - 5,435.6 um2, 3.84 mW, 0.25%
   * - Shift workload power and IR drop
     - 2.74 mW, 0.19% (``tile-signoff-23``)
     - 2.69 mW, 0.20% (``tile-signoff-28``)

The first layout on the new budgets (``tile-route-16``) failed its whole run
(``tile-signoff-24``) on hold in ``shift`` and ``capture`` alone, 18.3 ps at
FF on ``stitch_rx``, whose test-mode minimum was still 0 ps. The test modes
now carry the same split, which ``tile-signoff-25`` passed.

Whole run on the layout of run 12
---------------------------------

The tile is signed off again on the layout of run 12 (SLVT clock tree and
SLVT hold buffers, the record *Tile routing*), made from commit ``3421186``:

.. code-block:: sh

   signoff run signoff/tile.toml --record --out build/so_tile

It took 13 minutes beside a top layout run.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
         drop/VSS: 0.24175 % (at most 0.4), 1.52 mV at hold5736 (25.623, 46.44)
   PASS  coverage     3 of 3 items passed
         lines 100 %, 447 of 447; branches 99.351 %, 153 of 154
   PASS  mutants      2 of 2 items passed
         all 30 of 30 caught; control 20 of 20 caught
   figures: cell_area_um2=5458.8 utilisation_pct=64.0 power_mw=3.9627
   setup_slack_ns=0.025972 hold_slack_ns=0.004174 clock_latency_ns=0.157
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A first whole run without ``--record`` passed every check but ``record``,
since cell area (5,458.8 um2 against 5,579.6) and power (3.96 mW against
4.10 mW) had fallen by more than 2%; the run above wrote the new figures into
``runs/signoff.csv``. The clock latency at the registers fell from 0.245 ns
(run of the layout of run 10) to 0.157 ns at SS.

Whole run on the layout of run 10
---------------------------------

The tile is signed off. The whole run on the layout of run 10 (clock buffers
on the strap columns, M5 straps of 0.216 um, the record *Tile IR drop*), made
from commit ``0b7416f``, passed every check:

.. code-block:: sh

   signoff run signoff/tile.toml --out build/so_tile --record -j 8

It took 12.5 minutes on 8 threads.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
         drop/VSS: 0.25349 % (at most 0.4), 1.6 mV at clkbuf_leaf_3_clk (23.274, 37.26)
   PASS  coverage     3 of 3 items passed
         lines 100 %, 447 of 447; branches 99.351 %, 153 of 154
   PASS  mutants      2 of 2 items passed
         all 28 of 30 caught; control 18 of 20 caught
   figures: synth_cells=32476 cell_area_um2=5579.5 utilisation_pct=65.5
   power_mw=4.1023 setup_slack_ns=0.011792 hold_slack_ns=0.005875
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of this run. The one branch not covered
is the ``else`` at ``rtl/tile/pattern_gen.sv`` line 162. The two surviving
mutants of each draw are listed in the run's ``mutants/mutants.csv``.

The shift workload's power and IR drop are judged by a second configuration,
``signoff/tile_shift.toml``, in a partial run (``--only power,ir``). Its result
is in the record *Tile IR drop*.

Whole run on the layout of run 9
--------------------------------

The whole sign-off ran on the layout of run 9 with
``signoff run signoff/tile.toml --out build/so_tile --record -j 8`` (14
minutes, commit ``31dae3a`` with the layout built from it). Every check passed
but IR, which stays open, and the record check, which failed only because the
pending row for the missing record was still there. The row is now removed,
and ``runs/signoff.csv`` holds the tile's figures.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 0.68984 % (at most 0.4), 4.35 mV at clkbuf_leaf_3_clk
   FAIL  record       0 of 1 items passed
         fail pending/run: nothing fails under the pending row tile:record:run
   figures: synth_cells=32476 die_area_um2=8707.1 cell_area_um2=5544.9
   power_mw=3.9505 setup_slack_ns=0.010558 hold_slack_ns=0.00424
   SIGNOFF FAIL tile (not signed off): 26 passed; failed: record; open: ir

With the record row gone, the tile's only open item is the IR drop of 0.69%
against its share of 0.4%.

Partial runs on the layout of run 9
-----------------------------------

The layout of run 9 (rows from 0.54 um, straps every 10.8 um, ECO on the
routed tile) was judged by two partial sign-off runs, ``--only
slack,electrical`` and ``--only ir``. The whole sign-off with ``--record`` was
not run, because another whole sign-off held the machine for the time there
was. The routed database, the GDS and the abstract views of this layout are in
``build/tile``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 195 s
   FAIL  slack        45 of 46 items passed, 196 s
         fail pending/setup/func/SS: nothing fails under the pending row
         tile:slack:setup/func/SS: remove the row
   figures: period_ns=0.714 setup_slack_ns=0.010558 hold_slack_ns=0.00424

Setup is met by 10.6 ps at every corner and mode, and hold by 4.2 ps at FF.
The pending row for setup is removed.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 689 s
         fail drop/VDD: 0.68984 % (at most 0.4), 4.35 mV at clkbuf_leaf_3_clk
         (91.908, 16.47)
         fail drop/VSS: 0.6827 % (at most 0.4), 4.3 mV at clkbuf_leaf_3_clk
         (91.908, 16.2)

The bottom rails now reach the straps, and the drop fell from 44.0% to 0.69%.
What is left sits under the large clock buffers that stand halfway between
two straps, on rails of 0.018 um that are fed only at the straps. It is still
over the tile's share of 0.4% and stays in ``signoff/pending``. The grids
tried against it, with their drops and routing, are in run 8 of the layout
record. Straps every 7.2 um bring it to 0.35 to 0.39% but leave global routing
over capacity, so the cure needs both denser straps and room for them (a
lower placement density or a slightly taller tile), or clock buffers kept
beside the strap columns during the clock tree build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 9
   * - Utilization
     - 64.2%
     - 65.1%
   * - Cells (placed, without fill)
     - 37,908
     - 38,304
   * - Hold buffers
     - 1,724
     - 1,959
   * - Setup slack, worst corner and mode
     - -1.2 ps
     - 10.6 ps
   * - Hold slack (FF)
     - 6.0 ps
     - 4.2 ps
   * - Worst drop, VDD and VSS
     - 36.2%, 44.0%
     - 0.69%, 0.68%

Not checked on run 9: every item but electrical, slack and ir, the record row
among them.

Run 7 of the layout record
--------------------------

The whole sign-off ran on the routed tile of run 7 of the layout record
(``build/tile/8_final.def`` and ``8_final.gds``), with
``signoff run signoff/tile.toml --out build/so_tile`` on eight cores. It took
17 minutes.

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail setup/func/SS: -0.00116 ns (at least 0), stitch_rx[114] to
         u_group[3].u_compare.received[18]$_DFF_P_/D; 2 of 13606 endpoints miss,
         by 0.001909 ns in all
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 36.174 % (at most 0.4), 228 mV at
         u_pattern.u_group[0].word_value[0]$_DFFE_PP_ (0.783, 0.27)
         fail drop/VSS: 43.991 % (at most 0.4), 277 mV at
         u_pattern.u_group[0].word_value[0]$_DFFE_PP_ (0.783, 0)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for tile: run once with --record,
         and commit it
   SIGNOFF FAIL tile (not signed off): 25 passed; failed: ir, slack, record;
   not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every other check passed: lock, placement, grid, size, structure, design,
lvs, equiv, crossings, parasitics, electrical, corners, rtl, bench, routing,
coverage, exceptions, constrained, clocks, sdc, drc, gatesim, mutants, power
and goals.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 186.624 x 46.656 um
   * - Utilization
     - 64.2%
   * - Cells (placed, without fill)
     - 37,908
   * - Setup slack, func at SS, TT, FF
     - -1.2, 64.0, 91.2 ps
   * - Hold slack
     - 6.0 ps (FF)
   * - Clock latency at SS
     - 269.8 ps
   * - Clock skew
     - 22.2 ps
   * - Port register skew
     - 11.1 ps
   * - Clock slew at TT
     - 35.3 ps
   * - Router violations, DRC violations
     - 0, 0
   * - Power (workload)
     - 4.20 mW, of which 2.03 mW in the clock
   * - Worst drop
     - 228 mV (VDD), 277 mV (VSS)
   * - ``bench_tile_compare_gbps``
     - 358.5 (at least 358.0)

Failing items
~~~~~~~~~~~~~

Drop
^^^^

Only the two bottom rails are at fault. Their worst drop is 228 mV (VDD at
y = 0.27 um) and 277 mV (VSS at y = 0), and no other rail drops more than
3.8 mV. The M5 straps stop at y = 0.753 um, clear of the stitch pins on M5
along the south edge, so these two rails get no stacked via to the straps and
are fed only along their own length. Starting the rows two rows up (0.54 um)
leaves that band without rails and lifts the utilization to about 65%.

Above the bottom rows the drop is still over the limit of 0.4% (2.5 mV). The
worst is 3.78 mV (0.6%) under the clock buffer ``clkbuf_1_0__f_clk``
(``BUFx24``) at (50.1, 34.3) um, and leaf buffers in the port band reach
3.4 mV. The median is 0.31 mV and 99% of the pins stay under 1.6 mV. The
straps are 10.8 um apart because the kit's 5.4 um left global routing short of
horizontal tracks (see the layout record), so the fix lies with smaller
clock buffers near the root, or straps at a pitch between the two.

Setup at SS
^^^^^^^^^^^

Two ports of the incoming bundle miss by 1.2 ps and 0.7 ps, ``stitch_rx[114]``
and ``stitch_rx[118]`` into their port registers in ``u_group[3]``. Each path
has the port buffer and three hold buffers (``BUFx2``, 29 to 30 ps each at
SS). On the same parasitics these paths have 14.1 ps and 14.0 ps of hold
slack at FF, where such a buffer adds about 12 ps, so one hold buffer fewer on
each meets both.

Record
^^^^^^

``runs/signoff.csv`` has no row for the tile yet. A whole run with
``--record`` writes it once the tile passes.

Not checked
~~~~~~~~~~~

The chains were not flushed in simulation, since the sign-off command does
not trace them. No run has judged the tile's views at the top.
