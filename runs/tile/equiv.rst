Tile equivalence
================

``make tile-equiv`` proves the final netlist equal to the RTL, with the
scan outputs taken off both sides and ``scan_en`` held at 0. The netlist is
written from the final database without taps and fill, and the reference is a
word-level reading of the RTL.

Run 1
-----

The first job let the reference's unknown values take any value
(``golden_x: free``). The reference has two (``x Index`` and ``x Const``),
from reads past the end of a vector in ``rtl/tile/pattern_gen.sv``: line 146
reads ``code[count_bit]`` of an 11-bit code with a 4-bit index, and line 152
reads ``index_code[count_bit[2:0]]`` of a 5-bit code. The search had no
verdict after 9 minutes and was stopped.

Run 2
-----

The job now lets an unknown value of the reference stand for any value that
serves (``golden_x: dont_care``), as the reference's findings ask for.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0

.. list-table::
   :header-rows: 1

   * - Run
     - Job
     - Result
     - Time
   * - 1
     - ``golden_x: free``
     - no verdict, stopped
     - over 9 min
   * - 2
     - ``golden_x: dont_care``
     - equivalent
     - under 1 min

The check was repeated on each later placement (runs 6 and 7 of the
placement record) with the same result.

Run 3: routed tile
------------------

The same job ran on the routed and filled tile of width 7, with the chains
stitched and the logic rebuilt in places by repair, in under a minute on
eight threads.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0

The sign-off command's own ``equiv`` and ``rtl`` checks passed on the same
layout.

Not checked
-----------

The reads past the end of a vector are now padded, so a proof that pairs
registers one to one with ``golden_x: free`` could be tried. The proof holds
``scan_en`` at 0, so it covers the functional logic and not the chains.
