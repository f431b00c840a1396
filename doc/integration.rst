======================
Trough-MSK integration
======================

trough_msk is delivered as a hard block of 2336.16 x 1557.36 um on IHP
SG13G2, with 10 SRAM macros inside, one supply pair (VDD and VSS) and three
asynchronous clocks. It comes in two steppings, A0 and A1. A1 is a metal-only
change of A0, so both have the same outline, pins, base layers and clock tree.
Ports, registers and the behaviour at the pins are specified in the interface
(Trough-MSK interface), and the design in the block plan (Trough-MSK block
plan). The derivative trough_msk16 is a separate block with 16 boxes in two
revisions, given in the section trough_msk16.

Pins and supply
===============

Signal pins sit on three edges, on the layer whose preferred direction
crosses that edge. The west edge has no pins. The spans below are the pin
centres along each edge in the A0 layout (run full-2), measured from the
die's lower left corner.

=====  ======  =============================================  ===================
edge   layer   pins                                           span
=====  ======  =============================================  ===================
north  Metal2  reg_req, reg_write, reg_addr, reg_wdata,       x = 1585 to 1684 um
               reg_ack, reg_rdata, clk_ctl, rst_ctl_n
south  Metal2  clk_core, rst_core_n, scan_en, scan_mode,      x = 819 to 1671 um
               scan_in, scan_out
east   Metal3  vid_frame, vid_line_start, vid_line,           y = 177 to 1545 um
               key_data, key_valid, clk_pix, rst_pix_n
=====  ======  =============================================  ===================

The north pins lie above the register interface, east of the descriptor SRAM,
and the south pins between the chord banks and the span buffer column. A1 has
the same pin shapes and pin order, which its sign-off holds.

The block has no ring. Its supply pins are the straps of its own grid:

* TopMetal2: horizontal straps 2.2 um wide across the core (x = 10.08 to
  2326.08 um), VDD and VSS alternating, each net every 75.6 um. The A0 layout
  (run full-2) has 20 VDD and 21 VSS straps.
* TopMetal1: vertical straps of the same width and pitch, joined to the
  TopMetal2 straps above and to the Metal1 cell rails below.

The chip's grid connects to the TopMetal2 straps. Sign-off feeds the supply
there, and the block's IR drop is measured from there (IR drop). The
abstract LEF obstructs the whole outline on every layer from Metal1 to
TopMetal2, pins excepted, so no chip wiring may cross the block.

Clocks
======

Each clock enters at the edge its logic faces and drives the block's own tree
from the pin: clk_core at the south edge (x = 1333 um), clk_ctl at the north
edge (x = 1650 um) and clk_pix at the east edge (y = 786 um). The three
clocks are asynchronous to one another, and the chip needs to balance each
only against the logic that it shares with the block at the ports.

=========  =========  ===========
clock      period     shift mode
=========  =========  ===========
clk_core   7.518 ns   40 ns
clk_pix    13.468 ns  40 ns
clk_ctl    20.0 ns    40 ns
=========  =========  ===========

Insertion delay
---------------

The block's insertion delay from each clock pin, as the flow's record of the
final A0 layout reports it (run full-2, extracted parasitics, rising edge):

=========  ===============  ===============  ===========================
clock      slow corner ns   fast corner ns   earliest sink
=========  ===============  ===============  ===========================
clk_core   1.018 to 1.899   0.443 to 0.819   chord bank clock pin
clk_pix    1.034 to 1.631   0.446 to 0.695   span buffer port B clock pin
clk_ctl    0.367 to 0.414   0.161 to 0.182   register
=========  ===============  ===============  ===========================

The SRAM clock pins are joined to the tree up to 0.5 ns ahead of their
clock's registers for hold at the macros, so the earliest sink of clk_core
and clk_pix is an SRAM pin, and the registers alone spread over less. The
record gives no typical corner. The Liberty models of the hand-off (Hand-off
views) carry the insertion delay inside their arcs and no source latency,
which is the chip's to add. A1 keeps A0's clock tree cells, places and sinks.

