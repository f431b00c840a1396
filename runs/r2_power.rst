=========================
Revision 2 power by unit
=========================

Revision 2 draws 17.816 mW in the sign-off command's power check of run
release-1.2-r2 (``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 779dd63, Run record "Release 1.2"). The check runs the bench's
workload (test=workload, two 48-line frames of 16 boxes after the load of the
descriptors, 1.521 ms) on the final netlist in the functional mode, and
computes each instance's power at typ_1p20V_25C with the extracted
parasitics and the switching activity of that run. The activity comes from a
run without cell delays, so glitch power is left out, as the report notes.

==================  =========  ========
figure              mW         share %
==================  =========  ========
power_mw            17.816     100
internal            13.595     76.3
switching           4.201      23.6
leakage             0.020      0.1
clock               5.796      32.5
sequential          11.018     61.8
combinational       0.884      5.0
macro               0.119      0.7
==================  =========  ========

The power check of Release 1.2.1 (run release-1.2.1-r2), with the bench made
ready for stepping B0, wrote an instance table byte-equal to this run's, since
the workload case and the layout did not change.

Power by unit
=============

``scripts/power_units.py`` reads the check's instance table and the final
DEF, with the pin directions of the kit's LEF files, and places every
instance in one unit. The command below made every
table of this section, and took 19 s. POWER is the power folder
of the sign-off output of run release-1.2-r2, ACTIVITY its activity folder,
REPORT the folder of its report and TIMING its timing folder::

  python3 scripts/power_units.py --def build/msk16_r2/final/trough_msk16.def \
      --groups POWER/clocks.log --activity ACTIVITY/activity.tcl \
      --report REPORT/report.json --slack TIMING/func/slow_1p08V_125C/sta.tsv \
      POWER/instances.tsv

  instances 238753, total 17.8159 mW, unit totals add up to 17.8159 mW
  units assigned by name 185560, fan-out 49913, clock network 2731, fan-in 500,
  most loads at the nearest level 47, fan-out with control pins 2
  the report's power_mw 17.8159 matches the instance table

Instances with the RTL hierarchy in their name take its unit. The 50,462
cells that synthesis and timing repair named without a hierarchy take the
unit of the registers, macros and ports in their fan-out cone. Where the cone
reaches several units, the fan-in cone decides, and 47 cells were placed by
the unit with the most loads at the nearest level. A cone that ends on a
spare cell of revision 2's edit takes the unit of its cluster (reg_if, the
bridge or a lane), while the spare cell's own power stays in the spare row. Clock tree cells are found by tracing each
clock from its port through buffers, inverters, delay cells and clock gates,
so the clock of a tree cell is that of its port. The clock gates keep the
unit of their hierarchy. Buffers that the flow added keep a group of their
own, because they follow no RTL hierarchy and candidate e is about them. The
script also lists them by the unit they drive: 0.083 mW drive the lanes,
0.067 mW the flattener, and 190 buffers (0.019 mW) drive several units with
no majority. Each lane's chord banks and the other macros stand beside their
unit as rows of their own. The script fails on a line that it cannot parse, on an instance of no unit and
when the units do not add up to the table's total. Its self-test feeds it
both bad inputs::

  $ python3 scripts/power_units.py --self-test
  ok   a clean table: exit 0, instances 7, total 0.0070 mW, unit totals add up to 0.0070 mW
  ok   an unparsable line: exit 1, power_units: .../instances.tsv:5: cannot parse 'u_flattener.state$_DFF_P_\tsg13g2_sdfrbpq_1\tone\t0\t0\t1'
  ok   an instance of no unit: exit 1, .../instances.tsv:9: _000002_ is in no unit
  self-test: PASS, 3 of 3 cases as expected

On the real table its first version failed with 21 instances in no unit,
cells that feed only the spare gates of revision 2's edit, before spare
clusters counted for their unit.

