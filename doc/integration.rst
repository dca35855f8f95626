Integration notes
=================

Shimodan-IBIST is delivered as one hard macro, ``ibist_top``, of
1,565.568 x 83.700 um (131,038 um2) in ASAP7. Its eight tiles stand in one
row along the south edge, which lies on the stitch. The central logic sits in
a bay at the middle above the row, below and between the six SRAM macros of
the two memories, which stand in one row along the north edge. Four copies
sit in each reticle field, one per edge, and the copy on the facing edge of
the neighbor field is this block turned by 180 degrees. You place it, connect
its stitch, link, clock, reset, test and supply pins, and time it with the
views listed below.

This page describes release 2.2. It keeps the tile, the stitch edge, the
ports and every latency at the ports of release 2.0's macro row. Release
2.2's layouts come from one ``make signoff`` run on a clean checkout of
commit ``e03cc3f``, and both levels pass their whole sign-off runs
(``tile-signoff-36`` and ``top-signoff-45``, SIGNOFF PASS). The block is not
signed off, because it misses the IR target at the peak workload (see `IR
drop`_). The tile's layout is release 1.2's, so no release meets that
target. Release 2.2's views come from ``make handoff`` in its release
checkout (record *Hand-off run*). Every figure measured on a layout names its
run and release, earlier releases' figures are given beside them where they
matter, and what stays open is listed under `Known limitations and misses`_.

Placement and orientation
-------------------------

Place every copy with its south edge on the reticle edge that it tests, so
that its north edge faces the middle of the field. The copies on the east and
west edges of a field are therefore turned by 90 degrees against those on the
north and south edges. The facing copy of the neighbor field is this block
turned by 180 degrees about its own centre, and the two outlines must lie end
to end across the stitch with no offset along it: the west end of this block
faces the east end of the neighbor's. Tile N then faces the neighbor's tile
7 - N.

.. list-table::
   :header-rows: 1

   * - Region
     - Position in the block (R0)
   * - Port-buffer strip
     - y = 0 to 3.24 um, the whole width, with the 4,096 stitch port buffers
   * - Tiles 0 to 7
     - y = 3.24 to 49.896 um, tile N at x = 196.992 N um, 186.624 um wide,
       10.368 um channels, no margin at either end of the row
   * - Interface band
     - y = 49.896 to 60.21 um, the whole width
   * - Central bay
     - About x = 635.0 to 980.6 um above the band, centered 25 um east of the
       die's center, with the central logic below and between the macro
       pairs. The bay's two highest rows, along the north pins, are removed.
   * - Macro row
     - y = 62.10 to 83.70 um, three pairs of 16.72 um macros with a 15.552 um
       gap, which holds rows, between the two pin edges of each pair, the
       west macro mirrored. The pairs are centered at about x = 707.8 um
       (fail log), 807.8 um (repair map, bits 63:0) and 907.8 um (repair map,
       bits 127:64).
   * - Area outside the bay
     - Above the band, west and east of the bay, without cells (see
       `Area above the row`_)

The strip, the tiles and the band stand where they stood in release 1.2, so
the stitch edge is unchanged. The tiles run to both ends of the block, so
stitch pins lie within 0.192 um of the west and east edges. Keep the copies on
adjacent edges of a field clear of each other at the field's corners.

Stitch pins
-----------

Each tile has 512 stitch ports on the south edge, 4,096 in all. Every port is
an M5 pin of 0.024 x 0.24 um at the die edge (y = 0 to 0.24 um), straight
below its tile pin, with the port buffer and any hold cells between them.
The tile's edge is cut into 16 slots of 32 wires, numbered from the west.
Outgoing group g of tile N takes slot 2g, with outgoing wire 0 at the west
end of the slot, and incoming group g takes slot 15 - 2g, with incoming wire
0 at the east end.
Each incoming wire therefore lies at the mirror position of the outgoing wire
of the same number. Turned by 180 degrees, the neighbor's outgoing wire k of
tile 7 - N lands exactly on incoming wire k of tile N, so the stitch wires
are straight and need no crossing.

The full pin order is in ``doc/stitch_pins.csv``, written by
``scripts/pin_order.py`` from the routed top. Each row gives the order, the
port, the tile, the bit, the direction, the layer and the pin centre (x and y
in um, in R0). ``make pin-order-check`` holds the table to the slot rule and
to the turned block. On the layout of ``top-route-55`` every pin of the table
stands at its DEF position, and every outgoing pin of the turned block falls
on its incoming pin to within the database unit.

The other 271 signal pins are M5 pins on the north edge, at a step of 0.576 um
in the slots nearest the die's center that lie at least 1 um clear of the
macro pairs and their gaps, so no pin lies over a macro or a gap. They span
x = 628.416 to 937.152 um, over the bay between and beside the pairs (in
release 1.2, x = 705.0 to 860.5 um). Each tile's scan ports stand on the
tile's side of the center, in this order from west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
   * - Chains of tiles 0 to 3
     - ``scan_in[0]`` to ``scan_in[43]`` and ``scan_out[0]`` to
       ``scan_out[43]``, tile by tile from tile 0
   * - Configuration link
     - ``cfg_*``
   * - Clocks, resets and test controls
     - ``core_clk``, ``test_clk``, ``core_rst_n``, ``test_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_phase``
   * - Chains of the top's own logic
     - ``scan_in[88]`` to ``scan_in[97]`` and ``scan_out[88]`` to
       ``scan_out[97]``
   * - Response link
     - ``rsp_*``
   * - Chains of tiles 4 to 7
     - ``scan_in[44]`` to ``scan_in[87]`` and ``scan_out[44]`` to
       ``scan_out[87]``, tile by tile to tile 7

The supply grid stops each of its M5 straps short of a north pin, so every
pin keeps its slot. Signal wires use M1 to M7, and M8 and M9 carry only the
supply mesh. The ports themselves are described in the *Interface* page,
section Top ports.

Supply pins and bumps
---------------------

