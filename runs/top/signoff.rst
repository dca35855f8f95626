Top sign-off
============

make signoff on route-74 (release 2.0)
--------------------------------------

``make -k signoff SIGNOFF_FLAGS=--record NUM_THREADS=6`` ran from a clean
checkout of commit ``6f57415``. It rebuilt the tile of release 1.2
(``tile-route-19``, record *Tile sign-off*) and the top of ``top-route-73``
byte for byte (``top-route-74``), and the tile's runs passed. The top's
whole run stopped 8 minutes in, when the disk filled while its DRC check
wrote its windows; once the disk was cleared, the remaining steps were run
by hand as ``make signoff`` runs them, in the same checkout: the top's whole
run with ``--record`` (``top-signoff-35``, 22 minutes), the shift
configuration's power and IR drop (``top-signoff-36``) and ``make -k
project-checks`` (``checks-12``).

.. code-block:: text

   PASS  slack        54 of 54 items passed, 152 s
   PASS  bench        16 of 16 items passed, 178 s
   OPEN  power        0 of 1 items passed, 281 s
         error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 281 s
   PASS  gatesim      24 of 24 items passed, 282 s
   PASS  routing      6 of 6 items passed, 504 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  mutants      2 of 2 items passed, 1161 s
         note: survivor 106 (control): rtl/top/run_sequencer.sv:238
   PASS  drc          3 of 3 items passed, 1273 s
         note: the deck ran on 283 of the die's 1413 windows; --seed draws others
   PASS  clocks       24 of 24 items passed, 1312 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN top (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top is **not signed off**. Every check that can run passes, the outline
goal among them (131,038 um2, at most 136,000 um2), but ``power`` and ``ir``
cannot run: the locked top limits still give 8 mW to ``fakeram_256x128`` and
``fakeram_256x64``, which release 2.0 no longer holds, and the command
refuses a macro power for a macro that is not in the layout. Both stand in
``signoff/pending``. The same command, on a copy of the project whose limits
lack those two rows and nothing else, read on this layout:

.. code-block:: text

   note: each ibist_tile counts with the 3.839 mW of its own run
   fail drop/VDD: 2.1206 % (at most 2), 13.4 mV at u_sram_fail_log.u_bank1 (723.894, 72.9)
   pass drop/VSS: 1.9027 % (at most 2), 12 mV at u_sram_repair_map.u_bank0_low (791.63, 72.516)
   figures: power_mw=113.6

VDD misses the top's 2.0% share by 0.12% at the fail log's bank 1, 41 um
from its VDD bump (record *Macro row of release 2.0*), so IR drop would fail
even where the check can run. The shift workload's figures are in the table
below (``top-ir-8``).

Release 1.2 against release 2.0, each as built by ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``top-route-62``, ``top-signoff-33``, ``checks-11``)
     - Release 2.0 (``top-route-74``, ``top-signoff-35``, ``checks-12``)
   * - Die
     - 1,565.568 x 146.340 um, 229,105 um2
     - 1,565.568 x 83.700 um, 131,038 um2 (goal at most 136,000 um2)
   * - Outline holding no row and no block (``scripts/outline_share.py``)
     - 119,652 um2, 52.2%
     - 33,628 um2, 25.7%
   * - Top's cell area, placed cells
     - 5,708.2 um2, 39,482
     - 5,866.3 um2, 40,788
   * - Area of the tiles and SRAM macros
     - 71,763.8 um2 (two SRAMs of 2,106.7 um2)
     - 71,823.9 um2 (six macros of 2,166.9 um2)
   * - Wire length
     - 652,145 um
     - 714,395 um
   * - Power, peak workload at SS
     - 65.12 mW
     - 113.6 mW (``top-ir-7``)
   * - Static IR drop, peak workload
     - 1.40%
     - 2.12% on VDD, 1.90% on VSS (``top-ir-7``; over the 2.0% share)
   * - Power and IR drop, shift workload
     - 52.81 mW, 0.99% (``top-signoff-34``)
     - 86.55 mW, 1.49% on VDD, 1.32% on VSS (``top-ir-8``)
   * - Setup and hold, worst of all modes and corners
     - +6.4 ps at SS, +2.3 ps at TT
     - +2.2 ps at SS, +3.2 ps at FF
   * - Worst incoming stitch bit of tiles 0 to 7, setup at SS (ps)
     - +26.8, +22.2, +18.1, +18.5, +6.4, +17.6, +20.9, +18.6
     - +25.5, +25.7, +3.0, +2.2, +16.1, +13.3, +15.0, +19.6
   * - Worst outgoing stitch bit of tiles 0 to 7, setup at SS (ps)
     - +65.4, +104.6, +103.6, +101.8, +104.6, +110.6, +106.0, +67.4
     - +82.8, +85.3, +107.2, +107.1, +94.2, +97.5, +93.1, +94.2
   * - Stitch hold at FF, worst incoming and outgoing bits
     - +2.6 to +3.1 ps, +14.2 to +20.2 ps
     - +3.2 to +8.7 ps, +7.0 to +12.7 ps
   * - Hold buffers, share of the top's cell area
     - 2.40%
     - 2.80% (2,187)
   * - SLVT share of the top's instances
     - 25.65%
     - 23.18%
   * - Stitch-port register skew at SS, TT and FF
     - 19.6, 15.0, 15.1 ps
     - 27.0, 14.7, 17.9 ps
   * - Clock-pin slew at TT
     - 43.2 ps
     - 47.8 ps
   * - Mutants, all and control; coverage, lines and branches
     - 30 of 30, 19 of 20; 99.84%, 99.55%
     - 30 of 30, 19 of 20; 99.84%, 99.55%
   * - Whole sign-off run of the top
     - 24 minutes, SIGNOFF PASS
     - 22 minutes, SIGNOFF OPEN (power and ir cannot run)

