RTL freeze
==========

The RTL is frozen at commit ``6ad344e``. Every file under ``rtl/`` stands as
that commit left it, and from here on each RTL change needs a reason from a
report, a review or a failing test, named in its commit message. Coverage
and mutants run in CI on every landing (``scripts/ci.sh``, steps
``function_tile`` and ``function_top``).

The first full pass through layout and sign-off called for these RTL changes:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``b93b2da``
     - A relay stage between each tile's band and the central logic
     - Placed timing of the 700 um hops between the row ends and the bay
       (record ``relay.rst``)
   * - ``f9694e3``
     - Ten scan chains at the top
     - Chain length and balance after the scan swap of the top's flops
   * - ``6ad344e``
     - A register for each tile in the last reset stage
     - Setup of -208.8 ps at SS from the single last reset register into the
       rst pins of all eight tiles (whole run ``top-signoff-11``)

Second relay stage
------------------

Commit ``609dfff`` is the first RTL change after the freeze. Its reason is
the whole sign-off run ``top-signoff-20``, whose setup report at SS in
``func`` has 63 misses besides the 2,048 incoming stitch paths. The worst of
each kind, as slack in ns from start to end:

.. code-block:: text

   -0.031843  rsp_ready -> u_rsp_link.rsp_data[6]/D
   -0.031722  g_relay[0].u_tile_relay.rdata[8]/QN -> u_tile_bus.rdata[8]/D
   -0.026945  g_band[0].u_tile_if.mismatch/QN -> u_freeze_ctrl.freeze/D
   -0.020370  g_relay[0].u_tile_relay.evt_valid/QN -> u_fail_log_writer.u_event_gate.u_icg/ENA
   -0.018868  u_sram_fail_log.u_macro/rd_out[0] -> u_rsp_link.store[1][0]/D
   -0.015117  cfg_data[12] -> u_cfg_link.word[12]/D
   -0.014069  u_reset_sync.tile_copy[0]/QN -> u_tile_0/rst
   -0.012920  u_reset_sync.tile_pipe[0]/QN -> g_band[7].u_tile_if.mismatch/D

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup
     - Ends
   * - ``rsp_ready`` into the response queue and its output
     - -31.8 ps
     - 31
   * - Relay of tile 0 into the tile bus's read data
     - -31.7 ps
     - 9
   * - Band mismatch of tile 0 into the freeze latch
     - -26.9 ps
     - 1
   * - Relay valids into the central clock gates
     - -20.4 ps
     - 2
   * - SRAM read data into the queue
     - -18.9 ps
     - 2
   * - ``cfg_data`` and ``cfg_valid`` into the link
     - -15.1 ps
     - 6
   * - Reset pipe into the end bands and the tiles' ``rst`` pins
     - -14.1 ps (-12.9 ps into band 7)
     - 10
   * - Relay of tile 0's ``rx_done`` into the run sequencer
     - -6.8 ps
     - 1
   * - Fail log writer's mask into its SRAM data word
     - -2.8 ps
     - 1

The last one lies inside the central logic and is left to the layout. The
change removes the others in the RTL:

- Every tile path has two relay stages, ``g_relay[t].u_inner_relay`` and
  ``u_outer_relay``, placed at a third and two thirds of the way between the
  band and the bay. They carry requests, read data, status, events, run
  controls and the tile's own reset pipeline.
- The freeze path takes one stage each way, ``g_relay[t].u_freeze_relay``,
  on the mismatch flag and on ``freeze``. Two stages would take it past its
  limit.
- The response queue hands its words to an output register and one skid
  word, so ``rsp_ready`` reaches only that stage and ``cfg_ready``.
- Every ``cfg_*`` pin goes straight into a register.
- The SRAM read data is registered before the queue, one cycle more on an
  SRAM read.
- ``u_reset_sync`` keeps the two synchronizers and the ``core_reset``
  register. The tiles' reset continues through both relay stages to a last
  register in each tile's band, four stages in all, and every tile still
  leaves reset in the same cycle.
- The band sends each read valid a cycle ahead of its word, so no central
  clock gate takes its enable from a relay.

Every tile keeps one latency, and both latencies that the requirement bounds
stay inside their limits. The synthesized counts before the change are those
that ``top-signoff-20`` read.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Frozen RTL
     - ``609dfff``
   * - Freeze, from the capture of a failing word to the first held edge
     - 10 cycles
     - 7 cycles
     - 9 cycles
   * - Map header, from the last ``rx_done`` at a tile pin
     -
     - 85 cycles
     - 88 cycles
   * - Map header, from the capture of the last pattern cycle
     - 120 cycles
     - 86 cycles
     - 89 cycles
   * - Tile read, from issue to read data at the center
     -
     - 10 cycles
     - 12 cycles
   * - Top's own cells, synthesized
     -
     - 15,535
     - 17,654
   * - Top's own registers, synthesized
     -
     - 5,776
     - 6,886

