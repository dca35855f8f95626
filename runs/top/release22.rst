Release 2.2: late tile events after ABORT and ARM
=================================================

Release 2.2 mends one design fault of the top's run control, restores five
checks and claims to what the requirements ask, and lays out and signs off
the top again. The tile's RTL and layout are unchanged. ``runs/runs.csv``
holds one row for each run named here.

1. ARM right after ABORT
------------------------

The run sequencer cleared the log count and ``freeze`` in the cycle in which
it accepted an ``ARM``, while the tiles' events and mismatch flags from
compares made before their ``run_abort`` arrived were still on their way
through the bands and the relays. The new bench case ``abort_rearm``, which
rides on the ``arm_start`` run, holds each outcome to the model. On the RTL
of ``2c27fee`` it fails with 212 errors:

.. code-block:: text

   ERROR 6385.302 ns cycle 8943: unit 9 address 003: read 00000008, expected 00000000 (mask ffffffff)
   ERROR 6839.406 ns cycle 9579: unit 11 address 000: read 01400000, expected 23004000 (mask ffffffff)
   BENCH FAIL: 212 errors

With every compare failing when the ``ABORT`` lands, an ``ARM`` sent 0 to 7
cycles after the ``ABORT``'s response found ``LOG_COUNT`` at 8 down to 1,
and the new run's own events were logged behind the stale ones. An
``ABORT`` alone read 69 at its response and 77 later, against the model's
63. With freeze on fail, an ``ABORT`` 4 to 6 cycles ahead of the failing
tile's capture and an ``ARM`` queued behind it left the new run frozen, with
a map built.

The mend (``58e36fd``, recorded in ``runs/rtl_freeze.rst``) drops events and
mismatches at the center for 16 cycles after every accepted ``ARM`` or
``ABORT``. The last stale event arrives 14 cycles after the ``ABORT`` is
accepted, and a new run's first mismatch no earlier than 19 cycles after its
``ARM``. The case and the other eleven runs pass on it, and the RTL checks
stay at release 2.1's figures (``top-signoff-44``).

2. Checks and claims
--------------------

- CI's flow gate (``scripts/flow_gate.py``). Hold, router markers and a
  missing or unread report now fail whatever ``signoff/pending`` says, and
  a pending row can only give a setup figure a bound. The failing inputs
  are recorded in ``tests/cases/project_checks.rst``. The release layout's
  own final timing reads +0.9 ps setup at SS and +1.2 ps hold with no router
  marker, so no bound is listed (section 3).
- Scan chains. The shift simulation and the floorplan check trace every
  chain of both levels and fail on one over 700 flops. An 800-flop tile
  chain fails both (``tests/cases/project_checks.rst``,
  ``tests/cases/check_floorplan.rst``).
