Stitch hold split of release 1.2
================================

Release 1.1 gave the receiving side of the stitch the whole hold budget: an
incoming word could change right at the reference edge, and an outgoing word
had to hold only until it. The incoming bits' windows between setup at SS and
hold at FF came out 5 to 14 ps short, while the outgoing bits kept 86 ps or
more (``top-signoff-31``). The specification now splits the budget at 20 ps
(section Clocks, Hold across the stitch): every outgoing wire holds 20 ps
after the reference edge, and an incoming wire may change from 20 ps after
it. The mode constraints of the top carry it in ``func`` (input minimum 20
ps, output minimum -20 ps) and, against the facing group's clock, in
``shift`` and ``capture``. The tile's own stitch budgets add the top's port
buffers' least delay at FF, 27 ps in and -10 ps out, in every mode.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup, hold (ps)
     - What it showed
   * - ``top-slack-76``
     - Release 1.1's routes, ECO stage redone
     - -7.5, +1.4
     - The incoming worst bits reach +3.9 to +8.6 ps at once, but every
       outgoing path carries a hold cell of 71 ps at SS and misses setup
   * - ``tile-signoff-24``
     - ``tile-route-16``, the tile at 27 ps and -10 ps
     - hold -18.3 in ``shift`` and ``capture``
     - The tile's test-mode constraints still asked 0 ps of the incoming
       ports
   * - ``top-slack-77``
     - ``top-route-60``, on ``tile-route-16``
     - -8.5, +1.3
     - Stitch paths met (+23.9 ps in, +41.1 ps out); ``rsp_ready`` into the
       response link misses behind a port buffer that the eco hold step
       made a delay cell
   * - ``top-slack-79``
     - ``top-route-61``, on ``tile-route-17``
     - +11.7, -1.2 at TT
     - Setup met everywhere (incoming worst bits +29.7 to +40.0 ps), but 27
       incoming paths short of hold at TT behind a fit made at FF
   * - ``top-slack-80`` to ``-84``
     - ``top-route-61``, trim rounds changed
     - +6.4, +2.3 (``top-slack-84``)
     - The fit's last target and corners, below
   * - ``top-signoff-33``
     - ``top-route-62``, ``make signoff``
     - see below
     - The release

Causes and fixes
----------------

**Outgoing hold in the layout tool's timer.** The sign-off times a port
budget from the reference register's late arrival for setup and its early
arrival for hold, at outputs as at inputs. The layout tool's timer takes the
reference late for an output's hold check. On the layout of ``top-slack-76``
the same path read:

.. code-block:: text

   sign-off's timer:    u_tile_0 -> stitch_tx_0[10]  reference 318.5 ps  hold slack  +32.6 ps
   layout tool's timer: u_tile_0 -> stitch_tx_0[10]  reference 365.1 ps  hold slack  -12.1 ps

The repairs therefore padded every outgoing stitch path by the reference's
early-to-late spread at FF (47 ps at the top, 17 ps in the tile). With the
outputs holding 0 ps this had cost only window, but with 20 ps it cost the
outgoing setup. The flow constraints now ask +20 ps of the top's outgoing
stitch paths and +4 ps of the tile's, which leaves 7 ps and 3 ps of the
difference as margin. The tile then put no hold buffer on its outgoing paths
(``tile-route-17``, against 85 of 256 on ``tile-route-16``).

**The tile's test modes.** The facing tile's group edge lies at least 2.5 ns
from the tile's own, so the functional 27 ps and -10 ps are safe against the
tile's own clock in ``shift`` and ``capture``, and ``tile-signoff-25`` passes
with them.

**The link inputs.** The eco hold step resized ``rsp_ready``'s port buffer to
an HB2xp67, which cost its path into the response link 40 ps at SS. The trim
rounds now fit each link input's chain of buffers as they fit the stitch
paths (-8.5 to -4.7 ps on ``top-slack-78``, met once the tile's outgoing
paths were clean).

