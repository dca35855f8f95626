Tile layout to GDS
==================

The tile is built at ``FAIL_COUNT_WIDTH`` = 7 from synthesis to a routed,
filled and streamed layout, with its abstract views written from the routed
database. ``make tile`` runs every stage, each behind a content stamp.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Output
   * - Floorplan, power grid, scan swap
     - ``floorplan.tcl``, ``pdn.tcl``, ``scan_swap.tcl``
     - ``2_floorplan`` to ``4_scan``
   * - Placement and chain stitching
     - ``place.tcl``, ``scan_stitch.tcl``
     - ``5_place``
   * - Clock tree, setup and hold repair at SS and FF
     - ``cts.tcl``
     - ``6_cts``
   * - Global route, repair, detailed route, repair on extracted wires
     - ``route.tcl``
     - ``7_route``
   * - Fill, netlist, extraction
     - ``final.tcl``
     - ``8_final`` (``.odb``, ``.def``, ``.v``, ``.spef``)
   * - GDS
     - ``scripts/stream_gds.py``
     - ``8_final.gds``
   * - Abstract views, one session a corner
     - ``abstract.tcl``
     - ``build/tile/abstract``

Outline
-------

The outline is exactly 4:1, and both sides are multiples of 1.728 um, so the
height steps by 1.728 um and the width by 6.912 um. The floorplan takes the
step whose estimate of the routed cells comes nearest 66% of the core. The
estimate is the synthesized area (4,494.0 um2) plus the scan swap
(492.8 um2), times 1.14. It gave 27 steps:

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Rows
     - Estimate
     - Routed
   * - 179.712 x 44.928 (104 x 26 grids)
     - 166
     - 70.6%
     - 69.1% (from the routed area)
   * - **186.624 x 46.656 (108 x 27 grids)**
     - 172
     - 65.6%
     - **64.2%**
   * - 193.536 x 48.384 (112 x 28 grids)
     - 179
     - 60.8%
     - 59.5% (from the routed area)

The routed cells came to 1.11 times the synthesized area with the swap, so
186.624 x 46.656 um stays the nearest outline. It is the pitch that the top
reads from the tile's LEF.

Runs
----

Run 1: routing capacity
~~~~~~~~~~~~~~~~~~~~~~~

With the kit's global-route reduction of 25% on every layer and the kit's
straps every 5.4 um, global routing overflowed over much of the tile, on the
horizontal layers only:

.. code-block:: text

   M2  Horizontal  usage 45.2%  congestion 444
   M3  Vertical    usage 31.0%  congestion 0
   M4  Horizontal  usage 62.3%  congestion 308
   M6  Horizontal  usage 59.4%  congestion 236
   29% of the die asks for more than detailed routing can fill

A wide tile sends most of its wires east and west, so the vertical layers had
room to spare. Three changes helped only a little: chains that run north and
south instead of along the rows, an even placement density (0.64 in place of
0.72, which had left the cells bunched in the middle), and every track counted
in global routing. A detailed route of that placement still had 2,180
violations after 20 iterations, most of them shorts on M6, M4 and M2, and was
stopped.

The cure was the stacked vias from the M2 rails to each M5 strap, which block
horizontal tracks on M2 to M4 in a column at every strap. With the straps
every 10.8 um (M5 and M6), global routing was clean with every track counted,
and the detailed route ended with no violation in under a minute.

Run 2: port budgets before parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The extracted tile showed 41.9 ps of hold missed at ``scan_in[1]``. The flow
had read its constraints before any parasitics, so the register that the port
delays count from (the one nearest the mean clock arrival) was chosen on bare
pins. Its extracted latency was 160.2 ps against about 200 ps for the others.
The constraints are now read after each estimate or extraction, and the
parasitics are made again after reading.

The same run showed inverter pairs in place of the buffers at five scan inputs,
three of them right at the port. Repair had taken out the buffer that the
stitching put at each scan input, since it is not a port buffer of its own.
The buffers next to the scan ports are now held untouched, and the nets behind
them stay free for hold buffers.

Run 3: one column over capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route after repair had 9 gcells one track over capacity, all on one
column at x = 90 um, the middle of the tile where every east-west wire
crosses. More rounds of rerouting (up to 200) and other clock layers changed
nothing. A first route before repair may now overflow a little, since it only
gives the wires for repair, but the route after repair must be clean.

Run 4: seed
~~~~~~~~~~~

With seed 7 in global placement the route after repair was clean, and the
detailed route ended with no violation. These views went to the top first.

Run 5: repair on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A repair round on extracted wires after the detailed route, aiming at 2 ps of
setup and hold, gained 0.9 ps of setup and 2.2 ps of hold. A second round was
undone for too little gain. A timing-only sign-off run on this layout found
5 endpoints late at SS by 0.8 ps at most, all from ``stitch_rx`` into the port
registers, and every other slack, slew and load met.

Runs 6 and 7: repair against the extracted mean arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair had timed the ports against the mean arrival found on global
routes. The constraints are now read again on extracted wires before it, the
repair may take any gain, and it aims 6 ps past zero, since its quick
extraction reads a few ps better than the final one. It moved the clocks of
three late registers by a few ps and added 32 hold buffers.

Results
-------

Figures are from the flow, at SS and FF together. The final ones are on
extracted wires with fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
     - Utilization
   * - Placement
     - 41.7
     - 0
     - 14.7
     - 35,677
     - 5,242.5
     - 60.8%
   * - Clock tree and repair
     - -0.9
     - -2.9
     - 5.0
     - 37,500
     - 5,483.5
     - 63.6%
   * - Global route and repair
     - -3.6
     - -20.9
     - -1.3
     - 37,875
     - 5,535.5
     - 64.2%
   * - Final, run 4
     - -3.1
     - -11.6
     - 0.4
     - 37,875
     - 5,535.5
     - 64.2%
   * - Final, run 5
     - -2.2
     - -8.3
     - 2.6
     - 37,876
     - 5,536.0
     - 64.2%
   * - Final, run 7
     - -0.6
     - -1.1
     - 6.1
     - 37,908
     - 5,538.2
     - 64.2%

Global routing had no overflow after repair, the detailed route ended with no
violation, and the antenna check found none. Of the 37,908 cells 1,724 are
hold buffers, 2.4% of the cell area.

The clock tree has 523 buffers from ``clk``, built with a skew bound of 20 ps
and a slew aim of 45 ps. Before routing it gave latencies of 276.0 to 286.9 ps
at SS (11.0 ps of skew) and 45.1 ps of slew at the registers. The clock gates
are reached about 150 ps before the last register, as gates sit above their
branches.

The worst setup paths run from ``stitch_rx`` into the port registers of
``u_group[0].u_compare`` and ``u_group[3].u_compare``. Of the 210 ps that the
input budget of 504 ps leaves, the port buffer and three hold buffers take
130 ps, and the derates on the two clock paths, which share no credit, take
about 28 ps more. The hold buffers are there because the minimum input delay
is 0 at the mean arrival, and at FF a buffer gives about a third of its delay
at SS. The window is too narrow for both at once by about 1 ps.

Abstract views
--------------

The LEF and the three Liberty views are written from the routed database,
each in a session with one corner loaded, from the functional constraints
without the driving cells, on extracted wires. ``build/tile/abstract/ROUTED``
marks views from the routed tile.

Not checked
-----------

The flow's figures are not the sign-off's (see the sign-off record). The scan
chains have not been shifted in simulation.
