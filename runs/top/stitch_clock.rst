Stitch clock of release 1.1
===========================

The first release left the 2,048 incoming stitch paths 22 to 31 ps short of
a window on the worst bit of each tile, at about 550 ps of clock latency on
both sides (``closure.rst``). This round changed the clock structure as the
specification's Clocks section plans it and measured each step on global
routes, where the route stage now writes every stitch path at SS and FF
(``make stitch-windows WINDOWS_GLOBAL=<build>``). Windows are read at each
tile's best skew, so that layouts balanced at different points compare.

Runs
----

Runs ``top-groute-56`` to ``-59`` are judged on the route stage's global
routes, the others by the sign-off's slack check alone on the whole flow
(``signoff run --only slack``) and ``make stitch-windows`` on its folder. All
start from the placement of ``top-route-55`` (build ``t8``), except the two
runs on the tile's stitch branch (build ``t9``, placed again around the
changed tile view).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Incoming setup at SS
     - Hold at FF
     - Worst bit at best skew
   * - ``top-groute-56``
     - release clock tree stage, routed globally again
     -
     -
     - -23.3 to -25.7 ps
   * - ``top-groute-57``
     - trunks of BUFx12f every 140 um, BUFx24 split; tiles balanced on their
       stitch registers' own latency (136.1 ps at SS, not the view's 163)
     -
     -
     - -19.7 to -23.6 ps
   * - ``top-groute-58``
     - register tree's root behind a wire loop on M4
     -
     -
     - -12.4 to -16.2 ps
   * - ``top-slack-56``
     - whole flow, ECO aim 20 ps after the mean at FF
     - -66.1 ps
     - +0.6 ps
     - -6.8 to -11.3 ps
   * - ``top-slack-57``
     - ECO aim 8 ps before the mean at FF
     - -34.9 ps
     - -0.3 ps
     - -10.1 to -15.3 ps
   * - ``top-slack-60``
     - tile on its stitch branch (``tile-route-14``)
     - -69.4 ps
     - -1.2 ps
     - -20.9 to -30.9 ps
   * - ``top-slack-62``
     - release tile; last hold repair may take setup
     - -36.8 ps
     - +0.3 ps
     - -10.0 to -15.2 ps
   * - ``top-slack-64``
     - as ``top-slack-62``, with the ``scan_en`` spine (record
       ``scan_enable.rst``) and the top placed again; the layout of
       ``top-signoff-28``
     - -34.3 ps
     - +0.4 ps
     - -4.8 to -9.7 ps

Rejected on the way, each for a cause read in its log: a BUFx24 every 160 um
(``top-cts-56``; below about 46 fF a BUFx24 is slower than a BUFx12f, 27.6
against 24.6 ps into 23 fF at SS, and the trunks came 29 ps slower); clock
wires priced at M5 for the tree builder (``top-cts-57``; register tree 78 ps
slower); aiming the tiles early at the clock tree stage with root delay cells
(``top-groute-59``, 5 ps worse for the added latency); an ECO that picks each
tile's best skew from its own timing (``top-slack-58``; it read the skew
within 5 ps of the sign-off once the hold cells of every buffer chain were
counted, but removing a tile's delay buffer moved the tile by about 20 ps,
not the 33 ps planned); a second ECO clock round after hold repair
(``top-slack-59``, tiles at their best skew but hold cells padded past need);
the stitch branch without the wire loop (``top-slack-61``, -86.1 ps).

The trunks of ``top-slack-62`` read 0.37 to 0.38 ps per um at SS on the
sign-off's extraction for the outer pairs (multiplexer output to tile pin,
mean of early and late, over 781 um of designed path) and 0.29 at FF.

Worst bit of each tile, in ps, at the tiles' skew as built and at each tile's
best skew:

.. list-table::
   :header-rows: 1

   * - Tile
     - Release, as built
     - ``top-slack-62``, as built
     - ``top-slack-62``, best skew
     - ``top-slack-64``, as built
     - ``top-slack-64``, best skew
   * - 0
     - -23.4
     - -15.0
     - -14.0
     - -11.7
     - -6.0
   * - 1
     - -21.9
     - -19.4
     - -15.2
     - -9.9
     - -6.6
   * - 2
     - -29.4
     - -15.6
     - -11.3
     - -9.0
     - -8.3
   * - 3
     - -31.4
     - -14.8
     - -11.8
     - -9.3
     - -6.7
   * - 4
     - -31.4
     - -14.9
     - -13.1
     - -9.8
     - -6.0
   * - 5
     - -30.0
     - -17.5
     - -13.9
     - -12.6
     - -4.8
   * - 6
     - -24.5
     - -16.2
     - -10.7
     - -11.4
     - -8.6
   * - 7
     - -26.0
     - -11.9
     - -10.0
     - -16.7
     - -9.7