**Hold at TT and in flat timing.** The fit reads hold at FF in a session
that loads SS and FF. The sign-off's TT corner read 27 incoming paths 1.2 ps
short behind a fit to 1.5 ps (``top-slack-79``). With TT loaded in the trim
rounds 21 paths still read 0.4 ps short (``top-slack-81``): the sign-off
finds its reference register at each corner apart, and a session with three
corners finds one. Behind a fit to 3 ps, flat timing across the tiles'
netlists read five incoming paths 0.2 ps short at FF (``top-slack-82``),
2.2 ps below the top's session, which times the tiles by their views. The
last fit now leaves 4 ps with TT loaded (``top-slack-84``): flat timing then
reads +1.0 ps at FF. A fit to 4 ps at FF alone (``top-slack-80``) gave the
same worst bit.

**The final figures.** The top's final figures came from the router's own
extraction with the flow constraints' margins and read -26.3 ps and -5.1 ps
on ``top-route-61``, whose sign-off met setup. They now read the last ECO
stage's separate extraction with the mode constraints' port budgets and the
outgoing paths' reference spread given back: +4.5 ps and +3.6 ps on the
layout of ``top-slack-84``.

What each step of the ECO stage is worth
----------------------------------------

Each step was taken out of the release flow on the routes of ``top-route-61``,
with the rest unchanged, and the layout run through the sign-off's slack
check. The figures are the sign-off's setup slack at SS of each tile's worst
incoming bit, in ps; the outgoing bits keep 65 ps or more in every run.

.. list-table::
   :header-rows: 1

   * - Tile
     - Release flow (``top-slack-84``)
     - Without the clock round (``top-slack-87``)
     - Without the fit of the incoming paths (``top-slack-88``)
     - Without the trim rounds (``top-slack-89``)
   * - 0
     - +26.8
     - +6.2
     - +7.4
     - -13.7
   * - 1
     - +22.2
     - +12.3
     - -14.7
     - -15.0
   * - 2
     - +18.1
     - +0.2
     - -17.8
     - -18.1
   * - 3
     - +18.5
     - +3.9
     - -18.7
     - -19.2
   * - 4
     - +6.4
     - -0.8
     - -13.6
     - -13.5
   * - 5
     - +17.6
     - +1.1
     - +0.6
     - -17.6
   * - 6
     - +20.9
     - +9.0
     - -14.1
     - -15.5
   * - 7
     - +18.6
     - +10.8
     - +3.1
     - -3.8
   * - Whole run
     - +6.4, hold +2.3
     - -0.8 (1 end), hold +3.0
     - -18.7 (325 ends), hold +1.6
     - -19.2 (556 ends), hold -1.6 at FF (7 ends)

The clock round is worth 7.2 ps on the worst bit and 7 to 20 ps on each
tile's: without it every tile stays where the tree left it, and its
incoming paths carry 34 to 65 ps of hold cells at SS (median), against 0 to
27 ps behind the round. The fit of the incoming paths is worth 25.1 ps on the
worst bit: without it the trim rounds leave whole hold cells where a few ps
are missing, and 325 ends miss. The trim rounds as a whole, with both fits and their repairs, are worth 25.6 ps on the worst bit, and they close hold at FF on seven write-data paths into the fail-log SRAM that the eco hold step leaves 1.6 ps short. Every step still pays for itself on
the new budget, and all stay in the flow. Without the clock round and without
the fit, the same flow on the release 1.1 settings of the last fit
(``top-slack-85`` and ``-86``) read the same worst bits.

The tile
--------

At 27 ps in, the tile keeps hold cells on 74 of its 256 incoming stitch
paths, 74 cells in all, against 681 cells on all 256 paths in release 1.1
(three of them on ``stitch_rx[121]``, now one). Its hold buffers fell from
1,305 to 824 (2.07% to 1.25% of cell area) and its setup slack at SS rose
from +26.0 to +26.4 ps (``tile-signoff-27``, on ``tile-route-17`` rebuilt
byte for byte as ``tile-route-18``). The new tile's views changed the top's
synthesis, so the top was placed, clocked and routed again around it
(``top-route-61``, rebuilt byte for byte as ``top-route-62``). At the clock
tree stage the two tiles of each pair stay within 1.5 ps of each other, as in
release 1.1, but the pairs moved against each other: the middle pairs'
trunks came 16 ps faster at SS (273 to 274 ps against 290 ps), and the
tiles' stitch registers spread over 12.6 ps about the registers' mean at SS
and 10.1 ps at FF, against 8.0 and 4.3 ps in release 1.1 (clock tree stage
reports of ``top-route-59`` and ``-62``). The clock round then aims each tile
on its own, so this costs no window, but the top is not the same layout.

