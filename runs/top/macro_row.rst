Macro row of release 2.0
========================

Release 2.0 builds both memories from six ``fakeram7_128x64`` macros and
cuts the die to one macro row, 1,565.568 x 83.700 um (131,038 um2 against
the goal of 136,000 um2). The layout runs below took the floorplan from the
plan to the release candidate. Each ran the whole top flow on the tile of
release 1.2 and was judged by the sign-off command's ``slack`` and
``electrical`` checks, ``make stitch-windows`` and static IR drop.

The top's ``power`` and ``ir`` checks cannot run in the project: the locked
top limits still give 8 mW to ``fakeram_256x128`` and ``fakeram_256x64``,
which release 2.0 no longer holds, and the command stops both with
``power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power
above zero``. Both are listed in ``signoff/pending``. Every IR figure below
was measured by the same command, ``--only power,ir``, in a scratch copy of
the project whose limits lack those two rows and nothing else, on the
layout's DEF. The peak workload is the sign-off's, at SS.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top-route-63``
     - Pairs of macros under the upper row's VDD bumps, 10.368 um gaps
       without rows, north pins over the gaps allowed
     - Global route without overflow, but 1,058 router violations after
       detailed routing, 950 of them over and beside the west and east
       pairs (M6 shorts and end-of-line spacing where the pins' wires left
       the gaps over the macros). IR 2.62% VDD, 2.85% VSS
   * - ``top-route-64``
     - Gaps of 15.552 um with rows and taps, pins clear of pairs and gaps
     - 0 router violations. ``top-slack-90``: two ends miss
       (``rsp_ready`` -8.9 ps, ``scan_out[3]`` -7.4 ps); the outgoing
       stitch paths of tiles 1 to 6 carry a median 70.8 ps (SS) of delay
       cells, 3,241 hold cells in the strip against 910 in release 1.2
   * - ``top-route-65``
     - M6 straps at 2.7 um over each macro; each tile's scan ports on its
       own side of the north pins
     - 0 router violations. IR 2.22% VDD, 2.66% VSS
   * - ``top-route-66``
     - Flow's outgoing stitch minimum delay +28 ps (was +20 ps)
     - ``top-slack-91``: slack, clocks and electrical pass, setup +1.4 ps;
       no delay cells left on the outgoing paths of tiles 2 to 7
   * - ``top-route-67``
     - Pairs midway between a VDD and a VSS bump, bay's two highest rows
       removed
     - IR 2.09% VDD, 2.11% VSS. ``top-slack-92``: setup -0.3 ps
       (``stitch_rx_3[17]``)
   * - ``top-route-68``
     - M6 at 1.35 um over the macros
     - Stopped: global route congested at the clock tree stage
   * - ``top-route-69``
     - M8 and M9 at 2.0 um on a 6.0 um pitch
     - 32 V6 cut-spacing violations at a macro's edge. IR 2.08% VDD, VSS
       under 2.0%
   * - ``top-route-70``
     - Each tile's clock driver chosen for the latest edge at SS among
       those within 2 ps of its aim at FF
     - ``top-slack-93``: setup +6.3 ps but hold -4.5 ps at FF on 451
       incoming ends of tiles 2 and 3; taken back
   * - ``top-route-71``
     - M7 at 2.16 um over the macros
     - 0 router violations. IR VDD under 2.0%, 2.12% VSS
   * - ``top-route-72``
     - M7 over the macros, strip blocked during global placement
     - 2,233 router violations left, most over and below the middle pair
   * - ``top-route-73``
     - M7 over the macros, M8 and M9 at 2.0 um on 6.0 um, strip blocked
     - 0 router violations. ``top-slack-94``: slack and electrical pass,
       setup +2.2 ps, hold +3.2 ps. IR 2.09% VDD, 1.89% VSS. The release
       candidate

The gap
-------

Every wire of a macro leaves its pin into the gap, because the facing macro
blocks M4 and the die ends above the row. Kept for wires alone, a 10.368 um
gap carried one wire out of the row for each of the pair's 276 pins, and the
wires left it on M6 over the macros, where the router failed. The 15.552 um
gap takes rows with taps (at least 14 um), so the read multiplexers and the
branches of the write data, address and enables sit between the two pin
edges and about one wire for each bit of the pair leaves the gap. The first
route with it was clean, and every later one but ``top-route-72``.

Outgoing hold reference
-----------------------

On the layout of ``top-route-64`` the same outgoing path read, at FF with
the mode constraints and the sign-off's parasitics:

.. code-block:: text

   sign-off's timer:    u_tile_0 -> stitch_tx_0[10]  reference 379.1 ps  hold slack  +27.8 ps
   layout tool's timer: u_tile_0 -> stitch_tx_0[10]  reference 433.6 ps  hold slack  -24.6 ps