========================================  =========  ===========  ============  ==========  ========  =======
unit                                      instances  internal mW  switching mW  leakage mW  total mW  share %
========================================  =========  ===========  ============  ==========  ========  =======
lane 0                                    6848       0.8793       0.0537        0.0016      0.9345    5.25
lane 0 chord banks                        2          0.0242       0.0008        0.0004      0.0254    0.14
lane 1                                    6825       0.8796       0.0436        0.0015      0.9247    5.19
lane 1 chord banks                        2          0.0242       0.0007        0.0004      0.0253    0.14
lane 2                                    6838       0.9255       0.0784        0.0016      1.0054    5.64
lane 2 chord banks                        2          0.0245       0.0013        0.0004      0.0262    0.15
lane 3                                    6824       0.8737       0.0438        0.0015      0.9190    5.16
lane 3 chord banks                        2          0.0242       0.0007        0.0004      0.0253    0.14
span buffers                              4          0.0126       0.0001        0.0006      0.0134    0.08
span buffer read registers                426        0.4090       0.0029        0.0001      0.4120    2.31
flattener                                 10527      2.5822       0.0523        0.0023      2.6369    14.80
descriptor SRAM                           1          0.0030       0.0000        0.0001      0.0031    0.02
renderer box unit 0                       621        0.0919       0.0109        0.0001      0.1029    0.58
renderer box unit 1                       627        0.0927       0.0115        0.0001      0.1043    0.59
renderer box unit 2                       624        0.0925       0.0117        0.0001      0.1043    0.59
renderer box unit 3                       630        0.0921       0.0116        0.0001      0.1038    0.58
renderer box unit 4                       642        0.0930       0.0128        0.0001      0.1059    0.59
renderer box unit 5                       635        0.0940       0.0113        0.0001      0.1054    0.59
renderer box unit 6                       636        0.0939       0.0167        0.0001      0.1107    0.62
renderer box unit 7                       649        0.0951       0.0132        0.0001      0.1085    0.61
renderer box unit 8                       628        0.0940       0.0117        0.0001      0.1058    0.59
renderer box unit 9                       640        0.0943       0.0122        0.0001      0.1066    0.60
renderer box unit 10                      617        0.0938       0.0132        0.0001      0.1071    0.60
renderer box unit 11                      639        0.0930       0.0131        0.0001      0.1062    0.60
renderer box unit 12                      635        0.0955       0.0203        0.0001      0.1159    0.65
renderer box unit 13                      627        0.0944       0.0121        0.0001      0.1066    0.60
renderer box unit 14                      646        0.0947       0.0120        0.0001      0.1068    0.60
renderer box unit 15                      634        0.0948       0.0119        0.0001      0.1069    0.60
renderer span tables                      4154       0.0488       0.0008        0.0024      0.0521    0.29
renderer load logic                       444        0.0122       0.0006        0.0001      0.0129    0.07
renderer key fold                         5650       0.3702       0.0097        0.0008      0.3807    2.14
renderer control and key output           2495       0.4336       0.0535        0.0004      0.4874    2.74
line control, core half                   494        0.7356       0.0009        0.0001      0.7367    4.13
line control, pixel half                  211        0.2107       0.0001        0.0001      0.2108    1.18
register interface                        575        0.4286       0.0025        0.0002      0.4312    2.42
register bridge, core side                205        0.4497       0.0002        0.0001      0.4499    2.53
top-level events, option sync and resets  44         0.1038       0.0000        0.0000      0.1038    0.58
clock tree, clk_core                      1257       1.3096       2.3904        0.0005      3.7005    20.77
clock tree, clk_pix                       1433       0.9028       0.9227        0.0005      1.8260    10.25
clock tree, clk_ctl                       41         0.0944       0.1549        0.0000      0.2493    1.40
setup repair buffers                      8786       0.0264       0.1531        0.0011      0.1805    1.01
slew, load and fanout repair buffers      1797       0.0083       0.0255        0.0003      0.0341    0.19
hold buffers                              663        0.0022       0.0008        0.0002      0.0032    0.02
port buffers                              153        0.0005       0.0012        0.0000      0.0017    0.01
spare cells                               702        0.2960       0.0000        0.0001      0.2961    1.66
fill, antenna and tie cells               161218     -0.0000      0.0000        0.0001      0.0001    0.00
========================================  =========  ===========  ============  ==========  ========  =======

The three macro kinds of the layout are all in the table: eight
RM_IHPSG13_1P_256x64 chord banks (0.1024 mW), four RM_IHPSG13_2P_256x32 span
buffers (0.0134 mW) and the RM_IHPSG13_1P_256x48 descriptor (0.0031 mW). The
kit has no tap cells, so the last row holds fill, antenna and tie cells.

