=============
Release 1.3.2
=============

Release 1.3.2 holds the five levels of Release 1.3.1 with a changed bench
and interface, ready for the 166.7 MHz grade. The descriptor access latency
takes an allowance of 2.5 ns in each term and holds at every clk_core period
from 6.000 ns, the waiting rst_core_n row is a formula of the period, and
each level's bench takes its read-to-overflow depth from the specification,
with probes that fail a depth one edge off (Run record "B0 bench: survivors,
read lines and run times", sections Bench at the grade's period and
Read-to-overflow depth). No RTL, and no constraint, floorplan or flow
setting of a released level, changed.

One ``make signoff SIGNOFF_FLAGS=--release B0_166_SIGNOFF_FLAGS=--record``
in a clean clone of commit 640493d, beside the locked limits, built the six
layouts, ran the five released sign-offs with the release bars and the
grade's without them, and then every own check. It took 134 minutes (8,029 s) and ended
with make's exit 0::

  SIGNOFF PASS trough_msk: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk-a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trough_msk16: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk16-r2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trough_msk16_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN trough_msk16_b0_166 (not signed off): 28 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults, record
  short_range: PASS, the bench failed 12 of 12 runs with the range test (line_number < range_last[box])
  wide_range: PASS, the bench failed 12 of 12 runs with the range test ({1'b0, line_number} <= {1'b0, range_last[box]} + 12'd1)
  short_range: FAIL, the bench passed all 12 runs with the range test (range_last[box] >= line_number)
  wide_range: FAIL, the bench passed all 12 runs with the range test !(line_number > range_last[box])
  overflow_depth: self-test PASS, 10 bad inputs refused
  depth_copy: PASS, the bench failed at depths 8 10, one edge off trough_msk16_b0's 9
  depth_copy: the bench passed at trough_msk16_b0's own depth of 9
  compare_views: PASS, 10 of 10 items
  equivalence: PASS, build/msk16_b0_166/final/trough_msk16.def equals the RTL

The two FAIL lines of the range checks and the last depth line are the
equivalent copies and the copy at B0's own depth, which must report that
the bench passed, and make takes their exit 1 as the pass. The grade's one
open item is its pending row, the clk_pix port skew of 0.888 ns at the end
of scan chain 6 (Run record "B0 speed grade at 166.7 MHz: first full
pass"), and its record check is not applicable in a run that writes the
record.

Every record compared with ``runs/signoff.csv``. The grade's first run wrote
its record rows, which are committed with this record.

Layouts
=======

All five final DEFs are byte-equal to Release 1.3.1's, and so to Release
1.3's:

=============  ================================================================
layout         sha256 of the final DEF
=============  ================================================================
A0             35af6107ab8d129315f42e92b62fe55c9f4317d615cb4b550d2878f03ab11d78
A1             c0a0d87b0c38297f6ec9ae6d4f685f1a0f2907d83d806e578c508af2c72fc70f
trough_msk16   5219d0faabb37ca55abf19b954a4e799e36d989dde24cb4476773626018828c7
revision 2     333cc0e68c893f1561e672d50dd942779e0db582d72b14b0d96598ff26111ca4
B0             7ddfcda2197c8fefe0307f0f78a43a40574cbfd242ddd765668a619ef857e9b7
grade          e0c5d53fcff9f391fa69160ab3c85674b3594668be0d495da75af388dd433919
=============  ================================================================

The grade's final DEF is byte-equal to that of its first layout, built from
the same sources in a working copy before the bench was changed, so the
figures of Run record "B0 speed grade at 166.7 MHz: first full pass" are
this run's.

Figures
=======

==========================  ============  ============  ============  ============  ============
figure                      A0            A1            trough_msk16  revision 2    B0
==========================  ============  ============  ============  ============  ============
line coverage               99.41%        99.61%        99.62%        99.62%        99.63%
branch coverage             98.93%        99.15%        99.16%        99.17%        98.99%
mutants, all and control    30/30, 20/20  30/30, 20/20  30/30, 20/20  30/30, 20/20  30/30, 20/20
gate-level runs             24 of 24      24 of 24      24 of 24      24 of 24      24 of 24
RTL simulation, 12 runs     17.1 s        21.0 s        28.9 s        30.0 s        34.6 s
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

Every figure that depends on the layout equals Release 1.3.1's. The grade
gave 99.63% and 98.99% coverage, 30 of 30 and 20 of 20 mutants, 24 of 24
gate-level runs, 39.1 s for its twelve runs at 6.000 ns with other work
beside it, and the timing, power and counts of its run record. Coverage and
mutants hold on every level with the new probes and the latency formula.
``make ci`` on a clean clone of the same commit with an empty HOME passed in
741 s while this run went on beside it, and its bench runs from three
random starts passed on every level, the grade included.

The kit's extra layout rules
============================

The release bars leave out the kit's extra DRC rules, as the command does for
a release of over 10,000 cells. Every released layout is byte-equal to one
whose run passed them, and they were not run again.