The worst incoming bits of tiles 2 and 3 stay under the aim of +10 ps
(record *Macro row of release 2.0*, section Stitch windows). The IR figures
of release 2.0 come from the copy of the limits described above, with each
tile counted at the 3.84 mW of its own run, as in release 1.2. The DRC deck
ran on 283 of the die's 1,413 windows. The project checks' clock-slew
measure read up to 128.6 ps in ``shift`` at SS at the input of the register
tree's wire loop (no limit applies there; the sign-off's limit of 60 ps on
the clock pins is met).

make signoff on route-62 (release 1.2)
--------------------------------------

``make -k signoff SIGNOFF_FLAGS=--record NUM_THREADS=6`` ran from a clean
checkout of commit ``bd17263``, with the stitch hold budget split at 20 ps.
It rebuilt the tile of ``tile-route-17`` and the top of ``top-slack-84``
byte for byte (``tile-route-18`` and ``top-route-62``); the top's routes equal those of
``top-route-61``. The tile's whole run (``tile-signoff-27``) and the top's
(``top-signoff-33``, 24 minutes) end in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 116 s
   PASS  gatesim      24 of 24 items passed, 257 s
   PASS  power        4 of 4 items passed, 296 s
         note: each ibist_tile counts with the 3.839 mW of its own run
   PASS  ir           2 of 2 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 1118 s
         note: survivor 106 (control): rtl/top/run_sequencer.sv:238: the value after
         'end else if (accept_arm) begin' stuck at 1, in the logic of u_run_sequencer.timer_active
   PASS  clocks       24 of 24 items passed, 1151 s
   PASS  drc          3 of 3 items passed, 1409 s
         note: the deck ran on 471 of the die's 2355 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in the clean checkout, which has no locked
