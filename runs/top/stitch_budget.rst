Top tile clocks and the stitch budget
=====================================

The routed top of ``clock_balance.rst`` (run ``top-route-12``) missed setup by
84.8 ps at the outgoing stitch ports, whose tiles the tree reached late. This
round gave the tiles clock trunks of their own and balanced them against the
registers. It also found that the tile's timing views had been written without
the tile's wires, and that with correct views the stitch ports cannot meet
their budgets in this clock architecture, however the tiles are balanced.

Every run below starts from the same floorplan. Runs 17 to 23 use the tile
views of run ``tile-route-9`` as they were then (no wires), runs 24 to 29 the
same layout's views written on its SPEF.

Tile clocks
-----------

Each pair of tiles has its own clock multiplexer in the middle of the row, and
the tree builder balances a multiplexer's tree only within itself. Two of its
trees for the same pair, one run apart, were a chain of BUFx12f with 90 um
wires and a chain of BUFx3 and BUFx4 with 60 ps edges. The middle pairs came
out 40 ps early at FF and on time at SS, the outer ones the other way round.
The register tree itself moved between 421 and 558 ps of mean latency at SS
from placement to placement.

The clock tree stage now does the following after the builder:

- ``core_clk`` and ``test_clk`` drive their few loads from one buffer each.
  The builder had given the five multiplexer inputs, all within 2 um, four
  levels and 90 ps.
- Each multiplexer gets a BUFx12f beside it. The builder's roots stood up to
  65 um away, and the AO22 drove that wire with a 63 ps edge.
- Each pair of tiles gets a trunk of BUFx12f every 100 um over the same
  630 um path on M6 and M7, so that all eight tiles have one structure. The
  trunks of the middle pairs run past their tiles and turn back.
- Buffers at the root of the register tree, or ahead of a tile pin, put the
  tiles' stitch registers (pin plus the tile's own tree) at the registers'
  mean at SS. This is judged on global routes, because the routed trunks came
  out 25 to 45 ps slower than their placement estimate (runs 21 and 22).

.. code-block:: text

   run 23  SS registers: mean 535.6 ps, 522.5 to 567.3 ps over 5764 clock pins
           SS u_tile_0/clk: 349.9 ps, 541.4 ps with its own tree of 191.5 ps
           SS u_tile_5/clk: 366.4 ps, 557.9 ps with its own tree of 191.5 ps
           SS tile stitch registers: 21.0 ps apart over the row

The port buffers of the stitch ports are now BUFx12f_SL out and BUFx4f_SL in.
The small outgoing buffer had taken a second buffer from repair, 40 to 70 ps
on the tightest path.

Tile views
----------

The tile's views were written after an extraction that the layout tool's
timer does not read. With the tile's SPEF read instead (commit ``a984ae7``,
and the same fix on the tile's own branch), the SS view of ``tile-route-9``
gives 250.0 ps of clock insertion instead of 191.5 ps, and its clock-to-output
arcs are about 77 ps longer. Every top figure up to run 23 was timed against
the faster views, and so was the top's last sign-off.

The balance then asks for the tile pins 250 ps before the registers' mean. The
trunk takes about 345 ps at SS to the tile pins, so the mean goes to about
600 ps, where 5% derates cost 30 ps at each end of every port path and every
long path in the top.

The windows of the stitch ports
-------------------------------

To see what any balance can reach, run 24's layout was timed on global-route
estimates with all 2,770 hold cells of the stitch paths taken out. Moving a
tile's clock later gains setup on its incoming ports and loses it on its
outgoing ports by the same amount, and hold the other way round, so the sum of
the two sides is what no balance changes:

.. list-table::
   :header-rows: 1

   * - Tile
     - In, setup SS
     - Out, setup SS
     - Sum
     - In, hold FF
     - Out, hold FF
     - Sum
   * - 2
     - -23.3
     - 5.7
     - -17.6
     - -5.0
     - -11.1
     - -16.1
   * - 4
     - -20.3
     - 2.4
     - -17.9
     - -6.8
     - -9.4
     - -16.2
   * - 7
     - -23.8
     - 6.4
     - -17.4
     - -4.6
     - -11.4
     - -16.0

Both sums are negative for every tile, so no balance of the tile clocks and no
hold repair meets all four checks. The hold repair has to pad both sides, and
each ps of padding at FF costs about 1.7 ps at SS.

