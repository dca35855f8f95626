Top scan enable spine
=====================

The project's flat timing failed in ``capture`` on the layout of record
(``checks-7``): -771.0 ps of setup at SS and -47.9 ps at TT from ``scan_en``
into the clock gates of tile 2. Repair had buffered the top's ``scan_en`` as
one ordinary net of some 7,000 pins along the whole row, and the tile's
timing view has no ``scan_en`` arc, so neither the flow nor the top's
sign-off saw the tile pins as endpoints. The two levels' constraints also
disagreed. The tile's capture constraints and the *Interface* page have the
tester change ``scan_en`` in the cycle that begins with the group 3 edge, and
the top budgeted it against group 0, which gives group 1 only 2.5 ns after
the change.

Fix
---

The protocol and the budget of each group are derived in the specification
(section Test, Scan enable budget). The top's flow and capture constraints
now time ``scan_en`` against ``shift_g3``, within 1.0 ns after the group 0
registers' mean arrival, which stands in for group 3's. The tile's capture
constraints keep their 9.0 ns, now derived from the same table.

``flow/top/scan_enable.tcl`` runs in the placement stage after the chains
are stitched and before repair. It takes down the 635 buffers that
timing-driven placement had put on the net, moves the port buffer beside the
port as a BUFx12f, and builds from the floorplan's positions:

- a stage in the bay under the port, and two arms along the upper half of the
  interface band with a BUFx12f stage at most every 80 um (7 west, 9 east),
- a tap at each pair's midpoint between its two tile pins, which drives a
  BUFx4f leaf beside each tile's ``scan_en`` pin and a BUFx12f beside it for
  the top's own pins in that tile's band,
- a BUFx12f in the bay for the 3,764 pins of the central logic.

Every spine cell and net is dont_touch, and the spine's nets are kept on M6
and M7. The 3,204 pins of the top's own flops and clock gates in the band go
to the buffer of the tile under them, and repair builds the trees below the
nine buffers of the top's own logic.

Before and after
----------------

Port to tile pin, late rise at SS, timed in OpenSTA on the top alone with
the netlist and parasitics that the sign-off exported (the tile's view has
``scan_en`` as a pin without arcs). The "before" layout is ``top-route-55``
rebuilt at commit ``ef24c53`` (43,530 cells, 5,976.1 um2, as recorded;
``top-signoff-25``), the "after" layout ``top-route-58`` (``top-slack-63``).

.. list-table::
   :header-rows: 1

   * - Tile (group)
     - Before
     - After
     - Budget
   * - 0 (0)
     - 2,036.8 ps
     - 445.4 ps
     - 500 ps
   * - 1 (0)
     - 1,155.8 ps
     - 455.4 ps
     - 500 ps
   * - 2 (1)
     - 1,789.4 ps
     - 213.9 ps
     - 500 ps
   * - 3 (1)
     - 472.2 ps
     - 200.7 ps
     - 500 ps
   * - 4 (2)
     - 2,355.3 ps
     - 284.7 ps
     - 500 ps
   * - 5 (2)
     - 1,408.5 ps
     - 280.2 ps
     - 500 ps
   * - 6 (3)
     - 2,743.8 ps
     - 480.2 ps
     - 500 ps
   * - 7 (3)
     - 3,427.0 ps
     - 475.9 ps
     - 500 ps

