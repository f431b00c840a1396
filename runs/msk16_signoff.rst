======================
trough_msk16 sign-off
======================

The derivative's first layouts went through the sign-off command check by
check (``--only``) before its whole run. Each failing class was traced to its
cause and fixed there. The runs used the derivative's flow build in the
project's checkout at the commits named.

==========================  ================================================  ==========================================
check and run               failure                                           cause and fix
==========================  ================================================  ==========================================
electrical, d16-so-1        fanout of 18 to 20 at three AND3 outputs          the sorters' insert enables were held
(e0ff847 with changes)      (``g_lane[N].u_lane.u_sorter.insert_enable``)     unbuffered by name for A1's change 1, which
                            against the limit of 8                            the derivative has in its RTL. The flow
                                                                              setting KEEP_INSERT_ENABLE = 0 lets
                                                                              synthesis and layout buffer them (7b43c16)
power, ir, d16-so-1         the workload failed on the final netlist: key     the bench still ran A1's 12-box cases with
                            0xffffffffff for 0x00000fffff at frame 0, line    the four-lane model; the cases at 16 boxes
                            22, pair 150                                      came with the freeze (8506e3b)
electrical, d16-so-2        port B clock pins of the span buffers in lanes    both pins hung on one long clk_pix branch,
(8506e3b)                   0 and 1 at 0.612 and 0.604 ns of slew, limit      as three port A pins did on one clk_core
                            0.595                                             branch. MACRO_CLOCK_SLEW = 0.5 makes each
                                                                              macro clock pin take a branch whose
                                                                              estimated edge stays under 0.5 ns
                                                                              (59d42a7); the estimates fell from 1.02 and
                                                                              0.94 to 0.33 and 0.26 ns
own check equivalence       the checker found no module trough_msk in the         the job named A0's top; it now takes the
(59d42a7)                   reference                                         description's top (c6ff259)
own check layout (59d42a7)  the kept-net check missed the four insert         the check follows KEEP_INSERT_ENABLE
                            enables                                           (73586e1)
==========================  ================================================  ==========================================

Run d16-so-3 at 59d42a7 then passed electrical, slack and clocks (setup
+1.180 ns, hold +0.067 ns at the slow and fast corners), and d16-so-4 passed
lock, design, bench, coverage, sdc, constrained, exceptions, rtl, lvs,
routing, power, mutants, gatesim, ir and drc with the kit's extra rules
(3,882 s) at 73586e1. Its goals check could not read the die area, which only the size
check measures and which that run left out.

====================  ==============================
figure                d16-so-3 and d16-so-4
====================  ==============================
line cycles           309 (limit 656)
key latency           6 pixel clocks (limit 8)
power, workload       17.81 mW
static IR drop, VDD   0.06%
wire length           4,018,300 um
timed endpoints       60,265
timing exceptions     48
====================  ==============================

The rtl check compared 40,018 points, of which 344 rest on 20,000 random
cycles. The own checks on the same layout (``make msk16_checks_derivative``)
passed: layout (capture flops within 42.1 um of their pins, status_read and
read_strobe kept), scan shift through 8 chains, the four-state check,
targets (utilization 57.1%, aspect 1.500, 157 pins on their edges), the
descriptor pins, the scan chain clocks, and equivalence of the final netlist
with the RTL (EQUIVALENT).