The median bit of most tiles has a positive window on ``top-slack-64`` (+2.0
to +6.2 ps, tiles 2 and 6 -0.5 and -2.5 ps); the placement around the spine
moved the data paths by a few ps, which is within the run-to-run spread of
this class. The reference register there arrives at 477.9 / 546.7 ps at SS and
336.8 / 385.1 ps at FF.

Segments against the plan
-------------------------

Latency in ps, early and late, on the sign-off's extraction of
``top-slack-62`` (tile 0 and the budgets' reference register):

.. list-table::
   :header-rows: 1

   * - Segment
     - Plan SS
     - Measured SS
     - Plan FF
     - Measured FF
   * - Port to multiplexer output
     - 41 / 49
     - 40.7 / 48.8
     - 25 / 30
     - 25.2 / 29.8
   * - Trunk to tile pin
     - 265 / 305
     - 282.5 / 319.4
     - 195 / 225
     - 216.6 / 244.5
   * - Tile pin to stitch registers
     - 60 / 75
     - 119.5 / 155.3
     - 45 / 55
     - 79.9 / 103.7
   * - Multiplexer to reference register
     - 325 / 385
     - 430.9 / 494.5
     - 245 / 285
     - 306.2 / 351.1
   * - Release, multiplexer to reference register
     - 
     - 475 / 546
     - 
     - 332 / 379

The trunks came 17 to 20 ps over the plan. The tile's branch, 60 to 80 ps of
the plan, is not in the release flow (``../tile/branch.rst``). The reference
side came about 106 ps over: the tree builder's own register tree takes about
360 ps from the multiplexer to its mean at SS, to which the wire loop adds
about 57 ps; the plan's 325 ps assumed a tree that reaches the row's ends as
fast as the trunks reach the tiles.

Why latency bought little
-------------------------

From ``top-groute-56`` to ``-57`` (global routes), about 58 ps less latency
on the reference side and 30 to 55 ps less on the tiles' side bought only
about 4 ps of window at best skew. The route stage's clock arrivals (early and
late, ps) show why:

.. list-table::
   :header-rows: 1

   * - Run, corner
     - Reference
     - Tile 4 stitch registers
     - Skew, mean of early and late
   * - ``top-groute-56`` SS
     - 476.1 / 550.2
     - 452.2 / 535.2
     - -19.5
   * - ``top-groute-56`` FF
     - 324.3 / 372.3
     - 315.6 / 371.8
     - -4.7
   * - ``top-groute-57`` SS
     - 425.7 / 492.9
     - 400.3 / 476.6
     - -20.9
   * - ``top-groute-57`` FF
     - 290.3 / 334.0
     - 285.5 / 337.8
     - -0.5

- The spreads fell less than the latency. The reference register's spread
  went from 74.1 to 67.2 ps at SS and from 48.0 to 43.7 ps at FF, about 12%
  of the latency removed, not the 14% of the plan, and the stitch registers'
  by about 5 ps at SS and 3 ps at FF.
- The trunks and the top's tree do not track from SS to FF. A trunk is
  about 40% wire, whose delay is the same at both corners, so its FF latency
  is 0.73 of its SS latency, against 0.68 for the top's register tree, which
  is mostly cells. On about 300 ps that is 15 ps: a tile balanced at SS
  arrives late at FF, and its incoming hold pays. With the root delay cells
  taken out, the top's side lost cell delay and the tiles' side kept its
  wire, so the mismatch (FF skew less 0.74 times the SS skew) grew from about
  10 ps to about 15 ps and ate most of the spread's gain. The wire loop at the
  register tree's root (``top-groute-58``) took about 5 ps of it back and gave
  about 7 ps of window.

Skew cannot undo the second term, since moving a tile's clock moves both
corners together.

Fitted hold and each tile's own aim
-----------------------------------

