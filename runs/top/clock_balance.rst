Top tile clock balance and hold area
====================================

The routed top of ``relay.rst`` misses setup at SS on the outgoing stitch
ports of the outer tiles, and its hold buffers take 7.9% of the cell area.
This round tried to land each tile's own stitch registers on the mean arrival
of the top's registers, and to repair hold with less padding. The first did not
work and was dropped. The second brings the hold cells to 5.9%.

Clock arrivals
--------------

Every port budget counts from the mean clock arrival of the top's registers.
A tile's stitch registers are clocked at its ``clk`` pin plus its own tree of
191.5 ps at SS (104.1 ps at FF), so they are on time when the pin is reached
about 230 ps after the clock source. The tree builder lands the tiles at the
late end of the register spread instead, and the outer tiles later still:

.. code-block:: text

   SS registers: mean 423.4 ps, 407.0 to 456.7 ps over 5764 clock pins
   SS u_tile_0/clk: 289.9 ps, 481.4 ps with its own tree of 191.5 ps
   SS u_tile_1/clk: 292.3 ps, 483.8 ps with its own tree of 191.5 ps
   SS u_tile_2/clk: 266.2 ps, 457.7 ps with its own tree of 191.5 ps
   SS u_tile_7/clk: 285.9 ps, 477.4 ps with its own tree of 191.5 ps

The worst path is then the tile's own launch into the output budget:

.. code-block:: text

   311.9  311.9   clock network delay (propagated)
   325.2  637.1 v u_tile_1/stitch_tx[217] (ibist_tile)
          696.9   data arrival time
          614.3   data required time
          -82.6   slack (VIOLATED)

Tile pins on earlier tree nets
------------------------------

After the tree was built, each tile pin was given a buffer of its own, fed from
the ungated tree net whose arrival, with the buffer and an estimate of the
wire, came closest to 230 ps. Neither variant was routed, since the tree
estimate was already worse than before.

.. list-table::
   :header-rows: 1

   * - Variant
     - Tile pins plus own tree, SS (ps)
     - Stitch register spread, SS (ps)
   * - tree as built
     - 454.0 to 471.4
     - 17.5
   * - nets within 200 um, one pass
     - 432.2 to 486.1
     - 54.0
   * - nets within 400 um, three passes corrected by the timed arrival
     - 368.9 to 504.4
     - 135.4

The middle tiles came 20 to 35 ps earlier, but tiles 0 and 7 got later. No tree
net within 200 um of the row ends arrives before about 255 ps, because the root
is in the middle of a 1,566 um row. Hanging the tile buffers on nets nearer the
root loaded those nets, which moved the register mean from 421 to 436 ps and
made each pass undo the last. Landing the outer tiles on the mean needs a
separate trunk from the root to each row end, built before the register tree,
or a tile view with more insertion delay. The ECO was taken out of the clock
tree step.

Hold repair
-----------

Hold is repaired on the global routes. The repair used to pad ends that
already met hold as well. It now pads only the ends that miss a margin, and the
margin is raised so that detailed routing does not reopen them.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold repair
     - Setup SS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold cells
     - Cells
   * - before
     - margin 0, every end
     - -82.6
     - -120,005.3
     - -0.4
     - 7.9%
     - 43,301
   * - route-10
     - margin 0, missed ends only
     - -82.8
     - -118,331.6
     - -6.0
     - 5.0%
     - 40,976
   * - route-11
     - margin 6 ps, missed ends only
     - -85.4
     - -123,703.1
     - -3.6
     - 5.4%
     - 41,339
   * - route-12
     - margin 12 ps, missed ends only
     - -84.8
     - -123,726.5
     - -0.8
     - 5.9%
     - 41,728

Route-12 is kept. Its worst hold path is of the same kind as before the
change, a stitch input into tile 1 at FF:

.. code-block:: text

   stitch_rx_1[180]  to  u_tile_1   -0.8   (FF)
   stitch_rx_5[58]   to  u_tile_5    1.8   (SS)

Setup is 2.2 ps worse, and the total 3% worse. The worst setup path is still
``u_tile_1`` to ``stitch_tx_1[217]``, which holds no hold cell, and whether the
difference is more than the spread between routing runs was not measured. The stitch registers span 28.9 ps at SS
and 47.8 ps at FF (26.1 and 46.0 ps before), so the tree itself is as it was.

Open
----

Setup is still 84.8 ps short at the outer tiles' stitch outputs, because the
tile clock pins are not balanced yet. Hold is 0.8 ps short at one stitch input.
Sign-off was not run on this layout.