Port budgets
------------

The budgets are those of the interface (Trough-MSK interface, Ports). Each
external delay counts from the clock edge as it reaches the block's registers.
The constraints take as reference the register whose clock latency lies
nearest the mean of its clock, at every corner, so the chip must time its
side of each port against that arrival and not against the clock pin.

============  ======================================  =================  =================
clock         ports                                   input delay        output delay
============  ======================================  =================  =================
clk_pix       vid_frame, vid_line_start, vid_line     0 to 6.0 ns
clk_pix       key_data, key_valid                                        0 to 5.4 ns
clk_ctl       reg_req, reg_write, reg_addr,           0 to 10.0 ns
              reg_wdata
clk_ctl       reg_ack, reg_rdata                                         0 to 10.0 ns
chain k's     scan_in[k], scan_out[k]                 0 to 20% of the    0 to 20% of the
                                                      period             period
none          rst_core_n, rst_pix_n, rst_ctl_n,       no budget
              scan_en, scan_mode
============  ======================================  =================  =================

An output delay is the setup time of the chip's receiver, whose hold
requirement is 0. The functional ports keep these budgets in shift mode, and
the scan ports have 8 ns on each side there. Every port, the clock and reset
pins included, is timed with an sg13g2_buf_4 driver and a 10 fF load.

Test and resets
===============

Modes
-----

=====  =======  =========  ==============================================
mode   scan_en  scan_mode  use
=====  =======  =========  ==============================================
func   0        0          normal operation at the functional periods
shift  1        1          scan shift, every clock at 40 ns (25 MHz) with
                           1.2 ns of setup uncertainty
=====  =======  =========  ==============================================

Only these two modes are timed, and the hand-off has a constraint file for
each. scan_en selects the scan input of every flop and is the test enable of
every clock gate. scan_mode bypasses the reset synchronizers, so that each
reset pin drives its domain's flops directly and the tester controls the
resets. scan_en and scan_mode are static in each mode.

Scan chains
-----------

Every flop is a scan flop, SRAM macros aside. The chains are stitched in the
layout by location, so the RTL ties scan_out to 0 and only the netlist of the
layout describes the chains. No chain mixes clocks, so there are no lockup
latches. Chain k runs from scan_in[k] to scan_out[k].

=======  ========  ===========================
chain    clock     flops (run full-2)
=======  ========  ===========================
0 to 3   clk_core  1,180 each
4        clk_core  1,179
5, 6     clk_pix   1,717 each
7        clk_ctl   206
=======  ========  ===========================

The spare flops are on the chains in both steppings. A1's edit keeps their
clock, reset and scan connections, so A1 has the same chains and lengths.
The SRAM macros are not on any chain, and their BIST pins are tied off inside
the block.

Resets
------

=============  =========  ================
reset          domain     synchronizer
=============  =========  ================
rst_core_n     clk_core   u_core_reset
rst_pix_n      clk_pix    u_pix_reset
rst_ctl_n      clk_ctl    u_ctl_reset
=============  =========  ================

Each reset is active low. Assertion acts at once without a clock, and release
passes the domain's two-stage synchronizer, so the domain leaves reset on the
second rising edge of its clock after the pin rises. The resets may be
asserted and released in any order and alone, and the effect of each alone is
given in the interface (Trough-MSK interface, Reset of one domain alone).
Revision 2 of trough_msk16 adds a rule for power-up (trough_msk16,
Revision 2).
Inside the block the path from each reset pin is bounded to one period of its
clock. Descriptor SRAM contents survive every reset.

Steppings A0 and A1
===================

A1 is built from A0's final database by connecting spare cells already placed
in A0 and routing the changed nets again. No cell is added, removed, moved or
resized, so A1 differs from A0 in the metal and via layers only. Both
steppings are delivered.