The window table above is what a bit could have with hold cells of any size.
The sign-off reads less, since a bit that lacks a few ps of hold at FF gets a
whole cell: on ``top-slack-64`` the worst bit (``stitch_rx_6[179]``) kept
14.4 ps of hold slack at FF behind its one HB2xp67, which cost it about 33 ps
of setup at SS. Two changes of the ECO stage take most of that back. All runs
below start from the routed layout of ``top-slack-64`` (build ``t10``) unless
the row says otherwise, and are read by the sign-off's slack check and
``make stitch-windows`` on its folder.

- Trim rounds (``flow/top/eco_trim.tcl``): each incoming path, from its port
  to the tile's pin, loses a hold cell where the end keeps its hold target
  less what the port buffer can add (5 ps), and each cell on the path then
  takes, of the delay buffers (BUFx2, HB1xp67 to HB4xp67) or, for the port
  buffer, of the buffers of up to six fingers, in the three thresholds, the one
  that leaves the end the most setup with its hold at the target (3 ps in the
  first round, 1.5 ps in the second). Ends still short are repaired.
- Clock round (``flow/top/eco_clock.tcl``): each tile's incoming bits are read
  without their hold cells, and the skew that gives the worst bit the widest
  window (setup at SS less 2.3 times the hold that it lacks at FF, a tile
  moving 0.74 ps at FF for each ps at SS) becomes the tile's aim. Root and
  tile buffers are chosen by the window that they leave the worst tile, with
  3 ps taken off for each buffer of latency on either side, and each tile's
  clock driver then takes, of the strong buffers in the three thresholds, the
  one that brings the tile nearest its aim at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Incoming setup at SS
     - Ends missing, in all
     - Worst bit at best skew
   * - ``top-slack-64``
     - the layout of ``top-signoff-28``
     - -34.3 ps
     - 1,704, 20.8 ns
     - -4.8 to -9.7 ps
   * - ``top-slack-65``
     - hold cells fitted among the delay buffers
     - -24.2 ps
     - 1,468, 11.3 ns
     - -4.8 to -9.6 ps
   * - ``top-slack-66``
     - whole paths fitted, port buffers among buffers
     - -23.5 ps
     - 1,414, 10.2 ns
     - -4.4 to -9.2 ps
   * - ``top-slack-67``
     - hold cells go where the port buffer can make up 3 ps
     - -21.9 ps
     - 1,326, 7.8 ns
     - -4.4 to -9.4 ps
   * - ``top-slack-68``
     - ... 5 ps
     - -20.7 ps
     - 1,265, 6.2 ns
     - -4.4 to -9.6 ps
   * - ``top-slack-69``
     - each tile aimed at its own best skew; drivers trimmed after buffers
       chosen for the aim alone
     - -22.1 ps
     - 1,442, 7.6 ns
     - -3.0 to -7.6 ps
   * - ``top-slack-70``
     - buffers chosen for the room of the drivers, fewest root buffers
       within 2 ps (three root buffers)
     - -18.4 ps
     - 1,713, 11.0 ns
     - -4.5 to -11.7 ps
   * - ``top-slack-71``
     - tile of ``tile-route-15`` (below); top synthesized and placed again
       around its views; aims clipped at 30 ps
     - -43.8 ps
     - 1,510, 19.0 ns
     - -0.8 to -16.0 ps
   * - ``top-slack-72``
     - as ``top-slack-71``, aims up to 60 ps (four root buffers)
     - -27.2 ps
     - 1,972, 20.8 ns
     - -5.6 to -21.7 ps
   * - ``top-slack-73``
     - release tile; buffers chosen by the window that they leave the
       worst tile (two root buffers, four tile buffers out)
     - -14.5 ps
     - 1,217, 5.3 ns
     - -1.7 to -9.7 ps
   * - ``top-slack-74``
     - as ``top-slack-73``, with a second clock round after the repairs
       that trims the drivers alone, and a third trim round
     - -23.0 ps
     - 1,428, 7.8 ns
     - not read
   * - ``top-slack-75``
     - as ``top-slack-74`` with RVT taken out of the port buffer's menu
     - -27.5 ps
     - 1,353, 7.1 ns
     - not read

Hold stays met in every run (+0.3 to +2.0 ps at FF). ``make top-gds`` from
synthesis at commit ``b4c9bb0`` (``top-route-59``) rebuilt the final DEF of
``top-slack-73`` byte for byte. What each step showed:

