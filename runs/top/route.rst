Top scan, clock tree and routing
================================

The top was taken from placement to GDS on the new package
(``FAIL_COUNT_WIDTH`` 7, 11 tile chains, 8 top chains) and on the 4:1 tile of
186.624 x 46.656 um, so the die is now 1,565.568 x 146.340 um at a tile pitch
of 196.992 um. The deciding runs used two kinds of tile views. The first runs
used views written for the top from the placed 11-chain tile, since
``build/tile/abstract`` still held the 10-chain views of the earlier tile. The
final run uses the Liberty views and the layout of the routed tile of 12:02,
with a LEF abstract of that tile written for the top (see Tile abstract below).

Every stage runs at SS and FF together once the tree stands, with estimates
taken from the extraction rules.

Scan
----

The flops are swapped for their scan twins before placement and stitched by
location after the first global placement. They are sorted west to east and
cut into eight runs of equal length, and each run is ordered as a serpentine
along its longer side. The five flops on ``test_clk`` stay out of the chains:

.. list-table::
   :header-rows: 1

   * - Flop
     - Role
   * - ``u_clock_ctrl.phase0``, ``u_clock_ctrl.phase1``
     - Johnson counter
   * - ``u_clock_ctrl.scan_phase``
     - group 0 flag
   * - ``u_reset_sync.u_test_sync.stage1``, ``stage2``
     - ``test_rst_n`` synchronizer

All 4,762 other flops are clocked by the top's own clock multiplexer, so every
chain is in shift group 0. The first stage of the core reset synchronizer is
followed by its own second stage, and no chain ends on it.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Length at placement (um)
   * - 0
     - ``scan_in[88]``, ``scan_out[88]``
     - 595
     - 2,054
   * - 1 to 6
     - ``[89]`` to ``[94]``
     - 595 or 596
     - 709 to 1,509
   * - 7
     - ``[95]``
     - 596
     - 1,963

Chains 0 and 7 run from the row ends, so they are the longest. ``scan_en``
reaches 4,798 ``SE`` pins (the flops and the 36 clock gates) and the eight
tiles through a tree of 567 buffers, with a largest fanout of 21. The
floorplan check traces every chain in the final DEF from port to port.

Clock tree
----------

The tree is built from ``core_clk`` through the five clock multiplexers, with
clock wires on M4 to M7. Both SRAMs are taken off the tree before it is built
and hung afterwards on the nearest leaf that drives scan flops and lies behind
no clock gate. The tree builder balances each tile's pin against its own
insertion delay from the tile's view (201.4 ps at SS, 108.4 ps at FF for a
sharp edge), so the tile pins are clocked about 200 ps ahead of the top's
registers at SS. The flow constraints are then read again with
``::clock_tree_built`` set, so the port budgets count from the registers' mean
arrival.

Arrivals on the final layout, with extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - Mean register arrival
     - 446.3
     - 294.0
   * - Register arrivals
     - 426.3 to 533.2
     - 276.6 to 369.1
   * - Link port registers, farthest from the mean
     - 18.2
     - 17.2
   * - Tile pins
     - 234.1 to 267.9
     - 141.6 to 185.0
   * - Tile pins with the tile's own tree
     - 435.5 to 469.3
     - 249.9 to 293.4
   * - Spread of the stitch registers over the row
     - 33.7
     - 43.5
   * - SRAM clock pins
     - 472.0, 501.6
     - 312.5, 343.3

The stitch registers of the whole row stay within 33.7 ps at SS and 43.5 ps at
FF, against the 120 ps that the specification allows. The link port registers
stay within 18.2 ps of the mean, against sign-off's 35.7 ps (5% of the core
period).

Routing
-------

Global routing ends without overflow. Nets of 60 um and more at the first
global placement are held to M4 to M7, and repair buffers take the rule over.
Detailed routing on M2 to M7 ends with no violation, M8 and M9 carry supplies
alone, and the kit has no antenna rules (``check_antennas`` finds nothing).
The rows are filled with decap and filler cells of all three thresholds. The
GDS is merged by KLayout with the platform's layer map, the kit's cells, the
routed tile's own GDS and empty SRAM cells, since the platform ships no
layout for the SRAMs.

