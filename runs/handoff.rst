Hand-off run
============

Release 2.2 run
---------------

``make handoff`` ran in the clean checkout in which ``make signoff`` had
built both levels from commit ``e03cc3f`` (record *Release 2.2*), once the
project checks had ended. The checkout was first brought to commit
``86a363f``, whose later commits change documents, records, run names, the
hand-off's run names and CI's script, not the layouts or any script of the
flow or the checks, so that the manifest finds release 2.2's runs in
``runs/runs.csv``. It built no layout, ended ``HANDOFF PASS`` and wrote 1.1
GB. Each IR report now comes from the sign-off run of its own window, and
the manifest's note names the window:

.. code-block:: text

   PIN-ORDER PASS: doc/stitch_pins.csv
   manifest: tile from run tile-route-22, commit e03cc3f
   manifest: top from run top-route-90, commit e03cc3f
   manifest: tile-whole from run tile-signoff-36, commit e03cc3f
   manifest: tile-peak from run tile-signoff-38, commit e03cc3f
   manifest: tile-shift from run tile-signoff-37, commit e03cc3f
   manifest: top-whole from run top-signoff-45, commit e03cc3f
   manifest: top-peak from run top-signoff-48, commit e03cc3f
   manifest: top-bank1 from run top-signoff-47, commit e03cc3f
   manifest: top-shift from run top-signoff-46, commit e03cc3f
   manifest: build/so_tile_peak (PARTIAL) judged the build/tile/8_final.def handed off
   manifest: build/so_top_bank1 (PARTIAL) judged the build/top/final.def handed off
   MANIFEST PASS: 67 files listed in build/handoff/manifest.csv
   HANDOFF PASS: 29 views in build/handoff

Two rows of the manifest:

.. code-block:: text

   reports/tile/ir_peak_VSS.log,tile,IR report VSS,SS,func,627,tile-signoff-38,e03cc3f,sign-off PARTIAL; drop over the plan's 90.7 ns peak window
   reports/top/ir_bank1_VDD.log,top,IR report VDD,SS,func,628,top-signoff-47,e03cc3f,sign-off PARTIAL; drop over the fail log's bank-1 window

The tile's peak-window run is PARTIAL with its ``ir`` check open, as
``signoff/pending`` lists it. The manifest does not tell an open check from
a passed one; the release notes do.

The manifest's new window keys were seen to fail once each, run by hand on
the release hand-off with one argument changed and ``--out`` outside the
folder: the bank-1 window named as ``top-signoff-99`` gives ``manifest:
error: run top-signoff-99 (top-bank1) is not in runs/runs.csv`` and a view
list naming ``ir_bank2_VDD.log`` gives ``manifest: error: missing
build/handoff/reports/top/ir_bank2_VDD.log``, both ``MANIFEST FAIL: 1
problems, no manifest written``.

Release 2.1 run
---------------