At placement the script's own report gave 396 to 432 ps and edges of at most
93 ps at the spine's inputs. Routed, the slowest edge at a spine input is
130 ps at SS (the tile 2 leaf, at the end of the pair 1 tap's net), and the
sign-off's electrical check passes.

Flat timing on ``top-route-58`` and the tile of ``tile-route-12`` (run
``checks-8``), against ``checks-7`` on the release layouts:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold after
   * - capture SS
     - -771.0 ps
     - +246.7 ps
     - +14.6 ps
   * - capture TT
     - -47.9 ps
     - +562.4 ps
     - +7.1 ps
   * - capture FF
     - met
     - +682.2 ps
     - +3.0 ps
   * - shift SS
     - met
     - +280.1 ps
     - +20.5 ps
   * - shift TT
     - met
     - +613.9 ps
     - +11.7 ps
   * - shift FF
     - met
     - +682.2 ps
     - +4.8 ps
   * - func SS
     - -73.3 ps
     - -57.1 ps
     - +14.6 ps
   * - func TT
     - met
     - +30.2 ps
     - +7.1 ps
   * - func FF
     - met
     - +72.6 ps
     - -1.0 ps

Every hold figure of ``capture`` lies on paths between registers, none on
``scan_en``. The ``scan_en`` paths alone, worst pin of each tile:

.. list-table::
   :header-rows: 1

   * - Tiles (group)
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - 0 and 1 (0)
     - +302.7 ps
     - +706.5 ps
     - +7,928.4 ps
     - +7,804.8 ps
   * - 2 and 3 (1)
     - +3,197.7 ps
     - +3,504.4 ps
     - +5,080.5 ps
     - +5,050.7 ps
   * - 4 and 5 (2)
     - +5,564.4 ps
     - +5,915.1 ps
     - +2,681.4 ps
     - +2,622.7 ps
   * - 6 and 7 (3)
     - +7,766.5 ps
     - +8,195.0 ps
     - +507.7 ps
     - +342.2 ps

The worst ``scan_en`` path of the whole design ends at the top's own pins,
+246.7 ps at SS, at a flop of the outer relay of tile 1 that stands over
tile 2. Its tree below ``scan_enable_band_2`` took 0.72 ns in thirteen levels
of small buffers, against 0.23 ns from the port through the spine:

.. code-block:: text

   9.4283 v input external delay
   9.4595 v input36/Y (BUFx12f_ASAP7_75t_SL)
   9.5882 v scan_enable_west_2_buffer/Y (BUFx12f_ASAP7_75t_SL)
   9.6706 v scan_enable_band_2_buffer/Y (BUFx12f_ASAP7_75t_SL)
   9.7330 v rebuffer30167/Y (BUFx3_ASAP7_75t_R)
   ...
  10.3891 v g_relay[1].u_outer_relay.band_req_addr[2]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)

The capture constraints first gave ``scan_en`` a minimum of group 0's register
latency alone. The timer adds group 3's own latency up to its clock cell
(176 ps at SS) to the launch of a port on that clock, and the sign-off read
the port's minimum as 0.16 ns after the mean, over its limit of 0
(``top-signoff-26``). The minimum now takes that latency off. With a minimum
of 0 instead, the change would count from the bare group 3 edge and the
``scan_en`` hold of tiles 6 and 7 would miss by 69.4 ps at SS and 46.8 ps at
FF (scratch copy of the constraints, flat timing).

Other results
-------------

The spine moved the rest of the layout. The top's sign-off on
``top-route-58`` (``top-signoff-27``) passes electrical, sdc, constrained
and exceptions, and its slack stays OPEN on the incoming stitch paths
alone: -58.2 ps at SS over 2,031 ends (71.3 ns in all), against -75.0 ps over
2,048 ends on ``top-route-55``, and hold is met in every mode at +1.1 ps.
Flat timing in ``func`` still misses on the same paths, -57.1 ps of setup at
SS and -1.0 ps of hold at FF (``stitch_rx_4[249]`` into tile 4). The first
spine (``top-route-56``) left hold at FF 0.7 ps short on four incoming stitch
paths of tile 1, which the sign-off does not list as pending. Those paths are
not the spine's, but any change of placement moves them by a few ps.

The first spine named each buffer like the net it drives. The extracted
parasitics then read the net's nodes as that buffer's pins, dropped the
spine's wires, and timed every tile pin 100 to 170 ps after the port. The
buffers now carry a suffix. With stages 100 um apart and the band buffers
over the middle of each tile (``top-route-57``), the tiles' pins were reached
in 195 to 492 ps and the far inputs of a tap saw edges of up to 211 ps at SS.
Stages at most 80 um apart and band buffers beside the tile pins brought
those to 130 ps.

Not run
-------

- The whole sign-off of the top, and the sign-off of the tile, whose
  constraints changed in their comments alone. ``make -k signoff``,
  ``make top-equiv``, ``make top-check``, the shift simulation and the other
  project checks were not run on ``top-route-58``.
- The flow's constraints keep group 0's latency as ``scan_en``'s minimum.
  In the flow it bounds only the hold of the top's own pins, whose last old
  edge comes 7.5 ns before the change, so it does not matter there.
- The trees that repair builds below the band and bay buffers were not
  buffered by the spine's script. Their 0.72 ns fits in the top's own 1.5 ns
  with 247 ps to spare at SS.