Runs that decided the flow
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router violations
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold cells
   * - route-1
     - placed views, abstract with every layer blocked
     - 10,109
     -
     -
     -
   * - route-2
     - abstract of real shapes, rows kept off the tile and SRAM edges
     - 0
     - -521.2
     - -13.8
     - 8.9%
   * - route-3
     - long nets held to M6 and M7
     - 124,606
     -
     -
     -
   * - route-4
     - long nets held to M4 to M7
     - 0
     - -174.8
     - -2.8
     - 16.1%
   * - route-5
     - routed tile views of 11:37
     - 25
     - -130.8
     - -13.6
     - 2.8%
   * - route-6
     - routed tile views of 12:02, edge detail 2 um
     - 49
     - -213.6
     - 0.4
     - 9.3%
   * - route-7
     - edge detail 0.5 um, hold repaired on the global routes only
     - 0
     - -174.4
     - -22.4
     - 6.1%

Route-1 showed that the tile abstract blocks every layer up to M6 over the
whole tile, 23 nm past its south edge included. Every stitch pin on M5 then
shorts to the obstruction (4,096 on M5, 2,920 on M6), and the strip's upper
rail shorts to it along each tile.

.. code-block:: text

   Violations left: 4096 Short on M5, 2920 Short on M6, 2066 Metal Spacing on M1, 490 Short on M2

The top now drops the strip row right under the tiles and stops the bay rows
four sites short of the SRAMs, whose edges also touched the rails.

Route-2 found that ``extract_parasitics`` annotates neither corner in a session
with two corners, so its first report read 300 ps of clock latency where the
estimate read 474 ps. The final stage now writes the SPEF and reads it back for
each corner.

Long wires between the band and the bay were buffered every 30 to 50 um with
small buffers and lost 400 ps and more. Holding them to M6 and M7 overfilled M6
in the band (route-3), and M4 to M7 routes cleanly and gains 350 ps (route-4).

With the placed tile's views, every stitch input missed hold by up to 85 ps at
FF, since the placed tile's clock pin carries 466 fF, so hold repair spent
16% of the cell area. The routed tile's pin carries 3.3 fF, and hold cells fall
to 2.8% (route-5). The tile of 12:02 brought new views, and the router left
via faults on the supplies within 2 um of the tile edges, where the abstract
keeps the tile's own shapes. An edge detail of 0.5 um clears them (route-7).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1,565.568 x 146.340 um
   * - Cells (taps and fill aside)
     - 37,573
   * - Cell area
     - 4,759.3 um2
   * - Hold cells
     - 6.1% of the cell area
   * - Fill instances
     - 143,579
   * - Wire
     - 556,998 um, 399,356 vias
   * - Router violations
     - 0
   * - Worst setup slack, SS
     - -174.4 ps (TNS -80.8 ns)
   * - Worst hold slack, FF
     - -22.4 ps
   * - Run time on 6 threads
     - placement 25 s, tree 27 s, routing 78 s, GDS 2 min

Worst paths
-----------

.. code-block:: text

   u_tile_7/clk   to  u_freeze_ctrl.freeze/D                    -174.4  setup SS
   u_tile_7/clk   to  g_band[7].u_tile_if.evt_valid/D           -165.5  setup SS
   g_band[0].u_tile_if.rdata[2]  to  u_tile_bus.rdata[2]        -135.2  setup SS
   u_tile_3/clk   to  stitch_tx_3[228]                           -22.4  hold FF

The setup misses are the paths that the placement record named as the top's
limits: the unregistered ``mismatch`` from the row ends into the central freeze
register, the read data from the band to the tile bus, and ``freeze`` back to
all eight tiles, each over about 700 um in one cycle. The hold miss is at the
outgoing stitch ports of the middle tiles. The tiles' insertion delay shrinks
from SS to FF by more than the top's tree does, and the tree is balanced at SS
only, so at FF the middle tiles are clocked 44 ps ahead of the registers' mean,
from which the ports' budget counts.

Tile abstract
-------------

The routed tile's own abstract in ``build/tile/abstract`` blocks every layer up
to M6 over the whole tile, which leaves no way into the stitch pins. The top's
flow therefore writes its own LEF of the routed tile into
``build/top/tile_view``, from the tile's final database, with the real shapes
within 0.5 um of the edges and the rest closed, and reads it beside the tile's
own Liberty views and GDS. It is written again whenever the tile's final layout
changes. Once the tile's flow writes its abstract that way, the top can take it
by ``TOP_TILE_LEF``.

Not done
--------

Setup and hold are not met. The freeze and tile bus paths need the RTL's
structure changed or a longer period, and the tree needs balancing at FF as
well, for the tiles' outputs. Hold at FF was repaired on global routes, and no
repair was made on the extracted routes.
