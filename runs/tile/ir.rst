Tile IR drop
============

The tile's own grid may drop each rail by at most 0.4% (2.52 mV at SS). The
whole sign-off of run 9 of the layout record (``tile-signoff-2``, layout
commit ``b2242d5``) read 0.69% on VDD and 0.68% on VSS, and that was the
tile's last open item. Run 10 brings it to 0.24% and 0.25% with every other
partial check kept.

Cause
-----

The IR map of ``tile-signoff-2`` (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``) has 75 pins over the limit on VDD and 86 on VSS. They
lie in six spots on VDD and nine on VSS, each along at most 6 um of a single
rail, and every spot is centred on a clock buffer away from the strap
columns. The worst is ``clkbuf_leaf_3_clk`` (``BUFx24``, 36.7 uW) at
x = 91.9 um, 5 um from the columns at 86.9 and 97.7 um, then
``clkbuf_leaf_2_clk`` at 48.1 um, ``clkbuf_leaf_6_clk`` at 166.6 um and
``clkbuf_leaf_5_clk`` at 138.6 um.

.. code-block:: text

   4.35 mV  clkbuf_leaf_3_clk   91.91 16.47   BUFx24, 58 uA at 0.63 V
   4.06 mV  _33557_             92.34 16.47
   3.74 mV  clkbuf_leaf_2_clk   48.06 24.57
   3.26 mV  clkbuf_leaf_6_clk  166.59 13.77

The rails are 0.018 um wide on M1 and M2, about 28 ohm per um for the pair.
A load halfway along 10.8 um of rail that is fed at both ends sees
5.4 x 5.4 / 10.8 x 28 = 75 ohm, so the 58 uA of that buffer alone makes
4.4 mV, which is the drop read. A clock buffer switches its whole load every
cycle, and the large ones take up to nine times the power of any cell outside
the tree (36.7 uW against 4.2 uW for the busiest clock gate). The tree
builder sets them down near their sinks, with no regard to the straps.

Of what is left once a buffer sits on a column, most is in the stacked via
from the M2 rail to the M5 strap. A strap of 0.12 um takes three cuts on V2
and two on V3 and V4, about 20 ohm in all, against about 17 ohm for 4 um of
strap down from the M6 pin.

Fix
---

Two changes, both in the tile flow:

* After the tree is built (``flow/tile/cts.tcl``), every clock buffer is
  centred on the nearest pair of M5 straps and then legalized. Five of the 18
  columns run through the fence of an incoming group slice, and three more
  through an outgoing one near the south edge. In the first try the
  legalizer pushed the buffers there out to the fence edge, up to 3.8 um
  from the column, so a buffer whose column lies in a fence now joins that
  fence. The buffers are then held in place (``FIRM``) for the later stages.
  No buffer moves more than half the strap pitch, 5.4 um.
* The M5 straps are 0.216 um wide in place of 0.12 um
  (``flow/tile/config.tcl``). The stacked vias then take six cuts on V2 and
  four on V3. The wider strap costs vertical tracks on M3 and M5 only, where
  the tile has room. The horizontal tracks on M2 and M4, which overflowed
  with the straps every 7.2 um (``tile-route-8``), are not touched, since a
  via stack blocks the same row whatever its width.

Trials
~~~~~~

Each idea was judged before detailed routing by the sign-off command's own IR
script (from ``ir/VDD.tcl`` of the sign-off run), run by hand with the
instance powers of ``tile-signoff-2``. The first two rows move the buffers in
the signed-off layout of run 9, and the others use the DEF of a clock tree
stage. Cells that the new repair added have no power there, so these figures
read a little low. For the wider straps the grid tool drew the grid again on that DEF with
the flow's settings; drawn again at 0.12 um, the same layout read 0.37% and
0.41%.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - VDD
     - VSS
   * - ``tile-signoff-2``
     - Run 9 as signed off
     - 0.69%
     - 0.68%
   * - ``tile-cts-5``
     - Run 9, every clock buffer moved onto its column without legalizing
     - 0.29%
     - not run
   * - ``tile-cts-5``
     - Run 9, buffers of ``BUFx10`` and up moved the same way
     - 0.38%
     - not run
   * - ``tile-cts-5``
     - Clock tree stage with the buffers on columns, fences joined, 0.12 um
       straps
     - 0.36%
     - 0.39%
   * - ``tile-cts-6``
     - Clock tree stage of run 9 (buffers where the tree put them), straps
       of 0.216 um
     - 0.56%
     - 0.60%
   * - ``tile-cts-6``
     - Buffers on columns, straps of 0.216 um
     - 0.26%
     - 0.29%
   * - ``tile-cts-6``
     - Buffers on columns, straps of 0.312 um
     - 0.26%
     - 0.29%