In a frozen run the header is written 94 cycles after the capture of the
last recorded pattern cycle. Of the 6,886 registers, the five on
``test_clk`` stay out of the chains, which leaves ten chains of 688 and 689
flops against the limit of 700.

Partial sign-off runs (``--only``) on the RTL of ``609dfff`` pass the design,
bench, coverage and mutant checks:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
         lines 99.59 %, 1216 of 1221; branches 99.32 %, 438 of 441
   PASS  mutants      2 of 2 items passed
         all 29 of 30 caught; control 19 of 20 caught

The first run of the mutant check stopped before any mutant, because the
``reset_start`` script's confirmation of a random start cannot pass on the
fixed start state of the mutant build. That confirmation moved beside the
sign-off (commit ``299205e``), and the mutant check then passed on its own.
The survivors are the two of the earlier runs, a bit of
``u_log_bist.first_fail`` stuck at 0 and a value stuck at 1 in the logic of
``u_run_sequencer.timer_active``.

Layout, timing, equivalence, power and IR were not part of these runs. The
layout results of the change come in the next runs' records.

What the freeze leaves open
---------------------------

The top is not signed off (``README.rst``). Of the 63 misses of
``top-signoff-20`` that are not stitch paths, ``609dfff`` removes 62 in the
RTL. Whether the layout closes the last one and meets timing on the new
stages is for the next runs. The 2,048 incoming stitch
paths, whose window is negative at the clock latency of this floorplan
(record ``top/latency.rst``), take no RTL change, since the ports are
registered at once on both sides.

Memories from 128-word macros
-----------------------------

Commit ``bb96006`` rebuilds ``sram_repair_map`` and ``sram_fail_log`` from
``fakeram7_128x64`` macros of 128 words in two banks. Its reason is the area
recovery of release 2.0. The released die was 55% empty, because its height
was set by the 84 um repair-map macro, and one row of 21.6 um macros cuts it
to 1,565.568 x 83.700 um (specification, section Floorplan).

- The repair map takes four macros, ``u_bank0_low``, ``u_bank0_high``,
  ``u_bank1_low`` and ``u_bank1_high``, and the fail log two, ``u_bank0``
  and ``u_bank1``. Address bit 7 selects the bank.
- An access, functional or from the BIST, enables only the addressed bank.
- The read multiplexer's select ``bank_select`` loads bit 7 of the address
  that the macros sample, at that same edge, so back-to-back reads across
  word 128 keep their data. The review of the plan found that a select
  loaded beside the address register would fail a fault-free March C- read
  element at word 127 (design review, case M2).
- The read data passes this one 2:1 multiplexer before the registers that
  already took it, so the ports, the registers and every latency stay as in
  release 1.2. The top's own logic gains the two select flops, both in the
  scan chains.

The change passes the RTL checks at their bars again, in release 2.0's
whole sign-off runs from a clean checkout of ``6f57415``:

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Release 1.2, ``top-signoff-33``
     - Release 2.0, ``top-signoff-35``
   * - Equivalence of the sign-off netlist to the RTL
     - Proved
     - Passed
     - Passed (6 of 6 items)
   * - Mutants caught by the top's bench, all and control
     - At least 85% and 70%
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 106, as before)
   * - Coverage of the top's bench, lines and branches
     - 90%
     - 99.8%, 99.5%
     - 99.84%, 99.55%
   * - Mutants and coverage of the tile's bench, which holds the top's
       wrappers
     - As above
     - 30 of 30, 20 of 20; 100%, 99.35% (``tile-signoff-27``)
     - 30 of 30, 20 of 20; 100%, 99.35% (``tile-signoff-29``)

The bench's BIST runs pass in the sign-off (``test=bist`` and the
``bist_fault`` run, which reaches the repair map's ``u_bank0_high`` and the
fail log's ``u_bank1``), and ``make bench-extra`` finds a stuck bit in each
of the other four macros at its logical word (``tb/README.rst``).

Release 2.1: the SRAM macros' clock gates
-----------------------------------------

Release 2.1 changes the RTL after freeze once more, with the IR report as its
reason. On release 2.0's layout the sign-off's own ``ir`` check, run against
the corrected locked limits, reads 2.12% on VDD (13.4 mV at the fail log's
bank 1) against the top's 2.0% share (``top-ir-9``), and the bank-1 window of
the peak workload 2.11% (``top-ir-10``). Each macro's Liberty counts 1.345 pJ
of clock-pin energy on every edge whether or not the macro is enabled, 3.77
mW of each macro's 3.90 mW in those runs, while at most one bank of each
memory is accessed in a cycle.

