Bench checks for the tile's surviving mutants
=============================================

The tile's last whole sign-off (``build/so_tile``, on sources equal to those
of commit ``0b7416f``) caught 28 of 30 mutants in the draw over all modules
and 18 of 20 in control logic. Four survived, each because no run produced the
case that shows it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Behaviour it breaks
   * - 5 (all)
     - ``tile_regs.sv:122``, bit 0 of ``request_addr`` stuck at 0 in the
       ``CTRL`` address compare
     - A write to ``STATUS`` (0x011, read-only) also writes ``CTRL.late``
   * - 22 (all)
     - ``fail_reduce.sv:37``, bit 0 of the class taken from wires 30 and 31
       of group 1 stuck at 0 when wires 28 and 29 pass
     - An event whose lowest failing wire is 62 or 63 and of class delay or
       short carries the wrong class into the fail log
   * - 99 (control)
     - ``pattern_gen.sv:76``, ``step_index != 3'd7`` stuck at 1 in the
       expected generator
     - A program of eight non-zero steps starts over at step 0 on the
       incoming side, and the run never ends
   * - 110 (control)
     - ``tile_seq.sv:84``, ``~tx_stop`` stuck at 1 in ``tx_begin``
     - An abort in the last cycle of the gap still loads the outgoing PRBS
       state from the seeds and clears ``TX_CYCLE``

Three runs gained a check each, with new actions in the cases and one new
script action in the vector generator (``abort_lead``). No thirteenth run was
added.

* ``packets`` writes ``CTRL`` = 0 and ``STATUS`` = all ones to all tiles in one
  packet, then reads ``CTRL`` of tiles 0 and 7, which must read 0.
* ``classes`` ends with a program of all eight steps (walking ones, PRBS,
  walking zeros, both counts, aggressor, checkerboard and PRBS again), late
  compare on, and wires 62 and 63 of tile 7's outgoing bundle late. Tile 0 is
  the only failing tile, so each of its 44 events is logged with wire 62 or 63
  as the lowest failing wire and the delay class.
* ``arm_start`` ends with ``START`` followed at once by ``ABORT``. The abort
  reaches the tiles in the last cycle of the gap, the earliest that the link
  allows. ``TX_CYCLE`` and ``TX_STATE`` of every tile must then hold the
  values of the run before, and ``tx_done`` must be low.

The last check rests on a reading of the *Interface* page, section Patterns,
which loads the PRBS state "when the side starts". The *Shimodan-IBIST
specification*, section Tile, starts the expected copy on the first pattern
cycle, and the bench takes the same point for the outgoing copy. The
documents do not give the values of ``TX_CYCLE`` and ``TX_STATE`` between
``START`` and the first pattern word, so this point should be stated there.

Before the sign-off runs, each new check was run against a copy of the RTL
with its mutant written in by hand (not committed), and every copy failed its
run. The copies and their error lines are listed with the test cases, in
"Failing inputs of the bench checks".

Results
-------

The checks ran on commit ``ff9d140`` with three threads:

.. code-block:: sh

   signoff run signoff/tile.toml --only lock,design,bench --out build/so_bench -j 3
   signoff run signoff/top.toml --only lock,design,bench --out build/so_bench_top -j 3
   signoff run signoff/tile.toml --only mutants --out build/so_mut_tile -j 3
   signoff run signoff/top.toml --only mutants --out build/so_mut_top -j 3
   signoff run signoff/tile.toml --only coverage --out build/so_cov_tile -j 3
   signoff run signoff/top.toml --only coverage --out build/so_cov_top -j 3

.. code-block:: text

   PASS  bench        15 of 15 items passed, 43 s          (tile)
   PASS  bench        16 of 16 items passed, 43 s          (top)
   PASS  mutants      2 of 2 items passed, 153 s           (tile)
         all: 100 % (at least 85), 30 of 30 caught (4 others proved equivalent, 2 set aside)
         control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)
   PASS  mutants      2 of 2 items passed, 897 s           (top)
         all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
         control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The twelve runs took 9.3 s of simulation together at the tile and 9.0 s at
