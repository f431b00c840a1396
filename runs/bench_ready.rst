=============================
Bench ready for stepping B0
=============================

Stepping B0 of trough_msk16 may skip a box's chord reads on lines that the
box does not cover, and the bench is locked before B0 is built. This record
covers the bench changes made for that: fault words moved within their boxes'
lines, revision 2's open reset cases, and shorter runs. No RTL, constraint or
layout changed, and the final DEFs of A0, A1, trough_msk16 and revision 2
are those of Release 1.2 (Run record "Release 1.2.1").

Fault words within their boxes' lines
=====================================

A fault word stands in for a chord word that only the flattener writes, and
the flattener's chords lie within the lines that their box covers. Release
1.2's cases broke this in three cases, at every level that has them:

==============  ==================================  ===============  ==============
case            faulted boxes                       fault lines      box lines
==============  ==================================  ===============  ==============
right_edge      3 and 10 (seven and eight spans)    2041 to 2044     21 to 23
right_edge      0, 4 and 9 (open last span)         2042, 2043       21 to 23
right_edge      10, revision 2 (18 crossings)       2046             21 to 23
status_events   0, 1, 5, 6, 9, and 12, 13 at 16     24 to 53         21 to 22
                boxes
reset_core      3 (17 crossings before a reset)     2023             21 to 22
==============  ==================================  ===============  ==============

``model/make_cases.py`` now refuses a case in which a fault word crosses a
line that its box's own chords do not cross, in any run that the lanes read
for that line, a disabled box included. On Release 1.2's cases and on a case
with one fault moved it fails::

  $ python3 model/make_cases.py        # Release 1.2's cases.json
  error: right_edge: fault on box 3 at chord 39 crosses line 2041, outside the
  lines (21, 23) that the box covers in a run that the lanes read
  $ python3 model/make_cases.py        # box 10's line-2041 fault moved to 2047
  error: right_edge: fault on box 10 at chord 26 crosses line 2047, outside the
  lines (2015, 2046) that the box covers in a run that the lanes read

