Top clock latency and the stitch windows
========================================

The whole sign-off run ``top-signoff-11`` (layout ``top-route-32``) missed
setup by 208.8 ps at SS on the last reset register into tile 0, and the
outgoing stitch ports by 150.4 ps. The record ``stitch_budget.rst`` traced
the stitch misses to the 5% derates on a register mean of 607 ps at SS. This
round shortened the clock latency at both levels, took corner mismatch out of
the tile balance, and made the RTL change that the reset path called for. The
outgoing stitch ports now meet their budget, and the incoming ones miss setup
by up to 73.1 ps at SS, with their hold padded first.

What the latency costs
----------------------

A port budget counts from a reference register near the registers' mean
arrival. On an input port the timer gives no credit for a common clock path
between that register and the capturing register, so the whole latency of
both sides is derated. The early and late arrivals of a register behind a
clock gate also lie further apart than 10%: 469.4 ps and 548.2 ps at SS for
the reference register of run 40, about 16% of its latency. Every ps of
latency therefore costs an incoming stitch path about 0.16 ps at SS for setup
and, at FF, about 0.1 ps of hold, which a hold buffer buys back at 1.8 times
its FF delay at SS. The incoming side pays twice, since its hold at FF and its
setup at SS both bind.

Changes
-------

- Tile: the clock tree is built of SLVT buffers only, and hold repair uses
  SLVT buffers only (tile runs 11 and 12). The tile's insertion fell from
  246.2 ps to 163.0 ps at SS and from 138.9 ps to 108.2 ps at FF.
- Register tree: BUFx24 at the root and BUFx12f below, SLVT. Its own mean
  fell from about 475 ps to 425 ps at SS, below the tiles' trunk and tree, so
  the balance now adds delay at its root until the mean reaches the tiles.
- Group clocks: each shift group clock drives its multiplexers from one
  buffer. The builder had put five buffers in front of the top's multiplexer
  only, which made the first pair of tiles 60 ps early in shift; hold repair
  then padded their stitch ports, and the functional mode paid for it.
- Balance: the offset of each tile's stitch registers from the mean is
  averaged over SS and FF. The trunks' wires keep their delay at FF while the
  cells speed up, so tiles balanced at SS alone came 10 to 25 ps late at FF.
- Hold cells: an RVT hold buffer costs about 2.1 times its FF delay at SS,
  derates included, an LVT one 1.9 times and an SLVT one 1.8 times. The tile
  takes SLVT hold buffers. The top took them too in runs 38 to 47, which put
  its SLVT share at 46.4% of its instances, over the limit of 32%, so its
  hold cells are LVT from run 48 on (30.0%).
- Repair on the extracted routes: the setup step leaves the stitch nets
  alone, since what it sped up there the hold step padded again, and more;
  the hold step no longer repairs slew, which had strung slow buffers on a
  350 um relay wire and lost up to 270 ps at SS.
- Test modes: each stitch bundle is budgeted against the group clock of the
  neighbor's facing tile (group 3 - N/2) instead of group 0. Against group 0,
  tiles 0 and 1 needed 17 ps more hold at FF on their incoming ports, through
  a reference path that runs through the Johnson counter without credit.
- Flow constraints: the scan inputs are bounded as the scan outputs were,
  and the incoming stitch paths carry a minimum delay of -10 ps, because the
  router's timer reads their hold up to 12 ps better than the sign-off.
- RTL: the last reset stage has a register for each tile, held in its relay
  fence (commit ``6ad344e``).

Runs
----

Runs 33 to 43 were judged at global route and on extracted routes by timing
scripts outside the flow. Runs 44 to 49 are the committed flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Register mean SS
     - Worst setup, hold at global route
     - Result
   * - 33
     - new tile views and reset copies, the flow of run 32
     - 517.4 ps
     - -56.6, -3.2 ps
     - reset path gone
   * - 34
     - strong register tree, BUFx24 trunk every 150 um
     - 507.8 ps
     - -41.2, -18.7 ps
     - trunk no faster than BUFx12f every 100 um
   * - 35
     - BUFx24 trunk every 150 um alone
     - 516.4 ps
     - -37.8, -23.1 ps
     - as 34
   * - 36
     - group clocks from one buffer, balance over SS and FF
     - 515.8 ps
     - -46.8, -15.7 ps
     - tiles 6 to 27 ps late at FF once routed
   * - 37
     - as 36 with trunk stages every 75 um
     - 543.2 ps
     - -55.7, -15.7 ps
     - SS to FF swing 8 ps instead of 14, but 28 ps more latency
   * - 38
     - as 36 with SLVT hold cells
     - 515.1 ps
     - -47.1, -10.8 ps
     - incoming setup medians -12 to -37 ps on extracted routes
   * - 39
     - as 38 with the strong register tree
     - 507.8 ps
     - -37.9, -6.9 ps
     - routed hold step lost 231 ps on a relay wire
   * - 40
     - stitch nets left out of hold repair until the extracted routes
     - 507.8 ps
     - -35.7, -31.8 ps
     - routed hold step padded incoming ports 12 to 26 ps over
   * - 41
     - as 40 with trunk stages every 75 um
     - 535.6 ps
     - -31.4, -33.1 ps
     - as 40
   * - 42
     - trunk wires at twice width and spacing, BUFx24 every 150 um
     - 493.7 ps
     - -24.0, -13.9 ps
     - first pair 29 to 42 ps late once routed
   * - 43
     - as 42 with BUFx12f every 100 um
     - 480.0 ps
     - -17.1, -6.1 ps
     - first pair 34 to 43 ps late once routed
   * - 44
     - commit ``512ebc9``
     - 507.8 ps
     - -37.9, -6.9 ps
     - final -88.2 ps, hold +1.6 ps (flow)
   * - 45
     - test-mode budgets against the facing group (``bb87042``)
     - 507.8 ps
     - -33.4, -4.5 ps
     - final -53.2 ps, hold +1.4 ps (flow)
   * - 46
     - scan input bound, stitch hold margin (``feeb484``)
     - 519.8 ps
     - -34.4, -7.9 ps
     - final -84.6 ps, hold +2.2 ps (flow)
   * - 47
     - link inputs 40 ps tighter in the flow (``f3cd480``)
     - 520.3 ps
     - -45.4, -1.7 ps
     - final -68.9 ps, hold +1.9 ps (flow)
   * - 48
     - LVT hold cells at the top
     - 520.3 ps
     - -47.0, -4.4 ps
     - the routed setup step's slew repair lost 294.8 ps on tile 0's relay wire
   * - 49
     - routed setup step kept to BUFx4 and up (``5c890e2``)
     - 520.3 ps
     - -47.0, -4.4 ps
     - final -81.0 ps, hold +2.2 ps (flow); SLVT share of the top 30.0%

