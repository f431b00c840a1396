====================
Trough-MSK interface
====================

trough_msk is the single level of the Trough-MSK block. It takes the raster
timing of the picture on clk_pix and returns two 10-bit key masks, two samples
a clock, on the same clock. Software loads the spline boxes and reads the
status through a 32-bit register port on clk_ctl. The spline arithmetic, the
chord banks and the lanes run on clk_core. The three clocks are asynchronous
to one another. Number formats, units and crossings are given in the block
plan (Trough-MSK block plan).

The block is delivered in two steppings with the same ports and pins. A1 is a
metal-only change of A0 (Trough-MSK block plan, A1 stepping) that differs in
two points: status bit 5 shows a sorter overflow, and crossings at column 1920
or beyond are dropped, which changes the key at the right edge of the picture.
The text marks what holds for A1 only. Everything else holds for both.

The derivative trough_msk16 is A1 with four lanes, and its revision 2 adds an
option register. Their differences for software are given in the section
trough_msk16 at the end.

Ports
=====

The widths below are those of the default parameters (LANES = 3,
CHAINS = 8). Only scan_in and scan_out depend on a parameter, with a width of
CHAINS.

==============  ===  =====  ============  =====  ===========
port            dir  width  clock         edge   budget (ns)
==============  ===  =====  ============  =====  ===========
clk_core        in   1                    south
rst_core_n      in   1      asynchronous  south
clk_ctl         in   1                    north
rst_ctl_n       in   1      asynchronous  north
reg_req         in   1      clk_ctl       north  in 10.0
reg_write       in   1      clk_ctl       north  in 10.0
reg_addr        in   12     clk_ctl       north  in 10.0
reg_wdata       in   32     clk_ctl       north  in 10.0
reg_ack         out  1      clk_ctl       north  out 10.0
reg_rdata       out  32     clk_ctl       north  out 10.0
clk_pix         in   1                    east
rst_pix_n       in   1      asynchronous  east
vid_frame       in   1      clk_pix       east   in 6.0
vid_line_start  in   1      clk_pix       east   in 6.0
vid_line        in   11     clk_pix       east   in 6.0
key_data        out  40     clk_pix       east   out 5.4
key_valid       out  1      clk_pix       east   out 5.4
scan_en         in   1      static        south
scan_mode       in   1      static        south
scan_in         in   8      chain clock   south
scan_out        out  8      chain clock   south
==============  ===  =====  ============  =====  ===========

An input budget is the delay outside the block from the clock edge to the
pin. It is at most the figure given and at least 0. An output budget is the
setup time that the receiver needs before the next clock edge, and the
receiver's hold requirement is 0. With the setup uncertainty of each clock
taken off, 7.063 ns are left from a vid_* pin to its register, 7.663 ns from
the clk_pix edge to the key_* pins, and 9.4 ns for each reg_* path, clock
insertion delay included. Reset ports are asynchronous and have no budget.
Each scan port is timed against the clock of its chain, with a fifth of that
clock's period outside the block as its input or output budget, in both modes
(1.504 ns on clk_core, 2.694 ns on clk_pix and 4.0 ns on clk_ctl in func,
8.0 ns in shift). Every port is constrained with an sg13g2_buf_4 driver and a
10 fF load.

Resets and test modes
---------------------

Each domain has its own active-low reset (rst_core_n, rst_pix_n and
rst_ctl_n). Assertion acts at once, without a clock. Release passes a
two-stage synchronizer, so the domain leaves reset on the second rising edge
of its clock after the pin rises. The resets may be asserted and released in
any order and alone. Their effects are given in the section Requests that
meet. Revision 2 of trough_msk16 adds a rule for power-up (Resets at
revision 2).

=====  =======  =========  ========================================
mode   scan_en  scan_mode  clocks
=====  =======  =========  ========================================
func   0        0          clk_core 7.518 ns, clk_pix 13.468 ns,
                           clk_ctl 20.0 ns
shift  1        1          every clock at 40 ns
=====  =======  =========  ========================================

The table gives each clock's shortest period (clk_core 6.000 ns in the
166.7 MHz grade). A clock can run slower, and its cycles can vary in length.
Rules and counts within one domain hold at any period. Figures that set one
clock against another or are given in lines or time, such as a run within 20
lines or the shortest line, hold at the table's periods unless their section
gives a range. A clock can stop, low, at any time and for any length. Its
domain then waits, and so does every transfer that it sends or receives,
until the clock runs again. Lines that a stop of clk_core delays are sent as
zeros with late_line.

With scan_mode at 1 the reset synchronizers are bypassed and each reset pin
drives its flops directly. scan_en is also the test enable of every clock
gate. There are CHAINS scan chains, and each chain runs on one clock. The
chains are stitched in the layout, and the RTL drives scan_out with 0.

Key output
----------

key_data carries one pair of columns, 2p and 2p + 1, for each of the two
keys. Key values are unsigned, with 0 for no key and 1023 for full key.

=====  =========================
bits   content
=====  =========================
9:0    key A, column 2p
19:10  key A, column 2p + 1
29:20  key B, column 2p
39:30  key B, column 2p + 1
=====  =========================

key_data has no defined value while key_valid is low.

The key of each box follows the arithmetic of the block plan (Trough-MSK
block plan, Key value). A0 keeps the crossings beyond the right edge of the
picture. A1 drops every crossing at column 1920 or beyond, so the span of a
box that covers column 1919 stays open to the largest x code, and its columns
in the picture take the coverage of the left edge alone.

=========================  ==========================  ========================
right edge xr (column)     A0, columns up to 1919      A1
=========================  ==========================  ========================
xr <= 1919                 ramp of width 2^s at xr     same as A0
1920 <= xr <= 1918 + 2^s   ramp on columns             coverage of the left
                           xr - 2^s + 1 to 1919        edge alone, which is
                                                       full key unless the
                                                       left-edge ramp
                                                       reaches them
