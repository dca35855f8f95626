RTL freeze
==========

The RTL is frozen at commit ``6ad344e``. Every file under ``rtl/`` stands as
that commit left it, and from here on each RTL change needs a reason from a
report, a review or a failing test, named in its commit message. Coverage
and mutants run in CI on every landing (``scripts/ci.sh``, steps
``function_tile`` and ``function_top``).

The first full pass through layout and sign-off called for these RTL changes:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``b93b2da``
     - A relay stage between each tile's band and the central logic
     - Placed timing of the 700 um hops between the row ends and the bay
       (record ``relay.rst``)
   * - ``f9694e3``
     - Ten scan chains at the top
     - Chain length and balance after the scan swap of the top's flops
   * - ``6ad344e``
     - A register for each tile in the last reset stage
     - Setup of -208.8 ps at SS from the single last reset register into the
       rst pins of all eight tiles (whole run ``top-signoff-11``)

What the freeze leaves open
---------------------------

The top is not signed off (``README.rst``). Its remaining setup misses are
the 2,048 incoming stitch paths, whose window is negative at the clock
latency of this floorplan (record ``top/latency.rst``), and 63 paths of up to
-31.8 ps from the relay of tile 0 into the tile bus and from ``rsp_ready`` into
the response queue. The stitch paths take no RTL change, since the ports are registered at
once on both sides. The other 63 could take one: a response queue whose
``rsp_ready`` selects only the last stage of precomputed next states, and
one more relay stage on the paths from the end tiles' relays to the tile bus.
Neither is made, because the relay counts are part of the specified
latencies and the gain would not change the verdict while the stitch inputs
miss; both stay listed with their figures.