The wide trunk wires of runs 42 and 43 were priced at the default width on
global routes, so the balance put the tiles 30 to 40 ps late once they were
routed. On the extracted routes of run 43, with every tile moved to the
mean, the incoming ports would still have missed by about as much as in run
40, so wide wires were not taken further.

The stitch windows
------------------

On the routed layout of run 40, before any hold cell on a stitch path, each
bit's window was computed as its setup slack at SS plus 1.8 times its hold
slack at FF where that is negative (the setup an SLVT hold cell costs):

.. list-table::
   :header-rows: 1

   * - Tile
     - Incoming, median
     - Incoming, worst bit
     - Outgoing, median
     - Outgoing, worst bit
   * - 0
     - -7.1 ps
     - -17.7 ps
     - +24.8 ps
     - +14.2 ps
   * - 2
     - -4.0 ps
     - -30.7 ps
     - +30.3 ps
     - +19.6 ps
   * - 4
     - -4.3 ps
     - -14.8 ps
     - +37.7 ps
     - +27.0 ps
   * - 6
     - -2.5 ps
     - -12.9 ps
     - +34.3 ps
     - -14.2 ps

These are the router's timer, which reads the incoming hold up to 12 ps
better than the sign-off, so the incoming windows are about 20 ps smaller
still. Moving a tile's clock trades the incoming side against the outgoing
side only at setup, while the incoming hold pays 1.8 times over, so no
balance closes the incoming ports. The outgoing ports meet their budget at
the sign-off.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-signoff-11`` (run 32)
     - ``top-signoff-15`` (run 45)
     - ``top-signoff-16`` (run 46)
     - ``top-signoff-18`` (run 47)
     - ``top-signoff-20`` (run 49)
   * - Setup at SS
     - -208.8 ps, 1,956 ends
     - -259.6 ps (scan input), -45.3 ps on the stitch inputs
     - -85.9 ps, 2,095 ends
     - -60.3 ps, 2,091 ends
     - -73.1 ps, 2,111 ends
   * - Outgoing stitch ports
     - -150.4 ps
     - met
     - met
     - met
     - met
   * - Hold at FF
     - -7.5 ps, 390 ends
     - -10.6 ps, 1,064 stitch inputs
     - -9.9 ps, 43 relay ends
     - -10.7 ps, 97 ends
     - -9.8 ps, 97 ends
   * - Register mean at SS (flow)
     - 607.4 ps
     - 507.8 ps
     - 519.8 ps
     - 520.3 ps
     - 520.3 ps

``top-signoff-15`` and ``-16`` are partial runs of the slack check, ``-18``
and ``-20`` whole runs (record ``signoff.rst``). Run 49 is the layout of
record. Of its 2,111 setup misses, 2,048 are the incoming stitch paths, and
63 run from ``rsp_ready`` into the response queue and from the relay of tile 0
into the tile bus, by up to 31.8 ps. Of its 97 hold misses at FF, 69 are
incoming stitch paths of tile 4, which the flow's minimum delay of -10 ps did
not quite cover, and the rest relay and SRAM paths.

Open
----

The incoming stitch ports miss setup at SS by up to 73.1 ps, with their hold
padded first (69 of them still miss hold at FF by a few ps). Closing them needs less clock latency than this floorplan gives (the
trunks take about 258 ps to the outer pairs at SS, and the tile 163 ps),
a timer that credits the common clock path of an input port, or a budget
split that gives the incoming side more than the outgoing side of the 250 ps.
The last is a change of the requirement's equal 464 ps delays and is not made
here.
