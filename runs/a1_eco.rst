======================
A1 metal-only change
======================

A1 is built by ``eco/eco.tcl`` on A0's final database (``make a1_eco``). The
script finds every object by query, wires 60 spare cells (24 gates for
change 1, 24 gates and 12 flops for change 2), gives the spare flops' output
nets the names of the RTL registers they become, destroys the wires of the
122 nets whose pins changed, routes them again incrementally and checks that
the cell count is unchanged. Antennas may be cured only by metal bridges
(``detailed_route -bridge_antennas``), so no diode is added. The stock final
steps then extract the layout and write A1's DEF, netlist and GDS. From A0's
final database the whole change takes about 10 seconds::

  [INFO ECO-0021] change 1: 3 lanes, 24 spare gates
  [INFO ECO-0022] change 2: 60 spare cells in use
  [INFO ECO-0032] 122 nets to route again
  [INFO DRT-0199]   Number of violations = 24.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ECO-0033] antenna violations after routing: 0

The spare cells and their connections are listed in the block plan (A1
stepping, Netlist edit) and, with place, clock and scan chain, in the
spare-cell map of ``make handoff``.

Faults found on the way
=======================

The first equivalence runs of the changed layout against the patched RTL
gave no answer (the equivalence checker's exit 2). With the new flops named after their RTL
registers in a copy of the netlist, the equivalence checker showed one point that differed,
the data input of reg_rdata[5]. The read term had taken the output of the
bridge acknowledge synchronizer as bridge_ack. That synchronizer resets to 1,
and the scan flop has a reset but no set, so synthesis stores its complement.
The term now takes that output as !bridge_ack, which costs one more gate in
the reg_if cluster (9 instead of 8). The proof of the layout's own netlist
then passed in about a minute.

The first A1 constraint patch, meant to add the bounds of the new crossing,
also dropped the line-control crossing bounds below it, and it named each end
of the new crossing by its RTL and its layout name, one of which each netlist
lacks. A whole trial sign-off of that layout (run a1-trial, scratch build of
commit 2593fc8 with the patches of that time, 36 minutes) ended::

  FAIL  slack   setup/func/slow_1p08V_125C: -2.2061 ns (at least 0),
        u_line_ctl_core.u_done_src.req_data[7]$_DFFE_PP_/Q to
        u_line_ctl_pix.u_done_dst.data[7]$_DFFE_PP_/D; 28 of 19862 endpoints miss
  FAIL  sdc     read/func: crossings.sdc:97: instance 'u_sorter_overflow_src.req$*' not found
  ERROR record  runs/signoff.csv has no row for trough_msk-a1
  SIGNOFF FAIL trough_msk-a1 (not signed off): 27 passed; failed: slack, sdc, record

Every other check passed, DRC, LVS and frozen among them (frozen: 0 cells
added, removed, resized or moved, 139 nets rerouted). The patch now adds the
two bounds after the others and names each end both ways with
``get_cells -quiet``, and the record comes from the release run.

The ECO first read A1's constraints as if the clocks were ideal, so the
constraints that it wrote for the later steps had port budgets without their
reference pins, and the flow's own record of A1 read hold -0.533 ns at clk_pix
input ports, where A0 reads +0.073 ns. Sign-off reads the modes' own
constraints and was not affected. The ECO now reads them with the trees
built, as the A0 flow does after its tree step, and A1's record reads hold
+0.054 ns (clk_core), +0.094 ns (clk_ctl) and +0.069 ns (clk_pix), setup as A0,
and 1.890 ns for the sorter loop (A0 1.883 ns).

Timing of the touched endpoints
===============================

``eco/endpoints.tcl`` times the same endpoints on A0 and A1 (func mode, one
corner a session, the hand-off extraction at max RC for the slow corner and
min RC for the fast). Slack in ns:

======================================  ========  ========  ========  ========
endpoint                                setup A0  setup A1  hold A0   hold A1
======================================  ========  ========  ========  ========
lane 0 insert enable                    3.486     2.969     0.434     0.487
lane 1 insert enable                    3.254     2.644     0.428     0.460
lane 2 insert enable                    3.042     2.314     0.529     0.586
lane 0 sorter loop (entry to entry)     2.088     2.075     0.188     0.188
lane 1 sorter loop                      2.245     2.242     0.184     0.184
lane 2 sorter loop                      1.658     1.666     0.187     0.187
lane 2 sorter entries, every path       0.974     0.981     0.265     0.265
lane 0 head_valid                       3.486     3.244     0.286     0.264
lane 2 head_valid                       3.042     2.454     0.255     0.299
reg_if status_read                      16.291    15.943    0.396     0.433
reg_if reg_rdata[5]                     18.881    18.449    0.264     0.293
lane flag flops (overflow)              none      4.786     none      0.318
bridge cluster flops                    none      5.235     none      0.180
reg_if cluster flops                    none      15.943    none      0.178
======================================  ========  ========  ========  ========

The gate of change 1 sits on head_valid ahead of the insert enable's NOR2B,
so the path from the head register to the enable loses 0.5 to 0.7 ns and
keeps at least 2.3 ns, while the loop from entry to entry is unchanged
within 0.013 ns. The tap of change 2 on entry_valid[15] adds one AND2 input
to that net. The paths into the sorter entries include those from the head
register's column through the compare, which keep 0.974 ns in A0 at max RC
and 0.981 ns in A1. Every new flop-to-flop path meets hold at the fast
corner by at least 0.178 ns without a buffer. The crossing's two synchronizer
inputs are bounded by set_max_delay and left out of hold (20 ns from the
bridge to reg_if, 7.518 ns back).

Sign-off runs of A1
===================

=============  ========  ====================================================
run            commit    result
=============  ========  ====================================================
a1-trial       2593fc8+  whole run: FAIL on slack (-2.206 ns), sdc and record;
                         27 checks passed, DRC with the extra rules among them
a1-record      58601c9   ``--record`` with the checks that give the recorded
                         figures: PARTIAL, 11 passed
release-A1     5e3deb1   whole run with ``--release``: SIGNOFF PASS, 30 passed
=============  ========  ====================================================

The release run's figures and the own checks that followed it are in Run
record "Release 1.0".
