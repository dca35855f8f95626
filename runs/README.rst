Runs
====

``runs.csv`` holds one row for each run of the flow or the sign-off command
that decided something, with its stage, worst setup and total negative slack,
hold slack, global-route overflow, router markers, cell area, cells and
utilization. The commit column names the commit whose flow scripts and RTL
the run used. A run marked "draft of" a commit ran on an earlier state of
the scripts that led to that commit, while the setting it tried was being
chosen; its record explains the setting. ``signoff.csv`` holds the figures
of the last whole sign-off run with ``--record`` at each level.

The records in ``tile/`` and ``top/`` give the failing paths or report lines
of each deciding run, the diagnosis, the fix that followed and the figures
before and after.

Three records cover both levels: the hand-off run, which lists the views that
``make handoff`` wrote, the project checks on the final layouts, with the
figures of each check, and the bench checks added for the tile's surviving
mutants, with the mutant counts before and after.

``report_excerpts.rst`` is written by ``make report-excerpts`` from the
sign-off runs of ``make signoff``: the worst setup and hold path of each mode
at SS and FF at both levels, and the IR drop of the peak and shift workloads.