Before and after
----------------

``make -k signoff SIGNOFF_FLAGS=--record NUM_THREADS=6`` on a clean checkout
of commit ``bd17263`` rebuilt the tile of ``tile-route-17`` and the top of
``top-slack-84`` byte for byte (``tile-route-18`` and ``top-route-62``). Both whole runs end in
SIGNOFF PASS (``tile-signoff-27`` and ``top-signoff-33``):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 1118 s
         note: survivor 106 (control): rtl/top/run_sequencer.sv:238: the value after
         'end else if (accept_arm) begin' stuck at 1, in the logic of u_run_sequencer.timer_active
   PASS  drc          3 of 3 items passed, 1409 s
         note: the deck ran on 471 of the die's 2355 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=65.117 period_ns=0.714 setup_slack_ns=0.006375 hold_slack_ns=0.0022

Sign-off setup slack at SS of each tile's worst stitch bit, release 1.1 as
built (``top-signoff-31``) against release 1.2 as built (``top-signoff-33``),
and release 1.2's hold slack at FF of the worst bit in each direction, in ps:

.. list-table::
   :header-rows: 1

   * - Tile
     - Incoming, 1.1
     - Incoming, 1.2
     - Outgoing, 1.1
     - Outgoing, 1.2
     - Hold at FF, 1.2, in and out
   * - 0
     - -11.8
     - +26.8
     - +27.3
     - +65.4
     - +2.8, +14.8
   * - 1
     - -11.5
     - +22.2
     - +27.4
     - +104.6
     - +2.8, +14.2
   * - 2
     - -14.5
     - +18.1
     - +31.0
     - +103.6
     - +2.6, +16.8
   * - 3
     - -14.0
     - +18.5
     - +33.9
     - +101.8
     - +2.6, +16.4
   * - 4
     - -8.8
     - +6.4
     - +23.4
     - +104.6
     - +3.1, +20.2
   * - 5
     - -6.1
     - +17.6
     - +23.8
     - +110.6
     - +3.0, +15.0
   * - 6
     - -7.8
     - +20.9
     - +22.9
     - +106.0
     - +3.0, +14.3
   * - 7
     - -12.9
     - +18.6
     - +15.2
     - +67.4
     - +2.9, +14.9

The incoming windows (setup at SS less the cost of any missing hold) of the
worst bits rose from -14.0 to -5.2 ps to +25.6 to +40.8 ps, and to +32.1 to
+44.7 ps at each tile's best skew, which lies 2.3 to 7.0 ps later than built.
The outgoing bits lost their hold cells with the flow's corrected budget and
gained 38 to 87 ps of setup. The worst stitch bit of every tile but tile 4
keeps +17.6 ps or more, against the aim of +10 ps. At global route (route
stage of ``top-route-61``) every tile's worst bit read +32.5 to +37.2 ps at
its best skew, over the +22 ps that routing for sign-off asks. The route
stage times there with the layout tool's timer, which reads an output's
setup against the reference's early arrival, about 70 ps below the
sign-off's at SS, so its outgoing windows (6.9 to 15.9 ps as built) stand
for 75 ps or more at the sign-off.

What stays open
---------------

- Tile 4's worst incoming bit keeps +6.4 ps, under the aim of +10 ps. Its
  clock round aims it 16 ps before the registers' mean at FF, and even after
  its delay buffer is taken off and its driver is the fastest buffer of the
  menu, it ends 4.4 ps late of that aim; its worst paths then take an
  HB2xp67 of about 49 ps at SS. A faster split buffer of pair 2, or a trunk
  tap for tile 4 alone, is what would move it.
- The trim session and the sign-off disagree by up to 2.2 ps on incoming
  hold (TT reference, flat timing against the tiles' views), which the 4 ps
  of the last fit pay for at about 2.3 ps of setup for each ps at SS where
  a whole cell is needed.
- The layout tool's timer reads output budgets against the opposite
  reference arrival of the sign-off's; the flow constraints carry a fixed
  allowance for it (+20 ps at the top, +4 ps in the tile), measured on one
  layout each.
- Not run: DRC ran on 471 of 2,355 windows as the sign-off samples them; the
  SRAMs have typical-only views and are black boxes to DRC and LVS.