The faulted boxes became V shapes (shape "vee") whose tips reach the fault
lines. Their sides run slowly near the top and fast near the tip, so the
crossings of the lines near the tip fall on a few chords at the end of the
first segment and the start of the second. Each fault's chord number was
chosen so that fault words replace every one of the box's own chords that
crosses a fault line, and the fault lines therefore see exactly the
crossings they saw before. Under every rule that applies at each level (A0's,
A1's, and both at revision 2) the crossings offered, kept and lost and the
spans of every fault line are unchanged, with three exceptions:

* The open last spans moved from boxes 0, 4 and 9 on lines 2042 and 2043 to
  box 3 on line 2045 (5 crossings), box 6 on line 110 (5, two of them the
  box's own) and box 10 on line 2045 (3), one in each lane as before.
* The faults on box 3 of set pair at line 21 (reset_core and reset_ctl)
  still offer 17 crossings, keep 16 and lose one, but the box's own crossing
  that is kept is now the one at column 1650, where it was the one at 1750.
  Box 3 keys neither key. As a V from line 21 to line 2023 it gives lane 0
  up to two more crossings on those lines in every case that loads pair.
* status_events loads a set of its own (events), which is pair with the
  faulted boxes replaced by V shapes from line 21 down to the fault lines, so
  its keys on lines 21 to 53 differ. Its overflow probes aim at chord 96,
  where they aimed at chord 46, because the crossings before the probed one
  must lie 16 bank addresses ahead of it.

The twice-wound box and the box whose points reach both ends of the x range,
which right_edge had carried on lines 21 to 23 with most of their chords
replaced by fault words, are keyed whole in hold_rewrite.

Revision 2's open cases
=======================

Revision 2's bench takes the cases that review rows W5 and W10 had left
open (Trough-MSK interface, Requests that meet at revision 2):

* reset_ctl cuts a write of 0 to 0x805 and a write of box 12's attributes
  (the value they hold) with rst_ctl_n in the cycle before each reg_ack was
  due. The interface allows either outcome, so make_cases.py builds the case
  once with the cut writes done and once without, and the bench binds the
  next run's keys and every later read of 0x805 to the outcome that the first
  read after the release shows. Both cuts kept the bits in the RTL run.
* reset_core issues a write to box 12 during a 1.5 us rst_core_n pulse. Its
  reg_ack comes after the release and sets upper_boxes.
* reset_core asserts rst_core_n 5 ns after an rst_ctl_n pulse ends, and
  rst_ctl_n 3 ns after an rst_core_n pulse ends, so that each falls while the
  other domain leaves reset. 0x805 reads 0 after each.
* frame_wrap runs its 72 lines of 16 boxes with keep_off_raster set.

Bench time
==========

Cases whose checks do not need the workload's 1,100-clock lines run at 1,007
clocks, just over the 1,006 that keeps each line on time (reset_ctl,
disable_box, frame_wrap, hold_rewrite, right_edge, reg_port and power_up).
status_events keeps 1,100, because A1's bench needs those lines to reach the
update of line_cycles_max with a report waiting, and reset_core, reset_pix and
frame_phase keep them for the timing of their groups and frame starts.
Revision 2's new reset cases sit in single-line frames wherever no key
follows them. The workload is unchanged, so its activity, revision 2's power
baseline, is the same.

Nearly all the remaining time is the 20-line window that each run takes by
the plan's bound on run length (Trough-MSK block plan, Flattener), since keyed
lines must follow it. The wall time of a run varies by up to half between
identical runs on this machine. The table gives revision 2's runs on an idle
machine, the shorter of two runs of each case, with the bench and cases of
Release 1.2 (commit 83aefe3) before and of commit 1169bca after, in seconds:

==============  =======  =======
case            before   after
==============  =======  =======
workload           2.63     2.69
reset_core         3.41     3.48
reset_pix          1.33     1.29
reset_ctl          2.11     3.04
disable_box        3.99     3.70
frame_phase        2.99     2.94
frame_wrap         1.95     1.79
hold_rewrite       3.23     2.89
right_edge         2.52     2.38
reg_port           1.28     1.36
power_up           2.70     2.48
status_events      2.29     2.38
all twelve         30.4     30.4
==============  =======  =======

The sign-off command's own sum of the runs (rtl_simulation_s) in the release
runs is in Run record "Release 1.2.1". Release 1.2's release run measured
48 s for revision 2, where its working runs had taken 28 to 40 s.

Figures
=======

The changed bench passes at every level, in the release runs of Release
1.2.1 (runs release-1.2.1-A0 to release-1.2.1-r2), with every mutant caught
and coverage at or above Release 1.2's:

==============  ===============  ===============  ============  ===========
level           lines, branches  mutants          gate level    RTL runs
==============  ===============  ===============  ============  ===========
A0              99.41%, 98.93%   30/30, 20/20     pass          22.3 s
A1              99.61%, 99.15%   30/30, 20/20     pass          21.8 s
trough_msk16    99.62%, 99.16%   30/30, 20/20     pass          30.6 s
revision 2      99.62%, 99.17%   30/30, 20/20     pass          34.1 s
==============  ===============  ===============  ============  ===========

Release 1.2 had 99.4% and 98.9% for A0, 99.6% and 99.2% for A1, 99.6% and
98.9% for trough_msk16 and 99.6% and 99.0% for revision 2. No mutant
survived the move of the fault words, so no case was added for one. The
runs of every level from random starts (seeds 4, 9 and 11) passed 36 of 36
each in ``.ci/run`` on a clean clone of commit 9be8a98, which took 845 s
while the release run went on beside it.

Not done
========

* The bench cannot tell the edge at which a box write's reg_ack was due. It
  cuts at cycle 5, since an uncut write outside a run took 6 cycles, and
  prints a note if the write is acknowledged first. A design that set
  upper_boxes one cycle early would pass.
* None of frame_wrap's crossings lies at column 1920 or beyond, so
  keep_off_raster changes no key there. The workload keeps the bit clear,
  because its activity is revision 2's power baseline.
