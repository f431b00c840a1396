=============================================================
B0 speed grade at 166.7 MHz: Release 1.3's layout at 6.000 ns
=============================================================

The speed grade of stepping B0 runs clk_core at 6.000 ns (166.7 MHz) on B0's
outline and pins. This record times B0 exactly as Release 1.3 laid it out at
that period, so that the speed grade's limits and plan start from measured
paths. The layout, its parasitics and the committed constraints are
unchanged, and nothing in this record is a sign-off figure. The timing
figures come from the layout tool's timer (``PNR_CMD`` of ``tools/flow.mk``)
running ``flow/period_study.tcl`` through ``make b0_period_study``, and the
power figure from the sign-off command's power check on a scratch
configuration. Both read the B0 build of Release 1.3's release run (Run
record "Release 1.3").

At 6.000 ns the layout misses setup by 0.245 ns on 98 endpoints, all on
clk_core, in the crossing units, the flattener, the crossing queue and lane
control. Hold does not move. The shortest period that the layout meets is
6.253 ns (159.9 MHz), and the workload draws 12.04 mW at 6.000 ns.

Method
======

Each period is timed in two sessions of its own: setup at slow_1p08V_125C
with the sign-off run's slow SPEF, and hold at fast_1p32V_m40C with its fast
SPEF. A session reads the corner's Liberty, the final database and the
parasitics, sets the tree as built, sources the constraints, turns on OCV,
recovery and removal checks and clock gating checks, and reads the parasitics
again, in the order of the sign-off command's own timing scripts.

The constraints are a copy of B0's, written into the build folder for each
period. clk_core takes the new period and a setup uncertainty of 3% of it
(0.180 ns at 6.000 ns). The crossing bounds of one clk_core period follow
the period too (ten ``set_max_delay`` lines in ``crossings.sdc``), since
their written reasons tie them to it. Left at 7.518 ns they would only raise
the crossing bounds' slack by 1.518 ns, and no failing endpoint would
change. Every other line stays as committed, so clk_pix, clk_ctl,
the port budgets, the derates of 5% and the hold uncertainty of 0.05 ns are
B0's limits. At 7.518 ns the recipe compares the copy with the committed
files and stops if they differ.

::

  make b0_period_study NUM_CORES=4 STUDY_PERIODS="7.518 6.000 6.252 6.253" \
      STUDY_ODB=RELEASE/final/trough_msk16.odb \
      STUDY_PARASITICS=RELEASE/signoff/trough_msk16_b0/parasitics \
      STUDY_TIMING=RELEASE/signoff/trough_msk16_b0/timing/func

RELEASE stands for the B0 build folder of Release 1.3's release run. Without
these variables the target reads B0's own build folder after ``make
b0_gds`` and ``make b0_signoff_b0``. The eight sessions took about a minute
on four threads, and a second run gave byte-equal summaries and endpoint
tables. Each writes ``summary.txt``, ``endpoints.tsv`` (every endpoint with
its slack, group and class) and ``paths.rpt`` (the reports of the paths in
the summary) to ``build/msk16_b0/period_study/PERIOD/CHECK/``.

Endpoints are sorted into classes by the names of the endpoint and of the
startpoint of its worst path, in this order, the first match winning:

===================================  ================================================
class                                endpoint
===================================  ================================================
clock gate enables                   the GATE pin of a clock gate (``*_gate.u_cell``)
clock-domain crossing bounds         a ``set_max_delay`` path
reset recovery and removal           a recovery or removal check
output ports                         a port
sorter compare-and-shift loop        ``g_lane[N].u_lane.u_sorter``, started in a sorter
sorter insert from the queue head    ``g_lane[N].u_lane.u_sorter``, started elsewhere
chord bank read capture              ``g_lane[N].u_lane.g_bank[N].u_bank.q``
chord bank address and data          the pins of ``g_lane[N].u_lane.g_bank[N].u_bank.u_macro``
crossing units                       ``g_lane[N].u_lane.g_cross[N].u_cross``
crossing queue                       ``g_lane[N].u_lane.u_queue``
span former and span buffer writes   ``g_lane[N].u_lane.u_spans`` and ``g_lane[N].u_span_buffer``
lane control                         the rest of ``g_lane[N].u_lane``
flattener                            ``u_flattener``
line control                         ``u_line_ctl_core`` and ``u_line_ctl_pix``
renderer                             ``u_renderer``
register interface and bridge        ``u_reg_if`` and ``u_reg_bridge_core``
event sources and synchronizers      ``u_*_src``, ``u_*_reset`` and ``u_*_sync``
spare cells                          ``spare_*``
===================================  ================================================

