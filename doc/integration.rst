Integration notes
=================

Shimodan-IBIST is delivered as one hard macro, ``ibist_top``, placed along
one reticle edge with its south edge on the stitch. Four copies sit in each
reticle field, one per edge, and the copy on the facing edge of the neighbor
field is this block turned by 180 degrees. This page gives what you need to
place, connect, clock and test the block.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` and then
checks them. It stops with an error when a view is missing or empty, when a
LEF or Liberty pin list differs from the netlist's ports, when the GDS top
cell does not fit the LEF outline, when a stitch port of the pin table is
not on its LEF pin, or when the clock insertion of a Liberty view does not
fall from SS to TT to FF. Every Liberty view is read by OpenSTA and both
LEF views by OpenROAD over the kit's technology LEF. ``make handoff-check``
runs the check alone. The design is not signed off yet, and the README lists
what is open.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``ibist_top.gds``
     - Layout of the block with the eight tiles merged in. The SRAMs are
       empty cells, to be merged from the kit's views.
     - KLayout, from the final DEF of the top (``make top-gds``)
   * - ``ibist_top.lef``
     - Outline, the 4,367 signal pins, VDD and VSS, and obstructions
     - The router's abstract writer, on the final database
   * - ``ibist_top_{SS,TT,FF}.lib``
     - Timing model of the block in the ``func`` mode, one file a corner
     - The timer, one session a corner, on the final database and its
       parasitics, from ``top_func.sdc`` without its ``set_driving_cell``
       lines
   * - ``ibist_top.v``
     - Netlist of the routed top, with the tiles and SRAMs as instances
     - The final stage of the top
   * - ``ibist_top.spef``
     - Parasitics of the top's own wires
     - The final stage's extraction
   * - ``top_{func,shift,capture}.sdc``
     - Constraints of the top in each mode
     - Copied from ``constraints/``
   * - ``stitch_pins.csv``
     - Tile, bit, direction, layer and position of each of the 4,096 stitch
       ports
     - ``scripts/pin_order.py``, from the final DEF of the top
   * - ``ibist_tile.gds``
     - Layout of the tile
     - KLayout, from the tile's final DEF (``make tile-gds``)
   * - ``ibist_tile.lef``
     - Outline, pins and the real shapes near the tile's edges
     - The top's view of the tile's final database, which the top was routed
       with
   * - ``ibist_tile_{SS,TT,FF}.lib``
     - Timing model of the tile in the ``func`` mode, one file a corner
     - The timer, one session a corner (``make tile-abstract``)
   * - ``ibist_tile.v``
     - Netlist of the routed tile
     - The tile's final stage
   * - ``ibist_tile.spef``
     - Parasitics of the tile's wires
     - The tile's final stage
   * - ``tile_{func,shift,capture}.sdc``
     - Constraints of the tile in each mode
     - Copied from ``constraints/``

A timing view written with a driving cell on a clock port counts that cell
into every arc, which would make hold look better at the top than it is, so
each view is written from constraints without ``set_driving_cell``. Each view
is also written in a session with its own corner alone, because a session
with several corners gives the fast view the slow clock-to-output delay. The
kit has one set of extraction rules, so each level has one parasitics file,
which serves every corner.

The tile's timing views are written on the tile's extracted wires. Views
written before run ``tile-route-10`` lacked the wires, which left their clock
insertion 58 ps short at SS and their clock-to-output about 77 ps short.

Every constraint file sources the sign-off tool's ``sdc.tcl`` for the
procedure ``at_mean_arrival``, which places the port budgets at the
registers' mean clock arrival. You need that file, or a procedure of your own
with the same name and result, to read the constraints in your own timer.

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

In capture, each stitch bundle is launched and captured by the facing tile of
the neighbor block, whose group is 3 - N/2 for bundle N. The block's
constraints time the bundles so, which holds only if both blocks take
``test_clk`` in phase, within 1.0 ns. Drive them from one test clock, or
capture with the stitch bundles held still.
