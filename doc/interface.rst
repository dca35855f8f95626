Interface
=========

This page gives what you see at the ports and registers of ``ibist_top`` and of
the hardened tile ``ibist_tile``. It is complete enough to build a testbench or
a driver from. Clock, floorplan and power are in the specification
(*Shimodan-IBIST specification*).

Conventions
-----------

A cycle is one period of ``core_clk`` (714 ps). A transfer on a valid/ready
link happens at a rising edge where both are high. Bit 0 is the least
significant. Wire ``w`` of a tile bundle belongs to group ``g = w / 32`` and
has the index ``i = w % 32`` inside the group. Wire 31 of each group is the
group's spare. ``W`` is ``FAIL_COUNT_WIDTH`` (7 in this design).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.4 GHz
   * - ``test_clk``
     - in
     - 1
     -
     - Test clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``test_rst_n``
     - in
     - 1
     - async
     - Test-clock reset, active low
   * - ``stitch_tx_0`` .. ``stitch_tx_7``
     - out
     - 256 each
     - ``core_clk``
     - Outgoing bundle of tile N
   * - ``stitch_rx_0`` .. ``stitch_rx_7``
     - in
     - 256 each
     - ``core_clk``
     - Incoming bundle of tile N
   * - ``cfg_valid``, ``cfg_data``
     - in
     - 1, 32
     - ``core_clk``
     - Configuration link, one word per transfer
   * - ``cfg_ready``
     - out
     - 1
     - ``core_clk``
     - Configuration link ready
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 32
     - ``core_clk``
     - Response link
   * - ``rsp_ready``
     - in
     - 1
     - ``core_clk``
     - Response link ready
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects the shift clocks for every register
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``8 * TILE_CHAINS + TOP_CHAINS``
     - shift groups
     - Scan chains, see `Scan`_
   * - ``scan_phase``
     - out
     - 1
     - ``test_clk``
     - High in the ``test_clk`` cycle that begins with the rising edge of
       ``shift_g0``

Every top port passes through one buffer at the top level. The stitch ports
of tile N connect straight to the pins of tile N.

Stitch timing
~~~~~~~~~~~~~

The block across the stitch is this block turned by 180 degrees, so
``stitch_tx_N`` drives ``stitch_rx_(7 - N)`` of the neighbor and is captured
one ``core_clk`` cycle after its launch. Times count from the block's
reference edge, the mean clock arrival at the top's own registers, at every
corner.

.. list-table::
   :header-rows: 1

   * - Port
     - The block guarantees
     - The block assumes
   * - ``stitch_tx_*``
     - The word is at the port within 229 ps of the edge that launches it
       (714 ps less 464 ps and 21 ps of setup uncertainty), and the word
       before it holds until 20 ps after that edge
     - 20 fF of load
   * - ``stitch_rx_*``
     - A word that reaches the port within 464 ps of its launching edge is
       captured at the next edge
     - The word before it holds until 20 ps after the launching edge, and
       the port is driven like a ``BUFx4_ASAP7_75t_R``

The stitch wire's own delay is not counted in either hold figure, and it may
take up to 214 ps of the 464 ps. Both figures hold only while the two blocks'
reference edges are aligned as the integration notes ask. In ``shift`` and
``capture`` the same split holds against the clock of the facing tile's
group, ``shift_g`` of group 3 - N/2 for bundle N, and a word crosses from one
group's edge to another's, at least one ``test_clk`` period away.

Tile ports
----------

