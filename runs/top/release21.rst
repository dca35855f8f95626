Release 2.1: the macro row signed off
=====================================

Release 2.1 keeps release 2.0's outline, ports, bench and tile, and brings
the top's static IR drop within its 2.0% share with the locked limits. This
record gives each run that led there; ``runs/runs.csv`` holds one row for
each, and every figure here names its run.

1. Limits first
---------------

The corrected locked ``top.limits.toml`` was copied into ``signoff/`` and
the rows ``top*:power:run`` and ``top*:ir:run`` taken off
``signoff/pending``. The sign-off command's ``power`` and ``ir`` checks then
ran in the project on release 2.0's layout (``top-route-74``), the tile
counted at the 3.84 mW of its own whole run:

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Power
     - VDD
     - VSS
   * - ``top-ir-9``
     - The sign-off's: the workload's whole run, 0 to 7,846.9 ns
     - 113.6 mW, 102.1 mW of it in the six macros and eight tiles
     - 2.12%, 13.4 mV at ``u_sram_fail_log.u_bank1`` (fail)
     - 1.90%, 12.0 mV at ``u_sram_repair_map.u_bank0_low``
   * - ``top-ir-10``
     - Bank 1 of the fail log written in every cycle, 5,569.0 to
       5,660.5 ns (``signoff/top_bank1.toml``)
     - 137.1 mW
     - 2.11%, 13.3 mV at ``u_sram_repair_map.u_bank1_high`` (fail)
     - 1.90%

Each macro then drew 3.90 mW of its own Liberty power, 3.77 mW of it the
clock pin's internal power, in every window, whether or not its bank was
accessed. The drop stayed listed as a miss until the release's own runs
passed (section 5).

The second window comes from the bench's own workload run: ``make
bank-window`` runs it under a monitor of the fail log's bank enables and
prints every run of writes to one bank (128 writes to bank 1 from 5,569.557
to 5,660.235 ns), and checks that the configuration's window holds them and
no bank-0 write (``tests/cases/bank_window.rst`` shows it fail on a window
9 ns early and on one 10.5 ns short).

2. Where the drop lies
----------------------

``make ir-layers`` splits an instance's drop by layer from a sign-off IR
run's own resistor network and segment currents: along a path that follows
the current the drops add up to the node's drop, so the least sum over the
paths from the feed points is each node's drop, and the script checks that
it equals the analysis's figure (it did, to 0.01 mV). On ``top-ir-9``, at
the fail log's bank 1 (13.36 mV):

.. list-table::
   :header-rows: 1

   * - Part of the path from the nearest VDD bump (x = 681.6 um)
     - Drop
   * - Bump pad and M9 straps
     - 3.01 mV
   * - Vias M9 to M8, and M8 to the macro
     - 0.91 + 2.56 mV
   * - Vias M8 to M7, M7, M7 to M6 and M6 (with a stretch of the cell
       rails beside the macro, 1.72 mV)
     - 3.55 mV
   * - Vias M6 to M5 and M5 to M4, and the macro's M4 rails to the point
       where the analysis feeds its current
     - 0.64 + 1.66 + 1.04 mV

Over the macro's own outline the M9 and M8 nodes read 8.2 to 10.6 mV (mean
9.4 and 9.5 mV), its M5 nodes 8.9 to 12.5 mV (mean 10.3 mV) and its M4
rails 9.1 to 13.4 mV. About 9.5 of the 13.4 mV therefore lies between the
bumps and the mesh over the macro, which only less current changes, and
about 3.3 mV between the M5 over the macro and the column at its middle
where the analysis feeds all 28 of its VDD rails. So:

- the clock gates take the idle macros' clock power off the shared bumps
  and mesh (section 4);
- the M5 pattern over every macro is set to put a pair of straps over that
  middle column, with two more pairs 0.48 and 0.60 um to either side, so
  that each rail of both supplies has three vias within 0.8 um of the
  feed (``flow/top/pdn.tcl``). Denser M6 over the macros was left out: at
  1.35 um it had congested global routing in release 2.0
  (``top-route-68``).

3. The plan's peak window
-------------------------

The plan defines the peak workload for power as the first 2^W - 1 cycles
after a count clear with every compare failing, and says that the power
window names the bench's figures ``peak_start_ns`` and ``peak_end_ns``. The
sign-off configurations of both levels have never named them: since the
first release their ``power`` and ``ir`` checks count the workload's whole
run, 7,846.9 ns, of which the peak window is 90.7 ns. The tile's and the
top's IR figures of every release are therefore averages over the whole run.

