========================
Trough-MSK design review
========================

The block plan (Trough-MSK block plan) was reviewed twice before the RTL. The
first review raised R1 to R13 and the second S1 to S4. The fixes are carried
by the block plan and by the interface (Trough-MSK interface), except those
of R4 and R10, which belong to the layout and are recorded here.

The open points of the first pass to GDS were reviewed next (P1 to P4). The
metal-only change that R4 prepared has since been made as the A1 stepping
(Trough-MSK block plan, A1 stepping). Its plan was reviewed a third time, from
the requirements, the block plan and the interface alone (F1 to F13). The
cases that were worked through while A1 was planned are listed with that
review (T1 to T5). The derivative trough_msk16 was reviewed before its work
began (D1 to D5) and again from its specification (R16-1 to R16-18), and both
reviews are in the section Fourth review: trough_msk16. Its metal stepping,
revision 2, was reviewed before its work began (V1 to V4) and again from its
specification (W1 to W13), in the section Fifth review: trough_msk16
revision 2. The findings of the review of Release 1.1 (F8 to F12) are in the
section Review of Release 1.1; they continue the numbering of the review of
Release 1.0, not that of the third review.

Serious findings would have given a wrong key, a lost or false status event,
or a block that cannot be built or changed as planned. Minor findings are
wrong margins or reasons that change no function. The review of the first
pass and the third review use a finer scale: high for a wrong function or a
sign-off failure, medium for a gap in the specification or its verification,
and low for wording or a missing figure.

Testbench runs are named by their +test argument in the block testbench
(trough_msk_tb). Every run named in the first two reviews exists and passes
on the RTL and, in the sign-off command's gate simulation, on the synthesized
and routed netlists. With the access timing of P1 the bench passes on the
RTL. The runs named for A1 are those of A1's testbench, which is A0's with
A1's patches applied. They pass on A1's RTL and, in the gate simulation of
the Release 1.0 sign-off run of A1, on A1's synthesized and routed
netlists. Layout and sign-off runs name their run record or sign-off check.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A disabled box kept its chords from the last run in the banks, and the
       lanes had no attributes of their own to leave it out, so the box stayed
       in the key.
     - serious
     - The flattener writes every box on every run, with valid clear in each
       chord of a disabled box, and copies the attributes into a per-box
       register in the lane.
     - disable_box: a box is enabled for one frame and disabled,
       and its key is gone in the next frame.
   * - R2
     - Chord banks that were half written when the core was reset, or random
       after power-up, were read by the lanes and turned into key.
     - serious
     - chords_valid is cleared by rst_core_n and at the start of every run,
       and set at its end. While it is clear the lanes answer with empty
       spans.
     - reset_core: rst_core_n alone during a run, then every line
       zero until the next complete run. The sign-off gate simulation of the
       synthesized and routed netlists from random and all-ones memories.
   * - R3
     - A frame start could hand the banks to the flattener while a lane was
       still reading them.
     - serious
     - A run starts only when every lane is idle, which takes at most 656
       clk_core cycles.
     - frame_phase: vid_frame at several phases within a line.
   * - R4
     - The spare cells held too few clk_ctl flops for the expected
       metal-only change that adds a sticky sorter-overflow bit to status,
       so the change could not be made in metal.
     - serious
     - At least six clk_ctl spare flops in reg_if and four clk_core spare
       flops at the core side of the register bridge. The status decode and
       read strobe nets are kept by name.
     - The spare clusters of the block plan (Scan and spare cells), held in
       every layout by the layout check. The A1 change uses only placed
       spares. In A1's Release 1.0 sign-off run the frozen check found
       0 changes in base_layers, placement, clock_tree, ports, pins,
       pin_order and outline, and cells_added, cells_removed, cells_resized
       and cells_moved were 0 (Run record "A1 metal-only change").
   * - R5
     - Toggle crossings read a reset of one side as an event, so a status
       read after a one-domain reset showed an event that never happened.
     - serious
     - Four-phase handshakes that return to idle after a reset of either
       side.
     - reset_core, reset_pix and reset_ctl: each reset alone after
       an odd and after an even number of events, then a status read with no
       false bit.
   * - R6
     - The numbering of vid_line, the line requests and the box y
       coordinates was not fixed, so a box could lose or shift lines, and
       late_line was raised for lines that nobody had requested.
     - serious
     - vid_line is the raster line, 0 with vid_frame, and box y uses the same
       numbering. late_line is raised only for a requested line that is not
       ready.
     - frame_wrap: two frame wraps, with the key checked on the
       first box line and late_line clear.
   * - R7
     - The time that the lanes take for a line could not be measured from the
       ports, so the line budget could not be checked.
     - serious
     - A clk_core counter runs from the start of a line in the lanes to
       line-done, and its maximum is kept in line_cycles_max, cleared on
       read.
     - workload: reads line_cycles and prints FIGURE line_cycles,
       and the goal bench_line_cycles holds it to 656.
   * - R8
     - Software that rewrote a box during a run could get the box flattened
       from half old and half new points.
     - serious
     - flatten_hold keeps the chords of the last run while software rewrites
       the descriptors. Status shows flattening, and frame_count counts the
       runs.
     - hold_rewrite: a box rewritten across a frame start, with and
       without flatten_hold.
   * - R9
     - An open span was closed at column 1920, so the soft edge of a box that
       runs past the right edge ramped down inside the picture.
     - serious
     - An open span is closed at the largest x code (32767).
     - right_edge: a box across the right edge, on A0 and on the
       patched RTL.
   * - R10
     - Five lanes did not fit the stacked floorplan.
     - serious
     - The descriptor SRAM is placed above the span buffer column. Five lanes
       need bands of about 310 um and must be shown to route before they are
       chosen.
     - Run record "Lane count from cell count": the first floorplan at
       LANES = 3 overflowed by 11,891 tracks, and wider lane and bus
       channels brought global route overflow to 0 (run full-2). With setup
       repair at placement (run full-3) 7 tracks remain, which detailed
       routing clears without a violation.
   * - R11
     - The chord bank read path was budgeted with 0.1 ns of setup, but the
       capture register is a scan flop that needs 0.33 ns.
     - minor
     - The budget for the wire and the clock skew is 1.39 ns instead of
       1.62 ns.
     - Timing of the bank read paths after placement and routing (run
       full-2 and the sign-off slack check).
   * - R12
     - The early macro clock was justified by setup on A_MEN and A_WEN, which
       in fact have a positive setup of up to 0.97 ns.
     - minor
     - The early clock serves hold on A_DIN, A_BM and A_ADDR. A_MEN and A_WEN
       come straight from flops and are budgeted against the early clock.
     - Timing at both corners after the clock tree (run full-2 and the
       sign-off slack check).
   * - R13
     - The fast corner called for an SRAM view at -40 C, which the PDK does
       not have.
     - minor
     - The fast corner pairs the cells' fast_1p32V_m40C with the SRAMs'
       fast_1p32V_m55C.
     - The sign-off corners check.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The register port did not say how one access ends and the next
       begins. A reg_req still high one or two cycles after reg_ack could
       start a second access, which read a clear-on-read register twice,
       lost an event or ended a later access early.
     - serious
     - reg_req must be low for at least one clk_ctl cycle between accesses,
       and the block starts a new access only after its registered reg_req
       has been seen low.
     - reg_port.
   * - S2
     - flatten_hold did not stop a run in progress, so a box rewritten during
       the run could be flattened half old and half new and then held.
     - serious
     - Status bit hold_taken shows that clk_core has taken flatten_hold and
       that no run waits or is active. Software rewrites only after reading
       it as 1.
     - hold_rewrite.
   * - S3
     - The first frame after power-up flattened random descriptors.
     - serious
     - flatten_hold resets to 1, and software writes the attributes of every
       box before it first clears it.
     - power_up.
   * - S4
     - An asynchronous reset assertion could corrupt the descriptor SRAM,
       because the address and enable flops could clear at different times
       inside the macro's setup and hold window.
     - serious
     - The flops that drive A_MEN and A_WEN are cleared by a reset whose
       assertion is synchronized, and the address, data and mask flops have
       no reset.
     - scripts/check_desc_pins.sh: no flop with an asynchronous reset
       drives a descriptor SRAM pin in the synthesized netlist (in CI, with
       a self-test that rewires the A_MEN flop to the reset). The
       synchronized clear is timed as ordinary clk_core logic by sign-off.

