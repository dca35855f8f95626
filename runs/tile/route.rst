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
   * - Scan input inverters and late paths mended on the routed tile
     - ``eco.tcl``
     - ``7_eco``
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
height steps by 1.728 um and the width by 6.912 um. The rows start at
0.54 um, two rows above the south edge, because the M5 straps must stop short
of the stitch pins there (see run 8). The floorplan takes the step whose
estimate of the routed cells comes nearest 66% of the core. The estimate is
the synthesized area (4,494.0 um2) plus the scan swap (492.8 um2), times 1.14.
It gave 27 steps:

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Rows
     - Estimate
     - Routed
   * - 179.712 x 44.928 (104 x 26 grids)
     - 164
     - 71.4%
     - 70.1% (from the routed area)
   * - **186.624 x 46.656 (108 x 27 grids)**
     - 170
     - 66.4%
     - **65.1%**
   * - 193.536 x 48.384 (112 x 28 grids)
     - 177
     - 61.5%
     - 60.3% (from the routed area)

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

Run 8: bottom rails
~~~~~~~~~~~~~~~~~~~

The whole sign-off of run 7 found the two bottom rails (VSS at y = 0, VDD at
0.27 um) fed only along their own length, 36.2% and 44.0% of drop. The grid
tool cuts each M5 strap 0.072 um clear of the stitch pins, which leaves it
starting at 0.456 um (VSS) or at the lower edge of the first M6 strap of its
net (VDD, 0.753 um), so neither bottom rail gets a stacked via.

M3 stubs under each strap, from the bottom rail of each net to the next rail
of that net, joined both rails, but the legalizer refused the 38 stitch
registers that stand fixed under them (``DPL-0033``, blocked layers). The rows
now start at 0.54 um. The straps keep their offsets from the core, so the VSS
straps start at 0.517 um and reach the VSS rail at 0.54 um, and the VDD straps
start at 0.787 um and reach the VDD rail at 0.81 um. The core lost two rows
(170 in place of 172).

The drop left over sits under the large clock buffers, halfway between two
straps. The rails are 0.018 um wide on M1 and M2, some 28 ohm a um together,
so a ``BUFx24`` 4 um from the nearest strap drops its rail by about 0.6%. The
table gives the worst drop on VDD with the power figures of the last sign-off
run.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
     - Global route after repair
   * - Straps every 10.8 um (M5 and M6)
     - 0.58% to 0.64% (0.69% at sign-off)
     - no overflow
   * - M5 straps every 7.2 um, M6 every 10.8 um
     - 0.39%
     - not tried in the flow
   * - M5 and M6 straps every 7.2 um
     - 0.35%
     - 61 gcells over, 19% of the die over what detailed routing can fill
   * - M5 straps every 5.4 um, M6 every 10.8 um
     - 0.35%
     - 135 gcells over on the placement of run 7
   * - Straps every 10.8 um, M2 rails 0.036 um wide
     - 0.45% to 0.47%
     - not tried in the flow

Moving the large clock buffers onto the strap columns after the clock tree
did not help either. The legalizer sets them back beside the column, and
trading places with the cells on the spot left the global route over
capacity. The grid therefore stays at 10.8 um, and the drop stays open.

Run 9: repair by ECO
~~~~~~~~~~~~~~~~~~~~

``eco.tcl`` runs on the routed database and has the router place and route
only what it changed:

* A pair of inverters that repair put behind a scan input buffer becomes one
  ``BUFx2``, since the scan ports must pass through buffers only. Four chains
  had one.
* Every register input and ``stitch_tx`` port that misses 10 ps of setup
  loses hold buffers from its start, as long as its hold slack at FF, less the
  buffer's delay there, stays above 3 ps. The buffers and inverters left on
  the path then go to SLVT one at a time, each kept only if setup gains and
  hold stays above 3 ps.

It took out 46 hold buffers and swapped 122 cells on 167 paths. The detailed
route ended with no violation.

