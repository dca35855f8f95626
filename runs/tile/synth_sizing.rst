Tile synthesis and sizing
=========================

The first synthesis of ``ibist_tile`` at full size (``FAIL_COUNT_WIDTH`` = 8)
ran at the slow corner with the LVT, RVT and SLVT libraries, every register
kept under its RTL name and polarity, and the flow constraints
(``constraints/tile_flow.sdc``). It took 6 s on four threads.

.. code-block:: text

   33880 cells, 7024 of them registers, area 4689.3; the clock of 714 ps is
   met with 3 ps to spare, by an estimate of the layout

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 33,880
   * - Registers
     - 7,024 (every one a ``DFFHQNx1``)
   * - Clock gates
     - 86 (all from the RTL's wrappers)
   * - Cell area
     - 4,689.3 um2
   * - SLVT cells
     - 617 (1.8%)
   * - Inverters
     - 7,374, most of them behind the ``QN`` of a flop, because the registers
       keep their polarity

Sizing parameter
----------------

The same synthesis was run in a scratch folder with a copy of the package for
each width. Width 7 comes nearest the estimate of 33,000 cells, and the planned
width 8 is 2.7% over it.

.. list-table::
   :header-rows: 1

   * - ``FAIL_COUNT_WIDTH``
     - Cells
     - Registers
     - Area (um2)
   * - 3
     - 27,738
     - 5,704
     - 3,808.3
   * - 4
     - 29,176
     - 5,968
     - 3,991.0
   * - 5
     - 30,065
     - 6,232
     - 4,154.6
   * - 6
     - 31,242
     - 6,496
     - 4,305.0
   * - 7
     - 33,464
     - 6,760
     - 4,534.6
   * - 8
     - 33,880
     - 7,024
     - 4,689.3
   * - 9
     - 38,352
     - 7,288
     - 5,043.3
   * - 10
     - 39,240
     - 7,552
     - 5,258.3
   * - 11
     - 39,398
     - 7,816
     - 5,386.8
   * - 12
     - 41,258
     - 8,080
     - 5,544.3

Scan chains
-----------

Every one of the 7,024 registers becomes a scan flop. With ``TILE_CHAINS`` =
10, as the package has it now, a chain holds 702 or 703 flops, which is over
the limit of 700. ``TILE_CHAINS`` = 11 gives 638 or 639 flops a chain. At width
7 the tile has 6,760 flops, and 10 chains of 676 would do.

Open points
-----------

Synthesis warns twice (SV-276) that ``rtl/tile/pattern_gen.sv`` reads past
the end of a vector (``code`` at line 146, ``index_code`` at line 152). The
netlist may then take any value where simulation gives x.

Width 7
-------

The package now has ``FAIL_COUNT_WIDTH`` = 7 and ``TILE_CHAINS`` = 11, and the
reads past the end of a vector in ``rtl/tile/pattern_gen.sv`` are padded. The
same synthesis took 8 s on eight threads and no longer warns about them.

.. code-block:: text

   32476 cells, 6760 of them registers, area 4494.0; the clock of 714 ps is
   missed by 73 ps, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - Figure
     - Width 8
     - Width 7
   * - Cells
     - 33,880
     - 32,476
   * - Registers
     - 7,024
     - 6,760
   * - Cell area (um2)
     - 4,689.3
     - 4,494.0 (-4.2%)
   * - Worst slack before repair (ps)
     - not recorded
     - -42.6

The estimate of a 73 ps miss is made before any buffering. Its worst paths
run from ``u_pattern.pattern_valid`` and ``u_expected.u_generator.step_valid``
through one gate with a fan-out of over 100, which the layout buffers. The
placed tile met the clock with 38 ps to spare (see the layout record).

Each of the 11 chains holds 614 or 615 of the 6,760 flops.
