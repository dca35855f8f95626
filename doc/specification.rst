Shimodan-IBIST specification
============================

Shimodan-IBIST tests the stitched wires along one reticle edge of a
wafer-scale processor. Eight tiles sit in one row along the edge. Each tile
drives a 256-wire bundle across the stitch to the neighbor field and checks
the 256-wire bundle that comes back, on every wire in every cycle at 1.4 GHz.
That is 256 x 1.4 = 358.4 Gb/s of compares for each tile. The top holds the
configuration link, the run sequencer, the fail log, the repair-map builder
and the two memories that hold the repair map and the fail log. Each reticle
field carries four copies of the block, one per edge.

The ports, registers, packet format, word layouts and latencies are given in
the *Interface* page. This page covers the structure, the clocks, the
floorplan, the power grid and the main sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Sign-off name
     - Instances
   * - Tile, hardened once and placed eight times
     - ``ibist_tile``
     - ``tile``
     - ``u_tile_0`` to ``u_tile_7``
   * - Top, with the tiles as macros and six SRAM macros
     - ``ibist_top``
     - ``top``
     -

The tile is hardened once. Its position in the row reaches it on the
``tile_index`` pins, tied at the top, so all eight copies share one layout.

Tile
----

Each tile owns one bundle pair. The 256 wires of a bundle form eight groups of
32, and wire 31 of each group is the group's spare.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``pattern_gen``
     - The outgoing generator: PRBS-31 per group at 32 steps a cycle, walking
       ones and zeros, true and complement counting, maximal aggressor and the
       inverting checkerboard
   * - ``expected_gen``
     - A second generator, started from the same seeds on the first pattern
       cycle after the marker
   * - ``marker_detect``
     - The marker vote over all 256 incoming wires
   * - ``compare``
     - The on-time compare and the late compare of every wire, every cycle
   * - ``fail_record``
     - Six evidence bits and a saturating fail count per wire, and the four
       class bits derived from them
   * - ``fail_reduce``
     - The per-cycle mismatch flag for the freeze, and the fail event (lowest
       failing wire, its class, the number of failing wires)
   * - ``tile_regs``
     - Seeds, program and options, and the read-back of every record
   * - ``tile_seq``
     - The outgoing and incoming sequencers, the freeze hold and the status

The counting code of a wire holds the tile index and the wire index, and the
aggressor's victim is offset by four wires for each step of the tile index.
The neighbor's block is this block turned by 180 degrees, so tile N faces the
neighbor's tile 7 - N. Facing tiles therefore always differ in index, and the
two wires beside each change of direction at the stitch edge never carry
equal codes.

The sizing parameter is ``FAIL_COUNT_WIDTH`` in ``rtl/common/ibist_pkg.sv``,
accepted from 3 to 12 bits. It was set from the first synthesis of the tile,
to the width whose cell count comes nearest the estimate of 33,000:

.. list-table::
   :header-rows: 1

   * - Width
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Cells
     - 27,738
     - 29,176
     - 30,065
     - 31,242
     - 33,464
     - 33,880
     - 38,352
     - 39,240
     - 39,398
     - 41,258

The design uses 7 bits, so a count saturates at 127. The tile's 6,760 flops
form eleven chains of at most 615 flops. The top's own flops (section Sizes),
relay stages included, form ten chains of at most 689, since the five that
the test clock drives stay out of the chains (section Test).

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``cfg_link``
     - Registers the link's pins, receives packets, checks sync, length and
       check word, and decodes register writes, reads and commands
   * - ``rsp_link``
     - Returns the response of every packet in request order, from a queue
       behind a two-word output stage
   * - ``run_sequencer``
     - Arms and starts the tiles, watches the marker time-out, ends the run
       and starts the map build
   * - ``freeze_ctrl``
     - The central OR of the eight mismatch flags and the latched ``freeze``
   * - ``freeze_relay``
     - One relay stage of a tile's mismatch flag and ``freeze``
   * - ``fail_log_writer``
     - Forms the 64-bit event words and writes the first 256 of a run
   * - ``repair_builder``
     - Reads the class masks of all eight tiles in parallel and writes the
       run's map slot and header
   * - ``mbist``
     - One March C- engine for each memory
   * - ``sram_repair_map``, ``sram_fail_log``
     - Build the 256 x 128 repair map and the 256 x 64 fail log from
       ``fakeram7_128x64`` macros of 128 words in two banks, with the bank
       enables, the read multiplexer and the BIST multiplexers
   * - ``clock_ctrl``
     - The Johnson counter, the shift-group clock cells and the five clock
       multiplexers
   * - ``reset_sync``
     - One synchronizer for each reset and the first stage of the core reset,
       which resets the central logic and starts each tile's reset pipeline
   * - ``tile_relay``
     - One relay stage of a tile's register port, run controls, status,
       events and reset pipeline, placed twice on the way to each band
   * - ``tile_if``
     - The top's registers toward each tile, the last stage of the tile's
       reset pipeline among them

Memories
~~~~~~~~

Both memories are built from the kit's ``fakeram7_128x64``: 128 words of
64 bits in 16.72 x 21.6 um, with the pin names and the 218 ps
clock-to-output of the 256-word macros of release 1.2. It reads before it
writes and holds its output while it is not enabled. Address bit 7 selects
the bank, and bits 6:0 address the word inside each macro.

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Macro
     - Bank, words
     - Bits
   * - ``u_sram_repair_map``
     - 256 x 128
     - ``u_bank0_low``
     - 0, words 0 to 127
     - 63:0
   * -
     -
     - ``u_bank0_high``
     - 0, words 0 to 127
     - 127:64
   * -
     -
     - ``u_bank1_low``
     - 1, words 128 to 255
     - 63:0
   * -
     -
     - ``u_bank1_high``
     - 1, words 128 to 255
     - 127:64
   * - ``u_sram_fail_log``
     - 256 x 64
     - ``u_bank0``
     - 0, words 0 to 127
     - 63:0
   * -
     -
     - ``u_bank1``
     - 1, words 128 to 255
     - 63:0

An access enables only the addressed bank, whether it is a write or a read,
functional or from the BIST. The read multiplexer's select ``bank_select``
is a flop that loads bit 7 of the address that the macros sample, at the
same clock edge, whenever the wrapper is enabled. It therefore always picks
the bank whose macros updated their outputs last, also in back-to-back reads
across word 128. A write updates its bank's outputs with the old word,
because the macro reads before it writes, so after any access the wrapper's
output is exactly what the single macro of release 1.2 gave. The read data
passes this one 2:1 multiplexer before the registers that already took it
(``sram_data`` ahead of the response queue and the BIST compare), and no
latency changes. The select is a scan flop like every functional flop.

The March C- engines walk the whole 256-word memories through the wrappers,
so a stuck bit in any macro is reported at its logical word, as in release
1.2.

Each macro takes its clock through a clock gate of its own in its wrapper
(``u_bank0_gate`` and ``u_bank1_gate`` in the fail log, ``u_bank0_low_gate``
to ``u_bank1_high_gate`` in the repair map), the project's ``clock_gate``
wrapper of the kit's integrated clock gate. Its enable is the bank enable
that drives the macro's ``ce_in``, and its test enable is ``scan_en``, as for
every other gate of the top. The select flop, the registers that take the
read data and the BIST engines stay on the free top clock. Since release
2.1 a macro therefore sees a clock edge only in the cycles in which its bank
is accessed:

