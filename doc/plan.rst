=====================
Trough-MSK block plan
=====================

Trough-MSK generates the two key masks of the switcher's keyers. Software
loads up to four spline boxes per lane into a descriptor SRAM. Once a frame
the flattener turns every box into straight chords and stores them in the
chord banks. On every line each crossing lane intersects its chords with the
next line, sorts the crossings and writes spans into its span buffer. On the
pixel clock the renderer turns the spans into two 10-bit soft-edged keys, two
samples per clock. The block is one level, ``trough_msk``, on IHP SG13G2 with
the kit's SRAM macros. Ports and registers are specified in the interface
document (Trough-MSK interface).

Because the block is hardened as a single level, timing is signed off flat on
that level and there is no timing across a hierarchy to check.

Parameters
==========

=========  =======  ==========================================================
name       value    meaning
=========  =======  ==========================================================
LANES      3        crossing lanes, 3 to 5 allowed; each owns four boxes
BOXES      12       4 x LANES boxes, global box b lives in lane b/4 as local
                    box b mod 4
CHAINS     8        scan chains (scan_in and scan_out width)
=========  =======  ==========================================================

Clocks, modes and resets
========================

=========  ==========  ==============================================
clock      period      domain contents
=========  ==========  ==============================================
clk_core   7.518 ns    descriptor SRAM, flattener, chord banks, lanes,
                       span buffer port A, core half of line control
clk_pix    13.468 ns   timing inputs, pixel half of line control,
                       renderer, span buffer port B, key output
clk_ctl    20.0 ns     register port, register file, status
=========  ==========  ==============================================

The three clocks are asynchronous to one another. Setup uncertainty is 3% of
each period (0.226, 0.405 and 0.600 ns) and hold uncertainty is 0.05 ns.
Timing is signed off at slow_1p08V_125C and fast_1p32V_m40C with 5% OCV. The
kit has no SRAM view at -40 C, so the fast corner pairs the cells'
fast_1p32V_m40C with the SRAMs' fast_1p32V_m55C.

Mode ``func`` holds scan_en and scan_mode at 0. Mode ``shift`` holds both at 1
and runs every clock at 40 ns with 1.2 ns of setup uncertainty. Chains never
mix clocks, so no lockup latches are needed.

Each domain has an active-low reset (rst_core_n, rst_pix_n, rst_ctl_n).
Assertion is asynchronous and release passes a two-stage synchronizer in the
domain. With scan_mode at 1 the synchronizer is bypassed and the reset pin
drives the flops directly.

The flops that drive the descriptor SRAM's pins are the exception. A_MEN and
A_WEN are cleared by a reset whose assertion is synchronized too, and the
address, data and mask flops have no reset. An asynchronous reset landing in
the macro's setup or hold window would otherwise let it write to a changing
address, and descriptor contents must survive every reset.

Reset of one domain alone
-------------------------

SRAM contents survive every reset. Every crossing returns to idle after a
reset of either side. An event in flight when its source is reset can be
lost, and one in flight when its destination is reset is delivered after the
destination is released.

=============  ==============================================================
reset          effect
=============  ==============================================================
rst_core_n     The flattener stops and chords_valid clears, so every line is
               keyed as zeros until the next complete run. Lanes go idle and
               a line request in flight is lost, so the pixel side sees a late
               line or a zero line. flattening and chords_valid read 0 and
               hold_taken reads 1 while the reset is asserted. line_cycles measurement restarts. A
               register access to the descriptor window waits (no reg_ack)
               until the release.
rst_pix_n      key_data and key_valid go to 0, the renderer's span tables and
               the line control's pixel half clear. The next strobe after the
               release is treated as a line that nobody requested.
rst_ctl_n      Registers return to their reset values (flatten_hold = 1),
               sticky status and the frame count clear, and no access is
               acknowledged until the release. Since flatten_hold is set
               again, no run starts until software clears it.
=============  ==============================================================

Number formats
==============

Descriptor
----------

The descriptor SRAM holds 12 words of 48 bits per box, box b at word 12b.

=======  ========  ============================================================
word     bits      field
=======  ========  ============================================================
k        15:0      x of control point k, signed, 3 fraction bits (Q12.3)
k        31:16     y of control point k, signed, Q12.3
0        47:32     box attributes
1..11    47:32     unused, stored and read back
=======  ========  ============================================================

Segment s (0 to 3) uses points 3s, 3s+1, 3s+2 and (3s+3) mod 12 as P0 to P3.

Box attributes:

======  ===========  =========================================================
bits    name         meaning
======  ===========  =========================================================
0       enable       box takes part in the key
1       fill_rule    0 even-odd, 1 nonzero
3:2     combine      0 union (max), 1 intersect (min), 2 subtract, 3 add
4       key_a        box is combined into key A
5       key_b        box is combined into key B
9:6     softness     ramp width is 2^s pixels; codes above 10 act as 10
15:10   reserved     stored, no effect
======  ===========  =========================================================

Line sampling
-------------

Line L is sampled at y = L + 0.5, that is at 8L + 4 in Q12.3 units. A chord
from (x0, y0) to (x1, y1) crosses line L when min(y0, y1) <= 8L + 4 <
max(y0, y1), so a horizontal chord never crosses. Pixel column c is sampled
at x = c + 0.5.

Forward differencing
--------------------

Each segment is stepped in 32 chords. With the cubic's power-basis
coefficients

* a = -P0 + 3 P1 - 3 P2 + P3
* b = 3 P0 - 6 P1 + 3 P2
* c = -3 P0 + 3 P1

the flattener keeps, per coordinate, integer accumulators scaled by 2^15
(exact, no rounding):

* D = P0 * 2^15
* E1 = a + b * 2^5 + c * 2^10
* E2 = 6 a + b * 2^6
* E3 = 6 a

Point k (0 to 32) is (D_k + 2^14) >> 15, arithmetic, after k steps of
D += E1, E1 += E2, E2 += E3. Point 32 equals P3. Chord k of the segment runs
from point k to point k + 1. Every point lies within the control points' hull,
so D always fits 32 bits, and 32-bit accumulators that wrap give exact
points.

Chord word
----------

Chord c (0 to 127) of box b, with c = 32 s + k, is written to bank c mod 2 of
lane b / 4 at address 64 (b mod 4) + c / 2.

======  ===========  =========================================================
bits    name         meaning
======  ===========  =========================================================
0       valid        chord crosses at least one line 0 to 2047
1       dir          1 when y1 > y0 (downward), 0 otherwise
12:2    first        first line crossed, 0 to 2047
23:13   last         last line crossed, 0 to 2047
43:24   x_first      x at line ``first``, signed, 7 fraction bits (Q13.7)
63:44   slope        x change per line, signed Q13.7
======  ===========  =========================================================

The flattener computes, with dx = x1 - x0 and dy = y1 - y0 in Q12.3 units:

* lo end: the end point with the smaller y, (xl, yl); yh is the larger y
* first = max((yl + 3) >> 3, 0) and last = min((yh - 5) >> 3, 2047)
* valid = box enabled, dy != 0 and first <= last; an invalid chord is written
  as an all-zero word
* slope = sign(dx) sign(dy) min(floor(abs(dx) 2^7 / abs(dy)), 2^19 - 1)
* x_first = sat20((xl << 4) + (((8 first + 4 - yl) * slope) >> 3))

where >> is an arithmetic shift and sat20 saturates to the signed 20-bit
range.

Crossing
--------

For line L with first <= L <= last of a valid chord, the lane computes
X = x_first + (L - first) * slope in Q.7 with at least 32 bits, and the
crossing column xc = sat16((X + 63) >> 7). Pixel column c lies inside a span
[xl, xr) when xl <= c < xr, so c + 0.5 has passed the left crossing and not
the right one.

Sorting and spans
-----------------

Crossings of one box reach the sorter in chord order (address ascending,
bank 0 before bank 1 at each address). The sorter keeps them ascending by xc
and places a new crossing after any equal one. It holds 16 crossings; a 17th
or later crossing of the box on the line is dropped. A cubic segment crosses
a line at most three times, and its rounded points cannot cross it more often,
so a flattened box gives at most 12 crossings a line. The limit therefore
guards only against chord words that the flattener did not write. The A1
stepping drops crossings at column 1920 or beyond before the sorter and flags
a crossing dropped for lack of an entry (A1 stepping).

The span former walks the sorted crossings from the left:

* even-odd: inside toggles at each crossing;
* nonzero: a count adds 1 for dir = 1 and subtracts 1 for dir = 0, and inside
  is count != 0.

A span opens where inside becomes true and closes where it becomes false. A
span of zero width is kept. A span still open after the last crossing is
closed at 32767, the largest x code, so that no ramp appears inside the
picture. At most 8 spans arise from 16 crossings.

Span buffer
-----------

Each lane's span buffer holds four line slots of 64 words, line L in slot
L mod 4 at addresses 64 (L mod 4) to 64 (L mod 4) + 63. Local box j has its
header at offset 16 j and its spans at offsets 16 j + 1 to 16 j + 8.

=======  ======  ===========================================================
word     bits    field
=======  ======  ===========================================================
header   15:0    attributes of the box as loaded by the flattener
header   19:16   span count, 0 to 8
header   31:20   zero
span     15:0    left edge xl, signed column
span     31:16   right edge xr, signed column
=======  ======  ===========================================================

When chords_valid is clear the lane writes all four headers as zero and no
spans.

Key value
---------

Column c of box b inside its span [xl, xr) gets the coverage

* d = min(c - xl, xr - 1 - c)
* v = min(1023, (d + 1) << (10 - s)), s the softness code clamped to 10

and v = 0 outside every span or when the span count is 0. Pair p (0 to 959)
holds columns 2p and 2p + 1.

Each key starts at 0 and folds the boxes in box order 0 to BOXES - 1. A box takes
part in key A when enable and key_a are set, and in key B when enable and
key_b are set. For a taking part box with coverage v:

=========  ==================================
combine    new key
=========  ==================================
union      max(k, v)
intersect  min(k, v)
subtract   max(k - v, 0)
add        min(k + v, 1023)
=========  ==================================