An endpoint that matches no rule would be listed under its top instance. None
did. Each path of the summary is split into the launch clock (the arrival at
the start register's clock pin), the cell delays at cell outputs, the wire
delays at cell inputs, and the capture clock with its uncertainty, CRPR and
setup or hold time. The script stops when the parts do not add up to the
path's arrival, when the report of a path gives another slack than the
endpoint table, or when its comparison with the sign-off's endpoints finds an
endpoint on one side only. A copy of the sign-off's slacks without lane 2's
crossing units made it stop (``FLW-1108 0 sign-off endpoints missing here,
1217 not in the sign-off``). The path split, fed a report with one line taken
out, stopped with ``FLW-1104``, and the constraints recipe stopped on a
period that the committed constraints do not hold.

Release 1.3's figures at 7.518 ns
=================================

At 7.518 ns the study gives Release 1.3's sign-off figures within 1 ps for
every group whose worst path ends at a register, and 7.1 ps below it for
clk_ctl, whose worst path ends at the output port reg_rdata[8].

========================  =========  =========  ==========  ==================
group (worst slack, ns)   sign-off   study      study less  same script in
                                                sign-off    OpenROAD
========================  =========  =========  ==========  ==================
setup clk_core            +1.2278    +1.2275    -0.3 ps     +1.2278
setup clk_pix             +2.7460    +2.7453    -0.7 ps     +2.7460
setup clk_ctl             +8.4081    +8.4010    -7.1 ps     +8.4081
recovery                  +1.9204    +1.9195    -0.9 ps     +1.9204
crossing bounds           +6.0006    +6.0006    0.0 ps      +6.0006
hold clk_core             +0.0766    +0.0768    +0.2 ps     +0.0766
hold clk_pix              +0.0851    +0.0851    0.0 ps      +0.0851
hold clk_ctl              +0.0859    +0.0860    +0.1 ps     +0.0859
removal                   +0.2758    +0.2765    +0.7 ps     +0.2758
========================  =========  =========  ==========  ==================

Endpoint by endpoint against the sign-off's ``sta.tsv``, the setup session
read 31,084 of 31,225 endpoints within 2 ps and the hold session 30,599 of
31,112::

  against sign-off: 31225 endpoints there, 31225 here, 0 missing here, 0 extra, 31084 within 2 ps, largest difference -0.1546 ns at scan_out[3]
  against sign-off: 31112 endpoints there, 31112 here, 0 missing here, 0 extra, 30599 within 2 ps, largest difference -0.0692 ns at scan_out[3]

The register endpoints read from 25.0 ps below to 2.6 ps above the sign-off
in setup, and the 82 output ports up to 155 ps below it (scan_out[3], and
140 ps at the key outputs). The same script run in OpenROAD 26Q2 on the
sign-off's own database gave every endpoint of both sessions within 2 ps,
with a largest difference of 0.0000 ns. The differences therefore lie in the
layout tool's timer. At the ports, the procedure that the constraints source
for the port budgets picks another register near the mean clock arrival under
the layout tool for clk_core and clk_pix
(``g_lane[3].u_lane.g_bank[0].u_bank.q[38]`` and
``u_renderer.g_lane[1].g_box[3].u_table.g_span[5].entry[20]``, where the
sign-off uses ``g_lane[3].u_lane.u_spans.span_data[4]`` and
``u_renderer.g_lane[0].g_box[2].u_table.g_span[7].entry[25]``). The layout
tool also times the reference register's clock path early with a CRPR credit,
where the sign-off takes its late arrival. Among the registers, the
layout tool reads 9 to 25 ps less than the sign-off at position[28] to
position[31] of four crossing units, which puts two more endpoints below zero
at 6.000 ns.

The sorter loop reads 2.133 ns, where the flow's record gives 2.197 ns (Run
record "trough_msk16 stepping B0", Sign-off record). The flow reads its own
extraction at nominal capacitance, where the sign-off extracts afresh and
scales capacitance by 1.12 at the slow corner. With the flow's SPEF in place
of the sign-off's, the same script reads 2.1973 ns for the loop and
1.2220 ns for clk_core, the flow's figures.

