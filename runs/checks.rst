Project checks on the final layouts
===================================

Release 2.2 layouts
-------------------

``make -k project-checks`` ran in the checkout of ``make signoff`` on commit
``e03cc3f`` (run ``checks-14``), after the whole sign-off runs
``tile-signoff-36`` and ``top-signoff-45``, on the layouts that they exported
(``tile-route-22`` and ``top-route-90``). All pass.

.. code-block:: text

   RESET-X PASS: no control output unknown in 64 cycles
   RESET-X PASS: no control output unknown in 64 cycles
   shift-sim: 98 chains of 614 to 689 flops, 56 inverting, chain table in build/checks/shift_sim/chains.txt
   shift-sim: longest chain 89 (top), 689 flops, limit 700
   SHIFT-SIM PASS: 98 chains returned 64 bits each after their length
   ROW-SKEW PASS: SS skew 29.9 ps across the row, within 120 ps
   ROW-SKEW PASS: TT skew 17.4 ps across the row, within 120 ps
   ROW-SKEW PASS: FF skew 20.0 ps across the row, within 120 ps
   VT-SHARE PASS: SLVT at most 32% at every level (whole design 8.89%)
   HOLD-AREA PASS: hold buffers under 7% of cell area at every level, which bounds each mode (func,shift,capture)
   FLAT-TIMING: func/SS setup worst slack      3.2 ps  g_band[2].u_tile_if.tile_rst$_DFF_P_/QN -> u_tile_2/reset$_DFF_P_/D
   FLAT-TIMING: func/SS hold  worst slack      1.4 ps  stitch_rx_7[48] -> u_tile_7/u_group[1].u_compare.received[16]$_DFF_P_/D
   FLAT-TIMING: func/TT setup worst slack     65.2 ps  stitch_rx_1[171] -> u_tile_1/u_group[5].u_compare.received[11]$_DFF_P_/D
   FLAT-TIMING: func/TT hold  worst slack      1.7 ps  stitch_rx_5[10] -> u_tile_5/u_group[0].u_compare.received[10]$_DFF_P_/D
   FLAT-TIMING: func/FF setup worst slack     84.3 ps  stitch_rx_1[171] -> u_tile_1/u_group[5].u_compare.received[11]$_DFF_P_/D
   FLAT-TIMING: func/FF hold  worst slack      1.9 ps  stitch_rx_4[7] -> u_tile_4/u_group[0].u_compare.received[7]$_DFF_P_/D
   FLAT-TIMING PASS: func/SS setup and hold met
   PROJECT-CHECKS PASS

Every mode and corner of flat timing passed (nine PASS lines, of which one
is shown). Hold cells take 3.37% of the top's cell area (2,626 cells) and
1.25% of the tile's (824 cells). SLVT cells are 28.82% of the top's
instances and 6.17% of the tile's. The whole ``make signoff`` took 122
minutes, the project checks about 45 of them.

Release 2.1 layouts
-------------------

``make -k project-checks`` ran in the checkout of ``make signoff`` on commit
``7f4f7a9`` (run ``checks-13``), after the whole sign-off runs
``tile-signoff-33`` and ``top-signoff-38``, on the layouts that they exported
(``tile-route-20`` and ``top-route-84``). All pass. They took 50 minutes,
flat timing most of it, beside the top's shift, bank-1 and peak-window runs.

.. code-block:: text

   RESET-X PASS: no control output unknown in 64 cycles
   RESET-X PASS: no control output unknown in 64 cycles
   SHIFT-SIM PASS: 98 chains returned 64 bits each after their length
   ROW-SKEW PASS: SS skew 26.1 ps across the row, within 120 ps
   ROW-SKEW PASS: TT skew 13.4 ps across the row, within 120 ps
   ROW-SKEW PASS: FF skew 16.1 ps across the row, within 120 ps
   VT-SHARE PASS: SLVT at most 32% at every level (whole design 8.70%)
   HOLD-AREA PASS: hold buffers under 7% of cell area at every level, which bounds each mode (func,shift,capture)
   PROJECT-CHECKS PASS
   FLAT-TIMING: func/SS setup worst slack      1.1 ps  u_fail_log_writer.pattern_cycle[122]$_DFF_P_/QN -> u_fail_log_writer.sram_data[46]$_DFF_P_/D
   FLAT-TIMING: func/SS hold  worst slack      2.3 ps  stitch_rx_0[13] -> u_tile_0/u_group[0].u_compare.received[13]$_DFF_P_/D
   FLAT-TIMING: func/TT setup worst slack     68.0 ps  stitch_rx_2[78] -> u_tile_2/u_group[2].u_compare.received[14]$_DFF_P_/D
   FLAT-TIMING: func/TT hold  worst slack      1.8 ps  stitch_rx_5[5] -> u_tile_5/u_group[0].u_compare.received[5]$_DFF_P_/D
   FLAT-TIMING: func/FF setup worst slack     89.1 ps  stitch_rx_0[133] -> u_tile_0/u_group[4].u_compare.received[5]$_DFF_P_/D
   FLAT-TIMING: func/FF hold  worst slack      1.6 ps  stitch_rx_4[38] -> u_tile_4/u_group[1].u_compare.received[6]$_DFF_P_/D
   FLAT-TIMING PASS: func/SS setup and hold met
   FLAT-TIMING PASS: func/TT setup and hold met
   FLAT-TIMING PASS: func/FF setup and hold met
   FLAT-TIMING PASS: shift/SS setup and hold met
   FLAT-TIMING PASS: shift/TT setup and hold met
   FLAT-TIMING PASS: shift/FF setup and hold met
   FLAT-TIMING PASS: capture/SS setup and hold met
   FLAT-TIMING PASS: capture/TT setup and hold met
   FLAT-TIMING PASS: capture/FF setup and hold met