key_data carries key A of column 2p in bits 9:0, key A of column 2p + 1 in
19:10, key B of column 2p in 29:20 and key B of column 2p + 1 in 39:30.

Units and pipeline
==================

================  =========  ==================================================
unit              clock      function
================  =========  ==================================================
reg_if            clk_ctl    register port, control and status, frame count,
                             line_cycles_max, clk_ctl half of every crossing
reg_bridge_core   clk_core   clk_core half of the register bridge
flattener         clk_core   reads boxes, forward-differences, divides, writes
                             chord banks and lane attribute registers; owns the
                             descriptor SRAM
lane (x LANES)    clk_core   reads its two chord banks, crossing units, queue,
                             sorter, span former, span buffer writer
line_ctl_pix      clk_pix    timing inputs, line request, line-done receive
line_ctl_core     clk_core   line request to the lanes, line-done, line cycle
                             measurement, frame start to the flattener
renderer          clk_pix    span table load, span walk, ramp, combine, keys
================  =========  ==================================================

Flattener
---------

A run is started by a frame start (vid_frame, passed from clk_pix) when
flatten_hold, as seen in clk_core, is clear. The run first waits until every
lane is idle (at most 656 cycles), clears chords_valid and takes the chord
banks. For every box b of 0 to BOXES - 1 it reads the box's 12 descriptor
words, copies the attributes into the lane's attribute register for the box,
and writes all 128 chord words of the box, with valid clear when the box is
disabled. At the end it sets chords_valid, releases the banks and sends the
run-done event. A run must end within 39,400 clk_core cycles of its start,
waiting included. This run target is a count of clk_core cycles and is the
same at every clk_core period (Line and frame budgets).

A frame start while flatten_hold (as seen in clk_core) is set is ignored,
even during a run, which then finishes. Otherwise a frame start during a run,
or while one waits for idle lanes, restarts the run from box 0 and sends the
flatten_overrun event. hold_taken is 1 in clk_core when flatten_hold
is set and no run is waiting or active. Software sets flatten_hold, waits
until the status shows hold_taken, and only then rewrites descriptors. Since
a frame start is passed to clk_core before a run begins, a run that it starts
shows as flattening before hold_taken can rise.

Register accesses to the descriptor window reach the flattener through the
register bridge. The flattener's own reads have priority, and an access waits
for a cycle in which the flattener does not read the SRAM.

chords_valid is cleared by rst_core_n and at the start of each run, and set at
its end. While it is clear every lane answers a line request with zero
headers.

Lane
----

A line request for line L is accepted by every lane at once when all are
idle; line_ctl_core holds a request that arrives while they are busy, and a
newer one replaces it. For each local box j the lane reads its two banks at
addresses 64 j to 64 j + 63, one address a clock. Read data is captured in the
bank wrapper's output register, straight from the macro pins. Two crossing
units, one per bank, test first <= L <= last and valid and compute xc in a
pipelined multiply-add. A crossing queue passes at most one crossing a clock
to the sorter, and reading pauses while the queue cannot take two more. The
sorter's compare-and-shift loop accepts one crossing a clock; it is the
lane's critical loop and keeps 1.0 ns of setup slack at the slow corner.

Once the box's crossings are sorted, the span former writes the spans and
then the header to slot L mod 4 of the span buffer. After the fourth box the
lane signals done. The lane must finish a line within 656 core cycles for
boxes of at most 16 crossings each.

Line control
------------

The timing inputs are registered next to their pins. The pin registers
sample their pins in reset as well, and only the delayed copies of the strobe
and vid_frame, which find their rising edges, reset high. A level that is
high across the release of rst_pix_n is therefore no edge, while a strobe
registered on the first clk_pix edge after the release is one. On a strobe
(vid_line_start) with vid_line = L, line_ctl_pix passes the strobe and L to
the renderer and requests line L + 1 (modulo 2048) from the core side. The
rising edge of the registered vid_frame sends a frame start to clk_core. line_ctl_core
issues the request to the lanes, counts core cycles until every lane is done,
keeps the count for line_cycles_max and returns line-done with the line
number. A request that arrives while the lanes are busy is held, and a newer
one replaces it.

Renderer
--------

On line-done for line M the renderer loads the header and spans of every box
from slot M mod 4 of each lane's span buffer into its span table, one word a
clock per lane (36 clocks), but only once the current line's 960 pairs have
left. The line is ready once the load is complete.