Timing at 6.000 ns
==================

Setup at the slow corner::

  == setup, corner slow_1p08V_125C, constraints build/msk16_b0/period_study/6.000/constraints/func.sdc
  group          endpoints  failing     wns ns       tns ns
  asynchronous        4793        0     0.4475       0.0000
  clk_core           16599       98    -0.2445      -8.3994
  clk_ctl              433        0     8.4010       0.0000
  clk_pix             9293        0     2.7453       0.0000
  path_delay           139        0     4.4826       0.0000

Every clk_core endpoint lost exactly 1.472 ns against 7.518 ns (the 1.518 ns
of period less the 0.046 ns of uncertainty), except the paths of the four
clk_core scan inputs and outputs, whose budgets are a fifth of the period and
which lost 1.168 ns. The hold session at the fast corner gave the
same slack at every endpoint as at 7.518 ns, with no endpoint failing
(clk_core +0.0768, clk_pix +0.0851, clk_ctl +0.0860 and removal +0.2765 ns).
In OpenROAD, the same script and constraints give -0.2442 ns, a TNS of
-8.2587 ns and 96 failing endpoints, the two fewer being crossing units.

=====================================  =========  ========  ==========  =========  =================
class                                  endpoints  failing   worst ns    TNS ns     failing by lane
=====================================  =========  ========  ==========  =========  =================
crossing units                         3,808      53        -0.2445     -4.9466    13, 14, 14, 12
flattener                              3,902      41        -0.2286     -3.1886
crossing queue                         1,920      2         -0.0899     -0.1512    1, 0, 1, 0
lane control                           1,800      2         -0.0639     -0.1130    0, 0, 2, 0
sorter insert from the queue head      1,234      0         +0.1792
span former and span buffer writes     1,072      0         +0.2692
chord bank read capture                1,024      0         +0.3818
reset recovery and removal             4,793      0         +0.4475
chord bank address and data            600        0         +1.0092
clock gate enables                     193        0         +1.3481
output ports                           82         0         +1.5717
line control                           399        0         +1.9570
renderer                               8,614      0         +2.7453
event sources and synchronizers        43         0         +3.7802
register interface and bridge          500        0         +4.1181
spare cells                            64         0         +4.2170
clock-domain crossing bounds           139        0         +4.4826
sorter compare-and-shift loop          1,070      0         +4.7666
=====================================  =========  ========  ==========  =========  =================

In the crossing units the failing registers are partial_low (17), position
(20), partial_high (8), sum_product (7) and test_miss (1). In the flattener
they are the stepper's second_difference (14), first_difference (6),
position (4), delta32 (3) and coefficient_b (2) and the dividers' product (7)
and remainder (5).

The worst paths of the failing classes follow, in ns. Launch and capture are
the clock arrivals at the two registers, CRPR is the part of their difference
that is credited back, and the largest stage is the cell with the largest
delay. The crossing units are ``g_lane[N].u_lane.g_cross[N].u_cross`` and the
stepper axes ``u_flattener.u_stepper.g_axis[N]``.