VDD and VSS reach the block through bumps that sit over it at a 50 um pitch,
alternating between the two rails, so each rail's bumps are 100 um apart
along a row. Each bump is a 16 um square pad over two or three M9 straps of
its rail. ``scripts/bump_map.py`` places them from the die outline and the M9
straps of the floorplan and writes the sources of the IR analysis
(``signoff/top_bumps.toml``). For the 83.70 um die the map holds 62 bumps in
31 columns and 2 rows (release 1.2's die held 93 in 3 rows):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bump centre of column c (0 to 30) and row r (0 to 1), R0
     - x = 32.784 + 50 c um, y = 16.85 + 50 r um
   * - Rail
     - VDD where c + r is even (31 bumps), VSS where it is odd (31 bumps)
   * - Source points of the IR analysis
     - 249 on VDD and 249 on VSS, on M9

Only row 1 lies over the macro row. The three macro pairs, which draw most
of the bay's current, stand 25 um east of its VDD bumps in columns 13, 15
and 17 (x = 682.784, 782.784 and 882.784 um), midway to the VSS bumps in
columns 14, 16 and 18.

Column c and row r of the turned block fall on column 30 - c and row 1 - r,
whose sum has the other parity. On every bump site the facing copy therefore
needs the rail that an unturned copy in the same place would not, while
release 1.2's three rows kept the same rail on every site. The copies turned
by 90 degrees carry the same map, turned with them, and the chip's bump plan
must put a bump of the right rail over each site of every copy.

The M9 straps run north to south and the M8 straps east to west, both 2.0 um
wide at a 6.0 um pitch for each rail over the whole die. M7 runs at 4.32 um,
joined to the tiles' M6 straps at every crossing, and at 2.16 um over the
macros (specification, section Power). Release 1.2's LEF gives VDD and VSS
as the ends of the grid at the die edges (M1, M2, M6 and M8 on the west and
east edges, M5 on the north edge over the SRAMs) and keeps the M9 straps as
obstructions. Release 2.0's LEF is written with its hand-off. In either,
make the supply connection through the bumps and check it on the merged GDS.

IR drop
-------

The requirement allows 3% of drop per rail at 1.25 times the peak workload.
Static drop is linear in current, so that is 2.4% at the peak workload. The
block splits it between its two levels: 0.4% for the tile's own grid and 2.0%
for the top's grid, from the bumps to the tile pins. The peak workload is the
inverting checkerboard on every wire with every compare failing at 1.4 GHz,
and the shift workload (100 MHz, random fill) is held to the same shares. IR
is judged at SS. Each SRAM macro counts with 8 mW of the limits on top of the
power of its Liberty view, about 11.9 mW in all.

Release 2.2 is judged by the sign-off's own ``power`` and ``ir`` checks
over four windows of the bench's workload: its whole run, the plan's 90.7
ns peak window (the first 127 cycles after a count clear, every compare
failing), a window in which the fail log writes its bank 1 in every cycle,
and the shift workload. The peak window is the requirement's peak workload
and the only window run at both levels. Each tile counts at the power of
the same window, 21.03 mW in the peak window and 3.84 mW elsewhere.

.. list-table::
   :header-rows: 1

   * - Window
     - Tile (0.4%)
     - Top (2.0%)
     - Both levels (2.4%)
   * - The plan's 90.7 ns peak window
     - 0.77% VDD, 1.11% VSS, over the share (``tile-signoff-38``)
     - 1.58% VDD, 1.80% VSS (``top-signoff-48``)
     - 2.35% VDD, 2.91% VSS, a miss on VSS
   * - The workload's whole run
     - 0.22% VDD, 0.25% VSS (``tile-signoff-36``)
     - 1.43% VDD, 1.31% VSS (``top-signoff-45``)
     - 1.65% VDD, 1.56% VSS
   * - Bank-1 window
     - Not run; the tile has no SRAM
     - 1.96% VDD, 1.30% VSS (``top-signoff-47``)
     - With the tile's whole run, 2.18% VDD, 1.55% VSS
   * - Shift workload
     - 0.07% VDD, 0.20% VSS (``tile-signoff-37``)
     - 1.40% VDD, 1.27% VSS (``top-signoff-46``)
     - 1.47% VDD, 1.47% VSS

The block therefore misses the IR target at the peak workload: 2.91% on VSS
against 2.4%, or 3.64% at 1.25 times the peak against 3%, because the tile's
own grid drops nearly three times its share in that window (open in
``signoff/pending``). Budget the tile's drop at 1.11% until a release closes
it. The worst VDD point of the bank-1 window reads 12.3 mV at the fail log's
bank 1, within the top's share but over the 1.9% aim that keeps 0.1% of
margin.

The analysis is static and takes every source point of the bump map as an
ideal supply, so the split gives the whole limit to the block and leaves
nothing for the chip. Your grid must hold every bump of the map at the supply
voltage. Any drop in the package, the bumps or the chip's own mesh above them
is outside this split and must be budgeted by the chip. The block draws the
power below at SS. Outside the peak window each tile counts with 3.84 mW,
the power of its own run.

.. list-table::
   :header-rows: 1

   * - Workload
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - Peak, the workload's whole run
     - 113.6 mW (``top-ir-9``)
     - 91.62 mW (``top-signoff-38``)
     - 91.57 mW (``top-signoff-45``)
   * - Peak, bank-1 window
     - 137.1 mW (``top-ir-10``)
     - 118.4 mW (``top-signoff-40``)
     - 118.7 mW (``top-signoff-47``)
   * - Peak, the plan's 90.7 ns window, tiles at 21.03 mW each
     - 274.5 mW (``top-ir-11``)
     - 255.5 mW (``top-signoff-41``)
     - 255.8 mW (``top-signoff-48``)
   * - Shift
     - 86.55 mW (``top-ir-8``)
     - 86.22 mW (``top-signoff-39``)
     - 86.07 mW (``top-signoff-46``)

Clocks
------

Drive ``core_clk`` at 1.4 GHz (714 ps) and ``test_clk`` at 400 MHz (2.5 ns),
asynchronous to each other. In ``func`` hold ``test_mode`` and ``scan_en`` at
0. ``core_clk`` enters at the north edge and reaches the top's registers, the
six SRAM macros and the eight tile ``clk`` pins through five clock
multiplexers in the bay. Each pair of tiles has its own trunk, of equal
length for all four pairs, so the eight tiles see one latency. In release
2.0 the trunks leave the bay over the macro row and run along the row above
the band, and the top's register tree and reference register are laid again
in the new bay. The table gives the clock figures measured on both
releases' layouts, ``top-route-62`` for release 1.2 and ``top-route-74`` for
release 2.0. A figure taken from a sign-off run or from the project checks
names that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
     - Limit
   * - Length of each pair's trunk
     - About 630 um
     - 757 to 768 um
     -
   * - Delay of each pair's trunk at SS
     - Not listed on this page
     - 301.5 to 310.6 ps
     -
   * - Registers' mean clock arrival at SS and FF
     - Not listed on this page
     - 561.7 ps and 402.5 ps
     -
   * - Skew of the 4,096 stitch-port registers at SS, TT and FF
     - 19.6, 15.0 and 15.1 ps (``checks-11``)
     - 27.0, 14.7 and 17.9 ps (``checks-12``)
     - 120 ps
   * - Clock-pin slew at TT
     - 43.2 ps (``top-signoff-33``)
     - 47.8 ps (``top-signoff-35``)
     - 60 ps
   * - Port skew
     - Not listed on this page
     - 18.9 ps (``top-signoff-35``)
     -

The stitch is a synchronous path between two blocks: a word launched by this
block's port register at edge k is captured by the facing block at edge
k + 1. The port budgets of both blocks count from the mean clock arrival of
each block's own registers (see `Port budgets`_). Each side keeps 250 ps of
the 714 ps cycle, which leaves 214 ps for the crossing between the two sets
of pins. The minimum delays of 0 give no hold margin to the crossing. With d
the difference between the two blocks' mean register arrivals, the chip's
clock must therefore give

- d no larger than the stitch wire's own minimum delay, in either direction,
  and
- the stitch wire's maximum delay plus d no larger than 214 ps at SS.

Both copies are the same layout, so their internal latencies match at every
corner and d is the skew between their ``core_clk`` pins. The chip's timer
checks both conditions with the blocks' Liberty views.

In ``shift`` and ``capture`` the block clocks itself from ``test_clk``. A
two-bit Johnson counter makes four shift-group clocks of 10 ns, 2.5 ns apart:
tiles 0 and 1 and the top's own logic shift on ``shift_g0``, tiles 2 and 3 on
``shift_g1``, tiles 4 and 5 on ``shift_g2`` and tiles 6 and 7 on
``shift_g3``. In capture each stitch bundle is launched and captured by the
facing tile of the neighbor block, which clocks with group 3 - N/2 for bundle
N. The block's constraints time each bundle against that group's clock with
1.0 ns outside the block, which holds only if the facing blocks' group clocks
edge together. For that

- drive both blocks' ``test_clk`` from one source, in phase within the 1.0 ns
  budget together with the stitch wire, and
- release ``test_rst_n`` of both blocks in the same ``test_clk`` cycle, so
  that their Johnson counters run in step, and check that both blocks raise
  ``scan_phase`` in the same cycle.

If you cannot meet these, capture with the stitch bundles held still.

Resets
------

Both resets are asynchronous and active low, and each passes through its own
two-stage synchronizer. The wire from each reset port to its first stage is
bounded to one period of that stage's clock (714 ps and 2.5 ns), and its hold
is not checked.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Every core-clock register returns to its reset value, and the SRAMs
       keep their contents. The eight tiles leave reset in the same cycle.
       ``cfg_ready`` and ``rsp_valid`` stay low until 8 cycles after the
       release, and ``cfg_ready`` rises no later than 12 cycles after it.
   * - ``test_rst_n``
     - 8 ``test_clk`` cycles
     - The Johnson counter returns to 00, so the shift clocks stop and then
       restart with ``shift_g0``. In ``func`` nothing else changes.

The link takes no word until ``cfg_ready`` rises after a core reset. Each
reset acts on its own domain alone. In ``func`` you may assert either reset
at any time, and both together in any order. In ``shift`` and ``capture`` you
may assert ``test_rst_n``, which stops and restarts the shift clocks as
above, but you must hold ``core_rst_n`` inactive, since the test patterns
take the core synchronizer's stages as scan flops. The sign-off's crossing
check holds both resets to their synchronizers in ``func`` and ``capture``,
and ``shift``, which only moves the chains, is not searched.

Test
----

With ``test_mode`` at 1 every register but the Johnson counter, the
``test_rst_n`` synchronizer and ``scan_phase`` is a scan flop on one of 98
chains. ``scan_in[11 t + k]`` and ``scan_out[11 t + k]`` are chain k of tile
t, in shift group t / 2, and ``scan_in[88 + j]`` and ``scan_out[88 + j]`` are
chain j of the top's own logic, in group 0. The tile's chains hold up to 615
flops (``checks-7``). The top's 6,881 scan flops of commit ``609dfff`` make
ten chains of 688 and 689 flops, within the limit of 700. Release 2.0 adds the
two read-select flops of the memory wrappers to the top's chains, which then
hold at most 689 flops. The clock, ``scan_en``, ``scan_in`` and ``scan_out``
pass through buffers only, and a chain of odd length returns its bits
inverted.

``scan_phase`` is high in the ``test_clk`` cycle that begins with a
``shift_g0`` edge, so the next three cycles begin with the edges of groups 1,
2 and 3. Change the ``scan_in`` bits of group G only in the cycle that begins
with the group G edge, and change ``scan_en`` only in the cycle that begins
with the group 3 edge. The *Interface* page, section Scan, gives the protocol
in full. ``make shift-sim`` shifts 64 bits through every chain of the final
netlists by this protocol (``checks-7``). On release 2.0's netlists it
flushed all 98 chains, of 614 to 689 flops (``checks-12``).

The tile's timing views are written in ``func`` with ``scan_en`` at 0, so
they hold no arc from ``scan_en``, and the top's sign-off times the port only
to the top's own flops and clock gates. The path from ``scan_en`` through the
top's spine into each tile's flops and clock gates is checked by the
project's flat timing (``make flat-timing``), which links the top's netlist
with the tile's under every tile instance, reads both levels' parasitics and
times ``capture`` with the top's constraints. If you time the test modes in
your chip, read the tile's netlist and parasitics in the same way, since the
views do not show this path.

Port budgets
------------

Every budget counts from the mean clock arrival of the top's own registers on
its clock, at each corner. The constraints place it with the procedure
``at_mean_arrival``, which picks the register nearest that mean as the
reference pin. Clock uncertainty is 21 ps for setup and 8 ps for hold, on-chip
variation is 5% on every delay, and the SRAM macros' cell delays take 10%.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Outside the block, max and min
     - Left inside
     - Driver or load assumed
   * - ``stitch_rx_*``
     - ``func``
     - ``core_clk``
     - 464 ps, 20 ps
     - 250 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``stitch_tx_*``
     - ``func``
     - ``core_clk``
     - 464 ps, -20 ps
     - 250 ps
     - 20 fF
   * - ``cfg_valid``, ``cfg_data``, ``rsp_ready``
     - ``func``
     - ``core_clk``
     - 357 ps, 0
     - 357 ps
     - ``BUFx2_ASAP7_75t_R``
   * - ``cfg_ready``, ``rsp_valid``, ``rsp_data``
     - ``func``
     - ``core_clk``
     - 357 ps, 0
     - 357 ps
     - 5 fF
   * - ``scan_in``, ``scan_out``
     - ``shift``, ``capture``
     - ``shift_g0``
     - 1.0 ns, 0
     - 1.5 ns
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``scan_en``
     - ``capture``
     - ``shift_g3``
     - 1.0 ns, 0
     - 1.5 to 9.0 ns, by group
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_phase``
     - ``shift``, ``capture``
     - ``test_clk``
     - 1.0 ns, 0
     - 1.5 ns
     - 5 fF
   * - ``stitch_rx_N``, ``stitch_tx_N``
     - ``shift``, ``capture``
     - ``shift_g`` of group 3 - N/2
     - 1.0 ns, 20 ps in and -20 ps out
     - 1.5 or 6.5 ns, by the facing group
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``cfg_*``, ``rsp_*``
     - ``shift``, ``capture``
     - ``shift_g0``
     - 1.0 ns, 0
     - 9.0 ns
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``scan_in``, ``scan_out``
     - ``func``
     - none
     - 2.5 ns of wire, no hold
     -
     - ``BUFx2_ASAP7_75t_R``, 5 fF

The stitch wire and the neighbor's port register take 464 ps of the 714 ps
cycle (65%), as the requirement sets it for both directions. The 250 ps left
hold the port register's clock-to-output or setup, the tile's pin buffer, the
top's port buffer and the wires between them. The tile's own stitch budgets
add the top's buffer and wire to these, 504 ps inward and 528 ps outward, and
for hold 27 ps inward and -10 ps outward (the top's 20 ps and its buffer's
least delay at FF).
The configuration and response links split the cycle in half with their
partner. In the test modes every port keeps 1.0 ns outside, against a
``test_clk`` period of 2.5 ns for the scan ports and a group period of 10 ns
for the others. The chain ports count from ``shift_g0``, since the group
clocks reach their registers some 500 ps after ``test_clk`` reaches its own.
Groups 1 to 3 clock no register of the top's own, so the budgets of bundles
0 to 5 count from their group clock's edge, with the latency of group 0's
registers added to keep the 1.0 ns against the registers' mean arrival.
``scan_en`` counts from the ``shift_g3`` edge in the same way, with that
latency added to both its delays, and each group has from 1.5 to 9.0 ns
inside the block until its next edge (specification, section Test, Scan
enable budget). In ``func`` the chains carry no data, and the wires of ``scan_in`` and
``scan_out`` are only bounded to one ``test_clk`` period.

Stitch neighbor
~~~~~~~~~~~~~~~

The stitch budgets assume that the block across the stitch is a copy of this
one, turned by 180 degrees and signed off against the same budgets. Its
outgoing wires hold their value until 20 ps after its reference edge, as
this block's do, and this block's incoming ports take the other 20 ps. If
the neighbor is any other design, it must meet the same two figures at its
ports. You must provide:

* A neighbor whose outgoing stitch wires hold 20 ps after its reference edge
  at FF, and whose incoming ports allow the next word from 20 ps after it.
* Reference edges of the two fields aligned in phase. Let p be the time by
  which the receiving field's reference edge lags the sending field's,
  jitter included. Keeping one setup and one hold uncertainty for the
  crossing path, p must stay within -21 ps and 8 ps plus the stitch wire's
  least delay (specification, section Hold across the stitch). The
  reference lies 331 to 381 ps after ``core_clk`` at FF and 472 to 544 ps
  after it at SS (first release's layout), so set the phase at the clock
  ports with those figures.
* Stitch wires of at most 214 ps at SS, with no minimum.
* In the test modes, ``test_rst_n`` released in both fields on the same
  ``test_clk`` edge, so that both Johnson counters stand in step, and both
  ``scan_phase`` outputs high in the same cycle before any capture that reads
  the stitch ports.

Both budgets count from the reference of the top's own registers' mean
arrival, which the sign-off times late for setup and early for hold at
outputs and inputs alike. The end-to-end figures above assume that the two
copies' references sit at the same point of their own early-to-late spread
(up to 52 ps at FF), as the 464 ps setup budgets already do. Each side is
safe only while both are signed off against these budgets. In the
test modes the same split holds against the facing group's clock, and hold
keeps at least one ``test_clk`` period, because facing tiles always lie in
different shift groups while the counters stand in step. Arm a run only
while both blocks are out of reset and in ``func``. Words from a neighbor in
reset or in another mode are not timed, and an armed incoming side counts
them as fails. In ``capture`` the incoming port registers take whatever the
neighbor drives, so patterns for one field alone must mask them.

The clocks are driven by ``BUFx4_ASAP7_75t_R`` and the resets and
``test_mode`` by ``BUFx2_ASAP7_75t_R`` in the constraints. If your drivers or
loads differ, time the block with your own.

Timing views
------------

The Liberty views model the block in the ``func`` mode, one file a corner.
Each is written in a session with its own corner alone, from the functional
constraints without their ``set_driving_cell`` lines, on the extracted wires
of the final layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries (supply, temperature)
     - Parasitics
   * - SS
     - 0.63 V, 100 C
     - ``ibist_top_SS.spef``
   * - TT
     - 0.70 V, 25 C
     - ``ibist_top_TT.spef``
   * - FF
     - 0.77 V, 0 C
     - ``ibist_top_FF.spef``

The SRAM macros have one typical view (0.70 V, 25 C), which serves every
corner with the 10% derate above. The kit has one set of extraction rules, so
the parasitics of the three corners hold the same wires. The tiles inside the
top are timed by the tile's own views at each corner, written on the tile's
extracted wires. They give the tile a clock insertion of 123.6 to 162.6 ps at
SS and 79.6 to 106.0 ps at FF, early to late (``tile-route-18``). The top's
views of release 1.2's hand-off run at commit ``96c6043`` give ``core_clk`` an
insertion of 434.8 to 536.9 ps at SS and 307.0 to 391.2 ps at FF.

A timing view written with a driving cell on a clock port would count that
cell into every arc and make hold look better at the top than it is, so the
views are written without drivers. A session with several corners would give
the fast view the slow clock-to-output delay, so each corner has a session of
its own. Views written before run ``tile-route-10`` lacked the tile's wires,
which left their clock insertion 58 ps short at SS and their clock-to-output
about 77 ps short.

Every constraint file sources the sign-off tool's ``sdc.tcl`` for the
procedure ``at_mean_arrival``. You need that file, or a procedure of your own
with the same name and result, to read the constraints in your own timer. The
shift and capture modes have constraints but no Liberty views, so time the
test modes with the netlists and parasitics.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff``, copies the
sign-off reports, checks the stitch pin order against the routed top, writes
a manifest that names each file's level, corner, mode, run and commit, and
then checks the views. It stops with an error when a view or report is
missing or empty, when a LEF or Liberty pin list differs from the netlist's
ports, when the GDS top cell does not fit the LEF outline, when a stitch port
of the pin table is not on its LEF pin, when the clock insertion of a Liberty
view does not fall from SS to TT to FF, or when a net of the TT or FF
parasitics differs from SS. Every Liberty view is read by OpenSTA and both
LEF views by OpenROAD over the kit's technology LEF. ``make handoff-check``
runs the check alone.

Release 2.2's views come from ``make handoff`` in the checkout of its
``make signoff`` run (record *Hand-off run*).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``ibist_top.gds``
     - Layout of the block with the eight tiles merged in. The SRAMs are
       empty cells, to be merged from the kit's views.
     - KLayout, from the final DEF of the top (``make top-gds``)
   * - ``ibist_top.odb``
     - Final database of the top
     - The final stage of the top
   * - ``ibist_top.lef``
     - Outline of 1,565.568 x 83.700 um (1,565.568 x 146.340 um in release
       1.2), the 4,367 signal pins, VDD and VSS, and obstructions
     - The router's abstract writer, on the final database
   * - ``ibist_top_{SS,TT,FF}.lib``
     - Timing model of the block in the ``func`` mode, one file a corner
     - The timer, one session a corner, on the final database and its
       parasitics, from ``top_func.sdc`` without its ``set_driving_cell``
       lines
   * - ``ibist_top.v``
     - Netlist of the routed top, with the tiles and SRAMs as instances
     - The final stage of the top
   * - ``ibist_top_{SS,TT,FF}.spef``
     - Parasitics of the top's own wires, one file a corner
     - The final stage's extraction (SS), and one extraction session a
       corner from the final database (TT, FF)
   * - ``top_{func,shift,capture}.sdc``
     - Constraints of the top in each mode
     - Copied from ``constraints/``
   * - ``stitch_pins.csv``
     - Tile, bit, direction, layer and position of each of the 4,096 stitch
       ports
     - ``scripts/pin_order.py``, from the final DEF of the top
   * - ``ibist_tile.gds``
     - Layout of the tile
     - KLayout, from the tile's final DEF (``make tile-gds``)
   * - ``ibist_tile.odb``
     - Final database of the tile
     - The tile's final stage
   * - ``ibist_tile.lef``
     - Outline, pins and the real shapes near the tile's edges
     - The top's view of the tile's final database, which the top was routed
       with
   * - ``ibist_tile_{SS,TT,FF}.lib``
     - Timing model of the tile in the ``func`` mode, one file a corner
     - The timer, one session a corner (``make tile-abstract``)
   * - ``ibist_tile.v``
     - Netlist of the routed tile
     - The tile's final stage
   * - ``ibist_tile_{SS,TT,FF}.spef``
     - Parasitics of the tile's wires, one file a corner
     - As for the top
   * - ``tile_{func,shift,capture}.sdc``
     - Constraints of the tile in each mode
     - Copied from ``constraints/``
   * - ``reports/{tile,top}/``
     - Setup and hold reports of every mode at SS and FF, and the IR logs of
       both rails in each window: ``ir_whole``, ``ir_peak`` (the plan's 90.7
       ns peak window) and ``ir_shift`` at both levels, and ``ir_bank1`` at
       the top
     - Timing from the whole sign-off runs, each IR log from the sign-off run
       of its window
   * - ``manifest.csv``
     - Level, corner, mode, size, run and commit of every file
     - ``scripts/handoff_manifest.py``

The scan chain order is not among the views. The tile's stitch writes it to
``build/tile/reports/scan_chains.txt``, and the top's chains are traced from
port to port in the final DEF by ``make top-check``.

Area above the row
------------------

The die's height is set by the macro row and its width by the row of tiles.
Above the interface band (y = 60.21 um), the block holds two areas
23.49 um tall beside the bay, west of it from x = 0 to about 635.0 um
and east of it from about 980.6 um to the east edge.
The floorplan removes their rows and covers them with placement blockages,
so they hold no cells, no rails and no taps. In release 1.2, whose height
was set by the 84 um repair-map SRAM, the areas beside the bay were
662.384 x 86.13 um each, together about half of the die.

They are not free. The top's long wires between the band and the bay cross
the areas beside the bay, and in release 2.0 the tiles' clock trunks run
along the row there. On release 1.2's layout of ``top-route-49``, 725 nets
crossed the west area and 228 the east, mostly on M4 and M6. The nets that
cross these areas were not counted on release 2.0's layout. The supply
grid's straps on M5 to M9 cross every one of these areas. The LEF keeps the
drawn shapes there as obstructions on M1 to M7 and covers M8 and M9 almost
whole, so a chip router sees the tracks between the block's own wires as
free. If you route chip nets over these areas, check
the merged GDS with DRC, and note that such wires couple to the block's relay
wires, which the block's parasitics do not include.

Known limitations and misses
----------------------------

The figures below are those of releases 1.0 to 2.0, by the runs named.
Release 2.0's layouts come from one ``make signoff`` run on a clean checkout
of commit ``6f57415``. In it ``tile-signoff-29`` is the tile's whole
sign-off run on the layout of ``tile-route-19``, ``top-signoff-35`` the
top's on the layout of ``top-route-74``, and ``checks-12`` the project
checks on these layouts. ``top-signoff-33`` is the whole sign-off run of
``make signoff`` on the layout of ``top-route-62``, rebuilt from a clean
checkout of commit ``bd17263`` (release 1.2), and ``checks-11`` the project
checks on its layouts. ``top-signoff-31`` and ``checks-10`` are those of
release 1.1 (``top-route-59``, commit ``bbd0237``), and ``top-signoff-22``
and ``checks-7`` those of release 1.0 (``top-route-55``, commit
``1bfed52``).

Sign-off of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 is not signed off. Both levels pass their whole sign-off runs,
from one ``make signoff`` run on a clean checkout of commit ``e03cc3f``
(record *Release 2.2*), but the block misses the IR target at the peak
workload (section IR drop).

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Layout
     - ``tile-route-22``, its final DEF byte for byte release 2.1's
     - ``top-route-90``
   * - Verdict of the whole run
     - SIGNOFF PASS, 27 checks passed (``tile-signoff-36``)
     - SIGNOFF PASS, 29 checks passed (``top-signoff-45``)
   * - Setup, worst of all modes and corners
     - +26.4 ps
     - +0.9 ps at SS in ``func`` (tile 2's reset pin from its band
       register); +64.2 ps at TT and +83.4 ps at FF; +336.6 ps in ``shift``
       and +154.1 ps in ``capture``
   * - Hold, worst of all modes and corners
     - +6.1 ps
     - +3.7 ps at FF in ``func``
   * - Power and IR drop, the workload's whole run
     - 3.84 mW, 0.22% on VDD and 0.25% on VSS
     - 91.57 mW, 1.43% on VDD and 1.31% on VSS
   * - IR drop, bank-1 window
     -
     - 118.7 mW, 1.96% on VDD and 1.30% on VSS (``top-signoff-47``)
   * - Power and IR drop, shift workload
     - 2.69 mW, 0.20% (``tile-signoff-37``)
     - 86.07 mW, 1.40% on VDD and 1.27% on VSS (``top-signoff-46``)
   * - Power and IR drop, the plan's 90.7 ns peak window
     - 21.03 mW, 0.77% on VDD and 1.11% on VSS, over the 0.4% share
       (``tile-signoff-38``, open)
     - 255.8 mW with each tile at 21.03 mW, 1.58% and 1.80%
       (``top-signoff-48``)
   * - Worst stitch bit of each tile, setup at SS
     -
     - incoming +2.3 ps (tile 2) and +5.9 ps (tile 3), under the +10 ps aim,
       +10.9 to +22.7 ps; outgoing +76.7 ps and up
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20 (mutant 106 survives)
   * - Coverage, lines and branches
     - 100%, 99.35%
     - 99.84%, 99.56%

The DRC deck ran on 283 of the die's 1,413 windows.

Sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

Both levels of release 2.1 passed their whole sign-off runs, from one
``make signoff`` run on a clean checkout of commit ``7f4f7a9`` (record
*Release 2.1*). Over the plan's peak window its levels add to 2.43% on VDD
and 2.91% on VSS, so it is not signed off either.

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Layout
     - ``tile-route-20``, its final DEF byte for byte release 2.0's
     - ``top-route-84``
   * - Verdict
     - SIGNOFF PASS, 26 checks passed (``tile-signoff-33``)
     - SIGNOFF PASS, 28 checks passed (``top-signoff-38``)
   * - Setup, worst of all modes and corners
     - +26.4 ps
     - +1.1 ps at SS in ``func`` (the fail-log writer); +66.1 ps at TT and
       +88.3 ps at FF; +642.3 ps in ``shift`` and +205.7 ps in ``capture``
   * - Hold, worst of all modes and corners
     - +6.1 ps
     - +3.5 ps at FF (``func``, ``shift`` and ``capture``)
   * - Power and IR drop, the workload's whole run
     - 3.84 mW, 0.25% (``tile-signoff-33``)
     - 91.62 mW, 1.51% on VDD and 1.48% on VSS
   * - IR drop, bank-1 window
     -
     - 118.4 mW, 1.96% on VDD and 1.45% on VSS (``top-signoff-40``)
   * - Power and IR drop, shift workload
     - 2.69 mW, 0.20% (``tile-signoff-34``)
     - 86.22 mW, 1.40% on VDD and 1.27% on VSS (``top-signoff-39``)
   * - Power and IR drop, the plan's 90.7 ns peak window
     - 21.03 mW, 0.77% on VDD and 1.11% on VSS, over the 0.4% share
       (``tile-signoff-35``, open)
     - 255.5 mW with each tile at 21.03 mW, 1.66% and 1.80%
       (``top-signoff-41``)
   * - Worst stitch bit of each tile, setup at SS
     -
     - incoming +6.5 ps (tile 2, under the +10 ps aim), +14.8 ps (tile 3),
       +22.0 to +28.5 ps; outgoing +81.3 ps and up
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20 (mutant 106 survives)
   * - Coverage, lines and branches
     - 100%, 99.35%
     - 99.84%, 99.56%

The DRC deck ran on 283 of the die's 1,413 windows. Each SRAM macro now sees
a clock edge only in the cycles in which its bank is accessed (and every
shift edge); see the specification, section Memories.

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

The tile of release 2.0 passed its whole sign-off run and its top did not;
the releases above supersede it. The table gives the whole sign-off runs of both levels.

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Layout
     - ``tile-route-19``, equal to release 1.2's. The final DEF is equal
       byte for byte, and the GDS is equal by KLayout's ``strmcmp`` but for
       its time stamps.
     - ``top-route-74``, equal byte for byte to ``top-route-73``
   * - Verdict
     - SIGNOFF PASS, 26 checks passed (``tile-signoff-29``)
     - SIGNOFF OPEN, 26 checks passed, power and IR open
       (``top-signoff-35``)
   * - Setup, worst of all modes and corners
     - +26.4 ps
     - +2.2 ps at SS in ``func``, on the incoming stitch paths of tile 3
   * - Hold, worst of all modes and corners
     - +6.1 ps
     - +3.2 ps at FF
   * - Power and IR drop, peak workload
     - 3.84 mW, 0.25% (``tile-signoff-29``)
     - Not judged by the sign-off. 113.6 mW, 2.12% on VDD and 1.90% on VSS
       on a copy of the limits (``top-ir-7``)
   * - Power and IR drop, shift workload
     - 2.69 mW, 0.20% (``tile-signoff-30``)
     - Not judged by the sign-off. 86.55 mW, 1.49% on VDD and 1.32% on VSS
       on a copy of the limits (``top-ir-8``)
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20 (mutant 106 survives)
   * - Coverage, lines and branches
     - 100%, 99.35%
     - 99.84%, 99.55%

The top's checks of slack, clocks, electrical rules, DRC, LVS, routing,
equivalence, mutants and coverage pass, and so does the outline goal. Its
power and IR checks cannot run, as `IR drop`_ explains. The DRC deck ran on
283 of the die's 1,413 windows. The top's worst slack in each mode is given
below (``top-signoff-35``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - ``func``
     - +2.2 ps at SS, +64.4 ps at TT, +88.9 ps at FF
     - +3.2 ps at FF
   * - ``shift``
     - +275.4 ps
     - +4.0 ps
   * - ``capture``
     - +199.6 ps
     - +4.0 ps

The top's area figures are those of the layout of ``top-route-74``, and the
outline goal is judged by ``top-signoff-35``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
   * - Die
     - 1,565.568 x 83.700 um, 131,038 um2, within the goal of at most
       136,000 um2
   * - Synthesized cells and registers
     - 17,766 cells, 6,888 registers
   * - Placed cells
     - 40,788
   * - Cell area of the top
     - 5,866.3 um2
   * - Area of the tiles and SRAM macros
     - 71,823.9 um2
   * - Wire length
     - 714,395 um
   * - Utilisation
     - 60.1%

The project checks of ``checks-12`` on release 2.0's layouts give the
following. The stitch-port registers' skew is given under `Clocks`_.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - SLVT share of instances
     - Tile 6.17%, top 23.18%, whole design 8.23%
     - 32%
   * - Hold buffers, share of cell area
     - Tile 1.25%, top 2.80% (2,187 buffers)
     - 7%
   * - Shift simulation
     - All 98 chains, of 614 to 689 flops, flushed
     -
   * - Four-state reset simulation
     - Passed
     -
   * - Flat timing across both levels
     - Not given on this page. Its figures are in the record *Project checks
       on the final layouts*.
     -

Timing and area
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
     - Run
   * - Top setup, ``func``
     - -75.0 ps at SS on ``stitch_rx_5[120]`` into ``u_tile_5``, 2,048 ends,
       79.7 ns in all
     - All are incoming stitch paths. Their budget counts from a reference
       register near the registers' mean, whose own early and late arrivals
       count in full, so the 5% derates and the cells' own spread apply to
       the whole latency of both sides (about 550 ps at SS). The window
       between hold at FF and setup at SS is short by 22 to 31 ps on the
       worst bit of each tile, and hold is met first (specification, section
       Clocks, Stitch window budget).
     - ``top-signoff-22``
   * - Top setup, ``func``, release 1.1
     - -14.5 ps at SS on ``stitch_rx_2[89]`` into ``u_tile_2``, 1,217
       ends, 5.3 ns in all
     - As above, at about 500 ps of latency, with the hold of each path
       fitted and each tile aimed at its best skew: windows short by 5.2 to
       14.0 ps on the worst bit of each tile (record
       ``runs/top/stitch_clock.rst``)
     - ``top-signoff-31``
   * - Top setup, ``func``, release 1.2
     - Met: +6.4 ps at SS on ``stitch_rx_4[79]`` into ``u_tile_4``; the
       worst incoming bit of the other tiles +17.6 ps and up
     - The stitch hold budget split at 20 ps between the two sides of the
       stitch (specification, section Clocks, Hold across the stitch). Tile
       4's clock stays 4.4 ps late of its aim and its worst paths take a
       whole delay cell (record *Stitch hold split of release 1.2*).
     - ``top-signoff-33``
   * - Top setup, ``func``, release 2.0
     - Met: +2.2 ps at SS on the incoming stitch paths of tile 3. The worst
       incoming bits of tiles 2 and 3, +3.0 and +2.2 ps, stay under the aim
       of +10 ps.
     - The trunk of tiles 2 and 3 reaches them early of tiles 0 and 1 at SS
       and late of them at FF, so their incoming paths lose window. Clock
       drivers chosen for a late edge at SS left hold short and were taken
       back (record *Macro row of release 2.0*, section Stitch windows).
     - ``top-signoff-35``, ``make stitch-windows``
   * - Top power and IR drop, release 2.0
     - Not signed off. On a copy of the limits, 2.12% on VDD in the peak
       workload, 0.12% over the top's 2.0% share
     - The locked limits name two macros that release 2.0 no longer holds,
       so the sign-off's power and IR checks cannot run. VDD's worst point
       is the fail log's bank 1, 41 um from its VDD bump (see `IR drop`_).
     - ``top-signoff-35``, ``top-ir-7``
   * - Tile IR drop over the plan's peak window, release 2.1
     - 0.77% on VDD and 1.11% on VSS against the tile's 0.4% share, at
       21.03 mW
     - Every release's sign-off counts the workload's whole run, since no
       configuration named the bench's peak figures; the tile's grid was
       sized on that average. The tile's layout is held in release 2.1.
     - ``tile-signoff-35``
   * - Top IR drop, bank-1 window, release 2.1
     - 1.96% on VDD, within the 2.0% share, 0.06% over the 1.9% aim
     - The fail log's bank 1 is clocked and written in every cycle of that
       window, and most of its drop lies between the bumps and the mesh above
       it. The single-macro fallback was not built.
     - ``top-signoff-40``
   * - Top setup, incoming stitch bits of tile 2, release 2.1
     - +6.5 ps, under the aim of +10 ps (tile 3 +14.8 ps)
     - The second pair's last trunk wire carries coupling that the balance
       on global routes does not see, and the clock round makes up for it
       with different buffers; layouts without the round missed timing.
     - ``top-signoff-38``, ``make stitch-windows``
   * - Flat timing across both levels, ``func``
     - -73.3 ps setup at SS and -1.1 ps hold at FF, the incoming stitch
       paths; on release 1.1's layouts -12.7 ps and -1.0 ps; met on release
       1.2's. Release 2.0's figures are in the record *Project checks on the
       final layouts*.
     - As above; at FF the tile's netlist reads up to 2.2 ps worse than its
       view, which the top's last hold fit leaves room for since release 1.2
     - ``checks-7``, ``checks-10``, ``checks-11``, ``checks-12``
   * - Flat timing across both levels, ``capture``
     - -771.0 ps setup at SS and -47.9 ps at TT, from ``scan_en`` into the
       clock gates of tile 2; met on the layouts of releases 1.1 and 1.2
     - On release 1.0's layout the top's ``scan_en`` net, buffered by repair,
       took about 1.8 ns to tile 2 at SS. Release 1.1 carries it on a
       spine that reaches every tile pin within 0.5 ns. On release 1.0,
       change ``scan_en`` only in the group 3 cycle, as the *Interface*
       page's protocol does.
     - ``checks-7``, ``checks-10``

Hold is met in every mode at every corner, and the outgoing stitch ports
meet their budget. Releases 1.2 and 2.0 meet every stitch budget. At SS the
incoming stitch paths of release 1.1 meet setup only if each word arrives at
least 14.5 ps before the 464 ps that the budget allows (75.0 ps in release
1.0), and its outgoing words hold 54 ps or more after the reference edge at
FF, so a block of release 1.1 and one of release 1.2 can face each other.

The stitch windows of release 2.0 were read by ``make stitch-windows`` on the
parasitics of ``top-signoff-35``. The table gives the setup slack of each
tile's worst bit at SS. On release 1.2's layout the worst incoming bit was
tile 4's, at +6.4 ps (``top-signoff-33``).

.. list-table::
   :header-rows: 1

   * - Tile
     - Incoming, setup at SS
     - Outgoing, setup at SS
   * - 0
     - +25.5 ps
     - +82.8 ps
   * - 1
     - +25.7 ps
     - +85.3 ps
   * - 2
     - +3.0 ps
     - +107.2 ps
   * - 3
     - +2.2 ps
     - +107.1 ps
   * - 4
     - +16.1 ps
     - +94.2 ps
   * - 5
     - +13.3 ps
     - +97.5 ps
   * - 6
     - +15.0 ps
     - +93.1 ps
   * - 7
     - +19.6 ps
     - +94.2 ps

At FF the hold slack of each tile's worst bit is +3.2 to +8.7 ps on the
incoming side and +7.0 to +12.7 ps on the outgoing side. Tiles 2 and 3 stay
under the aim of +10 ps on their incoming bits.

Bench
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
     - Run
   * - ``cfg_ready`` after a core reset
     - Rises at the tenth edge after the release (8 to 12 allowed)
     - The link's reset latency, within the limits that the bench checks
     - Rule checked in every bench run
   * - BIST of a failing SRAM
     - Checked beside the sign-off on release 1.0; in the sign-off's bench
       since
     - Release 1.0's sign-off bench took the kit's SRAM models, which hold no
       fault, so its mutant in ``u_log_bist.first_fail`` survived. The
       sign-off now takes the bench's own SRAM models with a stuck bit, and
       its ``packets`` run also runs the failing-SRAM case, which catches
       that mutant.
     - ``make bench-extra``; mutants in ``top-signoff-22`` and
       ``top-signoff-31``
   * - ``TIMEOUT`` of 0
     - Tested beside the sign-off only
     - A sequencer that counted it down anyway would time out only after
       2^20 cycles. The run ``timeout_zero`` waits that long (about 1.05
       million cycles), beyond the sign-off's bench budget.
     - ``make bench-extra``
   * - Assertion of a test reset in shift
     - Judged in each group's cycle, at edges well inside a ``test_clk``
       cycle
     - The groups that clock after the assertion follow the *Interface*
       page's table. An assertion or release close to an edge, which may
       count from either edge, is not simulated.
     - ``shift,shift_phases``
   * - ``LOG_COUNT`` saturation at 65535
     - Covered
     - 65,763 events, the count read at 65535 and the log's first 256 events
     - ``fail_log,log_saturation``
   * - Scan chains in the bench
     - Not covered
     - The RTL leaves the chains unstitched. ``make shift-sim`` flushes all
       98 on the final netlists.
     - ``checks-7``, ``checks-12``
   * - Run-sequencer mutant 106
     - Survives in the sign-off's mutant check, caught beside it, in
       release 2.0 too
     - The value stuck at 1 after ``accept_arm`` in the logic of
       ``timer_active`` shows only after 2^20 - 1 cycles, which only
       ``timeout_zero`` beside the sign-off waits for (it fails on the
       mutant with 96 errors)
     - Mutant check of the whole sign-off run (``top-signoff-35`` in
       release 2.0); ``make bench-extra``

The freeze takes 9 cycles from the capture of a failing word to the first
edge at which no generator advances (limit 10, bench run ``freeze``). The
repair map header is written 88 cycles after the last tile raises
``rx_done``, which is 89 cycles after the capture of the last pattern cycle,
and in a frozen run 94 cycles after the capture of the last recorded one
(limit 120, every armed bench run). A tile register read through the top
takes 12 cycles from its issue to the read data at the center. These
latencies are those of commit ``609dfff``.

Sign-off coverage
~~~~~~~~~~~~~~~~~

These limits of the checks come from ``top-signoff-22`` unless named.

- The SRAM macros have typical timing views only, are counted at 8 mW each
  on top of their Liberty views' own power for power and IR drop, are black
  boxes to LVS and DRC, and are empty cells in the GDS.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  and the tiles' pins, and no device was extracted.
- The DRC deck ran on 471 of the die's 2,355 windows, and 861,306 markers in
  15 rules that stock blocks break too are not judged. On release 2.0's die
  it ran on 283 of 1,413 windows (``top-signoff-35``).
- The kit has no antenna rules.
- IR drop is static, with ideal supplies at the bump map's source points.
- Release 2.0's top power and IR drop were not judged by the sign-off. They
  were read by the same command on a copy of the limits (``top-ir-7`` and
  ``top-ir-8``).
- Power comes from a simulation without cell delays, so glitch power is left
  out.
- The equivalence and RTL checks compare the design with ``scan_en`` at 0 and
  leave the scan outputs out. The chains are checked by the shift
  simulation alone.
- The timing views cover ``func`` only.
- The databases are in the router's own format, which OpenROAD 26Q2 refuses,
  so each level's DEF is handed off beside them. The top's GDS reaches 23 nm
  past the LEF outline on the north edge, where a grid via stands over the
  edge, and the handed-off GDS was not run through DRC or LVS after the copy.
