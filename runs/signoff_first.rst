=======================
First whole sign-off
=======================

``make gds`` was run from a clean build at the commit that declared RTL
freeze, and repeated run full-2 to the last figure (clk_core +0.996 ns,
57.0%, route DRC 0). ``signoff run signoff/trough_msk.toml --record`` then ran
every check in both modes at the slow, typical and fast corners. It took 46
minutes, 45 of them in DRC, and ended::

  SIGNOFF PASS trough_msk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The pending list is empty. After the trial of runs/placement_repair.rst was
taken out, ``make gds`` gave the same layout again, and a second whole run at
that commit ended in SIGNOFF PASS with the same figures. A whole run in a scratch copy on the same layout
had failed only on the bench run reset_core, where an acknowledge already
crossing into clk_ctl landed 25 ns after rst_core_n fell. The interface now
allows that window (four clk_ctl cycles), and the bench checks it.

Figures
=======

=====================================  ===================================
figure                                 value
=====================================  ===================================
setup slack, func, slow corner         +0.935 ns
hold slack, func, fast corner          +0.069 ns
setup slack, shift, slow corner        +1.641 ns
die                                    2336.16 x 1557.36 um, 3.638 mm2
core                                   2316.00 x 1534.68 um, 3.554 mm2
placed cells, utilization              63,868, 57.0%
power (workload run, typical)          14.32 mW
static IR drop                         0.088% (1.05 mV)
DRC, LVS, router violations            0, clean, 0
line coverage, branch coverage         98.6%, 97.9%
mutants caught                         29 of 30, 16 of 20 in control
bench_line_cycles, bench_key_latency   305, 5
=====================================  ===================================

What the run left out or estimated
==================================

The run's notes, in short:

* Crossings inside the two-port span buffer are not seen; the slot handshake
  rests on the bench.
* Equivalence and the rtl check compare with scan_en and scan_mode at 0;
  the scan outputs are not compared. 142 of 31,366 compare points of the rtl
  check (the crossing units' partial products) rest on random cycles.
* The IR drop is static, fed at every TopMetal2 pin shape of the block, so it
  leaves out the drop in the chip's grid above the block.
* Metal density was not checked, and the block has no metal fill.
* The five mutant survivors are reg_bridge_core's acknowledge clear and
  start condition, two span-walk terms for a seventh and eighth span, and the
  span former's close of an open span. A box gives at most 12 crossings a
  line and always an even number, so the last three cannot be reached from
  the ports, and the first two change only the acknowledge's timing within
  the protocol.

The project's own checks ran on the same build: the scan shift through all 8
chains (1,179 to 1,717 flops, each on its own clock), the four-state reset
check on the RTL and the synthesized netlist, utilization with spares (57.0%),
the instance count (2.00 times 32,000), pin sides and the descriptor pin
check. All passed.
