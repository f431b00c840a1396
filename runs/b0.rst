========================
trough_msk16 stepping B0
========================

Stepping B0 is revision 2's design with its option register in the RTL and
three power candidates of Run record "Revision 2 power by unit" built into
it: chord reads skipped outside a box's lines (a), render box units stopped
without a span (b) and clock gates on rarely loaded register groups (d). Each
candidate was judged on its own routed layout with the sign-off command's
power check, largest first, and the layout was then built once more with
revision 1's pins. The goal is power_mw at most 14.0 mW at the workload, from
revision 2's 17.82 mW.

Attempts
========

Every attempt ran the whole flow from synthesis to GDS on revision 1's
settings and outline (``make b0_gds``), followed by ``signoff run
signoff/trough_msk16_b0.toml --only power,slack`` in a folder of its own, or
by a whole sign-off where the table says so. Timing is the sign-off's worst
slack: setup at the slow corner with OCV, hold at the fast corner.

==============  ===========  ============================  ========  ========  ========  =========  =====  ========
run             commit       patches                       power mW  clock mW  sequ. mW  comb. mW   setup  hold ns
                                                                                                    ns
==============  ===========  ============================  ========  ========  ========  =========  =====  ========
release-1.2-r2  779dd63      revision 2, for comparison    17.816    5.796     11.018    0.884      1.179  0.067
b0-options      a69df72+     options (first version)       18.168    6.139     11.047    0.864      1.047  0.047
b0-d            04b2bfb+     options, d                    15.574    5.552     9.028     0.874      0.624  0.046
b0-ad           9412dae      options, a, d                 13.240    5.122     7.365     0.691      1.238  0.070
b0-abd          dfebc5a      options, a, b, d              11.459    4.533     6.163     0.700      1.152  0.071
b0-record       e187378      options, a, b, d, pins of     11.347    4.421     6.164     0.699      1.228  0.077
                             revision 1
==============  ===========  ============================  ========  ========  ========  =========  =====  ========

b0-options is B0 before any power change. It drew 18.17 mW, 0.35 mW above
revision 2, since a new placement and tree built the same function with a
slightly longer clk_core tree. Its whole sign-off passed every check but the
power goal (``fail power_mw: 18.168 (at most 14)``) and the record, which had
no row for B0 yet. Its options patch put the join of the two domain resets
on a kit OR cell, which the simulations of scripts/random_start.sh and
scripts/power_probe.sh could not build, and the patch was changed to plain
RTL before the next attempt.

Candidate d saved 2.59 mW, close to the estimate of 2.79 mW. The 25 gates sit
on 535 flops, and the register interface's read-data gate opens on 7.5% of
clk_ctl edges, where the estimate took 5%. clk_core's setup slack fell to
+0.624 ns in that layout, from placement alone; the next layout gave +1.238 ns
with the same gates.

Candidate a saved another 2.33 mW against an estimate of 2.55 mW. The lanes'
gates open for 11,602, 10,016, 14,108 and 9,882 clk_core cycles of the
workload, against about 22,500 in revision 2, and each lane reads 28,928
addresses of a bank instead of 75,776, which is the record's 61.8% exactly.
The range registers add 125 flops a lane on the lane clock.

Candidate b saved 1.78 mW against an estimate of 1.35 mW, since the gates
also stop the leaf buffers of the box units' clock branches and the
renderer's line numbers and read address took gates of their own.

Candidates c and e were not built. Their estimates are 0.15 and 0.02 mW, and
the goal was met with 2.5 mW to spare without them.

Pins
====

B0's hand-off views of b0-abd failed their comparison with revision 2's::

  FAIL trough_msk16.lef: direction, use, layer, shape and position of every pin, 72 differ: clk_core clk_pix key_data[0] key_data[10]

The pin placer works inside the regions of ``flow/pins.tcl`` and puts each
pin near the cells that it serves, so its result follows B0's own placement.
A drop-in stepping must keep revision 1's pins, so B0 now places all 157
signal pins with ``place_pin`` from ``msk16/b0/pins.tcl``, which
``scripts/pin_table.py`` generates from revision 1's final DEF (``make
b0_pin_table``). The placer then finds no pin to place (``PPL-0002 Number of
I/O 0``). With that, b0-record's views compare equal to revision 2's::

  compare_views: PASS, 10 of 10 items

Power by unit
=============

