Project checks on the final layouts
===================================

The project's own checks ran on the final layouts of both levels: the routed
tile of run ``tile-route-9`` (commit ``b2242d5``), as written by its last whole
sign-off into ``build/so_tile``, and the routed top of run ``top-route-12``
(commit ``e2f8795``), with the check scripts of commit ``c37e422``. Every check
ran on its own and then once more as ``make -k project-checks``, which took
7 min 38 s with two threads a timing session.

The top had no sign-off output with parasitics of this layout yet, so a
partial sign-off run (``top-signoff-4``) wrote one. It exports the layout,
writes the netlist and one SPEF a corner, and times every mode and corner,
in 3 min 45 s:

.. code-block:: sh

   signoff run signoff/top.toml --only slack --out build/so_top -j 3
   make -k project-checks CHECK_THREADS=2 SIM_THREADS=2

.. code-block:: text

   OPEN  slack        48 of 54 items passed, 223 s
     fail output_setup/func/SS: -0.1137 ns, u_tile_0/scan_out[4] to scan_out[4]; 377 of 2181 endpoints miss
     fail setup/func/SS: -0.068944 ns, cfg_valid to u_cfg_link.word[29]$_DFFE_PP_/D; 1180 of 14333 endpoints miss
     fail hold/func/TT: -0.007447 ns, stitch_rx_1[180] to u_tile_1/stitch_rx[180]; 130 of 14233 endpoints miss
     fail hold/func/FF: -0.014376 ns, stitch_rx_1[180] to u_tile_1/stitch_rx[180]; 731 of 14233 endpoints miss
     fail hold/shift/FF, hold/capture/FF: -0.000601 ns, g_relay[2].u_tile_relay.rdata[2] to band_abort/SI
     note: timed by the project's Liberty views as given, not flat: ibist_tile

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``reset-x``
     - PASS
     - No control output unknown in 64 cycles, on the RTL and on the final
       netlists
   * - ``shift-sim``
     - PASS
     - 98 chains of 576 to 615 flops (52 inverting), 679 shifts a group, 64
       bits back from every chain
   * - ``row-skew``
     - PASS
     - 58.9 ps at SS, 67.3 ps at TT, 75.7 ps at FF (limit 120 ps), over the
       4,096 stitch-port registers
   * - ``vt-share``
     - PASS
     - SLVT 5.15% in the tile, 13.81% in the top, 6.19% in the whole design
       (limit 32%)
   * - ``hold-area``
     - PASS
     - Hold buffers 2.88% of cell area in the tile (1,959), 5.94% in the top
       (4,247), 3.21% in the whole design (limit 7%)
   * - ``clock-slew``
     - PASS, no limit set
     - Worst clock pin 155.4 ps at SS, 121.1 ps at TT, 107.4 ps at FF in the
       top, and 79.6, 69.9 and 65.9 ps in the tiles, in every mode
   * - ``flat-timing``
     - FAIL
     - Every mode misses at some corner, as below

The row's skew comes from the tiles' clock pins. The centre tiles 2 to 5
reach their stitch registers at 523 to 544 ps at SS, and the outer tiles 0, 1,
6 and 7 at 552 to 582 ps. Each tile's own spread is about 12.4 ps.

The worst top clock pins are the fail log writer's mask registers at SS and
the fail log SRAM's clock at TT and FF. Sign-off holds clock pins to 60 ps at
TT, and that item stands open in ``signoff/pending`` with 112.3 ps.

Flat timing
-----------

The flat timing links the top's netlist with the tile's netlist under every
tile instance, and reads the tile's SPEF for each copy with
``read_spef -path``. ``report_parasitic_annotation`` found no driver without
parasitics. The same figures from the partial sign-off, which times the
tiles by their Liberty views, stand beside them.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup
     - Flat hold
     - Sign-off setup
     - Sign-off hold
   * - func SS
     - -177.7 ps
     - -69.3 ps
     - -113.7 ps
     - +3.1 ps
   * - func TT
     - -21.5 ps
     - -49.3 ps
     - +41.2 ps
     - -7.4 ps
   * - func FF
     - +34.4 ps
     - -31.8 ps
     - +62.2 ps
     - -14.4 ps
   * - shift SS
     - -131.5 ps
     - -0.0 ps
     - +156.0 ps
     - +8.2 ps
   * - shift TT
     - +375.9 ps
     - -11.9 ps
     - +566.5 ps
     - +7.7 ps
   * - shift FF
     - +632.1 ps
     - -19.1 ps
     - +632.1 ps
     - -0.6 ps
   * - capture SS
     - -167.3 ps
     - -0.0 ps
     - +156.0 ps
     - +8.2 ps
   * - capture TT
     - +333.9 ps
     - -11.9 ps
     - +566.5 ps
     - +7.7 ps
   * - capture FF
     - +593.9 ps
     - -19.1 ps
     - +632.1 ps
     - -0.6 ps

Twelve crossings between shift groups were timed in each test mode and
corner. Two miss setup at SS: ``shift_g3`` to ``shift_g0`` by 131.5 ps (tile 6's
last chain flop to ``scan_out[66]``) and, in capture, ``shift_g0`` to
``shift_g1`` by 167.3 ps (``scan_en`` to a scan enable in tile 2). No crossing
misses hold.

