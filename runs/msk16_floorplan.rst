=========================================
trough_msk16 floorplan and placed timing
=========================================

The derivative's trial runs took A1's sources at LANES = 4 through synthesis,
placement and global routing, each from the previous run's settings with one
cause fixed. They ran on a working copy ahead of the commit that holds their
result (runs d16-trial-1 to d16-trial-6, commit e0ff847 with uncommitted
changes). The runs that the README cites are the committed ones at the end.

Trial synthesis and scan constraints
====================================

Synthesis of A1's sources at four lanes gave 67,226 cells, 63,547 without
buffers, and 11,854 registers. Placed, that came to 76,072 instances against
the 76,134 of the size estimate (run lanes-4-final of Run record "Lane count
from cell count"). The chains were stitched by clock as the flow settings
list them, four on clk_core (1,792 or 1,793 flops), three on clk_pix (1,510
to 1,512) and one on clk_ctl (211), all under the 2,000-flop limit.

The derivative's constraints clock each scan port by its chain
(``set chain_clocks`` in the scan constraints), and the own check
``check_scan_clocks`` compares that list with the flow settings and with the
chains that the layout stitched. With that fixed, clk_pix had +0.824 ns at
the first placement, where the four-lane trial of the lane count had -2.313
ns with scan_out[4] clocked by clk_core. The renderer needs no fold stage.

Long paths at placement
=======================

Slacks are the worst setup slack at detailed placement before the clock tree,
slow corner, ideal clocks, OCV and uncertainty, in the functional mode, in
ns. The target is 5% of the period, -0.376 ns for clk_core.

============  ========  ========  ==============================================
run           clk_core  clk_pix   worst path and cause
============  ========  ========  ==============================================
d16-trial-1   -1.028    +0.824    g_lane[0] queue count from line_number: the
                                  range test's compares drive a 0.127 pF wire
                                  from the lane channel to the queue (1.43 ns
                                  in one NAND3B)
d16-trial-2   -0.440    +0.572    miss count registered in the queue and
                                  capture flops moved after placement: the
                                  flattener's stepper and the crossing units
                                  lose to the flops moved into their rows
d16-trial-3   -0.330    +1.016    miss registered in the crossing unit, capture
                                  flops fixed at their pins through placement
d16-trial-4   -0.416    +0.911    outline of 460 rows and a bus channel of 170
                                  um: lane 2's crossing position add, round
                                  and saturate, some 40 gates
d16-trial-5   -0.375    +0.902    crossing position stage: the stepper's
                                  32-bit accumulator in the flattener
d16-trial-6   -0.132    +1.123    descriptor 100 um east of the span buffers
============  ========  ========  ==============================================

The two RTL changes are the derivative's patches "range-test miss register"
and "crossing position stage" (Trough-MSK block plan, Derivative
trough_msk16). The first had also been tried as a register on the queue's
count (d16-trial-2), which left the compares and the wire in one cycle.

Global routing
==============

============  =====================================================  ==========
run           change                                                 overflow
============  =====================================================  ==========
d16-trial-3   four bands, bus channel 150 um, descriptor 40 um east  1 track
d16-trial-5   bus channel 170 um, 460 rows                           4 tracks
d16-trial-6   descriptor 100 um east of the span buffers             0
============  =====================================================  ==========

The first overflow sat at the mouth of lane 3's channel on the bus channel
(849.6, 1324.8), on the flattener's chord write bus. The second sat between
the top span buffer's north-east corner and the descriptor (1692 to 1735,
1598 to 1627), where the flattener's wires enter the east column. At
d16-trial-6 the router's tightest area was that same corner at 88% of what
detailed routing can fill, and the timing at global route was clk_core
+0.881, clk_pix +1.691 and clk_ctl +4.061 ns with hold +0.100 ns.

Bank read paths
===============

In A0 the capture flops of the macros' data-out pins were left to global
placement, and its worst routed setup path is a chord bank read through a
repair buffer that drives 138 fF at 0.87 ns of slew. The derivative fixes
every capture flop beside its pin before global placement and frees it for
legalization afterwards. ``make paths`` reads the read paths at placement
(slow corner, ideal clocks, functional mode):

=======================  ===========================  ===========================
macro                    A0, run full-2 placement     d16-trial-6 placement
=======================  ===========================  ===========================
chord banks              +1.064 to +1.192 ns, flops   +1.527 to +1.536 ns, flops
                         up to 550 um from their pin  up to 41.5 um from their pin
span buffers (port B)    +6.52 to +6.61 ns, 760 um    +7.19 to +7.20 ns, 26 um
descriptor               +1.346 ns, 158 um            +1.420 ns, 32 um
=======================  ===========================  ===========================

Kept floorplan and placement
============================

The trial runs placed by wire length. That left the flattener's sequencer,
spread along the north strip, on wires of 0.1 to 0.16 pF: a placement of the
frozen RTL read -1.756 ns on clk_core (d16-trial-7, on a working copy of
commit e9634d7 with the freeze's patches). Timing-driven global placement (GPL_TIMING_DRIVEN
= 1 in the derivative's settings) keeps those wires short. The Release 1.1
build of the derivative (release-1.1-msk16, commit 73586e1) then gave:

====================================  ==============================
figure                                release-1.1-msk16
====================================  ==============================
clk_core at placement, functional     +0.690 ns (target -0.376)
clk_pix at placement                  +2.416 ns (target -0.673)
clk_ctl at placement                  +8.475 ns (target -1.000)
global routing overflow               0 tracks
tightest area at global routing       83% of what detailed routing
                                      can fill, at (950.4, 1584.0)
clk_core, clk_pix, clk_ctl setup at   +1.131, +2.532, +3.031 ns, hold
global route (flow)                   +0.100 ns
sorter loop setup, final (flow)       2.362 ns
chord bank reads at placement         capture flops within 42.1 um of
                                      their pins (final layout check)
====================================  ==============================

The tightest area lies at the north-west corner of the top span buffer,
where the flattener's write bus turns from the north strip into the bus
channel. ``runs/msk16_congestion.png`` shows the open router's view of the
same placement's global route, and ``doc/layout_msk16.png`` the routed
floorplan.
