===================================================
B0 speed grade at 166.7 MHz: first full pass
===================================================

The grade's first full pass lays out B0's unchanged RTL with clk_core at
6.000 ns on B0's outline, pins, power grid, spare recipe and flow settings.
Synthesis, repair, the clock tree and routing read the grade's constraints,
and nothing else was tuned. The layout meets setup and hold at sign-off in
every class, and the workload draws 11.84 mW. One sign-off item fails, the
clk_pix port skew at the end of one scan chain, and the insert path from the
sorter's queue head keeps less than the 1.0 ns reserve of the plan.

Runs
====

The pass ran as run release-1.3.2-grade, inside the ``make signoff`` of Run
record "Release 1.3.2" (commit 640493d), where the grade's sign-off gave::

  SIGNOFF OPEN trough_msk16_b0_166 (not signed off): 28 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults, record

Its final DEF (sha256 e0c5d53f...) is byte-equal to the grade's first layout,
made in a working copy from the same sources before the bench changed. That
first sign-off had failed only the bench's reset_ctl run at 6.000 ns, with
coverage, mutants and the gate-level runs that repeat it (Review of the speed
grade plan, G6), the port skew below, and the record, which had no rows yet.
With the changed bench the release run passed bench (17 of 17), coverage
(99.63% of lines, 98.99% of branches), mutants (30 of 30, 20 of 20) and the
gate-level runs (24 of 24), and ``make ci`` ran the grade's bench from three
random starts.

make signoff built the layout (``make b0_166_gds``, 8 threads) and ran the
sign-off (``make b0_166_signoff_b0_166``). The measurements below come from
``make b0_166_record`` on that build, which times the final database with the grade's committed
constraints and the sign-off's parasitics, one corner a session, by the
classes of Run record "B0 speed grade at 166.7 MHz". Against the sign-off's
endpoints, the setup session read 31,002 of 31,225 within 2 ps and the hold
session 30,600 of 31,112, with no endpoint on one side only. The largest
differences are at the scan outputs (-0.167 ns at scan_out[0]).

Flow
====

Synthesis reported clk_core's 6.00 ns met with 0.06 ns to spare, and every
stage's constraints carry clk_core at 6.000 ns. The flow's own slack on
clk_core moved from -1.287 ns at placement with ideal clocks (a recovery
path through the reset's buffer chain) to +0.187 ns after the clock tree,
+0.228 ns after global routing and +0.249 ns on the final database. After
repair, global routing left 278 tracks over the adjusted capacity on 220
gcell edges near (800 to 1000, 1000 to 1200) um, where B0 had 2, with free
tracks on every edge. Detailed routing went from 564 violations to none.
Compared with B0's constraints as the layout tool writes them back, the
grade's differ only in clk_core's period and setup uncertainty, the bounds
that follow the period, the two 1.0 ns bridge bounds and the budgets of the
four clk_core scan ports, which are a fifth of the period (1.504 to
1.200 ns). In shift mode the bounds stay at 6.000 ns.

Timing by class
===============

Setup at slow_1p08V_125C and hold at fast_1p32V_m40C::

  group         endpoints  failing   wns ns  tns ns
  asynchronous       4793        0  +0.8137  0.0000
  clk_core          16597        0  +0.2466  0.0000
  clk_ctl             433        0  +8.4875  0.0000
  clk_pix            9295        0  +2.2420  0.0000
  path_delay          139        0  +0.2700  0.0000

No class fails setup or hold. The estimate of the 6.000 ns record came from
B0's layout, built for 7.518 ns:

===================================  =========  =========  =========  ==========  ========
class                                failing,   worst ns,  worst ns,  hold ns,    endpoints
                                     estimate   estimate   grade      grade
===================================  =========  =========  =========  ==========  ========
crossing units                       53         -0.2445    +0.4251    +0.1089     3,808
flattener                            41         -0.2286    +0.2466    +0.0778     3,902
crossing queue                       2          -0.0899    +0.6790    +0.0952     1,920
lane control                         2          -0.0639    +0.7269    +0.1074     1,800
sorter insert from the queue head    0          +0.1792    +0.6456    +0.0715     1,223
span former and span buffer writes   0          +0.2692    +0.7080    +0.1117     1,072
chord bank read capture              0          +0.3818    +0.3664    +0.1599     1,024
reset recovery and removal           0          +0.4475    +0.8137    +0.3482     4,793
chord bank address and data          0          +1.0092    +0.5914    +0.0792     600
clock gate enables                   0          +1.3481    +1.8032    +0.1832     193
output ports                         0          +1.5717    +2.3883    +0.1200     82
line control                         0          +1.9570    +1.3388    +0.1111     399
renderer                             0          +2.7453    +2.2420    +0.0877     8,614
event sources and synchronizers      0          +3.7802    +3.0812    +0.1593     43
register interface and bridge        0          +4.1181    +3.8681    +0.0920     500
spare cells                          0          +4.2170    +4.3329    +0.1454     64
clock-domain crossing bounds         0          +4.4826    +0.2700    none        139
sorter compare-and-shift loop        0          +4.7666    +4.7745    +0.1750     1,081
===================================  =========  =========  =========  ==========  ========

Synthesis and repair at 6.000 ns closed all four classes that failed on B0's
layout, without an RTL change. The paths of the estimate gained less where
logic depth was the cause and more where weak drivers were: the crossing
units' partial_low and position endpoints gained 0.86 to 1.17 ns and the
stepper's differences 0.63 to 0.76 ns, while lane control's reserved[4],
state[2] and attributes[3] gained 0.74 to 2.16 ns. The worst clk_core
endpoint is the descriptor SRAM's read capture (u_descriptors.q[32],
+0.2466 ns), which the classes count with the flattener. The crossing
bounds' worst is the bridge's request at its new 1.0 ns. The chord bank
read capture keeps +0.366 ns, within 16 ps of the estimate, because it is
set by the macro's access time and the bank's clock lead.

