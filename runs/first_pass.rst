==========================
First pass from RTL to GDS
==========================

Run ``full-2`` is ``make gds handoff picture check_test`` from a clean build
at LANES = 3, on 8 threads. It took 4 minutes 38 seconds, pictures,
hand-off views and the check's self-test included. Every stage writes its
database and DEF, and its run record (``flow/report.tcl``) reads the
database with both corners: setup at the slow corner with 5% OCV, hold at the
fast one.

Results by stage
================

=========  ==========  ======  ==========  =========  =========  ==========  ========  =====
stage      instances   util    clk_core    clk_pix    clk_ctl    hold        overflow  DRC
=========  ==========  ======  ==========  =========  =========  ==========  ========  =====
place      60,408      56.2%   -1.184      +0.147     +3.635     -0.279
cts        62,501      56.7%   +0.896      +1.042     +3.543     +0.100
grt        63,868      57.0%   +1.060      +1.300     +3.589     +0.100      0
final      63,878      57.0%   +0.996      +1.592     +3.787     +0.054      0         0
=========  ==========  ======  ==========  =========  =========  ==========  ========  =====

Slacks are WNS in ns. Placement times ideal clocks and has no hold repair
yet. The tree stage and global routing time placement and route estimates,
the final stage the extracted SPEF. The sorter loop keeps 1.808, 1.860, 2.002
and 1.883 ns of setup slack at the four stages, over the 1.0 ns it must keep.
The final record reads::

  by clock                        setup wns      setup tns    failing     hold wns    failing
  clk_core                            0.996          0.000          0        0.054          0
  clk_ctl                             3.787          0.000          0        0.094          0
  clk_pix                             1.592          0.000          0        0.073          0
  sorter loop setup                   1.883 (1.0 kept)

Detailed routing ended without violations. Its antenna repair found 78 nets
over the ratio after the first routes, and mended them with 84 metal bridges
and ten diodes. Fill cells are sg13g2_fill_1 to sg13g2_fill_8, without decap
cells. The layout check on the final DEF passes all its items: the spare
clusters (24), the nets status_read and read_strobe and the three sorter
insert enables, the scan chains through the repair's buffers and inverter
pairs, and the supply pins.

The GDS is merged by KLayout from the final DEF. The top's pins stand on the
kit's pin datatype (Metal2 10/2 and Metal3 30/2, labels on 25), so no copy
between datatypes was needed.

Sign-off views and hand-off
===========================

``make views`` copies the synthesized netlist, the final DEF and the GDS to
``build/trough_msk/`` as ``synth.v``, ``final.def`` and ``final.gds``.
``make handoff`` writes an abstract LEF and one timing model for each corner,
each in a session of its own, from constraints without the ports' driving
cells. The extracted SPEF is ``build/final/trough_msk.spef``.

A whole sign-off run, made in a scratch copy of the checkout on the views of
``full-2``, took an hour, most of it in DRC. Every item of the layout and
timing checks passed (placement, macros, grid, routing, antenna, DRC, LVS,
parasitics, corners, slack, clocks, electrical, constraints, power and IR
drop). Those checks still report FAIL, each only because its pending row has
nothing left under it. Its figures::

  die_area_um2=3.6382e+06 core_area_um2=3.5543e+06 cell_area_um2=1.1061e+06
  wire_length_um=3.054e+06 power_mw=14.32 period_ns=7.518 setup_slack_ns=0.93525
  hold_slack_ns=0.069178

The bench, coverage, mutants and gate-level simulation fail on the testbench
run reset_core, on the RTL as on the netlists, which the layout does not
touch. DRC and LVS leave the SRAMs inside as black boxes, and DRC did not
check density.

What was not done
=================

* No metal fill (USE_FILL = 0), so density is unchecked, and no DRC or LVS
  run of the flow's own beyond sign-off's.
* The clock latency that timing reports at registers exceeds the tree
  builder's own figure, as told in the clock tree record.
* LANES = 4 and 5 were taken through placement only.
