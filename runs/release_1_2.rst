===========
Release 1.2
===========

Release 1.2 holds A0, A1, trough_msk16 and trough_msk16 revision 2. Its
verdicts come from one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 779dd63 beside the locked limits, so that the lock check
applies. The run built A0 from RTL to GDS, A1 from A0's final database,
trough_msk16 from A1's sources and its patches, and revision 2 from
trough_msk16's final database, ran the four sign-offs one after another with
the release bars, and then every own check of the four. It took
73 minutes and ended with make's exit 0::

  SIGNOFF PASS trough_msk: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk-a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trough_msk16: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk16-r2: 31 passed; not applicable: rebuilt, levels, faults

Every record compared with ``runs/signoff.csv`` (record 17 of 17 items for
A0 and A1, 18 of 18 for trough_msk16 and 18 of 18 for revision 2). A
release of over 10,000 cells leaves out the kit's extra DRC rules. Revision
2's record run (run r2-record, ``make r2_signoff SIGNOFF_FLAGS=--record`` at
commit 388110b with document changes not yet committed, 55 minutes) ran them
and passed::

  PASS  drc          3 of 3 items passed, 2648 s
  PASS  frozen       7 of 7 items passed
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS trough_msk16-r2: 30 passed; not applicable: rebuilt, levels, faults, record

The layouts of the first three are those of Release 1.1
========================================================

=============  ================================================================
layout         sha256 of the final DEF (Release 1.1 and Release 1.2)
=============  ================================================================
A0             35af6107ab8d129315f42e92b62fe55c9f4317d615cb4b550d2878f03ab11d78
A1             c0a0d87b0c38297f6ec9ae6d4f685f1a0f2907d83d806e578c508af2c72fc70f
trough_msk16   5219d0faabb37ca55abf19b954a4e799e36d989dde24cb4476773626018828c7
=============  ================================================================

A0's and A1's checksums are those of Release 1.0 and 1.1. trough_msk16's
Release 1.1 checksum comes from a clean build of commit 45e8776 made for this
comparison. Revision 2's final DEF (sha256 333cc0e6...) came out the same in
the working build, in a scratch clone and in the release run.

Since Release 1.1 the benches changed, not the designs. A0's bench took the
chord bank model and fault words that A1's bench patch had added, the
derivative's bench gained ``msk16/bench_findings.patch``, and the sign-off
configuration of A0 names the bench's chord bank model. A0's RTL,
constraints and flow are unchanged, as are those of A1 and trough_msk16.

Figures
=======

Setup slack at the slow corner and hold slack at the fast corner, functional
mode, by clock, from the sign-off command's timing reports of this run:

==========================  ============  ============  ============  ============
figure                      A0            A1            trough_msk16  revision 2
==========================  ============  ============  ============  ============
clk_core setup              +0.935 ns     +0.935 ns     +1.179 ns     +1.179 ns
clk_pix setup               +1.468 ns     +1.468 ns     +2.421 ns     +2.421 ns
clk_ctl setup               +8.566 ns     +8.579 ns     +8.485 ns     +8.485 ns
clk_core hold               +0.069 ns     +0.069 ns     +0.077 ns     +0.077 ns
clk_pix hold                +0.075 ns     +0.075 ns     +0.067 ns     +0.067 ns
clk_ctl hold                +0.088 ns     +0.088 ns     +0.089 ns     +0.089 ns
shift setup                 +1.641 ns     +1.638 ns     +2.410 ns     +2.410 ns
power, workload             14.32 mW      14.32 mW      17.81 mW      17.82 mW
static IR drop              0.088%        0.088%        0.073%        0.073%
placed instances            63,868        63,868        79,323        79,323
line cycles, key latency    305, 5        305, 5        309, 6        309, 6
run length, 16 boxes        \-            \-            20,663        20,663
lines, branches covered     99.4%, 98.9%  99.6%, 99.2%  99.6%, 98.9%  99.6%, 99.0%
mutants caught, control     30/30, 20/20  30/30, 20/20  30/30, 20/20  30/30, 20/20
bench simulation, 12 runs   23.5 s        26.1 s        31.6 s        48.3 s
crossings                   138           140           140           144
timing exceptions           44            48            48            52
rtl points on random        142 of        147 of        344 of        205 of
cycles                      31,366        31,402        40,018        40,036
nets rerouted               \-            139           \-            104 (max 110)
==========================  ============  ============  ============  ============

There is no survivor among the mutants of the four levels. A0's 98, 104 and
108 are caught by the fault words of right_edge, and the derivative's 27 by
the bank clock check of workload.

The own checks after the four runs all passed, and every self-test failed on
its bad input as it must::

  xcheck: PASS, every checked output is 0 or 1 under and after reset   (A0, trough_msk16, revision 2)
  scan_shift: PASS, 8 chains shift their lengths         (A0, A1, trough_msk16, revision 2)
  check_targets: 0 failed                                (A0, trough_msk16)
  check_layout: 0 failed                                 (trough_msk16)
  descriptor SRAM pins checked: 107, failures: 0         (A0, trough_msk16)
  check_scan_clocks: 0 failed                            (trough_msk16)
  check_change1_gates: 0 failed                          (A1)
  base_layer_xor: PASS, every layer below Metal1 unchanged   (A1 against A0, revision 2 against trough_msk16)
  equivalence: PASS, .../a1/final/trough_msk.def equals the RTL
  equivalence: PASS, .../msk16/final/trough_msk16.def equals the RTL
  equivalence: PASS, .../msk16_r2/final/trough_msk16.def equals the RTL

Revision 2's bench simulation took 48 s of the run, over the command's 40 s
guide, while the same bench took 28 to 40 s in the working runs; its
runs passed, and the note is listed in the README.

What the runs left out
======================

* Density was not checked, and no block has metal fill.
* Crossings inside the two-port span buffer are not seen by the command.
* The rtl check rests the points above on random cycles. The equivalence
  checker proved the final netlists of A1, trough_msk16 and revision 2 equal
  to their RTL in full.
* The hand-off views were written by ``make handoff`` outside these runs.
