===========
Release 1.0
===========

Release 1.0 is commit 5e3deb1. A clean clone of it ran
``make signoff SIGNOFF_FLAGS=--release``, which built A0 from RTL to GDS,
built A1 from A0's final database, ran the whole sign-off of A0 and then of
A1 with ``--release``, and then every own check of both steppings. It took
33 minutes and ended with make's exit 0::

  SIGNOFF PASS trough_msk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS trough_msk-a1: 30 passed; not applicable: lock, rebuilt, levels, faults

Both records compared within 2% (``record: 17 of 17 items passed``). A0's
record dates from run signoff-3 and A1's from a run of its own at commit
58601c9 with ``--record`` and the checks that give the recorded figures,
since a release compares with the record and cannot write it. The clone had
no copy of the locked limits beside it, so lock was not applicable there; the
lock check passes in the project's own checkout.

=====================================  ==============  ==============
figure                                 A0              A1
=====================================  ==============  ==============
setup slack, func, slow corner         +0.935 ns       +0.935 ns
setup slack, shift, slow corner        +1.641 ns       +1.638 ns
hold slack, fast corner                +0.069 ns       +0.069 ns
power, workload                        14.32 mW        14.32 mW
static IR drop                         0.088%          0.088%
wire length                            3,053,953 um    3,062,593 um
crossings                              138             140
timing exceptions                      44              48
lines, branches covered                98.6%, 97.9%    99.4%, 98.9%
mutants caught, in control             30/30, 16/20    30/30, 17/20
bench time, 12 runs                    17.2 s          22.4 s
cells added, removed, resized, moved   none            0, 0, 0, 0
nets rerouted                          none            139
frozen items with changes              none            0 of 7
=====================================  ==============  ==============

The worst hold path of both is the flattener's chord data into a chord
bank's A_DIN, which A1 does not touch. A1's worst setup path is A0's.

The own checks after the two runs::

  scan_shift: PASS, 8 chains shift their lengths                    (A0)
  xcheck: PASS, every checked output is 0 or 1 under and after reset
  check_targets: 0 failed
  descriptor SRAM pins checked: 107, failures: 0
  base_layer_xor: PASS, every layer below Metal1 unchanged
  check_change1_gates: 0 failed                   (24 spare gates, limit 30)
  scan_shift: PASS, 8 chains shift their lengths                    (A1)
  equivalence: PASS, .../a1/final/trough_msk.def equals the RTL

and every self-test failed on its bad input as it must.

What the runs left out
======================

* A release of over 10,000 cells leaves out the kit's extra DRC rules. The
  whole runs without ``--release`` on the same layouts ran them and passed
  (signoff-3 for A0, a1-trial for A1).
* Density was not checked, and the block has no metal fill.
* Crossings inside the two-port span buffer are not seen by the command.
* In the rtl check 142 (A0) and 147 (A1) of about 31,400 compare points rest
  on random cycles. The equivalence checker proved A1's final netlist equal to the patched
  RTL in full.
* Survivors: 98, 103, 104 and 108 in A0; 98, 103 and 108 in A1 (design
  review, P1 and P4).
