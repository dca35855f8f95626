Top on the relay stage
======================

The RTL now passes every signal between a tile's interface band and the
central logic through one relay register per tile (``g_relay[t].u_tile_relay``),
except the freeze path. There each band registers its tile's ``mismatch`` and
``freeze``, and ``u_freeze_ctrl`` in between latches the OR of the eight. The
top was taken again from synthesis to GDS on this RTL, on the routed tile's
views of 12:55 and the top's own LEF of that tile. Synthesis gives 15,237
cells with 5,769 registers (4,767 before).

Placement
---------

Every register of ``g_band[t].u_tile_if`` is held in a region over the lower
half of the band above tile t, and once placed, each register on a tile pin's
net, or one cell from it, is put right over that pin (562 registers). Each
relay stage is held in a 40 um region in the upper half of the band, halfway
between its tile's centre and the near edge of the bay. The freeze latch and
the reset pipeline stand in 8 um regions in the upper half of the band, halfway
between the pins of tile 0 and tile 7 (``mismatch`` for the latch, ``rst`` for
the pipeline). The nets of the freeze path and of both resets get M5 to M7,
and the other nets of 60 um and more M4 to M7, as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - place-8
     - relay RTL, regions matched no cell (escaped names)
     - -133.9
     - -4,188.9
   * - place-9
     - bands and relays held, relays halfway to the bay's centre
     - -77.7
     - -210.7
   * - place-10
     - tile reset register held halfway between the outer ``rst`` pins
     - -65.6
     - -272.9
   * - place-11
     - band registers put over their pins, relays halfway to the bay's edge
     - -142.1
     - -915.4
   * - place-12
     - whole reset pipeline held in the middle, reset nets on M5 to M7
     - -80.5
     - -264.7
   * - place-13
     - test-mode port budgets on the group 0 clock (see Constraints)
     - -69.0
     - -233.3

Place-9 still let timing-driven placement pull the band registers toward the
relays, to 130 um from their pins, and the tile's inputs want their data some
170 ps early for the tile's own tree:

.. code-block:: text

   g_band[2].u_tile_if.tile_reg_addr[5]  to  u_tile_2/reg_addr[5]   -28.2
   u_reset_sync.tile_pipe[2]             to  u_tile_7/rst           -77.7

Putting the registers over their pins (place-11) made the core reset the
worst path. ``tile_pipe[0]`` resets every band register, and it stood in the
bay while the bands now stand at the row ends. Holding the pipeline in the
middle of the row and its nets on M5 to M7 (place-12) brings that back. At
placement the remaining misses are the resets to tile 7 and the relay hops of
tile 0. The estimate there buffers long wires every 30 to 50 um, at about
1 ps a micron, and the later stages judge them on real routes.

Clock tree
----------

The tree is now built with a skew bound of 40 ps and a register pin slew bound
of 50 ps at SS. The five registers on ``test_clk`` (Johnson counter,
``scan_phase``, test reset synchronizer) are taken off the tree that the
builder makes for ``test_clk``, which balanced ``scan_phase`` against the shift
trees behind the counter, and hang on one buffer (``test_clock_buffer``).

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Last round (route-7)
     - This round
   * - Register arrivals (ps)
     - 426.3 to 533.2
     - 533.3 to 570.1
   * - Tile pins with the tile's own tree (ps)
     - 435.5 to 469.3
     - 529.2 to 536.1
   * - Link port registers, farthest from the mean (ps)
     - 18.2
     - 1.7
   * - Spread of the stitch registers (ps)
     - 33.7
     - 6.9

A first try built trees on the ``core_clk`` net alone, to leave ``test_clk``
untouched. The builder then stops at the clock multiplexers and leaves their
outputs unbuffered (latency to 5.1 ns), so it builds every tree and the
``test_clk`` tree is removed afterwards.

Constraints
-----------

