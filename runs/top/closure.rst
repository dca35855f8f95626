Top closure round
=================

``top-signoff-20`` on ``top-route-49`` missed setup at SS on 2,111 ends
(the 2,048 incoming stitch paths and 63 others) and hold at FF on 97 ends,
and hold cells took 10.25% of the top's cell area. This round found why the
router's timer read hold better than the sign-off, added a stage that trims
and repairs hold on wires extracted as the sign-off extracts them, balanced
the tiles' clocks again on those wires, moved the top's clock gates to SLVT
cells and gave each SRAM its own clock buffer. The RTL change of commit
``609dfff`` (record ``../rtl_freeze.rst``) removed the 63 other setup misses.
Hold is met in every mode, and the incoming stitch paths stay open.

Router's timer against the sign-off
-----------------------------------

Hold at FF was read on the layout of route 49 three ways: by the sign-off
(``top-signoff-20``), by a session of the router on its own extraction, and
by a session of the router on the sign-off's parasitics. The table gives the
router's slack less the sign-off's, over the ends within 25 ps of zero.

.. list-table::
   :header-rows: 1

   * - Class of path
     - Ends
     - Router's extraction: min, median, max
     - Sign-off's parasitics: min, median, max
   * - Incoming stitch paths
     - 1,889
     - +6.7, +10.2, +14.1 ps
     - +0.1, +0.1, +0.1 ps
   * - SRAM inputs
     - 91
     - -0.8, +3.9, +15.8 ps
     - -5.3, 0.0, +0.1 ps
   * - Relay paths
     - 590
     - -9.5, +0.6, +14.1 ps
     - -0.1, 0.0, +0.1 ps
   * - Band registers
     - 508
     - -12.8, +0.5, +11.4 ps
     - -0.1, 0.0, +0.2 ps
   * - Tile pins
     - 213
     - -5.9, +0.5, +8.8 ps
     - -0.3, 0.0, +0.1 ps
   * - Other
     - 2,936
     - -7.3, +0.6, +11.6 ps
     - -6.2, 0.0, +0.1 ps

The timer and the constraints agree, and the extraction does not. The
router's extraction gives the tiles' trunk nets the same resistance but
about 10% less capacitance, spread more finely, and the tile clock pins of
tile 1 read 14 ps early at FF. OpenROAD's extraction with the kit's via
resistances, run on the router's DEF, gives the sign-off's parasitics net for
net. The flow now runs it after routing, and the clock balance and hold trim
stages time on it (``flow/top/extract.tcl``).

Early and late arrivals
-----------------------

The reference register of route 49 arrived at 492.2 ps early and 569.1 ps
late at SS, 14.5% apart. Timed with no derate, the same register lies
518.1 ps to 542.0 ps, 4.5% apart; with cell derates alone 497.9 to 563.0 ps,
and with net derates alone 512.4 to 548.1 ps. The spread without derates
comes from the cells: the Liberty views give each input pin a capacitance
range, whose low end the early analysis takes, and the ICGx1 RVT gate's clock
arc spread 36.1 against 40.7 ps by itself. The gates are now ICGx4 SLVT
cells. The rest of the intrinsic spread is in every buffer of the trees and
trunks and stays.

Runs
----

Runs 50 to 55 were timed by the sign-off's slack check alone
(``signoff run --only slack`` on each layout, runs ``top-slack-50`` to
``-55``). Windows are per bit of the incoming stitch paths, from
``make stitch-windows``: setup slack at SS with the top's hold cells taken
out, less 2.3 times the hold shortfall at FF without them. It reads the
sign-off run's own libraries, layout and parasitics, and stops with an error
on a run folder that lacks them (tried on a folder that does not exist).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS
     - Hold at FF
     - Hold cells
   * - 49
     - layout of record of the last round
     - -73.1 ps, 2,111 ends
     - -9.8 ps, 97 ends
     - 10.2%
   * - 50
     - tiles balanced at FF, 8 ps before the mean; SRAM clock buffers
     - -81.0 ps (relay of tile 0)
     - -12.2 ps, 54 ends
     - 9.9%
   * - 50 trim
     - as 50, with the trim stage
     - -80.8 ps
     - -1.2 ps at SS, -0.7 ps at FF, 1 end each
     - 6.0%
   * - 51
     - route 49's clocks with the trim stage
     - -73.1 ps, 2,103 ends
     - -3.8 ps, 1 end (SRAM)
     - 5.4%
   * - 52
     - as 51, with SLVT clock gates and SRAM clock buffers
     - -78.3 ps, 2,077 ends
     - -1.5 ps, 15 ends
     - 5.0%
   * - 53
     - RTL of ``609dfff``, relay stages at thirds from the bay's edge
     - -72.2 ps, 2,028 ends (2 relay ends, -7.6 ps)
     - -0.07 ps, 1 end
     - 5.7%
   * - 54
     - relay stages at thirds from the bay's middle (``d58cfac``)
     - -91.2 ps, 2,048 stitch ends only
     - met in every mode
     - 5.3%
   * - 55
     - clock balance again on exact wires (``1321473``)
     - -75.0 ps, 2,048 stitch ends only
     - met, +0.6 ps
     - 6.5%