xr >= 1919 + 2^s           no ramp at the right edge   same as A0
=========================  ==========================  ========================

Here s is the box's softness code clamped to 10 and 2^s its ramp width.
Even-odd and nonzero fill treat the dropped crossings alike. The A1 rule
awaits approval by the switcher software group (Trough-MSK block plan,
A1 stepping).

Video timing
============

vid_line_start is a strobe, high for one clk_pix cycle at the start of every
line, and vid_line carries the raster line number (0 to 2047) in the same
cycle. vid_frame is a one-clock pulse in the cycle of the strobe of line 0.
Box y coordinates use the same numbering, and line L is sampled at
y = L + 0.5. The three inputs are registered next to their pins, and the
block acts on the rising edge of each registered strobe, so a level that is
held high for longer counts once. The rising edge of the registered
vid_frame sends the frame start.

The block is sized for 1080p60, with strobes 1,100 clk_pix cycles apart and
1,125 lines a frame (Trough-MSK block plan, Sizes and margins). A frame can
have any length up to 2,048 lines, and vid_line can jump. A strobe whose line
does not follow the previous strobe's was not requested. Lines of at least
1,007 clk_pix cycles are keyed at the periods of the mode table (Trough-MSK
block plan, Video timing). A shorter line can be sent as zeros with
late_line.

Every strobe produces one line of key. key_valid is high for 960 consecutive
clk_pix cycles, which carry pairs 0 to 959 (columns 0 to 1919) in order. When
the strobe is registered at the pin by edge E, key_valid is high after edge
E + 8 at the latest. Verification reports this count as the figure
key_latency, and its limit is 8.

The line that follows a strobe is requested from clk_core on the clk_pix edge
after the one that registers the strobe. Line L is requested at the strobe of
line L - 1, modulo 2048, so the first line of a frame is requested only in a
frame of 2,048 lines. A run started by vid_frame ends within 20 lines, and the
lines requested during it are answered with empty spans. Boxes must therefore
lie on line 21 or later. A line is sent as zeros, with key_valid as usual, in
these cases:

==============================================================  =========
case                                                            late_line
==============================================================  =========
a line that was not requested (the first line of a frame, or    not set
after a jump of vid_line)
the first strobe after the release of rst_pix_n, with the       not set
exception given under Reset of one domain alone
chords_valid clear (before the first run, during a run, after   not set
rst_core_n until the next run completes)
a requested line that is not ready at its strobe                set
==============================================================  =========

Register port
=============

Every register port signal is sampled and driven on the rising edge of
clk_ctl. An access runs as follows:

#. The master raises reg_req together with reg_write, reg_addr and, for a
   write, reg_wdata. It holds all four stable and never drops reg_req until
   it sees reg_ack.
#. The block asserts reg_ack for exactly one cycle. For a read, reg_rdata is
   valid in that cycle and only then. A write has taken effect in its register
   when reg_ack is asserted, and a descriptor write has been performed in the
   SRAM.
#. The master then drops reg_req and keeps it low for at least one cycle, so
   that at least one rising edge samples it low, before the next access.

The block registers reg_req next to the pin and starts a new access only after
the registered reg_req has been seen low since the last reg_ack. A reg_req
that stays high after reg_ack therefore never starts a second access.

reg_ack stays low while the logic behind the addressed register is in reset.
No access is acknowledged while rst_ctl_n is asserted, and an access to the
descriptor window waits for the release of rst_core_n and is then performed.
The one exception is a descriptor access that clk_core completed just before
rst_core_n was asserted. Its acknowledge is already crossing into clk_ctl and
can still arrive, with valid read data, within four clk_ctl cycles of the
assertion.
An access that has not been acknowledged when rst_ctl_n is asserted starts
afresh after the release if reg_req is still high. So does an access that was
acknowledged before the assertion, because the reset clears the record of its
reg_ack. The master must drop reg_req so that the third clk_ctl edge after
the pin rises samples it low, or the access runs again. A descriptor write of
such an access may have been performed already.

Access latency
--------------

Latency is counted in clk_ctl cycles from the rising edge that first samples
reg_req high to the rising edge that asserts reg_ack. reg_ack falls on the
next rising edge, whether or not reg_req is still high.

An access to an address of 0x200 or above is answered in clk_ctl and takes
exactly 1 cycle. An access to the descriptor window crosses to clk_core and
back through two-flop synchronizers, and it waits for the cycles in which the
flattener reads the SRAM. Outside a run the flattener does not read it.
During a run it reads for at most 4 consecutive clk_core cycles, or 8 when a
frame start restarts the run in the last of them. With a clk_core period of
T ns and W such cycles, the latency of a descriptor access in cycles is at
most::

    4 + floor(((8 + W) T + A) / 20) + floor((3 T + A) / 20)    with A = 2.5 ns

The bound covers an access whose reg_req is sampled on the second rising edge
after the one that asserted the previous reg_ack, the earliest that the
protocol allows, when the previous access was to the descriptor window too
and its acknowledge is still falling in clk_core. The first term counts the
request's way to the flattener and the acknowledge's way back, and the second
the previous acknowledge falling. Each term therefore crosses once in each
direction, from u_reg_if.bridge_req to u_reg_bridge_core.u_req_sync.stage1
and from u_reg_bridge_core.ack to u_reg_if.u_bridge_ack_sync.stage1. The
allowance A covers both crossings of a term:

=====================================================  =====
part of A                                              ns
=====================================================  =====
request crossing, from the clock pin of the launch     1.00
flop to the data pin of the capture flop, setup
included
acknowledge crossing, measured the same way            1.00
clk_ctl skew, bridge_req against                       0.25
u_bridge_ack_sync.stage1
clk_core skew, u_req_sync.stage1 against ack           0.25
A                                                      2.50
=====================================================  =====