Two causes separate the flat figures from sign-off's. First, the tile's
Liberty views of ``tile-route-9`` were written without the tile's wires (see
the record "Hand-off run"). With the wires, the tile's clock insertion is
58.5 ps longer at SS and its clock-to-output about 77 ps longer, which the
flat timing sees and sign-off does not. The shift-mode miss runs through
such an arc, from tile 6's flop through three of the tile's own buffers
(286 ps) and 23 buffers of the top (1.15 ns) to the north edge:

.. code-block:: text

   8275.7 ^ u_tile_6/u_group[7].u_compare.received[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   8380.6 ^ u_tile_6/u_group[7].u_compare.received[17]$_DFF_P_/QN
   8666.4 ^ u_tile_6/_57999_/Y (BUFx2_ASAP7_75t_L)
   9815.3 ^ scan_out[66] (out)

Second, the constraints count the port budgets from the mean clock arrival
of the registers. In the flat design the tiles' 54,387 registers count, while
sign-off counts the top's own, which the project's clock balance takes as
the reference. The flat reference is therefore later by:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean, every register
     - Mean, the top's own registers
     - Difference
   * - SS
     - 538.7 ps
     - 432.6 ps
     - 106.1 ps
   * - TT
     - 408.7 ps
     - 338.5 ps
     - 70.2 ps
   * - FF
     - 336.4 ps
     - 289.2 ps
     - 47.2 ps

That shift explains the setup miss at the input ``cfg_valid`` at SS
(-177.7 ps flat, -68.9 ps in sign-off, 108.8 ps apart). It explains 106 ps of
the 176 ps between the output hold at ``rsp_data[27]`` (-69.3 ps flat, +106.4 ps
in sign-off), and the rest was not traced. The check was left as it stands.
A flat reference on the top's registers alone would be a change to the
check's definition and is listed as open below.

The functional hold miss at FF, -31.8 ps from
``g_band[7].u_tile_if.tile_reg_valid`` to ``u_tile_7/u_regs.request_valid``,
runs between two registers and so does not depend on the reference. It is a
real miss that sign-off does not show, because the tile's FF view puts the
tile's clock tree at 104.1 ps where its wires make it 146.4 ps.

Sign-off with the tile's views on its wires
-------------------------------------------

To see what the tile's views hide, they were written once more in a scratch
folder from the same tile database, by a copy of the tile's abstract script
that reads ``8_final.spef`` instead of extracting, and the partial sign-off
was repeated with them (``top-signoff-5``, 3 min 37 s):

.. code-block:: sh

   signoff run signoff/top.toml --only slack --out build/so_top_wired -j 3 -D tile_views=build/tile_wired

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, views as handed off
     - Setup, views with wires
     - Hold, views as handed off
     - Hold, views with wires
   * - func SS
     - -113.7 ps
     - -315.1 ps
     - +3.1 ps
     - -67.4 ps
   * - func TT
     - +41.2 ps
     - -11.9 ps
     - -7.4 ps
     - -63.9 ps
   * - func FF
     - +62.2 ps
     - +39.5 ps
     - -14.4 ps
     - -63.7 ps
   * - shift and capture SS
     - +156.0 ps
     - -125.9 ps
     - +8.2 ps
     - -16.2 ps
   * - shift and capture TT
     - +566.5 ps
     - +381.5 ps
     - +7.7 ps
     - -31.2 ps
   * - shift and capture FF
     - +632.1 ps
     - +632.1 ps
     - -0.6 ps
     - -41.2 ps

.. code-block:: text

   fail output_setup/func/SS: -0.31505 ns, u_tile_6/scan_out[0] to scan_out[66]; 2078 of 2181 endpoints miss
   fail hold/func/SS: -0.067442 ns, stitch_rx_1[165] to u_tile_1/stitch_rx[165]; 2046 of 14233 endpoints miss
   fail hold/func/FF: -0.06371 ns, stitch_rx_1[165] to u_tile_1/stitch_rx[165]; 1939 of 14233 endpoints miss

With the wires, the tiles' stitch registers sit some 60 ps later at SS, so
almost every stitch output misses setup (``stitch_tx_1[217]`` by 101.6 ps) and
about 2,000 stitch inputs miss hold by up to 67 ps at every corner. The flat
timing does not show these, since its port reference moves with the tiles'
registers. The two references bracket the stitch ports: against the top's own
registers the stitch paths miss, and against every register of the row the
link ports miss. Sign-off with the corrected views is the figure that the
project's definition of the budgets gives.

Open
----

- The flat timing fails in every mode. Its setup misses at SS and its hold
  misses at every corner are results, not faults of the check.
- The tile's views must be written again with the tile's wires. The top was
  built against the views without them, and misses by 315 ps of setup and
  67 ps of hold against the corrected ones.
- Whether a port budget at the top should count from the top's registers or
  from every register of the row is not settled in the constraints. The
  flat check counts every register.
- No constraint sets a clock-path slew limit, so ``clock-slew`` measures and
  does not judge.
- The netlist reset run models the cells from the slow Liberty without
  timing, so it does not show races.
- The partial sign-off ran the slack group only. Clocks, electrical rules, IR
  drop and the layout checks of this layout were not run.