The instance table carries no group, but the check's clock listing names the
clock and register instances. With macros taken by cell and the rest as
combinational, the script reproduces the four figures of the report exactly:
clock 5.7956 mW (2,731 tree cells and 150 clock gates), sequential
11.0179 mW (12,142 flops), combinational 0.8835 mW and macro 0.1189 mW.

The clock network splits as follows. The clock gates are also counted in
their units above.

============================  =========  ========
cells                         instances  total mW
============================  =========  ========
clk_core, free-running        167        1.9595
clk_core, clock gates         5          0.0134
clk_core, below a clock gate  1090       1.7411
clk_pix, free-running         248        1.7969
clk_pix, clock gates          145        0.0064
clk_pix, below a clock gate   1185       0.0291
clk_ctl, free-running         41         0.2493
============================  =========  ========

Flops clocked on every edge are 1,484 of 12,142 and draw 5.21 mW, of which
the 1,411 whose output changes on fewer than 1% of the edges draw 4.97 mW.
The 448 flops of the box units draw 1.41 mW, and the 64 spare flops 0.30 mW.

Clock cycles by gated unit
==========================

The cycles that each gate was open are the rising edges at its GCLK pin in
the check's activity. An RTL simulation of the same workload with a probe on
the gate enables counted the same numbers (22,508, 22,532, 23,004 and 22,532
for the lanes, 44,053 for the flattener and 3,456 for the table load) and
ended with BENCH PASS and run_cycles 20663. The workload has 202,304 clk_core
and 112,929 clk_pix cycles.

``scripts/power_probe.sh`` runs the bench's workload on revision 2's patched
sources with the probe of ``scripts/power_probe.sv`` bound into the
testbench, so the bench files stay as they are. The probe logs each lane
start with the lane's open cycles so far, each strobe with every box's span
count, the flattener runs and the totals of the gate enables. Since commit
779dd63 the bench, the model and other cases have changed, while the
workload's case file, its box set and the RTL are the same.

``scripts/power_candidates.py`` reads the probe's log, the model's chords of
the workload's box set (from ``model/`` of the sources) and the inputs of
``scripts/power_units.py``. It fails when the probe's clock edges or gate
counts differ from the activity, when a lane reads other than 64 addresses a
box on a read line, and when the model's kept spans differ from the span
table writes of the activity. The commands below made the table of this
section and every figure of the next. The simulation took 1.1 s and the
estimate 25 s. SIM_EXE names the simulator, as for every bench run::

  make r2_src
  WORK=build/power_probe scripts/power_probe.sh
  python3 scripts/power_candidates.py --def build/msk16_r2/final/trough_msk16.def \
      --groups POWER/clocks.log --activity ACTIVITY/activity.tcl \
      --report REPORT/report.json --slack TIMING/func/slow_1p08V_125C/sta.tsv \
      --probe build/power_probe/probe.log --cases build/msk16_r2/src/tests/cases/cases.json \
      --sources build/msk16_r2/src POWER/instances.tsv

  FIGURE run_cycles 20663
  EDGES 202304 112929
  LANE_OPEN 22508 22532 23004 22532
  FLATTENER 44053 41278
  TABLE_LOAD 3456
  power_probe: PASS, log in .../build/power_probe/probe.log

The script's self-test feeds its probe reader a clean log and three bad
ones, and the script a missing input::

  $ python3 scripts/power_candidates.py --self-test
  ok   a clean probe log: exit 0, 2 lane starts, 2 strobes, runs [(100, 300)]
  ok   an unparsable probe line: exit 1, power_candidates: .../probe.log:6: cannot parse 'STROBE 1150 12 1 one 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0'
  ok   a probe log cut short: exit 1, power_candidates: .../probe.log: no END line, the log is cut short
  ok   runs that do not add up: exit 1, power_candidates: .../probe.log: the runs add up to 200 cycles, FLATTENER to 199
  ok   a missing instance table: exit 1, power_candidates: .../instances.tsv is missing
  self-test: PASS, 5 of 5 cases as expected

A 1080p60 field lasts 16.67 ms, that is 1,125 lines of 1,100 clk_pix cycles
(1,237,500) or 2,216,902 clk_core cycles. The field estimate takes a strobe
on every line (Trough-MSK interface, Video timing), one run of 20,639 cycles
at the frame start as in the workload, and the workload's 16 boxes at their
places. Lines 1 to 11 are then requested during the run and answered as
blank lines, and lines 12 to 1125 are read. A read line takes 282 cycles, as
every read line of the workload without crossings in the lane did, and 1.07
to 1.59 cycles more for each crossing, the figure of each lane fitted to the
workload. A blank line takes the lane's 9 busy cycles, and the chord and
attribute writes of a run open each lane's gate for 513 cycles (514 in
lane 2), as in the workload.