Only the skews within each clock count, because each term starts and ends in
clk_ctl and turns around in clk_core, and the two clocks have no fixed phase.
A crossing that takes longer than its part can be sampled one edge late and
add a cycle beyond the bound.

The bound holds for every clk_core period of 6.000 ns or longer. Every
stepping up to B0 is specified at 7.518 ns, and the 166.7 MHz grade of B0 at
6.000 ns. A slower clk_core only lengthens the descriptor accesses.
Below 6.000 ns no latency is given. The bound gives:

==========================================  ==  ========  ========
descriptor access                           W   6.000 ns  7.518 ns
==========================================  ==  ========  ========
no run active                               0   7         8
run active                                  4   8         9
run active and restarted by a frame start   8   9         11
==========================================  ==  ========  ========

These latencies hold for an access that starts with rst_ctl_n released, and
for a descriptor access also with rst_core_n released and clk_core running.

At 7.518 ns the counts of this table stay the same for any A up to 9.78 ns,
where the term of W = 4 reaches its next step (100 - 12 x 7.518). The
released steppings bound the two crossings only by one clk_core and one
clk_ctl period, and their sign-off timing at slow_1p08V_125C gives them well
inside A. The skews are the differences of the clock arrivals at the two
flops, launch less capture, and every figure is in ns.

=============  =====================  =======  ===========  ========  ========  =====
stepping       run                    request  acknowledge  clk_ctl   clk_core  sum
                                                            skew      skew
=============  =====================  =======  ===========  ========  ========  =====
A0             release-1.3.1-A0       0.710    0.989        +0.005    +0.008    1.711
A1             release-1.3.1-A1       0.770    0.991        +0.005    +0.008    1.774
trough_msk16   release-1.3.1-msk16    0.877    0.810        0.000     -0.023    1.664
revision 2     release-1.3.1-r2       0.876    0.810        0.000     -0.022    1.664
B0             release-1.3.1-b0       0.808    0.831        -0.001    0.000     1.638
=============  =====================  =======  ===========  ========  ========  =====

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After rst_ctl_n rises, the first clk_ctl edge that samples reg_req is the
third rising edge, the first after the domain has left reset. A reg_req held
high through the reset starts its access on that edge. The acknowledge
synchronizer of the bridge resets to 1 and shows the core side's low
acknowledge only from the fourth edge, so a descriptor access that starts on
the third is launched one cycle later than usual. It takes at most
5 + floor(((8 + W) T + A) / 20) cycles. No earlier acknowledge is falling,
and the second term of the bound, which is at least 1 from T = (20 - A) / 3 =
5.833 ns up, holds the extra cycle at every period of 6.000 ns or longer.

After rst_core_n rises, the core side of the bridge leaves reset on the second
clk_core edge, its request synchronizer first samples a request that waited
through the reset on the third, and the acknowledge rises on the tenth. Such
an access is counted from the first clk_ctl edge after the pin rises, and the
path from the rst_core_n pin to u_core_reset.stage1 takes the place of the
request crossing in A, with the clk_core skew between u_core_reset.stage1 and
ack. The constraints bound that path by one clk_core period only, so the
allowance of this row is that bound, the acknowledge crossing and the skew
rather than A. At 6.000 ns the count stays 6 for any allowance below 20 ns,
which the grade's bounds (6.0 ns on the pin, 1.0 ns on the acknowledge,
0.25 ns of skew) cover. At 7.518 ns it stays 6 for any allowance below
4.82 ns, and the released steppings give the pin's path 0.586 ns (A0 and
A1), 0.674 ns (trough_msk16 and revision 2) and 0.593 ns (B0) in the same
runs as above, under 1.6 ns with their acknowledge crossings.

The first access after each release is acknowledged within these cycles:

==========  ================================  ===================================
release     first access                      clk_ctl cycles
==========  ================================  ===================================
rst_ctl_n   register at 0x200 or above        exactly 1
rst_ctl_n   descriptor window                 the bound above
rst_core_n  descriptor window, reg_req first  the bound above
            sampled after the pin rises
rst_core_n  descriptor window, waiting        3 + floor((10 T + A) / 20), counted
            through the reset                 from the first clk_ctl edge after
                                              the pin rises
==========  ================================  ===================================

At the two specified periods these come to:

==========  ================================  ============  ============
release     first access                      6.000 ns      7.518 ns
==========  ================================  ============  ============
rst_ctl_n   register at 0x200 or above        1             1
rst_ctl_n   descriptor window (W = 0, 4, 8)   7, 8, 9       8, 9, 11
rst_core_n  descriptor window, reg_req first  7, 8, 9       8, 9, 11
            sampled after the pin rises
rst_core_n  descriptor window, waiting        6             6
            through the reset
==========  ================================  ============  ============

The rst_ctl_n bound for the descriptor window assumes that the pulse cut no
descriptor access that clk_core is still performing. clk_core finishes such
an access first (Reset of the control domain during an access), which adds
the rest of it to the latency of the first access, and no bound is given for
that case.

Reset of the control domain during an access
--------------------------------------------

rst_ctl_n clears the clk_ctl side of the register bridge at once, while a
descriptor access that has already been passed to clk_core goes on there. With
clk_core running, the core side sees the request fall, finishes the access
without an acknowledge and takes the next access only after that.

If clk_core is stopped across the pulse, the core side cannot see the request
fall. A master that keeps reg_req high is not affected, because the access that
starts afresh after the release is the same one. A master that gives up the
access during the pulse and starts another descriptor access after the release
has that access launched while clk_core is still stopped. Once clk_core runs
again, the outcome depends on how far the core side had taken the given-up
access:

