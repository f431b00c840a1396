========================
Setup repair at placement
========================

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
