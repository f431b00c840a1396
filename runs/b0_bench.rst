=============================================
B0 bench: survivors, read lines and run times
=============================================

Release 1.3 left two mutants of B0's draw alive while the bench was locked,
and the bench could not see a range test that keeps a line too many. The
bench now has a case for each survivor, checks the line of every chord read
on B0, and runs its twelve cases on shorter lines where they allow it. No
RTL, constraint, floorplan or flow changed, so every layout is Release 1.3's.

The changes stand in four places:

================================  =============================================
file                              change
================================  =============================================
``tests/cases/cases.json``        a last frame of reg_port, run by all five
                                  levels, in which a line-done waits behind
                                  another across a clk_pix stop
``msk16/b0/bench_cases.patch``    B0's hold_rewrite disables box 14 between
                                  its runs, and four cases move to 1,007-clock
                                  lines
``msk16/b0/read_ranges.patch``    B0's chord bank model and bench check the
                                  line of every read against the lines of its
                                  box
``msk16/b0/wide_range.sh``        the show-once of a range one line too wide,
                                  beside ``short_range.sh``
================================  =============================================

The interface gained the outcome of a line-done that meets another
(Trough-MSK interface, Requests that meet): the later one waits in clk_core
and follows once the earlier transfer has ended, a still later one replaces
the waiting one, and a line whose line-done is replaced before its load
starts is sent as zeros with late_line set.

Survivors
=========

The first survivor, lane.sv:148 stuck at 0 in lane 3's start case, keeps
blank_line at the value of the line before. Since B0 skips a box outside its
stored lines, no case requested a blank line that lane 3 still held lines
for. Box 14 of hold_rewrite (lane 3) now stands on lines 2 to 11 in the first
run and is disabled in the group that ends the first run, so lines 2 to 11
must be zero during the second run while lane 3 still holds the box's lines
from the first. Lines 2 to 11 of the first frame can meet either run and are
expected as zero or keyed.

The second, handshake_src.sv:62 with '!req' inverted, clears the pending
line-done while the request before it is still up, so the later line-done
is lost. On B0 the 20-clock line of reg_port's second frame has no box to
read, so its line-done had long ended before clk_pix stopped. The new last
frame (no frame start, lines 20 to 23) makes line 20 20 clocks long and
stops clk_pix for 12 us 40 clocks into line 21. Line 22 is then requested
while the lanes still compute line 21, and its line-done is sent while the
one of line 21 waits for clk_pix. Line 22 must be keyed.

=============  =================  ============================================
mutant         caught in          first failure
=============  =================  ============================================
15 (all)       test=reg_port      ``ERROR key mismatch at frame 2 line 22
                                  pair 0 (entry 50, mode 0): expected
                                  003ff003ff, got 0000000000``
107 (control)  test=hold_rewrite  ``ERROR lane 3 bank 0 read box 14 (address
                                  128) at 407337.8 ns on line 2, outside the
                                  box's lines none``
=============  =================  ============================================

Without the read check, mutant 107 fails in hold_rewrite at frame 3 line 2
with ``expected 0000000000, got ffe00ffe00``, so the key check alone also
catches it.

Run b0-bench-cov (``signoff run signoff/trough_msk16_b0.toml --only
lock,design,bench,coverage,mutants -j 4``) on the final patches gave:

==========================  ===================  ====================
figure                      Release 1.3          b0-bench-cov
==========================  ===================  ====================
mutants, all                29 of 30             30 of 30
mutants, control            19 of 20             20 of 20
line coverage               99.45%               99.635% (1091/1095)
branch coverage             98.58%               98.986% (488/493)
bench                       17 of 17             17 of 17
line cycles, key latency    307, 6               307, 6
run cycles                  20,663               20,663
==========================  ===================  ====================