===============================  =========  ==========================================
core side when clk_core stopped  given-up   next descriptor access
                                 access
===============================  =========  ==========================================
request not yet taken            lost       performed and acknowledged as usual
request taken, not acknowledged  performed  acknowledged but not performed. A write is
                                            lost, and a read returns the data of the
                                            last descriptor read before it.
acknowledge raised               performed  launched only once clk_core runs, then
                                            performed as usual
===============================  =========  ==========================================

Every later access is performed as usual. If no other access has been launched
by the time clk_core runs again, the given-up access is either lost or
performed without an acknowledge. Software that can give up an access at
rst_ctl_n while clk_core may be stopped must therefore repeat that access,
with the same address and data, as its first descriptor access after the
release.

Register map
============

reg_addr is a word address of 12 bits, and every register is 32 bits wide.

============  =================  ======  ===========  ======================
address       register           access  reset value  reset by
============  =================  ======  ===========  ======================
0x000-0x1FF   descriptor window  RW      none         none
0x200-0x7FF   reserved           RO      0x00000000
0x800         control            RW      0x00000001   rst_ctl_n
0x801         status             RO, RC  0x00000000   rst_ctl_n
0x802         frame_count        RO      0x00000000   rst_ctl_n
0x803         line_cycles        RC      0x00000000   rst_ctl_n
0x804         identification     RO      0x00000110,  none
                                         0x00000210
0x805         options            RW      0x00000000   rst_ctl_n and
                                                      rst_core_n together
0x806-0xFFF   reserved           RO      0x00000000
============  =================  ======  ===========  ======================

The identification register exists in trough_msk16 only, where it reads
0x00000110 in revision 1 and 0x00000210 in revision 2. In A0 and A1, 0x804 is
reserved and reads 0. The options register exists in revision 2 of
trough_msk16 only, and 0x805 is reserved in every other part.

======  =============================================================
access  meaning
======  =============================================================
RW      read and write
RO      read only, a write is acknowledged and ignored
RC      read only, a read returns the value and then clears it
======  =============================================================

Reserved addresses and reserved bits read 0, and writes to them are
acknowledged and ignored.

Descriptor window
-----------------

reg_addr[8:1] selects the 48-bit descriptor word w (0 to 255) and reg_addr[0]
selects its half. Box b takes words 12b to 12b + 11, that is register
addresses 24b to 24b + 23, and control point k of box b (0 to 11) is word
12b + k. The attributes of box b are therefore at address 24b + 1. Words
12 x BOXES to 255 (addresses 0x120 to 0x1FF with LANES = 3) are stored and
read back but not used.

====  =========  =========  ===========================================  ======
half  data bits  word bits  field                                        access
====  =========  =========  ===========================================  ======
0     15:0       15:0       x of point k, signed Q12.3                   RW
0     31:16      31:16      y of point k, signed Q12.3                   RW
1     15:0       47:32      attributes in word 12b, unused and stored    RW
                            in the other words
1     31:16      none       reserved                                     RO
====  =========  =========  ===========================================  ======

A write changes only the addressed half. The descriptor SRAM has no reset
value. Its contents are random after power-up and survive every reset.

=====  =========  ===========================================================
bits   field      value
=====  =========  ===========================================================
0      enable     1 when the box takes part in the key
1      fill_rule  0 even-odd, 1 nonzero
3:2    combine    0 union, 1 intersect, 2 subtract, 3 add
4      key_a      1 when the box is combined into key A
5      key_b      1 when the box is combined into key B
9:6    softness   ramp width of 2^s pixels, codes above 10 act as 10
15:10  reserved   stored and read back, no effect
=====  =========  ===========================================================

The arithmetic behind these fields is given in the block plan (Trough-MSK
block plan, Number formats). Points and attributes take effect at the end of
the next complete run.

Control (0x800)
---------------

=====  ============  ======  =====  =============================================
bits   field         access  reset  meaning
=====  ============  ======  =====  =============================================
0      flatten_hold  RW      1      1 keeps the chords of the last run, and a
                                    frame start then starts no run
31:1   reserved      RO      0
=====  ============  ======  =====  =============================================

flatten_hold reaches clk_core through a two-flop synchronizer. It does not
stop a run that waits or is active, which goes on to its end.

Status (0x801)
--------------

=====  ===============  ======  =====  =======================================
bits   field            access  reset  meaning
=====  ===============  ======  =====  =======================================
0      flattening       live    0      a run waits for idle lanes or is active
1      hold_taken       live    0      clk_core has taken flatten_hold, and no
                                       run waits or is active
2      chords_valid     live    0      the chord banks hold the result of a
                                       complete run
3      late_line        RC      0      a requested line was not ready at its
                                       strobe and was sent as zeros
4      flatten_overrun  RC      0      a frame start came during a run or its
                                       wait, and the run restarted from box 0
5      sorter_overflow  RC      0      A1 and trough_msk16: a lane's sorter
                                       dropped a crossing that it was
                                       offered, because all its 16 entries
                                       were taken. Reads 0 in A0
31:6   reserved         RO      0
=====  ===============  ======  =====  =======================================

A live bit shows its clk_core level through a two-flop synchronizer. A read
whose reg_ack comes on the third clk_ctl edge after the clk_core edge that
changed the bit, or later, shows the change (from the fourth when the first
stage resolves late). One whose reg_ack comes on the first or second edge
shows the old level. The live bits read 0 for the first cycles after
rst_ctl_n.
The live bits are synchronized one by one, so a read taken while they change
can show a combination that never existed in clk_core. Bits 3 and 4, and
bit 5 in A1, are sticky. An event sets its bit, and a read of status returns
the bit and clears it. The sticky bits are cleared only in the one clk_ctl
cycle in which a status read is answered (status_read in reg_if), the cycle
that ends with the edge that loads reg_rdata and asserts reg_ack. An event
that reaches its bit in that cycle sets it again, so the read returns the old
value and the next read returns 1. An event is therefore never cleared
without being read.