With the five test registers on one buffer, the budgets of the test modes,
which counted from the mean arrival of ``test_clk``'s registers, put hold
748.7 ps short at the stitch inputs. The group clocks reach their registers
some 500 ps after ``test_clk`` reaches its own, behind the Johnson counter.
The chain ports and the functional ports in the test modes now count from the
mean arrival of ``shift_g0``'s registers, in the flow constraints and in the
shift and capture constraints alike, and ``scan_phase`` alone still counts
from ``test_clk``. The flow constraints also time the stitch and link ports
in the test modes now, as sign-off does, so that hold repair sees them. After
the tree, hold is then 63.6 ps short over both corners, which the repair on
the global routes takes up.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Hold cells
   * - route-7
     - last round, old RTL
     - -174.4
     - -80,766.2
     - -22.4
     - 6.1%
   * - route-8
     - relay RTL, global routes
     - -70.3
     -
     - -0.8
     -
   * - route-8
     - relay RTL, extracted
     - -86.5
     - -87,658.6
     - -11.3
     - 6.8%
   * - route-9
     - route-8 with the tree evened out and timing repaired on the routed wires
     - -200.8
     -
     - 0.0
     -

Detailed routing started with the global routes 70 ps short, over the 20 ps
aimed at, because the misses by then were no longer the long hops. On the
extracted wires the worst paths lie in the bay and at the stitch ports:

.. code-block:: text

   g_relay[1].u_tile_relay.evt_valid     to  u_fail_log_writer.u_event_gate.u_icg/ENA  -86.5
   u_fail_log_writer.mask[6]             to  u_fail_log_writer.sram_data[27]/D           -70.9
   g_relay[0].u_tile_relay.marker_seen   to  u_run_sequencer.abort_pending[0]/D          -69.7
   u_tile_5/clk                          to  stitch_tx_5[208]                            -68.5
   u_reset_sync.tile_pipe[2]             to  u_tile_0/rst                                -66.2

The registers now arrive at about 540 ps, so that they line up with the tile
pins and the tiles' own 191.5 ps, and the 5% derates take some 50 ps of each
path between two branches of the tree. The routed tree also spreads further
than its estimate (526 to 601 ps). Route-9 tried to even the routed tree out
and repair on the routed wires. The clock pin slew on the routed tree reached
160.8 ps, the repair added 1,518 hold buffers and ended at -200.8 ps, so it was
dropped.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1,565.568 x 146.340 um
   * - Cells (taps and fill aside)
     - 42,873
   * - Cell area
     - 5,406.8 um2
   * - Hold cells
     - 6.8% of the cell area (hold-area check, 6.76%)
   * - SLVT share of the top's cells
     - 14.6%
   * - Worst setup slack, SS
     - -86.5 ps (TNS -87.7 ns)
   * - Worst hold slack, FF
     - -11.3 ps
   * - Router violations
     - 2 (M9 supply straps 10 nm past the die's north and south edges)
   * - Run time on 8 threads
     - synthesis 1 min, placement 45 s, tree 20 s, routing 2 min

The layout checks of the final stage find no open supply pin, no unrouted net
and no misplaced macro.

Other fixes
-----------

The top's LEF of the tile leaves the pin tracks out of its obstructions. The
view used to repeat every pin shape, and the tile's own wire behind it, as an
obstruction, which put an end-of-line marker at each north pin. 816 shapes are
left out.

The two lowest strip rows are gone. The stitch pins take M5 along the south
edge, so the grid's straps stop short of the rails at 0 and 0.27 um and joined
them only every 15 um or so (about 100 vias on each of these rails, against
870 on the others). The port buffers now stand in 9 rows from 0.54 um.

Checks
------

``make top-check`` passes every floorplan, pin, blockage, orientation and
layer target, and fails ``top_chains``. The relay stage adds 1,000 registers,
so the 5,764 flops of the top's eight chains give 720 or 721 a chain, over the
limit of 700. Staying under it takes a ninth chain, or more, and scan ports
to match.

Not done
--------

Setup is 86.5 ps short on the extracted wires and hold 11.3 ps. The misses
come from the tree's latency under the derates, the bay's logic behind the
relays and the stitch ports, more than from the hops themselves. A shorter
tree would need the tile pins clocked later, with a tile view of less
insertion delay. Hold was repaired on the global routes only, and the routed
tree puts tiles 6 and 7 about 20 ps late, which sign-off finds at their stitch
inputs. The equivalence check was not run on this layout.