Hold cells take 2.73% of the top's cell area (2,113 cells) and 1.25% of the
tile's (824 cells). SLVT cells are 26.96% of the top's instances, up from
23.18%, since the routed setup step now sizes with LVT and SLVT buffers only,
and 6.17% of the tile's. The 98 chains hold 614 to 689 flops.

Release 2.0 layouts
-------------------

``make -k project-checks`` ran in the checkout of ``make signoff`` on commit
``6f57415`` (run ``checks-12``), after the whole sign-off runs
``tile-signoff-29`` and ``top-signoff-35``, on the layouts that they exported
(``tile-route-19`` and ``top-route-74``). All pass. They took 52 minutes,
flat timing most of it.

.. code-block:: text

   RESET-X PASS: no control output unknown in 64 cycles
   SHIFT-SIM PASS: 98 chains returned 64 bits each after their length
   ROW-SKEW PASS: SS skew 27.0 ps across the row, within 120 ps
   ROW-SKEW PASS: TT skew 14.7 ps across the row, within 120 ps
   ROW-SKEW PASS: FF skew 17.9 ps across the row, within 120 ps
   VT-SHARE PASS: SLVT at most 32% at every level (whole design 8.23%)
   HOLD-AREA PASS: hold buffers under 7% of cell area at every level, which bounds each mode (func,shift,capture)
   FLAT-TIMING: func/SS setup worst slack      5.9 ps  stitch_rx_3[209] -> u_tile_3/u_group[6].u_compare.received[17]$_DFF_P_/D
   FLAT-TIMING: func/SS hold  worst slack      1.2 ps  stitch_rx_0[13] -> u_tile_0/u_group[0].u_compare.received[13]$_DFF_P_/D
   FLAT-TIMING: func/TT hold  worst slack      1.3 ps  stitch_rx_7[25] -> u_tile_7/u_group[0].u_compare.received[25]$_DFF_P_/D
   FLAT-TIMING: func/FF hold  worst slack      1.9 ps  stitch_rx_5[13] -> u_tile_5/u_group[0].u_compare.received[13]$_DFF_P_/D
   FLAT-TIMING PASS: func/SS setup and hold met
   FLAT-TIMING PASS: func/TT setup and hold met
   FLAT-TIMING PASS: func/FF setup and hold met
   FLAT-TIMING PASS: shift/SS setup and hold met
   FLAT-TIMING PASS: shift/TT setup and hold met
   FLAT-TIMING PASS: shift/FF setup and hold met
   FLAT-TIMING PASS: capture/SS setup and hold met
   FLAT-TIMING PASS: capture/TT setup and hold met
   FLAT-TIMING PASS: capture/FF setup and hold met
   PROJECT-CHECKS PASS

Hold cells take 2.80% of the top's cell area (2,187 cells) and 1.25% of the
tile's (824); SLVT 23.18% of the top's instances and 6.17% of the tile's.
The 98 chains hold 614 to 689 flops. In ``func`` the incoming stitch paths
read 3.7 ps more setup through the tiles' netlists than through their views
at SS (+5.9 against +2.2 ps) and 2.0 ps less hold (+1.2 against +3.2 ps).
The clock-slew check measured every clock pin and judged none, since no
constraint sets a clock-path slew limit; the worst is 128.6 ps at SS in
``shift`` at the input of the register tree's wire loop
(``register_line34451/A``), and 52.5 ps in the tiles. The sign-off's own
clock check, which limits the registers' clock pins to 60 ps at TT, passes
with 47.8 ps.

Release 1.2 layouts
-------------------