Measured by the same command over the plan's window:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Power
     - VDD
     - VSS
     - Share
   * - ``tile-signoff-31`` (``signoff/tile_peak.toml``)
     - ``tile-route-19`` (releases 2.0 and 2.1)
     - 21.03 mW (3.84 mW over the whole run)
     - 0.77%
     - 1.11%
     - 0.4%
   * - ``top-ir-11`` (each tile at 21.03 mW)
     - ``top-route-74`` (release 2.0)
     - 274.5 mW
     - 2.23%
     - 1.96%
     - 2.0%

The tile misses its share by almost three times over that window, and the
top by 0.23% on VDD. The tile's layout is held in this release, so its grid
is not changed; both configurations run in ``make signoff`` and their misses
are listed in ``signoff/pending``.

4. The clock gates and the clock-tree stage
-------------------------------------------

Each of the six macros takes its clock through a gate of its own (RTL
change after freeze, record *RTL freeze*). The clock-tree stage keeps the
gates: before the tree it takes each gate's clock input, not the macro's
pin, off the clock; after it, it stands each gate 1 um from its macro's edge
at the height of the macro's clock pin, hangs the gate's clock input on a
buffer of its own and checks that every macro's clock pin is driven by its
own gate, which stops the stage on a bypassed gate
(``tests/cases/macro_gates.rst``). Where that buffer is fed from decides the
macros' clocks, and so their input hold and their read paths:

.. list-table::
   :header-rows: 1

   * - Run
     - Gate's buffer fed from
     - Macro clocks against the registers' mean at SS
     - Result
   * - Release 2.0 (``top-signoff-35``)
     - (no gate) the macro's own buffer on its nearest leaf's input
     - +3 to +12 ps (+2 to +9 ps at FF)
     - hold cells 2.80% of the cell area
   * - ``top-route-75``
     - its nearest leaf's input, as in release 2.0
     - +45 to +77 ps on the sign-off's extraction; inputs' hold -18 to
       -59 ps before repair
     - the fail log's read path -83.4 ps
   * - ``top-route-76``
     - one level higher
     - inputs' hold -1 to -44 ps before repair
     - -21.2 ps on paths of the bay
   * - ``top-route-77``
     - the ungated net whose arrival, with the buffer, the gate and the
       wire, comes nearest 5 ps after the mean
     - +12 to +19 ps at the stage; the nets chosen also fed relay and link
       clock gates
     - the response store's paths -96.1 ps
   * - ``top-route-79``
     - as ``-77``, among nets inside the tree only
     - -15 to +51 ps at the stage (the tree's levels near the repair map lie
       60 to 80 ps apart)
     -
   * - ``top-route-81`` and ``-83``
     - as ``-79``, the latest net that is not late, within 150 um (the
       release's choice)
     - -35 to +11 ps at the stage; +2 to +19 ps on the flow's final
       extraction of ``-81``, the repair map's high halves (134 to 147 um
       from their nets) the latest
     - ``top-route-83``: hold cells 2.7%, the read paths +1.5 ps and more
       (``top-slack-101``)

5. Stitch windows of tiles 2 and 3
----------------------------------