In A1 sorter_overflow is set when a lane offers its sorter a crossing left of
column 1920, negative columns included, while the sorter holds 16 crossings.
That crossing is lost from the key. A crossing at column 1920 or beyond is
dropped in any case and never sets the bit. A0 reads bit 5 as 0 and keeps the
crossings beyond the raster. In revision 2 of trough_msk16 with
keep_off_raster set, the lanes offer crossings at every column, so a crossing
at column 1920 or beyond that finds the sorter full sets the bit as well.

An overflow reaches clk_ctl through a four-phase handshake, and overflows in
several lanes in one clk_core cycle make one event. Overflows that come while
an earlier event is in its handshake are merged into one further event, which
sets the bit again after that handshake. A read taken in between returns 1,
and the next read can return 1 once more for overflows that came before the
first read. Its latency is given under Event latency, counted from the
clk_core edge on which the lane's overflow register takes the lost crossing.

No descriptor can set sorter_overflow. A flattened box gives at most 12
crossings a line (Trough-MSK block plan, Sorting and spans), so only chord
words that the flattener did not write can fill a sorter, for example after a
fault in a chord bank.

Frame count (0x802)
-------------------

=====  ===========  ======  =====  ============================================
bits   field        access  reset  meaning
=====  ===========  ======  =====  ============================================
15:0   frame_count  RO      0      completed runs since rst_ctl_n, wrapping
                                   from 0xFFFF to 0
31:16  reserved     RO      0
=====  ===========  ======  =====  ============================================

Line cycles (0x803)
-------------------

=====  ===============  ======  =====  ========================================
bits   field            access  reset  meaning
=====  ===============  ======  =====  ========================================
15:0   line_cycles_max  RC      0      most clk_core cycles that any line took
                                       since the last read, saturating at
                                       0xFFFF
31:16  reserved         RO      0
=====  ===============  ======  =====  ========================================

A line's count runs from the cycle in which the lanes are started
(lane_start) through the last cycle in which any lane is busy, and both are
counted. Lines answered with empty spans are counted as well, and take 10
cycles. A line that rst_core_n interrupts is not reported. Each count reaches
clk_ctl through a handshake, with the latency given under Event latency. The lanes are designed to finish
a line in at most 656 clk_core cycles, and verification reports the largest
count as the figure line_cycles with that limit.

Event latency
-------------

Every event reaches clk_ctl through a four-phase handshake: late_line,
flatten_overrun, sorter_overflow, the run-done that steps frame_count and each
line count. Events that come while an earlier one is in its handshake are
merged into one further event, which is sent once that handshake has ended.
The latency is counted in clk_ctl cycles from the edge of the source clock
that registers the event. A read whose reg_ack comes that many clk_ctl rising
edges later, or after, shows the event: its sticky bit reads 1 unless another
read has cleared it since, frame_count has stepped, or line_cycles_max holds
at least the count.

================================  =================================  ==============  ==============
event                             registered on                      first event     merged
================================  =================================  ==============  ==============
sorter_overflow                   the clk_core edge on which the     6 (120 ns)      13 (260 ns)
                                  lane's overflow register takes
                                  the lost crossing
flatten_overrun, run-done         the clk_core edge of the event     6 (120 ns)      13 (260 ns)
line count                        the clk_core edge on which the     6 (120 ns)      14 (280 ns)
                                  line's last lane is idle
late_line                         the clk_pix edge two after the     6 (120 ns)      14 (280 ns)
                                  one that registers the strobe at
                                  the pin
================================  =================================  ==============  ==============

The event source raises its request on its next edge, the first
synchronizer stage takes it on the first or second clk_ctl edge after the
event, and the second stage, the event pulse, the register and the read take
one edge each, which makes 6. A merged event is sent only after the
acknowledge of the earlier one has risen and fallen through both
synchronizers. The acknowledge of a clk_pix event returns through clk_pix
synchronizers, and a line count waits one clk_core edge more, because its
source leaves a cycle between two transfers. The figures hold at the mode
table's periods. With clk_core at 6.000 ns the merged clk_core figures are 12
and 13. All of them allow each synchronizer to resolve one cycle late when its input
changes less than 1 ns before its clock edge.

Identification (0x804, trough_msk16 only)
-----------------------------------------

=====  ========  ======  ======  ===============================================
bits   field     access  value   meaning
=====  ========  ======  ======  ===============================================
7:0    boxes     RO      16      box count, 4 x LANES
15:8   revision  RO      1 or 2  revision code of the derivative, 1 for
                                 revision 1 and 2 for revision 2
31:16  reserved  RO      0
=====  ========  ======  ======  ===============================================

The register is a constant, so it reads the same in the first access after
rst_ctl_n as at any later time. A write is acknowledged and ignored.

Options (0x805, trough_msk16 revision 2 only)
---------------------------------------------

=====  ===============  ======  =====  ========================================
bits   field            access  reset  meaning
=====  ===============  ======  =====  ========================================
0      upper_boxes      RW      0      1 lets boxes 12 to 15 take part in the
                                       keys as their enable bits say, 0 keeps
                                       them out whatever their descriptors
                                       hold. Also set by a descriptor write to
                                       0x120 to 0x17F
1      keep_off_raster  RW      0      0 drops crossings at column 1920 or
                                       beyond before the sorter, as in A1. 1
                                       sorts them as in A0
31:2   reserved         RO      0
=====  ===============  ======  =====  ========================================