Sorter insert enable
====================

Every entry register's data input, at the slow corner, split by where the
path starts (the entries, for the compare-and-shift loop, or the queue
head):

====  ==========  ==============  ==========  ==============
lane  loop worst  loop under 1.0  head worst  head under 1.0
====  ==========  ==============  ==========  ==============
0     +1.2334     0 of 288        +0.7728     62 of 288
1     +1.2356     0 of 288        +0.7295     64 of 288
2     +1.2790     0 of 288        +0.9100     17 of 288
3     +1.2046     0 of 288        +0.6456     154 of 288
====  ==========  ==============  ==========  ==============

The loop keeps the plan's reserve of 1.0 ns for a late gate in every lane.
The head path does not: 297 of 1,152 inputs lie under it. The worst (lane 3,
head_x[1] to entry_x[212]) launches at 2.309 ns, spends 0.91 ns in the
buffers that spread head_x, 2.31 ns in a chain of 16 comparison cells from
3.600 to 5.913 ns, and 1.20 ns in the buffers and mux that spread the
result to the entries, arriving at 7.113 ns. The net is not kept in the
derivative, so the inputs stand in for the insert enable.

Register bridge
===============

===========  =====  ========  =======  =========  =====  ========
crossing     paths  arrival   setup    with       bound  slack
                                       setup
===========  =====  ========  =======  =========  =====  ========
request      1      0.3797    0.3503   0.7300     1.000  +0.2700
acknowledge  1      0.3903    0.3303   0.7206     1.000  +0.2794
access       42     0.5285    0.4051   0.9336     6.000  +5.0664
read data    32     1.2443    0.4661   1.7103     20.0   +18.2897
===========  =====  ========  =======  =========  =====  ========

The arrivals run from the launch clock pin with -ignore_clock_latency. The
clock arrivals are 0.9371 ns at bridge_req and 0.9354 ns at
u_bridge_ack_sync.stage1 (clk_ctl, skew -0.002 ns), and 2.1104 ns at
u_req_sync.stage1 and 2.1101 ns at ack (clk_core, skew +0.000 ns), against
0.25 ns each. The two crossings of a handshake phase take 1.451 ns together,
inside the interface's allowance of 2.5 ns.

Chord banks
===========

Late clock arrivals with the derate at the slow corner, ns. The lead is the
capture registers' mean less the macro's A_CLK.

==============  ======  ============  =====  ==========
bank            A_CLK   capture mean  lead   read slack
==============  ======  ============  =====  ==========
lane 0 bank 0   1.6822  2.1056        0.423  +0.3961
lane 0 bank 1   1.6922  2.1057        0.414  +0.3840
lane 1 bank 0   1.6903  2.1273        0.437  +0.3879
lane 1 bank 1   1.6905  2.1237        0.433  +0.3961
lane 2 bank 0   1.7409  2.1496        0.409  +0.3754
lane 2 bank 1   1.7311  2.1543        0.423  +0.4000
lane 3 bank 0   1.8508  2.2621        0.411  +0.3664
lane 3 bank 1   1.8507  2.2657        0.415  +0.3707
==============  ======  ============  =====  ==========