- Hand-off IR reports. Each level hands off ``ir_whole``, ``ir_peak`` (the
  plan's 90.7 ns window) and ``ir_shift``, and the top ``ir_bank1`` too,
  each from the sign-off run of that window, and the manifest names the run
  and the window of each file.
- Test-mode reset crossings. Both resets are checked with the ``reset``
  scheme in ``func``, ``shift`` and ``capture`` (``top-signoff-42``, 9 of 9
  items on the rebuilt release 2.1 layout). The sign-off searches ``func``
  and ``capture``; ``shift`` only moves the chains. No reset crossing is
  taken on a reason any more.
- The sign-off claim. Over the plan's peak window the two levels add to
  more than the 2.4% that the requirement's 3% at 1.25 times the peak
  allows (section 4), so the README and the release notes say that the
  block is not signed off.

3. Top layout
-------------

The drained RTL changed the top's netlist by a 5-bit count and two gates,
and the layout came out differently. ``top-route-86`` read -12.4 ps at SS in
the flow's final timing and -11.5 ps in the sign-off (``top-slack-102``):

.. code-block:: text

   -0.0115   rsp_ready -> u_rsp_link.u_send_gate.u_icg/ENA
   -0.0039   g_band[2].u_tile_if.tile_rst -> u_tile_2/rst
   -0.0006   rsp_ready -> u_cfg_link.cfg_ready

rsp_ready's buffer chain carried a 96 ps delay cell (HB3xp67) on the net
that feeds all four of its ends. The trim's link fit kept it for the skid
register's hold, which then had 21.7 ps to spare at FF, while the clock
gate's enable, with 69.8 ps of hold to spare, missed setup behind it. The
link fit now gives a chain whose ends miss setup the cells with the most
setup, and hold repair pads only the branches that need it. A closing stage
after the trims repairs what still misses setup on the trim's separate
extraction, with the mode constraints' port budgets and the stitch nets
untouched.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup and hold
   * - ``top-route-86``
     - First layout of the drained RTL
     - -12.4 ps, +0.7 ps
   * - ``top-route-87``
     - Closing stage after the trims
     - -0.7 ps, -1.0 ps
   * - ``top-route-88``
     - Closing stage between the trims
     - -2.1 ps, -0.4 ps
   * - ``top-route-89``
     - Link fit for setup, closing stage after the trims
     - +0.9 ps, +1.2 ps

In ``top-route-87`` the closing stage met both in its own session (+1.3 and
+0.7 ps), but its rerouted link wires beside the clock root moved the
stitch reference registers 1.7 ps later, and tile 2's worst incoming bit and
four outgoing bits missed. In ``top-route-88`` the second trim's link fit
put the delay cell back. ``top-route-89`` passed the sign-off's slack check
at +0.9 ps setup and +3.7 ps hold (``top-slack-103``).

4. Sign-off of release 2.2
--------------------------

``make -k signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``e03cc3f`` with 111 GB free.
It rebuilt the tile (``tile-route-22``, its final DEF byte for byte
release 2.1's) and the top (``top-route-90``, byte for byte
``top-route-89``), and ran every sign-off target in order:

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL tile_peak (not signed off): 1 passed; open: ir; ...
           fail drop/VDD: 0.76587 % (at most 0.4), 4.82 mV at u_expected.u_group[1].previous_value[12]$_DFFE_PP_ (157.329, 2.43) [open: ...]
           fail drop/VSS: 1.1114 % (at most 0.4), 7 mV at u_group[1].u_record.count[43]$_SDFFE_PP0P_ (155.385, 46.44) [open: ...]
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The static drop of each window, as a share of the 0.63 V supply at SS:

.. list-table::
   :header-rows: 1

   * - Window
     - Tile
     - Top
     - Both levels, against 2.4%
   * - The plan's 90.7 ns peak window
     - 0.77% VDD, 1.11% VSS (``tile-signoff-38``, open)
     - 1.58% VDD, 1.80% VSS, 255.8 mW (``top-signoff-48``)
     - 2.35% VDD, 2.91% VSS (miss)
   * - The workload's whole run
     - 0.22% VDD, 0.25% VSS (``tile-signoff-36``)
     - 1.43% VDD, 1.31% VSS, 91.57 mW (``top-signoff-45``)
     - 1.65% VDD, 1.56% VSS
   * - Bank-1 window
     -
     - 1.96% VDD (12.3 mV), 1.30% VSS, 118.7 mW (``top-signoff-47``)
     - 2.18% VDD, 1.55% VSS with the tile's whole run
   * - Shift workload
     - 0.07% VDD, 0.20% VSS (``tile-signoff-37``)
     - 1.40% VDD, 1.27% VSS, 86.07 mW (``top-signoff-46``)
     - 1.47% VDD, 1.47% VSS

At 1.25 times the peak the sums are 2.94% on VDD and 3.64% on VSS against
the required 3%, so the block is not signed off. The miss is the tile's:
its grid drops nearly three times its share at the peak window's 21.03 mW,
while the top stays within its 2.0% in every window.

The worst setup paths of the top at SS in ``func``, from the whole run:

.. code-block:: text

   +0.0009   g_band[2].u_tile_if.tile_rst -> u_tile_2 (rst)
   +0.0023   stitch_rx_2[82] -> u_tile_2
   +0.0059   stitch_rx_3[11] -> u_tile_3

Stitch windows (``make stitch-windows`` on ``top-signoff-45``), worst setup
at SS of each tile, 0 to 7: incoming +22.7 +21.7 +2.3 +5.9 +10.9 +14.2
+21.3 +21.2 ps; outgoing +76.7 +77.7 +107.8 +106.7 +97.2 +88.0 +79.1 +79.5
ps.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2
   * - Top's whole run
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``LOG_COUNT`` after an ``ARM`` 0 to 7 cycles behind an ``ABORT`` in a
       failing run
     - 8 down to 1
     - 0
   * - Re-armed run after an ``ABORT`` near a first fail, freeze on fail
     - Frozen, map built
     - Open and armed
   * - Setup and hold, worst of all modes and corners
     - +1.1 ps and +3.5 ps
     - +0.9 ps and +3.7 ps
   * - The flow's own final setup and hold
     - -2.5 ps and +3.5 ps
     - +0.9 ps and +1.2 ps
   * - Worst incoming stitch bit of tiles 2 and 3
     - +6.5 and +14.8 ps
     - +2.3 and +5.9 ps
   * - Static IR, peak window, both levels
     - 2.43% VDD, 2.91% VSS
     - 2.35% VDD, 2.91% VSS
   * - Static IR, bank-1 window, top
     - 1.96% VDD, 1.45% VSS
     - 1.96% VDD, 1.30% VSS
   * - Top cell area, cells
     - 5,946.4 um2, 41,110
     - 5,813.3 um2, 40,454
   * - Top's own cells, synthesized
     - 17,685
     - 17,761

Not checked here: the sign-off searches no crossing in ``shift``, the DRC
deck runs on a sample of the windows, and the SRAM macros are black boxes to
DRC and LVS.