The draw is the same, since it follows the RTL's text. The new last frame
also reaches the two branches of handshake_src.sv at lines 53 and 60, which
no case reached before. Run b0-bench-gates (``--only gatesim`` on Release
1.3's synthesized and final netlists of B0) passed 24 of 24 runs from all
ones and three random starts, with the same read counts as the RTL, and
``scripts/random_start.sh`` passed 36 of 36.

Read lines
==========

A lane's gated clock runs only while the lane works on a line or takes
chord writes, and at least one clk_core edge is missing between two lines.
The chord bank model therefore hands every edge and read to
``chord_fault_pkg``, which splits a lane's edges into bursts at a gap longer
than 1.5 clk_core periods, one burst a line. The bench records its own
strobes, and make_cases.py writes into each case file the requested line of
every video entry and the lines of every box in each run that the lanes may
hold then. A burst's newest candidate is the last entry whose strobe came at
least one clk_pix and four clk_core periods before the burst's first read.
Its oldest candidate is one past the last entry that must already have
started, which is 2 x 656 clk_core + 40 clk_pix + 2 clk_ctl periods, and one
past the candidate of the last burst that read. A reset or a clock stop of
clk_core or clk_pix near an entry lifts the time bound for it. A read whose
box lies outside every candidate's lines fails the run, as does a read that
has no candidate at all.

Reads checked in run b0-bench-cov (a lane's read counts at both of its banks):

=============  ========  ================  ==================  =================
run            checked   one line, one     one line, several   several lines
                         run               runs                (bursts, most)
=============  ========  ================  ==================  =================
workload       57,856    57,856            0                   0
reset_core     15,360    15,360            0                   0
reset_pix      10,880    10,752            0                   128 (1, 2)
reset_ctl      25,216    18,304            6,912               0
disable_box    26,880    26,880            0                   0
frame_phase    3,200     3,200             0                   0
frame_wrap     17,664    17,664            0                   0
hold_rewrite   7,936     6,784             1,152               0
right_edge     17,280    17,280            0                   0
reg_port       11,136    6,016             0                   5,120 (13, 3)
power_up       13,312    13,312            0                   0
status_events  28,288    28,288            0                   0
=============  ========  ================  ==================  =================

The check was seen to fail on a case file without the table and on a table
whose requested line was one off. The shortened and widened copies below
show it on the design. On the workload it added 0.11% of instructions, and
the twelve runs on one core took 34.80 s with it against 34.55 s without.

Show-once copies
================

``make b0_range_checks`` runs ``short_range.sh`` and ``wide_range.sh``, and
both again with ``--equivalent``, which must report that the bench passed
(exit 1). make signoff runs it with B0's own checks. Output of run
b0-range-checks:

::

  short_range: PASS, the bench failed 12 of 12 runs with the range test (line_number < range_last[box])
  wide_range: PASS, the bench failed 12 of 12 runs with the range test ({1'b0, line_number} <= {1'b0, range_last[box]} + 12'd1)
  short_range: FAIL, the bench passed all 12 runs with the range test (range_last[box] >= line_number)
  wide_range: FAIL, the bench passed all 12 runs with the range test !(line_number > range_last[box])

The shortened copy fails on keys, for example ``ERROR key mismatch at frame
0 line 23 pair 0 (entry 23, mode 0): expected fffff00000, got 0000000000
(test right_edge, ...)``. Each of the widened copy's 12 failures is a read
outside its box's lines, for example ``ERROR lane 1 bank 0 read box 5
(address 64) at 513341.6 ns on line 29, outside the box's lines 24 to 28
(test workload, ...)``. The four runs took 76 s.

Run times
=========

Every case that keys a line needs lines of at least 1,007 clocks (8 + 960
+ 38, with one clock to spare, Trough-MSK interface, Video timing).
reset_core, reset_pix, frame_phase and status_events moved to 1,007 clocks
on B0. Line 1 of reset_core's second frame keeps 1,100 clocks, since its
register group does not fit otherwise, and that frame's line 0 takes 1,011
to keep the last pulse of its six-pulse reset sweep inside a descriptor
read. Four lines of reset_pix keep 1,100, since a 100 ns rst_pix_n pulse at
clock 1,020 must end 20 clocks before the next strobe. frame_phase's late
vid_frame moved from clock 1,098 to 1,005, still two clocks before the
strobe. status_events needed 1,100 for a branch of A1's line_cycles_max that
B0 reaches at neither length.

The times below are the shortest of five runs of each case, one at a time,
before and after, with both patches' earlier forms; the simulated times are
exact.

=============  ========  ========  ==============  ==============
run            before s  after s   before, us sim  after, us sim
=============  ========  ========  ==============  ==============
workload       3.11      3.00      1,521           1,522
reset_core     4.01      3.84      1,995           1,833
reset_pix      1.64      1.51      804             750
reset_ctl      3.61      3.52      1,858           1,857
disable_box    4.32      4.28      2,252           2,252
frame_phase    3.53      3.24      1,793           1,643
frame_wrap     2.16      2.05      1,045           1,045
hold_rewrite   3.60      3.53      1,705           1,710
right_edge     2.78      2.79      1,424           1,425
reg_port       1.42      1.48      737             790
power_up       2.79      2.79      1,492           1,492
status_events  2.73      2.60      1,402           1,299
sum            35.70     34.63     18,028          17,618
=============  ========  ========  ==============  ==============

The lines saved 2.3% of the simulated time. About 69% of the video time is
the 20-line run windows after each frame start, which the model keeps
whatever the line length, and the plan's bound on a run's length fixes them.
The sign-off command's own sum depends on the load beside it: 40 s to 46 s in
the runs above with other checks beside them. Run record "Release 1.3.1"
gives every level's figure from the release run.

What is weak or was not run
===========================

* The read check sees only reads that should not happen. A box skipped
  inside its lines is left to the key checks, which ``short_range.sh`` shows.
* The allowed lines are each box's first to last line, as the lane keeps
  them. For a closed outline these are the lines that its chords cross.
* Where an entry's runs differ, the hull of their ranges is allowed (1,152
  reads of hold_rewrite and 6,912 of reset_ctl), and a run that reads
  descriptors while they are written widens every written box. With several
  candidate lines, lines and runs are paired crosswise.
* Only bursts that read move the order bound, so lines shorter than about
  780 clk_pix would give the first reading line after empty lines several
  candidates.
* Reads before the bench has started are not checked.
* The model keeps 20 lines a run window whatever the line length, so at
  1,007 clocks a window is 271 us against the 296 us of the plan's bound of
  39,400 cycles, which eleven cases now rely on. B0 runs for 20,663 cycles.
* hold_rewrite's box 14 lies above line 21, which the interface advises
  software against. It is the only way to put a blank line inside a stored
  range, and the kill depends on the flattener writing lane 3 last in a run.
* reg_port's last frame needs a 12 us clk_pix stop. The new interface clause
  that a still later line-done replaces the waiting one is reached by no case.
* reset_core's 1,011-clock line is a phase fix that a change to earlier lines
  can undo, and the bench prints the count of accesses that waited through a
  pulse without checking it.
* The mutant figures of A0, A1, trough_msk16 and revision 2 with the new
  reg_port frame come from Release 1.3.1's release run.

Bench at the grade's period
===========================

B0's bench with clk_core at 6.000 ns, on a copy of B0's design description
with that period and a scratch configuration that names it, passed 11 of 12
runs. reset_ctl failed in the first descriptor access after a release of
rst_ctl_n::

  ERROR first access after the release of rst_ctl_n, to 0x0e4, acknowledged after 7 clk_ctl cycles, expected at most 6 (test reset_ctl, operation 514 after video entry 81, time 1159325000)

The acknowledge synchronizer of the bridge resets to 1, so an access that
starts on the first clk_ctl edge out of reset is launched one cycle late. In
the bench it takes 5 + floor(8 T / 20) cycles with no run, 7 at 6.000 ns. The
bound held that cycle only in its second term, floor((3 T + 1) / 20), which
is 0 below 6.333 ns. The 1 ns of each term was also less than the two
crossings of the bridge take at the slow corner.

Each term of the bound now takes an allowance A of 2.5 ns: 1.0 ns for each
crossing of the bridge and 0.25 ns for each of the two clock skews between
them (Trough-MSK interface, Access latency). The second term is then at least
1 from 5.833 ns up, and the interface gives the bound for every clk_core
period of 6.000 ns or longer and none below. At 7.518 ns every count stays as
it was. A descriptor access that waited through rst_core_n is acknowledged by
the core side on the tenth clk_core edge after the pin rises, so its count is
now 3 + floor((10 T + A) / 20), which is 6 at both specified periods and 7
from 7.75 ns.

==================================  ==============================================
file                                change
==================================  ==============================================
``tb/trough_msk_tb.sv``             descriptor_bound takes CROSSING_ALLOWANCE_NS
                                    (2.5 ns), and a clk_core period below
                                    SHORTEST_CORE_NS (6.0 ns) fails the run right
                                    after the power-up reset
``msk16/bench_findings.patch``      core_waited_bound in place of the constant
                                    CORE_WAITED_LATENCY, and the line numbers of
                                    the hunks after it
``doc/interface.rst``               Access latency
``scripts/period_bench.py``,        the period scan
``msk16/b0/b0.mk``
==================================  ==============================================

``make b0_src`` applies every patch without a failed hunk and without fuzz.
The seven new lines of the bench move 26 hunks of the later bench patches by
3 to 11 lines, which patch reports as offsets.

Period scan
-----------

``make b0_period_bench`` runs B0's twelve runs at each period of
PERIOD_BENCH_PERIODS with ``signoff run ... --only design,bench`` on a
configuration that ``scripts/period_config.py`` writes for it, and prints a
table. It exits 1 when a run fails or a report cannot be read. Besides
6.000 and 7.518 ns, the list takes 5 ps either side of every period between
them where a floor term steps with A = 2.5 ns: (20 k - A) / (8 + W) gives
6.09375 and 7.34375 ns for W = 8, 6.45833 ns for W = 4 and 7.1875 ns for
W = 0. The term of 3 T steps at 5.833 and 12.5 ns, outside the range.

The scan ran with the bench as committed and on a copy of B0's
sources in the build folder with CROSSING_ALLOWANCE_NS set to 1.0, the
former allowance::

  make b0_period_bench
  make b0_period_bench PERIOD_BENCH_DESIGN=build/scratch/old_allowance/design.json \
      PERIOD_BENCH_DIR=build/scratch/old_allowance/period_bench

The limits are those that the workload printed, with no run and during a
run (W = 0 and 8).

=========  ==========  ========  ==========  ===========================
period ns  limits,     passed    limits,     passed
           A = 2.5               A = 1.0
=========  ==========  ========  ==========  ===========================
6.000      7 / 9       12 of 12  6 / 8       11 of 12, reset_ctl fails
6.08875    7 / 9       12 of 12  6 / 8       11 of 12, reset_ctl fails
6.09875    7 / 10      12 of 12  6 / 8       11 of 12, reset_ctl fails
6.45333    7 / 10      12 of 12  7 / 10      12 of 12
6.46333    7 / 10      12 of 12  7 / 10      12 of 12
7.1825     7 / 10      12 of 12  7 / 10      12 of 12
7.1925     8 / 10      12 of 12  7 / 10      12 of 12
7.33875    8 / 10      12 of 12  7 / 10      12 of 12
7.34875    8 / 11      12 of 12  7 / 10      12 of 12
7.518      8 / 11      12 of 12  8 / 11      12 of 12
=========  ==========  ========  ==========  ===========================

The first scan exited 0 and the second 1 (make's exit 2). Each reset_ctl
failure of the second is the line quoted above. Each scan ran twice, before
and after a change to how the script reads the reports, and gave the same
table both times.
On a design description that names a missing bench file, the scan printed
``not read`` with ``the design check did not pass (error)`` and exited 1. At 6.000 ns the first
descriptor accesses after rst_ctl_n reach the new bound exactly::

  first accesses after a release: rst_ctl_n 7 to registers (at most 1) and 2 to descriptors (at most 7), ...

The W = 0 bound with A = 1.0 is 7 from 7.1925 ns, where the bench's first
access also takes 7, so the former bound fails only below 6.333 ns in the
bench.

At 5.800 ns every run fails at 202 ns, after the power-up reset and before
the first access, and the scan exits 1::

  ERROR clk_core period 5.800 ns is below 6.000 ns, where the interface gives no access latency bound (test workload, operation 0 after power-up, time 202000)

A copy with the count of the waiting rst_core_n row lowered by one
(2 + floor((10 T + A) / 20)) fails reset_core at 7.518 ns::

  ERROR first access after the release of rst_core_n, to 0x0de, acknowledged after 6 clk_ctl cycles, expected at most 5 (test reset_core, operation 403 after video entry 22, time 371065000)

Above 7.518 ns the scan passed at 7.745 and 7.755 ns, where the waiting
row's limit is 6 and 7 and the bench's count is 6 in both. At 8.000 ns
reset_core stops at the deadline of its schedule (``ERROR register steps ran
past video entry 26``), which is a case timed for 7.518 ns and not a latency
check.

Every level at 7.518 ns
-----------------------

After ``make b0_src``, ``signoff run signoff/LEVEL.toml -j 4 --only
lock,design,bench`` passed lock, design and bench for all five levels, each
with 17 of 17 bench items:

=============  ================  ================
level          rtl_simulation_s  key_latency
=============  ================  ================
A0             18.3              5
A1             21.5              5
trough_msk16   29.2              6
revision 2     30.0              6
B0             33.6              6
=============  ================  ================

The runs simulate the same time at 6.000 ns with 25% more clk_core edges.
In the last scan B0's twelve runs took 38.0 s at 6.000 ns and 35.3 s at
7.518 ns, and over both scans 34.8 s to 45.8 s with other work on the
machine, so the grade's bench stands nearer the limit of 40 s than B0's.

B0's ``signoff run signoff/trough_msk16_b0.toml -j 4 --only
lock,design,bench,coverage,mutants`` passed every check, with 99.64% of the
lines (1,091 of 1,095) and 98.99% of the branches (488 of 493) covered and
30 of 30 and 20 of 20 mutants caught.

Read-to-overflow depth
----------------------

The overflow probes count from the clk_core edge on which a lost crossing
sets the lane's overflow register, READ_TO_OVERFLOW edges after the bank
read. The depth is now a property of each level, stated once in the
specification (Trough-MSK block plan, Change 2: sorter-overflow flag: 8 for
A1, 9 from trough_msk16 on, the grade included) and passed to the bench by
each level's design description as a define, read from that table by
``scripts/overflow_depth.py``. The bench gives it no default, and a copy
without it fails to build (``Define or directive not defined:
'`READ_TO_OVERFLOW'``). The reader's self-test refuses 10 bad tables.

``msk16/b0/depth_copy.sh`` first ran on the probes as they stood, with the
depth at 8 and at 10 on a copy of B0, and the bench passed both, because a
read aimed at the interface's bound of 6 clk_ctl edges leaves a cycle either
way. The probes now take turns. An odd-numbered probe reads the bit on the
edge on which it first shows in the design, the 5th clk_ctl edge after the
lane's request, which is the bound itself when a clk_ctl edge falls between
the overflow and the request. An even-numbered probe reads it clear on the
edge before and set two edges later. A case fails unless it holds an odd
probe at the late phase and an even probe with a clk_ctl edge in the cycle
after the request. ``make b0_depth_checks``, part of make signoff, then
gave on status_events, the run that holds the probes::

  depth 8:  ERROR status read acknowledged 5 clk_ctl cycles after a sorter overflow returned sorter_overflow 0, expected 1 (test status_events, operation 437 after video entry 79, time 1136365000)
  depth 10: ERROR status read acknowledged 5 clk_ctl cycles after a sorter overflow returned sorter_overflow 1, expected 0 (test status_events, operation 433 after video entry 78, time 1122805000)

and the copy at B0's own depth of 9 passed, so its script exits 1 as
required. At 6.000 ns status_events also passes at 9 and fails at 8 and 10.
All five levels passed lock, design and bench at 7.518 ns with the change
(A0 17.6 s, A1 23.3 s, trough_msk16 27.0 s, revision 2 33.0 s and B0 34.0 s
of rtl_simulation_s), and B0 kept 99.64% and 98.99% coverage and 30 of 30
and 20 of 20 mutants.

The odd-numbered probes check the edge on which the design shows the bit,
which at the early clk_ctl phase is one edge earlier than the interface's
bound, and the even-numbered ones check that it is still clear one edge
before. Both are tighter than the interface, so a change that moved the
status event by a clk_ctl edge while still meeting the bound would fail
them. Only B0 ran the off-by-one copies, and each run holds 1 to 3 probes of
each kind (1 and 2 at 6.000 ns).

What was not checked
--------------------

* The bench has no delays, so it checks the counts with crossings that take
  no time. A enters only through the bound's arithmetic. The 1.0 ns of each
  crossing and the 0.25 ns skews are for the grade's constraints and its run
  record, and neither was run here.
* The bench holds every access during a run to W = 8, so the W = 4 row and
  its step at 6.45833 ns meet no limit of their own.
* The waiting rst_core_n row counts from the pin. Its allowance covers the
  path from rst_core_n to u_core_reset.stage1, which the constraints bound
  by one clk_core period only. At 6.000 ns the count stays 6 for any
  allowance below 20 ns, but at 7.518 ns only below 4.82 ns, which rests on
  the released layouts' timing of that path. The bench's count reaches 7
  only from 8.000 ns, where reset_core's schedule stops it, so the step of
  the formula at 7.75 ns was seen only as the limit.
* The rst_ctl_n rows also count from the pin, and the path of rst_ctl_n to
  its synchronizer is bounded by one clk_ctl period. No row takes that path
  into account.
* Only B0 ran at other periods. The other four levels ran at 7.518 ns only.