.. code-block:: text

   before  worst slack max -2.8487   worst slack min 6.3726
   replaced 4 inverter pairs behind the scan inputs
   swapped 122 cells and took out 46 hold buffers on 167 late paths
   after   worst slack max 8.7218    worst slack min 3.5329

A timing-only sign-off run on this layout met setup by 10.6 ps and hold by
4.2 ps, with every slew and load within limits.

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
     - 35.4
     - 0
     - 14.5
     - 35,741
     - 5,246.4
     - 61.6%
   * - Clock tree and repair
     - -0.4
     - -0.7
     - 4.3
     - 37,344
     - 5,465.2
     - 64.1%
   * - Global route and repair
     - -16.9
     - -141.0
     - -2.6
     - 38,322
     - 5,545.6
     - 65.1%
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
   * - Final, run 9
     - 8.7
     - 0
     - 3.5
     - 38,304
     - 5,544.8
     - 65.1%

The first three rows are those of run 9, on 170 rows. Global routing had no
overflow after repair, the detailed route and the route of the ECO ended with
no violation, and the antenna check found none. Of the 38,304 cells 1,959 are
hold buffers, 2.9% of the cell area.

The clock tree has 454 buffers from ``clk``, built with a skew bound of 20 ps
and a slew aim of 45 ps. Before routing it gave latencies of 253.1 to 264.7 ps
at SS (11.5 ps of skew) and 45.8 ps of slew at the registers. The clock gates
are reached about 160 ps before the last register, as gates sit above their
branches.

The worst setup paths run from ``stitch_rx`` into the port registers of
``u_group[0].u_compare`` and ``u_group[3].u_compare``. Of the 210 ps that the
input budget of 504 ps leaves, the port buffer and three hold buffers take
130 ps, and the derates on the two clock paths, which share no credit, take
about 28 ps more. The hold buffers are there because the minimum input delay
is 0 at the mean arrival, and at FF a buffer gives about a third of its delay
at SS. Repair fills that window from the hold side, so the ECO of run 9 gives
the setup side back where hold allows it.

Runs 11 and 12: latency and hold buffers for the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the top, the tile's clock insertion is part of the latency of every stitch
port, and the 5% derates apply to it on both sides of each path with no
credit, since the port budgets count from a reference register of the top.
Run 11 builds the tree from SLVT buffers only (``BUFx24`` at the root,
``BUFx4f`` to ``BUFx24`` below), in place of the builder's own choice, which
was RVT. Run 12 also keeps hold repair to SLVT buffers. A hold buffer is
bought at FF and paid for at SS: with the derates, an RVT buffer costs about
2.1 times its FF delay at SS and an SLVT buffer about 1.8 times. Two other
trees were tried at the clock tree stage of run 11 and dropped: sink clusters
of 24 within 40 um (205 to 218 ps) and buffers at most 60 um apart (205 to
215 ps). Looser skew bounds of 40 and 60 ps left the latest register at 177 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion in the SS view
     - Insertion in the FF view
     - Setup, hold (flow)
     - Median setup arc of ``stitch_rx`` at SS
     - Hold buffers
   * - 10
     - 246.2 ps
     - 138.9 ps
     - +9.7, +5.7 ps
     - -93.5 ps
     - 1,959, 2.9%
   * - 11
     - 163.1 ps
     - 108.0 ps
     - +11.3, +5.8 ps
     - -15.2 ps
     - 1,067, 1.7%
   * - 12
     - 163.0 ps
     - 108.2 ps
     - +12.6, +4.7 ps
     - -25.5 ps
     - 1,305, 2.1%

The setup arc of an incoming stitch pin is the time its data must arrive
before ``clk``; its median rose with the shorter tree, since the tree's delay
no longer stands in front of the port registers, and fell by 10 ps again with
SLVT hold buffers. The views' FF hold arcs kept their median of about 56 ps.
Run 12 is signed off (see the sign-off record).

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