Every tile port except ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` is
registered inside the tile, so each input is seen one cycle after it is
driven at the pin, and each output changes one cycle after the internal event.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ``core_clk`` in ``func``, the group's shift clock in ``shift`` and ``capture``
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high, from the top's reset pipeline
   * - ``tile_index``
     - in
     - 3
     - Position of the tile in the row, tied at the top (0 at the west end)
   * - ``stitch_tx``
     - out
     - 256
     - Outgoing bundle, driven straight from the port registers
   * - ``stitch_rx``
     - in
     - 256
     - Incoming bundle, captured straight into the port registers
   * - ``reg_valid``, ``reg_write``
     - in
     - 1, 1
     - Register request and its direction
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 10, 32
     - Register address and write data
   * - ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 32
     - Read data, a fixed number of cycles after the request
   * - ``run_arm``, ``run_start``, ``run_abort``
     - in
     - 1 each
     - One-cycle commands, see `Tile run control`_
   * - ``freeze``
     - in
     - 1
     - Freeze broadcast from the top, a level
   * - ``marker_seen``, ``tx_done``, ``rx_done``
     - out
     - 1 each
     - Run status levels
   * - ``mismatch``
     - out
     - 1
     - High for one cycle for each pattern cycle with an on-time fail
   * - ``evt_valid``
     - out
     - 1
     - Fail event of one pattern cycle
   * - ``evt_wire``, ``evt_class``, ``evt_count``, ``evt_cycle``
     - out
     - 8, 2, 9, 20
     - Lowest failing wire, its class, number of failing wires, pattern cycle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``TILE_CHAINS``, ``TILE_CHAINS``
     - Scan, through buffers only

The register port accepts one request every cycle and never stalls. A read
request at the pins in cycle n gives ``reg_rvalid`` and ``reg_rdata`` at the
pins in cycle n + 4. A write request takes effect in cycle n + 2.

Patterns
--------

Each tile holds two copies of the same generator. The outgoing copy drives
``stitch_tx``, and the expected copy predicts ``stitch_rx``. Both step through
the tile's pattern program, which holds up to eight steps, and both use the
tile's seeds. Each step names a family and a length in cycles. A step of
length 0 ends the program, so a program of eight non-zero steps runs all
eight. ``c`` below is the cycle number inside the step, from 0. ``T`` is
``tile_index`` in the outgoing copy and ``7 - tile_index`` in the expected
copy, because the incoming bundle of tile N comes from the neighbor's tile
7 - N. Program tile N and the neighbor's tile 7 - N with the same seeds and
program.

.. list-table::
   :header-rows: 1

   * - Code
     - Family
     - Class
     - Value of wire ``w`` in cycle ``c``
   * - 0
     - PRBS-31
     - other
     - Bit ``i`` of the group's 32 new sequence bits, see below
   * - 1
     - Walking ones
     - static
     - 1 if ``w == c % 256``, else 0
   * - 2
     - Walking zeros
     - static
     - 0 if ``w == c % 256``, else 1
   * - 3
     - Counting, true
     - static
     - Bit ``c % 11`` of the code ``{T, w}`` (11 bits)
   * - 4
     - Counting, complement
     - static
     - Inverse of family 3
   * - 5
     - Maximal aggressor
     - aggressor
     - Victim ``v = ((c / 2) + 4 * T) % 32`` of each group carries
       ``~c[0]``, every other wire of the group carries ``c[0]``
   * - 6
     - Inverting checkerboard
     - other
     - ``w[0] ^ c[0]``
   * - 7
     - Reserved
     - other
     - All zeros

PRBS-31 uses x^31 + x^28 + 1 in Fibonacci form. The group's state ``s[30:0]``
steps by ``b = s[30] ^ s[27]``, ``s = {s[29:0], b}``. Each cycle takes 32
steps, and wire ``i`` of the group carries the ``b`` of step ``i``. The state
is loaded from the group's seed register when the side starts, and carries
over from one PRBS step of the program to the next. A zero seed gives zeros.
The outgoing side starts at its first pattern cycle, after its marker and
gap, as the expected generator does. ``TX_CYCLE`` and ``TX_STATE`` therefore
keep the previous run's values until then, also when an ``ABORT`` arrives
before that cycle. ``RX_CYCLE`` reads 0 and ``RX_STATE`` the seeds from the
cycle after the marker is found, unless a freeze or ``run_abort`` reaches the
tile in that cycle, which leaves the last run's values. With ``PROG[0]`` of
length 0, a side sends or expects the marker and the gap only, loads 0 and the
seeds into its cycle and state registers where its first pattern cycle would
begin, and raises ``tx_done`` or ``rx_done``.

The outgoing side drives all zeros while it is idle and not frozen.

Marker and gap
~~~~~~~~~~~~~~

After ``run_start`` the outgoing side sends one marker word, then 8 gap
cycles of zeros, then the program. In the marker word every group carries
``0x5A3C_C3A5`` (bit ``i`` of the group is bit ``i`` of that constant).

An armed incoming side looks for the marker and takes a word as the marker
when at least 224 of its 256 wires equal the marker word, so up to 32 broken
wires cannot hide it. The first pattern word then arrives exactly 9 cycles
after the marker word, and the expected generator is aligned to it. The
incoming side looks for the marker only until it has found one.

Pattern cycles are numbered from 0, the first pattern word after the gap,
over the whole program. ``evt_cycle`` and the fail log carry this number, on
20 bits, the incoming side's count.

Compare and records
-------------------

Each armed incoming side compares every wire in every pattern cycle with the
expected value (the on-time compare). With the late compare selected
(``CTRL.late``), each wire is also compared with the expected value of the
pattern cycle before (the late compare). The late compare of pattern cycle 0
uses the gap value 0.

For each wire the tile keeps six sticky evidence bits and a saturating fail
count of ``W`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when, in any compared pattern cycle
   * - ``rx0``
     - the wire received 0
   * - ``rx1``
     - the wire received 1
   * - ``static_fail``
     - the on-time compare failed in a static step
   * - ``aggr_fail``
     - the on-time compare failed in an aggressor step
   * - ``ontime_fail``
     - the on-time compare failed
   * - ``late_fail``
     - the late compare failed (only with ``CTRL.late``)

