Top floorplan and placement
===========================

The top is built from the tile abstract of ``build/tile/abstract``
(193.536 x 46.656 um). Eight copies stand in one row on the 12-row port-buffer
strip at a pitch of 203.904 um (10.368 um channels), with no margin at the row
ends, so the die is 1,620.864 x 146.340 um. The height is the strip, the tile,
the 10.26 um interface band and the 84 um repair-map SRAM, rounded up to whole
rows that put the SRAMs' M4 pins on track with their tops flush with the core.
The central bay is 207.36 um wide, with ``sram_fail_log`` (MY) west and
``sram_repair_map`` (R0) east of it. The grid runs to M9, with M8 at twice the
density over the tile row, and the bump map gives 99 bumps, 459 VDD and 456
VSS source points.

Timing is at SS on placed wires with ideal clocks, 5% derates and 21 ps of
setup uncertainty. Signal wires are estimated on M5.

The final run meets setup with 20.6 ps to spare, after SLVT cells were allowed
(place-5 below).

Runs that decided the flow
--------------------------

The first runs used a stand-in abstract of the interface's pins, to bring up
the scripts before the tile existed. They decided three things:

- Without regions, the registers at each tile's north pins drifted toward the
  bay (those of tile 0 stood at x = 183 to 758 um). Each tile now has a region
  over the lower half of the band above it.
- The platform's average wire (M2 and M3) made every wire to the bay slow, at
  -143 ps. Estimating signal wires on M5 and buffering wires over 150 um gave
  +7 ps.
- Repair put its buffers into the band regions, where they could not cut the
  long wires leaving them (a 585 ps slew on ``u_tile_bus.rdata[232]``). The
  buffers now leave the regions before a second repair.

With the real abstract, the choice of which registers to hold above their tile
moved the result most:

.. list-table::
   :header-rows: 1

   * - Run
     - Registers held above each tile
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - place-1
     - those on a tile pin's net
     - -80.6
     - -630.2
     - 38.9
   * - place-2
     - every register of a tile pin's cone (125)
     - -168.8
     - -4,440.8
     - 46.8
   * - place-3
     - none
     - -36.8
     - -542.3
     - 38.3
   * - place-4
     - those within one cell of a tile pin (73)
     - -36.4
     - -825.1
     - 46.8
   * - place-4, high effort
     - as place-4
     - -58.5
     - -1,604.4
     - 46.8
   * - place-4, second repair
     - as place-4
     - -39.8
     - -730.0
     - 46.8

   * - place-5, SLVT allowed
     - as place-4
     - +10.5
     - 0.0
     - 33.8
   * - place-6, new tile views
     - as place-4
     - +20.6
     - 0.0
     - 34.8

Holding whole cones above the tiles puts the 800 um to the bay into paths
that also hold logic, and they fail by 125 ps. Place-4 keeps the registers at
the tile pins above their tile and came within 0.4 ps of the target of
-36 ps, on LVT and RVT cells. Higher effort and a further repair pass did not
help. Place-5 lets synthesis and repair use SLVT cells too, with LVT still
first for the registers, and meets timing. Place-6 is the same flow on the
tile views that the tile's flow wrote again at 10:55. SLVT cells are 16.7% of
the top's instances, against the limit of 32%.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1,620.864 x 146.340 um
   * - Cells (taps aside)
     - 30,308
   * - Cell area
     - 3,805.5 um2
   * - Taps
     - 3,746
   * - Utilization of the rows
     - 9.9%
   * - SLVT share of instances
     - 16.7%
   * - Worst setup slack
     - +20.6 ps
   * - Total negative slack
     - 0 ps
   * - Worst hold slack, ideal clocks
     - +34.8 ps
   * - Run time
     - synthesis 5 s, floorplan 3 s, placement 20 s on 8 threads

All 4,096 port buffers stand in the strip within 0.4 um of their pin.

Worst paths
-----------

.. code-block:: text

   u_rsp_link.rsp_data[19]$_SDFFE_PP0P_/D    from rsp_ready        +20.6
   u_fail_log_writer.sram_data[24]/D                               +32.5
   stitch_tx_0[23]                           from u_tile_0         +39.6
   u_freeze_ctrl.freeze$_SDFFE_PP0P_/D       from u_tile_7         +43.0
   u_freeze_ctrl.freeze$_SDFFE_PP0P_/D       from u_tile_0         +45.6
   u_tile_bus.rdata[47]/D                                          +64.3
   u_tile_0/rst                              from tile_pipe[2]     +80.0
   u_tile_2/stitch_rx[177]                   from stitch_rx_2      +136.2
   u_sram_repair_map.u_macro/wd_in[24]                             +162.9

The paths that bound the top come from the RTL's structure, and they are where
routing and the clock tree will take their margin:

- ``rsp_ready`` reaches ``rsp_data`` through the FIFO's pop and read select,
  nine cells after a 357 ps input delay (``rtl/top/rsp_link.sv``, ``pop`` and
  ``valid_next``). It failed by 36 ps in place-4.
- One register, ``u_reset_sync.tile_pipe[2]``, drives ``rst`` of all eight
  tiles, up to 800 um away, against the tile's setup at ``rst`` (197 ps in
  the first views, about 100 ps in the later ones). It failed by 29 ps in
  place-4.
- Each tile's ``mismatch`` goes unregistered from its north pin into the
  central OR, as the freeze pipeline (E2 to E3) asks, over 800 um for tiles 0
  and 7. It failed by 23 ps in place-4.
- The fail-log writer selects the first failing tile and its event fields in
  one cycle from registers spread over the whole band.

Checks
------

``make top-early`` gives SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passed, on place-4, place-5 and place-6. The scan ports' false
paths in ``func`` match no path yet, since the tile's views have no arcs at
``scan_in`` and ``scan_out`` and the top's chains are not stitched.

``make top-equiv`` proves the placed netlist equal to the RTL, with tiles and
SRAMs compared at their pins.

``make top-check`` fails three targets: the tile is 4.148:1 (``tile_aspect``),
its 7,024 flops give 703 a chain in 10 chains (``tile_chains``), and the top's
4,767 flops give 1,192 a chain in 4 (``top_chains``). The other floorplan, pin,
blockage, orientation, layer and utilization checks pass.

Not run
-------

The clock tree, routing, hold at FF and IR drop are not run yet, so the hold
figure is by ideal clocks. The top's scan chains are not stitched. The wires
are estimated on M5 alone, and global routing has not shown how crowded the
port-buffer strip is.
