===========================
Bench from random starts
===========================

Release 1.0 listed as open that the RTL bench fails when the simulator starts
every variable at random, while it passed from the default start and from all
ones, and gate simulation of both netlists passed from random starts.

Cause
=====

The bench held all three reset pins low from time zero. From a random start a
reset synchronizer's output can already be 0 at time zero, so the domain's
reset net never sees a falling edge. In an RTL simulation a register with an
asynchronous reset acts only on that edge, and where its clock is gated off
during the reset it keeps its start value through the whole reset. Silicon
and the kit's cell models act on the reset level, which is why gate
simulation passed.

With the random start of the design in the simulator (seed 4, run
workload), the variable that reaches a checked output is
``u_flattener.u_desc_port.access_done``, which started at 1 with
``access_stage`` at 3'b111. Making only the instance ``u_flattener.u_desc_port``
random reproduces the failure. The stale ``access_done`` finished the first
descriptor write (address 0x001, 0x00000011, at 336 ns) without a write to the
SRAM, and the read-back of 0x001 at 61.025 us returned 0x00009fd8 where
0x00000011 was written. A second family showed in the lanes: with seed 9,
making only ``g_lane[1].u_lane.u_queue`` random fails the run, and with the
whole lane random workload's key differs at frame 0, line 22, pair 50. In
Verilator (``+verilator+rand+reset+2``) seeds 1, 3 and 9 failed every run, and
a probe showed ``core_rst_n`` at 0 from time zero in each.

It is not a fault of the design. Started with every register that has a reset
at 0 and everything else random, registers without reset and SRAM contents
included, all 12 runs pass at 10 Verilator seeds, so no register without reset
reaches an output. The interface therefore lists no limitation of A0 and A1,
and the derivative needs no fix.

Fix
===

The bench's reset pins now start high and fall at 47.7 ns, after every clock
has run a few edges, so each reset synchronizer drives a real falling edge
into its domain. The releases stay at 97.3, 143.4 and 201.8 ns.
``scripts/random_start.sh`` runs every bench run of a design description from
the random starts 4, 9 and 11 of the design, each of which failed the released
bench, and ``make ci`` runs it for A0, A1 and trough_msk16.

=====================================================  =======  =======  =======  =======
runs (seeds 4, 9, 11)                                  A0       A1       A0       A1
                                                       before   before   after    after
=====================================================  =======  =======  =======  =======
workload, frame_wrap, hold_rewrite, right_edge,        F F F    F F F    P P P    P P P
reg_port, power_up
reset_core, reset_ctl, reset_pix, frame_phase          F F P    F F P    P P P    P P P
status_events                                          F F P    F F F    P P P    P P P
disable_box                                            P F P    P F P    P P P    P P P
=====================================================  =======  =======  =======  =======

Before the fix 29 of 36 A0 runs and 30 of 36 A1 runs failed. After it all 36
pass on both, and in Verilator all 12 runs pass at 10 random seeds, all zeros
and all ones, on A0 and A1. trough_msk16's 12 runs pass from the same three
seeds.

Weaknesses: the random start covers three fixed seeds only, and the design
runs from its random state for 47.7 ns before the reset falls.