The fail count counts on-time fails and stops at ``2^W - 1``. Evidence bits
and counts are cleared by ``run_arm`` and by reset, and kept otherwise.

The class of a wire follows from its evidence by a fixed precedence, so each
failing wire has exactly one class:

.. list-table::
   :header-rows: 1

   * - Code
     - Class
     - Rule, taken in this order
   * - 3
     - delay
     - ``ontime_fail``, ``CTRL.late`` is 1, and ``late_fail`` is 0
   * - 0
     - open or stuck
     - ``ontime_fail``, and ``rx0`` or ``rx1`` is 0
   * - 1
     - short
     - ``ontime_fail`` and ``static_fail``
   * - 2
     - crosstalk
     - any other wire with ``ontime_fail``

A wire without ``ontime_fail`` has no class. The delay rule applies only when
the late compare ran, so with ``CTRL.late`` at 0 a stuck wire is open or stuck
and never delay. A wire that failed only in PRBS or checkerboard steps falls
to crosstalk, so it is counted by the repair map. Class is a property of the
whole run, and a fail event carries the class at the time of the event.

Fail events
~~~~~~~~~~~

For each pattern cycle with at least one on-time fail, the tile raises
``evt_valid`` for one cycle with the lowest failing wire, its class, the
number of failing wires (1 to 256) and the pattern cycle. The event leaves the
tile 6 cycles after the port register captured the failing word, and
``mismatch`` leaves it 2 cycles after. Both latencies are the same in every
tile, so events of one pattern cycle in several tiles reach the top together
when the tiles' markers arrived together.

Tile run control
----------------