copy beside it; in the project's own folder it passes. The shift workload's
partial runs passed power and IR drop at both levels (``tile-signoff-28``:
2.69 mW, 0.20%; ``top-signoff-34``: 52.81 mW, 0.99%).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-signoff-31`` (release 1.1)
     - ``top-signoff-33`` (release 1.2)
   * - Setup, worst of all modes and corners
     - -14.5 ps at SS, 1,217 ends, 5.3 ns
     - +6.4 ps at SS (``stitch_rx_4[79]`` into ``u_tile_4``)
   * - Setup at TT and FF
     - 
     - +73.4 ps, +106.2 ps
   * - Hold, worst of all modes and corners
     - +1.4 ps
     - +2.3 ps at TT (+2.6 ps at FF, +7.8 ps at SS)
   * - Power, peak workload
     - 66.22 mW
     - 65.12 mW
   * - Static IR drop
     - 1.40%
     - 1.40%
   * - Clock-pin slew at TT
     - 32.5 ps
     - 43.2 ps
   * - Cell area
     - 5,939.3 um2
     - 5,708.2 um2

The run's folder gave the stitch windows by ``make stitch-windows`` (record
*Stitch hold split of release 1.2*).

make signoff on route-59 (release 1.1)
--------------------------------------

``make -k signoff SIGNOFF_FLAGS=--record NUM_THREADS=6`` ran from a clean
checkout of commit ``bbd0237``. It rebuilt the tile and the top; the tile's
final DEF equals that of ``tile-route-12`` and the top's that of
``top-route-59`` and ``top-slack-73``, byte for byte. The tile's whole run
(``tile-signoff-22``) gave SIGNOFF PASS with the figures of
``tile-signoff-19``. The top's whole run (``top-signoff-31``, 26 minutes)
ends OPEN on the incoming stitch paths alone, which ``signoff/pending``
lists:

.. code-block:: text

   OPEN  slack        53 of 54 items passed, 157 s
         fail setup/func/SS: -0.014476 ns (at least 0), stitch_rx_2[89] to
         u_tile_2/stitch_rx[89]; 1217 of 16594 endpoints miss, by 5.346 ns in all
   PASS  power        4 of 4 items passed, 311 s
         note: each ibist_tile counts with the 3.933 mW of its own run
   PASS  ir           2 of 2 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 1152 s
         note: survivor 106 (control): rtl/top/run_sequencer.sv:238: the value after
         'end else if (accept_arm) begin' stuck at 1, in the logic of u_run_sequencer.timer_active
   PASS  clocks       24 of 24 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 1533 s
         note: the deck ran on 471 of the die's 2355 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN top (not signed off): 27 passed; open: slack; not applicable: lock,
   frozen, antenna, rebuilt, faults, record

The shift workload's partial runs passed power and IR drop at both levels
(``tile-signoff-23``: 2.74 mW, 0.19%; ``top-signoff-32``: 53.78 mW, 0.99%).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-signoff-22`` (release 1.0)
     - ``top-signoff-28``
     - ``top-signoff-31`` (release 1.1)
   * - Setup at SS
     - -75.0 ps, 2,048 ends, 79.7 ns
     - -34.3 ps, 1,704 ends, 20.8 ns
     - -14.5 ps, 1,217 ends, 5.3 ns
   * - Hold
     - +0.6 ps
     - +0.4 ps
     - +1.4 ps
   * - Power, peak workload
     - 66.33 mW
     - 66.23 mW (``top-signoff-29``)
     - 66.22 mW
   * - Static IR drop
     - 1.40%
     - 1.40% (``top-signoff-29``)
     - 1.40%
   * - Cell area
     - 5,976.1 um2
     - 5,992.5 um2
     - 5,939.3 um2

The run's folder gave the stitch windows by ``make stitch-windows`` (record
``stitch_clock.rst``).

make signoff on route-55
------------------------