A write to 0x805 loads both bits from reg_wdata[1:0], so software that
changes one bit writes the other with its current value. The write takes
effect on the clk_ctl edge that asserts its reg_ack, and a read returns the two bits
with 0 in bits 31:2. upper_boxes is also set by a descriptor write to any
address from 0x120 to 0x17F, either half of any word of boxes 12 to 15, on
the clk_ctl edge that asserts that write's reg_ack. A read of those words and
a write to any other descriptor word leave it unchanged. Each bit reaches
clk_core through a two-flop synchronizer a few clk_core cycles after the
reg_ack.

upper_boxes takes effect at the next run. The flattener reads it once for
each of boxes 12 to 15, as it copies that box's attributes. A box that finds
the bit clear is flattened as a disabled box, so its chords are invalid, its
header carries enable 0 and it takes part in neither key. A run that waits or
is active when the bit changes can copy each of boxes 12 to 15 under either
value, so it may key some of them and not others. Every later run follows the
new value. Software therefore changes upper_boxes as it changes a descriptor
(Rewrite).

keep_off_raster takes effect on each crossing as a lane offers it to its
sorter. With the bit set, the right edge of the picture is keyed by A0's rule
(Key output), and crossings at column 1920 or beyond take sorter entries
(Status). Every line that a lane starts after the synchronized bit has changed
follows the new rule. On a line that a lane is processing while it changes,
each crossing at column 1920 or beyond is sorted or dropped on its own. That
line can then show A0's rule in some boxes and A1's in others, and a box with
several such crossings can close its span at any of them.

At the ports, the synchronized bit changes within three clk_core periods
(22.6 ns) of the clk_ctl edge that asserts the write's reg_ack. Every line
requested by a vid_line_start that comes 22.6 ns or more after that edge
follows the new rule, every line whose lanes finished before that edge
follows the old rule, and only the line that the lanes process across it can
mix the two.

Software sequences
==================

Initial load
------------

After power-up flatten_hold is 1 and the descriptors are random, so no run
starts and every line is sent as zeros. The descriptors are loaded as
follows:

#. Write the attributes of every box 0 to BOXES - 1 (address 24b + 1). An
   unused box is written as 0, which disables it.
#. Write the x and y of the 12 points of every enabled box (half 0 of each of
   its words).
#. Write 0 to control to clear flatten_hold.

The next frame start then starts a run. When it ends, chords_valid reads 1,
frame_count steps and the keys show the boxes. The points of a disabled box
and the upper halves of words 12b + 1 to 12b + 11 need not be written.

Rewrite
-------

Boxes are changed while the keys run on the chords of the last run:

#. Write 1 to control to set flatten_hold.
#. Read status until hold_taken is 1. A run that waits or is active at this
   point, including one started by a frame start that was already on its way,
   goes on to its end first, and flattening reads 1 meanwhile.
#. Write the new attributes and points.
#. Write 0 to control to clear flatten_hold.

The next frame start flattens the new descriptors. Descriptors written while
flatten_hold is clear, or before hold_taken has been read as 1, can be
flattened half old and half new. After flatten_hold is cleared, status must
show hold_taken as 0 before flatten_hold is set again, because hold_taken can
still show the 1 of the previous hold for a few cycles.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a register access to the descriptor window and a flattener read of the
       descriptor SRAM in the same cycle
     - The flattener reads first. The access waits for the first cycle in
       which the flattener does not read the SRAM, and reg_ack comes that much
       later.
   * - a descriptor write and a read of the same word
     - They take effect in their order of arrival at the port. The register
       port takes one access at a time, so a read started after a write's
       reg_ack returns the new data. A flattener read of the word in the
       cycle in which a register write arrives returns the old data, because
       the flattener goes first.
   * - a run and the lanes on the chord banks
     - A run waits until every lane is idle (at most 656 clk_core cycles) and
       holds line starts while it waits. A request that arrives meanwhile is
       held, and started once the run has taken the banks. During the run
       chords_valid is clear, and the lanes read no bank and answer every
       request with zero headers. The flattener therefore never writes a bank
       that a lane reads.
   * - the lanes (port A, clk_core) and the renderer (port B, clk_pix) on a
       span buffer
     - The lanes write slot L mod 4 only after the request for line L, and
       the renderer reads slot M mod 4 only after line-done for line M and
       before the strobe of line M. Lines are requested in order, so the
       slot of line M + 4 is written only after the strobe of line M + 3, and
       the two ports never address the same word at once. Their order is
       free. Both ports may access the macro in the same cycle, with either
       clock edge first, and no arbitration is needed. At a frame wrap line
       1125 (never shown) and line 1 share slot 1 one strobe apart. The load
       of line 1125 ends at most 1,006 cycles after the strobe of line 1124
       (8 + 960 + 38), before the strobe of line 0, which requests line 1.
   * - a line request while the lanes are busy
     - The request is held in clk_core, and a newer one replaces a held one.
       A replaced line is not computed, so at its strobe it is sent as zeros
       and late_line is set.
   * - line-done for a line while the line-done of the line before is still
       crossing to clk_pix (for example while clk_pix is stopped)
     - The later line-done waits in clk_core and follows once the earlier
       transfer has ended, and a still later one replaces the waiting one.
       The renderer keeps only the latest line-done that it has not yet
       loaded, so the later line is keyed as usual if its spans are loaded
       before its strobe. A line whose line-done is replaced before its load
       starts is sent as zeros, and late_line is set.
   * - vid_frame during a run or while a run waits for idle lanes
     - The run restarts from box 0 and flatten_overrun is set. chords_valid
       stays clear, and frame_count counts only the run that completes.
   * - vid_frame while flatten_hold is set in clk_core
     - The frame start is ignored and flatten_overrun is not set. A run that
       already waits or is active goes on to its end.
   * - a status event in the cycle in which a read clears its bit (bits 3
       and 4, and bit 5 in A1)
     - The read returns the bit without the event, and the bit is set again
       after the clear, so the next read shows it. A line count that reaches
       clk_ctl in the clearing cycle of line_cycles is kept in the same way,
       and the register then holds that count.
   * - reg_req held high after reg_ack
     - No second access starts, unless rst_ctl_n comes before reg_req falls
       (Register port). The block waits until its registered reg_req
       has been seen low, so a clear-on-read register is never read twice by
       one access.