The cause is the split of the stitch budget. Of the 250 ps that the 464 ps
external delay leaves, the tile's constraints give the top 40 ps inward and
64 ps outward for its buffer and wire, with minimum delays of 0 at both
levels. They leave nothing for the top's own clock uncertainty. At the top, 5%
derates apply to the reference register's whole latency (about 600 ps) and to
the tile pin's (about 350 ps), with no common path between them for
pessimism removal, since the tiles' multiplexers split from the register tree
at the clock port. That is about 47 ps at SS and 30 ps at FF beyond what the
tile's own sign-off saw. The same latency costs the top's other port paths and
long paths, and the hold padding of 4,096 stitch paths is most of the top's
hold cells.

Any of these would open the windows, and each is more than a layout change:

- Budget the top's clock uncertainty into the tile's stitch constraints
  (about 45 ps more of the input and output budgets, and minimum delays of
  about -30 ps). The tile's incoming stitch paths meet 504 ps with 10.6 ps to
  spare and hold four hold cells each, so the tile's stitch registers would
  need their own clock branch.
- Shorten both latencies. The tile's tree takes 250 ps at SS on RVT buffers
  for a 187 um by 47 um block, and the top's row is 1,566 um long.
- Give the tile clocks a common path with the register tree as far out along
  the row as possible, which needs the pair multiplexers placed at their
  tiles and fed from the register tree's trunk.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - TNS (ns)
     - Hold (ps)
     - Hold cells
     - Register mean SS (ps)
   * - route-17
     - delay at the register root, builder's tile trees
     - -57.0
     - -69.1
     - -12.8
     - 5.0%
     - 464.1
   * - route-18
     - strong outgoing port buffers (new placement)
     - -41.2
     - -32.9
     - -20.8
     - 7.4%
     - 514.4
   * - route-19
     - buffers ahead of early tiles
     - -41.6
     - -30.2
     - -19.9
     - 7.1%
     - 515.3
   * - route-20
     - SLVT incoming port buffers (new placement)
     - -60.2
     - -63.1
     - -9.7
     - 8.4%
     - 560.4
   * - route-21
     - equal trunks, one buffer for each port clock, multiplexer drivers
     - -47.5
     - -43.7
     - -21.1
     - 6.1%
     - 511.6
   * - route-22
     - trunks on M6 and M7
     - -37.2
     - -52.0
     - -31.5
     - 5.9%
     - 512.0
   * - route-23
     - balance on global routes
     - -63.4
     - -39.1
     - -23.7
     - 6.9%
     - 535.6
   * - route-24
     - tile views on the tile's wires
     - -204.3
     - -187.8
     - -11.0
     - 7.5%
     - 607.4
   * - route-25
     - repair stage on the extracted routes, global-route hold margin 6 ps
     - -203.0
     - -202.2
     - -3.2
     - 6.8%
     - 605.6
   * - route-26
     - constraints read again once wires exist
     - -250.7
     - -188.5
     - 0.7
     - 7.2%
     - 607.2
   * - route-27
     - BUFx24 root and BUFx12f tree cells, BUFx24 trunk every 150 um
     - -183.1
     - -241.0
     - -19.3
     - 8.2%
     - 540.9
   * - route-28
     - as 23 with the BUFx12f trunk, balance to the end
     - -258.6
     - -353.2
     - -19.8
     - 11.6%
     - 596.5
   * - route-29
     - builder's own tree cells, hold margin 3 ps, repair cuts wires at 150 um
     - -195.9
     - -181.2
     - -5.1
     - 6.7%
     - 600.8

Run 26's worst path is ``g_relay[7].u_tile_relay.rvalid`` into the tile bus's
return gate, where the repair stage had strung BUFx2 cells on a 700 um wire
for its default wire length. Run 27's strong tree cells cut the register
tree's own latency from 564 to 440 ps, but the balance then needed 160 ps of
delay at its root, and the hold cells grew to 11.6% in run 28: 5,495 of them
on the outgoing stitch paths. Run 29 is what the flow now builds.

Open
----

The stitch ports miss setup and hold by construction, as above, and the top's
other misses follow from the 600 ps latency. These stay in
``signoff/pending`` with the figures of the top's sign-off. The reference pin
of the port budgets was found when the constraints were read before any wire
existed (runs up to 21): hold repair then padded outgoing stitch paths that
met hold by 5 ps.

The round that followed shortened the latency at both levels instead of
changing the budget split or the clock control, and is recorded in
``latency.rst``.