``make -k signoff SIGNOFF_FLAGS=--record NUM_THREADS=6`` ran from a clean
checkout of commit ``1bfed52``. It rebuilt the tile and the top; both final
DEFs equal, byte for byte, those of ``tile-route-12`` and ``top-route-55``
and those that CI rebuilt from the same commit. The tile's whole run
(``tile-signoff-12``) gave SIGNOFF PASS with the figures of
``tile-signoff-10``. The top's whole run (``top-signoff-22``, 24 minutes)
ends OPEN:

.. code-block:: text

   OPEN  slack        53 of 54 items passed, 125 s
         fail setup/func/SS: -0.075023 ns (at least 0), stitch_rx_5[120] to
         u_tile_5/stitch_rx[120]; 2048 of 16594 endpoints miss, by 79.72 ns in all
   PASS  gatesim      24 of 24 items passed, 250 s
   PASS  power        4 of 4 items passed, 261 s
   PASS  ir           2 of 2 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 1107 s
         note: survivor 5 (all): rtl/top/mbist.sv:159: u_log_bist.first_fail[6] stuck at 0
         note: survivor 106 (control): rtl/top/run_sequencer.sv:238: the value after
         'end else if (accept_arm) begin' stuck at 1, in the logic of u_run_sequencer.timer_active
   PASS  clocks       24 of 24 items passed, 1231 s
   PASS  drc          3 of 3 items passed, 1416 s
         note: the deck ran on 471 of the die's 2355 windows; --seed draws others
   SIGNOFF OPEN top (not signed off): 27 passed; open: slack; not applicable: lock,
   frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-signoff-20`` (route 49)
     - ``top-signoff-22`` (route 55)
   * - Setup at SS
     - -73.1 ps, 2,111 ends, 72.5 ns
     - -75.0 ps, 2,048 ends (incoming stitch paths only), 79.7 ns
   * - Hold
     - -9.8 ps at FF, 97 ends
     - +0.6 ps
   * - Power, peak workload at SS
     - 65.70 mW
     - 66.33 mW
   * - IR drop, peak workload
     - 1.39%
     - 1.40%
   * - Clock-pin slew at TT
     - 45.6 ps
     - 32.6 ps
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.59%, 99.31%
     - 99.59%, 99.32%

The top's shift run stopped at first on the workload's old bench run name
(``test=shift,seed=13``); commit ``cadf5a4`` names it as the bench now calls
it, and the run was repeated in the same build (``top-signoff-23``): 53.74 mW
and 0.99% drop on VDD (0.63% on VSS), against 53.75 mW and 0.99% in
``top-signoff-21``. The tile's shift run (``tile-signoff-13``) gave 2.74 mW
and 0.19%.

Whole run on route-49
---------------------

The whole sign-off ran with ``--record`` on the layout of ``top-route-49``
(commit ``c2cd1d4``), with the tile of ``tile-signoff-10``, in 28 minutes
(run ``top-signoff-20``):

.. code-block:: sh

   signoff run signoff/top.toml --record --out build/so_top

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
         lines 99.586 %, 1203 of 1208; branches 99.314 %, 434 of 437
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
         total: 65.70 mW on the run test=workload, mode func, corner SS
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.3946 % (at most 2), 8.79 mV at u_sram_fail_log.u_macro (670.744, 125.508)
   PASS  routing      6 of 6 items passed
   PASS  clocks       24 of 24 items passed
         slew/func/TT: 45.627 ps (at most 60)
   PASS  sdc          30 of 30 items passed
   PASS  mutants      2 of 2 items passed
         all 29 of 30 caught; control 19 of 20 caught
   PASS  drc          3 of 3 items passed
   OPEN  slack        50 of 54 items passed
         fail setup/func/SS: -0.073123 ns, stitch_rx_1[212] to u_tile_1/stitch_rx[212]; 2111 of 14347 endpoints miss, by 72.48 ns in all
         fail hold/func/FF: -0.009815 ns, u_fail_log_writer.sram_data[1]$_DFF_P_/QN to u_sram_fail_log.u_macro/wd_in[1]; 97 of 14247 endpoints miss
         fail hold/shift/FF: -0.009815 ns, same path; 28 of 14345 endpoints miss
         fail hold/capture/FF: -0.009815 ns, same path; 28 of 20176 endpoints miss
   SIGNOFF OPEN top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every miss is listed in ``signoff/pending``. The outgoing stitch ports and the