====================================================  ========  ======  ============  =====  =======  =====  ================================
path                                                  slack     launch  cells         wires  capture  CRPR   largest stage
====================================================  ========  ======  ============  =====  =======  =====  ================================
lane 3 unit 1 test_offset[2] to partial_low[25]       -0.2445   2.027   34 for 5.675  0.021  1.827    0.172  0.464 test_offset[2] (sdfrbpq_2)
lane 2 unit 0 sum_product[0] to position[31]          -0.2199   2.017   36 for 5.649  0.025  1.828    0.161  0.352 sum_product[0] (sdfrbpq_1)
lane 3 unit 1 sum_product[1] to position[31]          -0.2177   2.027   36 for 5.674  0.017  1.841    0.172  0.376 sum_product[1] (sdfrbpq_1)
axis 1 first_difference[2] to first_difference[29]    -0.2286   2.040   38 for 5.640  0.017  1.838    0.150  0.445 first_difference[2] (sdfrbpq_2)
axis 1 third_difference[2] to second_difference[30]   -0.1993   2.031   42 for 5.638  0.022  1.840    0.173  0.399 third_difference[2] (sdfrbpq_1)
axis 1 first_difference[2] to first_difference[30]    -0.1691   2.040   37 for 5.588  0.017  1.840    0.150  0.445 first_difference[2] (sdfrbpq_2)
lane 0 box[1] to queue reserved[4]                    -0.0899   2.065   28 for 5.404  0.038  1.808    0.143  0.589 box[1] (sdfrbpq_2)
lane 2 line_number[4] to queue reserved[4]            -0.0613   2.024   18 for 5.399  0.055  1.799    0.140  0.840 rebuffer13771 (buf_1)
lane 2 line_number[4] to queue reserved[3]            +0.0985   2.024   17 for 5.244  0.055  1.799    0.140  0.840 rebuffer13771 (buf_1)
lane 2 line_number[4] to state[2]                     -0.0639   2.024   16 for 5.331  0.059  1.813    0.140  0.840 rebuffer13771 (buf_1)
sequencer attr_data[3] to lane 2 attributes[3]        -0.0491   2.037   6 for 4.977   0.164  1.787    0.039  1.163 rebuffer13968 (inv_1)
lane 2 line_number[4] to state[0]                     +0.1449   2.024   16 for 5.164  0.059  1.812    0.140  0.840 rebuffer13771 (buf_1)
====================================================  ========  ======  ============  =====  =======  =====  ================================

Every path takes 0.180 ns of uncertainty and 0.33 to 0.52 ns of setup time.
The classes that pass nearest to zero are led by these paths:

====================================================  ========  ======  ============  =====  =======  =====  ================================
path                                                  slack     launch  cells         wires  capture  CRPR   largest stage
====================================================  ========  ======  ============  =====  =======  =====  ================================
lane 1 queue head_x[9] to sorter entry_x[179]         +0.1792   1.989   23 for 5.265  0.033  1.815    0.181  0.429 head_x[9] (sdfrbpq_1)
lane 3 spans state[0] to span_data[6]                 +0.2692   1.980   15 for 5.110  0.042  1.788    0.157  0.859 _077698_ (nor2_1)
lane 0 bank 1 A_DOUT[14] to q[14]                     +0.3818   1.634   1 for 5.487   0.000  1.852    0.152  5.487 the chord bank read
u_core_reset.stage2 to sequencer gap[0] RESET_B       +0.4475   2.141   21 for 4.685  0.086  1.848    0.039  0.491 rebuffer8923 (buf_1)
sorter loop, lane 1 entry_x[161] to entry_x[179]      +0.6611   2.010   25 for 4.757  0.017  1.815    0.160  0.464 entry_x[161] (sdfrbpq_1)
====================================================  ========  ======  ============  =====  =======  =====  ================================

The three worst endpoints of the named classes that pass, from
``summary.txt`` of the same session (slacks in ns, cells and their delay of
the worst path, and its largest stage):

