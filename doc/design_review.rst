========================
Trough-MSK design review
========================

The block plan (Trough-MSK block plan) was reviewed twice before the RTL. The
first review raised R1 to R13 and the second S1 to S4. The fixes are carried
by the block plan and by the interface (Trough-MSK interface), except those
of R4 and R10, which belong to the layout and are recorded here.

Serious findings would have given a wrong key, a lost or false status event,
or a block that cannot be built or changed as planned. Minor findings are
wrong margins or reasons that change no function.

Testbench runs are named by their +test argument in the block testbench
(trough_msk_tb). Every run named below exists and passes on the RTL and, in
the sign-off command's gate simulation, on the synthesized and routed
netlists. Layout and sign-off runs name their run record or sign-off check.
The metal-only change of R4 has not been made yet.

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
       every layout by the layout check. The metal-only change run, which
       must use only placed spares and pass the sign-off check that the base
       layers are frozen, is still to come.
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
back-to-back reads reach statistically rather than by construction. It
answers no single finding.
