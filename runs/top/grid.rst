Top supply grid and tile pin ends
=================================

The top feeds VDD and VSS from a checkerboard of 16 um bumps at a 50 um pitch
onto vertical M9 straps, then down through M8, M7 and M6 to the M5 straps that
join the cell rails, the tiles' M6 straps and the SRAMs' M4 rails. Three
layout items were open: the static VDD drop at the fail log SRAM, 106
end-of-line markers at the tiles' north pins (found on route-8, since the
routing check was not run on route-12), and two router markers of M9 straps
outside the die. This round closes all three. Its layout is route-13.

IR drop at the fail log SRAM
----------------------------

A partial sign-off of route-12 found the worst VDD drop at the centre of the
fail log SRAM, at the bay's north-west corner:

.. code-block:: text

   fail drop/VDD: 2.2675 % (at most 2), 14.3 mV at u_sram_fail_log.u_macro (670.744, 125.508)
   drop/VSS: 1.674 % (at most 2), 10.5 mV at u_sram_fail_log.u_macro (670.744, 125.124)

Each SRAM draws 11.9 mW (18.9 mA) in that run, all of it through its M4
rails. The core grid crossed each SRAM with M5 straps at a pitch of 5.4 um, so
only three VDD straps reached the 16.72 um wide fail log SRAM. Its current
then climbed through 21 M5 to M6 vias, which carried up to 1.29 mA each, and
along 0.12 um M5 at about 3.9 ohm/um. The repair map SRAM draws the same
current but is twice as tall, so it has twice the vias and dropped 7.55 mV.
Above the tile row M8 ran at twice the row pitch, so between the bumps the
bay's north-west corner had half the M8 of the row. The nearest VDD bumps lie
38 um west, 54 um south and 62 um east of the SRAM's centre, and the bump plan
was left as it is.

The sign-off's solver script was run again on the route-8 database of the
record *Top sign-off*, with the supply grid removed and laid anew. Without the
signal wires a few more vias fit, so the unchanged grid read 2.18% there
against 2.27% in sign-off.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
   * - unchanged
     - 2.18%
   * - M8 at 5.2 um over the whole die
     - 1.78%
   * - M5 at 1.08 um and M6 at 2.7 um over each SRAM
     - 1.65%
   * - both of the above
     - 1.20%
   * - M8 at 5.2 um, M5 at 1.08 um over each SRAM
     - 1.38%

The SRAM grid with its own M6 cut the core's M6 short at the SRAMs. At the
fail log SRAM's bay edge, where the rows leave no room for a halo, a VSS stub
partly overlapped an M7 strap, and its vias gave the router 56 cut spacing
markers on V6. The last row of the table was taken instead. Each SRAM now has
14 M5 straps of each rail, 1 um clear of both side edges and so of the signal
pins, which join the core's M6. M8 runs at 5.2 um over the whole die, since it
carries no signal. Over the fail log SRAM the vias now read as follows:

.. list-table::
   :header-rows: 1

   * - Vias over the fail log SRAM (VDD)
     - Route-12
     - Route-13
   * - M4 to M5
     - 165
     - 770
   * - M5 to M6
     - 21, at most 1.29 mA
     - 98, at most 0.49 mA
   * - M7 to M8
     - 200
     - 384

The M9 straps moved 0.8 um east (see below), and the bump map was made again
from the floorplan (``make top-bumps``). The same 93 bumps now give 438 VDD
and 423 VSS source points (435 and 423 before). The partial sign-off of
route-13 passes both rails:

.. code-block:: text

   drop/VDD: 1.3935 % (at most 2), 8.78 mV at u_sram_fail_log.u_macro (670.744, 125.508)
   drop/VSS: 0.88444 % (at most 2), 5.57 mV at u_sram_fail_log.u_macro (670.744, 125.124)

The design's power was left alone. The power of the top's own instances in
the check's workload reads 15.08 mW against 14.86 mW on route-12, and each
SRAM still counts 8 mW on top of that, 11.9 mW in all.

End-of-line markers at the tile pins
------------------------------------

The routing check reads the top's DEF with the tile as the top's own LEF view
(``build/top/tile_view/ibist_tile.lef``), not the tile's real wires, so the
view decides what the check sees. The tile's wires meet the top's only in the
DRC deck and LVS, which read the merged GDS.