- Each of the six macros takes its clock through a ``clock_gate`` of its own
  in its wrapper, enabled by its bank enable (the signal on its ``ce_in``),
  with ``scan_en`` as the test enable, as every other gate of the top. The
  wrappers gain a ``scan_en`` input, which the top ties to its own port.
- The bank-select flop, the registers that take the read data and the BIST
  engines stay on the free clock. An idle macro holds its output word, so
  the select still picks valid data (specification, section Memories).
- No port, register or latency changes; the netlist gains six clock gates.

The RTL checks on the gated RTL (``top-signoff-37``, ``--only
lock,design,bench,mutants,coverage``, and the tile's whole run
``tile-signoff-32``, whose bench harness holds the top's wrappers):

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Release 2.0
     - Release 2.1 RTL
   * - Top bench runs
     - All pass
     - 16 of 16
     - 16 of 16
   * - Mutants caught by the top's bench, all and control
     - At least 85% and 70%
     - 30 of 30, 19 of 20
     - 30 of 30 (3 more proved equivalent), 19 of 20 (survivor 106, as
       before)
   * - Coverage of the top's bench, lines and branches
     - 90%
     - 99.84%, 99.55%
     - 99.84%, 99.56%
   * - Tile's whole run, bench harness with the gated wrappers
     - SIGNOFF PASS
     - ``tile-signoff-29``
     - ``tile-signoff-32``: SIGNOFF PASS, 28 passed

Equivalence of the routed netlist to the RTL, with the gates in place, is
judged in the release's whole sign-off run (record *Release 2.1*).

Release 2.2: draining the tile paths after ABORT and ARM
---------------------------------------------------------

Release 2.2 changes the RTL after freeze with a failing bench case as its
reason. The run sequencer cleared the log count and ``freeze`` in the cycle
in which it accepted an ``ARM``, while the events and mismatch flags of
compares that the tiles had made before their ``run_abort`` arrived still
reached the center for up to 14 cycles. An ``ARM`` sent right after an
``ABORT`` therefore counted and logged them as the new run's first events,
and with freeze on fail a late mismatch froze the new run and built its map.
After an ``ABORT`` alone, ``LOG_COUNT`` went on rising while ``STATUS`` read
idle.

- The run sequencer loads a 16-cycle drain count (``DRAIN``) on every
  accepted ``ARM`` and ``ABORT``, and while it runs the fail-log writer
  drops the events that reach it and the freeze control ignores mismatches.
- A new run's first mismatch reaches the center 19 cycles after its ``ARM``
  at the earliest, and its first event 24, so a run loses nothing of its own.
- No port, register or latency changes. The netlist gains the 5-bit count
  and two gates.

The bench case ``abort_rearm`` rides on the ``arm_start`` run (``tb/README.rst``).
On the RTL of commit ``2c27fee`` it fails:

.. code-block:: text

   ERROR 6385.302 ns cycle 8943: unit 9 address 003: read 00000008, expected 00000000 (mask ffffffff)
   ERROR 6839.406 ns cycle 9579: unit 11 address 000: read 01400000, expected 23004000 (mask ffffffff)
   BENCH FAIL: 212 errors

There ``LOG_COUNT`` read 8 down to 1 after an ``ARM`` sent 0 to 7 cycles
after the ``ABORT``'s response, an ``ABORT`` alone read 69 at its response
and 77 later against the model's 63, and with freeze on fail an ``ABORT``
4 to 6 cycles ahead of the failing tile's capture left the re-armed run
frozen. On the mended RTL (commit ``58e36fd``) the case and the other eleven
runs pass.

The RTL checks on the drained RTL, before the case (``top-signoff-43``) and
with it on the ``arm_start`` run (``top-signoff-44``), both ``--only
lock,design,bench,mutants,coverage``:

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Release 2.1
     - Release 2.2 RTL
   * - Top bench runs
     - All pass
     - 16 of 16
     - 16 of 16
   * - Mutants caught by the top's bench, all and control
     - At least 85% and 70%
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 106, as before)
   * - Coverage of the top's bench, lines and branches
     - 90%
     - 99.84%, 99.56%
     - 99.84%, 99.56%

No mutant of the sample fell in the drain count or its two gates. The RTL of
commit ``2c27fee``, which has no drain, fails the case as shown above.
Equivalence of the routed netlist to the drained RTL is judged in the
release's whole sign-off run (record *Release 2.2*).
