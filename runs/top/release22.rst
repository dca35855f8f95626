Release 2.2: late tile events after ABORT and ARM
=================================================

Release 2.2 mends one design fault of the top's run control, restores five
checks and claims to what the requirements ask, and lays out and signs off
the top again. The tile's RTL and layout are unchanged. ``runs/runs.csv``
holds one row for each run named here.

1. ARM right after ABORT
-----------------------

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
