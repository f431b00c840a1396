==============================
trough_msk16 revision 2 ECO
==============================

Revision 2 is built by ``msk16/r2/eco.tcl`` on trough_msk16's final database
(``make r2_eco``), following the table of the run record "trough_msk16
revision 2 netlist edit". The script takes 44 spare cells, gives the six
spare flops' output nets the names of the RTL registers they become, destroys
the wires of the 97 nets whose pins changed, routes them again incrementally
and checks that the cell count is unchanged. Antennas may be cured only by
metal bridges, so no diode, repeater or hold buffer is added. The stock final
steps then extract the layout and write its DEF, netlist and GDS
(``make r2_final``). The edit and its routing take under a minute::

  [INFO ECO-0046] options: 44 spare cells in use
  [INFO ECO-0032] 97 nets to route again
  [INFO DRT-0199]   Number of violations = 18.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ECO-0033] antenna violations after routing: 0

A trial sign-off of the layout (``--only
frozen,equiv,crossings,slack,clocks,electrical,sdc,constrained,exceptions``,
run r2-eco-trial at commit c3103a8 with the ECO files not yet committed, before its last constraint change) read 0
cells added, removed, resized or moved and 104 nets rerouted, the 97 of the
edit and 7 neighbours that the router moved. The goal on rerouted nets is set
to 110 from that count. The same run failed one item::

  FAIL  constrained  18 of 19 items passed
        fail crossings/func: clk_core to clk_ctl: no bound on the paths to
        spare_reg_if_sdfrbpq_1_0/RESET_B, spare_reg_if_sdfrbpq_1_1/RESET_B

The release of the option registers by the core reset had been declared a
false path. It is now bounded by one clk_ctl period with
``set_max_delay -ignore_clock_latency`` and has no hold check, with the
reason in the constraints: the core reset can end first only while reg_if is
still in reset, so the registers' data equals their output then. Every other
item of that run passed, with equivalence to the patched RTL and the frozen
check among them.

Touched endpoints
=================

Setup slack at the slow corner (max RC) and hold slack at the fast corner
(min RC), in the functional mode, from the hand-off extraction of each
revision (``make r2_endpoints``, ``msk16/r2/endpoints.tcl``, one corner a
session). A dash marks a path that revision 1 does not have.

==========================  ======  ======  ======  ======
endpoint                    setup           hold
--------------------------  --------------  --------------
\                           rev. 1  rev. 2  rev. 1  rev. 2
==========================  ======  ======  ======  ======
lane 0 change 1 term        2.312   2.014   0.388   0.494
lane 1 change 1 term        2.610   2.243   0.478   0.607
lane 2 change 1 term        1.948   1.593   0.406   0.511
lane 3 change 1 term        2.702   2.215   0.521   0.697
lane 0 sorter entries       1.598   1.524   0.246   0.246
lane 2 sorter entries       1.678   1.593   0.251   0.251
sorter loop, worst lane     2.223   2.222   0.174   0.174
box_enable                  4.383   3.625   0.280   0.280
attr_data[0]                4.283   3.864   0.273   0.274
upper-box gate (grid20)     \-      3.760   \-      0.667
reg_rdata[0]                18.649  16.787  0.317   0.389
reg_rdata[1]                18.774  17.837  0.275   0.478
reg_rdata[8]                18.891  18.128  0.323   0.543
reg_rdata[9]                18.969  17.765  0.294   0.534
option registers D          \-      15.634  \-      0.351
option registers RESET_B    16.962  16.006  0.603   0.786
synchronizer stage 2 D      \-      6.394   \-      0.202
==========================  ======  ======  ======  ======

The sorter loops keep their slack (2.222 ns or more against the 1.0 ns that
the plan keeps), because the option enters ahead of the loop on the head
register's path. The longest new wires, the inverted upper_boxes from the
reg_if cluster's BUF_4 to grid20 (about 1.1 mm) and keep_off_raster from the
bridge cluster down the lane column through lane 3's BUF_4, lie on paths
with 3.7 ns or more of setup slack. Every new flop-to-flop path holds by at
least 0.202 ns at the fast corner, so no hold buffer is needed. The paths
into the first synchronizer stages are bounded by the crossing constraints,
not timed against a clock, and show no hold figure.

Checks
======

``make r2_checks`` on the final layout:

* base_layer_xor: PASS, every layer below Metal1 unchanged against revision 1
* scan_shift: PASS, 8 chains shift their lengths
* equivalence: PASS, the final netlist equals the patched RTL (EQUIVALENT,
  exit 0)

The hand-off views read back under the name trough_msk16 (``make
r2_check_views``: 0 failed), and the spare-cell map lists the 44 cells of
the edit as used.