The layout tool takes the reference register late for an output's hold,
54.5 ps later here against 47 ps on release 1.2's layout, because the
register tree now reaches its registers about 50 ps later. The flow's
allowance of 40 ps (+20 ps against the mode's -20 ps) left about 15 ps that
repair bought with delay cells on every outgoing path. At +28 ps (48 ps) the
route stage put none on the outgoing paths of tiles 2 to 7 and the clock
round none on any.

IR drop
-------

The IR analysis feeds a macro's current (about 19 mA at SS: 8 mW from the
limits and 3.9 mW of its Liberty's own clock power) in at its middle. With
the core grid alone, three M6 straps of each rail crossed a macro, and the
vias at its middle carried up to 2.6 mA; M6 at 2.7 um over each macro took
VDD from 2.62% to 2.22%. Centred under the VDD bumps, the macros then read 8
to 10 mV on VDD but 14 to 15 mV on VSS, whose bumps lay 50 um away. Midway
between a VDD and a VSS bump, each macro has one rail's bump about 9 um away
and the other's about 41 um away, and both rails read about 13 mV at the
farther macro. A clock buffer in the bay's highest row, whose rails the north
pins keep from the M5 straps, read 9 mV more than the cells beside it; those
two rows are removed.

The last 0.1% went two ways. M7 at twice the core's density over the macros
brought VDD under 2.0% and left VSS at 2.12%; M8 and M9 at their widest
(2.0 um, 67% of each layer) brought VSS under 2.0% and left VDD at 2.08%.
Together (``top-route-73``) they read:

.. code-block:: text

   fail drop/VDD: 2.0927 % (at most 2), 13.2 mV at u_sram_fail_log.u_bank1 (723.894, 72.9)
   pass drop/VSS: 1.8892 % (at most 2), 11.9 mV at u_sram_repair_map.u_bank0_low (791.63, 72.516)
   figures: power_mw=82.886

VDD stays 0.09% over the top's 2.0% share at the fail log's bank 1, 41 um
from its VDD bump. The cells around that macro read about 6 to 7 mV, so
about half of its drop lies in the macro's own column of vias. Not tried:
gating each macro's clock with its bank enable, which would take most of the
3.9 mW of Liberty clock power off the five idle macros.

Stitch windows
--------------

The clock round aims each tile by its worst bit of both directions, and the
trim rounds fit every incoming path's hold cells to 4 ps of hold at FF. On
``top-route-73`` the incoming worst bits of tiles 2 and 3 keep +3.0 and +2.2
ps of setup at SS, against +13.3 to +25.7 ps for the others:

.. code-block:: text

   Tile  Side  Window median  Window worst  Setup worst  Hold worst  Hold cells median
      2  rx             41.1          29.1          3.0         3.2               17.0
      3  rx             41.6          31.7          2.2         3.2               18.0
      4  rx             48.4          39.2         16.1         3.5                0.0

On ``top-route-67`` tiles 2 and 3 stood 8 ps early of tiles 0 and 1 at SS
and 11 ps late of them at FF (sign-off arrivals at their clock pins), so
their incoming paths lose about 19 ps of window against the tiles of the
outer pairs: setup is read at SS and hold at FF. Choosing each tile's clock
driver for a late edge at SS (``top-route-70``) moved tiles 2 and 3 11 ps
later at SS but 4.4 ps later at FF too; the second trim round's routing then
left 451 incoming ends up to 4.5 ps short of hold, and a third trim round
on that layout, which restored hold, left tiles 2 and 3 +0.8 and +0.9 ps of
setup. The change was taken back. Tiles 2 and 3 stay under the aim of
+10 ps.

Placement
---------

With the bay one macro row tall, global placement spread 598 cells of the
central logic into the strip rows below the tiles on ``top-route-67``, the
register tree's and tile pair 1's clock multiplexers among them, 55 um below
``core_clk``. The strip is now blocked while the cells spread. The placed
setup, +33.9 ps without the blockage and +32.8 ps with it, did not move
much; the message of the commit that added the blockage credits it with the
change from -145.7 ps, which the gap rows and the scan pin order made
(``top-route-63`` to ``top-route-64``).

Not run here: the sign-off's whole run, the DRC and LVS decks and the
project checks, which ``make signoff`` runs on the release layout (record
*Top sign-off*).

What each step of the ECO stage is worth
----------------------------------------

Each step was taken out of the flow on the routes of ``top-route-73``, the
rest unchanged, and the layout run through the sign-off's slack check. The
figures are the sign-off's setup slack at SS of each tile's worst incoming
bit, in ps; the outgoing bits keep 59.6 ps or more in every run.

.. list-table::
   :header-rows: 1

   * - Tile
     - Release flow (``top-slack-94``)
     - Without the clock round (``top-slack-95``)
     - Without the fit of the incoming paths (``top-slack-96``)
     - Without the trim rounds (``top-slack-97``)
   * - 0
     - +25.5
     - +18.2
     - +0.8
     - +3.9
   * - 1
     - +25.7
     - +21.0
     - +0.4
     - -5.6
   * - 2
     - +3.0
     - +4.5
     - -1.5
     - -8.3
   * - 3
     - +2.2
     - +4.1
     - -1.4
     - -7.7
   * - 4
     - +16.1
     - +16.8
     - -12.9
     - -30.2
   * - 5
     - +13.3
     - +16.1
     - -12.0
     - -32.8
   * - 6
     - +15.0
     - +24.6
     - +2.8
     - +4.7
   * - 7
     - +19.6
     - +25.6
     - +2.0
     - +3.7
   * - Whole run
     - +2.2, hold +3.2
     - -4.1 (``rsp_ready``, 2 ends), hold +2.6
     - -12.9 (69 ends), hold +1.9
     - -32.8 (674 ends), hold -14.1 at FF (203 ends)

The fit of the incoming paths is worth 15.1 ps on the worst bit and the trim
rounds 35.0 ps and hold at FF; both stay. The clock round no longer pays on
the worst bit: without it tiles 2 and 3 read 1.5 and 1.9 ps more, tiles 0
and 1 7.3 and 4.7 ps less, and the outgoing paths of tiles 0, 1, 4 and 5
carry 27 to 51 ps of hold cells (median). Its worth on the worst bit, -1.9
ps, lies within the spread that the routing alone gives one tile between
layouts (tile 4: +8.3, +16.1 and +10.4 ps on ``top-route-67``, 73 and 70).
The run without it also missed at ``rsp_ready`` by 4.1 ps, and the
measurement came while ``make signoff`` was already running on a flow with
the round, so the round stays in release 2.0 and its removal is left open.
