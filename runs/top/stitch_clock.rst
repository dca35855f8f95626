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

What stays open
---------------

The incoming stitch paths miss by 34.3 ps at SS (hold met) in the whole
sign-off run ``top-signoff-28``, against 75.0 ps in the first release; their
windows are 9.0 to 16.7 ps short as built and 4.8 to 9.7 ps at each tile's
best skew. Two changes remain that this round did not make: a register tree of the
top built like the trunks, equal paths of repeated wire from the center to
taps along the band, which would both cut the reference side toward the tiles'
latency and make it track them from SS to FF; and the tile's branch on such a
top, whose FF spread must then be held under that of the tile's own tree.