``make handoff`` ran in the clean checkout in which ``make signoff`` had
built both levels from commit ``7f4f7a9`` (record *Release 2.1*), once the
top's whole run had ended. A first run at ``7f4f7a9`` wrote the views but
its manifest still named release 2.0's runs, and with those names set to
release 2.1's the manifest found them missing from that commit's
``runs/runs.csv`` (``MANIFEST FAIL: 6 problems``). The checkout was then
brought to commit ``cb81a88``, whose later commits change documents, records,
run names and three make lines (the hand-off's run names among them), not
the layouts or any script of the flow or the checks, and ``make handoff``
ran again without building anything. Its defaults name release 2.1's runs:
the tile of ``tile-route-20``, the top of ``top-route-84``, the sign-off
runs ``tile-signoff-33`` and ``top-signoff-38`` and the shift workload's
runs ``tile-signoff-34`` and ``top-signoff-39``, whose IR drop reports it
hands off, the top's now from its own sign-off. It ended ``HANDOFF PASS``
after 16 s of wall time and wrote 1.1 GB.

.. code-block:: text

   PIN-ORDER PASS: doc/stitch_pins.csv
   manifest: tile from run tile-route-20, commit 7f4f7a9
   manifest: top from run top-route-84, commit 7f4f7a9
   manifest: tile-peak from run tile-signoff-33, commit 7f4f7a9
   manifest: tile-shift from run tile-signoff-34, commit 7f4f7a9
   manifest: top-peak from run top-signoff-38, commit 7f4f7a9
   manifest: top-shift from run top-signoff-39, commit 7f4f7a9
   manifest: build/so_tile (PASS) judged the build/tile/8_final.def handed off
   manifest: build/so_tile_shift (PARTIAL) judged the build/tile/8_final.def handed off
   manifest: build/so_top (PASS) judged the build/top/final.def handed off
   manifest: build/so_top_shift (PARTIAL) judged the build/top/final.def handed off
   MANIFEST PASS: 61 files listed in build/handoff/manifest.csv
   handoff: stitch_pins.csv: 4096 rows, each on its LEF pin
   HANDOFF PASS: 29 views in build/handoff

Release 2.0 run
---------------

``make handoff`` ran at commit ``535bcc6`` in the clean checkout in which
``make signoff`` had built both levels from commit ``6f57415``. The later
commits changed the final flow figures' scan-port bound, so make ran the
top's final stage again; it wrote the same final DEF, byte for byte. Its
defaults name release 2.0's runs: the tile of ``tile-route-19``, the top of
``top-route-74``, the sign-off runs ``tile-signoff-29`` and
``top-signoff-35`` and the shift workload's runs ``tile-signoff-30`` and
``top-signoff-36``. The top's IR drop reports come from the sign-off
command's runs on a copy of the limits without their two stale macro rows
(``top-ir-7`` and ``top-ir-8``, given as ``HANDOFF_IR_TOP`` and
``HANDOFF_IR_TOP_SHIFT``), since the top's own sign-off cannot run IR drop
against the locked limits; the manifest lists them under the runs of the
top's sign-off. It ended ``HANDOFF PASS: 29 views in build/handoff`` after
80 s of wall time and wrote 1.1 GB.

.. code-block:: text

   PIN-ORDER PASS: doc/stitch_pins.csv
   manifest: tile from run tile-route-19, commit 6f57415
   manifest: top from run top-route-74, commit 6f57415
   manifest: build/so_tile (PASS) judged the build/tile/8_final.def handed off
   manifest: build/so_top (OPEN) judged the build/top/final.def handed off
   MANIFEST PASS: 61 files listed in build/handoff/manifest.csv
   handoff: stitch_pins.csv: 4096 rows, each on its LEF pin
   HANDOFF PASS: 29 views in build/handoff

The tile's views are release 1.2's layout. The top's are new: its LEF is
1,565.568 x 83.700 um, and its stitch pins stand where they stood in release
1.2. The top's sign-off verdict in the manifest is OPEN, since its power and
IR drop cannot run against the locked limits; release 1.2's views remain
the signed-off ones.

Release 1.2 run
---------------

``make handoff`` ran at commit ``96c6043`` in the clean checkout in which
``make signoff`` had built both levels from commit ``bd17263`` (later
commits change documents, records and run names only, so make rebuilt no
stage). Its defaults name release 1.2's runs: the tile of ``tile-route-18``
(``tile-route-17`` rebuilt byte for byte), the top of ``top-route-62``, the
sign-off runs ``tile-signoff-27`` and ``top-signoff-33`` and the shift
workload's runs ``tile-signoff-28`` and ``top-signoff-34``. A first call at
``fd6f5e2`` named the tile's experimental run, whose commit column is a
draft, so the release rebuild got a run of its own. It ended ``HANDOFF PASS:
29 views in build/handoff`` after 31 s of wall time and wrote 1.0 GB.

.. code-block:: text

   PIN-ORDER PASS: doc/stitch_pins.csv
   manifest: tile from run tile-route-18, commit bd17263
   manifest: top from run top-route-62, commit bd17263
   manifest: build/so_tile (PASS) judged the build/tile/8_final.def handed off
   manifest: build/so_top (PASS) judged the build/top/final.def handed off
   handoff: ibist_top.gds: shapes reach past the LEF outline by 23 nm north
   HANDOFF PASS: 29 views in build/handoff

Both levels' layouts, views and reports are new. The top's GDS reaches 23 nm
past its LEF outline on the north edge, as in release 1.1.

Release 1.1 run
---------------

``make handoff`` with the run names of release 1.1 on its command line
(``HANDOFF_RUNS="tile=tile-route-12 top=top-route-59
tile-peak=tile-signoff-22 tile-shift=tile-signoff-23 top-peak=top-signoff-31
top-shift=top-signoff-32"``) ran at commit ``d4522b0`` in the clean checkout
in which ``make signoff`` had built both levels from commit ``bbd0237``
(later commits change documents and records only, so make rebuilt no stage).
A first call at ``bbd0237`` stopped with ``MANIFEST FAIL`` since the sign-off
runs were not yet in ``runs/runs.csv``. The second ended ``HANDOFF PASS: 29
views in build/handoff`` and wrote 1.1 GB.

.. code-block:: text

   PIN-ORDER PASS: doc/stitch_pins.csv
   manifest: tile from run tile-route-12, commit 3421186
   manifest: top from run top-route-59, commit b4c9bb0
   manifest: build/so_top (OPEN) judged the build/top/final.def handed off
   handoff: stitch_pins.csv: 4096 rows, each on its LEF pin
   HANDOFF PASS: 29 views in build/handoff

The tile is release 1.0's, byte for byte; the top's layout, views and
reports are new.

Release 1.0 run
---------------

``make handoff HANDOFF=build/handoff NUM_THREADS=4`` ran once, at commit
``cd90347``, in the clean checkout in which ``make signoff`` had built both
levels from commit ``1bfed52`` (later commits change documents, records and
the hand-off's run names only, so make rebuilt no stage). It took the tile of
run ``tile-route-12`` and the top of run ``top-route-55``, the reports of the
sign-off runs ``tile-signoff-12`` and ``top-signoff-22`` and of the shift
workload's runs ``tile-signoff-13`` and ``top-signoff-23``. It ended
``HANDOFF PASS: 29 views in build/handoff`` after 32 s of wall time and wrote
1.1 GB. The views now include each level's DEF beside its database.

.. code-block:: text

   PIN-ORDER PASS: doc/stitch_pins.csv
   pin-order: 2048 of 2048 outgoing wires land on the facing incoming wire
   manifest: tile from run tile-route-12, commit 3421186
   manifest: top from run top-route-55, commit 1321473
   handoff: stitch_pins.csv: 4096 rows, each on its LEF pin
   HANDOFF PASS: 29 views in build/handoff

The pin table written from the routed top equals ``doc/stitch_pins.csv``
byte for byte. The manifest lists 61 files: the 29 views, the 24 timing
reports (three modes, SS and FF, setup and hold, both levels) and the eight
IR reports.

First run
---------

``make handoff`` was run once, at commit ``a827410``, into an empty
``build/h_handoff``. It took the layouts that stood in ``build/``: the tile
of run ``tile-route-12`` (commit ``3421186``) and the top of run
``top-route-49`` (commit ``5c890e2``). The reports came from the sign-off
runs ``tile-signoff-10`` and ``top-signoff-20`` and from the shift workload's
runs ``tile-signoff-11`` and ``top-signoff-21``. The run ended
``HANDOFF PASS`` after 43 s of wall time at 2 threads and wrote 895 MB.

.. code-block:: sh

   make handoff HANDOFF=build/h_handoff HANDOFF_THREADS=2 \
     -o build/tile/8_final.odb -o build/tile/8_final.gds -o build/tile/abstract/ROUTED \
     -o build/top/tile_view/ibist_tile.lef -o build/top/final.def -o build/top/final.gds

No layout stage was allowed to run. ``make -n handoff`` lists every stage of
both levels from synthesis on, because a stamp target always looks changed to
a dry run. The stamps were therefore computed without writing them. Every
stamp of the tile matched. The top's stamps from the floorplan on did not,
and the changed input was not found: the top's floorplan scripts of none of
the last 40 commits give the stored floorplan stamp, which leaves the
synthesized netlist or the tile's views as that stamp hashed them. The final DEFs are
the ones that the four sign-off runs judged, whose ``report.json`` names them
by the same hash. The six outputs above were then treated as old with
``-o``, so make ignored their rules. A dry run with these options listed only
the copies, the four extraction sessions, the top's three abstract sessions,
the pin table, the checks and the manifest. No file under ``build/tile`` or
``build/top`` was newer than the start of the run after it ended.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Source
     - Size
   * - ``ibist_tile.odb``, ``ibist_top.odb``
     - Final stages
     - 83.8 and 158.4 MB
   * - ``ibist_tile.gds``, ``ibist_top.gds``
     - GDS streams of the final stages
     - 56.6 and 139.5 MB
   * - ``ibist_tile.lef``
     - The top's view of the tile's final database
     - 0.64 MB
   * - ``ibist_top.lef``
     - Hand-off, the top's SS session
     - 4.7 MB
   * - ``ibist_tile_{SS,TT,FF}.lib``
     - The tile's abstract stage, one session a corner
     - 1.8 MB each
   * - ``ibist_top_{SS,TT,FF}.lib``
     - Hand-off, one session a corner
     - 10.5 MB each
   * - ``ibist_tile.v``, ``ibist_top.v``
     - Final stages
     - 4.6 and 10.6 MB
   * - ``ibist_tile_SS.spef``, ``ibist_top_SS.spef``
     - Final stages' extraction
     - 58.7 and 87.8 MB
   * - ``ibist_tile_{TT,FF}.spef``, ``ibist_top_{TT,FF}.spef``
     - Hand-off extraction of the final databases
     - 58.7 and 87.8 MB
   * - ``tile_*.sdc``, ``top_*.sdc``
     - ``constraints/``
     - 2.1 to 4.7 kB
   * - ``stitch_pins.csv``
     - ``scripts/pin_order.py`` on the top's final DEF
     - 208 kB
   * - ``reports/tile/``, ``reports/top/``
     - 24 setup and hold reports (three modes, SS and FF) and 8 IR reports
       (VDD and VSS, peak and shift)
     - 1.5 MB
   * - ``manifest.csv``
     - ``scripts/handoff_manifest.py``
     - 59 files

The kit has one set of extraction rules (``rcx_patterns.rules`` holds one
density model), so TT and FF were extracted from each final database with
the rules of SS. The two files of a level are equal byte for byte. Against
the final stage's SS file they hold the same nets and totals, up to 1e-10 pF
on one net of the tile, and differ in the numbering of some coupling nodes.
The final stages ran at 6 threads and these sessions at 2. The top's
Liberty views were written in sessions with one corner loaded each, as the
tile's are. The top's abstract sessions had kept their scratch constraints
and logs in ``build/top``, and now keep them in ``build/h_handoff/logs``.

The check's own lines:

.. code-block:: text

   handoff: ibist_tile_TT.spef: 37965 nets, equal to ibist_tile_SS.spef within 1.0e-10 pF a net
   handoff: ibist_top_FF.spef: 48709 nets, equal to ibist_top_SS.spef within 0.0e+00 pF a net
   handoff: ibist_top_SS.lib: 4367 pins, clock-tree insertion late 555.9 24.9 ps, early 452.3 23.7 ps
   handoff: ibist_top_FF.lib: 4367 pins, clock-tree insertion late 395.9 14.7 ps, early 311.8 14.1 ps
   handoff: ibist_tile_SS.lib: 665 pins, clock-tree insertion late 163.0 ps, early 123.4 ps
   handoff: ibist_top.gds: shapes reach past the LEF outline by 23 nm north
   handoff: stitch_pins.csv: 4096 rows, each on its LEF pin
   PIN-ORDER PASS: doc/stitch_pins.csv
   MANIFEST PASS: 59 files listed in build/h_handoff/manifest.csv
   HANDOFF PASS: 27 views in build/h_handoff

The top's SS session timed the view at -71.7 ps on ``u_tile_1/stitch_rx[212]``,
near the sign-off's -73.1 ps. The IR reports give 0.21% (VDD) and 0.24% (VSS)
for the tile and 1.39% and 0.88% for the top under the peak workload, and
0.07%, 0.19%, 0.99% and 0.63% under the shift workload.

Manifest
--------

The manifest's first line names its generator and the commit of the run.
Each row gives a file, its level, view, corner, mode and size, the run and
the run's commit from ``runs/runs.csv``. The run names are set in
``HANDOFF_RUNS``. A constraint file takes the last commit that changed it. The
script writes nothing and fails when a file is missing or empty, when a run
is not in the table, when a constraint file has changes that are not
committed, or when a sign-off folder's ``report.json`` does not name the
level's final DEF with the hash of the one handed off. Before the recorded
run, the script was run on the folder of a trial run with one parasitics
file taken out, an IR report emptied, a run name that does not exist and the
tile's shift run given as the top's:

.. code-block:: text

   manifest: error: run top-route-99 (top) is not in runs/runs.csv
   manifest: error: build/so_tile_shift/report.json names no input build/top/final.def
   manifest: error: missing build/h_handoff/ibist_top_FF.spef
   manifest: error: empty build/h_handoff/reports/top/ir_shift_VSS.log
   MANIFEST FAIL: 4 problems, no manifest written

A sign-off folder without its reports stops ``make handoff`` at the copy
(``HANDOFF_SIGNOFF_TOP_SHIFT=build/so_top_nothing``):

.. code-block:: text

   cp: cannot stat 'build/so_top_nothing/ir/VDD.log': No such file or directory
   make: *** [tools/handoff.mk:146: handoff-reports] Error 1

A folder of links to the trial run's views, with one net of
``ibist_tile_TT.spef`` raised from 8.94e-05 to 1.89e-04 pF, failed the view
check:

.. code-block:: text

   handoff: error: ibist_tile_TT.spef: a net differs from ibist_tile_SS.spef by 9.96e-05 pF

Stitch pin order
----------------

``doc/stitch_pins.csv`` begins with the line of ``scripts/pin_order.py`` and
equals the table written from the routed top in this run. ``make
pin-order-check`` reads the die outline from the top's final DEF (0 to
1565.568 um) and turns the block about x = 782.784 um. It checks that each
tile's 512 pins, west to east, form 16 slots of 32 with outgoing group g in
slot 2g from wire 0 and incoming group g in slot 15 - 2g with wire 0 at the
east end. It then lands every outgoing wire of tile N at the turned position
and requires the incoming wire of the same bit of tile 7 - N there, on the
same layer and depth. All 2,048 outgoing wires land. With the places of two
incoming wires swapped in a copy of the table:

.. code-block:: sh

   python3 scripts/pin_order_check.py doc/stitch_pins.csv --def build/top/final.def \
     --swap 'stitch_rx_3[5]' 'stitch_rx_3[6]'

.. code-block:: text

   pin-order: error: stitch_rx_3[5] at 775.248 um is wire 25 of slot 15, expected wire 26 of slot 15
   pin-order: error: stitch_rx_3[6] at 775.584 um is wire 26 of slot 15, expected wire 25 of slot 15
   pin-order: error: stitch_tx_4[5] lands at 775.584 um on stitch_rx_3[6], expected stitch_rx_3[5]
   pin-order: error: stitch_tx_4[6] lands at 775.248 um on stitch_rx_3[5], expected stitch_rx_3[6]
   pin-order: 2046 of 2048 outgoing wires land on the facing incoming wire
   PIN-ORDER FAIL: 4 problems in doc/stitch_pins.csv

Open
----

The databases are in the router's own format, schema 0.139, which OpenROAD
26Q2 refuses (schema 0.129), and no DEF is handed off. The Liberty views are
written for the ``func`` mode only. The top's ``shift`` and ``capture``
timing reports are equal byte for byte, because the two modes differ only in
``scan_en``, which leaves the worst path of each group the same. Every
constraint file sources the sign-off tool's ``sdc.tcl``, which a user of the
views needs as well. The top's GDS reaches 23 nm past the LEF outline on the
north edge, where a power-grid via stands over the edge, and the check allows
50 nm. The GDS was not run through DRC or LVS after the copy, and the SRAMs
in it are empty cells.
