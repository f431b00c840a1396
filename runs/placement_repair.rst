=========================
Setup repair at placement
=========================

Run full-2 left timing repair to the clock tree stage, so the placed design
read clk_core -1.184 ns with ideal clocks, beyond the 5% of the period (-0.38
ns) that the placed design must reach. The failing paths were the ones that
repair after the tree closed: unbuffered high-fanout register outputs in the
lanes (the line number into the queue reservation) and the crossing units'
sum stage, 67 endpoints in all.

Run full-3 adds ``flow/placement_repair.tcl`` after the placement's electrical
repair: setup repair against ideal clocks, with pins left unswapped. It took 5
seconds, repaired all 67 endpoints and inserted about 3,200 buffers where it
removed 3,100. Repair after the tree and at global route is unchanged.

=========  ==========  =========  =========  =========  ===========  ========
run        stage       clk_core   clk_pix    clk_ctl    hold         util
=========  ==========  =========  =========  =========  ===========  ========
full-2     place       -1.184     +0.147     +3.635     -0.279       56.2%
full-3     place       +0.984     +1.827     +3.708     -0.280       55.9%
full-2     final       +0.996     +1.592     +3.787     +0.054       57.0%
full-3     final       +0.949     +0.782     +3.729     +0.094       57.5%
=========  ==========  =========  =========  =========  ===========  ========

Slacks are setup WNS at the slow corner in ns, hold at the fast corner.
Placement hold is not repaired yet at that stage. The sorter loop keeps
1.973 ns at placement and 1.728 ns at the end.

Global routing now ends with 7 tracks of overflow on 7 gcell edges, where
full-2 ended with none. Detailed routing finished without a violation and
the antenna check found none. The overflow was not traced to its place in
this run.

Sign-off and decision
=====================

A whole sign-off run on full-3 was stopped after its timing checks had
failed, with every other check passed up to then::

  FAIL  electrical   13 of 19 items passed
    fail slew/func/slow_1p08V_125C: 5 pins over; worst g_lane[2].u_span_buffer.u_macro/A_CLK
         1.32 ns (at most 0.5952), u_flattener.u_desc_port.u_descriptors.u_macro/A_CLK 1.319 ns
  FAIL  clocks       21 of 22 items passed
    fail port_skew/func/slow_1p08V_125C/clk_pix: 0.9267 ns (at most 0.5),
         u_renderer.key_data[30]$_DFF_PP0_/CLK at 2.735, mean 1.808; 54 of 57 port registers over

The buffers that repair added at placement changed the trees that followed:
two SRAM clock pins were left on slow nets, and the key output registers
lost their balance. The flow's own record does not read clock pin slew or
port skew, so it showed neither. The hook was taken out again, and the flow
is back at full-2, which passes sign-off. Placed timing before the tree
therefore stays at clk_core -1.184 ns; a repair at placement that leaves the
trees as they were (for example one that stops at -0.38 ns, or a tree that
rebalances SRAM pins after it) has not been tried.

Second attempt: repair stopped at 5% of the period
===================================================

The one further attempt that the review allowed took the first idea above:
the same hook with ``repair_timing -setup -skip_pin_swap -setup_margin
-0.38``, so that repair would stop once clk_core reached the placed target,
in a scratch build of commit 5ae367a (run full-4). The repair does not stop
at the margin: it went on to +0.522 ns.

=========  ==========  =========  =========  =========  ===========
run        stage       clk_core   clk_pix    clk_ctl    hold
=========  ==========  =========  =========  =========  ===========
full-4     place       +0.522     +1.820     +3.260     -0.280
full-4     cts         +0.672     +0.891     +2.629     +0.100
full-4     final       +0.831     +1.628     +3.158     +0.066
=========  ==========  =========  =========  =========  ===========

``signoff run ... --only clocks,electrical,slack`` on that layout passed
slack (setup +0.805 ns, hold +0.075 ns) and clocks, so clk_pix port skew was
in bounds this time, but failed electrical on the span buffers' read clock::

  fail slew/func/slow_1p08V_125C: 5 pins over; worst
       g_lane[2].u_span_buffer.u_macro/B_CLK 1.129 ns (at most 0.5952)

Repair at placement again moved cells under the clk_pix tree of the span
buffers, and the tree that followed left their B_CLK pins on slow nets. The
attempt was not kept. Placed timing before the tree stays at clk_core
-1.184 ns (run full-2), which misses the 5% target, and this stays an open
point.
