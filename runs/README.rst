====
Runs
====

``runs.csv`` holds one row per implementation run: the stage it reached, the
placed instance count (standard cells and macros, fill cells left out), the
utilization of macros and cells over the core, setup WNS of each clock and the
total TNS at the slow corner, the worst hold slack at the fast corner, global
route overflow, router DRC count and the standard-cell area. The commit column
names the checkout's last commit, and a trailing ``+`` marks a run made on a
checkout with changes that were not committed yet. A figure that a stage does
not give is left empty. Each run that decided something has a short record
beside it.

Setup and hold come from ``flow/report.tcl``, which reads the stage's
database with both corners. Placement times ideal clocks from placement
parasitics, the tree stage propagated clocks from placement parasitics, global
routing its own routes, and the final stage the extracted SPEF. Rows of the
stage ``timing`` come from ``flow/period_study.tcl`` (``make
b0_period_study``), which times a routed layout at another clk_core period
with the sign-off's parasitics, one corner a session.