- The hold fit is worth 10 to 14 ps on the worst bit. Its floor is the
  smallest delay buffer, about 9 ps at FF; a bit that lacks less than that
  keeps the rest, which is why cells go where the port buffer can make up the
  difference (``-66`` to ``-68``). The port buffers span only about 3 ps at FF
  (BUFx6f_SL 8.0 ps to BUFx5_SL 11.1 ps), so some bits still keep 5 to 10 ps.
- The aims read on the routes before the repairs came 3.3 to 4.4 ps early at
  the sign-off on ``top-slack-73``: every tile's best skew there is that much
  later. A second clock round on the repaired wires read the same 3.5 to 4.5
  ps (``top-slack-74``) and moved the tiles by +1.8 to +7.8 ps at SS and +2.8
  to +3.6 ps at FF. The hold that this took from bits without hold cells came
  back through slower port buffers: ``stitch_rx_3[120]`` went from BUFx5_SL
  (23 ps at SS) to BUFx4_R (42 ps), and such bits lost up to 16 ps. The second
  round is not in the flow; with RVT taken out of the port buffer's menu it
  read worse still (``top-slack-75``), and on ``top-slack-73`` that menu
  alone changes nothing (the final DEF is the same byte for byte). A trial
  with the fit before the repair in the third round read the same in its own
  session and was not signed off.
- The same weakness stands in the flow: the port buffer's menu holds RVT
  buffers, whose SS delay is up to four times the FF delay that they add, and
  a hold cell goes on the estimate that the port buffer can make up to 5 ps.
  Where it can only do so in RVT, the bit pays more at SS than the cell that
  went would have cost. The fit does not compare the two; the step from 3 to
  5 ps still gained 1.2 ps on the worst bit and 1.6 ns in all.
- Root buffers cost window as the latency analysis above predicts. The
  three root buffers of ``top-slack-70`` brought each tile to its aim but took
  up to 7.2 ps (3.7 ps on the median tile) off the tiles' windows at best skew
  against ``top-slack-69`` (one root buffer), and four of them with tile
  buffers added took up to 13 ps off the tiles that kept their trunks
  (``-72`` against ``-71``). Judged by the window that
  it leaves, with 3 ps a buffer, the clock round chose two root buffers and
  took four tile buffers out (``-73``).

Tile with its incoming hold trimmed (``tile-route-15``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile pads its own incoming stitch paths against its own budget, and what
it pads beyond the top's need the top cannot take back. On ``tile-signoff-19``
the tile's hold slack at FF on ``stitch_rx[121]`` was 20.2 ps behind three
hold buffers (86 ps at SS), and bits 120 and 121 of every tile were the top's
worst. A trial of the tile's ECO stage took hold buffers off each incoming
path, largest first, while the tile's own hold at FF stayed at 5 ps or more:
120 buffers went, and the tile's slack check passed (``tile-signoff-21``,
setup +34.3 ps, hold +3.8 ps, against +26.0 and +4.2). The top, synthesized
and placed again around the changed views, came with its third tile pair
about 20 ps later than the others at the clock tree stage (tiles 4 and 5 at
+25.3 and +28.3 ps from the registers' mean at FF, the others +2.5 to
+10.0), which the clock round could meet only with root buffers
(``top-slack-71``, ``-72``). On that layout the other tiles' worst bits at
best skew were -0.8 to -9.2 ps (``top-slack-71``), against -1.7 to -9.7 ps on
``top-slack-73``, so the trim may be worth a few ps once the pairs come
balanced; it is not in the flow.

Release 1.1
-----------

``make signoff`` on a clean checkout of commit ``bbd0237`` rebuilt the layout
of ``top-slack-73`` byte for byte (``top-route-59``), and its whole run
(``top-signoff-31``) read the same: -14.5 ps at SS on ``stitch_rx_2[89]``,
1,217 of the 2,048 incoming ends missing by 5.3 ns in all, hold +1.4 ps.

Worst bit of each tile, in ps, before and after (as built; at each tile's
best skew in brackets):

