====================================
trough_msk16 revision 2 netlist edit
====================================

Revision 2 is built from trough_msk16's placed spare cells alone. The edit was
worked out on the derivative's final netlist before the ECO script was
written, and this table is the plan that ``msk16/r2/options.tcl`` follows.
The nets that the edit joins were found by their logic function, not by
their synthesized names: ``msk16/r2/find_nets.py`` simulates the final
netlist (every address for the decodes, 4,096 random register states for the
strobes, 4,096 columns around 1920 for each lane) and writes what it finds
to ``found.tcl`` for the ECO (``make r2_eco``). At the release commit it
found:

=========================  ==========  =========================================
function                   net         note
=========================  ==========  =========================================
local page 0x800..0x80F    _016321_    addr_pin[11] and bits 10 to 4 clear
identification_hit         _025830_    0x804
local_strobe               _015135_
bridge_finish              _002456_
read strobe, no finish     _015144_    and its complement _015145_
read finish, inverted      _002502_    a finishing descriptor read
reg_rdata[0] next, inv.    _025822_    input of the inverter that drives D
lane 0 off_raster          _022042_    A21OI, into the NOR2B of head_valid
lane 1 off_raster          _019081_    into the NAND2B of head_valid
lane 2 in-raster half      _031966_    A2 of head_valid's O21AI; A1 is head_x[15]
lane 3 off_raster          _009372_    into the NAND2B of head_valid
=========================  ==========  =========================================

Synthesis kept no net for change 1's term in lane 2, where the compare is
split across an O21AI that also takes head_valid, so lane 2 ORs the option
into the in-raster half of that gate, and the other lanes gate off_raster.

Cells
=====

44 spare cells are taken: 6 flops and 38 gates. The plan's estimate of about
50 gates fell to 38 because most terms exist in the netlist already (the
read strobe without a finishing bridge access, the local page decode,
identification_hit, the read-finish term) and the bit-8 and bit-9 changes of
0x804 share one term.

==================  =======  ===============  ==============================================
cell                cluster  kind             function (inputs)
==================  =======  ===============  ==============================================
sdfrbpq_1_0         reg_if   flop, clk_ctl    upper_boxes (D upper_boxes_next, RESET_B options_rst_n)
sdfrbpq_1_1         reg_if   flop, clk_ctl    keep_off_raster (D keep_off_raster_next, RESET_B options_rst_n)
sdfrbpq_1_0         bridge   flop, clk_core   u_options_sync.stage1[0] (D upper_boxes)
sdfrbpq_1_1         bridge   flop, clk_core   u_options_sync.stage1[1] (D keep_off_raster)
sdfrbpq_1_2         bridge   flop, clk_core   u_options_sync.stage2[0] (D stage1[0])
sdfrbpq_1_3         bridge   flop, clk_core   u_options_sync.stage2[1] (D stage1[1])
or2_1_0             grid21   OR2              options_rst_n = ctl reset | core reset
nor2_1_0            reg_if   NOR2             !addr[1] & !addr[3]
nand2_1_0           bridge   NAND2            !(addr[2] & addr[0])
nand2_1_1           bridge   NAND2            !(local page & previous)
or2_1_0             reg_if   OR2              options_hit_n
a21oi_1_0           bridge   A21OI as NAND2   write_strobe_n = !(local_strobe & write_pin)
nor2_1_1            reg_if   NOR2             options_write
o21ai_1_0           bridge   O21AI as NAND2   write_finish_n = !(bridge_finish & !read finish)
nor2_1_0            bridge   NOR2             !(bridge_addr[6] | bridge_addr[5])
nor2_1_1            bridge   NOR2             !bridge_addr[7] & (bridge_addr[6] | bridge_addr[5])
nand2_1_0           grid21   NAND2            upper_range_n (with bridge_addr[8])
nor2_1_2            bridge   NOR2             upper_write (0x120..0x17F written)
or2_1_0             bridge   OR2              upper_boxes | upper_write
mux2_1_0            reg_if   MUX2             upper_boxes_next (wdata_pin[0] on options_write)
mux2_1_0            bridge   MUX2             keep_off_raster_next (wdata_pin[1] on options_write)
nor2_1_2            reg_if   NOR2             options_read (read strobe, no finish, 0x805)
o21ai_1_0           reg_if   O21AI as NAND2   identification_read_n
nand2_1_0           reg_if   NAND2            !(options_read & upper_boxes)
nand2_1_1           reg_if   NAND2            reg_rdata[0] next
inv_1_0             reg_if   INV              reg_rdata[1] old next state, inverted
nand2_1_2           reg_if   NAND2            !(options_read & keep_off_raster)
a21oi_1_0           reg_if   A21OI as NAND2   reg_rdata[1] next
and2_1_0            reg_if   AND2             reg_rdata[8] next (revision bit 0 cleared)
inv_1_1             reg_if   INV              reg_rdata[9] old next state, inverted
nand2_1_2           bridge   NAND2            reg_rdata[9] next (revision bit 1 set)
inv_1_0             bridge   INV              !stage2[0]
buf_4_0             reg_if   BUF_4            !upper_boxes towards the flattener (1.1 mm)
inv_1_1             bridge   INV              !stage2[1]
buf_4_0             bridge   BUF_4            !keep_off_raster towards the lanes
nand2_1_0           grid20   NAND2            upper_allowed = !lane[3] | upper_boxes
and2_1_0            grid20   AND2             enable bit into box_enable
nand2_1_1           grid21   NAND2            enable bit, inverted, into attr_data[0]
buf_4_0             lane3    BUF_4            !keep_off_raster down the lane column
and2_1_0            lane0    AND2             off_raster & !keep_off_raster
and2_1_0            lane1    AND2             off_raster & !keep_off_raster
inv_1_0             lane2    INV              keep_off_raster
or2_1_0             lane2    OR2              in-raster half | keep_off_raster
and2_1_0            lane3    AND2             off_raster & !keep_off_raster
==================  =======  ===============  ==============================================

Cell names are those of the spare cells without the ``spare_CLUSTER_`` prefix
and the ``sg13g2_`` of their kind. Where a cluster had run out of NAND2, an
A21OI with B1 on the cluster's tie-low net or an O21AI with A2 on it serves
as one.

Pins of existing cells that move:

==================================  ========  ===============================
cell and pin                        from      to
==================================  ========  ===============================
u_reg_if.reg_rdata[0], [1], [8],    old D     the new next state of each bit
[9] D
_081541_ B1 (box_enable's next)     net222    enable bit
_081410_ A1 (attr_data[0]'s next)   _000988_  enable bit, inverted
_077077_ A (lane 0)                 _022042_  off_raster_kept
_074116_ A_N (lane 1)               _019081_  off_raster_kept
_087005_ A2 (lane 2)                _031966_  in_raster_kept
_064406_ A_N (lane 3)               _009372_  off_raster_kept
==================================  ========  ===============================

The old next-state net of reg_rdata[0] keeps its inverter, which now drives
no load.

Clusters outside reg_if, bridge and the lanes
=============================================

=======  ===================================  ========================
cluster  distance                             paths through it
=======  ===================================  ========================
grid21   about 300 um west of reg_if and      options_rst_n (reset),
         bridge; 77 um from _081410_          upper_range_n (clk_ctl),
                                              the inverted enable bit
                                              (clk_core)
grid20   161 um from _081541_, 222 um from    upper_allowed and the
         the lane[3] register                 enable bit (clk_core)
=======  ===================================  ========================

Their timing is in the run record "trough_msk16 revision 2 ECO".
