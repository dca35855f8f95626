Tile stitch clock branch
========================

At the top, each incoming stitch bit is timed from a top register near the
registers' mean arrival to the tile's incoming port register, and the early
and late arrivals of both count in full. The release tile reached its 512
port registers through the same five levels as its other registers, in about
150 ps at SS, and the worst bit of each tile was 22 to 31 ps short of its
window (specification, section Clocks, Stitch window budget). The port
registers now have a clock branch of their own, so that the tile's share of
that latency falls.

The branch as built
-------------------

The clock tree stage finds the 256 incoming registers
(``u_group[*].u_compare.received[*]``) and the eight word gates
(``u_pattern.u_group[g].u_word_gate.u_icg``) that clock the 256 outgoing
registers, and checks that each gate clocks exactly its group's 32
``word_value`` registers. It takes them off the clock net while the builder
makes the tree for the other 6,248 registers, then hangs them on the branch:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Place
   * - Clock pin net
     - none (the tile pin's own net)
     - from the pin at the middle of the north edge straight down the middle
   * - Roots
     - two BUFx24 (SLVT), ``clkbuf_stitch_west`` and ``clkbuf_stitch_east``
     - on the strap column nearest the pin, in the two rows above the port
       registers
   * - Spines
     - ``clknet_stitch_west``, ``clknet_stitch_east``
     - along the south edge, each over its half of the row
   * - Incoming leaves
     - BUFx12f, BUFx10 or BUFx5 (SLVT), ``clkbuf_stitch_incoming_g``
     - over the centre of group g's 32 registers, on the nearest strap column
   * - Outgoing leaves
     - the group's word gate, ICGx8DC, ICGx4DC, ICGx5 or ICGx3 (SLVT)
     - over the centre of group g's 32 registers, inside its slice fence

Leaves within four slots of the roots take the weaker cells, since the
spine's edge reaches them up to 25 ps before the ends of the row. The branch
cells are fixed and untouchable for every later repair. The tree for the
other registers is built with a skew bound of 40 ps (20 ps before). Hold is
bought once, after detailed routing, on extracted wires and with SLVT buffers
only. The stitch ports of all three modes count from the clock pin of
``u_group[5].u_compare.received[16]``, a register near the middle of the
branch's spread, and the north ports still count from the tile's mean.

Figures
-------

Clock arrivals at the registers, in ps, on the parasitics that the sign-off
extracts (the release layout of ``tile-route-12`` against the new one):

.. list-table::
   :header-rows: 1

   * - Registers
     - Corner
     - Early, before
     - Late, before
     - Early, after
     - Late, after
   * - 512 port registers
     - SS
     - 134 to 143
     - 159 to 172
     - 91 to 100
     - 111 to 122
   * - 512 port registers
     - FF
     - 87 to 94
     - 103 to 112
     - 55 to 70
     - 66 to 87
   * - 6,248 other registers, mean of early and late
     - SS
     - 157.5
     -
     - 172.4
     -
   * - 6,248 other registers, mean of early and late
     - FF
     - 102.7
     -
     - 109.0
     -

The port registers' mean arrival (mean of early and late) fell from 151.7 to
106.2 ps at SS and from 99.4 to 72.2 ps at FF. Between the earliest and the
latest port register lie 10.0 ps at SS (100.7 to 110.7 ps) and 17.7 ps at FF
(60.8 to 78.5 ps). The branch leads the tile's mean by 61 ps at SS.

The layout is run ``tile-route-14``, made from commit ``a7bae8f``. The whole
sign-off run ``tile-signoff-16`` on it passed all 27 checks (``SIGNOFF
PASS``), and so did the whole run of the shift workload's configuration,
``tile-signoff-18``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - ``func``
     - +34.3 ps (``u_regs.late_enable`` to ``u_reduce.group_class_second[14]``)
     - +4.6 ps (``u_group[3].u_compare.received[4]`` to ``u_record.received_zero[4]``)
   * - ``shift``
     - +2026.6 ps
     - +4.6 ps (the same path)
   * - ``capture``
     - +507.4 ps (``scan_en`` to a clock gate's test enable)
     - +4.6 ps (the same path)

The outgoing ports meet their budget with +37.2 ps at SS and their hold with
+34.9 ps at FF. Hold buffers take 108.6 of 5,457.6 um2 (1.99%, 1,263
buffers) and SLVT cells 7.71% of the instances. Clock-pin slew at TT is
50.6 ps (40.8 before), behind the group 4 word gate, an ICGx3, and static
drop 0.35% on VSS at ``clkbuf_stitch_east`` (0.24% before, limit 0.4%).

Trials
------

Each trial rebuilt the clock tree stage and the route from the placement of
the same netlist, and the arrivals were read on the sign-off's extraction.
Arrivals are the mean of early and late at SS.

.. list-table::
   :header-rows: 1

   * - Branch
     - Port registers
   * - Two BUFx24 at the pin, one per half, spines 0.216 um wide on M5 and
       0.16 um on M6 (first whole run)
     - 104 to 134 ps (88 to 98 ps on the router's own extraction)
   * - Two BUFx24 at the pin, one per half, least width
     - 103 to 133 ps
   * - One BUFx24 at the pin to two BUFx24 at the south edge
     - 100 to 126 ps
   * - Two BUFx24 at the south edge on the pin's net (built)
     - 84 to 111 ps, 100 to 111 ps with the weaker leaves near the middle
   * - As built, with the roots at the centres of the halves
     - 122 to 130 ps
   * - As built, with a near and a far root for each half
     - 93 to 116 ps

The sign-off's extraction reads a wire's resistance at the layer's least width
whatever its drawn width, and the router's own extraction does not. The wide
spines therefore looked 20 ps faster to the flow than to the sign-off, and
the first whole run on them failed hold by 14.9 ps at FF on the stitch inputs
of the far groups. Drawn at the least width, the spines extract alike in both.

Open points
-----------

The target of 75 ps late at SS at every port register is not met: the latest
reaches 122 ps. The 44 um from the pin to the south edge and the 88 um of each
half spine hold about 0.8 and 1 kohm at the least width, which the sign-off
counts, and each buffer level costs 20 to 30 ps at SS, so the branch has
two levels below the pin, and the far ends still take some 20 ps of wire.
A strong buffer right at the pin, as planned, added 15 ps, since the pin's
own driver then no longer drives the wire down the middle.

The other registers now arrive 15 ps later at SS than in the release (172.4
against 157.5 ps), because the pin's net carries the wire down the middle and
the builder made a different tree without the port registers. Their spread
still passes the sign-off's check on the north ports (14.8 ps of 35.7).

The sign-off's port-budget check counts from the tile's mean. The stitch
entries in ``signoff/tile.toml`` therefore state the budgets against the
mean less 70 ps, the most that the branch may lead, and the 512 port
registers are listed as clocked apart. The spread of 17.7 ps at FF comes from
the spines' wire, which the leaf sizes balance only at SS. The top has not
been built on the new tile views.

Text for the specification
--------------------------

The tile's 512 stitch-port registers have a clock branch of their own. The
clock pin's net runs down the middle of the tile to two SLVT BUFx24 at the
south edge, one for each half of the row, and each half's spine carries one
leaf over each group's 32 registers: a buffer on the incoming side and the
group's word gate on the outgoing side, the leaves near the middle sized
weaker so that the port registers arrive within 10 ps of each other at SS.
The branch reaches them in 91 to 122 ps at SS (early to late) and 55 to 87 ps
at FF, about 61 ps ahead of the tile's other registers at SS. The tile's
stitch budgets count from the clock pin of a port register in the middle of
the branch, and the top balances the port registers of each tile, rather than
the tile's mean, to its own registers' mean.