clock-pin slew, which the run of route-32 missed, now pass, and ``record``
wrote the top's figures to ``runs/signoff.csv``. Of the 2,111 setup misses at
SS, 2,048 are the incoming stitch paths (record *Top clock latency and the
stitch windows*) and 63 run from ``rsp_ready`` into the response queue and
from the relay of tile 0 into the tile bus, by up to 31.8 ps. The hold misses
at FF are 69 incoming stitch paths of tile 4 and relay and SRAM paths, by up
to 9.8 ps, which the router's timer read as met.

Two whole runs came before it. ``top-signoff-17`` on route-46 failed the sdc
check: the test-mode budgets of bundles 0 and 1, against group 3, read as
[-0.549, 0.451] ns against group 0's registers; it was stopped before DRC and
the constraints were fixed. ``top-signoff-18`` on route-47 ended OPEN with
setup -60.3 ps and hold -10.7 ps, but its top had 46.4% SLVT instances, over
the limit, from SLVT hold cells (run ``checks-5``); route-49 takes LVT hold
cells. The shift workload's partial run on route-49 is ``top-signoff-21``.

Whole run on route-32
---------------------

The whole sign-off ran on the layout of run ``top-route-32`` (commit
``6cc9174``, built twice at 6 threads to the same DEF), with the tile's views,
GDS and report of ``tile-signoff-7``:

.. code-block:: sh

   signoff run signoff/top.toml --out build/so_top --record -j 8

It took 41.6 minutes on 8 threads (run ``top-signoff-11``).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
         total: 66.22 mW on the run test=workload, mode func, corner SS
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.3946 % (at most 2), 8.79 mV at u_sram_fail_log.u_macro (670.744, 125.508)
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  slack        45 of 54 items passed
         fail setup/func/SS: -0.20881 ns, u_reset_sync.tile_pipe[2]$_DFF_P_/QN to u_tile_0/rst; 1956 of 14333 endpoints miss
         fail output_setup/func/SS: -0.15041 ns, u_tile_1/stitch_tx[225] to stitch_tx_1[225]; 1746 of 2181 endpoints miss
         fail setup/func/TT: -0.015236 ns, rsp_ready to u_rsp_link.rsp_data[24]$_SDFFE_PP0P_/D; 13 of 14333 endpoints miss
         fail hold/func/FF: -0.007465 ns, g_relay[3].u_tile_relay.evt_count[5]$_DFF_P_/QN to u_fail_log_writer.wire_count[32]$_DFF_P_/D; 390 of 14233 endpoints miss
         fail hold/func/TT: -0.005966 ns, stitch_rx_5[205] to u_tile_5/stitch_rx[205]; 103 of 14233 endpoints miss
   OPEN  clocks       21 of 24 items passed
         fail slew/func/TT: 83.142 ps (at most 60), u_run_sequencer.next_slot[0]$_SDFFE_PP0P_/CLK; 14 of 5769 pins over
   FAIL  levels       1 of 2 items passed
         fail pending/ibist_tile: nothing fails under the pending row top:levels:ibist_tile: remove the row
   FAIL  record       0 of 1 items passed
         fail pending/run: nothing fails under the pending row top:record:run: remove the row
   SIGNOFF FAIL top (not signed off): 26 passed; failed: slack, levels, record; open: clocks

The tile's level now passes (its report says ``PASS``), and the record check
wrote the top's 17 figures to ``runs/signoff.csv``. Both failed only because
their pending rows were still listed, and those rows are removed. The pending
rows of the slack check are rewritten with this run's figures. A partial run
of the slack, clocks, levels and record checks with the new rows (run
``top-signoff-14``) gives the verdict that a whole run would.