==================  ======================================  ==============================
item                A0                                      A1
==================  ======================================  ==============================
crossings >= 1920   sorted, and take sorter entries         dropped before the sorter
right-edge key      ramp at a box's right edge just beyond  full coverage instead of that
                    the raster                              ramp
status bit 5        reads 0                                 sorter_overflow, RC
spare cells         all unused                              60 used (48 gates, 12 flops)
==================  ======================================  ==============================

Ports, pins, outline, register map (bit 5 aside), clock tree and base layers
are the same in both.

Change 1 is the one that alters the picture. A box whose right edge xr lies
at column 1920 or beyond but within its ramp width of the raster
(xr <= 1918 + 2^s, with s its softness code clamped to 10) has its right-edge
ramp on columns xr - 2^s + 1 to 1919 in A0. A1 drops that crossing, so these
columns show the coverage of the left edge alone, which is full key unless
the left-edge ramp reaches them. Boxes with xr <= 1919 or xr >= 1919 + 2^s
key alike in both. Change 1 awaits approval by the switcher software group
(Trough-MSK block plan, A1 stepping).

Change 2 adds the sticky bit sorter_overflow in status (0x801) bit 5. It is
set when a lane's sorter has to drop a crossing left of column 1920
(negative columns included) because its 16 entries are taken, and a read of
status clears it. No descriptor can set
it, since a flattened box gives at most 12 crossings a line. The bit shows
only faults such as a corrupted chord bank.

The block has no revision register, and bit 5 reads 0 in both steppings in
normal operation. Software therefore cannot tell A0 from A1 through the
register port. Where software must know the stepping, the chip has to
provide it.

Metal fill
==========

The block has no metal fill and no active or poly fill. Its rows are closed
with filler cells (sg13g2_fill_1 to sg13g2_fill_8), without decap cells, and
these are no density fill. Sign-off does not check density. Chip-level fill
must therefore cover the block's area on every layer, working on the block's
full layout, because the abstract shows the block as a single obstruction.

=========  ==============================================================
layer      content in the block
=========  ==============================================================
Metal1     cell wiring and the cell rails (0.44 um) on every row
Metal2     signal routing, pins of the north and south edges
Metal3     signal routing, pins of the east edge
Metal4     signal routing, SRAM supply pins
Metal5     signal routing, supply stripes over each SRAM (2.2 um wide,
           20 um pitch) joining the SRAM pins to TopMetal1
TopMetal1  vertical supply straps (2.2 um, each net every 75.6 um)
TopMetal2  horizontal supply straps and supply pins (2.2 um, each net
           every 75.6 um)
=========  ==============================================================

Signals may use Metal1 to Metal5, and the A0 layout routes them on Metal2 to
Metal5. No signal lies above Metal5. The straps alone cover 5.8% of each top
metal layer (two straps of 2.2 um in every 75.6 um), well below the kit's
minimum density for those layers. The density of Metal1 to Metal5 over the
block has not been measured, so the share left to fill is not known.

The block's parasitics and its sign-off contain no fill. Fill placed over the
block adds capacitance that both leave out.

For A1 the chip's active and poly fill over the block must be the same as for
A0, or A1's base layers would differ from A0's. Metal fill over the block must
be generated again for A1, because A1's metal layers differ.

IR drop
=======

The chip allows 3% static drop on each rail. The drop from the supply pads to
the block's TopMetal2 pins (the chip grid) and the drop from those pins to the
cells (the block) add up on the same rail, so the 3% is shared between the
two levels. The split proposed for the chip's budget:

=================================  =====  =====================================
level                              share  measured
=================================  =====  =====================================
block, TopMetal2 pins to cells     0.5%   0.088% (1.05 mV), sign-off of commit
                                          d10c7c6
chip grid, pads to TopMetal2 pins  2.5%   not measured in the block's runs
=================================  =====  =====================================

