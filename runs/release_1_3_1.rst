=============
Release 1.3.1
=============

Release 1.3.1 holds the five levels of Release 1.3 with a changed bench:
reg_port's last frame, run by all five, sends a line-done while the one
before it waits for clk_pix, and B0's bench takes its own cases for its two
surviving mutants, the check of every chord read's line, and shorter lines
(Run record "B0 bench: survivors, read lines and run times"). No RTL,
constraint, floorplan or flow changed.

One ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
7841ef0, beside the locked limits, built the five layouts, ran the five
sign-offs one after another with the release bars, and then every own check,
B0's four range copies and its comparison of views among them. It took
91 minutes (5,473 s) and ended with make's exit 0::

  SIGNOFF PASS trough_msk: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk-a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trough_msk16: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk16-r2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trough_msk16_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
  short_range: PASS, the bench failed 12 of 12 runs with the range test (line_number < range_last[box])
  wide_range: PASS, the bench failed 12 of 12 runs with the range test ({1'b0, line_number} <= {1'b0, range_last[box]} + 12'd1)
  short_range: FAIL, the bench passed all 12 runs with the range test (range_last[box] >= line_number)
  wide_range: FAIL, the bench passed all 12 runs with the range test !(line_number > range_last[box])
  compare_views: PASS, 10 of 10 items

The two FAIL lines are the equivalent copies, which must report that the
bench passed, and make takes their exit 1 as the pass. Every record compared
with ``runs/signoff.csv`` (17 of 17 items for A0 and A1, 18 of 18 for
trough_msk16, revision 2 and B0).

Layouts
=======

All five final DEFs are byte-equal to Release 1.3's:

=============  ================================================================
layout         sha256 of the final DEF
=============  ================================================================
A0             35af6107ab8d129315f42e92b62fe55c9f4317d615cb4b550d2878f03ab11d78
A1             c0a0d87b0c38297f6ec9ae6d4f685f1a0f2907d83d806e578c508af2c72fc70f
trough_msk16   5219d0faabb37ca55abf19b954a4e799e36d989dde24cb4476773626018828c7
revision 2     333cc0e68c893f1561e672d50dd942779e0db582d72b14b0d96598ff26111ca4
B0             7ddfcda2197c8fefe0307f0f78a43a40574cbfd242ddd765668a619ef857e9b7
=============  ================================================================

The hand-off views of revision 2 and B0 that the run wrote are byte-equal to
those of Release 1.3's second release run, apart from the dates in the GDS
headers, which a record-by-record comparison with the dates taken out found
equal.

Figures
=======

==========================  ============  ============  ============  ============  ============
figure                      A0            A1            trough_msk16  revision 2    B0
==========================  ============  ============  ============  ============  ============
line coverage               99.41%        99.61%        99.62%        99.62%        99.64%
branch coverage             98.93%        99.15%        99.16%        99.17%        98.99%
mutants, all and control    30/30, 20/20  30/30, 20/20  30/30, 20/20  30/30, 20/20  30/30, 20/20
gate-level runs             24 of 24      24 of 24      24 of 24      24 of 24      24 of 24
RTL simulation, 12 runs     17.6 s        21.1 s        26.6 s        30.4 s        35.1 s
line cycles, key latency    305, 5        305, 5        309, 6        309, 6        307, 6
run length, clk_core        not measured  not measured  20,663        20,663        20,663
power, workload             14.32 mW      14.32 mW      17.81 mW      17.82 mW      11.35 mW
setup clk_core, pix, ctl    +0.935,       +0.935,       +1.179,       +1.179,       +1.228,
(ns, slow corner)           +1.468,       +1.468,       +2.421,       +2.421,       +2.746,
                            +8.566        +8.579        +8.485        +8.485        +8.408
hold clk_core, pix, ctl     +0.069,       +0.069,       +0.077,       +0.077,       +0.077,
(ns, fast corner)           +0.075,       +0.075,       +0.067,       +0.067,       +0.085,
                            +0.088        +0.088        +0.089        +0.089        +0.086
static IR drop              0.088%        0.088%        0.073%        0.073%        0.057%
rtl compare points on       142 of        147 of        201 of        205 of        196 of
random cycles               31,366        31,402        40,018        40,036        41,551
==========================  ============  ============  ============  ============  ============

Every figure that depends on the layout equals Release 1.3's. Coverage and
mutants moved only on B0, whose draw is the same as in Release 1.3 and now
catches both survivors: mutant 15 (``handshake_src.sv:62``) in reg_port and
mutant 107 (``lane.sv:148``) in hold_rewrite. The other four draws held no
survivor before and hold none now.

Run times
=========

RTL simulation time is the sign-off command's sum of the twelve runs' times
(rtl_simulation_s). Every level stayed under the command's 40 s guide in
this run, B0 the closest at 35.1 s, so no level needed a figure from an idle
machine. Release 1.3's release runs gave:

=============  =============  =============  =============
level          Release 1.3,   Release 1.3,   Release 1.3.1
               first run      second run
=============  =============  =============  =============
A0             22.7 s         20.6 s         17.6 s
A1             20.3 s         31.6 s         21.1 s
trough_msk16   26.5 s         39.1 s         26.6 s
revision 2     31.3 s         37.9 s         30.4 s
B0             39.7 s         45.5 s         35.1 s
=============  =============  =============  =============

The same twelve runs vary by up to half with the load beside them, so these
sums compare loosely. Run one at a time, B0's twelve took 35.7 s before its
shorter lines and 34.6 s after them, and the read check added 0.25 s to a
run of the twelve on one core (Run record "B0 bench: survivors, read lines
and run times").

The kit's extra layout rules
============================

The release bars leave out the kit's extra DRC rules, as the command does for
a release of over 10,000 cells. Every layout is byte-equal to one whose run
passed them (run b0-drc for B0, the record runs for the other four), and they
were not run again.