.. list-table::
   :header-rows: 1

   * - Input
     - Effect
   * - ``run_arm``
     - Arms the incoming side. Clears evidence, counts, ``marker_seen``,
       ``rx_done`` and the frozen state. The side then waits for the marker,
       steps through the program and raises ``rx_done`` after its last
       pattern cycle.
   * - ``run_start``
     - Starts the outgoing side: marker, gap, program. Clears ``tx_done``,
       which rises after the last pattern word has been sent. Ignored while
       the tile is frozen.
   * - ``run_abort``
     - Stops both sides at once. Neither ``tx_done`` nor ``rx_done`` rises.
       Records are kept, and they can lack the compare of the last pattern
       cycle below ``RX_CYCLE``.
   * - ``freeze``
     - Once high, the tile is frozen until the next ``run_arm``, whatever
       ``freeze`` does after that. See `Freeze`_.

Freeze
------

With freeze on fail enabled (``CTRL.freeze_on_fail`` at the top), the first
pattern cycle with an on-time fail in any tile freezes all eight tiles. Let
that pattern cycle be F, with its word captured by the failing tile's port
register at edge E0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - Port register captures the failing word
   * - E1
     - Per-group mismatch flags registered
   * - E2
     - Tile ``mismatch`` register
   * - E3
     - ``mismatch`` registered in the tile's interface band
   * - E4
     - ``mismatch`` registered in the tile's freeze relay
   * - E5
     - Top ORs the eight relayed flags and latches ``freeze``
   * - E6
     - ``freeze`` registered in each tile's freeze relay
   * - E7
     - ``freeze`` registered in each tile's interface band
   * - E8
     - Tile ``freeze`` input register
   * - E9
     - No generator advances, and no record or event is updated

In every tile aligned with the failing one, compares of pattern cycles F to
F + 8 are recorded and none after them. The expected generator then holds the
state for pattern cycle F + 9, and ``RX_CYCLE`` reads F + 9. The outgoing
generators hold too, and ``stitch_tx`` keeps its last word until the next
``ARM``, also after an ``ABORT``. An ``ARM`` that ends a freeze stops the
outgoing side, which then drives zeros until the next ``START``. A frozen tile
raises neither ``tx_done`` nor ``rx_done``. Only ``run_arm`` ends the frozen
state; a start command at the top is refused while frozen.

A first fail in the last nine pattern cycles can meet the end of the program.
A tile that raised ``rx_done`` or ``tx_done`` before the freeze reached it
keeps it. When every tile raised ``rx_done``, the run ends by ``rx_done``, and
header bit 16 is set only if the freeze reached the sequencer before the last
``rx_done``. ``STATUS[3]`` and every tile's frozen state are set either way,
so ``START`` gets ``FROZEN`` until the next ``ARM``.

Tile registers
--------------

Addresses are ``reg_addr`` values. RW registers reset to the value given. RO
registers ignore writes, and unmapped addresses read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 + g
     - ``SEED[g]``
     - RW
     - ``0x1 + g``
     - [30:0] PRBS seed of group g (g = 0 to 7)
   * - 0x008 + s
     - ``PROG[s]``
     - RW
     - 0
     - [2:0] family, [31:16] length in cycles, of step s (s = 0 to 7)
   * - 0x010
     - ``CTRL``
     - RW
     - 0
     - [0] ``late``: late compare selected
   * - 0x011
     - ``STATUS``
     - RO
     - 0
     - [0] tx busy, [1] rx armed (waiting for the marker or comparing, 0 once
       ``rx_done`` rises or after ``run_abort``), [2] ``marker_seen``,
       [3] ``tx_done``, [4] ``rx_done``, [5] frozen
   * - 0x012
     - ``RX_CYCLE``
     - RO
     - 0
     - [19:0] next pattern cycle of the incoming side
   * - 0x013
     - ``TX_CYCLE``
     - RO
     - 0
     - [19:0] next pattern cycle of the outgoing side
   * - 0x020 + g
     - ``RX_STATE[g]``
     - RO
     -
     - [30:0] PRBS state of the expected generator, group g
   * - 0x028 + g
     - ``TX_STATE[g]``
     - RO
     -
     - [30:0] PRBS state of the outgoing generator, group g
   * - 0x040 + 4g + k
     - ``CLASS[g][k]``
     - RO
     - 0
     - [i] wire i of group g has class k (k as in the class table)
   * - 0x080 + 8g + e
     - ``EVIDENCE[g][e]``
     - RO
     - 0
     - [i] evidence bit e of wire i of group g: e = 0 ``rx0``, 1 ``rx1``,
       2 ``static_fail``, 3 ``aggr_fail``, 4 ``ontime_fail``, 5 ``late_fail``
   * - 0x100 + w
     - ``COUNT[w]``
     - RO
     - 0
     - [W-1:0] fail count of wire w

