Tile constraints on the placed layout
=====================================

``make tile-early`` runs the sign-off command's early checks on the placed
DEF (``build/tile/5_place.def``), in the three modes with ideal clocks and no
parasitics. It takes about 1 min 45 s.

Run 1
-----

The ``sdc`` check failed on every port, because no port budget was given to
it. The tile's budgets are not locked, so the tile's own sign-off
configuration now states them, as the constraints derive them from the
top's.

.. code-block:: text

   fail input_delay/func: stitch_rx[0], stitch_rx[100], stitch_rx[101] and 253
   more: no [[timing.port]] gives input_ns (the SDC has [0, 0.504] ns as
   written at SS)

Run 2
-----

The driver of ``stitch_rx`` was stated for ``func`` alone, so the test modes
took the default driver. A separate entry now gives the driver in every mode.

.. code-block:: text

   fail driver/shift: stitch_rx[0], stitch_rx[100], stitch_rx[101] and 253
   more: driven by BUFx4_ASAP7_75t_L, and the specification has
   BUFx2_ASAP7_75t_R

Run 3
-----

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          29 of 29 items passed
   SIGNOFF PARTIAL tile (not signed off)

.. list-table::
   :header-rows: 1

   * - Run
     - lock
     - placement (taps)
     - exceptions
     - constrained
     - sdc
   * - 1
     - pass
     - pass
     - pass
     - pass
     - 17 of 29
   * - 2
     - pass
     - pass
     - pass
     - pass
     - 27 of 29
   * - 3
     - pass
     - pass
     - pass
     - pass
     - 29 of 29

The same result came on the later placements (runs 6 and 7 of the placement
record), in about 1 min 30 s.

The chains are not stitched yet, so the early run judged neither the scan
inputs, which drive only tie-held pins, nor whether the scan outputs have a
delay.