.. list-table::
   :header-rows: 1

   * - Mode
     - Each macro's clock
   * - Functional (``test_mode`` and ``scan_en`` low)
     - The core clock in each cycle in which its bank is enabled by a host
       read or write, a fail-log write or a repair-map write, and no edge in
       any other cycle. An idle macro holds its output word, so the select
       flop, which points at the bank accessed last, still picks valid data.
   * - Shift (``scan_en`` high)
     - Every edge of the shift clock, whatever the bank enables, as in
       release 2.0. The macros are no part of any chain, and ``ce_in`` follows
       whatever the shifting flops hold, as before.
   * - Capture (``test_mode`` high, ``scan_en`` low)
     - The capture edge only if its bank enable is high in that cycle, as in
       the functional mode.
   * - BIST (a March C- run from either engine)
     - Each edge at which the engine accesses its bank. An element enables one
       bank in each cycle, so the other bank's macros stay still until the
       walk crosses word 128.

The enable reaches each gate through its latch, and the sign-off times it as
a clock-gating check at the gate. The gated clock comes one gate delay after
the free clock at the gate's input, which the clock-tree stage takes into
account when it places the gate's own buffer (section Clock structure).

Note that the macros' Liberty counts 1.345 pJ of clock-pin energy for every
clock edge, about 3.8 mW at 1.4 GHz, whether or not ``ce_in`` is high. With
the free clock on all six macros that was about 23 mW, though at most one
bank of each memory is accessed in a cycle; the gates leave it to the
accessed bank.