On the strobe for line L the renderer starts line L if L is the ready line.
If L was requested (it is the line after the previous strobe's) and is not
ready, the line is output as zeros and the late_line event is sent. A load
still running when any strobe arrives is abandoned. A line that nobody requested, such as the first
line of a frame, is output as zeros without late_line. key_valid is high for
exactly 960 pairs from the first pair.

The first key pair leaves at most 8 pixel clocks after the strobe: with the
strobe sampled at the pin register by edge E, key_valid is high after edge
E + 8 at the latest. The bench reports the count as ``FIGURE key_latency``.

Clock gating
------------

Clock gates wrap sg13g2_slgcp_1, with the test enable on scan_en. Each lane is
gated when idle, the flattener outside its run and register accesses, and the
renderer's span tables outside their load.

Video timing
============

vid_line_start is a one-clock strobe at the start of every line, with vid_line
carrying the raster line number. vid_frame is a one-clock pulse that comes
with the strobe of line 0. Box y coordinates use the same numbering, so no
line offset is kept inside the block. The block takes the rising edge of each
registered input, so a level held longer still counts once.

Line L is requested at the strobe of line L - 1, modulo 2048, so the first
line of a frame is requested only in a frame of 2,048 lines, and is otherwise
keyed as zeros. The next line's spans are loaded at most 8 + 960 + 38 =
1,006 clk_pix cycles after a strobe (key latency, output and load, Renderer),
and the lanes answer its request within 656 clk_core cycles, far less than
that at the specified clocks. Lines of at least 1,007 clk_pix cycles are
therefore keyed. A run started by vid_frame ends
within 20 lines, and lines requested during it are answered with empty spans.
Boxes must therefore start at least 21 lines after the frame start, or 22
when vid_frame may come later than the strobe of line 0.

Crossings
=========

Single-bit levels pass two-flop synchronizers (flatten_hold into clk_core;
flattening, hold_taken and chords_valid into clk_ctl). Every other transfer is
a four-phase request and acknowledge whose request and acknowledge pass
two-flop synchronizers and whose payload is held stable under the request:

============================  ===================  ====================================
transfer                      direction            payload
============================  ===================  ====================================
register bridge               clk_ctl - clk_core   address, write, data; read data back
line request                  clk_pix - clk_core   line number
line-done                     clk_core - clk_pix   line number
frame start                   clk_pix - clk_core   none
run-done event                clk_core - clk_ctl   none
flatten_overrun event         clk_core - clk_ctl   none
late_line event               clk_pix - clk_ctl    none
sorter_overflow event (A1)    clk_core - clk_ctl   none
line cycle report             clk_core - clk_ctl   16-bit cycle count
============================  ===================  ====================================

The sorter_overflow event exists in the A1 stepping only (A1 stepping).

Status events set sticky bits in clk_ctl that clear on read. An event that
arrives in the cycle of the clearing read sets the bit again after the clear.
Toggles are not used, because a reset of one side alone would read as an
event.

Floorplan
=========

Data flows from west to east. The west column holds the lane bands, stacked
from the south edge. In each band the bank of bank 0 (R0, pins down) faces
bank 1 (MX, pins up) across a channel of 160 um that holds the capture
registers and the crossing units. Back-to-back banks of neighbouring lanes
stand 2.18 um apart, a keep-out of 2 um rounded up to whole rows, and a halo
of 6 um around every macro keeps standard cells away from its edges. A bus
channel of 150 um east of the banks carries
the flattener's chord write bus and the line control. Each lane's span buffer
(R0, pins down) sits east of its banks, with the queue, sorter and span former
under it. The descriptor SRAM sits at the north edge above the span buffer
column, with the flattener below it and reg_if east of it under the register
pins. The renderer fills the east column, with its key output registers at the
east edge. Soft blockages keep the channel mouths free for routing, and a free
strip of 24 um runs west of the banks.

======================================  ===========
pins                                    edge
======================================  ===========
vid_*, key_*, clk_pix, rst_pix_n        east
reg_*, clk_ctl, rst_ctl_n               north
clk_core, rst_core_n, scan_*            south
======================================  ===========

Signals route on Metal1 to Metal5. The grid has Metal1 rails under TopMetal1
and TopMetal2 straps, and every SRAM gets Metal5 stripes across its Metal4
supply pins, connected up to TopMetal1.

Clock trees
-----------

Each clock enters at the edge its logic faces: clk_core at the south edge
between the bank column and the span buffer column, clk_pix at the east edge
and clk_ctl at the north edge. Leaf clusters have at most 8 sinks, the IHP
fanout limit. The SRAM clock pins are joined to the tree up to 0.5 ns ahead
of their clock's registers, for hold into A_DIN, A_BM and A_ADDR.

Scan and spare cells
====================

Every flop is replaced by a scan flop after the floorplan, and the chains are
stitched by location after the first global placement. No chain mixes clocks
or ends on the first stage of a synchronizer, and none exceeds 2,000 flops.

=======  ========  ==========================
chain    clock     flops (LANES = 3, full-2)
=======  ========  ==========================
0 to 4   clk_core  1,180 (chain 4: 1,179)
5, 6     clk_pix   1,717
7        clk_ctl   206
=======  ========  ==========================

Spare clusters hold 16 gates (three NAND2, three NOR2, two AND2, OR2, XOR2,
two INV, MUX2, A21OI, O21AI and BUF_4), tie cells and their flops. Spare gates
have tied inputs and are never changed by the tools. Spare flops sit on their
domain's clock tree, reset and scan chain.

================  ========  ======  ======================================
cluster           clock     flops   place
================  ========  ======  ======================================
lane0 to lane2    clk_core  2       beside each lane's sorter
reg_if            clk_ctl   6       in reg_if, under the register pins
bridge            clk_core  4       at the clk_core side of the bridge
grid0 to grid18   nearest   2       on a 400 um grid over the rest of the
                                    core, clocked like the flops near them
================  ========  ======  ======================================

Sizes and margins
=================

Line and frame budgets
----------------------

A 1080p60 line lasts 1 / (1125 x 60 Hz) = 14.815 us, which is 1,970 clk_core
cycles and 1,100 clk_pix cycles at two samples a clock. The lanes must finish a
line within a third of it, 656 core cycles, so that a late request still
completes long before the renderer loads the spans. Four boxes of 64 reads
each take 256 cycles of reading, and the pipeline, sort drain and span writes
of each box add the rest.

A run may take 39,400 core cycles, including up to 656 cycles of waiting for
idle lanes, which at 7.518 ns is 20 lines of 1,970 cycles. The run target
stays 39,400 clk_core cycles at every clk_core period. At 6.000 ns a line
lasts 2,469 cycles, so a run may then take 16 lines (15.96). At 16 boxes
(2,048 chords) that allows about 18 cycles a chord, and at 20 boxes about 15,
so the inverse slope needs more than one radix-2 divider.

The renderer loads 36 words a lane (four headers and 32 spans) in the
horizontal blanking, 140 pixel clocks at 1080p60 (1,100 clocks less 960
active pairs). With two clocks of read latency the load takes 38 clocks.

The key latency budget of 8 pixel clocks is spent as one clock in the pin
register, one for the strobe's edge detection and at most six in the
renderer, output register included.

The descriptor SRAM holds 256 / 12 = 21 boxes, enough for five lanes.

Read path
---------

A chord bank read leaves 7.518 - 0.226 (uncertainty) - 5.57 (access time with
5% derate) - 0.33 (scan flop setup) = 1.39 ns for the wire from the macro pin
to the capture register and for clock skew. The capture register sits in the
bank channel next to the pins, and no logic precedes it.

The macros' clock pins may be balanced up to 0.5 ns early. This mainly serves
hold, because A_DIN, A_BM and A_ADDR need 0.4 to 1.05 ns of hold at the slow
corner. A_MEN and A_WEN need up to 0.97 ns of setup, so they come straight
from flops and are budgeted against the early clock.

The sorter's compare-and-shift loop closes with at least 1.0 ns of setup
slack at the slow corner, kept for the first late change (a gate on its
insert enable). The A1 stepping places that gate ahead of the loop, on
head_valid, so the loop keeps its cells and the gate's delay falls on the path
from the queue's head register (A1 stepping).

Outline
-------

At four lanes the 13 macros cover 1.201 mm2, and a first estimate of 0.85 mm2
of standard cells put 56% utilization at a core of about 2.34 x 1.56 mm. At
three lanes the 10 macros cover 0.919 mm2, and the placed standard cells after
scan replacement, spare cells included, measured 1.078 mm2 (run full-2 at
placement, Trough-MSK runs, first pass). 56% of a 3:2 outline then gives the
outline fixed at RTL freeze:

===============  ==================================
die              2336.16 x 1557.36 um (3.638 mm2)
core             2316.00 x 1534.68 um (3.554 mm2)
utilization      56.2% placed, 57.0% routed
===============  ==================================

The die keeps a margin of 10.08 um at each side and 11.34 um at top and
bottom, a whole number of sites and rows.

Lane count
----------

LANES was set from the placed instance count of the first layouts, at the
value nearest the 32,000 instances of the requirements whose floorplan routes.
All three counts came out above the estimate (Trough-MSK runs, lane count).

======  ==========================  ==========
LANES   placed instances (cells     macros
        and macros)
======  ==========================  ==========
3       59,537                      10
4       75,467                      13
5       91,271                      16
======  ==========================  ==========

Three lanes give 12 boxes, 6 chord banks and 3 span buffers. The descriptor
SRAM keeps its 256 words, so the words of boxes 12 to 20 are plain storage.

RTL freeze
==========

The RTL is frozen as of the first full pass to GDS at LANES = 3 (run full-2),
together with the outline above. From then on every RTL change names the
report, review finding or failing test that calls for it, and the late changes
of the A1 stepping go in as metal-only changes on the frozen database.

A1 stepping
===========

A1 is the second stepping of the block. It is made from the frozen A0
database by a metal-only change that uses only the spare cells already placed
in A0. No cell is added, removed, moved or resized, fill and tie cells
included, and no antenna diode is inserted. The base layers of A1 are
therefore those of A0, only metal and via layers differ, and antenna limits on
the changed nets must be met by the routing alone. Both steppings are
delivered.

A1's RTL, reference model, testbench, test cases and constraints are A0's with
two changes applied in order, each as a patch of its own, and A0's files stay
as they are. Both steppings have the same ports and register map apart from
status bit 5, and they behave alike except for that bit and the keys at the
right edge of the picture that change 1 alters.

Change 1: crossings off the raster
----------------------------------

In A1 a lane's sorter takes only crossings left of column 1920. With xc the
crossing column (insert_x, signed 16 bits):

* in_raster = xc < 1920, compared as signed numbers
* offered = insert_valid and in_raster
* insert_enable = offered and not entry_valid[15]

Negative columns are kept as in A0. A crossing at exactly 1919 is kept and one
at exactly 1920 is dropped. The queue still pops a dropped crossing, which is
consumed but not inserted. Crossings that lie off the raster thus no longer
take sorter entries, and the 16 entries serve the crossings inside the
picture. Because 1920 is 15 x 128, only bits 15 to 7 of xc matter: a crossing
is kept when bit 15 is set, or when bits 14 to 11 are clear and bits 10 to 7
are not all set.

Even-odd and nonzero fill both treat a dropped crossing as absent. The inside
state of every column up to 1919 is the same as in A0, and only the span that
covers column 1919 changes. Its right crossing xr lies at 1920 or beyond and
is dropped, so the span is still open after the last crossing and is closed at
32767 (Sorting and spans). The span's columns in the picture then take the
coverage of the left edge alone. In A0 the columns xr - 2^s + 1 to 1919 lie on
the right-edge ramp, with s the softness code clamped to 10, and this range is
empty for xr >= 1919 + 2^s. A box whose right edge lies at or beyond column
1920 but within its ramp width of the raster therefore loses its right-edge
ramp inside the picture, and those columns show full coverage in A1 where A0
ramps down.

Change 1 alters the keys that the switcher shows, and it awaits approval by
the switcher software group. It is kept separable, with its own patch and its
own step of the metal-only change, and it is applied first. A1 is delivered
with both changes. If change 1 is withdrawn, the patch of change 2 is rebased
so that offered is insert_valid, and crossings at column 1920 or beyond then
count toward overflow like any other.

Change 1 may take at most 30 spare gates over all lanes. It takes 8 gates in
each lane's cluster, 24 at LANES = 3.

In A0 the insert enable is driven by a NOR2B of entry_valid[15] and head_valid,
the queue's head flag that the sorter sees as insert_valid. Change 1 forms
offered from head_valid and head_x, both outputs of the queue's head register,
and places it on the NOR2B's head_valid input rather than on the enable net.
The compare-and-shift loop through entry_valid[15] and the insert enable keeps
its cells, and its wires gain only the AND2 input that change 2 adds on
entry_valid[15]. The new gates lie on the path from the head register. The
setup slack of that path and of the loop is measured on A1's layout against
the margin that was reserved for this change (Read path).

Change 2: sorter-overflow flag
------------------------------

Change 2 adds status bit 5, sorter_overflow, a sticky bit that shows that a
lane's sorter had to drop a crossing left of column 1920, negative columns
included, because its 16 entries were taken. Its behaviour at the register port
is specified in the interface (Trough-MSK interface, Status).

Each lane has a register ``overflow`` on clk_core, reset by the core reset,
that samples in every cycle

* overflow = offered and entry_valid[15]

that is an in-raster crossing offered to a full sorter. A crossing dropped by
change 1 is never offered and never sets it, and the sorter's clear does not
affect it. The register runs on the free-running clk_core instead of the
lane's gated clock, so it needs no clock gate of its own. While the lane clock is stopped the sorter's
inputs hold still and offer nothing, so the register then stays at 0.

The OR of the lanes' registers is the event input of an event source
(u_sorter_overflow_src, clk_core, core reset). It sends the event to reg_if as
a four-phase request, and an event destination (u_sorter_overflow_dst,
clk_ctl) in reg_if returns the acknowledge and gives a one-cycle event pulse.
This is the scheme of the late_line and flatten_overrun events (Crossings).
Overflows that come while a handshake is in progress are merged into one
further event, which is enough for a sticky bit. A toggle would take fewer
flops, but a reset of one side alone would read as an event, whereas the
four-phase handshake returns to idle after a reset of either side like the
other events.

In reg_if the event pulse sets the sticky bit, reset to 0 by rst_ctl_n:

* sorter_overflow = (sorter_overflow and not status_read) or event pulse

An event in the clk_ctl cycle of the clearing read therefore sets the bit
again and is not lost. A read of status returns bit 5 like bits 3 and 4.

The request's two-flop synchronizer in clk_ctl and the acknowledge's
synchronizer in clk_core are listed in A1's sign-off configuration. A1's
constraints bound them like the other event crossings, the request within one
clk_ctl period and the acknowledge within one clk_core period.

A descriptor cannot set the flag, since a flattened box gives at most 12
crossings a line (Sorting and spans). Only chord words that the flattener did
not write can fill a sorter, and verification does so by injecting faults into
a chord bank's SRAM model. Each fault word crosses only lines that its box's
own chords cross, as a real chord word would, so that a lane that skips a box
outside its lines reads every fault word that the bench expects.

The read-to-overflow depth is the number of clk_core edges from the bank read
of a chord word to the edge on which its crossing, meeting an empty crossing
queue, sets the lane's overflow register. It is a property of each level's
RTL. Verification times sorter_overflow from that edge, and each level's
design description passes the depth below to the testbench as
READ_TO_OVERFLOW. A0 has no overflow register and no overflow probes, so it
has no depth.

===================  =====  ==================================================
level                depth  path from the bank read
===================  =====  ==================================================
trough_msk_a1        8      A0's lane with change 2's overflow register
trough_msk16         9      the crossing position stage adds one edge
trough_msk16_r2      9      as trough_msk16
trough_msk16_b0      9      as trough_msk16
trough_msk16_b0_166  9      B0's RTL
===================  =====  ==================================================

The metal-only change cannot add a buffer. Each lane's register drives the
long wire from its lane band to the bridge cluster, at the clk_core side of
the register bridge, through the lane cluster's BUF_4. The bridge cluster
forms the OR of the lanes and the source's next state, so the wire lies on a
clk_core path of one period from the lane's register to the source's flops.

In A0's final layout the bridge cluster lies next to the reg_if cluster.
Measured along x and y between cell origins, the lane clusters' BUF_4 cells are
about 1.48 mm (lane 0), 1.08 mm (lane 1) and 0.63 mm (lane 2) away from the
gates that take their wires in the bridge cluster. The request and acknowledge
wires between the bridge and reg_if clusters are shorter than 40 um. No hold
buffer can be added either, so hold on the new paths from flop to flop, the
synchronizer stages among them, must be met by the cells' own clock-to-output
delay.

Reset of one domain alone in A1
-------------------------------

=============  ==============================================================
reset          effect on the new logic
=============  ==============================================================
rst_core_n     The lanes' overflow registers and the source side of the
               crossing clear. An event still pending or in flight on the
               source side when the reset is asserted can be lost, and a
               request already seen by clk_ctl is delivered.
rst_pix_n      No effect.
rst_ctl_n      sorter_overflow and the destination side clear. A request in
               flight is delivered after the release, because the source
               keeps its request high until it sees the acknowledge. As in
               A0, no register access is acknowledged during the reset.
=============  ==============================================================

Netlist edit
------------

Every new function is built from the spare clusters (Scan and spare cells).
Spare flops keep their clock, reset and scan connections, and only their data
inputs and outputs are connected. An input that a function does not need
stays on the cluster's tie-low net, as does input A1 of each MUX2. The tables
list the cells taken in each cluster without the cluster's prefix
(spare_lane0\_ and so on), the RTL signal that each one forms and its inputs.
A cell named as an input stands for its output. head_x, head_valid and
entry_valid[15] are those of the lane's own queue and sorter.

Two pins of A0 cells move to new nets. In each lane the B_N input of the NOR2B
that drives u_sorter.insert_enable moves from head_valid to offered, and the D
input of the u_reg_if.reg_rdata[5] flop moves to the output of the reg_if
cluster's nand2_1_0.

==================  =========  ==================  ==================
cluster             change 1   change 2            left unused
==================  =========  ==================  ==================
each lane (x 3)     8 gates    2 gates, 1 flop     6 gates, 1 flop
bridge                         9 gates, 4 flops    7 gates
reg_if                         9 gates, 5 flops    7 gates, 1 flop
all                 24 gates   24 gates, 12 flops  32 gates, 4 flops
==================  =========  ==================  ==================

The change takes 60 cells in all, 48 gates and 12 flops. Change 1 stays within
its limit of 30 gates. The grid clusters are not touched.

Lane clusters
^^^^^^^^^^^^^

Each of spare_lane0 to spare_lane2 (clk_core) is used alike for its own lane.

======  ===========  =====  ==============================  ====================
change  cell         kind   function                        inputs
======  ===========  =====  ==============================  ====================
1       nor2_1_0     NOR2   head_x[14] and [13] clear       head_x[14],
                                                            head_x[13]
1       nor2_1_1     NOR2   head_x[12] and [11] clear       head_x[12],
                                                            head_x[11]
1       and2_1_0     AND2   head_x[14:11] clear             nor2_1_0, nor2_1_1
1       nand2_1_0    NAND2  head_x[10] and [9] not both     head_x[10],
                            set                             head_x[9]
1       nand2_1_1    NAND2  head_x[8] and [7] not both set  head_x[8], head_x[7]
1       or2_1_0      OR2    head_x[10:7] not all set        nand2_1_0, nand2_1_1
1       a21oi_1_0    A21OI  not in_raster                   and2_1_0 and
                                                            or2_1_0 (AND),
                                                            head_x[15] (OR)
1       mux2_1_0     MUX2   offered                         head_valid (A0),
                                                            a21oi_1_0 (select)
2       and2_1_1     AND2   offered and entry_valid[15]     mux2_1_0,
                                                            entry_valid[15]
2       sdfrbpq_1_0  flop   overflow                        and2_1_1
2       buf_4_0      BUF_4  overflow on the long wire to    sdfrbpq_1_0
                            the bridge cluster
======  ===========  =====  ==============================  ====================

Left unused in each lane cluster: nand2_1_2, nor2_1_2, xor2_1_0, inv_1_0,
inv_1_1, o21ai_1_0 and the flop sdfrbpq_1_1.

Bridge cluster
^^^^^^^^^^^^^^

spare_bridge (clk_core) holds the event source u_sorter_overflow_src. Its
flops are pending, req and the two stages of u_ack_sync, whose second stage
is the synchronized ack.

======  ===========  =====  ==============================  ====================
change  cell         kind   function                        inputs
======  ===========  =====  ==============================  ====================
2       nor2_1_0     NOR2   no overflow in lanes 0 and 1    buf_4_0 of lanes 0
                                                            and 1
2       inv_1_0      INV    no overflow in lane 2           buf_4_0 of lane 2
2       nand2_1_0    NAND2  sorter_overflow_event           nor2_1_0, inv_1_0
2       and2_1_0     AND2   not sorter_overflow_event       nor2_1_0, inv_1_0
2       nor2_1_1     NOR2   neither req nor pending         req, pending
2       a21oi_1_0    A21OI  next req                        nor2_1_1 and
                                                            and2_1_0 (AND),
                                                            ack (OR)
2       or2_1_0      OR2    req or ack                      req, ack
2       o21ai_1_0    O21AI  not next pending                nand2_1_0 and
                                                            pending (OR),
                                                            or2_1_0 (AND)
2       inv_1_1      INV    next pending                    o21ai_1_0
2       sdfrbpq_1_0  flop   pending                         inv_1_1
2       sdfrbpq_1_1  flop   req                             a21oi_1_0
2       sdfrbpq_1_2  flop   u_ack_sync, first stage         ack of the reg_if
                                                            cluster
2       sdfrbpq_1_3  flop   u_ack_sync, second stage        sdfrbpq_1_2
======  ===========  =====  ==============================  ====================

The gates give the next state of event_src:

* next req = not ack and (req or pending or sorter_overflow_event)
* next pending = (req or ack) and (sorter_overflow_event or pending)

Left unused in the bridge cluster: nand2_1_1, nand2_1_2, nor2_1_2, and2_1_1,
xor2_1_0, mux2_1_0 and buf_4_0.

reg_if cluster
^^^^^^^^^^^^^^

spare_reg_if (clk_ctl) holds the event destination u_sorter_overflow_dst,
the sticky bit and its term in the read data.

======  ===========  =====  ==============================  ====================
change  cell         kind   function                        inputs
======  ===========  =====  ==============================  ====================
2       sdfrbpq_1_0  flop   u_req_sync, first stage         req of the bridge
                                                            cluster
2       sdfrbpq_1_1  flop   u_req_sync, second stage        sdfrbpq_1_0
2       sdfrbpq_1_2  flop   ack                             sdfrbpq_1_1
2       sdfrbpq_1_3  flop   event_pulse                     and2_1_0
2       sdfrbpq_1_4  flop   sorter_overflow                 or2_1_0
2       inv_1_0      INV    not ack                         ack
2       and2_1_0     AND2   next event_pulse                sdfrbpq_1_1, inv_1_0
2       mux2_1_0     MUX2   sorter_overflow and not         sorter_overflow
                            status_read                     (A0), status_read
                                                            (select)
2       or2_1_0      OR2    next sorter_overflow            mux2_1_0,
                                                            event_pulse
2       inv_1_1      INV    not bridge_req                  bridge_req
2       and2_1_1     AND2   status_read and                 status_read,
                            sorter_overflow                 sorter_overflow
2       o21ai_1_0    O21AI  not (bit 5 of a status read     inv_1_1 and
                            outside bridge_finish)          u_bridge_ack_sync
                                                            stage 2 (OR),
                                                            and2_1_1 (AND)
2       nor2_1_0     NOR2   not A0's next reg_rdata[5]      A0's next
                                                            reg_rdata[5] on
                                                            both inputs
2       nand2_1_0    NAND2  next reg_rdata[5]               nor2_1_0, o21ai_1_0
======  ===========  =====  ==============================  ====================

The reg_rdata[5] flop thus loads the OR of A0's next value and, on a status
read that does not meet bridge_finish, sorter_overflow. u_bridge_ack_sync
resets to 1, and the scan flop has a reset but no set, so its flops hold the
complement and the output of its second stage is not bridge_ack. With the INV
on bridge_req the O21AI's OR term is therefore not bridge_finish. Both INVs of
the cluster are taken by then, so the NOR2 with its inputs joined serves as
the third inverter.

Left unused in the reg_if cluster: nand2_1_1, nand2_1_2, nor2_1_1, nor2_1_2,
xor2_1_0, a21oi_1_0, buf_4_0 and the flop sdfrbpq_1_5.

Registers
^^^^^^^^^

Each register that the patches add to the RTL is held by one spare flop. The
netlist edit gives the flop's output net the register's name, so that
equivalence and the crossing check pair the two, and A1's sign-off
configuration and constraints name the synchronizers by their spare flops.

================================================  =========================
register in A1's RTL                              spare flop
================================================  =========================
g_lane[N].u_lane.overflow (N = 0 to 2)            spare_laneN_sdfrbpq_1_0
u_sorter_overflow_src.pending                     spare_bridge_sdfrbpq_1_0
u_sorter_overflow_src.req                         spare_bridge_sdfrbpq_1_1
u_sorter_overflow_src.u_ack_sync.stage1           spare_bridge_sdfrbpq_1_2
u_sorter_overflow_src.u_ack_sync.stage2           spare_bridge_sdfrbpq_1_3
u_reg_if.u_sorter_overflow_dst.u_req_sync.stage1  spare_reg_if_sdfrbpq_1_0
u_reg_if.u_sorter_overflow_dst.u_req_sync.stage2  spare_reg_if_sdfrbpq_1_1
u_reg_if.u_sorter_overflow_dst.ack                spare_reg_if_sdfrbpq_1_2
u_reg_if.u_sorter_overflow_dst.event_pulse        spare_reg_if_sdfrbpq_1_3
u_reg_if.sorter_overflow                          spare_reg_if_sdfrbpq_1_4
================================================  =========================

Sign-off of A1
--------------

A1's sign-off compares the final A1 layout with A0's final database and holds
these unchanged:

* base layers: the same cells in the same places, filler and tie cells
  included
* placement: no cell moved or removed
* clock tree: its cells, places and sinks
* ports, pin shapes and pin order (edge and order)
* outline: die and core

The netlist itself is not held, because the spare cells change function.

The base layers are also compared as an XOR of A0's and A1's merged GDS
files, which must be empty. It covers every layer below Metal1 in the kit's
layer table with all its datatypes, among them Activ, GatPoly, Cont, nSD, pSD,
NWell, PWell, ThickGateOx and SalBlock, and the device recognition layers. The
block's GDS holds no active or poly fill, and the chip's fill over the block
must stay as for A0 (Trough-MSK integration, Metal fill).

Otherwise A1 is signed off like A0. The whole sign-off command runs on A1
with A1's own configuration, and the project's own checks add the base-layer
XOR, the gate count of change 1, the scan shift through every chain of the A1
netlist and the equivalence of A1's final netlist with the patched RTL.

Derivative trough_msk16
=======================

trough_msk16 is the generator at LANES = 4 for the larger switcher: 16 boxes,
8 chord banks, 4 span buffers and the descriptor SRAM, 13 macros in all. It
is a new mask set with its own floorplan, spare cells and sign-off. Ports,
port prefixes, clocks, modes, resets, port budgets, routing layers and the IR
limit are A0's. A0 and A1 stay as released.

Sources and name
----------------

The derivative is built from A1's sources, that is A0's RTL, testbench,
model and constraints with both A1 patches applied, so change 1 and the
sorter-overflow bit are ordinary RTL here and use no spare cells. Change 1
still awaits the approval of the switcher software group (A1 stepping), and
the derivative carries it as A1 does. The derivative's own patches follow in
the order of the table. The top module and its file are then renamed, so
every view (module, netlist, LEF macro, Liberty cell, GDS top cell and the
current design of the written SDC) is named ``trough_msk16``. Instance names
below the top are A0's, so the constraints and the crossings keep their
names.

=========================  ==================================================
derivative patch           change and reason
=========================  ==================================================
four lanes                 LANES = 4 in the top level and the model
scan chains                clock of each scan port, see Scan chains
range-test miss register   a chord that misses the line gives its queue
                           entry back one cycle after the range test
                           (see Placed timing)
crossing position stage    the crossing unit adds the position in a stage
                           of its own, ahead of rounding and saturation
                           (see Placed timing)
bench at 16 boxes          the test cases' box sets and checks take in
                           boxes 12 to 15, which A1's cases leave unused
identification register    register 0x804 reads the box count and a
                           revision code, so that software can tell the
                           derivative from A0 and A1
=========================  ==================================================

The RTL changes among these patches were settled from the derivative's
placement runs. The RTL was frozen with all six patches applied, and the
outline was fixed at that freeze (Outline). The chain counts below are those
of the frozen RTL.

The descriptor window holds 16 boxes in 192 of the 256 words. Words 192 to
255 are stored and read back but never flattened. Software tells the parts
apart by the identification register at 0x804, which reads 0x00000110 on the
derivative and 0 on A0 and A1 (Trough-MSK interface, Register map). reg_if
forms its box count as 4 x LANES from the top level's parameter, and its
revision code is 1.

The revision code is a constant that synthesis folds into the read data
logic of reg_if, so no cell holds it. A metal stepping of the derivative
changes the code with the spare cells of the reg_if cluster, as A1 changed
status bit 5 (Netlist edit). The spare gates decode a read of 0x804 from the
address pin register and the read strobe, which is kept by name, and the D
input of the reg_rdata flop of each bit that changes moves to them. Each
stepping reads the next code, so the first metal stepping reads 2.

Floorplan
---------

Positions are die coordinates of a macro's lower-left corner, as the
layout's DEF gives them. The core runs from (10.08, 11.34) to
(2632.32, 1750.14) um. Every macro has its signal pins on its bottom edge in
R0.

================================  ===========  ======================  =====
macro                             use          width x height (um)     count
================================  ===========  ======================  =====
RM_IHPSG13_1P_256x64_c2_bm_bist   chord bank   784.48 x 118.78         8
RM_IHPSG13_2P_256x32_c2_bm_bist   span buffer  702.83 x 136.97         4
RM_IHPSG13_1P_256x48_c2_bm_bist   descriptor   596.48 x 118.78         1
================================  ===========  ======================  =====

Data flows west to east as in A0. Four lane bands are stacked from the south
edge of the west column, 24 um inside the core's west edge. In each band
bank 1 (MX, pins up) lies at the bottom and bank 0 (R0, pins down) above it,
so that both face the lane channel between them. The band is built from
whole rows of 3.78 um. Bank 0 stands 74 rows (279.72 um) above bank 1, a bank
and a channel of 160 um rounded up to rows, and the bands repeat every 106
rows (400.68 um), two banks, the channel and a keep-out of 2 um rounded up.
The lane channel is therefore 160.94 um wide, and the back-to-back banks of
neighbouring lanes stand 2.18 um apart. A halo of 6 um around every macro
keeps standard cells away from its edges. At 120 um the router counted 561
nets leaving one channel across 447 tracks, so about 151 um is the floor, and
160 um is the width that routed.

The span buffers (R0, pins down) stand in the upper row of each band,
170.24 um east of the banks, with each lane's queue, sorter and span former
under its buffer. The bus channel between the two columns carries the line
control and the flattener's write bus down to the eight banks. The bus has
99 nets: chord data, address and bank, the attribute word and box, and a
chord and an attribute write enable for each lane. At 150 um global routing
was left one track short at the mouth of the top lane (d16-trial-3), and
170 um routed. The write bus reaches the banks through the bus channel, so
it needs no route over the span buffers.

Lane 3's bank 0 ends at y = 1611.88 um, 1600.54 um above the core's south
edge, which leaves a north strip of 138.26 um below the core's top. That is
too short for the descriptor above the span buffers, where A0 places it with
the flattener below it (Floorplan). The derivative places the descriptor at
the north end of the east column instead (R0, pins down), 100.21 um east of
the span buffers and with its top edge 2.18 um below the core's. Its pins
face south into the east column's north end, where placement puts the
flattener's descriptor port, the clk_core side of the register bridge and
reg_if, so the flops that drive and capture its pins stand close by. At
placement the descriptor's read paths had +1.420 ns of setup slack, with the
capture flops within 32 um of their pins (d16-trial-6). The register pins lie
on the north edge east of the descriptor. The rest of the flattener spreads
over the north strip, the bus channel and the east column's north end west
of the descriptor. The renderer fills the rest of the east column, 940.69 um
wide, with the key output registers at the east edge.

A gap of 40 um between the descriptor and the top span buffer left four
tracks short at global routing (d16-trial-5), where the flattener's wires
enter the east column, and 100 um routed. Global routing of the kept
floorplan ended without overflow (d16-trial-6). Its tightest area, that same
corner, came to 88% of what detailed routing can fill. Metal5 also carries
the supply stripes over every SRAM (Floorplan), and in the global route of
the derivative's flow build signals took about 16% of its capacity.

=======================  ============================================  ===========
macro                    place (lower left, die, um)                   orientation
=======================  ============================================  ===========
lane N bank 1            34.08, 11.34 + 400.68 N                       MX
lane N bank 0            34.08, 291.06 + 400.68 N                      R0
lane N span buffer       988.80, 272.16 + 400.68 N                     R0
descriptor               1791.84, 1629.18                              R0
=======================  ============================================  ===========

Pins keep A0's edges (Floorplan above). The capture flops of every macro
output are placed beside their pins before global placement and held there
until it ends, so that no read path crosses a channel.

Outline
-------

The outline is a 3:2 rectangle at 56% utilization with the spare cells
counted. It was fixed at the derivative's RTL freeze, which followed the
placement runs, and it enters the derivative's sign-off configuration as a
die-area goal. The utilization is that of the placed layout at 460 rows
(d16-trial-5, Run record "trough_msk16 floorplan and placed timing"), and the
frozen RTL's final layout reads 57.1% with its clock trees and repair
(release-1.1-msk16).

===============  ==================================
die              2642.40 x 1761.48 um (4.655 mm2)
core             2622.24 x 1738.80 um (4.560 mm2)
rows             460
utilization      56.4% placed
===============  ==================================

Clocks and clock trees
----------------------

The clocks, periods, modes and uncertainties are A0's, and the clock trees
are built per clock as for A0: clk_core from the south edge, clk_pix from the
east and clk_ctl from the north, with leaf clusters of 8. The 13 macros have
17 clock pins. Thirteen are on clk_core (the 8 chord banks, port A of the 4
span buffers and the descriptor) and four on clk_pix (port B of the span
buffers). Each is joined to its clock's tree up to 0.5 ns ahead of that
clock's registers, as in A0, for hold at the macro inputs, port B's read
address and enable included. The descriptor is the clk_core sink farthest
from the south entry. The insertion delays of the registers and the macro
clock pins at both corners are given in the integration notes (Trough-MSK
integration, trough_msk16).

Scan chains
-----------

The fourth lane takes clk_core to 7,397 scan flops and the 16 box units take
clk_pix to 4,534, so the 2,000-flop limit needs four clk_core chains and
three clk_pix chains, with the clk_ctl chain last. The counts are those of
the frozen RTL's final layout, with the derivative's patches and the spare
flops (Trough-MSK integration, trough_msk16).

=======  ========  ================
chain    clock     flops
=======  ========  ================
0 to 2   clk_core  1,850 each
3        clk_core  1,847
4, 5     clk_pix   1,512 each
6        clk_pix   1,510
7        clk_ctl   211
=======  ========  ================

Each scan port is constrained by the clock of the chain that it carries, with
a fifth of that clock's period outside the block on each side, in both
modes. scan_out is driven straight from the last flop of its chain, and the
constraints declare no clock groups but bound each crossing with its own
exception. A scan port on another clock than its chain is therefore timed as
a path between two clocks, in the functional mode as well. The flow settings
list the chain clocks in port order, the layout stitches the chains by that
list, and the project's check check_scan_clocks compares the list of the
constraints with the settings and with the stitched chains.

Spare cells
-----------

Spare clusters follow A0's recipe: one beside each lane's sorter (lane0 to
lane3), six clk_ctl flops in reg_if, four clk_core flops at the bridge, and
two-flop clusters on a 400 um grid over the rest of the core (grid0 to
grid22), each on the clock tree, reset and scan chain of the logic near it.
The hand-off carries the spare-cell map.

Placed timing
-------------

The long paths are judged at detailed placement, before the clock tree, at
the slow corner with scan flops, clock gates, OCV and uncertainty and with
ideal clocks, in the functional mode. Each clock must come within 5% of its
period. Global placement is driven by timing in the derivative, because
placement by wire length alone left the flattener's sequencer, spread along
the north strip, on long wires that missed the clk_core target.

========  ===========  ==========  ===================
clock     target (ns)  slack (ns)  run
========  ===========  ==========  ===================
clk_core  -0.376       +0.690      release-1.1-msk16
clk_pix   -0.673       +2.416      release-1.1-msk16
clk_ctl   -1.000       +8.475      release-1.1-msk16
========  ===========  ==========  ===================

The figures are those of ``make msk16_paths`` on the placement of the
Release 1.1 build (Run record "Release 1.1"). Before placement was driven
by timing, the last trial read -0.132, +1.123 and +3.042 ns (d16-trial-6 and
d16-trial-5). The sorter's compare-and-shift loop keeps at least 1.0 ns of
setup slack at the slow corner, as in A0 (Read path), for a late change on
its insert enable; the flow's record of the final layout reads 2.362 ns.

The first placement of A1's sources at four lanes read -1.028 ns on clk_core
(d16-trial-1). The failing endpoints were all in the lanes' queue count, fed
by the range test's compares through a long wire from the lane channel to the
queue under the span buffer. The range-test miss register cuts that path in
the channel. A later placement read -0.416 ns in the crossing units
(d16-trial-4), where the position add, the rounding and the saturation came
to some 40 gates, and the crossing position stage splits them.

The four-lane trial of the lane count had read -2.313 ns on clk_pix, with
scan_out[4] clocked by clk_core behind a clk_pix chain (Run record "Lane
count from cell count"). With every scan port on its chain's clock, clk_pix
kept at least +0.572 ns in every trial placement (d16-trial-1 to
d16-trial-6), so the renderer has no fold stage beyond the one between
lanes.

Line cycles, key latency and run
--------------------------------

Each lane's crossing queue holds 12 entries. A read claims two entries when
it is issued, and it is issued only while at most 10 are reserved. A chord
that misses the line gives its entry back once its range test is registered,
and a crossing gives its entry back when it moves into the queue's head
register. With the miss register a miss returns its entry 4 cycles after its
read is issued, where A1's returns it after 3. At one read a cycle in a box
whose chords all miss, four reads are then in flight and 8 entries stay
reserved after every edge (6 in A1), so reading never pauses.

A box takes 64 read cycles and the pauses that crossings cause in the queue.
A drain follows until the last miss has returned its entry and the last
crossing has entered the sorter: 5 cycles after the last read when no
crossing is left, 11 or 12 when the last read hits in one or both banks, and
longer while earlier crossings still wait for the sorter. The span former
then takes a cycle for each crossing and one for the header, and one more for
a span left open. The miss register lengthens the first kind of drain and the
crossing position stage the second, so each box takes one cycle more than in
A1. A line adds a cycle at its start and one at its end, so a line whose
chords all miss takes 1 + 4 x 70 + 1 = 282 cycles. The derivative's workload
run reports FIGURE line_cycles 309, against 305 in A1, within the limit of
656.

The renderer folds the boxes in box order with a register after every
fourth box, so the fold takes LANES - 1 stages between lanes, and each lane's
boxes take their pair one stage after those of the lane before. The first key
pair therefore leaves one pixel clock later for each lane, 5 clocks after the
strobe's pin register at three lanes and 6 at four. The workload run reports
FIGURE key_latency 6, two clocks inside the budget of 8 (Sizes and margins).

A run flattens all 16 boxes, enabled or not, and must end within 39,400
cycles, waiting included (Flattener). The workload run measures it at the
ports, from the pixel clock edge that samples vid_frame to the acknowledge of
the first frame count read that shows the run, and prints FIGURE run_cycles.
It read 20,663 (bench_run_cycles in the derivative's sign-off record, written
at commit e150603), which overstates the run by at most about 27 cycles of
polling, and the run fails above 39,400. The reference model expects a run's
chords on every line requested 20 strobes or more after its frame start, and
frame_wrap, whose 16 boxes lie on line 21, fails when a run at 16
boxes takes longer. The status reads of workload and frame_wrap also find
flatten_overrun clear.

Sign-off
--------

The derivative is signed off by the whole sign-off command with its own
configuration, against the locked limits of trough_msk16. These are A0's
limits unchanged: the clocks by mode, the port budgets, the IR limit of 3%,
Metal5 as the top signal layer, 64,000 cells and the goals of 656 line cycles
and 8 pixel clocks of key latency. The outline joins them as a die-area goal
at the freeze. The project's own checks add the layout check with the
descriptor in the east column, check_scan_clocks, the scan shift through
every chain, the four-state check, the equivalence of the final netlist with
the derivative's RTL and the read-back of the hand-off views under the name
trough_msk16. The hand-off views, the supply straps and pins, the clock
insertion delays and the IR figures are given in the integration notes
(Trough-MSK integration, trough_msk16).

The requirements describe the generator at four lanes as its planned size,
with 16 boxes, eight chord banks and 13 SRAM macros, accept three to five
lanes and state one set of targets for it. They ask for no second block
beside A0 and A1, and they say that the repository holds one design. The
derivative takes A0's targets as they stand, and the customer has not yet
confirmed that the larger switcher needs it with these targets.

trough_msk16 revision 2
=======================

Revision 2 is a metal-only stepping of trough_msk16's final layout, made as
A1 was made from A0 (A1 stepping). It uses only the spare cells placed in the
derivative's layout, and no cell is added, removed, moved or resized, so its
base layers are those of revision 1. Every view keeps the name
``trough_msk16``. Revision 1 stays released, and its sources and build are
left as they are.

The stepping closes two hazards of the derivative. Software written for A1
leaves boxes 12 to 15 random after power-up and revision 1 keys them, so a
random intersect or subtract box can blank a whole key (design review,
R16-11). Revision 1 also carries change 1 with no way back while its approval
is open (design review, R16-1). Revision 2 adds an option register at 0x805
with one bit for each hazard and raises the revision code at 0x804 to 2. Its
behaviour at the ports is specified in the interface (Trough-MSK interface,
Options and Revision 2).

The RTL change is a patch of its own on the derivative's sources, which make
applies to a copy of them. The model, the testbench, the test cases and the
constraints take the matching changes in the same way. The netlist edit then
builds the patched function from spare cells on revision 1's final database,
and the changed nets are routed incrementally.

Option register
---------------

reg_if holds the two option bits in clk_ctl flops, upper_boxes (bit 0) and
keep_off_raster (bit 1). A write to 0x805 (options_hit) loads both from the
write data. upper_boxes is also set in the cycle in which a descriptor write
to the words of boxes 12 to 15 completes, with bridge_addr taken as a 9-bit
word address:

* upper_write = bridge_finish and bridge_write and 0x120 <= bridge_addr <=
  0x17F

A write to 0x805 in the same cycle would take priority, but the two cannot
meet, because a descriptor write holds the register port until its reg_ack.

upper_boxes acts where the flattener's sequencer copies a box's attributes
from descriptor word 0. With lane the one-hot lane of the box being read, it
forms

* enable_bit = read_data[32] and (upper_boxes or not lane[LANES - 1])

and enable_bit takes the place of the descriptor's enable bit in box_enable,
which decides chord valid, and in bit 0 of the word written to the lane's
attribute register. While upper_boxes is clear, each box of the fourth lane
(boxes 12 to 15) is therefore flattened exactly as a disabled box. Its chords
are written invalid and its header carries enable 0. The bit is sampled once
for each box, when its attribute word arrives, so a run that waits or is
active when the bit changes can copy each of boxes 12 to 15 under either
value, and every later run follows the new value.

keep_off_raster acts on change 1's term in each lane's sorter:

* in_raster = xc < 1920 (signed) or keep_off_raster

With the bit set, crossings at column 1920 or beyond are offered to the
sorter, take entries and count toward overflow as in A0, and one that finds
all 16 entries taken sets sorter_overflow as in A1. The term lies ahead of the
compare-and-shift loop, on the path from the queue's head register, so the
loop keeps its cells and the 1.0 ns of setup slack reserved for a late change
(Read path). The close of an open span at 32767 is unchanged.

The revision code is raised to 2 in reg_if, and the spare cells build it as
planned for the first metal stepping (Sources and name).

Crossing and reset
------------------

Both bits pass into clk_core through one two-flop synchronizer of width 2
(u_options_sync), reset to 0 by the core's synchronized reset. upper_boxes
goes to the flattener and keep_off_raster to all four lanes. The bits have no
joint meaning, so a skew between them does not matter. After rst_core_n
rises, the synchronizer shows the bits from the fourth clk_core edge, before
the sixth, from which a run can first start (Trough-MSK interface, Reset of
one domain alone).

The option flops take their asynchronous reset from

* options_rst_n = ctl_rst_n or core_rst_n

where ctl_rst_n and core_rst_n are the outputs of u_ctl_reset and
u_core_reset. The bits therefore clear only while both domains are in reset,
and a reset of one domain alone keeps them, as it keeps the descriptor SRAM
and the chords of the last run. A bit that rst_ctl_n alone cleared would let
a run in progress copy boxes 12 to 15 as disabled, and software written for
revision 1, which never writes 0x805 and after the reset only clears
flatten_hold again, would key 12 boxes from then on.

A release of options_rst_n by u_ctl_reset is an ordinary synchronous release
in clk_ctl. A release by the core reset reaches the clk_ctl flops
asynchronously, but it can only happen while ctl_rst_n is still low. reg_if
is then in reset, req_pin and bridge_req are 0, so neither a write to 0x805
nor upper_write can occur, and the D input of each option flop equals its
output, 0. A release inside the flops' recovery or removal window therefore
cannot change them. This is the written reason for the reset crossing from
u_core_reset to the option flops, which revision 2's constraints and
sign-off configuration must carry together with u_options_sync.

Spare cells and netlist edit
----------------------------

The derivative's spare clusters are all unused in revision 1. Each holds 16
gates (three NAND2, three NOR2, two AND2, an OR2, an XOR2, two INV, a MUX2, an
A21OI, an O21AI and a BUF_4) and its flops:

================  ========  ==========  ================================
cluster           clock     flops       place
================  ========  ==========  ================================
reg_if            clk_ctl   6           in reg_if
bridge            clk_core  4           at the clk_core side of the
                                        register bridge
lane0 to lane3    clk_core  2 each      beside each lane's sorter
grid0 to grid22   nearest   2 each      400 um grid over the rest of the
                                        core
================  ========  ==========  ================================

The edit needs two clk_ctl flops for the option bits and four clk_core flops
for u_options_sync, which the reg_if and bridge clusters hold. Its gates
serve these functions:

* the decode of 0x805 and of 0x804 and the write qualification, formed from
  the address, request and write pin registers, because read_strobe and
  status_read are the only strobes of reg_if kept by name
* the range decode of 0x120 to 0x17F, qualified by bridge_finish and
  bridge_write
* the next state of both option flops and the OR2 of their reset
* read data bits 0 and 1 for 0x805, and bits 8 and 9 for the revision code
* the gate on the enable bit in the flattener's sequencer
* a gate on change 1's term in each lane, ahead of the point where the offered
  crossing splits into the insert enable and the overflow term, so that both
  follow keep_off_raster, and a BUF_4 that drives the synchronized
  keep_off_raster over its long net to the four lanes

An estimate from the RTL put these at about 50 gates, against the 32 gates of
the reg_if and bridge clusters. The edit finds most of the terms that it
needs already in the netlist (the read strobe without a finishing bridge
access, the decode of the local page, identification_hit), and takes 38 gates
and 6 flops: 16 gates in reg_if, 14 in the bridge cluster, 2 in grid20 and 3
in grid21 (about 300 um west of reg_if), and 3 in the lanes' clusters with a
BUF_4 in lane3 (Run record "trough_msk16 revision 2 netlist edit"). The reset pins of the two clk_ctl flops move from the reg_if
cluster's reset to the OR2, which is the one place where the edit changes a
spare flop's reset. Every other spare flop keeps its clock, reset and scan
connections, and each new register takes its RTL name on the output net of
its flop, as in A1 (Registers).

The edit is tabulated cell by cell before the ECO script is written, in Run
record "trough_msk16 revision 2 netlist edit". The table gives for every
spare cell the RTL signal that it forms and its inputs, for every pin of a
revision 1 cell that moves its old and new net, and for each cluster its
distance to the logic that it joins and the timing of its new paths. If the
clusters cannot hold both functions, the table shows why and the stepping
stops there, and neither function is dropped.

Sign-off
--------

Revision 2 is signed off by the whole sign-off command with its own
configuration, ``signoff/trough_msk16_r2.toml`` (name trough_msk16-r2). It
includes the locked limits of trough_msk16, the die-area goal of the outline
among them. Its frozen table starts from revision 1's final DEF and holds the
base layers, placement, clock tree, ports, pins, pin order and outline.
Goals of 0 cells added, removed, resized and moved hold the metal-only rule,
fill and tie cells included. The goal on rerouted nets is set from the
edit's own net count once the edit is routed, with its reason.

As for A1 (Sign-off of A1), the project's own checks add the XOR of revision
2's merged GDS with revision 1's on every layer below Metal1, which must be
empty, the equivalence of the final netlist with the patched RTL, the scan
shift through every chain and the read-back of the hand-off views under the
name trough_msk16.

Verification
------------

The verification of revision 2 takes the derivative's cases and adds those
below, each with the outcome that it checks. Every case that writes 0x805
reads the revision code at 0x804 first, and reg_port, whose write of all ones
to 0x805 expects a reserved address, changes with the bench's patch.

* A1's load sequence from a random start, with boxes 12 to 15 left random.
  The keys equal those of the model at 12 boxes.
* Revision 1's load of 16 boxes without a write to 0x805. All 16 boxes are
  keyed.
* upper_boxes written 0 after that load. The keys hold 12 boxes from the next
  run.
* A1 software that writes its own data into the words of boxes 12 to 15,
  which sets upper_boxes.
* right_edge with keep_off_raster set. The keys follow A0's rule, and the
  crossings at column 1920 or beyond take sorter entries and count toward
  sorter_overflow.
* keep_off_raster changed while lines run. Every line started after the
  change follows the new rule.
* rst_ctl_n alone in mid-run with 16 boxes, after which 16 boxes stay keyed,
  rst_core_n alone, after which both bits are kept, and both resets
  together, which clear both bits.
* An access to 0x805 and one to 0x804 in the first cycle after each of these
  resets ends.
* A write to 0x805 and a write to box 12 cut by rst_ctl_n in the cycle before
  their reg_ack was due. Either outcome is accepted, and the next run's keys
  and every later read of 0x805 must agree with the one read back.
* A write to box 12 issued during an rst_core_n pulse, whose reg_ack after the
  release sets upper_boxes.
* rst_core_n asserted while clk_ctl leaves reset, and rst_ctl_n while clk_core
  leaves reset. Both bits clear.
* 72 lines of 16 boxes with 12 crossings each under keep_off_raster.

trough_msk16 stepping B0
========================

Stepping B0 is a new mask set of trough_msk16. It builds revision 2's design
from the RTL and recovers power, and it replaces revision 2 in the chip
without change: the outline, pins, pin order and pin shapes, the ports and
budgets and the programming model are revision 2's, so 0x804 reads
0x00000210 and 0x805 behaves as specified for revision 2. Every view keeps
the name trough_msk16. Revision 1, revision 2, A0 and A1 stay released.

Sources and name
----------------

B0's sources are revision 2's patched sources (A1's sources, the derivative's
patches and the options patch) with B0's own patches on top, which make
applies to a copy in ``build/msk16_b0``. The level is ``trough_msk16_b0``
(``signoff/trough_msk16_b0.toml``), which includes B0's locked limits:
trough_msk16's limits and outline goal, power_mw at most 14.0 mW, and the
power table's mode (func) and corner (typ_1p20V_25C). The configuration sets
no other power key, so the workload run and its window are revision 2's and
the figure moves only with the design. The bench is the locked one, with
only the source folder changed.

==================  ==========================================================
patch               change and reason
==================  ==========================================================
options             revision 2's option register as RTL. The join of the two
                    domain resets stands in a wrapper (reset_join), and the
                    constraints name the option flops by their RTL names.
chord_reads         each lane keeps the first and last line of each box's
                    chords and skips the reads of a box whose range misses
                    the line (candidate a, 2.55 mW estimated)
box_gates           each render box unit stops while its box has no span or
                    its lane's pairs do not pass, and the renderer's line
                    numbers and read address take gates (candidate b,
                    1.35 mW estimated)
load_gates          25 gates on register groups that loaded on few of the
                    edges that clocked them (candidate d, 2.79 mW estimated)
==================  ==========================================================

The estimates are those of Run record "Revision 2 power by unit". Candidates
c (gates at branch roots, 0.15 mW) and e (repair buffers on slack-rich paths,
0.02 mW) were not built, since the goal was met without them.

Chord reads
-----------

Every run of the flattener writes all 128 chord slots of every box, starting
with address 0 of bank 0, and a disabled box or an empty slot gets a word
whose valid bit is clear. Each lane registers the chord writes that it sees
and keeps, for each of its boxes, a valid bit and the smallest first and
largest last line of the valid words. The write to address 0 of bank 0 opens
the box's range again, so the range always belongs to the latest run. On a
requested line, a box whose range misses the line (or that has no valid
word) is not read: the lane goes from READ straight to DRAIN, and the span
former writes the box's header and an empty span list, exactly as after 64
reads in which every chord misses. Line cycles fall (309 to 307 at the
workload, 302 to 235 in right_edge), which the interface allows.

Render box units
----------------

Each box unit's clock gate opens while its lane's pairs pass and its box has
at least one span on the line. Lane 0's pairs start in the strobe cycle
itself, so its gate opens on the strobe. A stopped unit keeps the coverage of
its last pair, and its flops have no reset, so its coverage outputs are
masked to 0 while its box has no span. That is what a running unit gives,
and the box's operation still combines it, so an enabled intersect box with
no span zeroes its key. The span table does not change while a line is
shown, since a load waits for the line to end and a load cut by the strobe
leaves its line unshown.

Load-enabled registers
----------------------

A gate whose enable is the group's load condition replaces the load enable
of the span buffer and descriptor read registers, the bridge's access and
read registers, nine groups of line control's core half, the pixel half's
line numbers, and reg_if's bridge, read-data, frame-count and maximum
registers. The read-data gate of reg_if opens on the local strobe, which
comes from the pin registers, so an access at 0x200 and above still takes
one clk_ctl cycle. The capture registers of the macros keep their names and
their place beside the data-out pins. The pin registers of reg_if and line
control load on every edge and keep their free clock.

Every added gate is the kit's latch-based gate behind the clock_gate wrapper,
with its test enable on scan_en. Their enables are timed by the sign-off at
the slow corner with the tree built, among all endpoints.

Floorplan
---------

The floorplan is revision 1's, found by the same settings and queries on
the same outline: macros, lane bands, channels, power grid, clock entry
points and spare clusters. The 13 macros stand exactly where revision 1 has
them. The pins are the exception. The pin placer follows the placement, and
in B0's first layout it moved 72 of 157 pins, so B0 places every signal pin
from a table generated from revision 1's final DEF (``msk16/b0/pins.tcl``,
``make b0_pin_table``).

Figures
-------

Revision 2's figures are those of run release-1.2-r2 and B0's those of run
b0-record (Run record "trough_msk16 stepping B0"), which also holds the power
of every unit and each attempt. Field figures are estimates of
``scripts/power_field.py`` for a 1080p60 field with the workload's 16 boxes.

=========================================  ================  ================
figure                                     revision 2        B0
=========================================  ================  ================
power, workload                            17.82 mW          11.35 mW
clock, sequential, combinational, macro    5.80, 11.02,      4.42, 6.16,
                                           0.88, 0.12 mW     0.70, 0.06 mW
power at field duty, estimated             16.33 mW          6.93 mW
lanes and chord banks, workload            3.89 mW           2.06 mW
render box units, workload                 1.71 mW           0.66 mW
flattener, workload                        2.64 mW           2.38 mW
clock trees (core, pix, ctl), workload     3.70, 1.83,       3.08, 1.05,
                                           0.25 mW           0.20 mW
clock gates                                150               193
clock tree cells                           2,731             2,922
insertion at the slow corner, mean and     core 2.073 and    core 1.941 and
spread (registers)                         0.262, pix 1.652  0.213, pix 1.924
                                           and 0.240, ctl    and 0.409, ctl
                                           0.695 and 0.029   0.793 and 0.031
                                           ns (revision 1)   ns
key output registers, insertion and        1.654 and 0.042   1.904 and 0.022
spread                                     ns                ns
setup, slow corner (core, pix, ctl)        +1.179, +2.421,   +1.228, +2.746,
                                           +8.485 ns         +8.408 ns
hold, fast corner (core, pix, ctl)         +0.077, +0.067,   +0.077, +0.085,
                                           +0.089 ns         +0.086 ns
sorter loop setup (flow)                   2.362 ns          2.197 ns
line cycles, key latency                   309, 6            307, 6
static IR drop                             0.073%            0.057%
cell area                                  1,401,016 um2     1,455,416 um2
utilization, spares counted                57.1%             58.3%
placed instances                           79,323            82,503
=========================================  ================  ================

The clk_core tree is shorter, because the bridge's and line control's
registers moved below gates. The box gates put the key output registers
0.25 ns later, with 0.022 ns of spread, and clk_pix keeps +2.746 ns of setup
with the port budgets timed on the built tree.

Verification
------------

B0 runs its bench on its RTL, its synthesized netlist and its final
netlist. Right_edge and reset_pix hold the box units' masking, and the
gate-level runs from all ones and random starts hold it after a start with
no reset. B0's bench is revision 2's with two patches of its own. In
hold_rewrite a box of lane 3 is disabled between two runs, so that lines
which lane 3 still holds for it must be blank during the second run, and
four cases run on lines of 1,007 clocks. The chord bank model checks that a
lane reads a box's words only on lines that the box's chords cross, with
each read's line found from the bench's own strobes (Run record "B0 bench:
survivors, read lines and run times"). ``msk16/b0/short_range.sh`` and
``msk16/b0/wide_range.sh`` show that the bench fails copies whose range
test drops the last line of each box or keeps one line past it, and that it
passes an equivalent test. make signoff runs all four. B0's hand-off views are
written to a folder of their own and compared with revision 2's by
``scripts/compare_views.py``: macro name and size, each pin's direction,
use, layers, shapes, positions and order, and the Liberty pins and
directions.

Release
-------

Release 1.2 holds A0, A1, trough_msk16 revision 1 and revision 2. One
``make signoff`` from a clean checkout builds all four and must give SIGNOFF
PASS for each, with every own check passing. The final DEFs of A0, A1 and
revision 1 must be byte-equal to those of Release 1.1.

Release 1.2.1 changes the bench alone, to make it ready for stepping B0: the
fault words lie within their boxes' lines, revision 2's cases above are
complete, and the twelve runs of each level stay under 40 s together. It must
give SIGNOFF PASS for all four levels with the final DEFs of Release 1.2.

Release 1.3 adds stepping B0. One ``make signoff`` from a clean checkout
builds all five levels and must give SIGNOFF PASS for each, with every own
check passing, and the final DEFs of A0, A1, revision 1 and revision 2 must
be byte-equal to those of Release 1.2.1.

Release 1.3.1 changes the bench alone. reg_port gains a frame in which a
line-done waits behind another, run by all five levels, and B0's bench takes
the cases and the read check above. It must give SIGNOFF PASS for all five
levels with every own check passing, the range copies included, and the
final DEFs of Release 1.3.

Release 1.3.3 mends the pin registers of the line control (Line control) at
every level as a metal-only change of its Release 1.3.2 layout. The flow
builds each layout from the line control of the released layouts, and a
script on the final database moves the RESET_B pins of the vid_frame and
vid_line_start pin registers to the nearest tie-high net with room for a
load and routes the touched nets again. A1 and revision 2 are their own
changes on the changed A0 and revision 1. Each level must give SIGNOFF PASS,
the grade with its pending row alone, with a frozen check against the layout
before the change (no cell added, removed, resized or moved, at most 12 nets
rerouted), an empty base-layer XOR against it and its final netlist proved
equal to the RTL.

trough_msk16 speed grade at 166.7 MHz
=====================================

The speed grade is stepping B0 laid out for a clk_core of 6.000 ns
(166.7 MHz). It keeps B0's RTL, function, outline, pins, pin order and
shapes, ports, port budgets and programming model, so the chip can take it
in place of B0 with a faster clk_core. clk_core has 0.180 ns of setup
uncertainty (3%). Every other clock, budget and goal is B0's, the power goal
of 14.0 mW at the workload included, now measured with clk_core at
6.000 ns. A0, A1, revision 1, revision 2 and B0 stay released and rebuild
byte-equal.

Sources and name
----------------

The level is ``trough_msk16_b0_166`` (``signoff/trough_msk16_b0_166.toml``),
which includes the grade's locked limits and sets no power key. Its sources
are B0's patched sources with the grade's constraints patch
(``msk16/b0_166/constraints.patch``), which make applies to a copy in
``build/msk16_b0_166``. The design description is B0's with clk_core's
period taken from the copy's ``clocks.sdc``, so the bench runs the grade at
6.000 ns.

Constraints
-----------

The grade's constraints differ from B0's in these lines alone:

==========================================  ==============  ==============
constraint                                  B0              grade
==========================================  ==============  ==============
clk_core period                             7.518 ns        6.000 ns, set
                                                            once as
                                                            core_period
clk_core setup uncertainty                  0.226 ns        0.180 ns
crossing bounds of one clk_core period,     7.518 ns        core_period
scan_en and scan_mode
register bridge request and acknowledge     7.518 and       1.0 ns each
crossings                                   20.0 ns
budgets of the clk_core scan ports, a       1.504 ns        1.200 ns
fifth of the period
==========================================  ==============  ==============

core_period is set ahead of the shift mode's clocks, so that the crossing
bounds keep the functional period in shift mode, as B0's do. The bridge's
two crossings carry the descriptor latency's allowance (Trough-MSK
interface, Access latency): each is bounded at 1.0 ns from the launch clock
pin to the capture data pin with setup, and each clock keeps 0.25 ns of
skew between the flops of the two crossings, which the run record measures.

Floorplan and flow
------------------

The floorplan, pins, power grid, spare recipe and flow settings are B0's,
found by the same settings and queries (``msk16/b0_166/config.mk`` includes
B0's). Synthesis, repair, the clock tree and routing read the grade's
constraints, so they all work to 6.000 ns. The first full pass changes
nothing else.

Run target and crossing depth
-----------------------------

The flattener's run target is 39,400 clk_core cycles at every period (16
lines at 6.000 ns, Line and frame budgets). The grade's read-to-overflow
depth is B0's (Change 2: sorter-overflow flag), and a stage added to a
crossing unit must raise it in that table.

First full pass
---------------

The first pass laid out B0's RTL at 6.000 ns with no other change. Its
figures come from Run record "B0 speed grade at 166.7 MHz: first full pass",
which compares each class with the estimate of Run record "B0 speed grade at
166.7 MHz".

=========================================  ================  ================
figure                                     B0 (7.518 ns)     grade (6.000 ns)
=========================================  ================  ================
setup at the slow corner (clk_core)        +1.228 ns         +0.247 ns
hold at the fast corner (clk_core)         +0.077 ns         +0.072 ns
sorter loop, worst lane                    +2.197 ns (flow)  +1.205 ns
sorter insert from the queue head          not measured      +0.646 ns, 297
                                                             of 1,152 inputs
                                                             under 1.0 ns
chord bank lead over its captures          0.22 ns           0.41 to 0.44 ns
clk_pix port skew, slow corner             0.040 ns          0.888 ns
power, workload                            11.35 mW          11.84 mW
synthesized cells                          69,761            70,065
placed instances                           82,503            82,766
utilization, spares counted                58.3%             58.2%
line cycles, key latency                   307, 6            307, 6
=========================================  ================  ================

Every timing class meets setup and hold at sign-off, so synthesis and repair
at 6.000 ns closed all four classes that failed on B0's layout, without an
RTL change. Two targets are still open, and the closure fixes each at its
cause:

* The insert path from the queue head keeps less than B0's 1.0 ns reserve
  for a late gate. The worst one (lane 3, head_x[1] to entry_x[212]) spends
  2.31 ns in a chain of 16 comparison cells before the enable is spread to
  the entries. The queue knows head_x when it loads the head, so the
  in-raster test can be registered with it, which would take that chain off
  the path (2.3 ns on this path, an estimate from its stages). The head
  paths that carry head_x itself into the entries' comparisons keep their
  slack and must be timed again after the change.
* The clk_pix chain of scan_out[6] ends on a span buffer read register
  whose gated branch puts its clock 0.89 ns after the port registers' mean.
  The chain must end on a register of the common branch. This is the one
  row of the grade on the pending list.

Release
-------

The grade is started, not signed off. make signoff runs it after the five
released levels, never with the release bars, and its sign-off stays SIGNOFF
OPEN with its pending row until the closure. Its bench will be locked as it
stands after Release 1.3.3 (tb/, model/, tests/cases/ and the bench patches
of eco/, msk16/, msk16/r2/ and msk16/b0/), and a change that the bench cannot
pass afterwards is a listed miss.