=====================  ========  ===========  =========  ==========  =========
gated unit             clock     workload     workload   field       field
                                 cycles open  share %    cycles      share %
=====================  ========  ===========  =========  ==========  =========
lane 0                 clk_core  22,508       11.13      314,968     14.21
lane 1                 clk_core  22,532       11.14      314,980     14.21
lane 2                 clk_core  23,004       11.37      333,708     15.05
lane 3                 clk_core  22,532       11.14      314,980     14.21
flattener              clk_core  44,053       21.78      20,639      0.93
span table load        clk_pix   3,456        3.06       40,500      3.27
header gate, each box  clk_pix   96           0.085      1,125       0.091
span gates, all 128    clk_pix   796 writes   0.0055     9,013       0.0057
                                                         writes
box units, no gate     clk_pix   112,929      100        1,237,500   100
=====================  ========  ===========  =========  ==========  =========

The flattener's gate was open for the two runs (41,278 cycles, 20.40%) and
for the register accesses of the load and the reads. Its share of the
workload is 21.9 times that of a field for the runs alone and 23.4 times with
the accesses, which matches the frame rate of 48-line frames against
1,125-line fields (1,237,500 against 52,800 clk_pix cycles). The figure of
about twenty times holds. Lanes run a little longer in the field, because
the workload's frames spend 11 of 48 lines in the run. With only the 1,080
active lines requested, the lanes' field shares would be about 4% lower.

A box unit needs its clock only on lines where its box has a span. In the
workload that is 450 of the 1,536 box lines, and 962 clocks on such a line
(960 pairs and 2 clocks of pipeline) give a mean of 24.0% of the clk_pix
cycles. In the field the same boxes need 11.6%, because boxes 10 and 11
reach down to line 1759 and need 85% while the other 14 boxes need 0.5 to
2.0%.

Candidates for B0
=================

Every figure below is an estimate made from this run's instance power and
activity. No B0 RTL or netlist exists, and no power check ran on one. The
field figures apply the field shares above to the same instances, and are
given as a share of 17.816 mW too, because the power at field duty itself
was not computed.

===================================  ===========  ==========  ===========  ==========
candidate                            workload mW  workload %  field mW     field %
===================================  ===========  ==========  ===========  ==========
a. chord reads only inside a box's   2.546        14.3        4.891        27.5
y-range and for enabled boxes
b. box units stopped without a span  1.346        7.6         1.567        8.8
and in the blanking
c. gates at the roots of their       0.153        0.9         0.157        0.9
branches
d. gates on registers that load      2.790        15.7        2.790        15.7
every edge
e. setup repair buffers on paths     0.017        0.1         0.013        0.1
of 2 ns slack or more
all five together                    6.852        38.5        9.418        52.9
===================================  ===========  ==========  ===========  ==========

a. Each lane reads 64 addresses of both banks for each of its four boxes on
every line that it reads. In the workload the lanes read 74 lines, and the
reference model's chords of the workload's boxes put 46,848 of the 75,776
reads of each bank (61.8%) on lines outside the box's y-range, from the
smallest first to the largest last line of its valid chords. The lanes miss
60.1%, 68.2%, 50.0% and 68.9%, lane 2 the least because the spike boxes 10
and 11 reach line 1759. No box of the workload is disabled. Each skipped box
line saves at least its 64 read cycles, and the lane's gated power (the lane,
its chord banks and the tree below its gate, 1.21 to 1.29 mW) is taken as
proportional to its open cycles. In the field 98.7 to 99.0% of the reads are
skipped in lanes 0, 1 and 3 and 50% in lane 2. The per-box range registers
that B0 would need are not counted.

b. Each box unit's 28 flops would run 962 clocks on a line on which its box
has a span and one clock on the others, to clear the coverage. The saving is
the flops' power (1.409 mW) and their share of the free-running leaf cells of
the clk_pix tree (0.418 mW, each leaf cell split evenly over the pins it
drives) times the share of cycles not needed, less 16 clock gates at
2.68 uW each. The box units' other cells (0.299 mW) are not counted, because
their inputs keep changing. Stopping the units in the horizontal blanking
alone would save 0.23 mW.

