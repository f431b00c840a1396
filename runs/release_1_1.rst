===========
Release 1.1
===========

Release 1.1 holds A0, A1 and trough_msk16. It was made in two whole runs of
``make signoff``, each in a clean clone of the project beside its locked
limits, so that the lock check applies.

The first run, at commit 73586e1, built A0 from RTL to GDS, A1 from A0's
final database and trough_msk16 from A1's sources and its own patches, ran
the whole sign-off of the three one after another, the derivative's with
``--record`` (``MSK16_SIGNOFF_FLAGS=--record``, since it had no record yet),
and then every own check of the three. It took 149 minutes and ended with make's
exit 0::

  SIGNOFF PASS trough_msk: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk-a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trough_msk16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

These runs included the kit's extra DRC rules, which took 51 minutes for A0,
39 for A1 and 49 for trough_msk16. A0's and A1's records compared within 2%
(``record: 17 of 17 items passed``), and the derivative's record was written
into ``runs/signoff.csv``, committed as 45e8776.

The second run, ``make signoff SIGNOFF_FLAGS=--release``, used the same clone
pulled to commit 45e8776, which adds the derivative's record, documents and
a clearer message of the layout check to 73586e1. No flow stage was redone,
since none of their inputs changed (no stage reported changed inputs). It
took 50 minutes and ended with make's exit 0::

  SIGNOFF PASS trough_msk: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk-a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trough_msk16: 30 passed; not applicable: frozen, rebuilt, levels, faults

All three records compared (``record: 17 of 17 items passed``), the
derivative's with the record of the first run. A release of over 10,000
cells leaves out the kit's extra DRC rules, which the first run had run and
passed. Every own check of the three passed again, each self-test failing on
its bad input. Bench time was 21.0 s (A0), 25.9 s (A1) and 37.4 s
(trough_msk16).

A0 and A1 unchanged
===================

A0's RTL, constraints, the A1 patches and the A0 and A1 sign-off
configurations are as in Release 1.0. The flow scripts that the derivative
shares take its settings through variables whose defaults are A0's, and the
clean build of the first run gave final DEFs byte-equal to Release 1.0's:

=======  ================================================================
layout   sha256 of the final DEF (Release 1.0 and Release 1.1)
=======  ================================================================
A0       35af6107ab8d129315f42e92b62fe55c9f4317d615cb4b550d2878f03ab11d78
A1       c0a0d87b0c38297f6ec9ae6d4f685f1a0f2907d83d806e578c508af2c72fc70f
=======  ================================================================

Release 1.0's checksums come from a clean build of commit 5e3deb1 made for
this comparison. The A1 bench gained the fault words of ``eco/fault_runs.patch``
and A0's bench the reset change and the bridge runs, which the A1 patches
still apply over (with line offsets only).

Figures of the first run
========================

Setup slack at the slow corner and hold slack at the fast corner, in the
functional mode, by clock, from the sign-off command's timing reports:

==========================  ==============  ==============  ==============
figure                      A0              A1              trough_msk16
==========================  ==============  ==============  ==============
clk_core setup              +0.935 ns       +0.935 ns       +1.180 ns
clk_pix setup               +1.469 ns       +1.469 ns       +2.421 ns
clk_ctl setup               +8.566 ns       +8.579 ns       +8.485 ns
clk_core hold               +0.069 ns       +0.069 ns       +0.078 ns
clk_pix hold                +0.075 ns       +0.075 ns       +0.067 ns
clk_ctl hold                +0.088 ns       +0.088 ns       +0.089 ns
shift setup                 +1.641 ns       +1.638 ns       +2.410 ns
power, workload             14.32 mW        14.32 mW        17.81 mW
static IR drop              0.088%          0.088%          0.073%
die area                    3,638,242 um2   3,638,242 um2   4,654,535 um2
placed instances            63,868          63,868          79,323
utilization                 57.0%           57.0%           57.1%
line cycles, key latency    305, 5          305, 5          309, 6
lines, branches covered     98.6%, 97.9%    99.6%, 99.2%    99.6%, 98.9%
mutants caught, control     30/30, 17/20    30/30, 20/20    29/30, 20/20
bench time, 12 runs         22.4 s          30.0 s          35.5 s
crossings                   138             140             140
timing exceptions           44              48              48
rtl points on random        260 of 31,366   147 of 31,402   344 of 40,018
cycles
==========================  ==============  ==============  ==============

The only survivors are 98, 104 and 108 in A0, which no A0 case reaches, and
27 in trough_msk16, lane 0's clock gate enable stuck at 1, which changes
only power. The die area of trough_msk16 lies inside its goal (4,652,500 to
4,656,500 um2).

The own checks after the three runs all passed, and every self-test failed
on its bad input as it must::

  scan_shift: PASS, 8 chains shift their lengths                    (A0)
  xcheck: PASS, every checked output is 0 or 1 under and after reset   (A0, trough_msk16)
  check_targets: 0 failed
  descriptor SRAM pins checked: 107, failures: 0
  base_layer_xor: PASS, every layer below Metal1 unchanged
  check_change1_gates: 0 failed                   (24 spare gates, limit 30)
  scan_shift: PASS, 8 chains shift their lengths                    (A1)
  equivalence: PASS, .../a1/final/trough_msk.def equals the RTL
  check_layout: 0 failed                                   (trough_msk16)
  scan_shift: PASS, 8 chains shift their lengths                    (trough_msk16)
  check_targets: 0 failed                                  (trough_msk16)
  xcheck: PASS, every checked output is 0 or 1 under and after reset   (A0, trough_msk16)
  check_scan_clocks: 0 failed
  equivalence: PASS, .../msk16/final/trough_msk16.def equals the RTL

What the runs left out
======================

* Density was not checked, and no block has metal fill.
* Crossings inside the two-port span buffer are not seen by the command.
* The rtl check rests the points above on random cycles. The equivalence checker proved the
  final netlists of A1 and trough_msk16 equal to their RTL in full.
* The hand-off views were written by ``make handoff`` outside these runs.