The run status_events covers the sticky status bits and their clearing
reads, including events that land in the cycle of the clearing read, which
back-to-back reads reach statistically rather than by construction. In A0
it answers no single finding.

Review of the first pass
========================

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - Two mutants of reg_bridge_core survived the first sign-off. Mutant 24
       alters when the core side clears its acknowledge, and mutant 103
       inverts the start condition under which the core side takes the
       access payload. Within the protocol 24 changes only when reg_ack
       comes, which the bench did not time, and 103 changes nothing that the
       ports show.
     - medium
     - The interface states the access latency (Trough-MSK interface,
       Register port, Access latency), and the bench times every access
       against it and requires reg_ack to fall after one cycle. This catches
       24. Mutant 103 stays. The payload changes only when a new access is
       launched, which the protocol allows only after the previous access
       has finished in clk_core, so the payload registers hold the same
       values whichever cycles load them. Catching it needs clk_core stopped
       across an rst_ctl_n pulse while a write is pending, which no case
       does.
     - reg_port and every run with register accesses. 24 is caught and 103
       survived in the mutant runs of both Release 1.0 sign-off runs. reg_port
       now also stops clk_core across an rst_ctl_n pulse while an access is
       given up (Trough-MSK interface, Reset of the control domain during an
       access), and catches 103.
   * - P2
     - At detailed placement, before any timing repair, clk_core read
       -1.184 ns with ideal clocks (run full-2), beyond the -0.38 ns (5% of
       the period) that the placed design should reach. Repair after the
       clock tree closes it.
     - medium
     - Setup repair at placement (run full-3) met the target, but its
       buffers changed the trees that followed. Two SRAM clock pins were
       left at 1.32 ns of slew and clk_pix port skew rose to 0.93 ns, both
       sign-off failures, so the repair was taken out again. The point stays
       open in the README.
     - Run record "Setup repair at placement".
   * - P3
     - The block has no metal fill and no active or poly fill, and sign-off
       does not check density. A layer below the kit's minimum density over
       the block would be found only at chip level.
     - medium
     - The integration notes (Trough-MSK integration, Metal fill) state that
       chip-level fill must cover the block, and say what each layer holds
       inside it, with signals on Metal1 to Metal5 and only supply straps
       above. Active and poly fill over the block must stay as for A0, so
       that A1's base layers do not change. The point stays open in the
       README.
     - None. Density over the block has not been measured.
   * - P4
     - Three mutants could not be reached from the ports in A0: the span
       former's close of an open span (104) and the renderer's span-walk
       terms for a seventh and an eighth span (98 and 108). A flattened box
       gives at most 12 crossings a line, and always an even number.
     - medium
     - A1 makes them reachable. Change 1 drops a right crossing at column
       1920 or beyond and leaves its span open, and fault words in the chord
       banks can fill all 16 entries of a sorter. 104 is caught. 98 and 108
       still survive. Each acts on the seventh or eighth span of one box
       (box 10 for 98, box 3 for 108), and the fault runs do not reach them.
     - right_edge and the fault runs (status_events, reset_core and
       reset_ctl), in the mutant run of A1's sign-off of Release 1.0. A1's
       right_edge now also puts fault words on lines 2041 to 2044, which give
       boxes 3 and 10 fourteen and sixteen crossings, and catches 98 and 108. Since Release 1.1 A0's own right_edge
       carries those fault words, with the bench's chord bank model, and
       adds odd-count fault lines that leave one box in each lane with an
       open span, so A0's bench catches 98, 104 and 108 (row F12 of the
       review of Release 1.1).

Third review: A1 stepping
=========================