The buffers alone come within 0.01% of the limit, in figures that read low,
and the wider straps alone stay well over it. A strap wider than 0.216 um
gains nothing more. The two together were then run through the
flow.

Result
------

Run 10 (``tile-route-10``) was built with ``make tile-final NUM_THREADS=6``
from the floorplan on, at commit ``43aba74``. Synthesis gave the same netlist
as for run 9. The global route after repair, which stops the flow on any
overflow, passed, neither global route wrote a congestion report, and the
detailed route ended with no violation. After routing, 451 clock buffers sit
at a median of 0.12 um from their column (1.25 um at most), against 2.72 um
(5.38 um) in run 9.

The partial sign-off (``tile-signoff-3``) ran for 14 minutes with::

   signoff run signoff/tile.toml --only slack,electrical,clocks,routing,ir,power --out build/so_part -j 4

It gave:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 343 s
   PASS  electrical   19 of 19 items passed, 350 s
   PASS  slack        45 of 45 items passed, 350 s
   PASS  power        3 of 3 items passed, 670 s
   FAIL  ir           2 of 4 items passed, 771 s
         fail pending/drop/VDD: nothing fails under the pending row tile:ir:drop/VDD: remove the row
         fail pending/drop/VSS: nothing fails under the pending row tile:ir:drop/VSS: remove the row
   PASS  clocks       15 of 15 items passed, 808 s
   figures: wire_length_um=3.299e+05 power_mw=4.1023 period_ns=0.714 setup_slack_ns=0.011792 hold_slack_ns=0.005875

The two drop items pass. The ir group failed only on the pending rows, which
are now removed from ``signoff/pending``. A run of ``--only ir --out
build/so_ir`` after that (``tile-signoff-6``) passed 2 of 2 items with the
same figures. The solver's summary for VDD:

.. code-block:: text

   Total power      : 4.10e-03 W
   Average IR drop  : 2.18e-04 V
   Worstcase IR drop: 1.50e-03 V
   Percentage drop  : 0.24 %

The worst pins are again under a clock buffer, now on its column, at
(23.3, 37.5) um: 1.50 mV on VDD and 1.60 mV on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - Worst drop, VDD
     - 0.69% (4.35 mV)
     - 0.24% (1.50 mV)
   * - Worst drop, VSS
     - 0.68% (4.30 mV)
     - 0.25% (1.60 mV)
   * - Mean drop, VDD
     - 0.38 mV
     - 0.22 mV
   * - Setup slack, worst mode and corner
     - 10.6 ps
     - 11.8 ps
   * - Hold slack (FF)
     - 4.2 ps
     - 5.9 ps
   * - Power (workload, SS)
     - 3.95 mW
     - 4.10 mW
   * - Clock skew, sign-off
     - 23.1 ps
     - 26.0 ps
   * - Router markers
     - 0
     - 0
   * - Utilization (flow)
     - 65.1%
     - 65.5%
   * - Cells (without fill), cell area
     - 38,304, 5,544.8 um2
     - 38,329, 5,579.5 um2
   * - Hold buffers, share of cell area
     - 1,959, 2.9%
     - 1,950, 2.8%
   * - SLVT share of instances
     - 5.2%
     - 6.4%
   * - Signal wire, vias
     - 330,074 um, 437,257
     - 329,901 um, 446,225

The hold-buffer and SLVT shares are from ``scripts/hold_area.py`` and
``scripts/vt_share.py`` on the final DEF. Utilization is the flow's figure,
since the placement check was not in the partial run.

Timing views
------------

