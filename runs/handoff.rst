Hand-off run
============

``make handoff`` was run once end to end, on the routed tile of run
``tile-route-9`` (commit ``b2242d5``) and the routed top of run
``top-route-12`` (commit ``e2f8795``), with the recipes and scripts of commit
``d5b1cf5``, into an empty ``build/handoff``. Both levels were up to date, so
make ran only the top's three abstract sessions, the copies, the pin table
and the check. It took 32 s of wall time, 7 s of which were the check.

.. code-block:: sh

   make handoff TOP_THREADS=4 NUM_THREADS=4

Before the run, ``make -n handoff`` listed every stage of both levels from
synthesis on, because a stamp target always looks changed to a dry run. The
stamps themselves were computed without writing them. Five of them no longer
matched and one was newer than its output, for reasons that leave the
layouts as they are:

.. list-table::
   :header-rows: 1

   * - Stamp
     - Input that changed since the stage ran
   * - Tile synthesis
     - ``TOP_CHAINS`` in the package, 8 to 10, which the tile does not use
   * - Tile final
     - The layout checks sourced by the final stage, which only read
   * - Tile route
     - Written after its output, when the routed repair moved into the hook
       file with the same command
   * - Top place, clock tree, route
     - Not found by trying earlier commits of each input; the inputs that all
       three share and the final stage's stamp lacks are the top's hook and
       placement settings. The route database is the one that the final
       stage's stamp names, so the final layout is the one of
       ``top-route-12``

The stamps were written again with their old times, and a second dry check
found every stamp unchanged and every output newer than its stamp.

What was written
----------------

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - ``ibist_top.gds``
     - 131.1 MB
   * - ``ibist_top.lef``
     - 4.1 MB
   * - ``ibist_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 10.6, 10.6 and 10.5 MB
   * - ``ibist_top.v``
     - 10.6 MB
   * - ``ibist_top.spef``
     - 80.7 MB
   * - ``top_func.sdc``, ``top_shift.sdc``, ``top_capture.sdc``
     - 3.5, 3.4 and 3.4 kB
   * - ``stitch_pins.csv``
     - 208 kB
   * - ``ibist_tile.gds``
     - 56.3 MB
   * - ``ibist_tile.lef``
     - 456 kB
   * - ``ibist_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 1.6, 1.5 and 1.5 MB
   * - ``ibist_tile.v``
     - 4.7 MB
   * - ``ibist_tile.spef``
     - 58.9 MB
   * - ``tile_func.sdc``, ``tile_shift.sdc``, ``tile_capture.sdc``
     - 2.6, 2.1 and 2.4 kB

The folder holds 366 MB. The check's own lines:

.. code-block:: text

   handoff: ibist_top.lef: size 1565.568 x 146.34 um, 4367 signal pins, supplies VDD VSS
   handoff: ibist_top.gds: shapes reach past the LEF outline by 9 nm south, 23 nm north
   handoff: ibist_top.spef: 46863 nets
   handoff: ibist_top_SS.lib: 4367 pins, clock-tree insertion late 489.6 24.8 ps, early 374.4 23.7 ps
   handoff: ibist_top_TT.lib: 4367 pins, clock-tree insertion late 380.4 18.4 ps, early 293.9 17.6 ps
   handoff: ibist_top_FF.lib: 4367 pins, clock-tree insertion late 324.8 14.6 ps, early 237.9 14.1 ps
   handoff: ibist_tile_SS.lib: 665 pins, clock-tree insertion late 191.5 ps, early 147.5 ps
   handoff: ibist_tile_FF.lib: 665 pins, clock-tree insertion late 104.1 ps, early 80.8 ps
   handoff: timer read ibist_top_FF.lib: 1 cells
   handoff: layout reader read ibist_top.lef over asap7_tech_1x_201209.lef
   handoff: stitch_pins.csv: 4096 rows, each on its LEF pin
   HANDOFF PASS: 21 views in build/handoff

The two insertion figures of each top view are ``core_clk`` and
``test_clk``. Every Liberty view was read by OpenSTA and both LEF views by
OpenROAD without an error, and the pin table is the one committed as the
stitch-edge pin order.

What failed and was mended
--------------------------

The first ``make handoff`` stopped at once with ``No rule to make target
'build/handoff/ibist_top_SS.lib'``. The recipe named the top's build folder in
a prerequisite, and ``top.mk``, which sets it, is read after ``handoff.mk``.
Each view is now a target of its own, the top's variables are expanded a
second time, and the recipe ends with the check.

The top's abstract script extracted the wires and then timed the view
without them, since the extraction reaches the timer only through a SPEF. It
now reads the final stage's SPEF before and after the constraints. Its SS
view then reports the setup miss that the final stage reports:

.. code-block:: text

   stitch_tx_1[217] (output)             600.25  680.98  -80.72 (VIOLATED)

Open
----

The tile's views have the same fault, and were left as they are, because
the top's synthesis and layout were built against them and writing them
again would start the top over. Written in a scratch folder with the tile's
SPEF read, they differ by:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS as handed off
     - SS with wires
     - FF as handed off
     - FF with wires
   * - Clock-tree insertion, late
     - 191.5 ps
     - 250.0 ps
     - 104.1 ps
     - 146.4 ps
   * - Clock-to-output, mean change
     -
     - +76.6 ps
     -
     - +47.6 ps
   * - Hold requirement, mean change
     -
     - +49.6 ps
     -
     - +35.4 ps

The top's sign-off times the tiles through these views, so it sees the tile
boundary as better than it is. The project's flat timing reads the tiles'
netlist and parasitics instead. The fix is to read ``8_final.spef`` in
``flow/tile/abstract.tcl`` where it now extracts.

The top's GDS reaches 23 nm past the LEF outline on the north edge, where a
power-grid via (``VIA_VIA45_1_2_58_58`` at x = 885.84 um) stands over the
edge, and 9 nm past the south edge. The check allows 50 nm and reports it.

Every constraint file sources the sign-off tool's ``sdc.tcl``, which a user
of the views needs as well. The views are written for the ``func`` mode
only. The GDS was not run through DRC or LVS after the copy, and the SRAMs in
it are empty cells.
