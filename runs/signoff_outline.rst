==========================================
Sign-off with the outline among the goals
==========================================

The locked limits gained the outline fixed at RTL freeze as a goal on
die_area_um2, between 3,636,000 and 3,640,000 um2. At the commit that carries
them (eda6610) ``make clean`` and ``make gds`` rebuilt the layout, and a whole
``signoff run signoff/trough_msk.toml --record`` ran on it (run signoff-3,
53 minutes, most of it in DRC with other work on the machine). The layout came
out equal to that of run full-2 to the byte of the DEF, and the run ended::

  PASS  goals   ... die_area_um2/min  3.6382e+06 (at least 3.636e+06)
                ... die_area_um2/max  3.6382e+06 (at most 3.64e+06)
  SIGNOFF PASS trough_msk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The pending list is empty. The record wrote the same 15 figures as before, so
``runs/signoff.csv`` did not change. The own checks (scan shift, four-state
reset check, layout targets, descriptor pins and their self-tests) passed on
the same build.

=====================================  ==============================
figure                                 value
=====================================  ==============================
setup slack, func, slow corner         +0.935 ns
setup slack, shift, slow corner        +1.641 ns
hold slack, func, fast corner          +0.069 ns (chord data into a
                                       chord bank's A_DIN)
hold slack, func, slow corner          +0.125 ns
die area                               3,638,242 um2
power, IR drop                         14.32 mW, 0.088%
lines, branches                        98.6%, 97.9%
mutants caught, in control             96.7%, 80.0%
bench time (12 runs)                   36.2 s of 40, machine loaded
=====================================  ==============================

Endpoints that A1 touches
=========================

A1 adds no buffer, so a touched endpoint must keep its margin through the
rerouting alone. ``eco/endpoints.tcl`` times them on the A0 layout in func
mode, one corner a session, with the hand-off extraction at the corner's RC
(``make build/a1/endpoints_a0_slow.txt`` and ``_fast.txt``). A row is the worst
path through or into the named point. Spare flops have their D tied in A0, so
only their clock arrival is shown.

======================================  ==============  ==============
endpoint                                setup, slow     hold, fast
======================================  ==============  ==============
lane 0, 1, 2 insert enable              3.486, 3.254,   0.434, 0.428,
                                        3.042           0.529
lane 0, 1, 2 sorter entries             1.329, 1.189,   0.257, 0.261,
                                        0.974           0.265
lane 0, 1, 2 sorter loop (entry to      2.088, 2.245,   0.188, 0.184,
entry)                                  1.658           0.187
lane 0, 1, 2 head_valid                 3.486, 3.254,   0.286, 0.292,
                                        3.042           0.255
reg_if status_read                      16.291          0.396
reg_if read_strobe                      15.921          0.367
reg_if reg_rdata[5]                     18.881          0.264
======================================  ==============  ==============

Clock arrival at the spare flops that change 2 takes, fast corner: lane
clusters 0.616 to 0.742 ns, bridge 0.657 to 0.728 ns, reg_if 0.175 to
0.197 ns. The bridge flops see the same arrival within 0.002 ns and the
reg_if flops within 0.004 ns, so a synchronizer built of two of them needs no
delay in its wire.

The smallest hold margin of a touched endpoint is 0.184 ns (the sorter
loop). Rerouting a touched net lengthens it or keeps its length: a load is
added and no wire is shortened on purpose. A detour of a few hundred microns
adds some tens of picoseconds at the fast corner, which only helps hold and
costs less than the setup margins above. So A1 closes setup and hold by
routing alone, and the closure is checked on A1's layout with the same script
(Run record "A1 metal-only change"). Had a margin been smaller than a detour, the plan was
to route that net first (``detailed_route -first_nets``) and, if needed, to
pass the signal through a spare gate of the nearest grid cluster.