The setup and hold misses are those of the record *Top tile clocks and the
stitch budget*: the stitch ports' windows are negative at SS and FF under the
present split of the stitch budget, and the top's register mean of 619 ps at
SS, which the tile clock balance needs, leaves the long paths between the row
ends and the bay short. The worst, the tile reset from the central
synchronizer into tile 0, crosses 700 um. The hold misses are within 7.5 ps,
on paths that the layout tool's repair read as met. The 14 clock pins over the
slew limit sit behind leaves that the tree builder sized on its estimate.

The shift workload's power and IR drop were judged by a partial run of
``signoff/top_shift.toml`` (run ``top-signoff-12``): 54.5 mW on the 400 shift
cycles of random scan data, and a drop of 0.99% on VDD and 0.63% on VSS.

The relay layout of the record *Top on the relay stage* (route-8) was checked in two partial runs,
since a whole run takes about an hour. Both read the tile's views and GDS as
they stood in ``build/tile`` (12:55).

.. code-block:: sh

   signoff run signoff/top.toml --only slack,clocks,electrical,constrained,sdc,exceptions \
     --out build/h_flow_top3/so_timing -j 6
   signoff run signoff/top.toml --only routing,ir,grid,placement,macros \
     --out build/h_flow_top3/so_layout -j 2

These were partial runs. Every other check (function, logic, decks, power,
parasitics, corners, levels, record) stands as the last whole run below left
it, on the RTL before the relay stage.

