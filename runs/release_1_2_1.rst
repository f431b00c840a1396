=============
Release 1.2.1
=============

Release 1.2.1 holds A0, A1, trough_msk16 and trough_msk16 revision 2, as
Release 1.2 does, with the bench made ready for stepping B0 (Run record
"Bench ready for stepping B0"). Only the bench changed: the case description,
the case generator and its model, the testbench and the bench patches of A1,
the derivative and revision 2. No RTL, constraint, flow script or layout
changed. Its verdicts come from one ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone of commit 1169bca beside the locked limits, so that the
lock check applies. The run built the four layouts, ran the four sign-offs
one after another with the release bars, and then every own check of the
four. It took 72 minutes and ended with make's exit 0::

  SIGNOFF PASS trough_msk: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk-a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trough_msk16: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk16-r2: 31 passed; not applicable: rebuilt, levels, faults
  make exit 0 after 4305 s

Every record compared with ``runs/signoff.csv`` (record 17 of 17 items for A0 and A1, 18 of 18 for trough_msk16 and
18 of 18 for revision 2), and every own check passed. The bench
figures that the record holds (line cycles, key latency and run length, all
from the workload) are those of Release 1.2, and a run of the bench check
with ``--record`` at commit 1169bca left the file unchanged.

The layouts are those of Release 1.2
====================================

=============  ================================================================
layout         sha256 of the final DEF (Release 1.2 and Release 1.2.1)
=============  ================================================================
A0             35af6107ab8d129315f42e92b62fe55c9f4317d615cb4b550d2878f03ab11d78
A1             c0a0d87b0c38297f6ec9ae6d4f685f1a0f2907d83d806e578c508af2c72fc70f
trough_msk16   5219d0faabb37ca55abf19b954a4e799e36d989dde24cb4476773626018828c7
revision 2     333cc0e68c893f1561e672d50dd942779e0db582d72b14b0d96598ff26111ca4
=============  ================================================================

Figures
=======

The timing, power and IR figures equal Release 1.2's, since the layouts and
the workload are the same. The bench figures come from the changed bench in
this run:

==========================  ============  ============  ============  ============
figure                      A0            A1            trough_msk16  revision 2
==========================  ============  ============  ============  ============
line coverage               99.41%        99.61%        99.62%        99.62%
branch coverage             98.93%        99.15%        99.16%        99.17%
mutants, all and control    30/30, 20/20  30/30, 20/20  30/30, 20/20  30/30, 20/20
gate-level runs             pass          pass          pass          pass
RTL simulation, 12 runs     22.3 s        21.8 s        30.6 s        34.1 s
(Release 1.2)               (23.5 s)      (26.1 s)      (31.6 s)      (48.3 s)
line cycles, key latency    305, 5        305, 5        309, 6        309, 6
run length, clk_core        not measured  not measured  20,663        20,663
power, workload             14.32 mW      14.32 mW      17.81 mW      17.82 mW
setup clk_core, pix, ctl    +0.935,       +0.935,       +1.179,       +1.179,
(ns, slow corner)           +1.468,       +1.468,       +2.421,       +2.421,
                            +8.566        +8.579        +8.485        +8.485
hold clk_core, pix, ctl     +0.069,       +0.069,       +0.077,       +0.077,
(ns, fast corner)           +0.075,       +0.075,       +0.067,       +0.067,
                            +0.088        +0.088        +0.089        +0.089
rtl compare points on       142 of        147 of        201 of        345 of
random cycles               31,366        31,402        40,018        40,036
==========================  ============  ============  ============  ============

Revision 2's power check wrote an instance table byte-equal to that of
Release 1.2, so Run record "Revision 2 power by unit" holds for the bench of
this release.

RTL simulation time is the sign-off command's sum of the twelve runs' times
in the release run (rtl_simulation_s), against Release 1.2's run.

Not run or left open
====================

* The release bars leave out the kit's extra DRC rules, as the command does
  for a release of over 10,000 cells. The layouts are those of Release 1.2,
  whose record runs ran them and passed.
* Three testbench changes measured after this run had started (the reg_ack
  checks sampled only after edges that leave reg_ack set, the video driver as
  a clocked process and one shared variable for aimed waits) cut the
  instructions of revision 2's twelve runs by 7.9% with the same stimulus at
  the ports in every case. They are not in this release. The kit's clock-gate
  model takes about 30% of the simulation time, and the bench leaves it as
  the sign-off command supplies it.
