Top synthesis
=============

The top's own logic was synthesized at full size from ``rtl/top`` and
``rtl/common``, at SS with LVT, RVT and SLVT cells, against the flow
constraints. The
eight tiles and both SRAMs stay instances, timed by their Liberty views (the
tile's ``ibist_tile_SS.lib`` from ``build/tile/abstract``). Registers are kept
as written, as for the tile.

.. code-block:: text

   cells 13059
   registers 4767
   worst slack -227.6537
   FLOW-040 ... the clock of 714 ps is missed by 57 ps, at core_clk, by an
   estimate of the layout (wires, clock tree, buffers at the ports)

A first synthesis with LVT and RVT alone gave 13,161 cells and a miss of
91 ps by the same estimate.

Size
----

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Synthesized
   * - Cells of the top's own logic
     - 28,000
     - 13,049
   * - Registers
     -
     - 4,767 (36 clock gates)
   * - Cell area of the top's own logic
     -
     - 2,136.7 um2
   * - SLVT cells
     -
     - 411 (3.1%)
   * - Macros
     - 10
     - 10 (8 tiles, 2 SRAMs)

The top comes out at 47% of its estimate. The figures are those of the tile
views written at 10:55, and an earlier view moved them by under 1%. The 4,096 stitch-port buffers and
the buffers of the other ports are added in placement, which brings the placed
top to 30,308 cells with repair (see the record *Top floorplan and placement*). Registers make a third of
the own cells, so the own logic is register-bound, and the estimate of 28,000
was too high rather than the RTL too small.

The worst path before layout runs from ``rsp_ready`` through the response
FIFO's read select into ``u_rsp_link.rsp_data``. After placement and repair it
is still the worst path of the top (see the record *Top floorplan and placement*).

Scan
----

With ``TOP_CHAINS`` at 4, the 4,767 registers give 1,192 flops a chain, over
the limit of 700. The top needs 7 chains at least. The floorplan check reports
this as ``top_chains``.

Not checked
-----------

Equivalence of this netlist was not run on its own. The placed netlist, which
holds the port buffers and repair, was proved equal to the RTL (``make
top-equiv``, tiles and SRAMs compared at their pins).