Each tile's clock was read stage by stage from ``core_clk`` to its pin at
SS and FF on release 2.0's sign-off extraction (``make stitch-windows``,
which now writes every stage; ``build/win_r20``). From the multiplexers'
outputs the pins came at 392.6 ps (tiles 2 and 3) against 400.6 to 404.4 ps
at SS, and at 288.9 ps against 278.6 to 287.5 ps at FF. Wires take the same
delay at both corners and cells about 1.6 to 1.9 times as much at SS, so a
branch with more wire and fewer cells comes early at SS and late at FF, the
two corners at which the incoming paths are judged. The second pair's
branch had 141 ps of wire delay at SS against 97 to 124 ps on the others,
and one tile delay cell where the others had two to five. The segment that
differs is its last trunk wire, from the stage after the turn to the split:
32.0 ps at SS and 30.9 ps at FF, against 19.1, 14.1 and 5.2 ps on the other
pairs' last wires, with 29.3 fF on it, 18 fF of it coupling to the band's
signal wires beside which it runs (no other trunk wire over 5.5 fF). The
balance on global routes sees no coupling, and the clock round made up for
it after routing by taking a delay cell off that pair's tiles.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tiles against the registers' mean as built, SS
     - Worst incoming bit, SS
   * - ``top-route-75`` (``top-slack-98``)
     - Four times the spacing on every trunk wire, no clock round
     - -55 to -57 ps (-55 ps at FF); the second pair's last wire 2.3 fF of
       coupling
     - -4.6 (tile 4) to +15.2 ps (tile 3); outgoing paths padded with 50 to
       74 ps of hold cells
   * - ``top-route-78``
     - as ``-75``, tiles aimed 40 ps after the mean on the global routes
     - +3 ps (-14 ps at FF)
     - 7,502 hold cells on the global routes, 4,242 taken out again;
       response store paths -94.4 ps
   * - ``top-route-79``
     - as ``-75``, aimed 25 ps after
     - -15 ps (-25 ps at FF)
     - a slew repair chain of RVT buffers: -153.6 ps
   * - ``top-route-80``
     - no spacing rule, aimed at the mean, no clock round
     - -40 to -54 ps
     - -28.5 ps (flow)
   * - ``top-route-81`` (``top-slack-99``)
     - spacing rule on the turning pairs' wires after the turn, aimed 35 ps
       after the mean, no clock round
     - +3 to +17 ps (-11 to +4 ps at FF)
     - -7.2 ps (tiles 4 and 5), tiles 2 and 3 -4.4 ps
   * - ``top-route-83`` (``top-slack-101``)
     - no spacing rule, aimed at the mean, clock round kept
     - (set by the round)
     - +6.5 (tile 2), +14.8 (tile 3), +22.0 to +28.5 ps (the others);
       outgoing +81.3 ps and up

Without the clock round the tiles come 50 to 57 ps before the registers'
mean as built, with the spacing rule or without it: the register tree comes
about 80 ps slower on the sign-off's extraction than on the global routes,
the trunks about 20 ps. Aimed later on the global routes to make up for
that, the tiles looked late for hold there, and the hold repair padded their
incoming paths with 6,200 to 7,500 cells, most of which the trim rounds took
out again, and the rerouting around them cost the bay's own paths up to 154
ps. Three approaches were run (spacing rule on every trunk, the rule on the
turning pairs' last wires, aims of 25 to 40 ps); none met timing without
the clock round. The release keeps the default rule and the clock round, as
in release 2.0, and tile 2's worst incoming bit stays at +6.5 ps, under the
aim of +10 ps (listed). Tile 3 reaches +14.8 ps.

The routed setup step's slew repair once strung six BUFx4 RVT cells, 64 to
76 ps each at SS, along a 200 um net from tile 7's relay (``top-route-79``,
-153.6 ps), where the route stage's SLVT buffers take 33 ps a stage; that
step now keeps off RVT buffers.

A closing setup round after the trim rounds (``top-route-82``) fixed the
slew misses of ``top-route-81`` and most of its setup misses, but left two
repair-map inputs 2.7 ps short of hold at FF; it was not kept.

6. Sign-off of release 2.1
--------------------------

The disk was cleared of old build folders first, which left 97 GB free.
``make -k -j3 signoff SIGNOFF_FLAGS=--record NUM_THREADS=6`` ran on a clean
checkout of ``7f4f7a9``. It built the tile (``tile-route-20``, its final DEF
byte for byte ``tile-route-19`` of release 2.0) and ran the tile's whole,
shift and peak-window runs, but the top's flow stopped at once: under
``-j3`` its first stamps, which hash the tile's views without making them,
ran before the tile existed (``stamp: missing input
build/tile/8_final.def``). In the same checkout ``make top`` then built the
top (``top-route-84``, 23 min, its layout that of ``top-route-83`` but for
the definition of a routing rule that no net takes), and the top's whole run
with ``--record``, its shift, bank-1 and peak-window runs and ``make -k
project-checks`` ran as ``make signoff`` runs them. The Makefile now keeps
the sign-off's targets in order under ``-j`` (``.NOTPARALLEL: signoff``).

.. code-block:: text

   SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL tile_shift (not signed off): 2 passed
   SIGNOFF PARTIAL tile_peak (not signed off): 1 passed; open: ir
   SIGNOFF PASS top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PARTIAL top_shift (not signed off): 2 passed
   SIGNOFF PARTIAL top_bank1 (not signed off): 2 passed
   SIGNOFF PARTIAL top_peak (not signed off): 2 passed

(``lock`` is not applicable in the clean checkout, which has no copy of the
locked files beside it; ``signoff lock`` passes in the project.)