.. list-table::
   :header-rows: 1

   * - Tile
     - Release 1.0 (``top-signoff-22``)
     - ``top-signoff-28``
     - Release 1.1 (``top-signoff-31``)
     - Release 1.1, sign-off setup
   * - 0
     - -23.4
     - -11.7 (-6.0)
     - -10.6 (-6.8)
     - -11.8
   * - 1
     - -21.9
     - -9.9 (-6.6)
     - -10.3 (-6.2)
     - -11.5
   * - 2
     - -29.4
     - -9.0 (-8.3)
     - -13.1 (-9.7)
     - -14.5
   * - 3
     - -31.4
     - -9.3 (-6.7)
     - -14.0 (-9.6)
     - -14.0
   * - 4
     - -31.4
     - -9.8 (-6.0)
     - -6.6 (-3.3)
     - -8.8
   * - 5
     - -30.0
     - -12.6 (-4.8)
     - -5.2 (-1.7)
     - -6.1
   * - 6
     - -24.5
     - -11.4 (-8.6)
     - -6.4 (-2.7)
     - -7.8
   * - 7
     - -26.0
     - -16.7 (-9.7)
     - -12.9 (-8.8)
     - -12.9

The window columns count what a bit could have with hold cells of any size;
the last column is the sign-off's own setup slack of the tile's worst bit,
with the fitted hold cells. Before the fit, on ``top-signoff-28``, the
sign-off read -18.3 to -34.3 ps on windows of -9.0 to -16.7 ps. The outgoing
paths keep 86 ps or more of window.

Segment latency at SS, early and late, in ps, on the sign-off's extraction of
``top-signoff-31`` (tile 0 and the budgets' reference register), against the
plan:

.. list-table::
   :header-rows: 1

   * - Segment
     - Plan SS
     - Measured SS
     - Plan FF
     - Measured FF
   * - Port to multiplexer output
     - 41 / 49
     - 40.6 / 48.7
     - 25 / 30
     - 25.1 / 29.8
   * - Trunk to tile pin
     - 265 / 305
     - 293.3 / 331.6
     - 195 / 225
     - 221.2 / 249.6
   * - Tile pin to stitch registers
     - 60 / 75
     - 119.5 / 155.2
     - 45 / 55
     - 79.9 / 103.7
   * - Multiplexer to reference register
     - 325 / 385
     - 437.2 / 498.0
     - 245 / 285
     - 311.7 / 355.3

The trunk now carries the tile's aim: tile 0's clock driver is a BUFx12 in
LVT, and the trunks read 0.38 to 0.39 ps per um at SS on the outer pairs and
0.44 to 0.46 on the middle ones (mean of early and late, multiplexer output
to tile pin). The reference side keeps its two root buffers. The miss still
lies in the last two rows: the tile's own tree to its stitch registers, 60 to
80 ps over the plan, and the top's register tree, about 110 ps over it.

What stays open
---------------

The incoming stitch paths miss by 14.5 ps at SS (hold met) in the whole
sign-off run ``top-signoff-31``, against 75.0 ps in the first release; their
windows are 5.2 to 14.0 ps short as built and 1.7 to 9.7 ps at each tile's
best skew. What remains, by what it is worth on the worst bits:

- The clock round's aims, read on the routes before the repairs, lie 3.3 to
  4.4 ps early of the best skews that the sign-off reads on the finished
  layout; a round on the repaired wires read them right but moved the tiles
  through drivers whose hold the fit bought back dearly (``top-slack-74``).
  Aiming at the finished layout is worth about 4 ps on the worst bits.
- The fit's floor: the smallest delay buffer gives about 9 ps at FF, the
  port buffers span about 3 ps, and the fit does not weigh a slower port
  buffer against the hold cell that it replaces. Bits that keep 5 to 10 ps of
  hold slack at FF behind one cell lose up to twice that at SS.
- The tile's own padding of its incoming paths beyond its need (up to 20 ps at
  FF on ``stitch_rx[121]``), which the top cannot take back
  (``tile-route-15``); it moved the top's placement and is out of the flow.
- The latency: a register tree of the top built like the trunks, equal paths
  of repeated wire from the center to taps along the band, would cut the
  reference side toward the tiles' and track them from SS to FF; and the
  tile's branch on such a top, whose FF spread must then be held under that
  of the tile's own tree.

Release 1.2 split the stitch hold budget at 20 ps between the two sides of
the stitch, and its top signs off with every tile's worst incoming bit at
+6.4 ps or more (record *Stitch hold split of release 1.2*).