Median and worst window of each tile, in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
     - Tile 4
     - Tile 5
     - Tile 6
     - Tile 7
   * - 49
     - -15.7, -24.0
     - -21.0, -28.4
     - -13.0, -21.1
     - -9.8, -18.0
     - -19.1, -27.0
     - -21.5, -29.4
     - -13.9, -21.6
     - -8.6, -19.0
   * - 50
     - -12.0, -30.6
     - -16.6, -26.8
     - -19.4, -27.7
     - -22.3, -31.0
     - -18.5, -27.1
     - -17.3, -29.9
     - -13.9, -27.7
     - -13.5, -36.5
   * - 51
     - -15.7, -23.9
     - -21.0, -28.3
     - -13.0, -21.0
     - -9.6, -18.0
     - -19.0, -27.1
     - -21.4, -29.4
     - -13.9, -21.5
     - -8.5, -19.0
   * - 52
     - -6.1, -14.8
     - -12.3, -20.9
     - -14.9, -22.5
     - -13.4, -22.0
     - -7.9, -16.6
     - -13.0, -21.1
     - -11.5, -19.9
     - -11.1, -20.1
   * - 53
     - -0.5, -15.2
     - -0.1, -15.7
     - -19.8, -27.8
     - -19.9, -27.8
     - -31.3, -39.5
     - -20.3, -29.0
     - -7.9, -15.8
     - -9.5, -18.2
   * - 54
     - -5.1, -18.9
     - -6.1, -18.4
     - -39.3, -47.8
     - -36.4, -45.6
     - -44.5, -52.5
     - -40.8, -49.1
     - -14.5, -22.4
     - -13.2, -22.0
   * - 55
     - -9.3, -23.4
     - -10.1, -21.9
     - -18.1, -29.4
     - -16.1, -31.4
     - -23.3, -31.4
     - -19.6, -30.0
     - -12.6, -24.5
     - -11.4, -26.0

What each run showed:

- Run 50: balancing at FF alone moved no worst bit. In its worst bits of
  tile 7 the tile's own hold cells overpadded (hold +12 ps at FF with no top
  cell, setup -36 ps), so a tile earlier at FF only moved the loss inside it.
- Run 51: the trim stage took 4,078 of 7,789 hold cells out, among them the
  two that every outgoing stitch path had carried since the global routes,
  and the sign-off's hold misses fell from 97 ends to one. The windows did
  not move, as they do not count hold cells.
- Run 52: with the SLVT gates and the SRAM buffers the median window rose
  on five tiles by 2 to 11 ps and fell on three by 2 to 4 ps, about 4 ps on
  the average, and the worst bit as much. The SRAM buffers ended the fail
  log's hold misses.
- Runs 53 and 54: the second relay stage removed every other setup miss once
  the stages were measured from the bay's middle. In run 54 the clock tree
  stage, balancing on global routes, had left tiles 2 to 5 at 32 to 38 ps
  after the registers' mean at FF on exact wires, and tiles 0 and 1 at 5 to
  6 ps, so the middle tiles' windows fell by 20 to 30 ps.
- Run 55: on exact wires the tiles had stood at +5.4, +6.3, +33.1, +31.4,
  +37.9, +34.9, +14.3 and +13.3 ps from the registers' mean at FF. The new
  stage added two root buffers, took out the middle tiles' pin buffers and
  added two or one to the outer ones, which put them at +3.2 to +9.9 ps. A
  search over each tile's skew on this layout finds every tile within 4 ps of
  its best, where the worst bits lie at -21 to -30 ps.

What stays open
---------------

The incoming stitch paths miss by up to 75.0 ps at SS because their hold at
FF is met first. Their windows are short by 22 to 31 ps on the worst bit of
each tile, at about 550 ps of clock latency on both sides (see the
specification, section Clocks, Stitch window budget). Three kinds of attempt
have not closed them: the latency round of runs 33 to 49 (record
``latency.rst``), the balance at FF and on exact wires (runs 50 and 55), and
the trim of the hold padding and the faster clock gates (runs 51 and 52).
Closing them takes about 100 ps less latency at SS on both sides, from the
trunks (0.58 ps per um over 624 um) and from the tile's tree to its port
registers (about 155 ps), which changes the clock architecture of both
levels. That is not done in this round.