``make -k signoff`` on a clean checkout of commit ``bd17263`` ran the checks
(run ``checks-11``) after the whole sign-off runs ``tile-signoff-27`` and
``top-signoff-33``, on the layouts that they exported (``tile-route-18`` and
``top-route-62``). All pass. Flat timing took about 40 minutes, one session
after the other.

.. code-block:: text

   RESET-X PASS: no control output unknown in 64 cycles
   SHIFT-SIM PASS: 98 chains returned 64 bits each after their length
   ROW-SKEW PASS: SS skew 19.6 ps across the row, within 120 ps
   ROW-SKEW PASS: TT skew 15.0 ps across the row, within 120 ps
   ROW-SKEW PASS: FF skew 15.1 ps across the row, within 120 ps
   VT-SHARE PASS: SLVT at most 32% at every level (whole design 8.46%)
   HOLD-AREA PASS: hold buffers under 7% of cell area at every level, which bounds each mode (func,shift,capture)
   FLAT-TIMING: func/SS setup worst slack      9.5 ps  stitch_rx_4[241] -> u_tile_4/u_group[7].u_compare.received[17]$_DFF_P_/D
   FLAT-TIMING: func/TT hold  worst slack      1.9 ps  stitch_rx_1[62] -> u_tile_1/u_group[1].u_compare.received[30]$_DFF_P_/D
   FLAT-TIMING: func/FF hold  worst slack      1.0 ps  stitch_rx_0[21] -> u_tile_0/u_group[0].u_compare.received[21]$_DFF_P_/D
   FLAT-TIMING PASS: func/SS setup and hold met
   FLAT-TIMING PASS: func/TT setup and hold met
   FLAT-TIMING PASS: func/FF setup and hold met
   FLAT-TIMING PASS: shift/SS setup and hold met
   FLAT-TIMING PASS: shift/TT setup and hold met
   FLAT-TIMING PASS: shift/FF setup and hold met
   FLAT-TIMING PASS: capture/SS setup and hold met
   FLAT-TIMING PASS: capture/TT setup and hold met
   FLAT-TIMING PASS: capture/FF setup and hold met
   PROJECT-CHECKS PASS

Hold cells take 2.40% of the top's cell area (1,806 cells) and 1.25% of the
tile's (824); SLVT 25.65% of the top's instances and 6.17% of the tile's.
The top's hold cells fell from 4,494 (``checks-10``), since the outgoing
stitch paths no longer carry any and the incoming ones carry 20 ps less
hold. In ``func`` the incoming stitch paths read 3.1 ps more setup through
the tiles' netlists than through their views at SS (+9.5 against +6.4 ps)
and 1.6 ps less hold at FF (+1.0 against +2.6 ps), within the 4 ps that the
top's last hold fit leaves. ``scan_en`` meets every group in ``capture``:
its worst setup at SS is +81.1 ps into a band register of tile pair 0. The
clock-slew check measured every clock pin and judged none, since no
constraint sets a clock-path slew limit; the worst are 172.6 ps at SS at the
input of the repair-map SRAM's clock buffer (``clock_u_sram_repair_map_u_macro/A``,
122.8 ps at a trunk's split in ``checks-10``) and 52.3 ps in the tiles. The
sign-off's own clock check, which limits the registers' clock pins to 60 ps
at TT, passes with 43.2 ps.

Release 1.1 layouts
-------------------

``make -k signoff`` on a clean checkout of commit ``bbd0237`` ran the checks
(run ``checks-10``) after the whole sign-off runs ``tile-signoff-22`` and
``top-signoff-31``, on the layouts that they exported (``tile-route-12`` and
``top-route-59``). Flat timing took about 50 minutes, one session after the
other.

.. code-block:: text

   RESET-X PASS: no control output unknown in 64 cycles
   SHIFT-SIM PASS: 98 chains returned 64 bits each after their length
   ROW-SKEW PASS: SS skew 20.2 ps across the row, within 120 ps
   ROW-SKEW PASS: TT skew 13.0 ps across the row, within 120 ps
   ROW-SKEW PASS: FF skew 8.9 ps across the row, within 120 ps
   VT-SHARE PASS: SLVT at most 32% at every level (whole design 9.67%)
   HOLD-AREA PASS: hold buffers under 7% of cell area at every level, which bounds each mode (func,shift,capture)
   FLAT-TIMING FAIL: func/SS setup -12.7 ps
   FLAT-TIMING PASS: func/TT setup and hold met
   FLAT-TIMING FAIL: func/FF hold -1.0 ps
   FLAT-TIMING PASS: shift/SS setup and hold met
   FLAT-TIMING PASS: shift/TT setup and hold met
   FLAT-TIMING PASS: shift/FF setup and hold met
   FLAT-TIMING PASS: capture/SS setup and hold met
   FLAT-TIMING PASS: capture/TT setup and hold met
   FLAT-TIMING PASS: capture/FF setup and hold met