Writes to ``SEED``, ``PROG`` and ``CTRL`` take effect at once. The top never
passes them on while a run is active, so a tile sees no change of its program
in a run.

Configuration link
------------------

The host sends packets of 32-bit words on ``cfg_*``. Every packet gets exactly
one response on ``rsp_*``, in order.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0, header
     - [31:24] sync ``0xA5``, [23:20] opcode, [19:16] 0, [15:8] count N,
       [7:0] tag
   * - 1, address
     - [31:28] unit, [27:10] 0, [9:0] register or word address; for
       ``CMD`` the command code, and the unit field is ignored
   * - 2 to N + 1
     - ``WRITE`` only: N data words
   * - last
     - Check word: the inverse of the XOR of all earlier words of the packet

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - N
     - Action
   * - 1
     - ``WRITE``
     - 1 to 8
     - Writes N words to consecutive addresses, once the check word is right
   * - 2
     - ``READ``
     - 1 to 64
     - Reads N words from consecutive addresses
   * - 3
     - ``CMD``
     - 0
     - Runs the command given in the address word

.. list-table::
   :header-rows: 1

   * - Unit
     - Target
   * - 0 to 7
     - Tile registers of tile 0 to 7
   * - 8
     - All tiles (``WRITE`` only)
   * - 9
     - Top registers
   * - 10
     - Repair-map SRAM, read only: word address ``4 * a + k`` reads bits
       [32k + 31 : 32k] of SRAM word a
   * - 11
     - Fail-log SRAM, read only: word address ``2 * a + k`` reads bits
       [32k + 31 : 32k] of SRAM word a

A ``READ`` or ``WRITE`` must not run past address 0x3FF of its unit.

Response
~~~~~~~~

A response is a header word, then N data words for a ``READ`` that succeeded.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [31:24]
     - Sync ``0x5A``
   * - [23:20]
     - Status, see below
   * - [15:8]
     - Number of data words that follow
   * - [7:0]
     - Tag of the request (0 for a word that was not a header)

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Cause
   * - 0
     - ``OK``
     - Done
   * - 1
     - ``CHECK``
     - The check word was wrong. Nothing was written or run.
   * - 2
     - ``FORMAT``
     - A word without the sync byte where a header was due, an unknown
       opcode, N out of range, a unit out of range for ``WRITE`` or
       ``READ``, a ``WRITE`` to units 9 to 11 outside the writable top
       registers, or an unknown command. Nothing was written or run.
   * - 3
     - ``BUSY``
     - Refused, see `Requests that meet`_
   * - 4
     - ``FROZEN``
     - ``START`` while the block is frozen

After a ``FORMAT`` error on a header word, words are dropped until the next
word with the sync byte in [31:24], and no further response is given for the
dropped words. A truncated packet is detected when its expected check word
position is reached: the words of the following packet are taken as its
remainder, the check fails, and a ``CHECK`` response is given. The words
after the check position are then handled as a new packet, and are dropped
up to the next sync byte if they do not start with one.

``cfg_ready`` is low in a core reset from the edge that `Resets`_ gives, and
while a response is still waiting on ``rsp_ready``. Otherwise the link takes
one word per cycle within a packet. After a check word or a bad header it
takes at most one more word, and then holds ``cfg_ready`` low until that
packet's whole response has been taken (16 cycles for a one-word tile
``READ`` with ``rsp_ready`` high). An error in the address word (a unit out of
range, a top register that cannot be written, an unknown command) is reported
when the check word arrives. A wrong check word takes precedence, so such a
packet gets ``CHECK``. ``rsp_valid`` stays high with the same word until
``rsp_ready`` takes it.

