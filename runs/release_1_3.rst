===========
Release 1.3
===========

Release 1.3 holds A0, A1, trough_msk16, trough_msk16 revision 2 and
trough_msk16 stepping B0 (Run record "trough_msk16 stepping B0"). Its
verdicts come from ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
beside the locked limits, so that the lock check applies. The run builds the
five layouts, runs the five sign-offs one after another with the release
bars, and then every own check of the five, B0's comparison of its hand-off
views with revision 2's among them.

The first run, in a clean clone of commit e187378, took 92 minutes. All five
sign-offs passed, and the own checks of A0, A1, trough_msk16 and revision 2
passed::

  SIGNOFF PASS trough_msk: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk-a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trough_msk16: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk16-r2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trough_msk16_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults

B0's own checks then stopped in the self-test of ``scripts/check_targets.py``,
which could not build its bad layout::

  self-test: key_valid has no placed pin to move
  make: *** [Makefile:123: signoff] Error 2

The self-test moves key_valid to the west edge and looked only for a pin
marked PLACED, while B0's pins, placed from revision 1's table, are FIXED.
Commit c5c9568 lets it move either. B0's own checks and the comparison of its
views then ran on the same layout (``make b0_checks_b0 b0_compare_views``)
and passed, as listed below. The second whole run, in a clean clone of commit c5c9568, took 102
minutes and ended with make's exit 0. It gave the same five verdicts, every
record compared again, every own check of the five passed, B0's views
compared equal to revision 2's, and the five final DEFs are byte-equal to
those of the first run::

  SIGNOFF PASS trough_msk: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk-a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trough_msk16: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk16-r2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trough_msk16_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
  compare_views: PASS, 10 of 10 items
  make exit 0 after 6137 s

B0's own checks on the release layout (commit c5c9568):

=================================  ==============================================
check                              result
=================================  ==============================================
layout targets (check_layout)      0 failed
scan shift through 8 chains        SHIFT PASS, each chain shifts its length
four-state check                   XCHECK PASS on the RTL and the synthesized
                                   netlist
utilization, instances, pins       check_targets: 0 failed (58.3%, 82,383
                                   placed cells without macros, 157 pins on
                                   their edges)
descriptor pins                    107 checked, 0 failures
scan chain clocks                  constraints, settings and stitching agree
equivalence, final netlist         EQUIVALENT
hand-off views read back           check_views: 0 failed
views against revision 2's         compare_views: PASS, 10 of 10 items
self-tests                         every one fails on its bad input
=================================  ==============================================

Every record compared with ``runs/signoff.csv`` (17 of 17 items for A0 and
A1, 18 of 18 for trough_msk16, revision 2 and B0). B0's record is that of run
b0-record, and B0's final DEF in this run is byte-equal to that run's.

Layouts
=======

=============  ================================================================
layout         sha256 of the final DEF
=============  ================================================================
A0             35af6107ab8d129315f42e92b62fe55c9f4317d615cb4b550d2878f03ab11d78
A1             c0a0d87b0c38297f6ec9ae6d4f685f1a0f2907d83d806e578c508af2c72fc70f
trough_msk16   5219d0faabb37ca55abf19b954a4e799e36d989dde24cb4476773626018828c7
revision 2     333cc0e68c893f1561e672d50dd942779e0db582d72b14b0d96598ff26111ca4
B0             7ddfcda2197c8fefe0307f0f78a43a40574cbfd242ddd765668a619ef857e9b7
=============  ================================================================

The first four are byte-equal to Release 1.2.1's, and so to Release 1.2's.

Figures
=======

==========================  ============  ============  ============  ============  ============
figure                      A0            A1            trough_msk16  revision 2    B0
==========================  ============  ============  ============  ============  ============
line coverage               99.41%        99.61%        99.62%        99.62%        99.45%
branch coverage             98.93%        99.15%        99.16%        99.17%        98.58%
mutants, all and control    30/30, 20/20  30/30, 20/20  30/30, 20/20  30/30, 20/20  29/30, 19/20
gate-level runs             pass          pass          pass          pass          pass
RTL simulation, 12 runs     22.7 s        20.3 s        26.5 s        31.3 s        39.7 s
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
rtl compare points on       142 of        260 of        344 of        205 of        196 of
random cycles               31,366        31,402        40,018        40,036        41,551
==========================  ============  ============  ============  ============  ============

RTL simulation time is the sign-off command's sum of the twelve runs' times
(rtl_simulation_s) in this run, on a machine that ran a CI run beside it for
part of the time. B0's 39.7 s is the closest to the command's 40 s guide.

B0's two surviving mutants are those of run b0-record, drawn again by the
same rule: ``handshake_src.sv:62`` (``!req`` inverted in the clear of line
control's pending done request) and ``lane.sv:148`` (lane 3's start case
stuck at 0 for ``blank_line``). The locked bench cannot take a test for
them, and both are listed in the README.

The kit's extra layout rules
============================

The release bars leave out the kit's extra DRC rules, as the command does for
a release of over 10,000 cells. The layouts of A0, A1, revision 1 and
revision 2 are those whose record runs passed them. B0's layout, the same DEF
as in this run, ran them in a run of its own (run b0-drc, ``signoff run
signoff/trough_msk16_b0.toml --only drc``)::

  PASS  drc          3 of 3 items passed, 3137 s

with 862 rules of the kit's decks and no marker, and the GDS equal to the
database in shapes and cells. Density was not checked.