Hold cells take 5.64% of the top's cell area (4,494 cells) and 2.07% of the
tile's; SLVT 25.97% of the top's instances and 7.33% of the tile's. The fitted
hold cells and port buffers of the incoming stitch paths took the top's SLVT
share from 23.68% (``checks-9``) and its hold area down from 6.06%. The
``func`` misses are the incoming stitch paths of the top's sign-off (-14.5 ps
there, -12.7 ps through the tiles' netlists); at FF the netlists read hold
1.0 ps short on the tiles' incoming port registers
(``u_tile_7/u_group[0].u_compare.received[10]``) where the views read +1.4
ps. ``scan_en`` meets every group in ``capture``: its worst setup at SS is
+188.7 ps into one of the top's own relay registers. The clock-slew check
measured every clock pin and judged none, since no constraint sets a
clock-path slew limit; the worst are 122.8 ps at SS at the input of a trunk's
split (``tile_trunk_1_split/A``) and 51.9 ps in the tiles.

Layouts of the new stitch clock and scan enable spine
-----------------------------------------------------

The checks ran (run ``checks-9``) on the layouts of ``tile-signoff-19`` (the
release tile, ``tile-route-12``, rebuilt byte for byte) and
``top-signoff-28`` (the top of commit ``165fa69``, with the new trunks, the
register tree's wire loop and the ``scan_en`` spine). Flat timing took 54
minutes at two threads, one session after the other.

.. code-block:: sh

   make -k project-checks CHECK_BUILD=build/checks9 CHECK_TOP_OUT=build/so_top10 \
     CHECK_TILE_OUT=build/so_tile CHECK_THREADS=2

.. code-block:: text

   RESET-X PASS: no control output unknown in 64 cycles
   SHIFT-SIM PASS: 98 chains returned 64 bits each after their length
   ROW-SKEW PASS: SS skew 23.9 ps across the row, within 120 ps
   ROW-SKEW PASS: TT skew 17.5 ps across the row, within 120 ps
   ROW-SKEW PASS: FF skew 16.0 ps across the row, within 120 ps
   VT-SHARE PASS: SLVT at most 32% at every level (whole design 9.38%)
   HOLD-AREA PASS: hold buffers under 7% of cell area at every level, which bounds each mode (func,shift,capture)
   FLAT-TIMING FAIL: func/SS setup -31.3 ps
   FLAT-TIMING PASS: func/TT setup and hold met
   FLAT-TIMING FAIL: func/FF hold -1.7 ps
   FLAT-TIMING PASS: shift/SS setup and hold met
   FLAT-TIMING PASS: shift/TT setup and hold met
   FLAT-TIMING PASS: shift/FF setup and hold met
   FLAT-TIMING PASS: capture/SS setup and hold met
   FLAT-TIMING PASS: capture/TT setup and hold met
   FLAT-TIMING PASS: capture/FF setup and hold met

The tile's netlist and parasitics came from a slack-only run of the tile
beside its whole run, on the same layout. Hold cells take 6.06% of the top's
cell area (4,639 cells) and 2.07% of the tile's; SLVT 23.68% of the top's
instances and 7.33% of the tile's. The ``func`` misses are the incoming stitch
paths of the top's sign-off (-34.3 ps there, -31.3 ps through the tiles'
netlists; at FF the netlist reads hold 1.7 ps short where the view reads
+0.4 ps). ``scan_en`` meets every group in ``capture``: its worst setup at SS is
+188.5 ps into one of the top's own relay registers (group 0) and +3216.0 ps
into tile 2's clock gates (group 1), where ``checks-7`` read -771.0 ps. The
clock-slew check measured every clock pin and judged none, since no
constraint sets a clock-path slew limit; the worst are 122.8 ps at SS at the
input of a trunk's split (``tile_trunk_1_split/A``), against 101 ps at a
trunk's tile buffer on release 1.0, and 51.7 ps in the tiles.

Release layouts
---------------

``make -k signoff`` ran the checks (run ``checks-7``) after the whole
sign-off runs ``tile-signoff-12`` and ``top-signoff-22``, on the layouts that
they exported (``tile-route-12`` and ``top-route-55``, commit ``1bfed52``).
Flat timing took about 5 minutes a session, one after the other.

