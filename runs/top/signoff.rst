Top sign-off
============

The whole sign-off of the top ran on the final layout of ``route.rst``
(route-7), with the tile's Liberty views and GDS of 12:02 and the top's own LEF
of that tile:

.. code-block:: sh

   signoff run signoff/top.toml --out build/so_top -j 6 \
     -D tile_views=build/h_flow_top/abs5 -D tile_gds=build/h_flow_top/abs5/ibist_tile.gds

The two folders named by ``-D`` hold copies of ``build/tile/abstract`` and
``build/tile/8_final.gds`` as they stood at 12:02, so that the tile's later
runs could not change the views under the top's run.

Verdict
-------

The run took 59 minutes on 6 cores, 35 of them in the deck's 471 windows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3518 s
           note: 607614 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL top (not signed off): 23 passed; failed: routing, ir, slack, clocks, constrained, levels, record

   figures: bench_tile_compare_gbps=358.5 synth_cells=13150 cell_area_um2=4759.3 wire_length_um=5.57e+05
            power_mw=64.374 period_ns=0.714 setup_slack_ns=-0.20257 hold_slack_ns=-0.052082

.. list-table::
   :header-rows: 1

   * - Group
     - Passed
     - Failed
   * - logic
     - size, structure, equiv, rtl, crossings
     -
   * - function
     - design, bench, coverage, mutants, gatesim
     -
   * - layout
     - placement, macros, grid, power
     - routing, ir
   * - decks
     - lvs, drc
     -
   * - timing
     - parasitics, electrical, corners, sdc, exceptions
     - slack, clocks, constrained
   * - project
     - lock, goals
     - levels, record

Failing items
-------------

.. code-block:: text

   fail setup/func/SS: -0.20257 ns, u_tile_7/mismatch to u_freeze_ctrl.freeze$_SDFFE_PP0P_/D;
        2080 of 12209 endpoints miss
   fail hold/func/FF: -0.052082 ns, u_tile_5/evt_cycle[17] to g_band[5].u_tile_if.evt_cycle[17]$_DFF_P_/D;
        99 of 12207 endpoints miss
   fail hold/shift/FF: -0.04206 ns, stitch_rx_1[199] to u_tile_1/stitch_rx[199]; 2131 of 12303 endpoints miss
   fail drop/VDD: 2.9667 % (at most 2), 18.7 mV at input1139 (720.873, 0.27)
   fail drop/VSS: 3.2646 % (at most 2), 20.6 mV at rebuffer14212 (1480.46, 0)
   fail rules/Lef58EolKeepOut/M5: 4110, _04960_ and inst:u_tile_0 at 110.244 49.512 um and 4107 more
   fail tree/func: test_clk: drives 2 registers with no tree between
   fail port_skew/func/SS/test_clk: 0.26176 ns (at most 0.125), u_clock_ctrl.scan_phase$_DFF_P_/CLK
   fail slew/func/TT: 142.67 ps (at most 60), g_band[0].u_tile_if.evt_valid$_SDFF_PP0_/CLK; 14 of 4767 pins over
   fail crossings/func: test_clk to core_clk: no bound on the paths to
        g_band[0].u_tile_if.evt_count[1]$_DFF_P_/SI and 94 more

The setup miss is the freeze path of ``route.rst``. The functional hold misses
are the tiles' outputs into the band registers at FF, where the tiles are
clocked early because their insertion delay shrinks more than the top's tree.
In the test modes the stitch inputs miss hold against ``test_clk``, which the
flow constraints do not time, so no repair saw them.

The drop sits on the lowest strip rows along the south edge, where the port
buffers stand and no M8 strap runs.

Every marker of the routing check lies at the lower end of a tile's north pin.
The top's LEF of the tile carries an obstruction equal to each pin shape, so a
wire that ends on the pin counts against it. The router accepted these wires,
and the tile's own wire to the pin is on the same net. The view should leave
pin shapes out of its obstructions.

``test_clk`` still reaches the Johnson counter without a buffer, and
``scan_phase`` is clocked 262 ps after the mean of the other test clock
registers, against sign-off's 125 ps. Fourteen registers behind one clock gate
see a 143 ps edge at TT.

The tile's own whole run ended FAIL, and the top RTL changed after it, so
levels fails. The record check waits for a top row in ``runs/signoff.csv``,
which a passing run with ``--record`` writes.

Note that the top RTL gained a relay stage (``rtl/top/tile_relay.sv``) while the
run was going. The layout and this run are of the RTL before it, and the next
``make top`` synthesizes again.

Earlier run
-----------

A first whole run on route-4, with the placed tile's views, was stopped after
28 minutes to build the layout on the routed tile. It had failed placement
(813 registers counted out of the band regions, which the flow now drops after
placement), equiv and rtl (both SRAM clocks hung behind a clock gate, which
also broke every gate-level test), lvs (no tile GDS) and the slew of the
``tile_index`` ties shared across the row. All of these pass in the run above.
