Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second pass over the plan and the requirements
added cases S1 to S6. The second relay stage and the stitch clocking of the
closure round were reviewed the same way, from the requirements and the
changed plan alone, before their last runs (cases C1 to C6), and the clock
structure of release 1.1 before its runs (cases K1 to K6; K5 and K6 are cases
that held), and the stitch hold budget of release 1.2, split at 20 ps between
the two sides of the stitch, before its runs (cases H1 to H9; H8 held).
Release 2.0's area recovery, which builds both memories from 128-word macros
in two banks and cuts the die to one macro row, was reviewed from its plan
before its runs (cases M1 to M9; M7 to M9 are cases that held), and the Fix
and Covered-by columns of cases M1 and M3 to M6 give what its layout came
to. Release 2.1's plan, which gates each macro's clock, judges IR over a
second window and takes the clock round out, was reviewed before its runs
(cases R21 to R25); the Fix and Covered-by columns give what its runs came
to. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are those of
the top-level testbench, listed in its guide, *Top-level testbench*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Freeze on fail with one stuck wire: the expected values were held
       while the neighbor's stream moved on, so every wire failed, the log
       filled, ``rx_done`` never rose and no map was written. A one-cycle fail
       gave a one-cycle freeze, after which the generators resumed one step
       behind.
     - Serious
     - ``freeze`` is latched until the next ``ARM``. Every tile keeps the
       fails of the pattern cycles from F up to the edge at which the freeze
       arrives, and stops compare, records, events and generators from there
       on (*Interface* page, section Freeze). A frozen run ends with its own
       status, and its map is built from the records at the freeze.
     - Bench run ``test=freeze``
   * - R2
     - Late compare judged cycle by cycle: under walking ones a wire stuck at
       0 fails on time and equals the previous expected value, so it was
       classed as delay only.
     - Serious
     - The late compare runs every cycle, and a wire is delay only if it
       failed on time and never failed the late compare in the run.
     - Bench run ``test=classes``
   * - R3
     - Class from the pattern family could not tell a stuck wire from a
       short: both fail walking, counting and aggressor patterns.
     - Serious
     - Six evidence bits per wire and a fixed precedence for the four class
       bits.
     - Bench run ``test=classes``
   * - R4
     - One start per block could not align two facing blocks: a marker sent
       before the facing block's run began was missed, and that direction was
       never tested.
     - Serious
     - ``ARM`` arms the incoming sides and ``START`` starts the outgoing
       sides, the time-out counts from arming, and completion waits for
       ``tx_done`` and ``rx_done`` of every tile.
     - Bench run ``test=arm_start``
   * - R5
     - The two wires beside a change of direction carried equal codes when
       facing tiles were seeded alike and started together, so a short
       between them never showed.
     - Serious
     - The counting code holds the tile index and the aggressor phase is
       offset by it. Facing tiles N and 7 - N always differ.
     - Bench run ``test=classes`` (short across a direction boundary)
   * - R6
     - ``scan_en`` fixed by case analysis in every mode: the shift-to-capture
       change was never timed, and sign-off refuses an inserted enable that
       keeps one value in every mode.
     - Serious
     - ``scan_en`` is free in ``capture`` and timed as a test port against
       the group 0 clock, and the flow's own constraints leave ``scan_en``
       and ``test_mode`` free.
     - Early sign-off on the placed layouts (``tile-early-3`` and
       ``make top-early``), the ``sdc`` check and capture slack of the
       whole sign-off runs ``tile-signoff-10`` and ``top-signoff-20``
       (capture hold open by 9.8 ps at FF on relay and SRAM paths)
   * - R7
     - A BIST started just before the last pattern delayed the map by about
       2,500 cycles and lost fail-log events.
     - Serious
     - A BIST start is refused while a run or the builder is active, a run is
       refused while a BIST runs, and a BIST leaves its SRAM cleared.
     - Bench run ``test=bist``
   * - R8
     - Blanket scan rules stopped shift: the Johnson counter as a scan flop
       stops every shift clock, and a registered ``scan_en`` in the tile would
       load chain data while driving every SE pin.
     - Serious
     - The counter, the ``test_rst_n`` synchronizer and ``scan_phase`` are
       non-scan; ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` pass
       through buffers only.
     - ``make shift-sim`` through all 98 chains of the final netlists
       (``checks-6``)
   * - R9
     - The first tile outline had no room for scan, the clock tree and
       repair: 63% before the scan swap became 76 to 87% routed.
     - Serious
     - 66% is measured on the routed tile, and the outline is set from the
       first synthesis and placement.
     - ``make top-check`` (``scripts/check_floorplan.py``) on the placed
       tile, and 64.0% routed in ``tile-signoff-10``
   * - R10
     - The IR split gave the tile margin that it could not use, while the top
       read 3 to 4.7% with bumps taken as points.
     - Serious
     - 0.4% for the tile and 2.0% for the top, each bump a 16 um pad on its
       rail's M9 straps, M8 and M9 densest over the row, M7 joined to the
       tiles' M6 at every crossing, IR at SS.
     - Sign-off ``ir`` at both levels for both workloads: ``tile-signoff-10``
       and ``tile-signoff-11`` (0.24% and 0.19%), ``top-signoff-20`` and
       ``top-signoff-21`` (1.39% and 0.99%)
   * - R11
     - Saturating counts limited the peak workload and the throughput figure
       to 256 x 255 compares.
     - Serious
     - Throughput over pattern cycles from exact counts of injected fails;
       the peak window is the first 2^W - 1 cycles after a count clear.
     - Bench run ``test=workload``
   * - R12
     - Completion before the outgoing side ended.
     - Minor
     - Completion waits for ``tx_done`` too.
     - Bench run ``test=arm_start``
   * - R13
     - A truncated packet could not be detected.
     - Minor
     - Sync field, length and a trailing check word, with an error response
       and resynchronization.
     - Bench run ``test=packets``
   * - R14
     - A failing spare alone was assigned to itself.
     - Minor
     - The group stays good without a spare, with the spare-failing bit set.
     - Bench run ``test=repair_map``
   * - R15
     - 4,096 stitch ports met the tile pins without a buffer at the top.
     - Minor
     - A 12-row port-buffer strip along the south edge.
     - Sign-off ``electrical`` at the top, ``top-signoff-20``
   * - R16
     - A 182.8 um pitch put half the mirrored pins 16 to 32 nm off track.
     - Minor
     - Every tile dimension, the channel and the pitch on 1.728 um, tracks at
       offset 0.
     - ``make top-check`` (``scripts/check_floorplan.py``), router DRC at
       the top (no marker in ``top-route-49``), sign-off ``routing`` and
       ``drc`` in ``top-signoff-20``
   * - R17
     - The ``cells`` bar is twice the estimate.
     - Minor
     - None: the estimate moves by half with synthesis settings alone, and
       ``FAIL_COUNT_WIDTH`` holds the design near it. The counts are reported.
     - Sign-off ``size`` check, ``tile-signoff-10`` (32,476 cells) and
       ``top-signoff-20`` (15,535 cells)
   * - S1
     - A wire that failed only under PRBS or the checkerboard matched no class
       rule, so the builder wrote its group as good.
     - Serious
     - Crosstalk is the default class of every failing wire that no earlier
       rule matches.
     - Bench run ``test=classes`` (PRBS-only and checkerboard-only programs)
   * - S2
     - One dead bundle ended the run in error and lost the map of the other
       seven tiles.
     - Serious
     - A tile that misses its marker counts as done, its groups are marked
       unrepairable (bit 104), and the map of the others is built.
     - Bench run ``test=arm_start`` (marker time-out)
   * - S3
     - A freeze in one block holds its outgoing patterns, so the facing
       block's records fill with false fails.
     - Serious
     - Tx-only runs, and the rule that the block facing a block with freeze
       on fail runs tx-only.
     - Bench run ``test=arm_start`` (tx-only run) and ``make two-block``,
       which freezes one block while the facing block sends.
   * - S4
     - The block's own start command cleared a freeze that the neighbor's
       patterns had already caused.
     - Serious
     - Only ``ARM`` clears the freeze, and ``START`` while frozen is refused
       with ``FROZEN``.
     - Bench run ``test=freeze``
   * - S5
     - No port gave the phase of the divided shift clocks, so a tester could
       not place the ``scan_en`` change between the group 3 and group 0 edges.
     - Serious
     - The ``scan_phase`` output, timed on ``test_clk``, and the rule for
       changing ``scan_in`` and ``scan_en`` relative to it.
     - Bench run ``test=shift,shift_phases``, which releases ``test_rst_n``
       at each of the four phases of ``test_clk``, and ``make shift-sim``.
   * - S6
     - With the late compare off, every failing wire was classed as delay.
     - Serious
     - The delay rule applies only when the late compare is selected.
     - Bench run ``test=classes`` (late compare on and off)
   * - C1
     - The freeze path crosses 600 to 800 um in two halves, while the plan
       gave that distance as too far for one cycle even in two halves.
     - Serious
     - The plan states why the read and event paths take thirds (they gate
       wide words at each end and missed by up to 32 ps in halves) and that
       the freeze path, one register and the central OR, meets setup in
       halves.
     - Run ``top-slack-55`` and the whole sign-off run of record: no setup
       miss on the freeze path
   * - C2
     - The stitch window budget sized the latency for the best tile and
       rounded its spread and cost per ps of latency down (78 for 79 ps,
       0.34 for 0.36 ps).
     - Serious
     - Budget sized for the worst tile with the hold floor: about 135 ps
       less latency on both sides, 415 ps at SS.
     - Specification, section Clocks, Stitch window budget; record
       ``runs/top/closure.rst``. The latency is not cut in this round, and
       the incoming stitch paths stay listed in ``signoff/pending``.
   * - C3
     - The trunk cannot get shorter: with one tile layout for all eight,
       a pair's trunk and split reach at least 690 um to the far tile.
     - Serious
     - The budget takes the cut from the trunk's speed per um and the
       tile's tree, never its length.
     - Specification, section Clocks, Stitch window budget
   * - C4
     - The budget charges the reference register's own spread, and the plan
       did not state the external delay that hold uses.
     - Serious
     - No fix of the timing: the sign-off counts a port budget from the
       reference register's own arrival at each corner, and the budget's
       reference stays as the sign-off has it. The plan now says so and
       gives the hold-side input delay (0 ps, the specification's minimum
       then; 20 ps since release 1.2, case H9).
     - Specification, section Clocks, Stitch window budget
   * - C5
     - For a frozen run, the map could be read before the records of the
       last recorded cycles settle.
     - Minor
     - None needed in the RTL: the map of a frozen run is built from the
       records as they stood at the freeze, and the bench compares it word
       for word with the model's.
     - Bench run ``test=freeze`` (map words of the frozen run)
   * - C6
     - The floorplan table gave a tile pitch of 200.448 um, which with the
       186.624 um tile makes channels of 13.824 um, over 12 um.
     - Minor
     - Pitch corrected to 196.992 um (channels of 10.368 um), as built.
     - ``make top-check``
   * - K1
     - The window budget took 2.3 ps of setup for each ps of hold at FF, but
       with every tile near its best skew hold is traded through skew, at
       about 1.35 ps of setup for each ps at FF. Recomputed from the
       segment budgets, the worst bit reaches +9 to +11 ps, not +23, which
       leaves no margin over +10.
     - Serious
     - The prediction is replaced by measurement: the route stage writes
       every stitch path on global routes, and the windows are read at each
       tile's best skew. As built, the worst bits read -10.0 to -15.2 ps at
       best skew (``top-slack-62``), and -1.7 to -9.7 ps on release 1.1's
       layout with the hold fitted and each tile aimed at its best skew
       (``top-signoff-31``); the record locates the rest of the miss by
       segment.
     - ``make stitch-windows``; runs ``top-slack-62`` and
       ``top-signoff-31``; record ``runs/top/stitch_clock.rst``
   * - K2
     - With the stitch registers on an earlier branch, the tile's stitch
       budgets, which count from the mean of all its registers, lose 75 to
       88 ps of setup at SS on the inputs and give false credit on the
       outputs, and all 512 registers sit off the mean.
     - Serious
     - The branch's tile counted its stitch budgets from a stitch register's
       own clock pin and listed the registers as clocked apart; it passed its
       sign-off. The branch then read worse at the top and was taken out of
       the flow, so the release tile's budgets stand.
     - Runs ``tile-signoff-16`` and ``-18``; record ``runs/tile/branch.rst``
   * - K3
     - Balanced to the branch, the top's registers arrive 70 to 90 ps before
       the rest of the tile's registers, which costs hold on every path from
       the top into the tile (about 46 ps more at FF per bit) and setup on
       every path back.
     - Serious
     - None needed in this release: the branch is out of the flow, and the
       top's registers stay balanced against the tile's own tree. On a later
       branch the rest of the tile's tree must follow it (it came 15 ps
       slower at SS on the branch's layout).
     - Record ``runs/tile/branch.rst``
   * - K4
     - The skew between the branch and the rest of the tile had no bound, and
       the hold cells that it costs were not estimated (about 45 to 50 ps at
       FF on each of 256 incoming wires, about 1% of the tile's cell area).
     - Minor
     - The branch's record gives the skew and the hold cell area (1.99% of
       cell area on the branch's layout).
     - Record ``runs/tile/branch.rst``
   * - K5
     - Trunk repeater, default width and the turned-back middle trunks: the
       140 um stage at 0.30 to 0.32 ps per um, the wider width that the
       extraction does not see, and the middle pairs' 136 ps of skew at
       their natural length, over the row's 120 ps.
     - None
     - Checked, no fault.
     - Clock tree stage report of each trunk's speed
   * - K6
     - Shift-group paths (2.5 ns between groups), IR drop of the trunks
       (about 0.8 mA in all) and the SLVT share of the added cells.
     - None
     - Checked, no fault.
     - Sign-off slack in ``shift`` and ``capture``; ``ir``; ``make vt-share``
   * - H1
     - End-to-end hold across the stitch between two copies, as the sum of
       the sending side's output check and the receiving side's input check.
       The first draft took the output check against the reference's late
       arrival. The sign-off takes the early one for hold at outputs as at
       inputs (timing reports of the layout runs), so the two references'
       spreads enter with opposite signs and cancel only under the
       alignment that the 464 ps setup budgets already assume.
     - Serious
     - The margin formula now carries both spreads with their signs, for
       hold and for setup, and states the case that it leaves out (a
       sending reference late in its spread against an early receiving
       one).
     - Specification, section Clocks, Hold across the stitch; sign-off
       timing of the top in ``func``, hold at FF on ``stitch_tx_*`` and
       ``stitch_rx_*`` (``top-signoff-33``: +14.2 ps out, +2.6 ps in)
   * - H2
     - The phase error allowed between the fields was stated as 8 ps in the
       specification and 16 ps in the integration notes, with no lower
       bound, and the notes asked for aligned reference edges that chip
       integration can only set at the clock ports.
     - Minor
     - One two-sided window in both documents, -21 ps to 8 ps plus the
       wire's least delay, keeping one uncertainty of each kind for the
       crossing path, and the reference's delay from ``core_clk`` at FF and
       SS.
     - Integration notes, section Port budgets, Stitch neighbor
   * - H3
     - A tile aimed at the reference still needs the top's hold cells for
       the clock spread of the trunk and port segments that the tile and
       the reference do not share (about 33 ps at FF on an incoming path),
       and the port buffers' least delays behind the tile's 27 ps and -10 ps
       come from one layout, while the fit may choose a faster buffer.
     - Minor
     - Stated: the top's hold cells cover the tile's aim and that spread, and
       the top's own sign-off times the whole path into the tile's view, so
       a faster port buffer is caught there.
     - Sign-off of the tile at 27 ps and -10 ps (``tile-signoff-27``);
       sign-off timing of the top, hold at FF in both directions
       (``top-signoff-33``); flat timing (``checks-11``)
   * - H4
     - In ``shift`` and ``capture`` the port budget tables gave 9.0 ns
       inside the block, which holds only within one group. Against the
       facing group the setup window is 2.5 or 7.5 ns, so 1.0 ns outside on
       each side does not close the window by budgets alone.
     - Minor
     - Tables corrected to 1.5 or 6.5 ns, and the specification states
       that the window closes on the delays that each side's sign-off
       reports, not on the budgets. The test-mode budgets themselves are
       unchanged in this release.
     - Sign-off timing of the top in ``shift`` and ``capture``
       (``top-signoff-33``); flat timing in both modes (``checks-11``)
   * - H5
     - Facing tiles lie in different shift groups only while both blocks'
       Johnson counters stand in step. With the counters one or three
       periods apart, half of the bundles cross on one edge with only 20 ps
       of hold against the phase between the fields' ``test_clk``.
     - Serious
     - Both fields must release ``test_rst_n`` on the same ``test_clk`` edge
       and see ``scan_phase`` high in the same cycle before a capture that
       reads the stitch ports (specification and integration notes).
     - Requirement on chip integration; not simulated, since the two-block
       simulation runs in ``func`` only
   * - H6
     - In ``capture`` the incoming port registers are scan flops and take
       whatever a neighbor in ``func``, in reset or out of step drives, so
       the statement that only an armed incoming side reads them held for
       ``func`` alone.
     - Minor
     - Stated for ``capture``: patterns for one field alone must mask the
       incoming port registers.
     - Specification, section Hold across the stitch; integration notes
   * - H7
     - The two-block simulation connects tile N's outgoing bundle of one
       copy to tile 7 - N's incoming bundle of the other, wire k to wire k,
       on one clock with no delay, so it shows the mapping and the one-cycle
       transfer but nothing of hold across the stitch.
     - Minor
     - None in the design. Hold across the stitch is covered by each side's
       sign-off and the integration window of case H2.
     - ``make two-block`` for function; sign-off timing for hold
   * - H8
     - Window balance after the split: 20 ps of hold gives each incoming bit
       its setup back at 1.35 to 2.3 ps a ps and costs each outgoing bit
       the same, from 86 ps or more.
     - None
     - Checked, no fault in the budget. The clock round now aims each tile
       by its worst bit of both directions.
     - ``make stitch-windows`` in both directions on ``top-signoff-33``
       (incoming worst bits +6.4 to +26.8 ps, outgoing +65.4 ps and up)
   * - H9
     - Case C4 still gave the hold-side input delay as 0 ps, and the
       interface page counted the stitch budgets from the mean of "its
       registers" where the integration notes count from the top's own
       registers.
     - Minor
     - C4 points here, and the interface page names the top's own
       registers.
     - Document review
   * - M1
     - IR drop in the bay: packed in about 130 um, the six macros would draw
       48 mW through one or two VDD bumps, about 40 mA for each bump
       against about 5 mA in release 1.2. Release 1.2's 1.40% at the top,
       scaled by the load alone, gives about 2.1% against the 2.0% share.
     - Serious
     - Fixed as planned, then moved: the three pairs stand one bump pitch
       apart with the central logic between them, each midway between a VDD
       bump of the upper row and the VSS bump east of it, with the macros'
       own M5, M6 and M7 straps and M8 and M9 of 2.0 um on a 6.0 um pitch
       (specification, sections Floorplan and Power). VDD at 2.12% on the
       release layout stays open.
     - Static IR of the sign-off command on routed layouts of the
       floorplan, against a copy of the limits without release 1.2's two
       macros (``top-ir-1`` to ``top-ir-6``, without the tiles' power, and
       ``top-ir-7`` on the release layout with it: 2.12% on VDD and 1.90%
       on VSS); the sign-off's own ``ir`` check cannot run against the
       locked limits
   * - M2
     - The read multiplexer's select, loaded beside the address register,
       takes the next address's bit 7 at the edge at which the macros
       sample the current one, so a fault-free March C- read element fails
       at word 127 going up and at word 128 going down.
     - Serious
     - The select is bit 7 of the address that the macros sample, taken
       into a flop at that same edge, so it always picks the bank that
       updated its outputs last.
     - Bench runs ``test=bist`` and the sign-off's ``bist_fault`` run, and a
       stuck bit in each of the six macros in ``make bench-extra``
   * - M3
     - Supply of the macros. M6 straps lie only in the top's own area and
       the dense M5 straps only over the macros, and M5 and M7 both run
       vertically, so no layer joins a macro's M5 straps to M7 over the
       macro. A macro's 12.7 mA, drawn evenly along its 29 M4 rails of each
       supply, leaves only at its lower edge: 13 straps of 0.12 um at the
       kit's M5 resistance (19.3 ohm per um at 0.024 um) give 0.30 ohm per
       um, so 12.7 mA x 0.30 x 21.6 / 2 = 41 mV, 6.5% of 0.63 V, against
       the top's 2.0% (12.6 mV). The seven rows under the macros (1.89 um)
       hold at most one M6 strap of one rail at a 5.4 um pitch. The bump
       over each pair, which case M1's fix relies on, cannot reach the
       macros directly.
     - Serious
     - The case's premise does not hold for the layout: the core's M6
       crossed every macro, three straps of each rail. The macros' own grid
       now adds M6 straps at a 2.7 um pitch and M7 straps at 2.16 um over
       each macro, joined to the macro's M5 straps and to M8 (specification,
       section Power).
     - The same static IR runs on routed layouts of the floorplan
   * - M4
     - North pins against the bay's M5 straps. The span from 628.416 to
       936.576 um holds exactly 271 slots clear of the pairs (51, 85, 85
       and 50 in the four islands) for 271 ports, with no spare. The top's
       M5 straps (0.12 um, two rails at a 5.4 um pitch) run to the north
       edge in the islands. Since 5.4 um is 9.375 slot steps, the straps
       of each rail take every offset to the slot grid in steps of 72 nm,
       and three straps in eight of each rail come within 96 nm of a slot
       (half the strap, half the pin and the 24 nm spacing). That is six
       slots in every 43.2 um, about 21 of the 271, so about 21 ports
       have no legal slot in the span.
     - Serious
     - Held in the layout: the supply grid is laid after the pins and
       stops each M5 strap short of a north pin, so all 271 ports keep
       their slots, and the router left no violation at the north edge.
     - The sign-off's ``routing`` and ``drc`` checks on the release
       layout
   * - M5
     - Clock cells in the new bay. The middle pair stands at the center, so
       with 98 scan inputs and a 34-wire link first in the pin order,
       ``core_clk`` takes a slot at about x = 755.1 um, not the center,
       and the five multiplexers at the center fit only in the seven rows
       under the pair: about 51 um more on the shared segment, about 18 ps
       at SS, of which about 2.5 ps of spread comes off every stitch
       bit's window. On the outer trunks, from the center to the pair's
       middle at x = 191.8 um, three BUFx12f (near x = 503, 363 and 223
       um) and the BUFx24 split lie outside the bay, where the plan has no
       rows above the band and the channel under the split is blocked.
     - Minor
     - The pin order puts each tile's scan ports on the tile's side of the
       center (specification, section Floorplan, Macro row), and the
       multiplexers stand where placement puts them near ``core_clk`` once
       the port-buffer strip is blocked during global placement. Trunk
       cells outside the bay are legalized into the band's top rows, as in
       release 1.2.
     - Clock tree stage report of each trunk's cells and latency;
       ``make stitch-windows`` on the routed layouts
   * - M6
     - Counts of the top's own logic disagree: 6,879 flops and chains of
       at most 688 in section Tile, 6,886 flops in section Sizes, and
       17,644 and 17,654 cells. With release 2.0's two select flops the
       top has 6,888 flops, so its ten chains hold up to 689.
     - Minor
     - One figure each in the specification: 6,888 flops, those of the
       synthesis of ``609dfff`` (record *RTL freeze*) and the two select
       flops, in ten chains of at most 689, within 700. The synthesized
       cell count of release 2.0 will come from its sign-off run.
     - Sign-off ``size`` check; ``make shift-sim`` through all chains
   * - M7
     - Read path through the bank multiplexer at SS: 714 - 21 = 693 ps,
       of which the macro's 218 ps (one value at every corner in the kit
       model), the 2:1 multiplexer (about 25 ps), up to 250 um of buffered
       wire to ``sram_data`` or the BIST compare (about 90 ps), setup
       (about 20 ps) and 5% derate take about 370 ps, which leaves over
       300 ps for clock skew. The select flop reaches the 128 selects of
       the repair map across both gaps in about 130 ps, before the data.
     - None
     - Checked, no fault.
     - Sign-off setup and hold of the top at SS and FF on the macro and
       select paths
   * - M8
     - The bank select of case M2's fix across word 128: up through
       (r0,w1), r127 and w127 leave the select at 0, r128 loads 1 at the
       edge at which bank 1 samples and the compare takes word 128 one
       edge later; the read-only element gives r127 then r128, and going
       down r128 then r127, each with the select of the bank just read;
       w127 then r128 gives the same. A write shows the old word, as the
       256-word macro did, and with the wrapper idle both the select and
       the macros hold.
     - None
     - Checked, no fault.
     - Bench runs ``test=bist`` and ``bist_fault``; a stuck bit in each
       of the six macros in ``make bench-extra``
   * - M9
     - Outline and bay: 1,565.568 x 83.700 um is 131,038 um2, within
       136,000 um2; 310 rows puts the macro pins on the M4 tracks and no
       count of rows from 303 to 309 does. The bay holds about 5,870 um2
       of rows (four islands and three gaps of 242.7 um in all over the
       21.6 um macro row, and the seven rows below), about 43% for the
       2,500 um2 of central logic. The 15.552 um gap exceeds the 9.94 um
       that 276 wires need.
     - None
     - Checked, no fault.
     - ``make top-check``; placement and routing of the top
   * - R21
     - The clock-tree stage took every macro's clock pin off the tree and
       hung it on a buffer of its own, so with gates in the RTL it would
       clock each macro ungated again, the gates would drive nothing and the
       routed netlist would differ from the RTL.
     - Serious
     - The stage takes each gate's clock input, not the macro's pin, off
       the tree, hangs it on its own buffer fed from a net inside the tree,
       stands the gate beside the macro's clock pin, reports the macros'
       clocks and input hold again, and stops if a macro's pin is not
       driven by its own gate (specification, section Clock structure).
       Fed as in release 2.0, the gate's 42 ps put the macros' clocks 45 to
       77 ps late and the fail log's read path 83 ps short
       (``top-route-75``); the buffer's net is now chosen by its arrival.
     - Equivalence of the routed netlist in the whole sign-off run
       (``top-signoff-38``); the idle macros' clock power in its power
       report; the stage's stop seen on a bypassed gate
       (``tests/cases/macro_gates.rst``)
   * - R22
     - The gates' IR gain depends on the window: in the sign-off's window
       the fail log's bank 1 is mostly idle, while events 128 to 255 of the
       workload's third run write it in every cycle.
     - Serious
     - Static IR at peak is judged over the sign-off's window and over the
       bank-1 window of the same workload (``signoff/top_bank1.toml``,
       5,569.0 to 5,660.5 ns, checked against the bench by ``make
       bank-window``), the worse being the figure; the M5 straps over each
       macro's feed point are made in every case. Review in the runs: the
       sign-off's window is the workload's whole run, not a 127-cycle
       window, since no configuration names the bench's peak figures
       (record *Release 2.1*, section 3).
     - ``ir`` of ``top-signoff-38`` (1.51% VDD) and of the bank-1 run
       (``top-signoff-40``, 1.96% VDD)
   * - R23
     - The trunks' branches are alike, and the clock round makes them
       unalike; tiles 2 and 3 keep +3.0 and +2.2 ps.
     - Serious
     - Read stage by stage, the second pair's last trunk wire carried 18 fF
       of coupling to the band's signals, which the balance on global routes
       does not see. Without the clock round the tiles came 50 to 57 ps
       before the registers' mean as built, with a spacing rule on the
       trunks or without it, and the layouts without it missed timing in
       three approaches (record *Release 2.1*, section 5). The round stays;
       tile 2's worst incoming bit reaches +6.5 ps and tile 3's +14.8 ps
       on the release layout, under the +10 ps aim for tile 2 (listed).
     - ``make stitch-windows`` on ``top-signoff-38``; sign-off slack
   * - R24
     - Single macros a bump apart span 532 um against the bay's 345.6 um
       and leave no place for a read multiplexer between the banks.
     - Minor
     - The fallback stands with its spacing, to be used only if the first
       two changes leave less than 0.1% of margin. The bank-1 window reads
       1.96% on VDD on the release layout, 0.04% under the share: less than
       that margin, and the fallback was not built in this release (listed).
     - IR runs of the first two changes (``top-ir-12`` to ``-15``) and of
       the release (``top-signoff-38`` to ``-41``)
   * - R25
     - The plan paired 2.12% with 13.2 mV, which belongs to the run without
       the tiles' power.
     - Minor
     - 2.12% and 13.4 mV throughout, from ``top-ir-9`` in the project.
     - Document review