.. code-block:: text

   RESET-X PASS: no control output unknown in 64 cycles
   SHIFT-SIM PASS: 98 chains returned 64 bits each after their length
   ROW-SKEW PASS: SS skew 20.7 ps across the row, within 120 ps
   ROW-SKEW PASS: TT skew 15.0 ps across the row, within 120 ps
   ROW-SKEW PASS: FF skew 15.2 ps across the row, within 120 ps
   VT-SHARE PASS: SLVT at most 32% at every level (whole design 9.29%)
   HOLD-AREA PASS: hold buffers under 7% of cell area at every level
   FLAT-TIMING FAIL: func/SS setup -73.3 ps
   FLAT-TIMING PASS: func/TT setup and hold met
   FLAT-TIMING FAIL: func/FF hold -1.1 ps
   FLAT-TIMING PASS: shift/SS setup and hold met
   FLAT-TIMING PASS: shift/TT setup and hold met
   FLAT-TIMING PASS: shift/FF setup and hold met
   FLAT-TIMING FAIL: capture/SS setup -771.0 ps, setup shift_g0 -> shift_g1 -771.0 ps
   FLAT-TIMING FAIL: capture/TT setup -47.9 ps, setup shift_g0 -> shift_g1 -47.9 ps
   FLAT-TIMING PASS: capture/FF setup and hold met

Hold cells take 6.49% of the top's cell area (5135 cells) and 2.07% of the
tile's. SLVT takes 22.78% of the top's instances and 7.33% of the tile's. The
chains hold 614 to 689 flops.

The ``func`` misses are the incoming stitch paths of the top's sign-off:
-73.3 ps at SS against the sign-off's -75.0 ps, and at FF the flat timing
reads the hold of ``stitch_rx_6[232]`` into tile 6 at -1.1 ps, where the
sign-off, through the tile's timing view, reads +0.6 ps on the worst end.

The ``capture`` misses are new. ``scan_en`` is timed as a test input against
the group 0 clock (1.0 ns), and a tile of group 1 captures 2.5 ns after the
group 0 edge. The top's ``scan_en`` net, buffered by repair as an ordinary
high-fanout net, reaches tile 2's pin about 1.8 ns after the port at SS
(late arrival, less the 1.0 ns budget and the reference's latency), and tile
7's about 3.4 ns; on route 49 it reached tile 2's in about 1.0 ns, and the
same path met by 34.0 ps. The tile's
timing view holds no ``scan_en`` arc, since the view is written in ``func``
with ``scan_en`` at 0, so the top's sign-off does not see the path and only
the flat timing does. A buffer tree for ``scan_en`` of strong cells, built
like a clock's, is the fix; it was not made in this round, and the miss is
listed in ``signoff/pending``.

Layouts of route 49
-------------------

The checks ran (run ``checks-6``) on the layouts that the whole sign-off runs
``tile-signoff-10`` (layout run ``tile-route-12``) and ``top-signoff-20``
(layout run ``top-route-49``, commit ``c2cd1d4``) exported, with the check
scripts of the same commit. Flat timing ran in OpenSTA, one mode a process
side by side, about 7 minutes a session.

.. code-block:: sh

   make -k reset-x shift-sim row-skew vt-share hold-area clock-slew CHECK_BUILD=build/checks6
   make flat-timing CHECK_BUILD=build/checks6/func CHECK_MODES=func     # and shift, capture

.. code-block:: text

   RESET-X PASS: no control output unknown in 64 cycles
   SHIFT-SIM PASS: 98 chains returned 64 bits each after their length
   ROW-SKEW PASS: SS skew 28.0 ps across the row, within 120 ps
   ROW-SKEW PASS: TT skew 21.9 ps across the row, within 120 ps
   ROW-SKEW PASS: FF skew 19.8 ps across the row, within 120 ps
   VT-SHARE PASS: SLVT at most 32% at every level (whole design 10.21%)
   HOLD-AREA FAIL: hold buffers at 7% of cell area or more in top 10.25%
   FLAT-TIMING FAIL: func/SS setup -69.7 ps
   FLAT-TIMING PASS: func/TT setup and hold met
   FLAT-TIMING FAIL: func/FF hold -9.8 ps
   FLAT-TIMING PASS: shift/SS setup and hold met
   FLAT-TIMING PASS: shift/TT setup and hold met
   FLAT-TIMING FAIL: shift/FF hold -5.4 ps
   FLAT-TIMING PASS: capture/SS setup and hold met
   FLAT-TIMING PASS: capture/TT setup and hold met
   FLAT-TIMING FAIL: capture/FF hold -9.8 ps

Flat timing agrees with the top's sign-off (setup -73.1 ps at SS, hold
-9.8 ps at FF) to within 3.4 ps. Its worst shift-mode hold, -5.4 ps from the
first to the second stage of the core reset synchronizer, lies within the
sign-off's listed hold misses. The shift chains are 577 to 615 flops long. The
SLVT share of the top is 30.01%, under the limit since its hold cells are
LVT; on the layout of ``top-signoff-18`` (run ``checks-5``, SLVT hold cells) it
was 46.42% and failed. The hold buffers of the top take 10.25% of its cell
area and stay open in ``signoff/pending``. The clock-slew check measured the
clock pins and judged none, since no constraint sets a clock-path slew limit.