Top registers (unit 9)
~~~~~~~~~~~~~~~~~~~~~~

Unmapped addresses read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``freeze_on_fail``
   * - 0x001
     - ``TIMEOUT``
     - RW
     - 4096
     - [19:0] marker time-out in cycles from the ``ARM``'s acceptance, the
       second ``core_clk`` edge after the edge at which its check word is
       taken; 0 waits for ever.
       Values 1 to 15 mark every tile missing, since a tile captures a
       marker 6 cycles after the ``ARM`` is accepted at the earliest. The
       sequencer sees a tile's marker 10 cycles after the tile's
       port register captures the marker word, so a marker captured fewer
       than 10 cycles before the time-out counts as missing.
   * - 0x002
     - ``STATUS``
     - RO
     - 0
     - [1:0] state (0 idle, 1 run, 2 building the map), [2] done (the last
       run and any map of it are complete, also when an ``ABORT`` ended the
       run), [3] frozen, [4] aborted (an ``ABORT`` while the map is built or
       with no run open leaves it as it was), [5] marker missing, [6] BIST
       busy, [7] tx-only run (the last run was tx-only and ended without an
       ``ABORT``, 0 while a run is open),
       [15:8] tiles whose marker is missing, [17:16] slot of the last map,
       [31:24] number of maps built, modulo 256
   * - 0x003
     - ``LOG_COUNT``
     - RO
     - 0
     - [15:0] fail events of the run, stopping at 65535
   * - 0x004
     - ``BIST``
     - RO
     - 0
     - [0] map busy, [1] map done, [2] map passed, [15:8] map's first failing
       address, [16] log busy, [17] log done, [18] log passed, [31:24] log's
       first failing address. Each first failing address reads 0 when its
       BIST passed.
   * - 0x005
     - ``BUILD_CYCLES``
     - RO
     - 0
     - [7:0] length of the last build, 88 cycles from the last ``rx_done``
       at a tile pin to the header write. Frozen and timed-out runs give the
       same figure.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Action
   * - 1
     - ``ARM``
     - Arms every tile's incoming side, clears ``freeze``, the log count and
       the frozen status, and starts the marker time-out. Opens a run if
       none is open.
   * - 2
     - ``START``
     - Starts every tile's outgoing side. Opens a run if none is open.
   * - 3
     - ``ABORT``
     - Ends the open run at once. No map is built. Events and mismatches
       that reach the center after the ``ABORT`` is accepted are dropped, so
       ``LOG_COUNT``, the log and ``freeze`` are final once ``STATUS`` reads
       idle, and a run armed right after it starts clean.
   * - 4
     - ``BIST_MAP``
     - Runs the March test of the repair-map SRAM
   * - 5
     - ``BIST_LOG``
     - Runs the March test of the fail-log SRAM

A run that was armed ends when every tile has raised ``rx_done``, has missed
its marker, or is frozen, and when every tile that was started has raised
``tx_done`` or is frozen. A tile found missing stays missing and is sent
``run_abort`` once its ``tx_done`` is seen, or at once if the run was not
started, and at the latest when the run ends. It ignores a marker after that.
A run that was only started (tx-only) ends when every tile has raised
``tx_done``, and builds no map. Use a tx-only run in the block that faces a
block with freeze on fail, because a freeze holds the frozen block's outgoing
patterns and would fill the facing block's records with false fails.

Repair map
----------