Note that the select must not be loaded beside the address register. There
it takes the next address's bit 7 at the edge at which the macros sample the
current address, and a fault-free March C- read element fails at word 127
going up and at word 128 going down. The select is therefore bit 7 of the
address that the macros sample, taken into its flop at that same edge. The
bench's BIST runs (``test=bist`` and the sign-off's ``bist_fault`` run) and
a stuck bit in each of the six macros in ``make bench-extra`` cover it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks at the top
     - Clock at the tile pin ``clk``
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``core_clk`` 714 ps, ``test_clk`` 2.5 ns
     - ``core_clk`` 714 ps
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``test_clk`` 2.5 ns, ``shift_g0`` to ``shift_g3`` 10 ns
     - ``shift_clk`` 10 ns
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` free
     - as in ``shift``
     - ``shift_clk`` 10 ns

``core_clk`` enters on the north edge at the center. In ``func`` it reaches
the top's registers, the six SRAM macros and the eight tile ``clk`` pins
through five clock multiplexers at the center: one for the top's own logic,
and one for each tile pair. In the test modes the same multiplexers pass the group clocks,
so the shift clocks take the same trunks and branches as ``core_clk``. The
stitch-port registers of the whole row must lie within 120 ps of each other,
and both stitch budgets count from one reference register of the top near its
registers' mean arrival, so every tile's stitch registers are balanced
against the top's registers.

Clock structure
~~~~~~~~~~~~~~~

The clock of a stitch path passes these segments. The table gives the plan of
this release and the latencies measured on the layout of run
``top-slack-62`` (read by the sign-off's extraction, tile 0 and the budgets'
reference register), in ps, early and late with the 5% derates.

.. list-table::
   :header-rows: 1

   * - Segment
     - Structure
     - Plan SS
     - Measured SS
     - Plan FF
     - Measured FF
   * - Port to multiplexer output
     - Port buffer, one BUFx12f, the AO22 multiplexer
     - 41 / 49
     - 41 / 49
     - 25 / 30
     - 25 / 30
   * - Trunk, multiplexer to tile pin
     - BUFx12f every 140 um on M6 and M7, a BUFx24 split at the pair's middle,
       one BUFx12f at each tile pin, about 790 um of path
     - 265 / 305
     - 283 / 319
     - 195 / 225
     - 217 / 245
   * - Tile pin to stitch registers
     - The tile's own tree (planned: a branch of its own)
     - 60 / 75
     - 120 / 155
     - 45 / 55
     - 80 / 104
   * - Multiplexer to the reference register
     - The top's register tree behind a loop of M4 wire
     - 325 / 385
     - 431 / 495
     - 245 / 285
     - 306 / 351

The miss lies in the last two rows. A branch from the tile's pin to its 512
stitch registers was built and signed off at the tile (record
``runs/tile/branch.rst``): it reached them in 91 to 122 ps at SS, not 75, its
registers spread 29 ps from earliest to latest at FF against 24 ps on the
tile's own tree, and on the same top flow the incoming stitch paths read 35
ps worse, so the tile keeps its own tree. The top's register tree, built by
the tree builder, has about 360 ps from the multiplexer to its registers'
mean at SS, and its depth moved by two levels and its latency by 56 ps between
two placements of the same logic, so the plan's 325 ps was not there to be had.

Tracking from SS to FF matters as much as latency. A trunk is about 40% wire,
whose delay is the same at both corners, while the register tree is mostly
cells, so a tile balanced at SS comes late at FF, where the incoming paths'
hold pays for it. The register tree's root therefore sits behind a BUFx12f 60
um away, with both of its nets on M4: the loop's wire delay replaces the four
delay cells that the balance would otherwise put at that root, and brings the
tiles about 5 ps nearer the registers at FF. In release 2.0 the loop runs
west under the macro row, since the macros block M4.

The SRAM macros' clocks do not come from the tree builder. The clock-tree
stage takes each macro's clock gate (section Memories) off the clock before
the tree is built, since the builder would otherwise put the macros on a tree
of their own, well before the registers. Once the register tree stands,
each gate stands 1 um from its macro's edge at the height of the macro's
clock pin, and its clock input hangs on a buffer of its own, fed from an
ungated net inside the register tree (one whose loads are all tree buffers)
within 150 um. The net is chosen so that the macro's clock comes at most 5
ps after the registers' mean arrival at SS and as near it as the tree's
levels allow: the macros' inputs need 50 ps of hold and their read data 218
ps to the next cycle's registers, and the gate adds about 42 ps at SS and 22
ps at FF. The stage reports each macro's clock against the registers' mean
and the hold of its inputs before repair, and stops unless every macro's
clock pin is driven by its own gate (``tests/cases/macro_gates.rst``).

Trunks
~~~~~~

A repeated wire is fastest where the wire's own delay in each stage equals
the cell's. On M6 (11.9 ohm and 0.18 fF per um) a BUFx12f, about 16 ps in
the cell and 0.39 ps per fF of load at SS, is best at about 140 um, 0.32 ps per
um. A BUFx24 (22 ps and 0.25 ps per fF) reaches 0.33 ps per um at 170 um, and
an inverter pair of INVx13 0.31 at 115 um with twice the cells, so the trunks
take BUFx12f cells every 140 um and a BUFx24 at the split, which drives both
branches. The layer's wider widths (0.16 um and up) are legal, but the
extraction rules of the kit hold one width for each layer, and a 100 um wire
of 0.16 um on M6 extracts at 1,188 ohm against 1,190 ohm at 0.032 um, so the
sign-off would not see a wider rule and the trunks keep the default width. A
trunk of this length therefore reaches about 0.35 ps per um at SS on global
routes and 0.38 to 0.39 ps per um on the sign-off's extraction, cells and the
split's branch included (0.29 at FF).

The middle pairs' trunks still run past their tiles and turn back. Their own
tiles lie only about 200 um from the center, and trunks of their natural
length would clock them about 150 ps before the outer tiles, while every
tile's stitch paths count from the same reference register and the row must
stay within 120 ps.

In release 2.0 the trunks leave the bay over the macro row and run along
the row in the free space above the band. The register tree and the
reference register are laid again in the new bay, and the clock round aims
every tile again. The stitch timing reference still follows the mean clock
arrival of the top's registers, so the port budgets stay as they are, and the
latencies in this section are measured again on the new layout.

Read segment by segment on release 2.0's layout, the trunks differ in one
place. Outside the bay every trunk's stage cells stand in the band's top
row, so the trunks run on the tracks just above the band, beside the band's
own signal wires. The wire from the last stage of the second pair's trunk
to its split, on the way back from the turn, carried 18 fF of coupling to
those signals (29 fF in all, against 16 fF on the same length of the last
pair's trunk, and no other trunk wire over 5.5 fF), and took 32 ps at SS
and 31 ps at FF, against 14 ps on the last pair's. The balance on global
routes does not see that coupling, and the clock round after routing made
up for it with different buffers, so the second pair's tiles came 9 ps
early at SS and 1.4 ps late at FF against their mirror tiles. A spacing
rule of four times the layers' spacing on the trunk wires takes the
coupling out, but the release keeps the default rule and the clock round:
without the round the tiles came 50 to 57 ps before the registers' mean as
built, with or without the rule, since the register tree comes about 80 ps
slower on the sign-off's extraction than on the global routes, and aiming
them later on the global routes made the hold repair there pad the incoming
paths with cells that the trim rounds took out again. Those layouts missed
timing on the incoming stitch bits and elsewhere (record *Release 2.1*).

Stitch window budget
~~~~~~~~~~~~~~~~~~~~

An incoming stitch path is timed from the budget's reference register, a top
register near the registers' mean clock arrival, to the tile's port register.
The timer gives an input port no credit for the clock path that the two share,
so the early and late arrivals of both clocks count in full. The table gives
them for each segment, in ps, on the layout of the first release (tile 5 and
its reference register behind a band clock gate).

.. list-table::
   :header-rows: 1

   * - Segment
     - SS early
     - SS late
     - FF early
     - FF late
   * - Port to clock multiplexer output
     - 41
     - 49
     - 25
     - 30
   * - Multiplexer to reference register (delay, tree, gate)
     - 475
     - 546
     - 332
     - 379
   * - Multiplexer to tile pin (trunk)
     - 318
     - 360
     - 236
     - 266
   * - Tile pin to incoming port register
     - 141
     - 170
     - 94
     - 112

The early and late arrivals of a register lie about 14% of its latency apart:
10% are the derates of 5% each way, and about 4.5% come from the cells
themselves, whose Liberty views give a smaller input capacitance for the
early analysis than for the late one and, in clock gates, a faster arc.

The port budget counts from the reference register's own arrival at each
corner, late for setup and early for hold, as the sign-off times a port
budget. The reference register's spread is therefore paid like the port
register's. With the 464 ps input delay and 21 ps of setup uncertainty, a
bit has 229 ps at SS. The reference register's late arrival against the port
register's early one takes 95 ps of it (79 ps of spread and 16 ps of skew),
the data path from the port through the tile's input buffer and the
register's setup time take the rest. For hold the input delay is 20 ps, the
receiving side's share of the hold budget (section Hold across the stitch
below). At FF the port register's late arrival lies 51 ps after the reference
register's early one, all of it spread, which the 20 ps and the data path
must cover together with the hold time and 8 ps of uncertainty. Hold is
bought with delay cells, which cost about 2.3 times their FF delay at SS,
derates included. So every ps of latency on both sides costs a bit about
0.36 ps of its window (0.14 at SS and 2.3 times 0.096 at FF), and a bit's
window is its setup slack at SS less 2.3 times its hold shortfall at FF,
without any hold cell.

On the first release's layout the worst bit of each tile had a window of -22
to -31 ps. The plan above took about 150 ps of latency off each side at SS
and predicted about +23 ps at the sign-off. Near each tile's best skew, hold
at FF trades through skew at about 1.35 ps of setup per ps rather than 2.3, so
the same plan was worth about +9 to +11 ps. As built, with about 45 to 50 ps
less on the reference side and 30 to 35 ps less on the tiles' side, the worst
bits read -9.0 to -16.7 ps, and -4.8 to -9.7 ps at each tile's best skew, in
the whole sign-off run ``top-signoff-28``. A layout must reach +10 ps
there.

The sign-off reads a bit's window only where its hold cells give it the hold
that it lacks and no more. Hold cells come in steps of about 9 ps at FF and
up, so the trim stage fits each incoming path: a hold cell goes where the
port buffer can make up what the end then lacks, and each remaining cell and
the port buffer take, of the kit's delay buffers or buffers in the three
thresholds, the one that leaves the most setup with the hold slack at 4 ps
at SS, TT and FF. The 4 ps cover the sign-off's TT corner, which finds its
reference register apart from the other corners, and flat timing across the
tiles' netlists, which reads up to 2.2 ps below the tiles' views at FF. The
clock round aims each tile at the skew that gives its own worst bit of
either direction the widest window, and chooses its buffers by the window
that they leave, since each buffer of latency costs about 3 ps of it. With
both, and the 20 ps of hold that the receiving side no longer carries
(section Hold across the stitch), the worst incoming bits of
``top-signoff-33`` read +6.4 to +26.8 ps and the outgoing ones +65.4 ps or
more. Tile 4's worst bit stays under +10 ps: its clock driver cannot bring
it to its aim (4.4 ps late at FF), and the bit then takes a whole delay cell
(record *Stitch hold split of release 1.2*). Latency grew by about 8% from
the clock tree stage's global routes to the sign-off's extraction on the
first release's layout, which costs about 12 ps of window at 400 ps, so a
layout is routed for sign-off only when every tile's worst bit reads at
least +22 ps on its global routes.

Hold across the stitch
~~~~~~~~~~~~~~~~~~~~~~

The block across the stitch is this block turned by 180 degrees, so both
ends of every stitch wire are copies of the same design, signed off against
the same budgets. The hold budget is split between them at 20 ps:

.. list-table::
   :header-rows: 1

   * - Side
     - Constraint
     - Meaning
   * - Sending, ``stitch_tx_*``
     - Output delay, min -20 ps
     - The word at the port holds until 20 ps after the reference edge
   * - Receiving, ``stitch_rx_*``
     - Input delay, min 20 ps
     - The word at the port may change from 20 ps after the reference edge

The stitch wire's own least delay is counted as none. Until release 1.1 the
receiving side carried the whole budget (0 ps on both sides), which left the
incoming bits' windows 5 to 14 ps short while the outgoing ones kept 86 ps or
more (``top-signoff-31``).

The end-to-end hold across the stitch is the sum of the two checks. Let the
sending field's reference register arrive at a_S and the receiving field's at
a_R, each somewhere between its own early arrival E and late arrival L, and
let the phase error p = a_R - a_S be the time by which the receiving field's
reference edge lags the sending field's. The sign-off times every port
budget from the reference's late arrival for setup and its early arrival for
hold, at outputs as at inputs. The sending side's output check therefore
proves that the word leaves its port no earlier than E_S + 20 ps + 8 ps, the
8 ps being its hold uncertainty. The receiving side's input check launches
from its reference's early arrival, so its port register holds, with its own
8 ps of uncertainty, for any word that reaches its port no earlier than
E_R + 20 ps. With a stitch wire of least delay w, the word reaches the
receiving port that much later, and the receiving register holds with

.. code-block:: text

   margin = 8 ps + w - p - (a_S - E_S) + (a_R - E_R)

on top of its own 8 ps of uncertainty. The two spreads enter with opposite
signs. The setup budgets of 464 ps already assume that both fields' reference
edges are aligned and that the two copies' references sit at the same point
of their spreads, and under that alignment the spreads cancel. Hold then
holds for any phase error up to 8 ps plus the wire's least delay, with the
receiving side's 8 ps kept for the crossing path. A sending reference that
runs late in its own spread (up to 52 ps at FF on the first release's
layout) while the receiving one runs early is not covered. It is the same
case that the setup sum below leaves out.

Setup adds up the same way. The sending side leaves its word at the port by
L_S + 714 - 21 - 464 ps of the next cycle and the receiving side takes any
word that reaches its port by L_R + 464 ps, so the stitch wire may take

.. code-block:: text

   w_max <= 214 ps + 21 ps + p + (L_R - a_R) - (L_S - a_S)

on top of the receiving side's own 21 ps of setup uncertainty. The 464 ps
budget is the stitch wire's 214 ps and the 250 ps inside the other copy.
Keeping one uncertainty of each kind for the crossing path, the two fields'
reference edges may therefore differ by

.. code-block:: text

   -21 ps <= p <= 8 ps + w_min      with w_max <= 214 ps at SS

jitter included. The references lie 331 to 381 ps after ``core_clk`` at FF
and 472 to 544 ps after it at SS on the first release's layout, so the
window is set at the clock ports with those figures.

Within the block the split is carried to each tile's own budget through the
top's port buffers. Their least delay at FF is about 7.5 ps on the incoming
paths and 10 ps on the outgoing ones (``top-signoff-31``'s layout), so a
tile's stitch inputs may change from 27 ps after its reference and its
outputs must hold until 10 ps after it. The tile's reference is its own
registers' mean, while the top's paths count from the top's reference and
the tile's aim, and the clock spread on the trunk and port segments that the
two do not share (about 33 ps at FF on an incoming path on the first
release's layout) lies only in the top's check. The top's hold cells on both
directions make up the aim and that spread, so the split moves about 20 ps of
hold cells from the tile's incoming paths to its outgoing ones and leaves the
top's unchanged. A tile whose clock the top aims late of the reference sees
its incoming words that much earlier and sends its outgoing words that much
later, and a tile aimed early the reverse. A port buffer that the top's fit
makes faster than 7.5 ps is covered by the top's own sign-off, which times
the whole path into the tile's view.

In ``shift`` and ``capture``, stitch bundle N faces tile 7 - N of the
neighbor, which lies in group 3 - N/2 while tile N lies in group N/2. The
two groups always differ, provided that both blocks' Johnson counters stand
in the same state at the same ``test_clk`` edge, so a word launched at one
group's edge is captured 2.5 or 7.5 ns later, and the edge before that
capture lies 7.5 or 2.5 ns before the launch. Hold there has at least 2.5 ns
to spare. The budgets keep the same split against the facing group's clock:
20 ps of input delay counted from that clock's edge without its latency,
which is safe, and an output held until 20 ps after the facing group's
reference. Each side's setup budget is 1.0 ns outside the block, which
against the 2.5 ns between facing edges leaves 1.5 ns inside each block and
does not add up to a closed window by budgets alone. Timed on the layout of
``top-signoff-31`` in ``shift`` at SS, the outgoing stitch paths kept at
least 697 ps of that budget and the incoming ones 995 ps, so the two sides
take about 0.8 and 0.5 ns, and with a 214 ps wire the window closes with
about 1.0 ns to spare.

Both blocks must release ``test_rst_n`` on the same ``test_clk`` edge, so
that their counters stand in step, and both ``scan_phase`` outputs must be
high in the same cycle before a capture that reads the stitch ports. With
the counters one or three periods apart, half of the bundles would cross on
one edge with only 20 ps of hold against the ``test_clk`` phase between the
fields.

A neighbor in reset, or in a mode other than this block's, sends words that
are not timed against this block's clock, so its port registers may capture
any value and may go metastable for a cycle. In ``func`` only an armed
incoming side reads them (*Interface* page, section Marker and gap). Arm a
run only while both blocks are out of reset and in ``func``. An incoming
side armed across a neighbor's reset or mode change counts what it then
captures as fails, as it would for a dead bundle. In ``capture`` the
incoming port registers are scan flops and capture whatever the neighbor
drives, so test patterns for one field alone must treat them as unknown
and mask them.

Shift clocks
~~~~~~~~~~~~

``test_clk`` drives a two-bit Johnson counter at the center. Its four phases,
after one clock cell each, are the shift-group clocks, 2.5 ns apart:

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Rising edge
     - Clocks
   * - ``shift_g0``
     - counter bit 0
     - t
     - Tiles 0 and 1, the top's own logic
   * - ``shift_g1``
     - counter bit 1
     - t + 2.5 ns
     - Tiles 2 and 3
   * - ``shift_g2``
     - counter bit 0, inverted
     - t + 5.0 ns
     - Tiles 4 and 5
   * - ``shift_g3``
     - counter bit 1, inverted
     - t + 7.5 ns
     - Tiles 6 and 7

The staggered edges keep the field's supply from seeing all eight tiles switch
on one edge in shift. The generated clocks are defined on the clock cells after
the counter, never on the counter's own outputs. Paths between groups are
timed with the groups' real phases and never cut. In ``func``, ``test_clk``
reaches only the counter and ``scan_phase``, so no data crosses between the
two clocks.

Pipeline and fixed latencies
----------------------------

Launch to capture across the stitch is one cycle. The stitch ports are
registered at once on both sides, and nothing but buffers lies between a
port register and its pin.

Between a tile's interface band and the central logic, every signal but the
freeze path passes two relay registers, placed at a third and at two thirds
of the way. The stages are the same in both directions and for every tile.
The band sits over the tile's north edge, and tiles 0 and 7 lie 600 to 800 um
from the central logic. In two halves of 300 to 400 um, the read data and
event paths, which gate wide words at each end, missed setup at SS by up to
32 ps, so they take thirds. The relays add four cycles to a tile register read through the top,
which takes 12 cycles from the issue of the request at the center to its read
data at the center. Tile status reaches the run sequencer 9 cycles after a
command, within the 10 cycles for which the sequencer ignores it. Events and
status keep one latency for every tile, so events of one pattern cycle in
several tiles still reach the fail-log writer together. A tile's last event
and mismatch from compares made before it sees an ``ABORT`` reach the center
up to 14 cycles after the sequencer accepts the ``ABORT``, and the first
mismatch of a new run 19 cycles after its ``ARM`` at the earliest, so the
fail-log writer and the freeze latch drop them for 16 cycles after each accepted
``ARM`` or ``ABORT``.

Each relay stage gates its request and event words with the valid of the
stage before, a third of the way off. At the center, where a gate's enable
would gather the valids of all eight tiles, no gate takes its enable from a
relay. The tile answers a read exactly four cycles after the request at its
pins, so the band sends the read valid one cycle ahead of the read data, and
each relay stage and the center gate the data with the valid registered
beside the gate. The relays hold an event until the next one, so the center
copies the event fields on every edge without a gate. The relay registers
have no reset. A core reset lasts at least 16 cycles and flushes them from
the reset registers at both ends.

The link ports reach registers only. Every ``cfg_*`` input is registered
before any decode. ``rsp_ready`` reaches only the response link's two-word
output stage and ``cfg_ready``, and never the queue's pointers or count. A
response word leaves the link two cycles after the request engine gives it.
Read data from the SRAMs is registered before it enters the queue.

The freeze path takes nine cycles from the capture of a failing word to the
first edge at which no generator advances (E0 to E9 in the Freeze table of
the Interface page), against the limit of 10. It passes one relay stage each
way, since two would take 11 cycles. Its halves of 300 to 400 um carry one
register and the central OR and latch, and they meet setup at SS on the
layout of record. The mismatch flags are registered in the
bands and in the freeze relays, the central OR latches ``freeze``, and each
freeze relay and band register ``freeze`` again before the tile's own input
register.

The repair map must be in the SRAM within 120 cycles of the last pattern
cycle. The records settle within 4 cycles of the last compare. The builder
then reads the four class-mask words of every group of all eight tiles in
parallel through their register ports, and writes 64 group words and the
header at one a cycle. The exact count is given in the *Interface* page, section Repair map.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - External delay
     - Left inside the block
   * - ``stitch_rx_*``, ``stitch_tx_*``
     - ``func``
     - ``core_clk``
     - 464 ps, and 20 ps of hold on each side
     - 250 ps
   * - ``cfg_*``, ``rsp_*``
     - ``func``
     - ``core_clk``
     - 357 ps
     - 357 ps
   * - ``scan_in``, ``scan_out``
     - ``shift``, ``capture``
     - ``shift_g0``
     - 1.0 ns
     - 1.5 ns
   * - ``scan_en``
     - ``capture``
     - ``shift_g3``, the cycle that its edge begins
     - 1.0 ns
     - 1.5 ns to group 0, more to the later groups (section Test)
   * - ``scan_phase``
     - ``shift``, ``capture``
     - ``test_clk``
     - 1.0 ns
     - 1.5 ns
   * - ``stitch_rx_N``, ``stitch_tx_N``
     - ``shift``, ``capture``
     - ``shift_g`` of group 3 - N/2
     - 1.0 ns, and 20 ps of hold on each side
     - 1.5 or 6.5 ns, by the facing group (section Hold across the stitch)
   * - ``cfg_*``, ``rsp_*``
     - ``shift``, ``capture``
     - ``shift_g0``
     - 1.0 ns
     - 9.0 ns

The stitch wire and the neighbor's flop take 464 ps of the 714 ps cycle
(65%), so the 250 ps left hold the port register's clock-to-output, the
tile's pin buffer, the top's port buffer and the wire between them. The tile's
own stitch budgets are the top's plus the top's buffer and wire, as derived in
the tile's constraints, and the outgoing path is built from low-threshold
cells. Port delays count from the mean clock arrival at the registers.

In the test modes, bundle N connects to tile 7 - N of the neighbor block,
which shifts and captures with group 3 - N/2, so each bundle is budgeted
against that group's clock. This assumes that both blocks take ``test_clk``
in phase, within the 1.0 ns budget. The chain ports count from ``shift_g0``,
since the group clocks reach their registers some 500 ps after ``test_clk``
reaches its own. The groups other than ``shift_g0`` clock no register of the
top's own, so their budgets count from the clock's edge without latency.

Floorplan
---------

The stitch edge is the die's south edge. The row of tiles sits on a port-buffer
strip along that edge, with the interface band above it. Above the band, the
central bay at the middle of the row holds the central logic, and the six
SRAM macros stand in one row along the north edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Position
   * - Port-buffer strip
     - 12 rows (3.24 um) of standard cells along the whole south edge, for the
       top's buffers on the 4,096 stitch ports, each right below its tile pin
   * - Tiles 0 to 7
     - One row on the strip, tile 0 at the west end, pitch 196.992 um
       (10.368 um channels), the row centered in the die
   * - Interface band
     - 10.26 um tall in whole rows, right above the tiles' north edges, for
       the top's registers toward each tile
   * - Central bay
     - 345.6 um wide above the band, centered 25 um east of the die's
       center with the macro pairs, for the central logic below and between
       them
   * - Macro row
     - Six ``fakeram7_128x64`` in three pairs, their top edges flush with the
       core's north edge
   * - Above the band, outside the bay
     - No rows, hard placement blockages
   * - Gap of each macro pair
     - 15.552 um, with rows and taps that stop four sites short of the
       macros, for the read multiplexers and the write data's branches
   * - Two highest rows of the bay
     - No rows, along the north pins
   * - Channels between tiles
     - Hard placement blockages
   * - Ends of the row
     - No margin, or at least 14 um, equal at both ends

The strip is blocked while global placement spreads the cells, and opened
again for the port buffers' hold cells. Left open, it took 598 cells of the
central logic below the tiles, the clock multiplexers of the register tree
and of tile pair 1 among them, since the bay is only one macro row tall (run
``top-route-67``).

The tile is sized so that its routed cells (scan flops, clock tree and repair
buffers included, fill and decap left out) fill 66% of its core. The first
estimate was about 6,000 um2 of routed cells in 190.08 x 47.52 um
(176 rows, 4:1), and the flow sets the outline again from the synthesized
area, as recorded in ``runs/``. Every tile dimension, the channel and the tile
pitch are multiples of 1.728 um, which fits the 54 nm site and the 36, 48 and
64 nm track pitches, and the tracks start at offset 0 at both levels, so that
the pins of every copy lie on track.

Each tile's bundle pins lie on its south edge on M5. The edge is cut into 16
slots of 32 wires, numbered from the west. Outgoing group g takes slot 2g and
incoming group g takes slot 15 - 2g. Inside a slot, outgoing wire 0 of the
group is at the west and incoming wire 0 is at the east, so that each incoming
wire lies at the mirror position of the outgoing wire of the same number. The
neighbor's block is this one turned by 180 degrees, so its outgoing wire k
lands on this block's incoming wire k. All other tile pins lie on the north
edge.

The 512 port registers of a tile sit in a band along its south edge, each above
its pin. The generator slices of group g sit above outgoing slot 2g, and the
compare, the records and the expected generator of group g above incoming
slot 15 - 2g. Reductions and the register port sit toward the north edge.

Macro row
~~~~~~~~~

The six macros stand in three pairs. Each pair holds both banks of one
64-bit slice, so each read multiplexer lies beside its two banks. The
centers are given to 0.1 um:

.. list-table::
   :header-rows: 1

   * - Pair
     - Center
     - West macro, MY
     - East macro, R0
   * - Fail log
     - x = 707.8 um
     - ``u_sram_fail_log.u_bank0``
     - ``u_sram_fail_log.u_bank1``
   * - Repair map, bits 63:0
     - x = 807.8 um
     - ``u_sram_repair_map.u_bank0_low``
     - ``u_sram_repair_map.u_bank1_low``
   * - Repair map, bits 127:64
     - x = 907.8 um
     - ``u_sram_repair_map.u_bank0_high``
     - ``u_sram_repair_map.u_bank1_high``

The macro has all 138 signal pins on its west edge, on M4 at a 0.144 um
pitch. The west macro of each pair is mirrored, so that both pin edges face
each other across the pair's gap. At about 6.4 pins per um the edge is twice
as dense as that of the released repair-map macro (268 pins on 84 um), and
every wire leaves its pin into the gap, since the facing macro blocks M4 and
the die ends above the row. A gap kept for wires alone carries one wire out
of the row for each of the pair's 276 pins, which at 36 nm, the finest
vertical track pitch of the kit (M3), needs at least 9.94 um. With such a
gap of 10.368 um and no rows, global route found room, but the first
detailed route left 1,058 violations, 950 of them over and beside the west
and east pairs, where the wires left the gap on M6 over the macros (run
``top-route-63``). The gap is therefore 15.552 um, nine steps of 1.728 um,
wide enough for rows with taps (14 um at least). The read multiplexers and
the branches of the write data, address and enables then sit between the
two pin edges, so that about one wire for each bit of the pair leaves the
gap instead of one for each pin, and the route was clean (run
``top-route-64``).

The pairs stand 100 um apart, one pitch of the VDD bumps, so that each draws
on its own bumps of the upper bump row (section Power). Each pair stands a
quarter of that pitch (25 um) east of a VDD bump, midway between it and the
VSS bump east of it, so each macro has one rail's bump about 9 um away and
the other rail's about 41 um away. On routed layouts with the pairs
centered under the VDD bumps, the macros dropped 8 to 10 mV on VDD but 14 to
15 mV on VSS, whose bumps lay 50 um away. The bay moves with the pairs and
reaches from about x = 635.0 to 980.6 um.

Above the band, rows exist only in the bay. In the macro row, and in the row
right under it, whose upper rail would lie on the macros' lower edge, the
rows stop four sites short of each macro. The two highest rows of the bay are
removed. The north pins take M5 along the north edge, so the supply straps
stop short of the rails there, and a clock buffer in the highest row dropped
9 mV more than the cells around it. The central logic (about 2,500 um2 of
cells in release 1.2's bay) lies below and between the pairs.

The other 271 top ports (``core_clk``, the link and the test pins) stay on
the north edge at the center, on M5 at a 0.576 um step. They take the slots
nearest the center that lie at least 1 um clear of the pairs and their gaps,
from x = 628.416 to 937.152 um, so no pin lies over a macro or a gap. The
scan ports of tiles 0 to 3 stand west of the center and those of tiles 4 to
7 east of it, in this order from the west:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
   * - Tiles 0 to 3
     - ``scan_in`` and ``scan_out`` of each tile's chains, tile 0 westmost
   * - Configuration link
     - ``cfg_*``
   * - Clocks, resets and test controls
     - ``core_clk``, ``test_clk``, ``core_rst_n``, ``test_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_phase``
   * - Top's own chains
     - ``scan_in`` and ``scan_out`` of the top's chains
   * - Response link
     - ``rsp_*``
   * - Tiles 4 to 7
     - ``scan_in`` and ``scan_out`` of each tile's chains, tile 7 eastmost

With every scan input west of the links, the scan input paths to tiles 6
and 7 crossed the bay and the macro row and missed the flow's own 2.5 ns
bound by 44 ps (run ``top-route-64``). The supply grid is laid after the
pins, and it stops each M5 strap short of a pin at the north edge, as it
does at the stitch edge. Every port therefore keeps its slot, and the router
left no violation there (runs ``top-route-65`` and ``top-route-73``).

Outline
~~~~~~~

The width is set by the row of tiles: eight tiles of 186.624 um and seven
channels of 10.368 um, 1,565.568 um, as in release 1.2. The height is set by
the strip, the tile, the band and the macro row:

.. list-table::
   :header-rows: 1

   * - Part
     - Height
     - Top edge
   * - Port-buffer strip, 12 rows
     - 3.24 um
     - 3.24 um
   * - Tile
     - 46.656 um
     - 49.896 um
   * - Interface band, 10.26 um rounded up to whole rows
     - 10.314 um
     - 60.21 um (223 rows)
   * - Seven rows under the macros
     - 1.89 um
     - 62.10 um
   * - Macro
     - 21.6 um
     - 83.70 um (310 rows)

The rows are 0.27 um tall, and the M4 tracks start at 0 with a 48 nm pitch.
A macro's first pin center lies 60 nm above its lower edge and its pins
follow every 144 nm, so with its top edge flush with the core's north edge
its pins lie on track only when the die's height lies 36 nm above a
multiple of 48 nm. The band and the macro alone reach 81.81 um (303 rows),
which misses the tracks, and 310 rows (83.70 um) is the first whole number
of rows that meets them, which leaves seven rows between the band and the
macros. The outline is 1,565.568 x 83.700 um, 131,038 um2, within the limit
of 136,000 um2. Release 1.2's die of 1,565.568 x 146.340 um
(229,105 um2) took its height from the 84 um repair-map macro, and was 55%
empty.

Power
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Top
   * - M1, M2
     - Cell rails
     - Cell rails in its own rows
   * - M4
     - None
     - The macros' own rails
   * - M5
     - Vertical straps
     - Vertical straps (0.12 um, pitch 5.4 um) in its own area, and over each
       macro 13 straps of each rail at a 1.08 um pitch, 1 um clear of both
       side edges, joined to the macro's M4 rails
   * - M6
     - Horizontal straps, the tile's supply pins
     - Horizontal straps (0.288 um, pitch 5.4 um) in its own area and across
       the macros, and over each macro straps of the same width at a 2.7 um
       pitch
   * - M7
     - None
     - Vertical straps (0.544 um, pitch 4.32 um) over the whole die, joined to
       the tiles' M6 straps at every crossing, and over each macro straps of
       the same width at a 2.16 um pitch
   * - M8, M9
     - None
     - Straps of 2.0 um at a 6.0 um pitch over the whole die, M8 horizontal
       and M9 vertical under the bumps

The pitch is that of one strap of each rail. The straps over a macro are
joined to its M4 rails, to each other and to M8. M8 and M9 carry no signal,
and 2.0 um is M8's widest width. Straps of 1 um and wider need 1.0 um of
spacing, so two straps of 2.0 um fill a 6.0 um pitch and 67% of each layer
carries supply.

Bumps sit at a 50 um pitch over the block, alternating VDD and VSS, so each
rail's bumps are 100 um apart along a row. They are the only sources of the IR
analysis. Each bump is taken as a 16 um square pad, whose sources are the
points of its own rail's M9 straps under it. The bump map is written by
``scripts/bump_map.py`` from the floorplan. On the 83.70 um die its rule
gives two rows of 31 bumps, 62 in all, at y = 16.85 and 66.85 um, with 249
source points on VDD and 249 on VSS. Only the upper row lies over the
macros, and each pair stands midway between a VDD bump and a VSS bump of it
(section Floorplan, Macro row).

The limit is 3% per rail at 1.25 times the peak workload. Static drop is
linear in current, so that is 3 / 1.25 = 2.4% at the workload itself. The
tile's own grid takes 0.4% and the top's grid, from the bumps to the tile
pins, takes 2.0%, because the drops of the two levels add. The peak workload
is the inverting checkerboard on every wire with every compare failing, at
1.4 GHz, and the shift workload (100 MHz, random fill) is held to the same
shares. IR is judged at the slow corner, as the other targets are.

The limits count each SRAM macro at 8 mW, and the analysis adds the power
of the macro's Liberty view, so each macro draws about 11.9 mW, about 19 mA
at 0.63 V. A macro takes its current through its M4 rails, and the IR
analysis feeds it in at the macro's middle. On the core's pitch only three
M5 straps and three M6 straps of each rail cross a macro, so each macro has
its own dense M5 straps. With the core's M6 alone, the vias at the macro's
middle carried up to 2.6 mA. With M6 at 2.7 um over the macros, the macro
farthest from its VDD bump still read 6 mV more than the cells beside it, so
M7 over the macros takes twice the core's density and carries the current up
to M8.

Note that the macros must not stand together. Packed in about 130 um, the
six would draw the limits' 48 mW through one or two VDD bumps, about 40 mA
for each bump against about 5 mA in release 1.2, and release 1.2's 1.40% at
the top, scaled by the load alone, gives about 2.1% against the top's 2.0%
share. The three pairs therefore stand one bump pitch apart, with the
central logic between them.

Static IR in the peak workload at SS was run by the sign-off command on
routed layouts of this floorplan, step by step (record *Macro row of release
2.0*):

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Runs
   * - 1. Pairs under the VDD bumps, the core's M6 alone over the macros,
       M8 and M9 of 1.6 um on a 5.2 um pitch
     - 2.62%
     - 2.85%
     - ``top-route-63``, ``top-ir-1``
   * - 2. Layout 1 with the 15.552 um gaps and M6 at 2.7 um over the macros
     - 2.22%
     - 2.66%
     - ``top-route-65``, ``top-ir-2``
   * - 3. Layout 2 with the pairs midway between the bumps and the two
       highest rows removed
     - 2.09%
     - 2.11%
     - ``top-route-67``, ``top-ir-3``
   * - 4. Layout 3 with M7 at 2.16 um over the macros
     - under 2.0%
     - 2.12%
     - ``top-route-71``, ``top-ir-5``
   * - 5. Layout 3 with M8 and M9 of 2.0 um on a 6.0 um pitch
     - 2.08%
     - under 2.0%
     - ``top-route-69``, ``top-ir-4``
   * - 6. Layout 3 with both, the grid of this release
     - 2.09%, 13.2 mV at the fail log's bank 1 (x = 723.9 um)
     - 1.89%, 11.9 mV at the repair map's ``bank0_low``
     - ``top-route-73``, ``top-ir-6``

These six runs leave out the tiles' own power, which the scratch copy could
not read. On the release layout, the same layout as the last row with each
tile counted at the 3.84 mW of its own run (``top-route-74``, ``top-ir-7``),
the block draws 113.6 mW in the peak workload, 71.4 mW of it in the six
SRAM macros, and drops 2.12% on VDD (13.4 mV at the fail log's bank 1, 41 um
from its VDD bump) and 1.90% on VSS. VDD stayed 0.12% over the top's 2.0%
share in release 2.0. The shift workload's figures are in the record *Top
sign-off*.

In release 2.1 the corrected locked limits name only the 128-word macro,
and the sign-off's own checks run. On release 2.0's layout they read 2.12%
on VDD (13.4 mV at the fail log's bank 1) and 1.90% on VSS (``top-ir-9``).
Along the steepest path from the nearest VDD bump to that macro's feed point
(``make ir-layers``) 3.0 mV lay in the bump pad and M9, 3.5 mV in the vias to
M8 and in M8, 3.6 mV between M8 and M5 and 3.3 mV in the vias down to M4 and
the macro's rails; over the macro the M8 read 9.5 mV on average. So the
macros' clocks are gated (section Memories), which takes about 3.8 mW off
each idle macro, and the M5 straps over each macro put a pair over the
middle column where the analysis feeds the macro's 28 rails, with two more
pairs 0.48 and 0.60 um to either side (``flow/top/pdn.tcl``).

Static IR at peak is judged over two windows of the workload, and the worse
is the figure: the sign-off's own window, which is the workload's whole run,
and the bank-1 window (``signoff/top_bank1.toml``, 5,569.0 to 5,660.5 ns),
in which the fail log writes events 128 to 255 of the third run to its bank
1, one in every cycle, so that its worst macro is clocked and written
throughout. ``make bank-window`` checks that window against the bench. It is
run again if the fail-count width changes. On the release layout
(``top-route-84``):

.. list-table::
   :header-rows: 1

   * - Window
     - Power
     - VDD
     - VSS
     - Run
   * - The workload's whole run
     - 91.62 mW
     - 1.51%
     - 1.48%
     - ``top-signoff-38``
   * - Bank 1 of the fail log written in every cycle
     - 118.4 mW
     - 1.96%, 12.3 mV at the fail log's bank 1
     - 1.45%
     - ``top-signoff-40``
   * - Shift workload
     - 86.22 mW
     - 1.40%
     - 1.27%
     - ``top-signoff-39``
   * - The plan's 90.7 ns peak window, tiles at 21.03 mW
     - 255.5 mW
     - 1.66%
     - 1.80%
     - ``top-signoff-41``

The figure is 1.96% on VDD, within the top's 2.0% share, but 0.06% over the
1.9% aim that keeps 0.1% of margin. The plan's fallback, single macros one
VDD bump pitch (100 um) apart across a bay of about 532 um with no place for
a read multiplexer between the banks, was not built (open).

Note that the sign-off's window is not the plan's peak window. The plan's
peak workload is the first 2^W - 1 cycles after a count clear with every
compare failing, whose start and end the bench prints, but no configuration
of either level names them, so every release's whole runs averaged power
over the workload's whole 7,846.9 ns. Over the plan's window the tile draws
21.03 mW against 3.84 mW, and drops 0.77% on VDD and 1.11% on VSS against
its 0.4% share (``tile-signoff-35``, open); the top stays within its share
there with each tile at that power. The tile's grid is the next release's.

Release 2.1's review of its plan (document *Design review*, cases R21 to
R25) is carried here with its covering runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Carried by
     - Covered by
   * - R21, the clock-tree stage bypassing the macro gates
     - Section Clock structure: each gate's clock input hangs on its own
       buffer, the gate beside the macro's pin, and the stage stops unless
       every macro's pin is driven by its own gate
     - Equivalence in ``top-signoff-38`` (3,012 macro inputs and 6,888
       registers' clocks proved); the macros' clock-pin power 0.69 mW in its
       power report; ``tests/cases/macro_gates.rst``
   * - R22, the IR gain depending on the window
     - This section: the bank-1 window, the worse of the two windows, the
       straps made in every case
     - ``top-signoff-38`` and ``top-signoff-40``; ``make bank-window``
   * - R23, the clock round making the branches unalike
     - Section Trunks: the segment that differs, and why the round stays
     - ``make stitch-windows`` on ``top-signoff-38``: tile 2 +6.5 ps, tile 3
       +14.8 ps, the others +22.0 ps and more (open for tile 2)
   * - R24, single macros a bump apart
     - This section: the fallback and its cost, not built
     - ``top-signoff-40`` (1.96%)
   * - R25, mixed figures
     - 2.12% with 13.4 mV throughout
     - ``top-ir-9``

Test
----

Every functional flip-flop is a scan flop, and every clock gate takes
``scan_en`` as its test enable. The Johnson counter, the ``test_rst_n``
synchronizer and ``scan_phase`` make the shift clocks and cannot shift
themselves, so they stay out of the chains. Each tile has ``TILE_CHAINS``
chains, stitched by location inside the tile, so that a tile's chains stay in
its shift group. The top's ``TOP_CHAINS`` chains shift with ``shift_g0``. No
chain has more than 700 flops, and none ends on a synchronizer's first stage.
The scan ports stand in the RTL with the outputs tied low until the flow
stitches the chains.

Scan enable budget
~~~~~~~~~~~~~~~~~~

The tester changes ``scan_en`` only in the ``test_clk`` cycle that begins
with the ``shift_g3`` edge, from shift to capture and back again, and at most
1.0 ns after that edge, counted as every port budget is from the registers'
mean clock arrival (*Interface* page, section Scan). A capture therefore takes
exactly one edge of each group, group 0 first, and each group has until its
next edge for the change to settle at every scan enable pin, flops and clock
gates alike:

.. list-table::
   :header-rows: 1

   * - Group
     - Scan enable pins
     - Next edge after the change
     - Left after the port's 1.0 ns
     - Top, port to tile pin
     - Tile, pin to its flops and gates
   * - ``shift_g0``
     - Tiles 0 and 1, the top's own flops and clock gates
     - 2.5 ns
     - 1.5 ns
     - 0.5 ns (the top's own pins 1.5 ns)
     - 1.0 ns
   * - ``shift_g1``
     - Tiles 2 and 3
     - 5.0 ns
     - 4.0 ns
     - 0.5 ns
     - 3.5 ns
   * - ``shift_g2``
     - Tiles 4 and 5
     - 7.5 ns
     - 6.5 ns
     - 0.5 ns
     - 6.0 ns
   * - ``shift_g3``
     - Tiles 6 and 7
     - 10.0 ns
     - 9.0 ns
     - 0.5 ns
     - 8.5 ns

The 21 ps of setup uncertainty and each pin's setup time come out of the last
two columns. The tile is one layout for every group, so its constraints take
the group 0 case: the change reaches its pin at most 9.0 ns after its own
edge (7.5 ns from the group 0 to the group 3 edge, 1.0 ns outside and 0.5 ns
in the top), which leaves 1.0 ns inside. The top carries ``scan_en`` from its
port to the tiles on a spine of strong buffers along the interface band, with
one tap for each pair of tiles. The top's own pins hang on buffers in the bay
and beside each tile pin, below which repair builds the trees, and repair
leaves the spine itself alone.

Hold is at stake in group 3 alone. The change comes at the earliest with the
group 3 edge at the registers, which group 3's own registers take at the same
time, so the path from the port through the spine and the tile to every
group 3 pin must outlast that edge's skew and the pin's hold time. The last
old-mode edges of groups 0 to 2 come 7.5, 5.0 and 2.5 ns before the change.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Synthesized
     - Routed
     - Runs
   * - Cells in each tile
     - 33,000
     - 32,476
     - 37,411
     - ``tile-signoff-12``, ``tile-route-12``
   * - Flops in each tile
     -
     - 6,760
     - 6,760
     - ``tile-signoff-12``, ``tile-route-12``
   * - Cells of the top's own logic
     - 28,000
     -
     -
     -
   * - Cells of the top's own logic, releases 1.0 to 1.2
     -
     - 17,654
     - 43,530
     - Synthesis of ``609dfff`` (record *RTL freeze*), ``top-route-55``
   * - Flops of the top's own logic
     -
     - 6,888
     -
     - Synthesis of ``609dfff`` (record *RTL freeze*) and release 2.0's two
       bank-select flops
   * - SRAM macros
     - 6
     -
     -
     -
   * - Cells in all: eight tiles, the top's own and the SRAM macros
     - 292,006
     -
     -
     -
   * - Flops in all
     -
     -
     -
     -
   * - Fill, decap and tap cells in each tile
     -
     -
     - 37,616
     - ``tile-route-12``
   * - Tile die
     - 190.08 x 47.52 um
     -
     - 186.624 x 46.656 um
     - ``tile-signoff-12``
   * - Block die
     - 1,565.568 x 83.700 um
     -
     -
     -
   * - Block die of releases 1.0 to 1.2
     - about 1,593 x 150 um
     -
     - 1,565.568 x 146.340 um
     - ``top-signoff-22``

The synthesized counts are those of the netlists that the whole sign-off
runs read, unless the Runs column names a synthesis, and the routed counts
were taken on the final databases of the layouts of record, fill, decap and
tap cells aside. Layout adds the clock trees, the port buffers (4,096 of them
on the stitch ports), the repair and the hold buffers.

The rows that release 2.0 changes (the top's own logic, the SRAM macros, the
totals and the block die) have empty Synthesized and Routed columns until its
runs are recorded. They are filled from its sign-off runs, together with the
top's fill, decap and tap cells on the new outline. The synthesized cell count
of the top's own logic will come from release 2.0's sign-off run, since its
memory wrappers add the read multiplexers to the logic of ``609dfff``. Its
flop count follows from the RTL, because the wrappers add only the two
bank-select flops.

The tile came within 2% of its estimate, since ``FAIL_COUNT_WIDTH`` was set
for it. The top's own logic of ``609dfff`` came out far below its estimate
because every per-wire function (compare, evidence, counts and classes) sits
in the tiles, and the top only stages and reduces their words. Of its cells
6,886 were flops, most of them wide staging registers (3,032 in the bands and
the relay stages, 1,859 in the repair builder's copies of the eight tiles'
class words, 512 in the response queue), 5,133 were the inverters behind the
flops' ``QN`` outputs, and the logic between registers was about 5,000 cells,
in which one reduction applies the spare rule to all 64 groups, one group a
cycle.