====================================  ========================  ==============  ===========================================
class                                 three worst slacks        worst path      largest stage of the worst path
====================================  ========================  ==============  ===========================================
sorter insert from the queue head     +0.179, +0.200, +0.205    23 for 5.265    0.429 queue head_x[9] (sdfrbpq_1)
span former and span buffer writes    +0.269, +0.285, +0.320    15 for 5.110    0.859 _077698_ (nor2_1)
chord bank read capture               +0.382, +0.383, +0.385    1 for 5.487     5.487 the chord bank read (A_DOUT)
clock gate enables                    +1.348, +1.423, +1.456    4 for 2.917     0.987 _075901_ (nand2_1) to lane 0's gate
line control                          +1.957, +1.972, +1.972    19 for 3.527    0.447 line_cycles[0] (sdfrbpq_1)
sorter compare-and-shift loop         +4.767, +4.803, +4.806    1 for 0.600     0.600 entry_x[36] (sdfrbpq_1), a scan path
====================================  ========================  ==============  ===========================================

The clock gate enables start at the flattener's attribute write strobe and at
lane 0's busy flag, and line control's at its line cycle counter. The
sorter's own class holds only scan paths between neighbouring entries, so the
loop is measured separately below.

The sorter's compare-and-shift loop keeps +0.661 ns at 6.000 ns, measured as
the flow's report measures it (from entry registers to entry registers). The
1.0 ns of setup slack that the plan reserves for a late gate on its insert
enable (Trough-MSK block plan, Read path) is no longer there. The loop's
class in the table counts only the sorter endpoints whose worst path starts
in the sorter, mostly scan data pins, since the worst path into an entry
register starts at the queue's head register.

Causes and fixes
================

The gains below are estimates read from the paths above, and none was built
or timed. A fix must gain at least the class's worst slack.

==================  ==================================  ==================================  ======================
class               cause in the paths                  fix for a 6.000 ns layout           gain (estimate)
==================  ==================================  ==================================  ======================
crossing units      Logic depth. Of 34 to 36 cells,     Synthesis at the 6.000 ns period,   About 2 ns a path if
                    19 to 28 are the AND-OR cells of    so that the two partial products    the carry chains become
                    ripple carries (a21o, a21oi,        and the 32-bit adds take carry      trees of five levels,
                    o21ai), taking 3.4 to 4.3 ns. No    trees. Failing that, stages in the  against the 0.245 ns
                    cell drives more than 50 fF, the    RTL for the partial products and    needed. A stage halves
                    wires take 0.02 ns and the two      the position add (the crossing      the 5.7 ns of cells.
                    clocks differ by 0.03 ns after      position stage split this path      Placement, a region or
                    CRPR. The netlist was mapped for    once before). The saturation stage  the floorplan can give
                    7.52 ns, where the ripple carries   after position keeps +2.456 ns, so  at most the 0.05 ns of
                    met the clock.                      the clock tree could also delay     wire and skew.
                                                        the partial, sum_product and
                                                        position registers by 0.25, 0.50
                                                        and 0.75 ns, at a cost in hold.
flattener           The same carry chains (19 to 24     Synthesis at the 6.000 ns period    1.5 to 2.5 ns a path
                    AND-OR cells, 2.9 to 3.8 ns) in     with carry trees, or accumulators   with carry trees.
                    the stepper's 32-bit forward-       in carry-save form in the RTL. A
                    difference accumulators and the     stage inside a recurrence would
                    dividers' steps. Each is a          halve the stepping rate, and
                    one-cycle recurrence, so no stage   useful skew does not help a
                    can be added to it.                 register that feeds itself.
crossing queue      Lane 0: 28 cells of the queue's     Repair at the 6.000 ns period,      At least 0.6 ns on
                    reservation count, two of them      which resizes the weak drivers.     rebuffer13771 alone,
                    driving 48 and 53 fF. Lane 2: weak  At 7.518 ns these paths had         since a buf_8 of the
                    drivers on heavy nets,              +1.38 and +1.41 ns, so the repair   clock tree drives
                    line_number[4]'s own Q on 105 fF    left them.                          114 fF in 0.156 ns.
                    (0.80 ns), the repair buffer                                            Lane 0 by sizing
                    rebuffer13771 (buf_1) on 188 fF                                         alone, about 0.3 ns.
                    (0.84 ns) and a nand3_1 on 56 fF
                    (0.69 ns).