When an armed run ends, the repair-map builder writes one word for each of
the 64 groups into the run's slot and then the run's header. Slot ``r`` is
the number of maps built so far, modulo 3, so the fourth map overwrites the
first. Group g of tile t is at address ``64 * r + 8 * t + g``, and the header
of slot r at ``192 + r``. Addresses 195 to 255 are not written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Group word
   * - [31:0]
     - Failing wires: bit i set if wire i has any class
   * - [95:32]
     - Class codes, two bits for each wire, wire i at [33 + 2i : 32 + 2i];
       0 where the wire does not fail
   * - [100:96]
     - The data wire that the spare replaces
   * - [101]
     - Spare assigned
   * - [102]
     - Unrepairable
   * - [103]
     - Spare failing
   * - [104]
     - Marker missing in this tile, so the group is unrepairable
   * - [127:105]
     - 0

The spare rule: with no failing wire among 0 to 30, the group is good and its
spare is unused, whatever the spare does. With exactly one failing data wire
and a good spare, the spare is assigned to it. With one failing data wire and
a failing spare, or two or more failing data wires, the group is
unrepairable. A tile that missed its marker has all eight groups unrepairable
with bit 104 set, and its class masks are not read.

.. list-table::
   :header-rows: 1

   * - Bits
     - Header word
   * - [7:0]
     - Number of this map, counting from 0, modulo 256
   * - [15:8]
     - Tiles whose marker was missing
   * - [16]
     - Frozen run
   * - [17]
     - Late compare was selected in tile 0
   * - [31:18]
     - 0
   * - [95:32]
     - Unrepairable groups, bit ``8 * t + g``
   * - [127:96]
     - 0

The map is built from the class masks as they stand when the run ends, and
for a frozen run as they stood at the freeze. The header is written 88 cycles
after the last tile raises ``rx_done`` at its pin, and always within 120
cycles of the last pattern cycle.

Fail log
--------

For each cycle in which any tile presents a fail event, the top forms one
64-bit word and writes the first 256 of a run at addresses 0 to 255 of the
fail-log SRAM. ``LOG_COUNT`` counts every event of the run.

.. list-table::
   :header-rows: 1

   * - Bits
     - Event word
   * - [63:44]
     - Pattern cycle of the first failing tile
   * - [43:36]
     - Tile fail mask: bit t set if tile t presented an event in this cycle
   * - [35:33]
     - First failing tile (the lowest set bit of the mask)
   * - [32:25]
     - Its lowest failing wire
   * - [24:23]
     - That wire's class
   * - [22:14]
     - Its number of failing wires
   * - [13:12]
     - Slot that this run's map will take
   * - [11:0]
     - Index of the event in the run, modulo 4096

Memory BIST
-----------

Each SRAM has a March C- engine. ``BIST_MAP`` or ``BIST_LOG`` starts it; it
writes and reads the whole SRAM, sets done and passed in ``BIST``, gives the
first failing address, and leaves the SRAM all zeros. One engine runs at a
time.

Each SRAM is one memory of 256 words at every port. Since release 2.0 it is
built from macros of 128 words in two banks (specification, section Top,
Memories), and that organization shows at no port: every register, packet,
status field and latency is that of release 1.2. A BIST's first failing
address is the logical word, whichever macro holds the failing bit.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ARM`` while a BIST runs, while the map is built, or when the run is
       already armed
     - ``BUSY``
   * - ``START`` while frozen
     - ``FROZEN``
   * - ``START`` while a BIST runs, while the map is built, or when the run
       is already started
     - ``BUSY``
   * - ``BIST_MAP`` or ``BIST_LOG`` while a run is open, while the map is
       built, or while a BIST runs
     - ``BUSY``
   * - ``WRITE`` to units 0 to 8 while a run is open or the map is built
     - ``BUSY``, nothing written
   * - ``READ`` of units 10 or 11 while a run is open, the map is built or a
       BIST runs
     - ``BUSY``
   * - ``READ`` of units 0 to 7 while the map is built
     - Waits for the builder, then reads
   * - ``READ`` of units 0 to 7 during a run
     - Reads the live values
   * - ``ABORT`` while the map is built
     - ``OK``, and the build completes
   * - ``ABORT`` with no run open
     - ``OK``, and the tiles see ``run_abort``
   * - Fifth and later maps
     - Each takes the slot after the last, modulo 3

