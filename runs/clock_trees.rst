===========
Clock trees
===========

Each clock enters at the edge its logic faces: clk_core at the south edge
between the chord banks and the span buffer column, clk_pix at the east edge
beside the renderer, and clk_ctl at the north edge above the register
interface. The tree builder runs with leaf clusters of 8 (the kit's fanout
limit), buffers at most 400 um apart from the root, and a skew bound of
0.2 ns. The macros' clock pins are held out of the tree and joined to it
afterwards, up to 0.5 ns ahead of the registers of their clock
(``flow/clock_balance.tcl``). The flow's constraints are then read again with
the tree built, and setup and hold are repaired against the propagated clocks
with a hold margin of 0.1 ns.

Root buffer distance and skew bound
===================================

The first trees were built on the first floorplan, where the lane regions
still stood. All numbers are those of the tree builder for clk_core.

=====================  ==========  ==============  ========  ==========
buffer distance        max skew    latency ns      skew ps   levels
=====================  ==========  ==============  ========  ==========
160 um                 0.2         2.44 to 3.00    566       26 to 34
none                   0.2         1.62 to 2.75    1,133     8 to 10
400 um                 0.2         1.92 to 2.52    594       12 to 14
400 um                 0.02        1.88 to 2.69    808       13 to 16
=====================  ==========  ==============  ========  ==========

Named root and tree buffers (sg13g2_buf_16, sg13g2_buf_8) gave 876 ps, and
letting the builder copy clock gates changed nothing. The cause was not in the
tree settings. The lane regions kept every cell that the builder added out of
the lane channels, so a leaf buffer of lane 1 stood 560 um north of its eight
flops. With the regions released after global placement the same settings
(400 um, 0.2 ns) give:

==========  ===============  ========  ==================
clock       latency ns       skew ps   slew at register
==========  ===============  ========  ==================
clk_core    1.54 to 1.60     61        92 ps
clk_pix     1.52 to 1.60     85        99 ps
clk_ctl     0.40             4         45 ps
==========  ===============  ========  ==================

A hand-built trunk was also tried: sg13g2_buf_16 cells from the clk_core pin
up the bus channel to the middle lane, with the builder given the trunk's end
and the 113 gated clock nets as separate roots. Each root was balanced on its
own, not against the others, and the registers of clk_core spread over
1.38 ns (clk_pix 1.66 ns), so the builder's own root levels serve as the
trunk. In the last run the root stands 190 um north of the pin, and the next
three levels climb the bus channel (x about 930 um) from 370 to 810 um, the
middle of the lane stack.

Macro clock pins
================

The tree is built for the registers alone. Each macro clock pin then joins the
net of its own branch (never above a clock gate, never past a fanout of 8)
whose latency comes nearest the mean of its clock's registers less 0.25 ns.
Where every net near that latency is full, a copy of one of the branch's
buffers drives the pin alone. The span buffers of lanes near the south pin sit
on a short branch of ungated clk_core, so their pins get cells in series
(sg13g2_dlygate4sd3_1 for the bulk, then sg13g2_buf_2) until they reach the
target. The last run placed all 13 pins between 0.20 and 0.32 ns ahead of
their clock's register mean::

  [INFO FLW-0969] g_lane\[1\].u_span_buffer.u_macro/A_CLK on
  g_lane_1__u_span_buffer_u_macro_a_clk_delay4: 1.282 ns against a register mean of 1.509

Repair after the tree
=====================

With SKIP_CTS_REPAIR_TIMING the stock step repairs nothing, and
``flow/post_cts.tcl`` sets ``::clock_tree_built``, sources the flow's
constraints, and runs setup and hold repair. In the last run it inserted
3,356 buffers for 45 setup ends and 451 hold buffers for 394 hold ends. A
clock with no tree (the builder allows that for ten registers or fewer) gets
one buffer behind its port; none needed it.

Weak points
===========

* The clock latency that timing reports at registers (up to 2.37 ns for
  clk_core at the slow corner, derates included) is well above the builder's
  own 1.60 ns. Part of it is the lane clock gate: sg13g2_slgcp_1, the kit's
  only size, takes about 0.5 ns to drive the root of its subtree. The rest
  was not traced.
* The delay chains at the span buffers stand beside the macro and add up to
  seven cells on a clock pin.