Cases worked while planning
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - No descriptor can set the sorter-overflow flag, since a flattened box
       gives at most 12 crossings a line, so no run could show that the flag
       works.
     - medium
     - Faults are injected through the chord bank model, which stores the
       fault words of a case in place of the flattener's chord words. A1's
       sign-off configuration uses this model instead of the kit's.
     - status_events, reset_core and reset_ctl set the flag this way. Every
       other run ends with a status read that finds bit 5 clear.
   * - T2
     - Change 1 alters the keys. A box whose right edge lies at or beyond
       column 1920 but within its ramp width of the raster loses its
       right-edge ramp, and those columns show full key where A0 ramps down.
     - medium
     - Stated as A1 behaviour in the plan and the interface, and built into
       A1's reference model.
     - right_edge, with crossings at exactly 1919 and 1920.
   * - T3
     - A crossing that change 1 drops is not an overflow. Had it reached the
       overflow term, a line with 16 crossings in the raster and more beyond
       column 1920 would set the flag although no crossing in the picture
       was lost.
     - high
     - The overflow term takes offered, which leaves out the dropped
       crossings, so only a crossing left of column 1920 that finds the
       sorter full sets the flag.
     - status_events, line 25: 16 crossings in the raster and more beyond
       column 1920 leave the flag clear.
   * - T4
     - The new crossing could lose or invent an event when a set meets the
       clearing read, when rst_core_n is asserted alone while a set is
       crossing, when rst_ctl_n is asserted alone, or when an access comes
       in the first cycle after either reset.
     - high
     - A four-phase handshake like that of the other status events, which
       returns to idle after a reset of either side. Its synchronizers are
       listed in A1's sign-off configuration, and A1's constraints bound the
       request to one clk_ctl period and the acknowledge to one clk_core
       period.
     - status_events, reset_core and reset_ctl.
   * - T5
     - A metal-only change cannot add a buffer or resize a cell, so a
       touched path that fails setup or hold could not be repaired.
     - high
     - The touched endpoints must close by routing alone. Their setup and
       hold are reported before and after the change.
     - Setup and hold of the touched endpoints at both corners, A0 against
       A1 (Run record "A1 metal-only change").

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - Change 1 puts four levels of spare gates and the wire to their
       cluster ahead of the NOR2B's head_valid input. The review estimated
       0.55 to 0.93 ns added against the 1.0 ns kept for the sorter, so a
       cluster 200 um away could fail setup with no repair allowed. Change 2
       also adds a pin on entry_valid[15], which lies inside the loop.
     - medium
     - The gate sits on head_valid, not in the loop, whose cells stay and
       whose wires gain only the AND2 input of change 2. Timing is measured
       after the change on the sorter loop and the head-valid paths at the
       slow corner.
     - Endpoint report of A0 and A1 (Run record "A1 metal-only change").
   * - F2
     - Two crossings lost in consecutive clk_core cycles merge into a
       pending event that sets bit 5 again about 14 clk_ctl cycles after the
       first. A read in between returns 1, and the next read returns 1 again,
       where the interface said that several overflows set the bit once. The
       delay to the bit had no bound.
     - medium
     - The interface gives the bound, and states that an overflow during an
       earlier one's handshake sets the bit once more after that handshake
       (Trough-MSK interface, Status (0x801)).
     - status_events: a 17th and an 18th crossing at columns 1919 and 1918,
       the second while the event of the first still crosses.
   * - F3
     - Built with change 2 alone, A1 would set bit 5 for a crossing at
       column 2000 offered to a full sorter, and its keys would equal A0's.
       The interface describes A1 with both changes only.
     - medium
     - A1 is delivered with both changes. If change 1 is withdrawn, the
       patch of change 2 is rebased so that offered is insert_valid, and
       crossings at column 1920 or beyond then count toward overflow
       (Trough-MSK block plan, A1 stepping).
     - None. A1 with change 2 alone is not built.
   * - F4
     - insert_enable drives 16 entries, so A0 could hold cloned NOR2Bs or
       other sorter cells on head_valid. Moving one B_N pin would leave the
       others on head_valid, and a crossing at column 2000 would still load
       entries.
     - medium
     - In A0 each lane's insert_enable has exactly one driver, a NOR2B with
       head_valid on B_N, and the netlist edit stops otherwise. Any other
       path from head_valid into the sorter's state would show in the
       equivalence of A1's final netlist with the patched RTL.
     - The change-1 gate check (three insert enable drivers, each an
       sg13g2_nor2b_1) and that equivalence both pass in A1's sign-off run
       of Release 1.0.
   * - F5
     - The new registers of the patched RTL become spare flops with
       unrelated names, and the plan gave no map, so equivalence, the
       crossing check and the constraints could not pair them. The plan's A1
       sign-off listed only layout comparisons.
     - medium
     - The plan lists every new register with its spare flop (Trough-MSK
       block plan, Netlist edit), and the netlist edit names each flop's
       output net after its register. A1's sign-off is the whole sign-off
       command run on A1 together with the own checks: the base-layer XOR,
       the gate count of change 1, the scan shift through the A1 netlist and
       the equivalence of A1's final netlist with the patched RTL. The
       four-state reset check has not been set up for A1.
     - A1's Release 1.0 sign-off run and own checks (Run record "Release 1.0").
   * - F6
     - The chains were stitched before the spare flops had roles, so a chain
       could end on a spare that becomes a synchronizer's first stage, such
       as the request's first stage in reg_if.
     - medium
     - No used spare flop ends a chain. The output of each one also feeds
       the scan input of another flop, directly or through a hold buffer, so
       both first stages lie inside their chains.
     - The scan shift check on the A1 netlist passes in the Release 1.0 run
       (8 chains, 9,539 flops).
   * - F7
     - The change adds pins to A0 nets (head_x[15:7], head_valid,
       entry_valid[15], status_read and others) and cannot add a buffer, so
       a tap on a net that already has 8 sinks would break the fanout limit.
     - medium
     - The netlist edit does not check fanout itself. Sign-off's electrical
       check judges every net against max_fanout 8, and in A1's final
       layout the tapped nets have at most 7 sinks.
     - Sign-off's electrical check passes in A1's Release 1.0 sign-off run.
   * - F8
     - The plan argued the clock of the lane flop only. A bridge spare flop
       on a gated clk_core branch, such as the flattener's, would miss every
       overflow during keying.
     - medium
     - The netlist edit traces the clock of each used spare flop through
       buffers and inverters to its clock port (clk_core or clk_ctl), and
       its reset to the reset source of the logic it joins. It stops on any
       other root, such as a clock gate.
     - The netlist edit of A1 passes these checks for all 12 flops.
   * - F9
     - "Fill included" did not name the layers of the base-layer XOR, and
       in SG13G2 Activ and GatPoly density fill are base layers.
     - low
     - The plan names the layers compared: every layer below Metal1 in the
       kit's layer table with all its datatypes, among them Activ, GatPoly,
       Cont, nSD, pSD and NWell, and the device recognition layers. The
       block has no active or poly fill.
     - The base-layer XOR of A0's and A1's GDS passes in the Release 1.0 run,
       with no difference on the 8 layers that hold shapes.
   * - F10
     - A 17th crossing at column -5 sets bit 5, as it should, but the status
       table said that the sorter dropped a crossing inside the raster.
     - low
     - The interface and the plan say left of column 1920, negative columns
       included (Trough-MSK interface, Status (0x801)).
     - status_events: lost crossings at columns 1919 and -7.
   * - F11
     - The plan said the steppings behave alike apart from status bit 5,
       yet with xr = 1925 and softness code 4 column 1915 reads 640 in A0
       and 1023 in A1.
     - low
     - The plan's sentence names the right-edge keys of change 1
       (Trough-MSK block plan, A1 stepping).
     - right_edge.
   * - F12
     - Had status_read lasted a whole access, an event in its middle would
       set the bit, and a later cycle of the same access would clear it
       unread. The interface did not say clearly what keeps bit 5 out of a
       descriptor read.
     - low
     - status_read is exactly one clk_ctl cycle wide, the cycle in which the
       read is answered, because the local strobe clears armed. The term of
       bit 5 is gated by not bridge_finish, so a descriptor read returns bit
       5 of its word. The interface says so (Trough-MSK interface, Status
       (0x801)).
     - status_events (each event seen exactly once by back-to-back reads)
       and reset_ctl.
   * - F13
     - The plan gave no gate kinds for the clusters, no place for the bridge
       cluster, no wire lengths and no word on hold for the new paths from
       flop to flop.
     - low
     - The plan lists every cell taken with its kind and inputs, the places
       of the clusters and the distances between them, and requires hold on
       the new flop-to-flop paths to be met without a hold buffer.
     - Hold of the spare flops' data pins in the endpoint report (Run
       record "A1 metal-only change").

Fourth review: trough_msk16
===========================

The derivative was reviewed twice. The planning review (D1 to D5) came before
any work on it and uses the scale of the first two reviews. The review of
its specification (R16-1 to R16-18) worked nine cases through the
requirements, the block plan with its section Derivative trough_msk16 and
the interface, and uses serious, medium and minor. Its fixes are carried by
the block plan (Trough-MSK block plan, Derivative trough_msk16) and the
interface (Trough-MSK interface), except where a row says otherwise.

Testbench runs named here are those of the derivative's testbench, which is
A1's with the derivative's patches applied and runs 16 boxes, in the
derivative's sign-off runs release-1.1-msk16 and its release run (Run record
"Release 1.1"). The trial runs d16-trial-1 to
d16-trial-6 are recorded in Run record "trough_msk16 floorplan and placed
timing".

Planning review
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - Lane channels of 125 um cannot carry a lane's nets. At 120 um the
       router counted 561 nets leaving one channel across 447 tracks, which
       puts the floor at about 151 um.
     - serious
     - The channels stay at 160 um. The descriptor moves to the north end of
       the east column, and the flattener takes the north strip, the bus
       channel and the east column's north end (Trough-MSK block plan,
       Derivative trough_msk16, Floorplan).
     - d16-trial-1, the first placement, and d16-trial-6, the global route
       without overflow. No picture of the derivative's placement is kept.
   * - D2
     - The clk_pix shortfall of the lane count's trials (+1.011, -2.313 and
       -2.606 ns at 3, 4 and 5 lanes) was put down to the renderer's fold,
       but the jump coincides with scan_out[4] clocked by clk_core behind a
       clk_pix chain.
     - minor
     - The scan port clocks follow the chains first (derivative patch scan
       chains), and only the worst clk_pix paths after that decide on a fold
       stage. None was needed.
     - d16-trial-1 to d16-trial-6: clk_pix at +0.572 ns or better at
       placement with the corrected ports. check_scan_clocks, with its
       self-test, compares the constraints' list with the flow settings and
       the stitched chains.
   * - D3
     - The north end of the floorplan was described three ways.
     - minor
     - The derivative's section states where A0 places the descriptor and
       the flattener, replaces the older four-lane figures and describes the
       derivative's north end alone, in die coordinates.
     - The layout check with DESC_COLUMN=east holds the derivative's macro
       placement, descriptor included, at global placement in CI and on the
       final layout.
   * - D4
     - Two different blocks would have carried the name trough_msk.
     - minor
     - Every view of the derivative is named trough_msk16, the top module
       and its file included.
     - check_views, with its self-test, reads the hand-off views of
       trough_msk16 back under that name (Trough-MSK integration,
       trough_msk16).
   * - D5
     - The outline was to be fixed at the first full pass, while a fold
       stage could still change the RTL.
     - minor
     - The derivative's RTL changes are settled from placement runs before
       its RTL freeze, and the outline is fixed at that freeze as a die-area
       goal of its sign-off.
     - The derivative's sign-off run release-1.1-msk16 with the die-area goal.