Resets
------

``core_rst_n`` and ``test_rst_n`` are asynchronous, active low, and each
passes through its own two-stage synchronizer. The tiles take ``rst`` from a
four-stage registered pipeline behind the core synchronizer. Its last three
stages have one register for each tile, so every tile leaves reset in the
same cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Every register of the core clock domain returns to its reset value:
       runs end, records, the log count, ``freeze`` and all status clear, and
       a packet in progress is dropped. ``cfg_ready`` and ``rsp_valid`` go
       low at the fourth ``core_clk`` edge after the assertion, since the
       reset passes the two synchronizer stages and one register first. They
       stay low until 8 cycles after the release, and ``cfg_ready`` rises no
       later than 12 cycles after it. SRAM contents are kept.
   * - ``test_rst_n``
     - 8 ``test_clk`` cycles
     - The Johnson counter returns to 00 at the third ``test_clk`` edge after
       the assertion, so the shift clocks stop, and they restart with
       ``shift_g0`` at the third edge after the release
       (see `Test reset in shift`_). In ``func`` nothing else changes.

A reset of one domain alone leaves the other running. Both may be asserted
together, in any order.

Scan
----

Every functional register is a scan flop, except the Johnson counter and the
``test_rst_n`` synchronizer. Each tile has ``TILE_CHAINS`` chains, and the top
has ``TOP_CHAINS`` chains of its own, which shift with ``shift_g0``.

.. list-table::
   :header-rows: 1

   * - Scan bits
     - Chains
   * - ``TILE_CHAINS * t + k``
     - Chain k of tile t, shift group ``t / 2``
   * - ``8 * TILE_CHAINS + j``
     - Chain j of the top's own logic, shift group 0

In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1), group G shifts on the
rising edges of ``shift_gG``, and each group's edge comes one ``test_clk``
period (2.5 ns) after the previous group's. ``scan_phase`` is high in the
``test_clk`` cycle that begins with a ``shift_g0`` edge, so the next three
cycles begin with the edges of groups 1, 2 and 3. Change the ``scan_in`` bits
of group G only in the cycle that begins with the group G edge. Change
``scan_en`` only in the cycle that begins with the group 3 edge, so that every
group sees the change in the same order, group 0 first.

The Johnson counter, the ``test_rst_n`` synchronizer and the ``scan_phase``
register run on ``test_clk`` and are not scanned, since they make the shift
clocks.

Test reset in shift
~~~~~~~~~~~~~~~~~~~

``test_rst_n`` reaches the Johnson counter through its two synchronizer
stages. The counter goes on stepping at the first two ``test_clk`` edges after
the assertion and returns to 00 at the third, from whatever state it is in.
The groups whose clock rises at these three edges depend on the cycle in
which you assert the reset, named by the group whose edge begins it:

.. list-table::
   :header-rows: 1

   * - Asserted in the cycle of
     - First edge
     - Second edge
     - Third edge
   * - Group 0
     - Group 1
     - Group 2
     - Group 3
   * - Group 1
     - Group 2
     - Group 3
     - None
   * - Group 2
     - Group 3
     - Group 0
     - Group 2
   * - Group 3
     - Group 0
     - Group 1
     - Groups 2 and 3

No shift clock rises after that while the reset is held, nor at the first two
edges after the release. The third edge after the release is a ``shift_g0``
edge, and ``scan_phase`` is high in the cycle that it begins. When the
counter stops, every group has taken the same number of edges since the last
restart, except after an assertion in the cycle of group 2, where groups 0 and
2 have taken one edge more than groups 1 and 3. Note that ``test_rst_n`` is
asynchronous, so an assertion or release close to a ``test_clk`` edge can
count from that edge or from the next one.