The flat-timing script took a change in this round: a group clock that
clocks no register of the top's own (groups 1 to 3, which reach only tile
registers) gets its port budgets from its edge, as in the sign-off, where the
tiles are macros. Before, it refused them and failed every session of shift
and capture on the layout of ``top-signoff-18``; it still fails where a clock
that reaches top registers gets no reference.

Layouts of the whole sign-off runs
----------------------------------

The checks ran again (run ``checks-4``) on the layouts that the last whole
sign-off runs exported: the tile of ``tile-signoff-7`` (layout run
``tile-route-10``) and the top of ``top-signoff-11`` (layout run
``top-route-32``, commit ``6cc9174``). Flat timing ran in OpenSTA, one mode a
process, about 6 minutes a session.

.. code-block:: sh

   make -k reset-x shift-sim row-skew vt-share hold-area clock-slew CHECK_THREADS=2 SIM_THREADS=2
   make flat-timing CHECK_MODES=func     # and shift, capture, side by side

.. code-block:: text

   RESET-X PASS: no control output unknown in 64 cycles
   SHIFT-SIM PASS: 98 chains returned 64 bits each after their length
   ROW-SKEW PASS: SS skew 27.4 ps across the row, within 120 ps
   ROW-SKEW PASS: TT skew 21.4 ps across the row, within 120 ps
   ROW-SKEW PASS: FF skew 18.6 ps across the row, within 120 ps
   VT-SHARE PASS: SLVT at most 32% at every level (whole design 8.67%)
   HOLD-AREA FAIL: hold buffers at 7% of cell area or more in top 9.14%
   FLAT-TIMING FAIL: func/SS setup -210.5 ps, hold -7.9 ps
   FLAT-TIMING FAIL: func/TT setup -21.9 ps, hold -7.9 ps
   FLAT-TIMING FAIL: func/FF hold -7.5 ps
   FLAT-TIMING PASS: shift/SS setup and hold met
   FLAT-TIMING FAIL: shift/FF hold -0.6 ps
   FLAT-TIMING PASS: capture/SS setup and hold met
   FLAT-TIMING FAIL: capture/FF hold -7.5 ps

Flat timing agrees with the top's sign-off (setup -208.8 ps at SS, hold
-7.5 ps at FF) to within 2 ps, and every one of the 12 crossings between shift
groups meets setup and hold in both test modes. The hold buffers of the top
take 9.14% of its cell area, most of them on the stitch paths, whose hold
windows are negative at FF (record *Top tile clocks and the stitch budget*);
this stays open in ``signoff/pending``. The clock-slew check measured the
clock pins and judged none, since no constraint sets a clock-path slew limit;
the sign-off's clocks check holds them to 60 ps at TT.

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

Flat timing against the top's own registers
-------------------------------------------

The flat timing check now counts its port budgets from the same reference as
the top's sign-off. The constraints take each budget's reference register from
``at_mean_arrival``, and the check hides the tiles' registers from it, so the
register is chosen nearest the mean clock arrival of the top's own registers
at each corner. The check prints both means and the chosen register of each
clock, and it stops when a clock's budgets would name no register of the top.
Run ``checks-2`` used the check scripts of commit ``99adec6`` on the tile of
``tile-route-9`` (``build/so_tile``) and the top of ``top-route-12``.

The top's netlist and parasitics came from a new partial sign-off,
``top-signoff-9``, made with the tile's Liberty views rewritten on the tile's
extracted wires. Its figures are those of ``top-signoff-5`` (setup -315.1 ps
and hold -67.4 ps at SS in ``func``). The flat check reads no tile view, so
its inputs were the same netlists and parasitics as in ``checks-1``, and run
``checks-1`` is the "before" of the tables below.

.. code-block:: sh

   signoff run signoff/top.toml --only slack --out build/so_top -j 3
   make flat-timing CHECK_THREADS=3

.. code-block:: text

   FLAT-TIMING: reference of core_clk at SS: mean of 5766 top registers 431.5 ps (of all 59846 registers 538.1 ps, +106.6 ps)
   FLAT-TIMING: port budgets of core_clk count from u_run_sequencer.tile_abort[0]$_SDFF_PP0_/CLK