The sign-off figure is the static drop at the typical corner at the power of
the sign-off workload (14.32 mW), with the supply fed at every TopMetal2 pin
shape. It leaves out the chip grid above the block. The flow's own estimate
on the same layout (run full-2, slow corner at 1.08 V, default switching
activity, 59.8 mW) gave 0.40% on VDD and 0.24% on VSS, also within the 0.5%.
No dynamic drop has been analysed, and the block has no decap cells.

Hand-off views
==============

``make handoff`` writes the views of each stepping from its own final layout,
A0's into ``build/handoff/a0`` and A1's into ``build/handoff/a1``. Each view
name starts with trough_msk.

======================  ======================================================
view                    models
======================  ======================================================
``.gds``, ``.odb``      the final layout and database
``.lef``                abstract: outline, signal and supply pins, every used
                        layer obstructed over the outline
``.v``                  netlist without the cells that have no signal pins
                        (fill)
``_pg.v``               the same netlist with supply connections
``_slow.lib``           slow_1p08V_125C cells and SRAMs, with rcmax
                        parasitics
``_typ.lib``            typ_1p20V_25C cells and SRAMs, with rcnom parasitics
``_fast.lib``           fast_1p32V_m40C cells with fast_1p32V_m55C SRAMs,
                        with rcmin parasitics
``_rcnom.spef``         extraction with the kit's nominal rules
``_rcmax.spef``         rcnom with every capacitance scaled by 1.12
``_rcmin.spef``         rcnom with every capacitance scaled by 0.88
``_func.sdc``           constraints of mode func
``_shift.sdc``          constraints of mode shift
``_spares.csv``         A1 only: every spare cell with its master, place,
                        clock, scan chain and position, and the change that
                        used it (or unused)
======================  ======================================================

The kit has no SRAM view at -40 C, so the fast model pairs the cells at
-40 C with the SRAMs at -55 C. The kit's extraction rules are nominal only,
so the max and min parasitics scale the capacitance and keep the resistance.
Each Liberty model is written from the flow's final constraints, in which
scan_en and scan_mode are not held, and without the ports' driving cells, so
that no driver is counted into the arcs. The constraint files are written as
the timer took them at all three corners with their parasitics, and each is
read back alone at every corner and must give the same clocks, exceptions and
port delays.

trough_msk16
============

trough_msk16 is A1 built at four lanes. It is a block of its own, with its
own floorplan and mask set, and keys 16 boxes with 13 SRAM macros inside.
Ports, clocks, modes, port budgets, resets and the register port are A1's,
with an identification register added. The behaviour at column 1920 and in
status bit 5 is also A1's, built here as ordinary logic. The design is given
in the block plan (Trough-MSK block plan, Derivative trough_msk16) and the
differences for software in the interface (Trough-MSK interface,
trough_msk16). The figures below come from the derivative's layout at commit
73586e1 and the hand-off written from it (Run record "Release 1.1").

Outline, pins and supply
------------------------

===============  ==================================================
die              2642.40 x 1761.48 um (4.655 mm2)
core             2622.24 x 1738.80 um, from (10.08, 11.34) um
signal pins      157 (81 north, 20 south, 56 east)
supply pins      VDD and VSS, the TopMetal2 and TopMetal1 straps
===============  ==================================================

The pins keep A0's edges and layers. The spans below are the pin centres
along each edge in the final layout, measured from the die's lower left
corner.

=====  ======  =============================================  ===================
edge   layer   pins                                           span
=====  ======  =============================================  ===================
north  Metal2  reg_req, reg_write, reg_addr, reg_wdata,       x = 2409 to 2486 um
               reg_ack, reg_rdata, clk_ctl, rst_ctl_n
south  Metal2  clk_core, rst_core_n, scan_en, scan_mode,      x = 819 to 1691 um
               scan_in, scan_out
east   Metal3  vid_frame, vid_line_start, vid_line,           y = 121 to 1533 um
               key_data, key_valid, clk_pix, rst_pix_n
=====  ======  =============================================  ===================