c. The gates already stand at the roots of their subtrees, and the 1,090 tree
cells below the five clk_core gates (1.741 mW) stop with them. The free-running
cells that lead to the gates are shared with free-running flops. Eleven of
them (0.178 mW at full rate) serve at most 12 free-running clock pins and
would stop with their gates if those pins moved to another branch. The
estimate is their power times the closed share of the gates they reach. Only
three of them drive gates alone (0.046 mW saved). All 23 clk_core cells above
the gates would give 0.344 mW, but the 344 free-running pins then need a
trunk of their own.

d. The estimate takes 31 register groups of 8 flops or more that are clocked
on every edge and whose output changes on fewer than 1% of the edges,
outside the box units and without the key fold's pipeline registers, which
have no load enable. A gate on each group is assumed to open on 5% of the
edges, and on 11.2% for line_cycles, which counts while the lanes run. The
saving is the groups' internal power and their leaf share of the tree less a
gate each. The loads are as rare or rarer at field duty, so the workload
figure is kept for the field.

=============================================  =====  ========  ==========
register group                                 flops  internal  saving mW
                                                      mW
=============================================  =====  ========  ==========
span buffer read registers (b_q)               128    0.409     0.530
descriptor read register (u_descriptors.q)     48     0.263     0.329
u_reg_bridge_core rdata, access_wdata,         73     0.416     0.530
access_addr
u_line_ctl_core, 9 groups                      119    0.610     0.751
u_reg_if, 8 groups                             165    0.348     0.401
u_line_ctl_pix and renderer line numbers,      96     0.269     0.333
9 groups
=============================================  =====  ========  ==========

e. 4,594 of the 8,786 setup repair buffers reach only endpoints with 2.0 ns
of setup slack or more in the sign-off's timing of this run at the slow
corner, where the worst clk_core path has 1.18 ns. Another 2,591 reach no
setup endpoint and are not counted. Of these, 1,813 drive only the scan
enable, which the functional mode holds at 0, 774 drive only asynchronous
resets, whose recovery checks the count leaves out, and 4 drive only scan
outputs. A buffer taken out saves its internal and leakage power (0.021 mW
for all of them), while its output net still switches from the cell before
it. The part in the lanes is reduced
by candidate a's share. The slew, load and fanout buffers and the hold
buffers serve electrical limits and hold, and are not counted.

The total adds the five. They touch different cells, since b and d take
different flops and their own leaf shares, c only the trunk above the gates,
and e is taken after a. Candidate c would gain a little from a, which closes
the lane gates for longer, and that gain is not counted.

Other findings, not counted above: the free-running clk_core tree draws
1.96 mW for 344 clock pins and the five gates, because the spare flops and
the bridge, line control and event flops are spread over the die. The 64
spare flops and their leaf share draw 0.44 mW. The span buffers' write ports
and their delay cells run on the free clk_core clock.

What was not measured
=====================

* Every saving is an estimate, and no B0 design was simulated, synthesized or
  checked for power or timing.
* The power at field duty was not computed. Field figures scale this run's
  instance power by the estimated shares, and they assume the workload's
  boxes, a strobe on each of 1,125 lines and the workload's run length.
* The gate of a lane is open for 10 cycles on a blank line (its start cycle
  and 9 busy cycles), and the fit counts 9, so the remaining cycle of each of
  the 22 blank lines of the workload falls into the figure for each
  crossing. This raises lane 2's field cycles a little, and leaves the other
  lanes' as they are, because their field crossings are half those of the
  workload.
* The load shares of d are assumed, because the activity shows the outputs,
  not the enables. At 10% of the edges instead of 5%, d falls by about
  0.15 mW.
* Gate and range-register costs are counted only as the gates' power, with
  no added logic, area or wiring.
* The slack of e was read at the slow corner only. Hold at the fast corner
  and the timing after a buffer is taken out were not checked.
* The activity has no glitches, and the 50,462 unnamed cells are placed by
  connectivity, 47 of them by the nearest-level majority.

Saving within reach
===================

Together the five candidates might save 6.85 mW at the workload, 38.5% of
revision 2's 17.82 mW, leaving about 10.96 mW. The figure is an estimate from
this run's instance power and activity, with the assumptions above, and no
B0 design has been built or measured against it.