lane control        state[2] hangs on the same          Repair at 6.000 ns as above. The    About 3 ns on the
                    line_number[4] net. attributes[3]   attribute path also gains from a    attribute path, about
                    is written from the flattener's     region that keeps lane 2's          0.6 ns on state[2].
                    sequencer at (1973, 1527) um to     attribute registers beside their
                    lane 2 at (1692, 1043) um through   write logic, or from a register
                    four buf_1 and inv_1 repair cells   stage at the lane in the RTL.
                    placed near x = 960 um, so five
                    stages on 83 to 169 fF take 4.4 of
                    its 5.0 ns of cells.
==================  ==================================  ==================================  ======================

The passing classes nearest to zero show the same two causes. The sorter
insert path is 23 cells of logic, and the span former's worst stage is a
nor2_1 on 78 fF (0.86 ns). The chord bank read capture keeps +0.38 ns only
because the macro's clock arrives 0.218 ns before the capture register's and
CRPR credits 0.152 ns. The read's own 5.487 ns leave no room for logic, and
the Read path budget of the plan, with 0.180 ns of uncertainty, comes to
6.000 - 0.180 - 5.57 - 0.33 = -0.08 ns without an early macro clock
(Trough-MSK block plan, Read path). The read capture would bind near
6.000 - 0.382 / 0.97 = 5.61 ns whatever the logic gains.

A stage in the crossing units would lengthen each box by a cycle (307 line
cycles at the workload against the limit of 656) and hold each crossing's
queue entry one cycle longer, which must be checked against the queue's
reservation (Trough-MSK block plan, Line cycles, key latency and run).

Shortest period
===============

All failing paths end on clk_core and are full-cycle paths between rising
edges, so their slack moves with the period less its 3% uncertainty. The
worst, -0.2445 ns at partial_low[25] of lane 3's crossing unit 1, closes at
6.000 + 0.2445 / 0.97 = 6.2521 ns. The uncertainty is set to the picosecond
(0.188 ns at both periods below), so 6.252 ns still misses by half a
picosecond:

=========  ===========  ==========  =======  ============================
period ns  uncertainty  WNS ns      failing  worst endpoint
=========  ===========  ==========  =======  ============================
6.252      0.188        -0.0005     1        lane 3 unit 1 partial_low[25]
6.253      0.188        +0.0005     0
=========  ===========  ==========  =======  ============================

B0 as laid out meets setup at 6.253 ns (159.9 MHz) and misses it at
6.252 ns. Hold is unchanged at both. At 6.253 ns the recovery paths keep
+0.693 ns, the crossing bounds +4.736 ns and the sorter loop +0.906 ns. With
the sign-off's own slack of +1.2278 ns at 7.518 ns, the same reasoning gives
the same two results (-0.0002 and +0.0008 ns).

Power at 6.000 ns
=================

The sign-off command's power check ran on a scratch configuration that
``scripts/period_config.py`` writes beside the constraint copies. Its copies
of ``signoff/trough_msk16_b0.toml``, of its limits and of B0's
``design.json`` differ from the committed files only as follows::

  include = "build/msk16_b0/period_study/6.000/power_config/trough_msk16_b0.limits.toml"
  design = "build/msk16_b0/period_study/6.000/power_config/design.json"
  build = "RELEASE/trough_msk16"
  sdc = ["build/msk16_b0/period_study/6.000/constraints/func.sdc"]
  sdc = ["build/msk16_b0/period_study/6.000/constraints/shift.sdc"]

  period_ns = 6.0                    (clk_core in the limits and in design.json)
  target_ns = 6.0                    (clk_core in design.json)
  uncertainty_ns = [0.05, 0.18]      (clk_core in the limits)

The workload run (test=workload) is the same run with the same cases. Only
the bench's +period_ns follows design.json's first clock, so its clk_core
runs at 6.000 ns::

  make b0_period_power STUDY_VIEWS=RELEASE/trough_msk16

  PASS  power        5 of 5 items passed
          pass total: 12.04 mW on the run test=workload,cases=cases, mode func, corner typ_1p20V_25C
          pass period/clk_core: the workload test=workload,cases=cases runs clk_core at 6 ns, and the mode func signs it off at 6 ns
          note: activity comes from a run without cell delays, so glitch power is left out