Every bank leads its capture registers by 0.41 to 0.44 ns, above the plan's
0.25 ns, where B0's layout gave 0.218 ns.

Clock trees
===========

Insertion delay at the slow corner with the sign-off's parasitics and no
derate, ns:

========  ====================  =====  =====  =====  =====  ============
clock     sinks                 count  mean   min    max    max less min
========  ====================  =====  =====  =====  =====  ============
clk_core  registers             7902   2.054  1.942  2.453  0.511
clk_core  macros                13     1.731  1.602  2.105  0.503
clk_pix   registers             4538   1.901  1.827  2.799  0.972
clk_pix   key output registers  41     1.870  1.847  1.879  0.032
clk_pix   macros                4      1.684  1.487  1.811  0.324
clk_ctl   registers             213    0.875  0.862  0.892  0.030
========  ====================  =====  =====  =====  =====  ============

B0 gave 1.928 ns and 0.211 ns of skew on clk_core and 1.912 ns and 0.398 ns
on clk_pix by the same method. The key output registers' spread stays at
0.032 ns (0.021 ns on B0), so the key budgets keep +2.39 ns at the output
ports. clk_pix's maximum is g_lane[3].u_span_buffer.b_q[31] on a gated
branch, which is also the failing port register below.

The failing item
================

::

  fail port_skew/func/slow_1p08V_125C/clk_pix: 0.88819 ns (at most 0.5), g_lane[3].u_span_buffer.b_q[31]$_DFF_P_/CLK at 2.789, mean 1.901; 1 of 60 port registers over

Scan stitching by location ended the clk_pix chain of scan_out[6] on a span
buffer read register, so that register became a port register, and its
gated branch puts its clock 0.888 ns after the mean of the other 59. B0's
chains ended elsewhere, with 59 port registers within 0.040 ns. The typical
and fast corners pass (0.492 and 0.266 ns), as does the shift mode against
1.2 ns. The closure must end that chain on a register of the common branch.
The row stands in the pending list with these figures.

Figures and power
=================

=========================================  ================  ================
figure                                     B0 (7.518 ns)     grade (6.000 ns)
=========================================  ================  ================
synthesized cells, macros not counted      69,761            70,065
placed instances                           82,503            82,766
cell area                                  1,455,416 um2     1,452,961 um2
utilization, spares counted                58.3%             58.2%
power, workload                            11.35 mW          11.84 mW
clock, sequential, combinational, macro    4.42, 6.16,       4.70, 6.37,
                                           0.70, 0.06 mW     0.72, 0.06 mW
lanes and chord banks                      2.06 mW           2.09 mW
render box units                           0.66 mW           0.67 mW
flattener                                  2.38 mW           2.45 mW
clock trees (core, pix, ctl)               3.08, 1.05,       3.29, 1.13,
                                           0.20 mW           0.19 mW
clk_core tree, free-running part                             1.98 mW
=========================================  ================  ================

Power is within the goal of 14.0 mW with 2.16 mW to spare. The workload's
activity per clk_core edge is the same, so the power at 6.000 ns grows with
the clock tree and the registers. B0's layout timed at 6.000 ns drew
12.04 mW (Run record "B0 speed grade at 166.7 MHz"). The grade's rebuilt
tree draws less, because it was built and repaired at that period.

What is open and what was not checked
=====================================

* The head path's reserve and the port skew above, for the closure.
* The grade's hand-off views are not written yet, so they are not compared
  with B0's.
* The power by unit needed a fix of ``scripts/power_units.py``: one gate of
  the renderer's key output was left in no unit by its single pass. With the
  second pass B0's Release 1.3.1 table comes out byte-equal.
* The insert enable is measured at the entry registers' data inputs, not on
  the enable net itself.
* ``make b0_166_record_self_test`` on this build passed 15 of 15 damaged
  copies and skipped 3, which damage the rows of a failing class, since no
  class fails here. All 18 stopped the summary on B0's Release 1.3.1 layout
  timed at 6.000 ns, where four classes fail.
* The bench's cases are B0's, whose generator places its events for a
  clk_core of 7.518 ns. They pass at 6.000 ns, but no case was written for
  the grade's period.
* The global routing around (900, 1100) um runs above the adjusted
  capacity. It routed clean, and the closure should read it again.
