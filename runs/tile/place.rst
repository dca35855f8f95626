Tile floorplan and placement
============================

The floorplan is sized from the synthesized netlist. Its 4,689.3 um2 of cells,
plus 512.0 um2 for the scan swap of 7,024 flops, times 1.14 for the clock tree
and repair, give 5,929.6 um2 of routed cells. At 66% that is a die of
193.536 x 46.656 um (112 x 27 times 1.728 um, 172 rows, 4.15:1).

Every flop was swapped for its ``SDFHx1`` twin, the 512 stitch registers were
fixed in the bottom rows above their pins, and the tile was placed with
timing, repaired for slew and setup, and legalized. Timing is at SS with ideal
clocks, 5% derates and 21 ps of setup uncertainty.

Run 1: no fences
----------------

Timing met with 46 ps to spare, but the group slices lay far from their slots.
The records of group 5 had their middle at 130 um against a slot at 66.5 um,
and the pattern slices of groups 5 to 7 were pulled toward the middle.

.. code-block:: text

   pattern   g7 mean 127.0 target 175.4
   record    g5 mean 130.2 target  66.5
   record    g4 mean  53.0 target  90.7

The fix is a fence for each slice (the registers and clock gates of one group
and side), a column at the middle of its slot as wide as its registers need at
60% density. A first try with fences the size of whole slots stopped the
placer (GPL-0303), because fences leave the rest of the logic no room. The
outgoing fences also need a width of four registers at least, or the
legalizer finds no room (DPL-0036).

Run 2: fences
-------------

Every slice now sits above its slot, within 2.5 um of its middle.

.. code-block:: text

   pattern   g7 mean 174.1 target 175.4
   record    g5 mean  65.7 target  66.5
   record    g4 mean  90.8 target  90.7

Repair had sized output buffers to ``HB1xp67`` in SLVT, a cell that
synthesis may not use. Run 3 gives the layout the same list of barred cells.

Run 4: stitch registers held in place
-------------------------------------

In run 3, half of the stitch registers (258 of 512) had moved more than 1.5 um from
their pins once they were freed after global placement, up to 7.1 um, because
repair and detailed placement pulled them toward their loads. They now stay
fixed and untouched to the end. Five rows left the last register at the east
end no room inside the die, so the band takes as many rows as 1.5 times the
widest register over the closest pin pitch gives (seven rows, 1.89 um).

Run 5: port buffers
-------------------

With the registers untouched from the start, the input buffers of the 256
incoming ports were left out, and hold at those ports failed by 8.4 ps:

.. code-block:: text

   stitch_rx[59] (in)                       0.7   0.7 v
   u_group[1].u_compare.received[27]/D     0.0   0.8 v
   library hold time                        1.1
   slack (VIOLATED)                               -8.4

The registers are now held untouched only after the ports are buffered.

Run 6: fences leave no room
---------------------------

The placer warned that the free area outside the fences needed a density of
0.86 (GPL-0302), because the outgoing fences ran over the full height with
few members. A fence that is wider than its members need is now only as tall
as they need above the stitch registers, which brought that density to 0.60.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
     - Utilization
     - Stitch registers off their pins
   * - 1, no fences
     - 46.0
     - 0
     - 19.2
     - 36,552
     - 5,288.5
     - 59.2%
     - not measured
   * - 3, fences and barred cells
     - 43.3
     - 0
     - 17.7
     - 37,637
     - 5,506.9
     - 61.6%
     - 258 over 1.5 um, up to 7.1 um
   * - 6, registers held, ports buffered
     - 40.7
     - 0
     - 17.2
     - 37,762
     - 5,502.8
     - 61.5%
     - none over 0.6 um
   * - 7, fences sized in height
     - 37.0
     - 0
     - 15.1
     - 37,250
     - 5,525.4
     - 61.8%
     - none over 0.6 um

Run 7 took 14 s from the scan netlist on four threads. Of its cells 11.4% are
LVT and 4.0% SLVT, every slice lies within 2 um of the middle of its slot, and
the slew, capacitance and fanout report is empty.

Worst paths
-----------

The worst setup path of run 7 (37.0 ps to spare) starts at the configuration
bit ``u_regs.late_enable`` (``CTRL.late``). It fans out through an inverter
and a buffer to the class logic of all 256 wires and ends, twelve levels and
624 ps later, at ``u_reduce.group_class_second[11]``. The bit is static during
a run, so a copy of it in each group's slice would take the fan-out off this
path.

The next ones run from a group's ``u_compare.fail_vector`` across the tile to
``u_reduce.byte_count_second`` (38.0 ps to spare). The fail vector of each
group fans out to its own records above its slot and to the reduction, so its
first count travels the width of the tile. In run 6 the worst of these was
eleven levels (three full adders, then the carry logic) and 634 ps, of which
121 ps were the slow edge of a ``SDFHx1`` driving four loads. A first count
stage inside each group's slice would shorten it.

Between registers inside ``u_reduce`` the worst is the fail count,
``u_reduce.byte_count_second[105]`` to ``u_reduce.group_count_third[40]``
(43.1 ps). In run 3 the path from ``group_count_third[14]`` to
``half_count_fourth[6]`` went through nine full adders and three inverters
(600 ps).

The outgoing stitch ports have between 40 and 50 ps to spare: a port register
(``SDFHx1`` in LVT, 62 ps), the inverter behind its ``QN`` (19 ps) and the port
buffer, against the 165 ps that the budget of 528 ps leaves.

Not checked
-----------

The clock tree, routing and extraction are not run yet, so hold is from ideal
clocks and slack is before any skew. The scan inputs wait on 439 shared tie
cells, which repair leaves alone, until the chains are stitched. The stitch
registers keep the size that synthesis gave them.
