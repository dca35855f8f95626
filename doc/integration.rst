Integration notes
=================

Shimodan-IBIST is delivered as one hard macro, ``ibist_top``, placed along
one reticle edge with its south edge on the stitch. Four copies sit in each
reticle field, one per edge, and the copy on the facing edge of the neighbor
field is this block turned by 180 degrees. This page gives what you need to
place, connect, clock and test the block.

Hand-off views
--------------

``make handoff`` builds the views below from a clean checkout, into
``build/handoff``. The figures that go with them are in the README and in
``runs/``. The design is not signed off yet, and the README lists what is
open.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
   * - GDS
     - ``ibist_tile.gds``
     - ``ibist_top.gds``, with the tiles and SRAMs merged
   * - LEF
     - ``ibist_tile.lef``
     - ``ibist_top.lef``
   * - Liberty
     - ``ibist_tile_{SS,TT,FF}.lib``
     - ``ibist_top_{SS,TT,FF}.lib``
   * - Netlist
     - ``ibist_tile.v``
     - ``ibist_top.v``
   * - Parasitics
     - ``ibist_tile.spef``
     - ``ibist_top.spef``
   * - Stitch pin order
     -
     - ``stitch_pins.csv``
   * - Constraints
     - ``tile_{func,shift,capture}.sdc``
     - ``top_{func,shift,capture}.sdc``

Each Liberty view is written in a session with its own corner alone, from
constraints without a driving cell on the clock port, so that the fast view
carries the fast clock-to-output delay. The kit has one set of extraction
rules, so each level has one parasitics file. The SRAMs are black boxes in
the GDS, to be merged from the kit's views.

Placement and pins
------------------

The 4,096 stitch ports lie on the south edge on M5, each straight below its
tile pin. Tile N's outgoing group g takes slot 2g of the tile's edge and its
incoming group g takes slot 15 - 2g, counted from the west, with outgoing wire
0 at the west end of its slot and incoming wire 0 at the east end. The block
turned by 180 degrees therefore lands its outgoing wire k of tile 7 - N on
incoming wire k of tile N. The full pin order, with every port's tile, bit,
direction, layer and position, is in ``doc/stitch_pins.csv``, written by
``scripts/pin_order.py`` from the routed top level.

The configuration, response, clock, reset and test ports lie on the north
edge near the center. Signal routing uses M1 to M7. M8 and M9 carry the power
mesh under the bumps, which sit at a 50 um pitch over the block, alternating
VDD and VSS.

Clocks and resets
-----------------

Drive ``core_clk`` at 1.4 GHz and ``test_clk`` at 400 MHz, asynchronous to
each other. In ``func`` hold ``test_mode`` and ``scan_en`` at 0. Assert
``core_rst_n`` for at least 16 ``core_clk`` cycles and ``test_rst_n`` for at
least 8 ``test_clk`` cycles. Each reset acts on its own domain alone, and the
configuration link takes no word until ``cfg_ready`` rises after the core
reset.

Test
----

With ``test_mode`` at 1 the block shifts in four groups 2.5 ns apart, from the
Johnson counter on ``test_clk``. Watch ``scan_phase`` to know which group
clocks next, and change ``scan_in`` and ``scan_en`` as the interface guide
says in its section Scan. The chains are balanced, none is longer than 700
flops, and each lies in one shift group.