Reset of one domain alone
-------------------------

An event in flight when its source is reset can be lost, and one in flight
when its destination is reset is delivered after the destination's release.

==========  ==================================================================
reset       effect at the ports
==========  ==================================================================
rst_core_n  A run in progress stops and is not counted. chords_valid and
            flattening read 0, and hold_taken reads 1, because the clk_core
            synchronizer of flatten_hold (u_flattener.u_hold_sync) resets to
            1 and no run can be active. After the release the synchronizer
            takes flatten_hold on the fourth clk_core edge after the pin
            rises, and with flatten_hold clear hold_taken falls on the
            fifth. A frame start, also one whose vid_frame came during the
            reset, can start a run from the sixth edge on, so it always
            meets the synchronized flatten_hold and starts a run exactly
            when flatten_hold is clear. Every line is sent as zeros until a
            run completes after the release. Lines requested shortly
            before or during the reset can be late, and late_line is then
            set. A descriptor access gets no reg_ack until the release, apart
            from one that completed just before the assertion, while the other
            registers answer as usual. The line in progress is not counted in
            line_cycles_max. In A1 a sorter overflow that clk_ctl has not yet
            seen when the reset is asserted can be lost, and one that clk_ctl
            has seen is delivered.
rst_pix_n   key_data and key_valid go to 0 at once, and key_valid stays low
            until the first strobe after the release. That line is sent as
            zeros without late_line, unless it is the line that the last
            strobe before the reset requested and its spans are loaded
            between the release and its strobe; it is then keyed as usual.
            The line that it requests is keyed as usual. vid_* are ignored
            during the reset, so a vid_frame then starts no run. The
            register port is not affected.
rst_ctl_n   No access is acknowledged until the release. flatten_hold returns
            to 1, and late_line, flatten_overrun, frame_count and
            line_cycles_max return to 0, as does sorter_overflow in A1. The
            keys go on from the chords of the last run, a run in progress
            goes on to its end, and no run starts until software clears
            flatten_hold. A run-done, overrun, late_line, sorter overflow
            (A1) or line count in flight is delivered after the release,
            so frame_count or a sticky bit can change right after it for
            something that happened before it.
==========  ==================================================================

trough_msk16
============

trough_msk16 is A1 built with four lanes (LANES = 4), so it keys 16 boxes with
four crossing lanes, eight chord banks, four span buffers and one descriptor
SRAM. It has the ports, clocks, port budgets, resets and register port of A1,
with scan chain 4 on clk_pix instead of clk_core (Scan chains below).
Crossings at column 1920 or beyond are dropped and status bit 5 shows a sorter
overflow, both as in A1, and revision 2 can restore A0's rule at the right
edge (Options). Each lane still takes four boxes, and the 656-cycle
line limit is unchanged.

For software it differs from A0 and A1 in these points:

* Boxes 0 to 15 take part in the key. They use descriptor words 0 to 191
  (addresses 0x000 to 0x17F). Words 192 to 255 (addresses 0x180 to 0x1FF) are
  stored and read back but not used.
* The initial load must also write the attributes of boxes 12 to 15, as 0
  for an unused box. Software written for A0 or A1 does not write them, so
  after power-up revision 1 flattens and keys boxes 12 to 15 from random
  descriptors, and revision 2 keys them once upper_boxes is set. Software
  must read 0x804 before the initial load and load all
  the boxes that its box count gives, 16 on trough_msk16.
* line_cycles_max reads one cycle a box, 4 a line, higher than on A1 for the
  same boxes, because each box takes one cycle more in the lanes (Trough-MSK
  block plan, Derivative trough_msk16).
* The identification register at 0x804 reads 0x00000110 on revision 1 and
  0x00000210 on revision 2 (16 boxes, revision code 1 or 2). A0 and A1 read 0
  there, so a nonzero value identifies the derivative and gives its box count
  and revision.

Scan chains
-----------

trough_msk16 has four clk_core chains and three clk_pix chains, where A0 and
A1 have five and two. Each scan port runs on the clock of its chain and has
the budget of the scan ports (Ports).

=====  ========  =====
chain  clock     flops
=====  ========  =====
0      clk_core  1,850
1      clk_core  1,850
2      clk_core  1,850
3      clk_core  1,847
4      clk_pix   1,512
5      clk_pix   1,512
6      clk_pix   1,510
7      clk_ctl   211
=====  ========  =====

Revision 2
----------

Revision 2 of trough_msk16 is a metal-only stepping of revision 1 (Trough-MSK
block plan, trough_msk16 revision 2). It has the ports, clocks, port budgets
and registers of revision 1 and adds the options register at 0x805
(Options). With both option bits at 0 it keys boxes 0 to 11 and drops
crossings at column 1920 or beyond, as A1 does.

=======================  ==========  ======================
part                     0x804       0x805
=======================  ==========  ======================
A0 and A1                0x00000000  reserved, reads 0
trough_msk16 revision 1  0x00000110  reserved, reads 0
trough_msk16 revision 2  0x00000210  options
=======================  ==========  ======================

Software tells the revisions apart by the revision code in bits 15:8 of 0x804
and uses 0x805 only when the code is 2 or higher. On revision 1 a write to
0x805 is acknowledged and ignored, so there a box is dropped by clearing its
enable bit, and change 1 cannot be undone.