The descriptor SRAM sits at the north end of the east column (x = 1791.84 to
2388.32 um), and the north pins lie east of it, above the register interface.
The clocks enter at clk_core on the south edge (x = 1629.60 um), clk_ctl on
the north edge (x = 2409.12 um) and clk_pix on the east edge
(y = 775.74 um).

The supply grid is A0's, drawn over the larger core:

* TopMetal2: horizontal straps 2.2 um wide across the core, each net every
  75.6 um, 23 for VDD (y = 62.74 to 1725.94 um) and 23 for VSS
  (y = 24.94 to 1688.14 um).
* TopMetal1: vertical straps of the same width and pitch, 35 for VSS and 36
  for VDD. The last VDD strap stands at the core's east edge
  (x = 2631.88 um), 46.34 um from its neighbour.
* Metal5: horizontal stripes 2.2 um wide across every SRAM, each net every
  20 um (82 for each net), joining the SRAM supply pins to TopMetal1.

The chip's grid connects to the TopMetal2 straps, and the abstract obstructs
the whole outline from Metal1 to TopMetal2, as for A0.

Clock insertion delay
---------------------

The insertion delay runs from the clock pin to the clock pin of each sink
(rising edge, ns). It was measured on the final database, each corner in a
session of its own, with the hand-off's parasitics (rcmax at the slow corner,
rcmin at the fast corner) and the func constraints without their OCV
derating. The registers include the spare flops, and clk_ctl reaches no SRAM.

========  ========================  =====  =====  ==============  =====  ==============
clock     sinks                     count  slow   slow            fast   fast
                                           mean   min to max      mean   min to max
========  ========================  =====  =====  ==============  =====  ==============
clk_core  registers                 7,397  2.073  1.984 to 2.246  0.911  0.831 to 0.942
clk_core  SRAM clock pins (port A)  13     1.733  1.654 to 1.946  0.750  0.716 to 0.823
clk_pix   registers                 4,534  1.652  1.566 to 1.806  0.707  0.670 to 0.744
clk_pix   span buffer port B        4      1.300  1.241 to 1.422  0.547  0.529 to 0.590
clk_ctl   registers                 211    0.695  0.672 to 0.701  0.293  0.287 to 0.299
========  ========================  =====  =====  ==============  =====  ==============

On average the SRAM clock pins lead their clock's registers by about 0.34 ns
at the slow corner and 0.16 ns at the fast corner, for hold at the macros.
These figures have another basis than A0's (Clocks, Insertion delay), which
come from the flow's record with nominal extraction and the constraints'
derating, so the two tables cannot be compared line by line. No typical
corner was measured.

IR drop
-------