Release 2.0 against release 2.1, at SS:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - Top verdict
     - SIGNOFF OPEN (``top-signoff-35``): power and ir could not run
     - SIGNOFF PASS (``top-signoff-38``), 28 passed
   * - Power, sign-off window (the workload's whole run)
     - 113.6 mW, of it 71.4 mW in the six macros (``top-ir-9``)
     - 91.62 mW, of it 49.5 mW in the six macros
   * - Power, bank-1 window
     - 137.1 mW, 71.4 mW in the macros (``top-ir-10``)
     - 118.4 mW, 52.5 mW in the macros (``top-signoff-40``)
   * - Power, shift workload
     - 86.55 mW (``top-ir-8``, copy of the limits)
     - 86.22 mW (``top-signoff-39``)
   * - Power, the plan's peak window, tiles at 21.03 mW
     - 274.5 mW (``top-ir-11``)
     - 255.5 mW (``top-signoff-41``)
   * - The macros' clock-pin power, sign-off window
     - 22.61 mW, 3.77 mW on each macro
     - 0.69 mW, 0.03 to 0.22 mW a macro
   * - The macros' clock-pin power, bank-1 window
     - 22.58 mW
     - 3.76 mW, 3.75 mW of it on the fail log's bank 1
   * - IR, sign-off window, VDD and VSS
     - 2.12% (13.4 mV, fail log bank 1) and 1.90% (12.0 mV, repair map
       bank0_low)
     - 1.51% (9.5 mV, a tree buffer over the repair map at x = 833 um) and
       1.48% (9.3 mV, at x = 782 um)
   * - IR, bank-1 window, VDD and VSS
     - 2.11% (13.3 mV, repair map bank1_high) and 1.90%
     - 1.96% (12.3 mV, fail log bank 1) and 1.45% (9.1 mV)
   * - IR, shift workload, VDD and VSS
     - 1.49% and 1.32%
     - 1.40% (8.8 mV, repair map bank1_high) and 1.27% (8.0 mV)
   * - IR, the plan's peak window, VDD and VSS
     - 2.23% and 1.96%
     - 1.66% (10.4 mV) and 1.80% (11.3 mV, fail log bank 0)
   * - Setup and hold, worst of all modes and corners
     - +2.2 ps (incoming stitch, tile 3) and +3.2 ps
     - +1.1 ps (the fail-log writer) and +3.5 ps
   * - Worst incoming stitch bit per tile, SS (tiles 0 to 7)
     - +25.5 +25.7 +3.0 +2.2 +16.1 +13.3 +15.0 +19.6 ps
     - +27.4 +27.6 +6.5 +14.8 +22.6 +22.0 +28.0 +28.5 ps
   * - Worst outgoing stitch bit per tile, SS (tiles 0 to 7)
     - +82.8 +85.3 +107.2 +107.1 +94.2 +97.5 +93.1 +94.2 ps
     - +81.3 +82.1 +104.7 +106.2 +98.9 +99.2 +92.4 +95.8 ps
   * - Hold cells, share of the top's cell area
     - 2.80% (``checks-12``)
     - 2.73% (``checks-13``)
   * - SLVT share of the top's instances
     - 23.18%
     - 26.96% (the routed setup step now sizes with LVT and SLVT buffers)
   * - Row skew of the stitch registers, SS, TT and FF
     - 27.0, 14.7 and 17.9 ps
     - 26.1, 13.4 and 16.1 ps
   * - Top cell area, wire
     - 5,866.3 um2, 714,395 um
     - 5,946.4 um2, 720,468 um
   * - Top's whole sign-off run
     - 22 min
     - 24 min

The macros' power is the command's ``macro_power_mw`` less the eight tiles
at 3.84 mW each, and their clock-pin power is each macro's internal power
in ``power/instances.tsv`` (the Liberty gives the macro no other internal
power). Static IR at peak is the worse of the two windows: 1.96% on VDD,
within the 2.0% share and 0.06% over the 1.9% aim, at the fail log's bank 1,
which the bank-1 window clocks and writes in every cycle. In that window the
fail log's bank 1 still draws its whole clock power, and 9.4 of release
2.0's 13.4 mV lay in the bumps and the mesh above the macro (section 2),
which the gates relieve only by the other macros' share. The single-macro
fallback of the plan, one VDD bump pitch apart across a 532 um bay, was not
built in this release (listed).

The stitch windows of ``top-signoff-38`` (``make stitch-windows``): every
tile's worst incoming bit keeps +10 ps or more at SS but tile 2's, +6.5 ps
(18 ps of hold cells on its median bit), and every outgoing bit +81.3 ps or
more; hold is met at FF. Of the ECO stage's steps, the clock round is kept
(section 5); its worth and that of the fit and trims were not measured again
on this layout.