Software written for an earlier part behaves as follows on revision 2:

* Software written for A0 or A1 that loads boxes 0 to 11 only and never
  writes 0x805 or the words 0x120 to 0x17F keys 12 boxes out of a reset of
  both domains, whatever those words hold, with A1's rule at the right edge.
* A1's interface allows a write to the reserved address 0x805, which it
  ignores. On revision 2 such a write, for example by a register test that
  writes all ones, sets both option bits, so boxes 12 to 15 are keyed from
  whatever their words hold and the right edge follows A0's rule. A memory
  test over the descriptor window sets upper_boxes in the same way. Software
  that does either must write 0 to 0x805 afterwards on revision 2.
* Software written for revision 1 loads all 16 boxes, and its writes to boxes
  12 to 15 set upper_boxes, so the part keys 16 boxes without a write to
  0x805.
* A1's interface calls the words of boxes 12 to 15 stored and unused, and
  0x805 reserved. Revision 2 gives both a meaning. A1 software that keeps
  its own data in those words sets upper_boxes by writing them, and the part
  then keys boxes 12 to 15 from that data. Such software must afterwards
  write 0 to bit 0 of 0x805 or clear the enable bits of those boxes.

Resets at revision 2
--------------------

The option bits are cleared by a reset of the core and control domains
together and kept by a reset of either alone, as the descriptor SRAM and the
chords of the last run are kept. rst_pix_n does not reach them. After a
reset of both domains, also a warm reset of the chip, boxes 12 to 15 are
keyed again only once software writes one of their words or 0x805. Software
written for revision 1 that only clears flatten_hold after such a reset keys
12 boxes on revision 2 where revision 1 keys 16. The same holds when the two
domains are in reset at overlapping times although their pins were not, as
with rst_core_n pulsed while clk_core is stopped and rst_ctl_n pulsed before
clk_core runs again. A domain is in reset from the assertion of its pin to the
second rising edge of its clock after the pin rises (Resets and test modes).

=================  ===========================================================
reset              effect on the option bits
=================  ===========================================================
rst_core_n alone   Both bits keep their values, and 0x805 is read and written
                   as usual during and after the reset. Their copies in
                   clk_core read 0 during the reset and show the bits again
                   from the fourth clk_core edge after the pin rises, before
                   the sixth, from which a run can first start. The first run
                   after the release and the lines after it therefore follow
                   the kept bits.
rst_ctl_n alone    Both bits and their copies in clk_core keep their values,
                   so a run in progress and the keys go on under them. No
                   access reaches 0x805 until the release.
both together      Both bits clear as soon as both domains are in reset, in
                   either order, and stay 0 until software sets them. This
                   also holds when one pin is asserted while the other domain
                   is still leaving reset. When the two domains are in reset
                   together for only an instant, as when one pin is asserted
                   at the moment the other domain leaves reset, the bits can
                   either keep their values or clear.
power-up           rst_core_n and rst_ctl_n must be asserted together, so
                   that both bits start at 0. A power-up that asserts only
                   one of them leaves the bits random.
=================  ===========================================================

0x804 and 0x805 are registers at 0x200 or above, so the first access after
the release of rst_ctl_n takes exactly 1 cycle (Access latency), and
rst_core_n does not delay an access to them. In the first access after any of
these resets 0x804 reads 0x00000210. 0x805 reads the kept bits after a reset
of one domain alone, and 0 after both together unless software has written it
since.

Requests that meet at revision 2
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a write to 0x805 and a descriptor write to 0x120 to 0x17F
     - They cannot complete in the same cycle, because the register port
       takes one access at a time and a descriptor write holds it until its
       reg_ack. upper_boxes takes the value of the later one. A descriptor
       write after a write of 0 to 0x805 sets the bit again, and a write of
       0 after the descriptor write clears it.
   * - rst_ctl_n and a write to 0x805
     - A write whose reg_ack would have come two or more clk_ctl edges after
       the assertion has not changed the bits. One whose reg_ack was due on
       the first clk_ctl edge after the assertion may or may not have
       changed them, because the assertion reaches the pin registers
       asynchronously. If reg_req is still high after the release, the write
       starts afresh.
   * - rst_ctl_n and a descriptor write to 0x120 to 0x17F
     - A write whose reg_ack would have come two or more clk_ctl edges after
       the assertion has not set upper_boxes, though it may already have been
       performed in the SRAM. One whose reg_ack was due on the first edge may
       or may not have set it. The write that starts afresh after the release sets it. A write
       that is acknowledged but not performed, after an access given up while
       clk_core was stopped (Reset of the control domain during an access),
       sets upper_boxes all the same.
   * - rst_core_n and a descriptor write to 0x120 to 0x17F
     - upper_boxes is set with the write's reg_ack. That comes after the
       release, or during the reset for a write that clk_core completed just
       before the assertion (Register port).

Stepping B0
-----------

Stepping B0 is a new mask set with revision 2's ports, pins, clocks, port
budgets and registers (Trough-MSK block plan, trough_msk16 stepping B0). It
reads 0x00000210 at 0x804, since its programming model is revision 2's, and
0x805 and every rule of the sections on revision 2 hold for it unchanged.

The one change visible at the ports is timing within the limits above: each
lane skips the chord reads of a box whose lines do not include the requested
line, so a line takes fewer clk_core cycles than on revision 2 and the
line-cycle report at 0x803 reads lower. A skipped box takes 3 cycles in its
lane instead of the 70 of a box whose chords all miss, so a line on which
every box is skipped reads 14 (282 on revision 2). A box that is read takes
the cycles that it takes on revision 2. The bound of 656 cycles, the key
latency of at most 8 clk_pix cycles and the order of every event are
unchanged. Software that needs to tell B0 from revision 2 must use the chip's
own identification.