The mean over the top's registers comes within 1 ps of the sign-off's:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Flat, the top's registers
     - Sign-off
     - Flat, every register
   * - ``core_clk`` SS
     - 431.5 ps
     - 432.2 ps
     - 538.1 ps
   * - ``core_clk`` TT
     - 337.6 ps
     - 338.1 ps
     - 408.2 ps
   * - ``core_clk`` FF
     - 288.4 ps
     - 288.8 ps
     - 336.0 ps
   * - ``shift_g0`` SS
     - 686.5 ps
     - 687.5 ps
     - 749.4 ps
   * - ``shift_g0`` TT
     - 510.0 ps
     - 510.6 ps
     - 562.4 ps
   * - ``shift_g0`` FF
     - 413.7 ps
     - 414.3 ps
     - 458.7 ps

``test_clk`` reaches five registers of the top and none of the tiles, so its
reference did not move.

Results
~~~~~~~

The check still fails in every mode. ``checks-2`` is the default run, with
the router's timer, 13 seconds a session. ``checks-3`` ran the same check
script under OpenSTA's ``sta``, the sign-off's timer, from the scratch script
described below, with one thread a session and the three modes side by side
(5 to 6.5 minutes and 4.5 to 5.3 GB a session). ``make flat-timing
CHECK_TOOL=sta`` gives the same sessions from the recipe. It was run for
``func`` at TT only, with the same figures, in 4 min 21 s with three
threads.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, before
     - Setup, ``checks-2``
     - Setup, ``checks-3``
     - Hold, before
     - Hold, ``checks-2``
     - Hold, ``checks-3``
   * - func SS
     - -177.7 ps
     - -174.8 ps
     - -104.8 ps
     - -69.3 ps
     - -69.5 ps
     - -70.0 ps
   * - func TT
     - -21.5 ps
     - -66.9 ps
     - -12.8 ps
     - -49.3 ps
     - -66.1 ps
     - -66.7 ps
   * - func FF
     - +34.4 ps
     - -6.8 ps
     - +38.0 ps
     - -31.8 ps
     - -65.8 ps
     - -65.2 ps
   * - shift SS
     - -131.5 ps
     - -195.6 ps
     - -129.1 ps
     - -0.0 ps
     - -48.6 ps
     - -20.6 ps
   * - shift TT
     - +375.9 ps
     - +326.1 ps
     - +377.5 ps
     - -11.9 ps
     - -53.8 ps
     - -36.8 ps
   * - shift FF
     - +632.1 ps
     - +605.7 ps
     - +632.1 ps
     - -19.1 ps
     - -58.2 ps
     - -46.5 ps
   * - capture SS
     - -167.3 ps
     - -195.6 ps
     - -123.7 ps
     - -0.0 ps
     - -48.6 ps
     - -18.8 ps
   * - capture TT
     - +333.9 ps
     - +326.1 ps
     - +382.0 ps
     - -11.9 ps
     - -53.8 ps
     - -34.0 ps
   * - capture FF
     - +593.9 ps
     - +605.7 ps
     - +632.1 ps
     - -19.1 ps
     - -58.2 ps
     - -42.7 ps

The worst setup paths run from tile 1 to ``stitch_tx_1[217]`` and
``stitch_tx_1[47]`` in ``func``, and from tile 6 to ``scan_out[66]`` in the
test modes (tile 7 to ``scan_out[77]`` at FF). The worst hold path in every mode and corner runs from
``stitch_rx_1[165]`` into tile 1, the same input that the sign-off reports
(-67.4 ps at SS against the views with wires).

Twelve crossings between shift groups were timed in each test mode and
corner. In ``checks-2`` two miss setup at SS: ``shift_g3`` to ``shift_g0``
by 195.6 ps (tile 6 to ``scan_out[66]``) in both modes and, in ``capture``,
``shift_g0`` to ``shift_g1`` by 98.5 ps (``scan_en`` to a scan enable in tile
2). ``checks-3`` gives -129.1 ps and -95.2 ps for the same two. No crossing
misses hold, and the least hold slack of a crossing is 2,469.3 ps.

Comparison with the top's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port path's worst slack in the flat check was compared with the
endpoint slack that ``top-signoff-9`` lists for the same port, where both
start or end at the same register of the top. The flat figures were written
by a scratch script that sources the check and then lists the worst path at
every port; it is not part of the project. A few paths of ``func`` at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - ``checks-2``
     - ``checks-3``
     - Sign-off
   * - ``cfg_valid`` to ``u_cfg_link.word[29]``, setup
     - -177.7 ps
     - -67.8 ps
     - -68.2 ps
     - -68.9 ps
   * - ``u_cfg_link.cfg_ready`` to ``cfg_ready``, setup
     - +150.2 ps
     - +88.7 ps
     - +112.5 ps
     - +113.2 ps
   * - ``u_cfg_link.cfg_ready`` to ``cfg_ready``, hold
     - +6.2 ps
     - +157.6 ps
     - +181.2 ps
     - +181.9 ps
   * - ``u_rsp_link.rsp_data[27]`` to ``rsp_data[27]``, hold
     - -69.3 ps
     - +82.1 ps
     - +105.7 ps
     - +106.4 ps
   * - tile 1 to ``stitch_tx_1[217]``, setup
     - -71.7 ps
     - -174.8 ps
     - -104.8 ps
     - -101.6 ps