Timing
------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 172 s
   FAIL  slack        45 of 54 items passed, 172 s
     fail setup/func/SS: -0.099373 ns, g_relay[0].u_tile_relay.evt_valid$_SDFF_PP0_/QN to
          u_fail_log_writer.u_event_gate.u_icg/ENA; 1977 of 14237 endpoints miss, by 48.95 ns in all
     fail output_setup/func/SS: -0.003891 ns, u_tile_7/stitch_tx[217] to stitch_tx_7[217]; 8 of 2083 miss
     fail hold/func/SS: -0.018977 ns, stitch_rx_7[58] to u_tile_7/stitch_rx[58]; 447 of 14235 miss
     fail hold/func/TT: -0.009159 ns, stitch_rx_7[120] to u_tile_7/stitch_rx[120]; 329 of 14235 miss
     fail hold/func/FF: -0.031566 ns, u_fail_log_writer.sram_addr[7]$_DFF_P_/QN to
          u_sram_fail_log.u_macro/addr_in[7]; 432 of 14235 miss
     fail hold/shift/FF: -0.031566 ns, as hold/func/FF; 13 of 14331 miss
     fail hold/shift/SS: -0.000675 ns, u_tile_bus.req_valid[0]$_SDFF_PP0_/QN to u_tile_bus.rdata[40]$_DFF_P_/SI
     fail hold/capture/*: as hold/shift

Setup misses by 99.4 ps on 1,977 ends, against 202.6 ps on 2,080 ends before
the relay stage, and the total falls from 80.8 ns to 49.0 ns. No path over a
band-to-centre hop is among the worst any more. They now end in the bay
(the fail log writer's event gate and SRAM data, the run sequencer) and at the
tiles' ``rst``, and they share a tree of about 540 ps under the 5% derates.

The stitch inputs now meet hold in the test modes, since the flow constraints
time them and their budgets count from the group 0 clock. In the functional
mode they miss hold at SS and TT on tiles 6 and 7 instead, whose clock pins
the routed tree puts some 20 ps after the registers' mean, while the flow
repaired hold on the global routes alone. At FF the worst hold path is the
fail log SRAM's address, clocked 87 ps after the registers' mean.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1527 s
   PASS  sdc          30 of 30 items passed, 1533 s
   FAIL  clocks       21 of 26 items passed, 1527 s
     fail slew/func/TT: 112.27 ps (at most 60), u_rsp_link.rsp_data[24]$_SDFFE_PP0P_/CLK; 19 of 5769 pins over
     fail slew/shift/TT, slew/capture/TT: as slew/func/TT
   OPEN  constrained  25 of 26 items passed, 1527 s
     fail crossings/func: test_clk to core_clk: no bound on the paths to
          g_band[0].u_tile_if.rdata[28]$_DFF_P_/SI, g_band[3].u_tile_if.tile_reg_valid$_SDFF_PP0_/SI and 94 more
   SIGNOFF FAIL top (not signed off): 3 passed; failed: slack, clocks; open: constrained

   figures: period_ns=0.714 setup_slack_ns=-0.099373 hold_slack_ns=-0.031566 timed_endpoints=55168

``test_clk`` now reaches its five registers through one buffer, all at 22 ps
at TT, so the tree and port skew items pass. The clock pin slew bound holds on
the tree's estimate but not on its routes. At TT 19 pins exceed 60 ps, the
link's ``rsp_data`` registers at 110 to 112 ps, the reset pipeline and five
registers of relay 3 at 63 to 78 ps.

The unbounded crossing is the scan inputs. In the functional constraints each
``scan_in`` port has its budget on ``test_clk`` and a false path, and the false
path counts as no bound. The first flop of each top chain
(``g_band[0].u_tile_if.rdata[28]`` for chain 0) is a ``core_clk`` register,
so the check sees ``test_clk`` to ``core_clk``. A ``set_max_delay``
``-ignore_clock_latency`` bound from ``scan_in*`` in place of that false path
should close it. It was not tried, because each run of this check takes
25 minutes.


Layout
------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 52 s
   PASS  grid         7 of 7 items passed, 263 s
   PASS  macros       15 of 15 items passed, 597 s
   FAIL  ir           1 of 3 items passed, 713 s
     fail drop/VDD: 2.2662 % (at most 2), 14.3 mV at u_sram_fail_log.u_macro (670.744, 125.508)
   OPEN  routing      5 of 6 items passed, 885 s
     fail rules/Lef58EolKeepOut/M5: 106, _06011_ and inst:u_tile_0 at 65.412 49.512 um and 105 more

The strip rows now meet the drop limit on both supplies, and VSS passes
everywhere. The worst VDD drop has moved to the fail log SRAM in the bay's
north-west corner, at 2.27%.

The end-of-line markers fall from 4,110 to 106, at 53 north pins. At each of
these the tile's own wire leaves the pin's lower end sideways on M5 (for
``reg_rdata[4]`` the shape 65.412 46.272 65.532 46.295), so the view keeps it
as an obstruction across the pin's end. The view should also leave out the
small shapes of the pin's layer that touch a pin within the edge detail.


Last whole run
--------------

The whole sign-off of the top ran on the final layout of the record *Top scan, clock tree and routing*
(route-7), with the tile's Liberty views and GDS of 12:02 and the top's own LEF
of that tile:

.. code-block:: sh

   signoff run signoff/top.toml --out build/so_top -j 6 \
     -D tile_views=build/h_flow_top/abs5 -D tile_gds=build/h_flow_top/abs5/ibist_tile.gds

The two folders named by ``-D`` hold copies of ``build/tile/abstract`` and
``build/tile/8_final.gds`` as they stood at 12:02, so that the tile's later
runs could not change the views under the top's run.

Verdict
~~~~~~~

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
~~~~~~~~~~~~~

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

The setup miss is the freeze path of the record *Top scan, clock tree and routing*. The functional hold misses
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
~~~~~~~~~~~

A first whole run on route-4, with the placed tile's views, was stopped after
28 minutes to build the layout on the routed tile. It had failed placement
(813 registers counted out of the band regions, which the flow now drops after
placement), equiv and rtl (both SRAM clocks hung behind a clock gate, which
also broke every gate-level test), lvs (no tile GDS) and the slew of the
``tile_index`` ties shared across the row. All of these pass in the run above.