the top. The draws are those of the earlier runs, mutant for mutant, at both
levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Before
     - After
   * - Tile
     - Mutants caught, all
     - 28 of 30
     - 30 of 30
   * - Tile
     - Mutants caught, control
     - 18 of 20
     - 20 of 20
   * - Top
     - Mutants caught, all
     - 29 of 30
     - 29 of 30
   * - Top
     - Mutants caught, control
     - 19 of 20
     - 19 of 20
   * - Tile
     - Line and branch coverage
     - 100% and 99.4%
     - 100% and 99.4%
   * - Top
     - Line and branch coverage
     - 99.6% and 99.3%
     - 99.6% and 99.3%

The tile's figures before are those of ``build/so_tile``, and the top's are
those of its last partial run of the function group (``build/so_top_func``),
both on sources equal to those of commit ``0b7416f``, with the same draws. The
top's two survivors are known misses of the bench guide: mutant 5
(``mbist.sv:159``, the log SRAM's first failing address) needs a failing SRAM
model, and mutant 107 (``run_sequencer.sv:238``, ``timer_active`` set for a
``TIMEOUT`` of 0) shows only after 2^20 cycles. Neither was changed here. The
only branch that no run reaches at either level is still the ``else`` at
``pattern_gen.sv:162``.

Gate-level simulation of the new runs was not run.

SRAM models in the top's sign-off bench
---------------------------------------

Mutant 5 of the top (``mbist.sv:159``, ``u_log_bist.first_fail[6]`` stuck at
0) survived because the sign-off's bench took the kit's SRAM models, which
take no stuck bit, so no BIST in its runs could fail. The project's models in
``tb/models`` take one, but ran only in ``make bench-extra``.

The two SRAM entries of ``signoff/top.toml`` now name those models in their
``model`` lists, and the ``packets`` run goes on with ``bist_fault``, bit 77
of map word 93 stuck at 1 and bit 40 of log word 200 stuck at 0. The
``bist`` run cannot take the script, because its own BISTs must pass, and
``packets`` never touches either SRAM. The sign-off's bench stays at twelve
runs. The command accepted the models for the kit's macros: the
configuration validated, and the bench compiled them in place of the kit's.

The run was made on sources equal to those of commit ``cbb3841``, on four
cores:

.. code-block:: sh

   signoff validate signoff/top.toml
   taskset -c 11-14 signoff run signoff/top.toml --only lock,design,bench,mutants --out build/so_bench -j 4
   taskset -c 11-14 signoff run signoff/top.toml --only coverage --out build/so_cov -j 4

.. code-block:: text

   The keys, types and limits are valid. No check was run.
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 706 s
         note: control: set aside by rule, without proof, and redrawn: 108.
         note: survivor 106 (control): rtl/top/run_sequencer.sv:238: the value
         after 'end else if (accept_arm) begin' stuck at 1, in the logic of
         u_run_sequencer.timer_active
   PASS  coverage     3 of 3 items passed, 57 s

The mutants' report gives 30 of 30 caught over all modules (3 others proved
equivalent) and 19 of 20 in control logic (1 set aside). Mutant 5 is now
caught by ``test=packets,bist_fault``, whose log BIST reports word 200 where
the mutant gives 136. Mutants 5 and 106 have the numbers and changes that
they had in ``top-signoff-22``. The one survivor is the ``TIMEOUT`` of 0 that the bench guide lists
as a known miss. All twelve runs passed, the log of ``packets,bist_fault``
shows both BISTs failing first at their stuck words, and the runs took 12.0 s
of simulation together.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-signoff-22``
     - This run
   * - Mutants caught, all
     - 29 of 30
     - 30 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20
   * - Line coverage
     - 99.59%
     - 99.84% (1,219 of 1,221)
   * - Branch coverage
     - 99.32%
     - 99.55% (439 of 441)
   * - Simulation of the twelve runs
     - 9.0 s (``top-signoff-13``)
     - 12.0 s

The new script reaches the BIST's failing branches, which lifts coverage. The
lines and branches still not reached are the ``default`` item at
``run_sequencer.sv:128`` and the ``else`` at ``pattern_gen.sv:162``.

