==========================
Lane count from cell count
==========================

LANES (3 to 5) is set to the value whose placed instance count comes nearest
32,000, provided its floorplan routes. The flow was run through detailed
placement at each count, with LANES given to synthesis and the floorplan
following it: one band per lane stacked from the south edge, the descriptor
SRAM at the north edge above the span buffer column, and macros found by
name. At LANES = 5 the core grows rather than the bands shrinking, so the
lane channels keep their width.

Counts
======

Runs ``lanes-3``, ``lanes-4`` and ``lanes-5`` used the first floorplan (lane
channels of 120 um, a bus channel of 90 um), shared ties and the same
constraints. The instance count is that of all placed cells and macros.

=======  ==========  ===========  ==============  ===========  =============
LANES    instances   macros       cell area um2   core um      utilization
=======  ==========  ===========  ==============  ===========  =============
3        59,845      10           1,080,571       2316 x 1535  56.2%
4        75,865      13           1,355,239       2628 x 1743  55.8%
5        91,344      16           1,626,802       2940 x 1950  54.3%
=======  ==========  ===========  ==============  ===========  =============

No count comes near 32,000. Each lane adds about 16,000 instances (its own
crossing units, queue, sorter and span former, and its share of the
renderer's span tables), and the smallest block has nearly twice the figure.
LANES = 3 is nearest, so it is the flow's default and the top's.

Placement timing with ideal clocks differed as follows (slow corner, WNS in
ns). At 4 and 5 lanes the flow stitches three clk_pix chains while the scan
constraints clock scan_out[4] by clk_core, so those clk_core figures are set
by that port and say nothing about the logic.

=======  ==========  =========  =========
LANES    clk_core    clk_pix    clk_ctl
=======  ==========  =========  =========
3        -0.589      +1.011     +4.134
4        -3.521      -2.313     +2.677
5        -3.051      -2.606     +2.654
=======  ==========  =========  =========

Routing the chosen count
========================

The first floorplan did not route at LANES = 3. Global routing ended with
11,891 tracks of overflow, most of it vertical, and the router counted 561
nets that had to leave the top lane's channel across 447 tracks (its message
is quoted in the tools' notes). Three causes were found in turn, each at
global route:

* The lane channels carry about 560 nets out of their east mouths. They were
  widened from 120 to 160 um (``grt-channel160``: 8,001 tracks).
* The flattener's write bus runs from the north down the bus channel into every
  lane. The bus channel was widened from 90 to 150 um (``grt-bus150``: 6,612).
* The lane regions that steer global placement also kept the later repair
  buffers and clock tree cells out of the lanes, up to 800 um from their
  loads. The clock tree had a skew of 0.57 ns and one leaf net ran 560 um.
  The regions are now released after global placement (``grt-released``: 51,
  all within the raw track count).

Three other tries were dropped. A hundred rounds of congestion repair in the
router in place of thirty left the same 51 tracks (``grt-iterations100``). A
lower placement density of 0.55 (``grt-density055``: 9,693) made it worse. A
partial placement blockage of 40% over the bus channel
(``grt-bus150-partial``: 73) helped while the regions stood, and gained
nothing once they were released (88 against 51).

The last overflow was a column of vertical gcell edges in the die margin
beside the west end of the top bank, where wires from the flattener's chord
registers pass into the lane channels. A free strip of 12 um west of the banks
(``grt-west12``) removed it, but the next netlist overflowed there again by
17 tracks (``grt-west12b``), so the strip is 24 um (``full-2``):

================  ===========  ==========  ==========  ===========
run               overflow     clk_core    clk_pix     hold (fast)
================  ===========  ==========  ==========  ===========
grt-first         11,891       failed      failed      failed
grt-channel160    8,001        failed      failed      failed
grt-bus150        6,612        -3.893      +1.965      -1.492
grt-released      51           +0.826      +1.942      +0.099
grt-west12        0            +0.895      +1.594      +0.100
grt-west12b       17           not run     not run     not run
full-2            0            +1.060      +1.300      +0.100
================  ===========  ==========  ==========  ===========

WNS is in ns from the global routes' own parasitics, after the stage's repair.
The failed runs stopped in the router on congestion, before a timing report,
and the stage report of ``grt-west12b`` was not made. The last row is the
global route that review finding R10 asks for, on the floorplan that the flow
now builds.

The wider channels make the bands 404 um tall. At LANES = 4 the core then
needs 470 rows and at LANES = 5 575 rows. On the floorplan that the flow now
builds the counts are:

=======  ===============  ===========  ============  ===========  ============
LANES    run              instances    core um       utilization  layout check
=======  ===============  ===========  ============  ===========  ============
3        full-2           60,408       2316 x 1535   56.2%        passes
4        lanes-4-final    76,134       2679 x 1777   53.7%        passes
5        lanes-5-final    91,820       3274 x 2174   43.7%        fails
=======  ===============  ===========  ============  ===========  ============

At LANES = 5 the utilization falls below the outline's floor of 50%, which the
layout check reports. The bands of about 310 um with 70 um channels that the
review proposed for five lanes would be narrower than the 120 um channels that
overflowed at three. LANES = 3 stays nearest 32,000 on either floorplan.