Without ``STUDY_VIEWS`` the target reads B0's own views after ``make
b0_gds b0_views``. The check took about four and a half minutes.

The run on the final netlist ended with BENCH PASS and printed line_cycles
307, key_latency 6 and run_cycles 20,669 (20,663 at 7.518 ns).

=======================  ============  ============  ========
figure                   7.518 ns      6.000 ns      change
=======================  ============  ============  ========
power_mw                 11.347        12.040        +6.1%
clock                    4.421         4.902         +10.9%
sequential               6.164         6.373         +3.4%
combinational            0.699         0.704         +0.6%
macro                    0.063         0.061         -2.4%
workload_ns              1,520,925     1,511,765     -0.6%
workload_energy_nj       17,258        18,201        +5.5%
=======================  ============  ============  ========

The 7.518 ns column is Release 1.3's sign-off run of B0 (run
release-1.3-b0). ``scripts/power_units.py`` on both instance tables places
the 0.693 mW of change:

=========================================  ========  ========  ========
unit                                       7.518 ns  6.000 ns  change
=========================================  ========  ========  ========
clock tree, clk_core                       3.0844    3.5565    +0.4721
flattener                                  2.3813    2.4431    +0.0618
spare cells                                0.3006    0.3587    +0.0581
line control, core half                    0.1536    0.1901    +0.0365
top-level events, option sync and resets   0.1270    0.1531    +0.0261
lanes 0 to 3                               2.0113    2.0363    +0.0250
register bridge, core side                 0.0340    0.0421    +0.0081
all others                                 3.2549    3.2597    +0.0048
total                                      11.3471   12.0396   +0.6925
=========================================  ========  ========  ========

Of the clk_core tree's growth, 0.4636 mW is its free-running part, which
draws 1.8322 mW at 7.518 ns and 2.2958 mW at 6.000 ns, 1.253 times as much,
the ratio of the periods. The spare cells, whose flops sit on that part of
the tree, grow by 1.19. The gated parts of the tree do the same work in the
same cycles and move by 0.0085 mW. The power goal of B0 (power_mw at most
14.0 mW) would still hold at 6.000 ns, but no goal was checked.

Rows b0-speed-7518, b0-speed-6000 and b0-speed-6253 of ``runs/runs.csv`` hold
the study's figures at the three periods, with the stage ``timing``. Their
instance, utilization, overflow, DRC and area columns are empty, since the
study measured none of them.

What was not run or measured
============================

* Nothing here was signed off. Of the sign-off command only the power check
  ran, and its other checks, the record and the goals did not.
* No synthesis, placement, repair or routing ran at 6.000 ns. Every fix and
  gain in Causes and fixes is an estimate from the paths of this layout.
* Setup was timed at the slow corner and hold at the fast corner only, in the
  functional mode. The shift mode, whose clocks run at 40 ns, was not timed.
* Pulse width, slew, capacitance and fanout were not checked at 6.000 ns. The
  sign-off's narrowest pulse-width slack at 7.518 ns, +3.31 ns at a chord
  bank's A_CLK, would shrink by at most the 0.759 ns of half period lost,
  which is an estimate.
* The study's output port slacks are the layout tool's and read up to
  155 ps below the sign-off's. No port fails at 6.000 ns, and the OpenROAD
  run gives the scan output's worst at +1.726 ns where the layout tool gives
  +1.572 ns.
* The OpenROAD cross-check is a check of the layout tool's timer and not
  part of the make target. It ran the committed script with the target's
  environment on the sign-off run's ``layout/final.odb``, at 7.518 ns (setup
  and hold) and at 6.000 ns (setup).
* The bench ran at 6.000 ns only as the workload of the power check, on the
  final netlist without cell delays. The RTL bench, the gate-level runs and
  the IR drop at 12.04 mW were not run.
* The useful-skew option for the crossing units was not tried, and its cost
  in hold was not measured.