Review of the derivative's specification
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - R16-1
     - Change 1 still awaits the switcher software group's approval, yet
       the derivative builds it into a new mask set and has no way back. A
       withdrawal would also let crossings at column 1920 or beyond count
       toward sorter_overflow.
     - serious
     - Open. The approval has not been given, and the derivative carries
       change 1 as A1 does. No variant without it is built, and no
       identification bit tells software which rule a part follows. The
       block plan states that the approval is open (Sources and name).
     - right_edge covers change 1 as built. The variant without it has no
       run.
   * - R16-2
     - The identification register was missing from the derivative's patch
       list, so A1's sources with the listed patches read 0 at 0x804. The
       box count was not tied to LANES, a metal stepping could not change
       the revision code, and the plan cited an interface section Registers
       that does not exist.
     - medium
     - The patch table lists the identification register and the bench at
       16 boxes. reg_if forms the box count as 4 x LANES. The block plan
       says how a metal stepping changes the revision code with the reg_if
       spare cluster, and cites the interface's Register map. The tie cells
       that the review proposed for the revision bits were not added.
     - reg_port reads 0x804 before and after a write to it, reset_ctl reads
       it in the first clk_ctl cycle after a release, and A1's reg_port
       still reads 0 there. No netlist check covers the revision bits.
   * - R16-3
     - Case C3. Line cycles at 16 boxes were not shown and the queue depth
       was stated nowhere. The miss register holds a missing chord's entry a
       cycle longer, so reading might pause even in a box whose chords all
       miss.
     - medium (the review could not decide)
     - The block plan gives the queue depth of 12, the rule that a read is
       issued while at most 10 entries are reserved, the 8 entries that a
       box whose chords all miss holds at one read a cycle, and the cycles
       of a box. Such a box never pauses, so the queue was not deepened.
     - workload: FIGURE line_cycles 309 (A1 305) against the goal of 656.
       frame_wrap runs lines of 12 crossings a box against the same limit.
       No run times a box whose chords all miss on its own, and its 70
       cycles follow from the RTL.
   * - R16-4
     - Case C5. Key latency at 16 boxes was not shown. The fold is a third
       deeper than at 12 boxes within the same budget, and no clk_pix figure
       was given.
     - medium
     - The block plan gives the fold's stages, one register between lanes
       and LANES - 1 in all, so the latency grows by one clock a lane, 5 at
       three lanes and 6 at four. No fold stage was added.
     - workload: FIGURE key_latency 6 against the goal of 8, with every
       combine operation. clk_pix at placement in d16-trial-1 to
       d16-trial-6, and after the clock tree in release-1.1-msk16.
   * - R16-5
     - No clk_core figure was given after the crossing position stage, the
       sorter loop's reserve was not restated, and the note on the clk_pix
       scan ports read like a gap in the functional constraints, since the
       clocks are asynchronous and scan_en is 0.
     - medium
     - The block plan gives the placed slack of each clock in a table and
       keeps the sorter loop's reserve of 1.0 ns. It explains the scan
       ports. scan_out is driven straight from the last flop of its chain,
       and the constraints declare no clock groups but bound each crossing
       with its own exception, so a port on the wrong clock is a timed path
       between two clocks in the functional mode too. The scan ports stay
       timed in both modes for that reason.
     - d16-trial-1 to d16-trial-6, and the timing of release-1.1-msk16.
       check_scan_clocks holds the ports' clocks to the chains.
   * - R16-6
     - Case C8. The interface had no scan chain map and said that the
       derivative has A1's ports, although chain 4 moves from clk_core to
       clk_pix. It also said that scan ports have no budget, while the plan
       constrains them by their chain's clock. Chain lengths were given as
       "about" against the limit of 2,000.
     - medium
     - The interface section trough_msk16 lists every chain with its clock
       and length, and its Ports section gives the scan port budget, a fifth
       of the chain clock's period on each side. The block plan gives the
       exact counts of the frozen RTL, patches and spare flops included.
     - The layout check holds each chain's clock and length (at most
       2,000). The scan shift check runs through all 8 chains of the final
       netlist. check_scan_clocks compares the lists.
   * - R16-7
     - The band arithmetic did not add up. Positions mixed die and core
       coordinates, the gap between back-to-back banks came out at 1.24 or
       2.16 um against A0's stated 6 um keep-out, and no macro sizes were
       given.
     - medium
     - The block plan gives the macro sizes, every position in die
       coordinates and the band in whole rows: a channel of 160.94 um and
       2.18 um between back-to-back banks, a 2 um keep-out rounded up, with
       a 6 um halo around every macro. A0's floorplan section now states the
       same 2.18 um gap, which A0's layout has as well.
     - The layout check on the derivative's placed and final layouts:
       channel within 4 um of 160 um, 2 to 10 um between back-to-back
       banks, no cell within 6 um of a macro. DRC at the macro edges in
       release-1.1-msk16.
   * - R16-8
     - The descriptor's pins seemed to face away from the logic that drives
       them, and no place was given for the bridge, the port logic and the
       flattener's read stage. A_MEN and A_WEN need up to 0.97 ns of setup
       and must come straight from flops.
     - medium
     - The block plan states that the descriptor faces south into the east
       column's north end, where placement puts the flattener's descriptor
       port, the clk_core side of the bridge and reg_if. No placement region
       was added.
     - d16-trial-6: descriptor read paths at +1.420 ns at placement, with
       the capture flops within 32 um of their pins. Setup of A_MEN and
       A_WEN after routing in release-1.1-msk16.
   * - R16-9
     - The flattener's write bus "may cross the span buffers on Metal5",
       where the supply stripes run, and neither the bus width nor the free
       tracks were given.
     - minor
     - The block plan gives the bus (99 nets), takes it down the 170 um bus
       channel to the banks and drops the crossing of the span buffers. No
       Metal5 track count over a span buffer is given.
     - d16-trial-6: global route without overflow, tightest area at 88%.
       Detailed routing DRC in release-1.1-msk16.
   * - R16-10
     - The plan spoke of 13 macro clock pins, where the 13 macros have 17,
       four of them on clk_pix, and gave no insertion delay.
     - minor
     - The block plan names the 17 pins, 13 on clk_core and the 4 span
       buffer port-B pins on clk_pix, each joined up to 0.5 ns ahead of its
       clock's registers, and refers to the insertion delays of the
       integration notes.
     - Clock insertion delays of the derivative's hand-off (Trough-MSK
       integration, trough_msk16). Hold at the fast corner in release-1.1-msk16.
   * - R16-11
     - Case C6. Software written for A1 leaves boxes 12 to 15 random on
       trough_msk16, and they are flattened and keyed. A random intersect or
       subtract can blank the whole key. The interface read as if such
       software need not write them.
     - medium
     - The interface says that such software does not write them, so
       trough_msk16 keys random boxes, and that software must read 0x804
       and load all 16 boxes. The hazard stays open for software written
       for A0 or A1, because no guard in the block, such as a box limit that
       resets to 12, was added.
     - power_up loads all 16 boxes before it clears flatten_hold. No run
       starts the derivative with A1's load sequence. Revision 2 closes the
       hazard (Fifth review), and its power_up starts with A1's load
       sequence.
   * - R16-12
     - Case C4. The reset value of the flatten_hold synchronizer in clk_core
       was not stated, and "hold_taken reads 1 during rst_core_n since no
       run can be active" clashed with the definition of hold_taken when
       flatten_hold is 0.
     - medium (inherited, the review could not decide)
     - The interface states that u_flattener.u_hold_sync resets to 1, so
       hold_taken reads 1 during the reset by its definition. The
       synchronizer takes flatten_hold on the fourth clk_core edge after the
       pin rises, and a frame start, also one from a vid_frame during the
       reset, can start a run only from the sixth, so it always meets the
       synchronized value.
     - reset_core: rst_core_n during a run and in the blanking, with the
       keys checked until the next run. Since the review of Release 1.1
       (F10) reset_core also places a vid_frame inside an rst_core_n pulse,
       with flatten_hold clear and set.
   * - R16-13
     - Case C1. The first access after a release took "a few cycles" more,
       which no test can check, and the start edge of a reg_req held across
       the release was not defined.
     - minor (inherited)
     - The interface defines the start edge (the third clk_ctl edge after
       rst_ctl_n rises) and bounds the first access after each release at
       the specified clocks: 1 cycle for a register at 0x200 or above, 8, 9
       or 11 for the descriptor window, and 6 from the first clk_ctl edge
       for a descriptor access that waited through rst_core_n.
     - reset_core, reset_pix and reset_ctl make accesses in the first
       clk_ctl cycle after each release and check their data. Since the
       review of Release 1.1 (F9) every run times these first accesses
       against the bounds.
   * - R16-14
     - The run length at 16 boxes was not shown, only its budget of 18.9
       cycles a chord.
     - medium
     - The block plan says how the run at 16 boxes is checked. The reference
       model expects a run's chords on every line requested 20 strobes after
       its frame start or later, so frame_wrap fails when a run takes longer.
       Since the review of Release 1.1 (F11) workload prints the run length
       as FIGURE run_cycles.
     - frame_wrap, with 16 boxes on line 21 across two frame wraps, and the
       status reads of workload and frame_wrap with flatten_overrun clear.
   * - R16-15
     - The requirements ask for no derivative and say that the repository
       holds one design. The derivative's targets are A0's with no customer
       source, and where its sources and limits are kept was not stated.
     - medium (the review could not decide)
     - The block plan states that the derivative is signed off against the
       locked limits of trough_msk16, which are A0's, with the outline as a
       die-area goal, and what the requirements say. The customer's
       confirmation that the derivative is wanted with A0's targets stays
       open, because it has not been obtained.
     - release-1.1-msk16 against the locked limits of trough_msk16.
   * - R16-16
     - A chip team would not find the hand-off list, a power estimate, the
       strap pitch, the supply pins or the share of the IR limit between
       block and chip.
     - minor
     - The block plan refers to the integration notes (Trough-MSK
       integration, trough_msk16), which give the hand-off views, the
       straps and supply pins, the insertion delays, the flow's power
       estimate and its IR figures. The derivative's IR share is settled
       only with its sign-off figure, and power from the sustained
       workload's activity is not measured.
     - check_views on the hand-off views. Static IR drop in release-1.1-msk16.
   * - R16-17
     - The figures at the freeze did not say whether both RTL patches were
       included, nor whether the freeze came before or after them.
     - minor
     - The block plan states the order: patches from the placement runs,
       then the RTL freeze, then the outline. It gives the chain counts of
       the frozen RTL.
     - The utilization check on the final layout of the frozen RTL, and
       release-1.1-msk16.
   * - R16-18
     - Status bit 5 was labelled "A1 only", the interface did not say that
       line_cycles_max reads higher than on A1, and software cannot set bit
       5 on silicon.
     - minor
     - The status table labels bit 5 "A1 and trough_msk16", and the
       interface section trough_msk16 says that line_cycles_max reads one
       cycle a box higher than on A1. Bit 5 is covered by fault injection
       in simulation only.
     - status_events, with fault words in a box of every lane and the
       overflow probes. No scan pattern is aimed at the overflow logic.

