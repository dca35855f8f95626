Tile scan chains
================

Every one of the 6,760 flops of the tile is an ``SDFHx*`` scan flop, swapped
in for its plain twin after the floorplan. The chains are stitched by location
right after the first global placement, before any repair, so that repair,
the clock tree and hold repair see the shift paths. The layout times them at
the core clock, since the flow constraints leave ``scan_en`` free.

Chains
------

The flops are cut into 11 columns of equal count from west to east, and
column k is chain k. Inside a column the chain runs along lanes 2 um wide,
south along the first lane from the north row and north along the next, and
so on. The hops then lie mostly on the vertical layers, which have tracks to
spare in this wide tile, and the longest wires are the ones from the scan
ports on the north edge to the first flop and from the last flop back.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - End to end
   * - 0 to 5
     - 615
     - inverting
   * - 6 to 10
     - 614
     - not inverting

Each scan port has a buffer of its own next to it, which repair may not
remove or change. Behind it repair is free, so that ``scan_in[k]`` reaches the
first flop of chain k through one to five more buffers, or through an
inverter pair on chains 0, 2, 3 and 4, and ``scan_out[k]`` is driven from the
last flop's ``QN`` through up to two more buffers. Nothing on either end
inverts. ``scan_en`` reaches the 6,760 ``SE`` pins and the ``SE`` pins of
the 86 clock gates through a buffer tree from its port buffer.

Polarity
--------

``SDFHx*`` has only ``QN``, so each flop's ``SI`` takes the inverted output of
the one before it. The flop at position p of a chain (0 at ``scan_in``) holds
the bit that was shifted in, inverted when p is odd. At ``scan_out`` the bit
comes out inverted when the chain length is odd, which is chains 0 to 5. A
shift simulation must load a register at position p with its value inverted
for odd p, and compare the unload with the same rule.

The stitch writes the order of each chain, as chain, position and flop, to
``build/tile/reports/scan_chains.txt``. The flop names are those of the
final netlist.

Not checked
-----------

No shift simulation has run on the netlist yet, and the sign-off command does
not trace chains. The crossings check does not apply, since the tile holds no
synchronizer.