Over every such path, flat minus sign-off:

.. list-table::
   :header-rows: 1

   * - Paths
     - Before
     - ``checks-2``
     - ``checks-3``
   * - Inputs to the top's registers, ``func``
     - -44 to -109 ps setup, +41 to +104 ps hold
     - within 1.5 ps setup; hold 1 ps in the median, at most 12.6 ps
     - within 0.7 ps
   * - Outputs from the top's registers, ``func``
     - +13 to +37 ps setup, -68 to -176 ps hold
     - -23 to -29 ps, setup and hold alike
     - within 0.7 ps
   * - Port paths of the top's registers, ``capture``
     - -59 to -98 ps setup at inputs, up to -120 ps hold at outputs
     - -15 to -29 ps in the median, at most -51 ps
     - within 0.8 ps
   * - Port paths of the top's registers, ``shift``
     - as in ``capture``
     - as in ``capture``
     - within 6.1 ps
   * - Outputs from the tiles' registers, every mode
     - +42 to -174 ps
     - -44 to -74 ps
     - within 5.3 ps in ``func`` and ``capture`` (the scan outputs of
       ``func`` aside), 10.7 ps in ``shift``

The reference now matches: under the sign-off's own timer the flat port
paths agree with the sign-off to within a picosecond in ``func`` and
``capture``. The router's timer does not, and the difference is the timer's.
OpenSTA takes the reference register's late arrival for an output's setup
and its early arrival for hold, with no reconvergence credit. The router's
timer takes the opposite edges and credits the clock path that the
reference shares with the port's register:

.. code-block:: text

   router's timer, setup at cfg_ready, SS
     1111.48 ^ u_run_sequencer.tile_abort[0]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_SL)
       46.11   clock reconvergence pessimism
   OpenSTA, the top alone with the tile's views, the same path
     1180.75 ^ u_run_sequencer.tile_arm$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_L)
        0.00   clock reconvergence pessimism

Both registers hang on the same leaf buffer (``clkbuf_leaf_68__06583_``), so
the gap is the timer's. The router's timer is tighter by the reference's
spread from early to late less the shared part, some 23 to 29 ps for the
top's outputs and 45 to 74 ps for the tiles' outputs, whose clock leaves the
reference's early in the tree. In the test modes its inputs come out 15 to
30 ps tighter too, which was not traced.

The stitch paths miss under both timers and in the sign-off, so those misses
belong to the layout. At SS, setup at ``stitch_tx_1[217]`` misses by
104.8 ps under OpenSTA (101.6 ps in the sign-off, 174.8 ps by the router's
timer), and hold at ``stitch_rx_1[165]`` by 67.4 to 70.0 ps.
The scan outputs in ``func`` differ by up to 281 ps because their bound is a
``set_max_delay -ignore_clock_latency``, and the tile's view carries the
tile's clock insertion inside its arc to ``scan_out``, where the flat design
ignores it as clock latency.

Failing inputs
~~~~~~~~~~~~~~

Three copies of the constraints in a scratch folder were run in ``func`` at
SS, as the test cases "Project checks" record them. They take the scan
ports' budgets against a clock on ``test_mode`` that reaches no register, the
core ports' budgets against a clock on ``u_tile_0/clk`` that reaches the
tile's registers only, and raise the link inputs' budget from 357 to 500 ps:

.. code-block:: text

   FLAT-TIMING FAIL: at_mean_arrival spare_clk gave {-clock spare_clk}, which names no register
   FLAT-TIMING FAIL: clock tile_clk reaches 6760 registers at SS, none of the top's own, so its port budgets would name no register
   FLAT-TIMING FAIL: func/SS setup -210.8 ps, hold -69.5 ps

With the first copy, the check as it stood before went on and timed the
scan ports against the clock's ideal edge.

Not checked
~~~~~~~~~~~

- Under ``sta`` the ``shift`` sessions counted 496 of the top's registers on
  ``shift_g0`` (mean 682.9 ps at SS) where the router's timer and the
  ``capture`` sessions count 5,766 and the sign-off 5,764, and they timed 77
  output ports instead of 2,181. Why was not traced, and the ``shift``
  comparison under ``sta`` stands at 6.1 ps for that reason.
- The check's default timer stays the router's. It is some 28 times faster
  and 15 to 74 ps tighter than the sign-off on port paths, so its port misses
  overstate the sign-off's. Which timer the check should run by default is
  open.
- Only the slack group of the sign-off ran for ``top-signoff-9``.