Review of Release 1.1
=====================

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - F8
     - Survivor 27 of trough_msk16 (lane 0's clock-gate enable stuck at 1)
       was described as changing only power, but the plan specifies that each
       lane's clock is gated while the lane is idle, and no test checked it.
     - medium
     - The bench's chord bank model counts the rising edges at each bank's
       clock, which is the lane's gated clock. workload opens a 3 us window
       in each frame in which the plan has every lane idle, requires at
       least 256 edges at every bank since the window before, and no edge
       inside it. The generator refuses a window that is not idle, and the
       bench fails one that opens within 600 pixel clocks of a strobe.
     - workload (derivative and revision 2). Mutant 27 is caught: "clock of
       lane 0 bank 0 rose 399 times in 3000 ns while every lane was idle".
       The derivative's mutants read 30/30 and 20/20 with this bench.
   * - F9
     - The interface bounds the first access after each release (R16-13), but
       no run timed it.
     - medium
     - Every run times the first access after each release against the
       interface's bounds: 1 clk_ctl cycle for a register, 8 or 11 for the
       descriptor window after rst_ctl_n, and 6 from the first clk_ctl edge
       for a descriptor access that waited through rst_core_n. An access
       that no rule can time fails the run. Each bound tightened by one
       fails, except the descriptor bounds of 8, whose worst case seen is 7
       after rst_ctl_n and 6 after rst_core_n.
     - reset_core, reset_pix, reset_ctl (derivative and revision 2). The
       9-cycle bound for an access during a run is not checked separately.
   * - F10
     - No run placed a frame start in the first clk_core cycles after
       rst_core_n ends (R16-12).
     - medium
     - reset_core places a vid_frame inside a 300 ns rst_core_n pulse, once
       with flatten_hold clear (the run starts, lines are zero until it
       ends, then keyed) and once with it set (no run, flattening 0 and
       hold_taken 1).
     - reset_core. A copy of the RTL without the frame-start synchronizer
       fails it. Only one vid_frame position is run.
   * - F11
     - The run length at 16 boxes was not measured (R16-14).
     - medium
     - workload measures it at the ports and prints FIGURE run_cycles, and
       fails above 39,400 clk_core cycles.
     - workload: 20,663 cycles (the derivative's sign-off record).
   * - F12
     - A0's control mutants 98, 104 and 108 survived, because no input at
       A0's ports gives a box a seventh or eighth span or leaves a span open.
     - medium
     - A0's bench takes the chord bank model and the fault words that A1's
       bench patch had brought, and right_edge adds odd-count fault lines
       that leave one box in each lane with an open span. A0's RTL and
       layout are unchanged, and the fault words stand in for an input that
       A0's ports cannot give.
     - right_edge. A0's mutants read 30/30 and 20/20 (were 17/20); A0's
       record figures are unchanged.

Fifth review: trough_msk16 revision 2
=====================================

Revision 2 was reviewed twice. One review of its plan, from the
requirements, the block plan and the derivative's specification and
interface as built, worked the software, reset, crossing and spare-cell cases
before the work began (V1 to V4). A second review, from the requirements,
the block plan and the interface alone, worked cases through the
specification of revision 2 (W1 to W13). Both use serious, medium and minor.
Testbench runs named here are those of revision 2's testbench, which is the
derivative's with ``msk16/r2/options_bench.patch`` applied.

Planning review
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - A pulse on rst_ctl_n in mid-run cleared both option bits. The run went
       on, copied boxes 12 to 15 with the bit at 0 and keyed 12 boxes, and
       software written for revision 1, which only clears flatten_hold again,
       kept 12 boxes from then on.
     - serious
     - The bits survive a reset of one domain alone and clear only while
       both are in reset. Their reset is a spare OR2 of the two synchronized
       resets, and the release by the core reset is a reset crossing with a
       written reason in the constraints and the sign-off configuration.
     - reset_ctl (rst_ctl_n alone in a run's first line with 16 boxes:
       0x805 reads 3 in the first cycle after the release and 16 boxes stay
       keyed), reset_core (0x805 kept across rst_core_n), power_up (both
       together clear it).
   * - V2
     - The plan said that the same software runs on revisions 1 and 2, but a
       write of 0 to 0x805 that drops boxes 12 to 15 on revision 2 is ignored
       on revision 1, which keeps keying a subtract box.
     - serious
     - Software reads the revision code at 0x804 and uses 0x805 only at
       revision 2 or later. On revision 1 it clears a box's enable bit.
     - The interface (Revision 2). Every case reads 0x804 before it writes
       0x805, and the bench fails a run that writes 0x805 first.
   * - V3
     - A1's interface calls the words of boxes 12 to 15 stored and unused, so
       A1 software that keeps its own data there sets upper_boxes, and
       reg_port wrote all ones to 0x805 expecting a reserved address.
     - medium
     - The interface states that revision 2 gives those words and 0x805 a
       meaning, and revision 2's bench patch changes reg_port.
     - reg_port (all ones written to 0x805 read back as 0x00000003, 0x806
       as the reserved address), power_up (stale words in boxes 12 to 15 set
       upper_boxes) and disable_box.
   * - V4
     - The spare budget of 20 to 30 gates was about half of what the function
       needs counted from the RTL, while reg_if and bridge hold 32 gates and
       the grid has no point in the north strip.
     - medium
     - The upper-box set uses a range decode, and the edit was tabulated
       cell by cell before the ECO script. It takes 38 gates and 6 flops,
       with 5 gates in grid20 and grid21.
     - Run records "trough_msk16 revision 2 netlist edit" and "trough_msk16
       revision 2 ECO"; the sign-off run of revision 2.

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - W1
     - A1's interface lets software write the reserved address 0x805. A
       register test that writes all ones there on revision 2 sets both
       option bits, so A1 software keys boxes 12 to 15 from random words and
       uses A0's rule at the right edge.
     - serious
     - Not fixed in the block. The proposed write key would change the
       register that the plan defines, after its netlist edit was settled.
       The interface and the integration notes state the outcome and that
       software for revision 2 writes 0x805 after such a test. The hazard
       stays open for unchanged A1 software that writes reserved addresses.
     - reg_port shows the outcome (0x805 reads 0x00000003 after all ones).
       No case runs A1's load after such a write.
   * - W2
     - A warm reset of both domains clears both bits, so revision 1 software
       that only clears flatten_hold afterwards keys 12 boxes on revision 2
       where revision 1 keys 16. Two pulses that put the domains in reset at
       overlapping times do the same.
     - serious
     - Not fixed, because no metal-only change can tell a warm reset from a
       power-up, and the option bits must start at 0 after power-up. The
       interface and the integration notes state the outcome and the
       software rule.
     - power_up (rst_ctl_n inside an rst_core_n pulse clears 0x805, read as
       the first access after the release). The clock-stopped variant is not
       run.
   * - W3
     - A1 software that keeps scratch data in, or runs a memory test over,
       the words of boxes 12 to 15 sets upper_boxes, which can key a
       full-screen box, while the plan said that revision 2 closes the
       hazard of R16-11.
     - medium
     - The interface limits the claim to A1 software that writes neither
       0x805 nor those words, and states the outcome for the rest. The
       narrower decode on the attribute halves was not taken, for the reason
       of W1.
     - power_up: it starts with A1's load sequence right after power-up,
       0x805 never written, and keys 12 boxes whatever boxes 12 to 15 hold
       (random in the random-start and gate runs); later, words written into
       boxes 12 to 15 set upper_boxes, 0 is written to 0x805 and A1's load
       keys 12 boxes again.
   * - W4
     - The rule that power-up asserts both resets together is new against
       revision 1, which allowed any order, and a board that breaks it
       leaves the option bits random.
     - medium
     - The integration notes state the rule as a condition for moving a
       board from revision 1 to revision 2, the exit from scan test
       included, and what software sees when it is broken. A broken
       sequence gives random bits and is not tested.
     - power_up, with both resets asserted together.
   * - W5
     - The assertion of rst_ctl_n reaches the option flops' data through the
       pin registers asynchronously, so a write whose reg_ack was due on the
       next edge may or may not change the bits.
     - medium
     - The interface states that outcome for a write to 0x805 and for a
       descriptor write to 0x120 to 0x17F. The crossing is the same kind as
       every other asynchronous assertion of rst_ctl_n, whose port path the
       constraints bound.
     - reset_ctl cuts a write of 0 to 0x805 and a write to box 12 with
       rst_ctl_n in the cycle before each reg_ack was due. The case is built
       for both outcomes, a read of 0x805 after the release accepts exactly
       the two values, and the next run's keys and every later read of 0x805
       are checked against the outcome that it shows. The RTL keeps the bits
       in both cuts. The bench cannot tell the edge at which the box write's
       reg_ack was due, so it takes 6 cycles from an uncut write outside a
       run, and a design that set upper_boxes one cycle early would pass.
   * - W6
     - The specification named no net of revision 1 for change 1's term, the
       enable bit or the last lane, so a gate placed after the split into
       insert enable and overflow, or on the SRAM's read path, would have
       broken the function or the timing.
     - medium
     - The nets are found by function in revision 1's final netlist, and the
       gate in each lane sits ahead of the split, so overflow follows the
       option. The enable bit is taken from the descriptor's capture flop,
       and register reads keep the ungated path.
     - Run record "trough_msk16 revision 2 netlist edit"; equivalence of
       the final netlist with the patched RTL.
   * - W7
     - The interface gave "a few clk_core cycles" for a change of
       keep_off_raster, which the ports cannot check.
     - medium
     - The interface bounds it at the ports: three clk_core periods after
       the reg_ack edge, with the lines that follow each rule.
     - right_edge: the bit set while an empty line is sorted and cleared
       while line 25 is sorted; lines 21 to 24 are checked under A0's rule,
       26 to 28 under A1's, and line 25 is left unchecked.
   * - W8
     - A flattened box gives at most 12 crossings a line, so right_edge with
       keep_off_raster set could not show that off-raster crossings fill the
       sorter and set sorter_overflow.
     - medium
     - right_edge puts fault words that give a box 18 crossings on line
       2046, two of them at columns 1925 and 1930, with keep_off_raster set.
       Two are lost, and sorter_overflow is read set and then clear.
     - right_edge.
   * - W9
     - Revision 2's own checks left out the four-state check.
     - medium
     - make signoff runs the four-state check on revision 2's netlist.
       check_scan_clocks is not repeated, because revision 2 keeps revision
       1's placement, scan chains and scan constraints.
     - The four-state check on revision 2's synthesized netlist.
   * - W10
     - The verification list left several rows of the interface's
       requests-that-meet table untested.
     - medium
     - reset_core, reset_pix and reset_ctl access 0x804 and 0x805 first
       after each release, and reset_core keeps the bits across rst_core_n
       alone. reset_ctl cuts writes to 0x805 and to box 12 with rst_ctl_n
       (W5). reset_core issues a write to box 12 during a 1.5 us rst_core_n
       pulse, whose late reg_ack sets upper_boxes after the release, asserts
       rst_core_n 5 ns after an rst_ctl_n pulse ends and rst_ctl_n 3 ns after
       an rst_core_n pulse ends, each inside the other domain's leaving
       reset, and reads 0x805 as 0 after each. frame_wrap runs its 72 lines
       of 16 boxes with 12 crossings each under keep_off_raster. The workload
       itself stays at keep_off_raster 0, because its activity is the power
       baseline.
     - reset_core, reset_ctl, frame_wrap. None of frame_wrap's crossings
       lies beyond column 1919, so there the bit changes no key, and
       right_edge covers off-raster crossings under it.
   * - W11
     - The goal on rerouted nets was to be set from the result that it
       checks.
     - minor
     - The goal is the edit's own 97 nets from its table with an allowance
       of 13 neighbours (110). The trial run rerouted 104.
     - The sign-off run of revision 2.
   * - W12
     - A request held past its reg_ack with a new address and data could load
       0x805 again.
     - minor
     - No change. The write strobe is qualified by armed, which falls after
       the access's strobe and rises only when reg_req falls, so the bits
       load once for each access.
     - reg_port, which holds reg_req past its reg_ack.
   * - W13
     - The plan said that a change of upper_boxes acts from the next run on,
       where the interface lets a run in progress copy boxes 12 to 15 under
       either value.
     - minor
     - The plan follows the interface.
     - None, wording.

Review of Release 1.2
=====================

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - F13
     - Revision 2's twelve runs took 48 s in the release run, over the 40 s
       that the sign-off command asks of all runs together, and the
       gate-level and mutant checks repeat them many times.
     - medium
     - Cases whose checks do not need the 1,100-clock line of the workload
       run at 1,007 clocks, just over the 1,006 that keeps each line on
       time. status_events keeps 1,100, since A1's bench needs it to reach a
       branch of reg_if. Revision 2's new reset cases use single-line
       frames where no key follows them. The workload is unchanged, so its
       activity stays revision 2's power baseline. On an idle machine
       revision 2's twelve runs took 30.4 s before the change and 30.4 s
       after it with the new cases in (shortest of two runs of each case),
       where the release run of Release 1.2 had measured 48 s.
     - Run record "Bench ready for stepping B0"; the bench figures of the
       four levels in Release 1.2.1.

Sixth review: stepping B0 of trough_msk16
=========================================

Stepping B0 folds revision 2 into the RTL and recovers power. Its plan was
reviewed before the bench was locked, from the requirements, the plan with
its section on B0, the proposed locked limits, and the renderer, lane and SRAM
wrapper RTL with the bench's key checker, models and cases. The review's
power shares were estimates from the kit's Liberty tables and the RTL, with
no power run behind them. The first step of B0, the bench made ready and
revision 2's power measured, was done first. B0 is now built and signed off,
and each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - B1
     - A render box unit's coverage flops have no reset and are recomputed
       on every clk_pix edge. A gate that stops the unit while its box has
       no span keeps its last coverage. In right_edge box 0 ends line 23 at
       coverage 1023 beyond the picture, stops in the blanking and would key
       1023 on every pair of line 24, where the model gives 0. The same
       follows rst_pix_n alone and the all-ones gate-level start.
     - serious
     - A stopped unit contributes exactly what it would running: zero
       coverage combined by its box's operation, so that an enabled
       intersect box with no span still zeroes its key. Its coverage is
       cleared or masked when it stops, and the gate opens by the lane's
       first pair, which for lane 0 is the strobe cycle.
     - Fixed in the box_gates patch: the coverage is masked while the box
       has no span, and the gate opens on the strobe for lane 0. Run
       b0-record: bench 17 of 17 on the RTL with right_edge and reset_pix,
       gatesim 24 of 24 on the synthesized and final netlists from all ones
       and random starts (Run record "trough_msk16 stepping B0"), and
       ``scripts/random_start.sh`` in make ci.
   * - B2
     - A goal on power_mw alone can be met without a design change, by a
       window on the workload's idle stretch or by the slow corner, since
       the workload run, its window and the corner are keys of B0's own
       configuration.
     - serious
     - B0's locked limits fix the power table's mode (func) and corner
       (typ_1p20V_25C), and B0's configuration sets no other power key, so
       the workload run and its window stay revision 2's.
     - ``signoff/trough_msk16_b0.toml`` has no [power] table and no other
       power key, and the lock check passes 3 of 3 in run b0-record, so the
       power of 11.35 mW comes from revision 2's workload, window, mode and
       corner.
   * - B3
     - The power goal was not derived from a measurement, and the largest
       consumer was out of reach. Each lane reads every chord word of its
       four boxes on every requested line. Skipping a box's reads outside
       its lines would save most of that, but right_edge, status_events and
       reset_core put fault words on lines outside the faulted boxes' lines,
       so the locked bench would fail a correct design.
     - serious
     - The bench is made ready before the lock. make_cases.py refuses a
       fault word on a line that its box's own chords do not cross in a run
       that the lanes read, and V-shaped boxes whose every crossing of the
       fault lines is replaced carry the faults, so each fault line keeps
       its crossings, losses and spans. Revision 2's power is measured by
       group and unit, with each candidate's estimated share at the workload
       and at field duty. The macro-enable candidate is dropped, because the
       enables are already driven only on an access, and read skipping is
       added.
     - Run record "Bench ready for stepping B0", run record "Revision 2
       power by unit", then run b0-record: power_mw 11.347 against the goal
       of 14.0, with the chord_reads patch passing the locked bench. A copy
       whose range drops each box's last line fails all 12 runs
       (``msk16/b0/short_range.sh``, Run record "trough_msk16 stepping
       B0").
   * - B4
     - Revision 2 and B0 would both ship as trough_msk16 with the same
       outline, pins and 0x804 value, although their base layers and Liberty
       arcs differ.
     - serious
     - Not adopted as proposed (B0's views renamed trough_msk16_b0). A
       drop-in stepping keeps the block's name, as A1 keeps A0's, because
       the chip instantiates one stepping at a time, and a rename would
       change the chip's netlist for nothing. Instead B0's views are
       released in a folder of their own, and the integration notes map each
       chip stepping to its block stepping, release and views, and state
       that the revision code names the programming model.
     - B0's views in ``build/msk16_b0/handoff/trough_msk16``, read back by
       ``scripts/check_views.py`` and compared with revision 2's by
       ``scripts/compare_views.py`` in make signoff (10 of 10 items, after
       B0 took revision 1's pins, Run record "trough_msk16 stepping B0"),
       and the stepping table of the integration notes.
   * - B5
     - The release rule required SIGNOFF PASS for B0, while a power goal
       still missed after the allowed attempts leaves B0 SIGNOFF OPEN, which
       the release bars refuse.
     - serious
     - If the goal stays listed after three attempts, Release 1.3 holds A0,
       A1, revision 1 and revision 2 with SIGNOFF PASS under the release
       bars and B0 SIGNOFF OPEN with only its listed rows, and the README
       says that B0 is not signed off. The locked tb/pending row stays ``*``,
       and the released levels are held to an empty pending list by their
       release bars.
     - The power goal was met (13.24 mW with candidates a and d, 11.35 mW
       with a, b and d), so B0 needs no pending row, and the release run of Release 1.3 must give SIGNOFF PASS for
       all five levels (Run record "Release 1.3").

Three lesser points are in the plan: a gate in reg_if must open in the
cycle of the pin-registered request, since the bench expects one clk_ctl
cycle for accesses at 0x200 and above; the chord bank model finds its lane
and bank by the instance names g_lane[N] and g_bank[N], which B0 keeps; and
the workload's 48-line frames run the flattener about twenty times as often
as a 1080p60 field (21.9 times for the runs alone in the record), so each
candidate's share is also given at field duty.

Review of Release 1.3
=====================

Release 1.3 was read, not run again, after B0 was released. The bench lock
was lifted for these rows, and no RTL, constraint or layout changed for them.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - G3
     - B0's mutant draw caught 29 of 30 and 19 of 20. The start case of
       lane 3's blank_line stuck at 0 (lane.sv:148) passed every run,
       because no case gave lane 3 a blank line inside the lines it still
       holds from the run before, once reads outside a box's lines are
       skipped. '!req' inverted in the clear of line control's pending
       line-done (handshake_src.sv:62) passed, because no case sent a
       line-done while the one before was still crossing.
     - medium
     - The interface now states what a line-done does while the one before
       is still crossing (Trough-MSK interface, Requests that meet). A last
       frame of reg_port, in the common cases and so run by all five
       levels, stops clk_pix while line 21 is computed, so that the
       line-done of line 22 waits behind it, and line 22 must be keyed. On
       B0, hold_rewrite disables a box on lines 2 to 11 before its second
       run, whose lines 2 to 11 must then be zero while lane 3 still holds
       the box's lines, and reg_port's second frame is described as B0 runs
       it.
     - Run record "B0 bench: survivors, read lines and run times": B0's
       draw catches 30 of 30 and 20 of 20, the first mutant failing at
       frame 3 line 2 of hold_rewrite and the second at frame 2 line 22 of
       reg_port; Release 1.3.1 gives the mutant figures of all five draws.
   * - G4
     - A B0 whose range test keeps one line past each box's last line reads
       more chord words, keys the same pixels and passed all 12 runs.
     - medium
     - On B0 the chord bank model hands every clock edge and read to the
       bench, which splits a lane's edges into one burst a line, finds the
       lines that a burst can belong to from its own strobes, and fails any
       read of a box outside the lines of its chords in the runs that the
       lanes can hold, as the model computes them from the descriptors.
       ``msk16/b0/wide_range.sh`` runs the bench on a copy whose range is
       one line wider and passes only when the bench fails, beside
       ``msk16/b0/short_range.sh``. Each reports a failure on a copy with an
       equivalent range test, and make signoff runs all four.
     - Run record "B0 bench: survivors, read lines and run times": the
       widened copy fails 12 of 12 runs with a read outside its box's
       lines, the equivalent copies pass 12 of 12, and B0 passes its bench
       and the gate-level runs with the check in.
   * - G5
     - B0's twelve runs took 39.7 s in Release 1.3's release run and 45.5 s
       in its second, against the sign-off command's 40 s guide, before any
       new case.
     - minor
     - reset_core, reset_pix, frame_phase and status_events move to lines
       of 1,007 clocks on B0, apart from lines whose groups need 1,100 and
       one line that keeps reset_core's clock phase. The remaining time is
       mostly the 20-line run windows after each frame start, which the
       plan's bound on run length fixes, so the runs fall by about 3%
       only.
     - Run record "B0 bench: survivors, read lines and run times" for the
       time of each run before and after, and Run record "Release 1.3.1"
       for the run times of all five levels in the release run.

Review of the speed grade plan
==============================

Before the plan's section on the 166.7 MHz grade was settled, B0's bench ran
on B0's RTL with clk_core at 6.000 ns (G6), and the section, the grade's
limits, the 6.000 ns record, the interface and B0's sources, bench and flow
were read without running anything (S1 to S5). The bench, the interface and
the plan were corrected before the bench lock. No RTL, and no constraint or
layout of a released level, changed for these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - G6
     - reset_ctl fails its first descriptor access after the release of
       rst_ctl_n at 5.8, 6.000 and 6.253 ns (7 clk_ctl cycles against 6)
       and passes at 6.5, 7.0 and 7.518 ns. The bridge's acknowledge
       synchronizer resets to 1 and delays that access by a cycle, which
       the term floor((3T + 1) / 20) covers only from 6.333 ns.
     - serious
     - The interface gives the descriptor bound for every clk_core period
       of 6.000 ns or longer with an allowance of 2.5 ns in each term, so
       that the second term is at least 1 from 5.833 ns, and none below
       6.000 ns, which the bench then fails at once. The waiting rst_core_n
       row becomes 3 + floor((10T + A) / 20). No design change.
     - Run record "B0 bench: survivors, read lines and run times", section
       Bench at the grade's period: B0's twelve runs pass at 6.000 and
       7.518 ns and 5 ps either side of each floor step between them, and
       the former allowance fails reset_ctl at 6.000, 6.08875 and 6.09875 ns.
       Run record "Release 1.3.2" for all five levels on the changed bench.
   * - S1
     - The planned crossing-unit stage between the partial products and the
       position add already exists (sum_product), and the worst paths of
       the 6.000 ns record lie inside existing stages. The bench counts its
       overflow probes from the 9th clk_core edge after a bank read, which a
       new stage would move after the lock.
     - serious
     - The plan names RTL changes per failing stage from the grade's own
       paths. The read-to-overflow depth is a property that the
       specification states per level (Trough-MSK block plan, Change 2:
       sorter-overflow flag) and that each level's design description passes
       to the bench, and the probes now read the edge on which the bit shows
       and the edge before, so that a depth one edge off fails.
     - Run record "B0 bench: survivors, read lines and run times", section
       Read-to-overflow depth: depths 8 and 10 fail status_events on B0, 9
       passes (``make b0_depth_checks``, in make signoff). The closure's
       stages are for its own runs; in the grade's first pass no crossing
       unit path fails (Run record "B0 speed grade at 166.7 MHz: first full
       pass").
   * - S2
     - The reserve for a late gate was scaled to 0.8 ns and put on the sorter
       loop alone, while both late changes so far lengthened the insert path
       from the queue head, which keeps +0.179 ns at 6.000 ns on B0's layout.
     - serious
     - Every path through the insert enable, from the entries and from the
       queue head, keeps B0's absolute 1.0 ns at the slow corner. The record
       measures both per lane (``make b0_166_record``).
     - Run record "B0 speed grade at 166.7 MHz: first full pass": the loop
       keeps +1.205 ns, and the head path +0.646 ns with 297 of 1,152 entry
       inputs under 1.0 ns, which the closure must fix.
   * - S3
     - The 1 ns allowance of the descriptor bound must cover two
       clock-to-output delays, two setup times and two wires, at least
       1.36 ns before any wire, so back-to-back descriptor reads can take a
       cycle more than the bound near a step, which a bench without delays
       cannot show.
     - serious
     - The allowance is derived in the interface (Trough-MSK interface,
       Access latency): 1.0 ns for each of the two crossings and 0.25 ns for
       each of the two clock skews. The grade's constraints bound the
       bridge's request and acknowledge crossings at 1.0 ns. The released
       levels keep their constraints, and their sign-off timing gives the two
       crossings 1.64 to 1.77 ns together, inside the 9.78 ns that leaves
       every count at 7.518 ns unchanged.
     - Run record "B0 speed grade at 166.7 MHz: first full pass": request
       0.730 ns and acknowledge 0.721 ns against 1.0, skews -0.002 ns
       (clk_ctl) and +0.000 ns (clk_core) against 0.25.
   * - S4
     - The bench bounds a run at 39,400 clk_core cycles, 20 lines at
       7.518 ns but 16 at 6.000 ns, so the claim that nothing else in the
       bench depends on the period was too broad.
     - minor
     - The specification keeps 39,400 clk_core cycles as the design's run
       target at every period and gives the line counts at both periods.
     - The grade's runs at 6.000 ns: its longest run takes 20,669 clk_core
       cycles (bench_run_cycles of the first full pass).
   * - S5
     - The plan quoted 0.46 mW for the free-running clk_core tree at
       6.000 ns, which is only its growth. It draws 2.30 mW there.
     - minor
     - The plan quotes 2.30 mW.
     - Run record "B0 speed grade at 166.7 MHz: first full pass": the
       free-running part of the grade's rebuilt clk_core tree draws 1.98 mW
       at the workload, and the whole tree 3.29 mW.