The same bench check on a copy of the configuration without the ``model``
lists fails the new run, the map BIST reporting ``done 1 passed 1 first
failing address 0, expected done 1 passed 0 address 93`` (*Failing inputs of
the bench checks*, section SRAM models in the sign-off's bench).

Gate-level simulation was not run, because this checkout holds no netlists.
It takes the ``[[macro]]`` models too, so the next whole run of the top
simulates ``packets,bist_fault`` on both netlists with them. The layout
checks were not run, and the figures of record in the status table remain
those of ``top-signoff-22``.

Marker time-out of 0, fail-log saturation and test reset in shift
-----------------------------------------------------------------

Mutant 106 of the top (``run_sequencer.sv:238``, ``timer_active`` set by an
``ARM`` whatever ``TIMEOUT`` holds) survived because a ``TIMEOUT`` of 0 shows
nowhere at the ports until the timer, counted down from 0, reaches 1 after
2^20 - 1 cycles. The timer and ``timer_active`` are not readable, a second
``ARM`` in a run is refused, and the timer is loaded only by ``ARM``, so no
shorter run can tell the mutant apart. Two other gaps of the bench guide were
closed with it: ``LOG_COUNT`` had never passed 65535, and the shift clocks
during a test reset in shift were printed but not judged.

* ``timeout_zero`` arms a run with a ``TIMEOUT`` of 0 and sends nothing, waits
  1,049,000 cycles, past the longest time-out and its map build, and requires
  an open run with no map built, every tile armed, and an ``ABORT`` to end it.
  It simulates 1,050,339 cycles, which took 136 s in the project's simulator
  and 163 s in the sign-off's bench build, four times the budget of all
  twelve runs, so it runs beside the sign-off in ``make bench-extra``.
* ``log_saturation`` rides on ``fail_log`` in the sign-off's bench. Its
  65,775 pattern cycles give 65,763 events, and ``LOG_COUNT`` must read 65535
  with the first 256 events in the log.
* ``shift_phases`` now checks, at each ``test_clk`` edge of its four test
  resets, that exactly the groups that the model's Johnson counter gives
  change their bundles, and no ``scan_out`` bit of another group changes. The
  rule is stated in the *Interface* page, section Test reset in shift.

The sign-off's function checks ran on commit ``e46cd5b`` and the runs beside
it on ``ab98c30``, which changed only the *Interface* page, on four cores:

.. code-block:: sh

   taskset -c 11-14 signoff run signoff/top.toml --only lock,design,bench,mutants --out build/h_bench_so -j 4
   taskset -c 11-14 signoff run signoff/top.toml --only coverage --out build/h_bench_cov -j 4
   taskset -c 11-14 make bench-extra BENCH_EXTRA_BUILD=build/h_bench_extra
   taskset -c 11-14 make two-block TWO_BLOCK_BUILD=build/h_bench_two_block

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 781 s
         note: control: set aside by rule, without proof, and redrawn: 108.
         note: survivor 106 (control): rtl/top/run_sequencer.sv:238: the value
         after 'end else if (accept_arm) begin' stuck at 1, in the logic of
         u_run_sequencer.timer_active
   PASS  coverage     3 of 3 items passed, 92 s
   BENCH-EXTRA PASS: 6 runs
   TWO-BLOCK PASS

The mutants' report gives 30 of 30 caught over all modules (3 others proved
equivalent) and 19 of 20 in control logic (1 set aside), with the draw of the
last record. Mutant 106 stays a survivor of the sign-off's check, since its
only catching run lies outside the sign-off's bench. On an RTL copy with the
mutant written in, ``timeout_zero`` fails with ``unit 9 address 002: read
0100ff24, expected 00000001``: the run timed out with every tile missing and
built a map (*Failing inputs of the bench checks*, section Marker time-out of
0, fail-log saturation and test reset in shift).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit ``cbb3841``)
     - After (commit ``e46cd5b``)
   * - Mutants caught, all
     - 30 of 30
     - 30 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20, and 106 caught by ``timeout_zero`` beside the sign-off
   * - Line and branch coverage
     - 99.84% and 99.55%
     - 99.84% and 99.55%
   * - Simulation of the twelve runs
     - 12.0 s
     - 24.2 s, 11.9 s of it in ``fail_log,log_saturation``
   * - ``make bench-extra``
     - 5 runs, 11 s (commit ``70f5c6e``)
     - 6 runs, 2 minutes 34 s

The sign-off's bench stays under its budget of 40 s, but the mutant check
took 781 s against 706 s before, and every gate-level run of the whole
sign-off now simulates ``log_saturation`` too. Gate-level simulation was not
run. The shift simulation and the layout checks were not run, as nothing they
read changed.