The sign-off command's static analysis, with the sustained workload's
activity (17.81 mW) and the supplies ideal at the block's 23 TopMetal2 pins
of each rail, gives a worst drop of 0.073% (0.88 mV) over both rails, 0.06%
on VDD (run release-1.1-msk16, Run record "Release 1.1"), against 0.088% for
A0. The flow's own
final report, at the slow corner at 1.08 V with its default switching
activity (78.5 mW, more than four times the workload's power), gives 0.53%
on VDD and 0.29% on VSS, where the same estimate gave 0.40% for A0. Both lie
well inside the 3% limit. The block share of 0.5% proposed for A0 (IR drop)
holds for the derivative by the sign-off figure, and the flow's estimate at
its higher activity exceeds it by 0.03 points, so the chip team should check
the share with the chip's own activity.

Scan chains and spare cells
---------------------------

The derivative has four clk_core chains and three clk_pix chains, where A0
has five and two. The chains are read from the final database.

=======  ========  ================
chain    clock     flops
=======  ========  ================
0 to 2   clk_core  1,850 each
3        clk_core  1,847
4, 5     clk_pix   1,512 each
6        clk_pix   1,510
7        clk_ctl   211
=======  ========  ================

The layout holds 702 spare cells, all unused. Every spare flop is on a clock
tree and a scan chain, which the spare map records.

Hand-off views
--------------

``make msk16_handoff`` writes the views into
``build/msk16/handoff/trough_msk16``. They are made as A0's (Hand-off views),
from the derivative's own final layout and its own constraints, and every
name starts with trough_msk16.

==============================  ==============================================
file                            view
==============================  ==============================================
``trough_msk16.gds``            final layout
``trough_msk16.odb``            final database
``trough_msk16.lef``            abstract
``trough_msk16.v``              netlist without fill cells
``trough_msk16_pg.v``           the same netlist with supply connections
``trough_msk16_slow.lib``       slow corner with rcmax parasitics
``trough_msk16_typ.lib``        typical corner with rcnom parasitics
``trough_msk16_fast.lib``       fast corner with rcmin parasitics
``trough_msk16_rcnom.spef``     extraction with the kit's nominal rules
``trough_msk16_rcmax.spef``     rcnom with every capacitance scaled by 1.12
``trough_msk16_rcmin.spef``     rcnom with every capacitance scaled by 0.88
``trough_msk16_func.sdc``       constraints of mode func
``trough_msk16_shift.sdc``      constraints of mode shift
``trough_msk16_spares.csv``     every spare cell with its master, place,
                                clock, scan chain and position, all unused
==============================  ==============================================

``make msk16_check_views`` reads the views back. The LEF macro, the Liberty
cell, the GDS top cell, the top module of both netlists, the design of the
SPEF files and the current design of both constraint files must each be
trough_msk16. The LEF size must equal the die, the LEF pins must match the
netlists' ports and the Liberty pins, the database must be the final one, and
the spare map must list every spare cell of the netlist as unused. The views
of the build above passed.

Differences from A0
-------------------

=========================  ========================  ========================
item                       A0 and A1                 trough_msk16
=========================  ========================  ========================
name of every view         trough_msk                trough_msk16
die                        2336.16 x 1557.36 um      2642.40 x 1761.48 um
boxes                      12                        16
SRAM macros                10                        13 (8 chord banks,
                                                     4 span buffers,
                                                     descriptor)
north pins                 x = 1585 to 1684 um       x = 2409 to 2486 um
identification (0x804)     reserved, reads 0         reads 0x00000110
scan chains (clk_core,     5, 2, 1                   4, 3, 1
clk_pix, clk_ctl)
spare cells                582, 60 used in A1        702, all unused
power, flow estimate       59.8 mW (run full-2)      78.5 mW
=========================  ========================  ========================

The chip can tell the derivative from A0 and A1 by reading the
identification register, which is a constant. The derivative is a new
layout, so no metal-only relation to A0 or A1 holds, and the chip's fill over
it must be generated for its own layout (Metal fill).

Revision 2
----------

Revision 2 of trough_msk16 is a metal-only stepping of the layout above, made
with the spare cells already placed in it (Trough-MSK block plan,
trough_msk16 revision 2). No cell is added, removed, moved or resized, so the
outline, pins, supply grid, clock tree and every layer below Metal1 are
revision 1's, and only the metal and via layers differ. It adds an option
register at 0x805, and its identification register reads 0x00000210
(Trough-MSK interface, Revision 2).

==========================  ==========================  ==========================
item                        revision 1                  revision 2
==========================  ==========================  ==========================
identification (0x804)      0x00000110                  0x00000210
0x805                       reserved                    options
boxes 12 to 15              keyed as their enable bits  keyed as their enable bits
                            say                         say while upper_boxes is
                                                        set
crossings at column 1920    dropped before the sorter   dropped unless
or beyond                                               keep_off_raster is set
power-up                    resets in any order         rst_core_n and rst_ctl_n
                                                        asserted together
spare cells                 all unused                  those of the netlist edit
                                                        used, the rest unused
==========================  ==========================  ==========================

The chip's software must read the revision code at 0x804 and use 0x805 only
at revision 2 or later, because a write to 0x805 is ignored on revision 1.
At power-up the chip must assert rst_core_n and rst_ctl_n together. The
option bits clear only while both domains are in reset, so a power-up with
one reset leaves them random, and the part can then key boxes 12 to 15 from
random descriptors. After power-up the resets may be used alone as before.
Revision 1 allowed the resets in any order, so a board that moves from
revision 1 to revision 2 must be checked for this rule, also for the exit from
scan test. Where it is broken, software sees random option bits until it
writes 0x805.

Three uses of the register port that were harmless on A1 and revision 1 act
on revision 2 (Trough-MSK interface, Revision 2):

* a register test that writes the reserved address 0x805 sets both option
  bits;
* a write to the words of boxes 12 to 15, also by a memory test over the
  descriptor window, sets upper_boxes;
* a warm reset of both domains clears both bits, after which software
  written for revision 1 keys 12 boxes until it writes boxes 12 to 15 or
  0x805 again.

Software for revision 2 writes 0x805 after any of them.

For the chip, revision 2 is trough_msk16 with a new metal mask set. Its
masks below Metal1 are revision 1's, so a chip that moves from revision 1 to
revision 2 and keeps its own layers below Metal1 needs new metal and via
masks only. The chip's active and poly fill over the block must stay as for
revision 1, and its metal fill over the block must be generated again, as
for A1 (Metal fill).

``make handoff`` writes revision 2's views into
``build/msk16_r2/handoff/trough_msk16``, made as revision 1's from revision
2's own final layout and constraints:

======================  ====================================================
view                    files
======================  ====================================================
database                ``trough_msk16.odb``
layout                  ``trough_msk16.gds``
abstract                ``trough_msk16.lef``
Liberty models          ``trough_msk16_slow.lib``, ``trough_msk16_typ.lib``,
                        ``trough_msk16_fast.lib``
netlists                ``trough_msk16.v`` without supply pins,
                        ``trough_msk16_pg.v`` with them
parasitics              ``trough_msk16_rcnom.spef``,
                        ``trough_msk16_rcmax.spef``,
                        ``trough_msk16_rcmin.spef``
constraints             ``trough_msk16_func.sdc``, ``trough_msk16_shift.sdc``
spare map               ``trough_msk16_spares.csv``, every spare cell with
                        the function that the netlist edit gives it, or
                        unused
======================  ====================================================

Every view keeps the name trough_msk16 and the file names of revision 1, so
the names do not tell the two revisions apart. The chip must take all views
of the block from one revision and never mix views of revision 1 and
revision 2, such as a netlist of one with the GDS of the other.

Revision 2's sign-off figures equal revision 1's within their last digit:
clk_core +1.179 ns, clk_pix +2.421 ns and clk_ctl +8.485 ns of setup at the
slow corner, +0.077, +0.067 and +0.089 ns of hold at the fast corner, 0.073%
of static IR drop and 17.82 mW on the workload (run release-1.2-r2, Run record
"Release 1.2"). The netlist edit uses 44 spare cells and reroutes 104 nets
(Run record "trough_msk16 revision 2 netlist edit"). The clock trees are
revision 1's, so the insertion delays above hold for revision 2.

Stepping B0
-----------

Stepping B0 of trough_msk16 is a new mask set that builds revision 2's design
from the RTL with less power (Trough-MSK block plan, trough_msk16 stepping
B0). It is a drop-in replacement for revision 2: the outline, the pins with
their layers, shapes, places and order, the supply pins, the ports, the port
budgets and the programming model are revision 2's, and its identification
register reads 0x00000210 as revision 2's does. The revision code names the
programming model, which B0 keeps, not the mask set. The chip tells its
steppings apart by its own identification.

Every view keeps the name trough_msk16, because the chip instantiates one
stepping at a time, so B0's views are released in a folder of their own,
``build/msk16_b0/handoff/trough_msk16``, with the file names of the table
above. The chip must take all views of the block from one stepping and never
mix them. Its base layers, netlist, Liberty arcs and parasitics differ from
revision 2's, so a chip that moves to B0 needs a full block mask set and must
time and verify the block again with B0's views.

=============  ===============  ========  ==================================  ======
chip stepping  block stepping   first     views                               0x804
                                release
=============  ===============  ========  ==================================  ======
switcher with  A0               1.0       ``build/handoff/a0``                0x0
12 boxes       A1               1.0       ``build/handoff/a1``                0x0
switcher with  revision 1       1.1       ``build/msk16/handoff``             0x110
16 boxes       revision 2       1.2       ``build/msk16_r2/handoff``          0x210
               B0               1.3       ``build/msk16_b0/handoff``          0x210
=============  ===============  ========  ==================================  ======

``make handoff`` writes every stepping's views, and ``make signoff`` compares
B0's abstract and Liberty pins with revision 2's (``scripts/compare_views.py``).

From Release 1.3.3 every stepping carries a metal-only change of its
layout: the reset pins of the vid_frame and vid_line_start pin registers
move from the pixel reset to tie-high nets, so that a strobe registered on
the first clk_pix edge after the release of rst_pix_n is taken (Trough-MSK
block plan, Line control). The base layers of each stepping are those of
Release 1.3.2, so a chip that already has a stepping's masks takes the
change on the metal and via masks alone. Ports, pins and outline are
unchanged, and four nets of the block are routed anew. The chip must take the views of Release 1.3.3 together with the new
metal masks, and those of an earlier release only with that release's
masks.

B0's figures (run b0-record, Run record "trough_msk16 stepping B0") differ
from revision 2's where the chip sees them as follows:

=======================================  ==================  ==================
item                                     revision 2          B0
=======================================  ==================  ==================
power, workload                          17.82 mW            11.35 mW
setup, slow corner (core, pix, ctl)      +1.179, +2.421,     +1.228, +2.746,
                                         +8.485 ns           +8.408 ns
hold, fast corner (core, pix, ctl)       +0.077, +0.067,     +0.077, +0.085,
                                         +0.089 ns           +0.086 ns
clk_pix insertion at the key output      1.654 ns            1.904 ns
registers, slow corner
clk_core insertion at the registers,     2.073 ns            1.941 ns
slow corner, mean
static IR drop                           0.073%              0.057%
spare cells                              those of the        all 702 unused,
                                         netlist edit used   at revision 1's
                                                             recipe
=======================================  ==================  ==================

Speed grade at 166.7 MHz
------------------------

The speed grade (Trough-MSK block plan, trough_msk16 speed grade at
166.7 MHz) is B0 laid out for a clk_core of 6.000 ns with 0.180 ns of setup
uncertainty. It keeps B0's RTL, outline, pins, ports, port budgets and
programming model, so a chip that runs clk_core at 166.7 MHz can take it in
place of B0, with B0's clk_pix and clk_ctl. It is started, not signed off:
its first layout meets setup and hold at 6.000 ns, but one clk_pix port
register (a scan chain end) is clocked 0.888 ns after the others against
0.5 ns, and it has no hand-off views yet (Run record "B0 speed grade at
166.7 MHz: first full pass"). A chip must not take the grade's views before
its release.

At 6.000 ns a descriptor access takes at most 7, 8 and 9 clk_ctl cycles with
no run, with a run and with a run restarted by a frame start (Trough-MSK
interface, Access latency), one to two cycles fewer than at 7.518 ns. Every
other latency at the register port is B0's.

Open points
===========

* A1 has not been signed off, so its views carry no signed-off figures yet.
* Change 1 awaits approval by the switcher software group.
* The IR drop is static and fed at the block's TopMetal2 pins, and leaves out
  the chip grid. The chip's 2.5% share is for the chip to verify.
* Metal density is not checked and there is no fill in the block.
* LANES = 3 was chosen because the placed instance count is about twice the
  32,000 of the requirements even at the smallest lane count, so the block
  keys 12 boxes instead of 16.
* clk_core's tree rises from its south pin through the bus channel as the
  tree builder placed it. A hand-built trunk was tried and gave more skew, so
  it was dropped (Trough-MSK runs, clock trees).