The tables compare revision 2's power check (run release-1.2-r2, the same
instance table as release-1.2.1-r2) with B0's (run b0-record), at the workload
and estimated at field duty. ``scripts/power_units.py`` places every
instance in a unit (239,830 instances for B0, totals adding up to
11.3471 mW), and ``scripts/power_field.py`` scales each gated unit by its
field share over its workload share, with the open cycles of each gate taken
from the activity and checked against ``scripts/power_probe.sh`` on B0's
sources. POWER, ACTIVITY, REPORT and TIMING are the folders of each run, as in
Run record "Revision 2 power by unit"::

  WORK=build/power_probe_b0 scripts/power_probe.sh build/msk16_b0/design.json
  python3 scripts/power_field.py --def build/msk16_b0/final/trough_msk16.def \
      --activity ACTIVITY/activity.tcl --report REPORT/report.json \
      --slack TIMING/func/slow_1p08V_125C/sta.tsv --probe build/power_probe_b0/probe.log \
      --cases build/msk16_b0/src/tests/cases/cases.json --sources build/msk16_b0/src \
      --summary build/power/b0_field.json POWER/instances.tsv
  python3 scripts/power_field.py --compare build/power/r2_field.json build/power/b0_field.json

The probe on B0 ended with BENCH PASS and the same edges, flattener runs and
table loads as revision 2 (202,304 clk_core edges, 44,053 flattener cycles,
3,456 table-load cycles). ``power_units.py`` at first failed on B0 with 32
instances in no unit, the 16 box gates and the cells that drive their
enables, and its rules now place them in their box units.

========================================  ========  ========  ========  ===========  ===========
unit                                      r2 mW     B0 mW     change    r2 field mW  B0 field mW
========================================  ========  ========  ========  ===========  ===========
lanes 0 to 3                              3.7836    2.0113    -1.7723   4.8600       1.0457
chord banks                               0.1022    0.0463    -0.0559   0.1313       0.0224
span buffer read registers                0.4120    0.0350    -0.3770   0.4120       0.0361
flattener                                 2.6369    2.3813    -0.2556   0.4486       0.1942
render box units 0 to 15                  1.7077    0.6573    -1.0504   1.7077       0.4718
renderer key fold                         0.3807    0.3819    +0.0012   0.3807       0.3819
renderer control and key output           0.4874    0.3328    -0.1546   0.4874       0.3331
line control, both halves                 0.9475    0.2466    -0.7009   0.9475       0.2466
register interface                        0.4312    0.1889    -0.2423   0.4312       0.1889
register bridge, core side                0.4499    0.0340    -0.4160   0.4499       0.0340
clock tree, clk_core                      3.7005    3.0844    -0.6161   3.3336       2.1429
clock tree, clk_pix                       1.8260    1.0539    -0.7720   1.8280       1.0108
clock tree, clk_ctl                       0.2493    0.1965    -0.0528   0.2493       0.1965
spare cells                               0.2961    0.3006    +0.0045   0.2961       0.3006
all others                                0.4049    0.3963    -0.0086   0.3664       0.3216
total                                     17.8159   11.3471   -6.4688   16.3297      6.9271
========================================  ========  ========  ========  ===========  ===========

============================  =========  =========  ========  ========
clock network cells           r2 count   B0 count   r2 mW     B0 mW
============================  =========  =========  ========  ========
clk_core, free-running        167        144        1.9595    1.8322
clk_core, clock gates         5          17         0.0134    0.0365
clk_core, below a clock gate  1090       1229       1.7411    1.2522
clk_pix, free-running         248        157        1.7969    0.9274
clk_pix, clock gates          145        171        0.0064    0.0451
clk_pix, below a clock gate   1185       1339       0.0291    0.1265
clk_ctl, free-running         41         23         0.2493    0.1931
clk_ctl, clock gates          0          5          0.0000    0.0041
clk_ctl, below a clock gate   0          30         0.0000    0.0033
============================  =========  =========  ========  ========

Clock gates rise from 150 to 193 and tree cells from 2,731 to 2,922. Flops
clocked on every edge fall from 1,484 (5.21 mW) to 459 in b0-abd. The largest
parts left are the clk_core tree (3.08 mW, of which the free-running part is
1.83 mW), the flattener (2.38 mW, which the workload's 48-line frames run 21.9
times as often as a field) and the lanes.

The field figures are estimates. No power check ran at field duty, the
field takes the workload's 16 boxes with one run a field, and the logic of
the box units, whose inputs keep changing, is not scaled.

Sign-off record
===============