The views that ``make tile-abstract`` writes were timed without wires. The
layout tool's ``extract_parasitics`` leaves timing on bare pins until the
extraction is written and read back as SPEF, as its log says, and
``flow/tile/abstract.tcl`` did neither. On the layout of run 10 the SS view
written that way differs from one on the final SPEF as follows (first entry
of each table):

.. list-table::
   :header-rows: 1

   * - Arc
     - Without wires
     - On the final SPEF
   * - ``clk`` to ``stitch_tx[0]``, rising
     - 249.2 ps
     - 306.7 ps
   * - Hold at ``stitch_rx[0]``
     - 95.4 ps
     - 149.6 ps
   * - Setup at ``stitch_rx[0]``
     - -37.5 ps
     - -84.1 ps
   * - Capacitance of ``clk``
     - 2.18 fF
     - 5.65 fF

The clock tree inside the tile now counts, so outputs are later and inputs
need more hold and less setup than the top was told. The views now read ``8_final.spef``, which the abstract stamp follows,
so ``make tile-abstract`` writes all three corners and the LEF again whenever
the final layout changes. Each corner also writes its own copy of the
constraints, where the three sessions had shared one file. The views of run
10 are in ``build/tile/abstract``. No run of the top has read them yet.

Shift workload
--------------

``signoff/tile_shift.toml`` is the tile's configuration with power and IR
taken in shift mode over the bench run ``test=shift,seed=13``, on the layout
of run 10. It includes ``signoff/tile.limits.toml`` and names the same design,
files and modes as ``signoff/tile.toml``.

The first run (``tile-signoff-4``), with the window on the shift alone (260
to 1,250 ns), was refused:

.. code-block:: text

   FAIL  power        2 of 3 items passed, 477 s
         fail period/clk: the workload test=shift,seed=13 runs clk at 0.714 ns, and
         the mode shift signs it off at 10 ns; pass the bench that period in
         power.workload

The command reads the clock's period over the whole run, and the run starts
and ends on the core clock of 714 ps. The workload now passes
``+period_ns=10`` to the bench, so that the tile's clock runs at 10 ns over
the whole run, and the bench still passes. The shift of 400 test clock cycles
with random scan data then lies between 1,245.9 and 2,248.4 ns (the stagger
check before it, both resets after it), and the window is 1,250 to 2,245 ns.
The run (``tile-signoff-5``, commit ``578e446``) took 9 minutes::

   signoff run signoff/tile_shift.toml --only power,ir --out build/so_tile_shift -j 4

It gave:

.. code-block:: text

   PASS  power        3 of 3 items passed, 460 s
         note: activity is counted from 1250 to 2245 ns of the run's 9730
   PASS  ir           2 of 2 items passed, 542 s
   figures: power_mw=2.8224
   SIGNOFF PARTIAL tile_shift (not signed off): 2 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional workload
     - Shift workload
   * - Clock period
     - 0.714 ns
     - 10 ns
   * - Power (SS)
     - 4.10 mW
     - 2.82 mW
   * - Of which clock, sequential, combinational, leakage
     - 1.87, 1.54, 0.69, 0.41 mW
     - 0.39, 1.29, 1.15, 0.29 mW
   * - Energy per clock cycle
     - 2.9 pJ
     - 28.2 pJ
   * - Worst drop, VDD
     - 0.24% (1.50 mV)
     - 0.08% (0.48 mV)
   * - Worst drop, VSS
     - 0.25% (1.60 mV)
     - 0.15% (0.96 mV)

A shift cycle takes ten times the energy of a functional one, because random
scan data reaches every flop and the logic behind it, where the functional
workload leaves much of the tile gated. At 10 ns the power still stays below
that of the functional workload, and the drop is well inside the tile's
share. The worst VSS pins in shift lie
on the top rail (y = 46.44 um) above the records of group 1.

Not checked
-----------

``make tile-equiv`` proved the final netlist of run 10 equal to the RTL
(``EQUIVALENT``, exit 0). The whole sign-off was not run on run 10, so lock,
placement, grid, DRC, LVS, gate-level simulation and the record row are
unchecked on this layout. The scan chains were not flushed in simulation. No
run of the top has read the new views, which are slower at the stitch ports
than the ones it was built with.