The view was written with grown shapes, which were merged and kept grown. At
``reg_rdata[4]`` the tile's own wire runs down the pin on M5 from 46.656 to
46.272 um (tile coordinates) and turns west on M6 through a via at 46.40 um,
so nothing of its net leaves the pin's lower end sideways. The shape 65.412 46.272 65.532 46.295
in the view is the pin's own M5 end merged with the M5 pad of the via of
``reg_rdata[0]`` (65.508 46.249 65.532 46.295), 72 nm east of the pin, with
the gap filled. The keep-out of M5 reaches 24.25 nm beside a line end
(``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048 CORNERONLY``), which the real
pad clears by 48 nm. The markers were false, and the merged shapes made them.

Leaving out the small shapes that touch a pin, as the record *Top sign-off*
proposed, would have dropped the merged shape and with it the real via pad of
the neighbouring net, so a top wire could have run over that pad without a
marker. That was not done. The view now keeps the tile's shapes within 0.5 um
of its edge as drawn (growth factor 0). It grows from 14,221 to 19,242 lines,
and 824 shapes on pin tracks are left out of its obstructions (816 before).
Those touch their pin on its own track, so they can only be of the pin's
net. The partial sign-off of route-13 reads:

.. code-block:: text

   routing: 6 of 7 items passed; rules: 0 violations; shorts: 0 shorts;
   opens: 0 of 47261 signal nets open; router_violations=0

The seventh item is the pending row itself, which has now been removed.

M9 straps outside the die
-------------------------

The router of route-12 ended with two markers:

.. code-block:: text

   Violations left: 2 Outside Die on M9.
     1 at ( 0.04 -0.01 ) - ( 1.60 0.00 )
     1 at ( 0.04 146.34 ) - ( 1.60 146.35 )

The first VSS strap of M9, centred 0.8 um from the west edge and 1.6 um wide,
touched the edge. The grid made it a supply pin and drew it from -0.009 to
146.349 um, while every other M9 strap ends at the outer M8 straps. The M9
straps now start 1.6 um from the edge, so the first one keeps 0.8 um off it,
and the router of route-13 ends with none. The routing script was not changed.

Timing
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change from route-12
     - Setup SS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold cells
   * - route-12
     - none
     - -84.8
     - -123,726.5
     - -0.8
     - 5.9%
   * - route-16
     - none, floorplan made again on 1 thread
     - as route-12
     - as route-12
     - as route-12
     - as route-12
   * - route-15
     - M9 straps 0.8 um east only
     - -111.4
     - -115,592.7
     - -16.4
     - 6.4%
   * - route-14
     - grid of route-13, view of route-12
     - -93.8
     - -120,608.9
     - -21.1
     - 5.0%
   * - route-13
     - grid and view
     - -73.5
     - -135,314.4
     - -25.7
     - 5.8%

Route-13 misses setup by 11.3 ps less than route-12, but its worst hold is
25.7 ps short, at the output ``stitch_tx_6[254]`` at FF:

.. code-block:: text

   210.9  210.9   clock network delay (propagated)
   141.8  352.7 ^ u_tile_6/stitch_tx[254] (ibist_tile)
          382.6   data arrival time
          408.3   data required time
          -25.7   slack (VIOLATED)

The top's register tree came out about 95 ps deeper at FF (mean 374.8 ps
against 280.1 ps), while the tile clock pins moved by about 40 ps. The tiles
now reach their clock pins 143 to 174 ps ahead of the register mean at FF,
against 85 to 124 ps on route-12, and the port budgets count from that mean.
This is the clock balance problem of the record *Top tile clock balance and
hold area*, only larger. The flow is repeatable: route-16 built the tree of
route-12 again to the picosecond, on one thread. The placement's repair takes
the supply grid into account, though, and moved a different set of cells for
it on each grid. Moving the M9 straps alone (route-15) deepened the tree about
as much and gave setup -111.4 ps and hold -16.4 ps, so the spread of these
runs comes from the tree that each placement happens to give, not from the
grid's density. Route-14 to route-16 were built
in a scratch copy and not signed off.

Open
----

A third partial run of route-13 passed placement (4 of 4 items), grid (7 of
7) and macros (15 of 15), so every SRAM and tile supply pin still reaches the
grid. Hold at the stitch outputs is worse than on route-12 and waits for the
tile clock balance. Timing, clocks, power, the DRC deck and LVS were not run
on route-13. In particular the DRC deck, which reads the tile's real
wires, has not seen the top's wires near the tile edges since the view
changed.