Run b0-record is ``make b0_signoff_b0`` with ``--record`` and every check
but drc, at commit 1812428, whose record commit is e187378. The kit's rules
alone took over an hour in b0-options and run apart. It wrote 16 figures to
``runs/signoff.csv``::

  PASS  goals        5 of 5 items passed, 0 s
  figures: bench_line_cycles=307 bench_key_latency=6 bench_run_cycles=20663 ... power_mw=11.347 period_ns=7.518 setup_slack_ns=1.2278 hold_slack_ns=0.076632
  SIGNOFF PARTIAL trough_msk16_b0 (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

=========================================  ================  ================
figure                                     release-1.2-r2    b0-record
=========================================  ================  ================
setup, slow corner (core, pix, ctl)        +1.179, +2.421,   +1.228, +2.746,
                                           +8.485 ns         +8.408 ns
hold, fast corner (core, pix, ctl)         +0.077, +0.067,   +0.077, +0.085,
                                           +0.089 ns         +0.086 ns
shift mode setup                           +2.410 ns         +2.362 ns
sorter loop setup (flow)                   2.362 ns          2.197 ns
line cycles, key latency                   309, 6            307, 6
static IR drop                             0.073%            0.057%
cell area                                  1,401,016 um2     1,455,416 um2
utilization, spares counted                57.1%             58.3%
placed instances                           79,323            82,503
flops                                      12,084            12,589
line, branch coverage                      99.6%, 99.2%      99.45%, 98.58%
mutants, all and control                   30/30, 20/20      29/30, 19/20
=========================================  ================  ================

Clock insertion delay at the slow corner, with the hand-off's parasitics and
no derating (``make b0_clock_insertion``, mean and range in ns):

========  ====================  ======================  ======================
clock     sinks                 revision 1              B0
========  ====================  ======================  ======================
clk_core  registers             2.073 (1.984 to 2.246)  1.941 (1.870 to 2.083)
clk_pix   registers             1.652 (1.566 to 1.806)  1.924 (1.826 to 2.235)
clk_pix   key output registers  1.654 (1.630 to 1.672)  1.904 (1.891 to 1.913)
clk_ctl   registers             0.695 (0.672 to 0.701)  0.793 (0.778 to 0.809)
========  ====================  ======================  ======================

The box gates put clk_pix 0.25 ns later at the key output registers, whose
spread stays at 0.022 ns. The key and video budgets are timed with the tree
built, and clk_pix keeps +2.746 ns of setup.

Two mutants survived, and the locked bench cannot take a test for them:

* ``lane.sv:148``, the lane's start case stuck at 0 for ``blank_line`` in
  lane 3. With reads skipped outside a box's lines, lane 3 on a blank line
  issues no read unless the line falls inside a stored range, and no case of
  the bench reaches one. Revision 2's bench killed this mutant, since every
  box was read on every line.
* ``handshake_src.sv:62``, ``!req`` inverted in the clear of ``pending`` in
  line control's done request. The same mutant, at line 55 before the load
  gates, also survived a run of candidate a alone, so it is older than the
  gates. No case sends a done request while an earlier one is still in
  flight.

Range check seen to fail
========================

``msk16/b0/short_range.sh`` builds a copy of B0's sources whose range test
drops the last line of each box's range (``line_number < range_last[box]``),
runs the locked bench on it, and passes only when the bench fails. It failed
all 12 runs, the first line of each being a key mismatch on a box's last
line::

  run/test=right_edge,cases=cases
    ERROR key mismatch at frame 0 line 23 pair 0 (entry 23, mode 0): expected fffff00000, got 0000000000 (test right_edge, operation 387 after video entry 24, time 380137000)
  run/test=hold_rewrite,cases=cases
    ERROR key mismatch at frame 0 line 21 pair 500 (entry 21, mode 0): expected ffffffffff, got 00000fffff (test hold_rewrite, operation 134 after video entry 22, time 315046000)
  short_range: PASS, the bench failed 12 of 12 runs

A copy with an equivalent test (``range_last[box] >= line_number``) made the
script report ``FAIL, the bench passed all 12 runs``.

What was not run or measured
============================

* The kit's extra layout rules on b0-record ran in a separate run, recorded
  in Run record "Release 1.3".
* A range that is too wide only costs cycles, and the bench bounds line
  cycles only from above, so it would not see one. A gate that stays open
  longer than needed is seen only by the power check.
* The placement-stage power of each candidate was not computed. The power
  check needs routed nets, and every attempt was judged on its routed layout,
  which took about five minutes of flow.
