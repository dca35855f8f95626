Tile sign-off
=============

The whole sign-off ran on the routed tile of run 7 of the layout record
(``build/tile/8_final.def`` and ``8_final.gds``), with
``signoff run signoff/tile.toml --out build/so_tile`` on eight cores. It took
17 minutes.

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail setup/func/SS: -0.00116 ns (at least 0), stitch_rx[114] to
         u_group[3].u_compare.received[18]$_DFF_P_/D; 2 of 13606 endpoints miss,
         by 0.001909 ns in all
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 36.174 % (at most 0.4), 228 mV at
         u_pattern.u_group[0].word_value[0]$_DFFE_PP_ (0.783, 0.27)
         fail drop/VSS: 43.991 % (at most 0.4), 277 mV at
         u_pattern.u_group[0].word_value[0]$_DFFE_PP_ (0.783, 0)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for tile: run once with --record,
         and commit it
   SIGNOFF FAIL tile (not signed off): 25 passed; failed: ir, slack, record;
   not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every other check passed: lock, placement, grid, size, structure, design,
lvs, equiv, crossings, parasitics, electrical, corners, rtl, bench, routing,
coverage, exceptions, constrained, clocks, sdc, drc, gatesim, mutants, power
and goals.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 186.624 x 46.656 um
   * - Utilization
     - 64.2%
   * - Cells (placed, without fill)
     - 37,908
   * - Setup slack, func at SS, TT, FF
     - -1.2, 64.0, 91.2 ps
   * - Hold slack
     - 6.0 ps (FF)
   * - Clock latency at SS
     - 269.8 ps
   * - Clock skew
     - 22.2 ps
   * - Port register skew
     - 11.1 ps
   * - Clock slew at TT
     - 35.3 ps
   * - Router violations, DRC violations
     - 0, 0
   * - Power (workload)
     - 4.20 mW, of which 2.03 mW in the clock
   * - Worst drop
     - 228 mV (VDD), 277 mV (VSS)
   * - ``bench_tile_compare_gbps``
     - 358.5 (at least 358.0)

Failing items
-------------

Drop
~~~~

Only the two bottom rails are at fault. Their worst drop is 228 mV (VDD at
y = 0.27 um) and 277 mV (VSS at y = 0), and no other rail drops more than
3.8 mV. The M5 straps stop at y = 0.753 um, clear of the stitch pins on M5
along the south edge, so these two rails get no stacked via to the straps and
are fed only along their own length. Starting the rows two rows up (0.54 um)
leaves that band without rails and lifts the utilization to about 65%.

Above the bottom rows the drop is still over the limit of 0.4% (2.5 mV). The
worst is 3.78 mV (0.6%) under the clock buffer ``clkbuf_1_0__f_clk``
(``BUFx24``) at (50.1, 34.3) um, and leaf buffers in the port band reach
3.4 mV. The median is 0.31 mV and 99% of the pins stay under 1.6 mV. The
straps are 10.8 um apart because the kit's 5.4 um left global routing short of
horizontal tracks (see the layout record), so the fix lies with smaller
clock buffers near the root, or straps at a pitch between the two.

Setup at SS
~~~~~~~~~~~

Two ports of the incoming bundle miss by 1.2 ps and 0.7 ps, ``stitch_rx[114]``
and ``stitch_rx[118]`` into their port registers in ``u_group[3]``. Each path
has the port buffer and three hold buffers (``BUFx2``, 29 to 30 ps each at
SS). On the same parasitics these paths have 14.1 ps and 14.0 ps of hold
slack at FF, where such a buffer adds about 12 ps, so one hold buffer fewer on
each meets both.

Record
~~~~~~

``runs/signoff.csv`` has no row for the tile yet. A whole run with
``--record`` writes it once the tile passes.

Not checked
-----------

The chains were not flushed in simulation, since the sign-off command does
not trace them. No run has judged the tile's views at the top.
